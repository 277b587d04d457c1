# Release 1.1: saturating add and subtract as a functional ECO
# The patches under eco/saturate change copies of rtl/, model/ and tb/ in
# $(SATURATE); the release 1.0 sources stay as they are.

SATURATE := $(BUILD)/saturate
SATURATE_PATCHES := $(sort $(wildcard eco/saturate/*.patch))
SATURATE_SOURCES := $(sort $(wildcard rtl/*/*.sv model/*.sv tb/*.sv tb/*.f tb/cells/*.v))

.PHONY: saturate-sources

saturate-sources: $(SATURATE)/sources.done

$(SATURATE)/sources.key: $(SATURATE_SOURCES) $(SATURATE_PATCHES) FORCE
	$(call content_key,$(SATURATE_SOURCES) $(SATURATE_PATCHES))

# Copy the sources and apply each patch; a patch that does not apply exactly stops the build
$(SATURATE)/sources.done: $(SATURATE)/sources.key
	rm -rf $(SATURATE)/rtl $(SATURATE)/model $(SATURATE)/tb
	mkdir -p $(SATURATE)
	cp -r rtl model tb $(SATURATE)/
	@for patch in $(SATURATE_PATCHES); do \
	  echo "saturate: applying $$patch"; \
	  patch -p1 --forward --fuzz=0 --no-backup-if-mismatch -d $(SATURATE) < $$patch || exit 1; \
	done
	touch $@

# Resynthesis of the patched RTL
# Each variant takes its level's script and constraints; its file list comes
# from its design description, which names the patched copies.
SATURATE_LEVELS := vis_tile vis_cluster

define saturate_synth
$(SATURATE)/$(1)/rtl.f: designs/$(1)-saturate.json $(SATURATE)/sources.done
	mkdir -p $$(@D)
	python3 -c 'import json, sys; print("\n".join(json.load(open(sys.argv[1]))["files"]))' $$< > $$@
	@test -s $$@

$(SATURATE)/$(1)/synth.v: $(SATURATE)/$(1)/rtl.f constraints/$(1).func.sdc $(SYNTH_SCRIPT) $(SATURATE)/sources.done
	$(SYNTH) $(SYNTH_SCRIPT) $(1) $$< constraints/$(1).func.sdc $(SATURATE)/$(1) $(THREADS) $(LIB_DIR) \
	  > $(SATURATE)/$(1)/synth.log 2>&1 || { tail -n 40 $(SATURATE)/$(1)/synth.log; exit 1; }
	cp constraints/$(1).func.sdc $(SATURATE)/$(1)/synth.sdc
	@cat $(SATURATE)/$(1)/synth.counts
endef
$(foreach level,$(SATURATE_LEVELS),$(eval $(call saturate_synth,$(level))))

# The patch: cones of the changed registers against the routed netlist
ECO_LIBS = $(sort $(wildcard $(LIB_DIR)/asap7sc7p5t_*_RVT_SS_nldm_2[12]*.lib* $(LIB_DIR)/asap7sc7p5t_*_LVT_SS_nldm_2[12]*.lib* \
  $(LIB_DIR)/asap7sc7p5t_*_SLVT_SS_nldm_2[12]*.lib*))

define saturate_patch
$(SATURATE)/$(1)/patch.tcl $(SATURATE)/$(1)/swept.txt &: $(BUILD)/$(1)/final.v $(SATURATE)/$(1)/synth.v \
    eco/saturate/$(1).registers scripts/eco_patch.py scripts/netlist.py $(if $(filter vis_cluster,$(1)),$(SATURATE)/vis_tile/vis_tile_SS.lib)
	python3 scripts/eco_patch.py $(BUILD)/$(1)/final.v $(SATURATE)/$(1)/synth.v eco/saturate/$(1).registers \
	  $(SATURATE)/$(1) $(ECO_LIBS) $(if $(filter vis_cluster,$(1)),$(SATURATE)/vis_tile/vis_tile_SS.lib) \
	  > $(SATURATE)/$(1)/patch.log 2>&1 || { cat $(SATURATE)/$(1)/patch.log; exit 1; }
	@cat $(SATURATE)/$(1)/patch.log
endef
$(foreach level,$(SATURATE_LEVELS),$(eval $(call saturate_patch,$(level))))

# The ECO stage on each level's routed release 1.0 database
# It times the start with the 1.0 sign-off run's parasitics, so that run must
# have extracted them. The cluster takes the tile of release 1.1.
eco_inputs = $(BUILD)/$(1)/final.odb $(SATURATE)/$(1)/patch.tcl flow/eco.tcl $(call layout_inputs,$(1)) \
  $(foreach corner,SS FF,$(BUILD)/signoff/$(1)/parasitics/$(corner).spef) \
  $(if $(filter vis_cluster,$(1)),$(SATURATE)/vis_tile/vis_tile.lef $(foreach corner,SS FF,$(SATURATE)/vis_tile/vis_tile_$(corner).lib))

eco_env = $(call stage_env,$(1)) BUILD_DIR=$(SATURATE)/$(1) START_DB=$(BUILD)/$(1)/final.odb \
  PATCH=$(SATURATE)/$(1)/patch.tcl SPEF_DIR=$(BUILD)/signoff/$(1)/parasitics \


define saturate_eco
$(SATURATE)/$(1)/final.key: $(call eco_inputs,$(1)) FORCE
	$$(call content_key,$(call eco_inputs,$(1)))

$(SATURATE)/$(1)/final.odb: $(SATURATE)/$(1)/final.key
	@echo "stage: ECO of $(1)"
	start=$$$$(date +%s); $(call eco_env,$(1)) $(PNR) $(PNR_FLAGS) flow/eco.tcl > $(SATURATE)/$(1)/eco.log 2>&1 \
	  || { tail -n 40 $(SATURATE)/$(1)/eco.log; exit 1; }; echo "stage: ECO of $(1) took $$$$(($$$$(date +%s) - start)) s"
	@grep -E '^(eco|eco_[a-z_]*|final|checks):' $(SATURATE)/$(1)/eco.log || true

$(SATURATE)/$(1)/final.def $(SATURATE)/$(1)/final.v $(SATURATE)/$(1)/final.spef: $(SATURATE)/$(1)/final.odb ;
endef
$(foreach level,$(SATURATE_LEVELS),$(eval $(call saturate_eco,$(level))))

# GDS of each ECO level
# The cluster takes each tile from the GDS of the tile's ECO.
$(SATURATE)/vis_tile/final.gds: $(SATURATE)/vis_tile/final.odb flow/gds.py
	@echo "stage: GDS of vis_tile, release 1.1"
	$(KLAYOUT) -zz -r flow/gds.py -rd def=$(SATURATE)/vis_tile/final.def -rd out=$@ -rd top=vis_tile \
	  -rd platform=$(PLATFORM_DIR) > $(SATURATE)/vis_tile/gds.log 2>&1 || { tail -n 20 $(SATURATE)/vis_tile/gds.log; exit 1; }
	@grep '^gds:' $(SATURATE)/vis_tile/gds.log

$(SATURATE)/vis_cluster/final.gds: $(SATURATE)/vis_cluster/final.odb flow/gds.py $(SATURATE)/vis_tile/final.gds $(SATURATE)/vis_tile/vis_tile.lef
	@echo "stage: GDS of vis_cluster, release 1.1, with the tiles merged"
	$(KLAYOUT) -zz -r flow/gds.py -rd def=$(SATURATE)/vis_cluster/final.def -rd out=$@ -rd top=vis_cluster \
	  -rd platform=$(PLATFORM_DIR) -rd blocks=vis_tile=$(SATURATE)/vis_tile/final.gds \
	  -rd block_lefs=$(SATURATE)/vis_tile/vis_tile.lef > $(SATURATE)/vis_cluster/gds.log 2>&1 \
	  || { tail -n 20 $(SATURATE)/vis_cluster/gds.log; exit 1; }
	@grep '^gds:' $(SATURATE)/vis_cluster/gds.log

# Abstract and timing views of each ECO level, one corner a session
saturate_view_files = $(SATURATE)/$(1)/$(1).lef $(SATURATE)/$(1)/$(1).v $(foreach mode,$(MODES),$(SATURATE)/$(1)/$(1).$(mode).sdc) \
  $(foreach corner,$(VIEW_CORNERS),$(SATURATE)/$(1)/$(1)_$(corner).lib)
saturate_views_inputs = $(SATURATE)/$(1)/final.odb flow/views.tcl flow/$(1)/settings.tcl flow/$(1)/view_settings.tcl $(FLOW_COMMON) \
  $(foreach mode,$(MODES),constraints/$(1).$(mode).sdc) \
  $(if $(filter vis_cluster,$(1)),$(SATURATE)/vis_tile/vis_tile.lef $(foreach corner,$(VIEW_CORNERS),$(SATURATE)/vis_tile/vis_tile_$(corner).lib))
saturate_env = $(call stage_env,$(1)) BUILD_DIR=$(SATURATE)/$(1)

define saturate_view_rules
$(SATURATE)/$(1)/views.key: $(call saturate_views_inputs,$(1)) FORCE
	$$(call content_key,$(call saturate_views_inputs,$(1)))

$(SATURATE)/$(1)/$(1).lef $(SATURATE)/$(1)/$(1).v &: $(SATURATE)/$(1)/views.key
	@echo "stage: abstract of $(1), release 1.1"
	$(call saturate_env,$(1)) VIEW=abstract $(PNR) $(PNR_FLAGS) flow/views.tcl > $(SATURATE)/$(1)/abstract.log 2>&1 \
	  || { tail -n 40 $(SATURATE)/$(1)/abstract.log; exit 1; }

$(SATURATE)/$(1)/$(1).%.sdc: $(SATURATE)/$(1)/views.key
	@echo "stage: $$* constraints of $(1), release 1.1"
	$(call saturate_env,$(1)) VIEW=$$* $(PNR) $(PNR_FLAGS) flow/views.tcl > $(SATURATE)/$(1)/constraints_$$*.log 2>&1 \
	  || { tail -n 40 $(SATURATE)/$(1)/constraints_$$*.log; exit 1; }

$(SATURATE)/$(1)/$(1)_%.lib: $(SATURATE)/$(1)/views.key
	@echo "stage: $$* timing view of $(1), release 1.1"
	$(call saturate_env,$(1)) VIEW=$$* $(PNR) $(PNR_FLAGS) flow/views.tcl > $(SATURATE)/$(1)/view_$$*.log 2>&1 \
	  || { tail -n 40 $(SATURATE)/$(1)/view_$$*.log; exit 1; }
endef
$(foreach level,$(SATURATE_LEVELS),$(eval $(call saturate_view_rules,$(level))))

# The tile's abstract must not change, since the cluster's layout stands on it
.PHONY: check-saturate-abstract

START_LEF ?= $(BUILD)/vis_tile/vis_tile.lef

check-saturate-abstract: $(SATURATE)/vis_tile/vis_tile.lef $(START_LEF)
	@if cmp -s $(SATURATE)/vis_tile/vis_tile.lef $(START_LEF); then \
	  echo "check-saturate-abstract: PASS the tile's abstract equals release 1.0's"; \
	else \
	  diff $(START_LEF) $(SATURATE)/vis_tile/vis_tile.lef | head -n 20; \
	  echo "check-saturate-abstract: FAIL the tile's abstract differs from release 1.0's"; exit 1; \
	fi

# Cells that each ECO sweeps, as the sign-off configuration's exceptions to
# the frozen placement
# The committed lists must equal the ECO's own; write them anew after a change
# of the patch with make saturate-swept.
.PHONY: saturate-swept check-saturate-swept
SWEPT_DIR ?= signoff

define swept_toml
	{ echo "# Cells of $(1) that the release 1.1 ECO sweeps, written by make saturate-swept from"; \
	  echo "# the ECO's list; not edited by hand"; \
	  echo "[frozen]"; \
	  echo "except = ["; \
	  sed 's/.*/  "&",/' $(SATURATE)/$(1)/swept.txt; \
	  echo "]"; }
endef

saturate-swept: $(foreach level,$(SATURATE_LEVELS),$(SATURATE)/$(level)/swept.txt)
	$(foreach level,$(SATURATE_LEVELS),$(call swept_toml,$(level)) > signoff/$(level)-saturate.swept.toml;)

check-saturate-swept: $(foreach level,$(SATURATE_LEVELS),$(SATURATE)/$(level)/swept.txt)
	@for level in $(SATURATE_LEVELS); do \
	  if ! $(call swept_toml,$$level) | cmp -s - $(SWEPT_DIR)/$$level-saturate.swept.toml; then \
	    echo "check-saturate-swept: FAIL the swept cells of $$level differ from $(SWEPT_DIR)/$$level-saturate.swept.toml"; exit 1; \
	  fi; \
	done; \
	echo "check-saturate-swept: PASS the committed lists equal the ECOs' own"

# Each ECO level to GDS with its views, and the checks that the ECO keeps
# The ECO adds no flop, so its chains and outline are the start's, whose
# placed outline and chain report the floorplan check reads.
.PHONY: saturate-finish

saturate-finish: $(SATURATE)/$(LEVEL)/final.gds $(call saturate_view_files,$(LEVEL)) \
    $(SATURATE)/$(LEVEL)/placed.def $(SATURATE)/$(LEVEL)/chains.rpt check-saturate-swept \
    $(if $(filter vis_tile,$(LEVEL)),check-saturate-abstract)

$(SATURATE)/%/placed.def: $(BUILD)/%/placed.def
	cp $< $@

$(SATURATE)/%/chains.rpt: $(BUILD)/%/chains.rpt
	cp $< $@

# Bad inputs, each of which the ECO's checks must refuse
SATURATE_CASES := tests/cases/saturate
.PHONY: test-saturate-checks

test-saturate-checks: $(foreach level,$(SATURATE_LEVELS),$(SATURATE)/$(level)/swept.txt) $(SATURATE)/vis_tile/vis_tile.lef
	@mkdir -p $(TEST_DIR)/saturate
	sed -f $(SATURATE_CASES)/swept_cell_missing.sed signoff/vis_tile-saturate.swept.toml > $(TEST_DIR)/saturate/vis_tile-saturate.swept.toml
	cp signoff/vis_cluster-saturate.swept.toml $(TEST_DIR)/saturate/
	$(call expect_failure,test-saturate-swept,a list of swept tile cells with its first cell left out,\
	  $(MAKE) --no-print-directory check-saturate-swept SWEPT_DIR=$(TEST_DIR)/saturate,^check-saturate-swept: FAIL the swept cells of vis_tile differ)
	sed -f $(SATURATE_CASES)/abstract_pin_moved.sed $(BUILD)/vis_tile/vis_tile.lef > $(TEST_DIR)/saturate/vis_tile.lef
	$(call expect_failure,test-saturate-abstract,a release 1.0 abstract with one pin shape moved,\
	  $(MAKE) --no-print-directory check-saturate-abstract START_LEF=$(TEST_DIR)/saturate/vis_tile.lef,^check-saturate-abstract: FAIL)
