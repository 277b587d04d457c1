# Physical stages through placement

OPENROAD ?= openroad
STAGES := floorplan power scan placed

# Variants
# Each level is laid out in the row variant (release 4.0's floorplan, the
# default) and in the column variant (the derivative for the second die).
# A layout's name is the level's with the variant as a suffix, as in
# vis_tile-column; it names the build folder and the sign-off run. Both take
# the level's settings, and a variant other than row then its own file
# beside them, flow/LEVEL/VARIANT.tcl.
VARIANT ?= row
VARIANTS := row column
variant_suffix = $(if $(filter row,$(1)),,-$(1))
layout_name = $(1)$(call variant_suffix,$(2))
level_of = $(word 1,$(subst -, ,$(1)))
variant_of = $(or $(word 2,$(subst -, ,$(1))),row)
variant_settings = flow/$(call level_of,$(1))/settings.tcl \
  $(if $(filter-out row,$(call variant_of,$(1))),flow/$(call level_of,$(1))/$(call variant_of,$(1)).tcl)
tile_of = $(BUILD)/vis_tile$(call variant_suffix,$(call variant_of,$(1)))
LAYOUTS := $(foreach variant,$(VARIANTS),$(foreach level,$(LEVELS),$(call layout_name,$(level),$(variant))))
NAME := $(call layout_name,$(LEVEL),$(VARIANT))

# The column variant's levels take the row variant's synthesized netlists:
# the RTL and constraints are the same.
$(BUILD)/%-column/synth.v: $(BUILD)/%/synth.v
	mkdir -p $(@D)
	cp $< $@
	cp $(BUILD)/$*/synth.sdc $(BUILD)/$*/rtl.f $(@D)/
VIEW_CORNERS := SS TT FF
MODES := func shift
view_files = $(BUILD)/$(1)/$(call level_of,$(1)).lef $(BUILD)/$(1)/$(call level_of,$(1)).v \
  $(foreach mode,$(MODES),$(BUILD)/$(1)/$(call level_of,$(1)).$(mode).sdc) \
  $(foreach corner,$(VIEW_CORNERS),$(BUILD)/$(1)/$(call level_of,$(1))_$(corner).lib)

.PHONY: floorplan power scan place views picture bumps check-floorplan test-check-floorplan test-check-floorplan-cluster \
  test-check-floorplan-cluster-column test-tile-outline-stop FORCE

floorplan: $(BUILD)/$(NAME)/floorplan.odb
power: $(BUILD)/$(NAME)/power.odb
scan: $(BUILD)/$(NAME)/scan.odb
place: $(BUILD)/$(NAME)/placed.odb
views: $(call view_files,$(NAME)) $(BUILD)/$(NAME)/final.gds
picture: $(BUILD)/$(NAME)/placed.png

FLOW_COMMON := $(sort $(wildcard flow/common/*.tcl))
TILE_VIEWS := $(BUILD)/vis_tile/vis_tile.lef $(BUILD)/vis_tile/vis_tile_SS.lib
BUMP_MAP = flow/bumps/vis_cluster$(call variant_suffix,$(VARIANT)).bumps

stage_env = LEVEL=$(call level_of,$(1)) VARIANT=$(call variant_of,$(1)) BUILD_DIR=$(BUILD)/$(1) \
  PLATFORM_DIR=$(PLATFORM_DIR) THREADS=$(THREADS) PNR_HOOKS=$(PNR_HOOKS) \
  SDC_FILE=constraints/$(call level_of,$(1)).func.sdc SHIFT_SDC_FILE=constraints/$(call level_of,$(1)).shift.sdc

# Inputs of each stage, by layout
is_cluster = $(filter vis_cluster,$(call level_of,$(1)))
tile_views_of = $(call tile_of,$(1))/vis_tile.lef $(call tile_of,$(1))/vis_tile_SS.lib
bump_map_of = flow/bumps/vis_cluster$(call variant_suffix,$(call variant_of,$(1))).bumps
floorplan_inputs = $(BUILD)/$(1)/synth.v flow/$(call level_of,$(1))/floorplan.tcl $(call variant_settings,$(1)) $(FLOW_COMMON) \
  $(if $(call is_cluster,$(1)),$(call tile_views_of,$(1)))
power_inputs = $(BUILD)/$(1)/floorplan.odb flow/$(call level_of,$(1))/power.tcl $(call variant_settings,$(1)) $(FLOW_COMMON) \
  $(if $(call is_cluster,$(1)),$(call bump_map_of,$(1)))
scan_inputs = $(BUILD)/$(1)/power.odb flow/scan.tcl $(call variant_settings,$(1)) $(FLOW_COMMON)
placed_inputs = $(BUILD)/$(1)/scan.odb flow/place.tcl $(call variant_settings,$(1)) $(FLOW_COMMON) \
  constraints/$(call level_of,$(1)).func.sdc $(if $(call is_cluster,$(1)),$(call tile_views_of,$(1)))
floorplan_script = flow/$(call level_of,$(1))/floorplan.tcl
power_script = flow/$(call level_of,$(1))/power.tcl
scan_script = flow/scan.tcl
placed_script = flow/place.tcl

# Write a digest of the inputs, and touch the key only when it changes
# Each stage restarts from the checkpoint before it and depends on its key
# alone, so a stage is redone when the content of an input changes and never
# for a new date.
define content_key
	@mkdir -p $(@D)
	@sha256sum $(1) | sed "s| $(BUILD)/| |" | sha256sum | cut -c1-64 > $@.new
	@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; echo "stage: $(notdir $(basename $@)) of $(notdir $(@D)) has new inputs"; fi
endef

define stage_rules
$(BUILD)/$(1)/$(2).key: $(call $(2)_inputs,$(1)) FORCE
	$$(call content_key,$(call $(2)_inputs,$(1)))

$(BUILD)/$(1)/$(2).odb: $(BUILD)/$(1)/$(2).key
	@echo "stage: $(2) of $(1)"
	start=$$$$(date +%s); $(call stage_env,$(1)) $(PNR) $(PNR_FLAGS) $(call $(2)_script,$(1)) > $(BUILD)/$(1)/$(2).log 2>&1 \
	  || { tail -n 40 $(BUILD)/$(1)/$(2).log; exit 1; }; echo "stage: $(2) of $(1) took $$$$(($$$$(date +%s) - start)) s"
	@grep -E '^(floorplan|power|scan|place|checks):' $(BUILD)/$(1)/$(2).log || true
endef
$(foreach name,$(LAYOUTS),$(foreach stage,$(STAGES),$(eval $(call stage_rules,$(name),$(stage)))))

# The placement stage writes its DEF, netlist and chain report with its database
$(BUILD)/%/placed.def $(BUILD)/%/placed.v $(BUILD)/%/chains.rpt: $(BUILD)/%/placed.odb ;

# Abstract and timing views of each level, one corner a session
# The cluster's views are written with the tiles' views of the same corner,
# and each mode's constraints as timed on the routed layout.
views_inputs = $(BUILD)/$(1)/final.odb flow/views.tcl $(call variant_settings,$(1)) flow/$(call level_of,$(1))/view_settings.tcl \
  $(FLOW_COMMON) $(PNR_HOOKS) $(foreach mode,$(MODES),constraints/$(call level_of,$(1)).$(mode).sdc) \
  $(if $(call is_cluster,$(1)),$(call tile_of,$(1))/vis_tile.lef $(foreach corner,$(VIEW_CORNERS),$(call tile_of,$(1))/vis_tile_$(corner).lib))

define view_rules
$(BUILD)/$(1)/views.key: $(call views_inputs,$(1)) FORCE
	$$(call content_key,$(call views_inputs,$(1)))

$(BUILD)/$(1)/$(2).lef $(BUILD)/$(1)/$(2).v &: $(BUILD)/$(1)/views.key
	@echo "stage: abstract of $(1)"
	$(call stage_env,$(1)) VIEW=abstract $(PNR) $(PNR_FLAGS) flow/views.tcl > $(BUILD)/$(1)/abstract.log 2>&1 \
	  || { tail -n 40 $(BUILD)/$(1)/abstract.log; exit 1; }

$(BUILD)/$(1)/$(2).%.sdc: $(BUILD)/$(1)/views.key
	@echo "stage: $$* constraints of $(1)"
	$(call stage_env,$(1)) VIEW=$$* $(PNR) $(PNR_FLAGS) flow/views.tcl > $(BUILD)/$(1)/constraints_$$*.log 2>&1 \
	  || { tail -n 40 $(BUILD)/$(1)/constraints_$$*.log; exit 1; }

$(BUILD)/$(1)/$(2)_%.lib: $(BUILD)/$(1)/views.key
	@echo "stage: $$* timing view of $(1)"
	$(call stage_env,$(1)) VIEW=$$* $(PNR) $(PNR_FLAGS) flow/views.tcl > $(BUILD)/$(1)/view_$$*.log 2>&1 \
	  || { tail -n 40 $(BUILD)/$(1)/view_$$*.log; exit 1; }
endef
$(foreach name,$(LAYOUTS),$(eval $(call view_rules,$(name),$(call level_of,$(name)))))

# Picture of a placed level
$(BUILD)/%/placed.png: $(BUILD)/%/placed.odb flow/picture.tcl
	LEVEL=$(call level_of,$*) VARIANT=$(call variant_of,$*) BUILD_DIR=$(BUILD)/$* PLATFORM_DIR=$(PLATFORM_DIR) QT_QPA_PLATFORM=offscreen \
	  $(OPENROAD) -no_init -no_splash -exit -threads $(THREADS) flow/picture.tcl > $(BUILD)/$*/picture.log 2>&1 \
	  || { tail -n 20 $(BUILD)/$*/picture.log; exit 1; }

# Bump map from the cluster outline of the variant
BUMP_LAYOUT = $(call layout_name,vis_cluster,$(VARIANT))
bumps: $(BUILD)/$(BUMP_LAYOUT)/floorplan.odb
	python3 flow/bumps/make_bumps.py $(BUILD)/$(BUMP_LAYOUT)/floorplan.def flow/bumps$(if $(filter-out row,$(VARIANT)), --variant $(VARIANT))

# Floorplan and scan targets on the placed design
check-floorplan: $(BUILD)/$(NAME)/placed.odb
	LEVEL=$(LEVEL) VARIANT=$(VARIANT) BUILD_DIR=$(BUILD)/$(NAME) PLATFORM_DIR=$(PLATFORM_DIR) \
	  $(OPENROAD) -no_init -no_splash -exit -threads $(THREADS) scripts/check_floorplan.tcl

# Show that the check refuses tile settings that route signals on M7
CHECK_CASE := tests/cases/check_floorplan/tile_signals_on_m7.tcl
test-check-floorplan: $(BUILD)/vis_tile/placed.odb
	@mkdir -p $(BUILD)/tests
	@echo "test-check-floorplan: placed tile with $(CHECK_CASE)"
	@if LEVEL=vis_tile BUILD_DIR=$(BUILD)/vis_tile PLATFORM_DIR=$(PLATFORM_DIR) SETTINGS=$(CHECK_CASE) \
	  $(OPENROAD) -no_init -no_splash -exit -threads $(THREADS) scripts/check_floorplan.tcl \
	  > $(BUILD)/tests/check_floorplan.log 2>&1; then \
	  cat $(BUILD)/tests/check_floorplan.log; echo "test-check-floorplan: FAIL, the M7 settings passed"; exit 1; \
	elif grep -q 'FAIL routing layers: the flow routes signals up to M7' $(BUILD)/tests/check_floorplan.log; then \
	  grep 'check_floorplan: FAIL' $(BUILD)/tests/check_floorplan.log; echo "test-check-floorplan: PASS, the M7 settings were refused"; \
	else \
	  cat $(BUILD)/tests/check_floorplan.log; echo "test-check-floorplan: FAIL, the check stopped for another reason"; exit 1; \
	fi

# Show that the tile floorplan stops when the cells no longer fit the outline
OUTLINE_CASE := tests/cases/floorplan/tile_outline_small.tcl
test-tile-outline-stop: $(BUILD)/vis_tile/synth.v $(OUTLINE_CASE)
	@mkdir -p $(BUILD)/tests/tile_outline
	cp $(BUILD)/vis_tile/synth.v $(BUILD)/tests/tile_outline/
	@echo "test-tile-outline-stop: tile floorplan with $(OUTLINE_CASE)"
	@if $(call stage_env,vis_tile) BUILD_DIR=$(BUILD)/tests/tile_outline FLOW_SETTINGS=$(OUTLINE_CASE) \
	  $(PNR) $(PNR_FLAGS) flow/vis_tile/floorplan.tcl > $(BUILD)/tests/tile_outline.log 2>&1; then \
	  echo "test-tile-outline-stop: FAIL, the floorplan went on"; exit 1; \
	elif grep -q 'flow: FAIL cell area [0-9.]* um2 with scan flops needs [0-9.]*% of the fixed 64.800 x 71.820 um outline' $(BUILD)/tests/tile_outline.log; then \
	  grep 'flow: FAIL' $(BUILD)/tests/tile_outline.log; echo "test-tile-outline-stop: PASS, the floorplan stopped"; \
	else \
	  tail -n 20 $(BUILD)/tests/tile_outline.log; echo "test-tile-outline-stop: FAIL, the floorplan stopped for another reason"; exit 1; \
	fi

# Show that the check refuses a cluster with another outline
CLUSTER_CHECK_CASE := tests/cases/check_floorplan/cluster_outline_release11.sed
test-check-floorplan-cluster: $(BUILD)/vis_cluster/placed.def $(BUILD)/vis_cluster/chains.rpt $(TILE_VIEWS)
	@mkdir -p $(BUILD)/tests/cluster_outline
	sed -f $(CLUSTER_CHECK_CASE) $(BUILD)/vis_cluster/placed.def > $(BUILD)/tests/cluster_outline/placed.def
	@grep -q '^DIEAREA ( 0 0 ) ( 347328 177660 ) ;' $(BUILD)/tests/cluster_outline/placed.def \
	  || { echo "test-check-floorplan-cluster: FAIL, $(CLUSTER_CHECK_CASE) changed nothing"; exit 1; }
	cp $(BUILD)/vis_cluster/chains.rpt $(BUILD)/tests/cluster_outline/
	@echo "test-check-floorplan-cluster: placed cluster with $(CLUSTER_CHECK_CASE)"
	@if LEVEL=vis_cluster BUILD_DIR=$(BUILD)/tests/cluster_outline TILE_DIR=$(BUILD)/vis_tile PLATFORM_DIR=$(PLATFORM_DIR) \
	  $(OPENROAD) -no_init -no_splash -exit -threads $(THREADS) scripts/check_floorplan.tcl \
	  > $(BUILD)/tests/cluster_outline.log 2>&1; then \
	  cat $(BUILD)/tests/cluster_outline.log; echo "test-check-floorplan-cluster: FAIL, the other outline passed"; exit 1; \
	elif grep -q 'FAIL outline: die 347.328 x 177.660 um, not the 319.680 x 177.660 um of the specification' $(BUILD)/tests/cluster_outline.log; then \
	  grep 'check_floorplan: FAIL' $(BUILD)/tests/cluster_outline.log; echo "test-check-floorplan-cluster: PASS, the other outline was refused"; \
	else \
	  cat $(BUILD)/tests/cluster_outline.log; echo "test-check-floorplan-cluster: FAIL, the check stopped for another reason"; exit 1; \
	fi

# Show that the check refuses a column cluster with a tile off the track grid
COLUMN_CHECK_CASE := tests/cases/check_floorplan/cluster_column_channel_2160.sed
COLUMN_CLUSTER := $(BUILD)/vis_cluster-column
test-check-floorplan-cluster-column: $(COLUMN_CLUSTER)/placed.def $(COLUMN_CLUSTER)/chains.rpt $(BUILD)/vis_tile-column/vis_tile.lef
	@mkdir -p $(BUILD)/tests/cluster_column_grid
	sed -f $(COLUMN_CHECK_CASE) $(COLUMN_CLUSTER)/placed.def > $(BUILD)/tests/cluster_column_grid/placed.def
	@! cmp -s $(COLUMN_CLUSTER)/placed.def $(BUILD)/tests/cluster_column_grid/placed.def \
	  || { echo "test-check-floorplan-cluster-column: FAIL, $(COLUMN_CHECK_CASE) changed nothing"; exit 1; }
	cp $(COLUMN_CLUSTER)/chains.rpt $(BUILD)/tests/cluster_column_grid/
	@echo "test-check-floorplan-cluster-column: placed column cluster with $(COLUMN_CHECK_CASE)"
	@if LEVEL=vis_cluster VARIANT=column BUILD_DIR=$(BUILD)/tests/cluster_column_grid TILE_DIR=$(BUILD)/vis_tile-column \
	  PLATFORM_DIR=$(PLATFORM_DIR) $(OPENROAD) -no_init -no_splash -exit -threads $(THREADS) scripts/check_floorplan.tcl \
	  > $(BUILD)/tests/cluster_column_grid.log 2>&1; then \
	  cat $(BUILD)/tests/cluster_column_grid.log; echo "test-check-floorplan-cluster-column: FAIL, the tile off the grid passed"; exit 1; \
	elif grep -q 'FAIL track grid: .*1.*u_tile stands 73.980 um above tile 0, not a multiple of 0.192 um' $(BUILD)/tests/cluster_column_grid.log; then \
	  grep 'check_floorplan: FAIL' $(BUILD)/tests/cluster_column_grid.log; \
	  echo "test-check-floorplan-cluster-column: PASS, the tile off the grid was refused"; \
	else \
	  cat $(BUILD)/tests/cluster_column_grid.log; echo "test-check-floorplan-cluster-column: FAIL, the check stopped for another reason"; exit 1; \
	fi

# Physical stages after placement
# tree builds the clock tree, chains orders the scan chains by clock arrival
# at FF, cts repairs timing at SS and FF, hold repairs hold in the shift mode,
# route routes globally and in detail, and final fills the rows and writes the
# hand-off database, netlist and parasitics.
ROUTE_STAGES := tree chains cts hold route final
LAYOUT_TILE_VIEWS := $(TILE_VIEWS) $(BUILD)/vis_tile/vis_tile_FF.lib
KLAYOUT ?= klayout

.PHONY: cts route finish gds final-picture

cts: $(BUILD)/$(NAME)/cts.odb
route: $(BUILD)/$(NAME)/route.odb
finish: $(BUILD)/$(NAME)/final.odb $(BUILD)/$(NAME)/final.gds \
  $(if $(filter vis_cluster,$(LEVEL)),$(call view_files,$(call layout_name,vis_tile,$(VARIANT))))
gds: $(BUILD)/$(NAME)/final.gds
final-picture: $(BUILD)/$(NAME)/final.png

layout_inputs = $(call variant_settings,$(1)) flow/$(call level_of,$(1))/route_settings.tcl $(FLOW_COMMON) \
  constraints/$(call level_of,$(1)).func.sdc \
  $(if $(call is_cluster,$(1)),$(call tile_views_of,$(1)) $(call tile_of,$(1))/vis_tile_FF.lib)
tree_inputs = $(BUILD)/$(1)/placed.odb flow/tree.tcl $(call layout_inputs,$(1)) \
  $(if $(call is_cluster,$(1)),flow/vis_cluster/cts_trunk.tcl $(PNR_HOOKS))
chains_inputs = $(BUILD)/$(1)/tree.odb flow/chains.tcl $(call layout_inputs,$(1))
cts_inputs = $(BUILD)/$(1)/chains.odb flow/cts.tcl $(call layout_inputs,$(1))
hold_inputs = $(BUILD)/$(1)/cts.odb flow/hold.tcl $(call layout_inputs,$(1)) constraints/$(call level_of,$(1)).shift.sdc
route_inputs = $(BUILD)/$(1)/hold.odb flow/route.tcl $(call layout_inputs,$(1))
final_inputs = $(BUILD)/$(1)/route.odb flow/finish.tcl $(call layout_inputs,$(1))
tree_script = flow/tree.tcl
chains_script = flow/chains.tcl
cts_script = flow/cts.tcl
hold_script = flow/hold.tcl
route_script = flow/route.tcl
final_script = flow/finish.tcl

define route_stage_rules
$(BUILD)/$(1)/$(2).key: $(call $(2)_inputs,$(1)) FORCE
	$$(call content_key,$(call $(2)_inputs,$(1)))

$(BUILD)/$(1)/$(2).odb: $(BUILD)/$(1)/$(2).key
	@echo "stage: $(2) of $(1)"
	start=$$$$(date +%s); $(call stage_env,$(1)) $(PNR) $(PNR_FLAGS) $(call $(2)_script,$(1)) > $(BUILD)/$(1)/$(2).log 2>&1 \
	  || { tail -n 40 $(BUILD)/$(1)/$(2).log; exit 1; }; echo "stage: $(2) of $(1) took $$$$(($$$$(date +%s) - start)) s"
	@grep -E '^(cts|cts_tree|cts_chains|chains|hold|shift_cts|shift_hold|global_route|global_route_repaired|detailed_route|detailed_route_repaired|route|finish|final|checks):' \
	  $(BUILD)/$(1)/$(2).log || true
endef
$(foreach name,$(LAYOUTS),$(foreach stage,$(ROUTE_STAGES),$(eval $(call route_stage_rules,$(name),$(stage)))))

# The final stage writes its DEF, netlist and parasitics with its database,
# and every stage its DEF
$(BUILD)/%/final.def $(BUILD)/%/final.v $(BUILD)/%/final.spef: $(BUILD)/%/final.odb ;
$(BUILD)/%/tree.def: $(BUILD)/%/tree.odb ;
$(BUILD)/%/chains.def: $(BUILD)/%/chains.odb ;
$(BUILD)/%/cts.def: $(BUILD)/%/cts.odb ;
$(BUILD)/%/hold.def: $(BUILD)/%/hold.odb ;
$(BUILD)/%/route.def: $(BUILD)/%/route.odb ;

# GDS from the final DEF, with the kit's cells kept as instances
# The cluster takes each tile from the tile's own GDS.
define gds_rules
$(BUILD)/$(1)/final.gds: $(BUILD)/$(1)/final.odb flow/gds.py $(if $(call is_cluster,$(1)),$(call tile_of,$(1))/final.gds $(call tile_of,$(1))/vis_tile.lef)
	@echo "stage: GDS of $(1)$(if $(call is_cluster,$(1)), with the tiles merged)"
	$(KLAYOUT) -zz -r flow/gds.py -rd def=$(BUILD)/$(1)/final.def -rd out=$$@ -rd top=$(call level_of,$(1)) \
	  -rd platform=$(PLATFORM_DIR) $(if $(call is_cluster,$(1)),-rd blocks=vis_tile=$(call tile_of,$(1))/final.gds \
	  -rd block_lefs=$(call tile_of,$(1))/vis_tile.lef) > $(BUILD)/$(1)/gds.log 2>&1 || { tail -n 20 $(BUILD)/$(1)/gds.log; exit 1; }
	@grep '^gds:' $(BUILD)/$(1)/gds.log

endef
$(foreach name,$(LAYOUTS),$(eval $(call gds_rules,$(name))))

# Picture of a finished level
$(BUILD)/%/final.png: $(BUILD)/%/final.odb flow/picture.tcl
	LEVEL=$(call level_of,$*) VARIANT=$(call variant_of,$*) BUILD_DIR=$(BUILD)/$* PLATFORM_DIR=$(PLATFORM_DIR) STAGE=final QT_QPA_PLATFORM=offscreen \
	  $(OPENROAD) -no_init -no_splash -exit -threads $(THREADS) flow/picture.tcl > $(BUILD)/$*/final_picture.log 2>&1 \
	  || { tail -n 20 $(BUILD)/$*/final_picture.log; exit 1; }

FORCE:
