# Release 2.1: metal revision 1, a metal-only ECO on release 2.0's cluster
# The patches under eco/revision1 change copies of rtl/top/, model/ and tb/ in
# $(REVISION1); the release 2.0 sources stay as they are, and the tile's
# sources are used unpatched.

REVISION1 := $(BUILD)/revision1
REVISION1_PATCHES := $(sort $(wildcard eco/revision1/*.patch))
REVISION1_SOURCES := $(sort $(wildcard rtl/top/*.sv model/*.sv tb/*.sv tb/*.f tb/cells/*.v))

.PHONY: revision1-sources

revision1-sources: $(REVISION1)/sources.done

$(REVISION1)/sources.key: $(REVISION1_SOURCES) $(REVISION1_PATCHES) FORCE
	$(call content_key,$(REVISION1_SOURCES) $(REVISION1_PATCHES))

# Copy the sources and apply each patch; a patch that does not apply exactly stops the build
$(REVISION1)/sources.done: $(REVISION1)/sources.key
	rm -rf $(REVISION1)/rtl $(REVISION1)/model $(REVISION1)/tb
	mkdir -p $(REVISION1)/rtl
	cp -r rtl/top $(REVISION1)/rtl/
	cp -r model tb $(REVISION1)/
	@for patch in $(REVISION1_PATCHES); do \
	  echo "revision1: applying $$patch"; \
	  patch -p1 --forward --fuzz=0 --no-backup-if-mismatch -d $(REVISION1) < $$patch || exit 1; \
	done
	touch $@

# Resynthesis of the patched RTL
# It finds the changed logic and is the equivalence reference of the ECO.
$(REVISION1)/vis_cluster/rtl.f: designs/vis_cluster-revision1.json $(REVISION1)/sources.done
	mkdir -p $(@D)
	python3 -c 'import json, sys; print("\n".join(json.load(open(sys.argv[1]))["files"]))' $< > $@
	@test -s $@

$(REVISION1)/vis_cluster/synth.v: $(REVISION1)/vis_cluster/rtl.f constraints/vis_cluster.func.sdc $(SYNTH_SCRIPT) $(RTL_COMMON) $(RTL_TILE)
	$(SYNTH) $(SYNTH_SCRIPT) vis_cluster $< constraints/vis_cluster.func.sdc $(REVISION1)/vis_cluster $(THREADS) $(LIB_DIR) \
	  > $(REVISION1)/vis_cluster/synth.log 2>&1 || { tail -n 40 $(REVISION1)/vis_cluster/synth.log; exit 1; }
	cp constraints/vis_cluster.func.sdc $(REVISION1)/vis_cluster/synth.sdc
	@cat $(REVISION1)/vis_cluster/synth.counts

# The ECO stage on release 2.0's routed cluster
# The gates of the change take spares, each pin that leaves a net has that
# net's wire cut near it, and the router gives the new nets and branches their
# wiring with every other wire held. A branch whose landing fails the rule
# check, or whose pin the router cannot reach, is routed again from the net's
# next pin, up to ECO_ATTEMPTS routing runs in all.
# The stage ends with the sign-off command's frozen check.
REV1_CLUSTER := $(REVISION1)/vis_cluster
REV1_ECO := $(REV1_CLUSTER)/eco
ECO_ATTEMPTS ?= 6
TECH_LEF = $(PLATFORM_DIR)/lef/asap7_tech_1x_201209.lef
eco1_scripts := flow/revision1/eco_map.tcl flow/revision1/eco_route.tcl flow/revision1/eco_finish.tcl scripts/eco_def.py \
  flow/common/spares.tcl
eco1_inputs = $(BUILD)/vis_cluster/final.odb $(BUILD)/vis_cluster/final.def $(eco1_scripts) $(call layout_inputs,vis_cluster)
eco1_env = $(call stage_env,vis_cluster) BUILD_DIR=$(REV1_CLUSTER) ECO_DIR=$(REV1_ECO) START_DB=$(BUILD)/vis_cluster/final.odb

.PHONY: revision1-eco revision1-finish

revision1-eco: $(REV1_CLUSTER)/final.odb

$(REVISION1)/vis_tile:
	mkdir -p $(REVISION1)
	ln -sfn ../vis_tile $@

$(REV1_CLUSTER)/final.key: $(eco1_inputs) FORCE
	$(call content_key,$(eco1_inputs))

$(REV1_CLUSTER)/final.odb: $(REV1_CLUSTER)/final.key | $(REVISION1)/vis_tile
	@echo "stage: ECO of vis_cluster, metal revision 1"
	@rm -rf $(REV1_ECO) && mkdir -p $(REV1_ECO)
	$(eco1_env) $(PNR) $(PNR_FLAGS) flow/revision1/eco_map.tcl > $(REV1_ECO)/map.log 2>&1 \
	  || { tail -n 40 $(REV1_ECO)/map.log; exit 1; }
	@grep '^eco:' $(REV1_ECO)/map.log
	python3 scripts/eco_def.py cut $(REV1_ECO)/patched.def $(REV1_ECO)/cuts.tsv $(REV1_ECO)/pins.tsv $(TECH_LEF) \
	  $(REV1_ECO)/cut.def $(REV1_ECO)/cuts.rpt $(REV1_ECO)/repairs.tsv
	@{ grep -v '^#' $(REV1_ECO)/routes.tsv | cut -f1; grep -v '^#' $(REV1_ECO)/repairs.tsv | cut -f1; } > $(REV1_ECO)/routed_nets.txt
	@attempt=1; while :; do \
	  echo "stage: ECO routing, attempt $$attempt"; \
	  if ! $(eco1_env) $(PNR) $(PNR_FLAGS) flow/revision1/eco_route.tcl > $(REV1_ECO)/route_$$attempt.log 2>&1; then \
	    if [ $$attempt -ge $(ECO_ATTEMPTS) ] || ! grep -q 'No access point for' $(REV1_ECO)/route_$$attempt.log; then \
	      tail -n 40 $(REV1_ECO)/route_$$attempt.log; exit 1; fi; \
	    grep 'No access point for' $(REV1_ECO)/route_$$attempt.log; \
	    python3 scripts/eco_def.py next-anchor $(REV1_ECO)/route_$$attempt.log $(REV1_ECO)/routes.tsv $(REV1_ECO)/anchors.tsv || exit 1; \
	    attempt=$$((attempt + 1)); continue; \
	  fi; \
	  python3 scripts/eco_def.py splice $(REV1_ECO)/cut.def $(REV1_ECO)/routed.def $(REV1_ECO)/routed_nets.txt $(REV1_ECO)/eco.def || exit 1; \
	  if $(eco1_env) $(PNR) $(PNR_FLAGS) flow/revision1/eco_finish.tcl > $(REV1_ECO)/finish_$$attempt.log 2>&1; then break; fi; \
	  grep -E '^(flow|checks): FAIL' $(REV1_ECO)/finish_$$attempt.log; \
	  if [ $$attempt -ge $(ECO_ATTEMPTS) ] || ! grep -q 'rule violations in the final layout' $(REV1_ECO)/finish_$$attempt.log; then \
	    tail -n 20 $(REV1_ECO)/finish_$$attempt.log; exit 1; fi; \
	  python3 scripts/eco_def.py next-anchor $(REV1_CLUSTER)/final_drc.rpt $(REV1_ECO)/routes.tsv $(REV1_ECO)/anchors.tsv || exit 1; \
	  attempt=$$((attempt + 1)); \
	done; \
	cp $(REV1_ECO)/finish_$$attempt.log $(REV1_CLUSTER)/final.log; \
	grep -E '^(finish|final|checks):' $(REV1_CLUSTER)/final.log
	signoff run signoff/vis_cluster-revision1.toml --only frozen --out $(BUILD)/signoff/frozen-revision1 \
	  > $(REV1_ECO)/frozen.log 2>&1 || { cat $(REV1_ECO)/frozen.log; exit 1; }
	@grep -E '^(PASS|FAIL|ERROR) ' $(REV1_ECO)/frozen.log

$(REV1_CLUSTER)/final.def $(REV1_CLUSTER)/final.v $(REV1_CLUSTER)/final.spef: $(REV1_CLUSTER)/final.odb ;

# GDS of the ECO cluster, with release 2.0's tiles merged
$(REV1_CLUSTER)/final.gds: $(REV1_CLUSTER)/final.odb flow/gds.py $(BUILD)/vis_tile/final.gds $(BUILD)/vis_tile/vis_tile.lef
	@echo "stage: GDS of vis_cluster, metal revision 1"
	$(KLAYOUT) -zz -r flow/gds.py -rd def=$(REV1_CLUSTER)/final.def -rd out=$@ -rd top=vis_cluster \
	  -rd platform=$(PLATFORM_DIR) -rd blocks=vis_tile=$(BUILD)/vis_tile/final.gds \
	  -rd block_lefs=$(BUILD)/vis_tile/vis_tile.lef > $(REV1_CLUSTER)/gds.log 2>&1 \
	  || { tail -n 20 $(REV1_CLUSTER)/gds.log; exit 1; }
	@grep '^gds:' $(REV1_CLUSTER)/gds.log

# Abstract and timing views of the ECO cluster, one corner a session
rev1_view_files = $(REV1_CLUSTER)/vis_cluster.lef $(REV1_CLUSTER)/vis_cluster.v \
  $(foreach mode,$(MODES),$(REV1_CLUSTER)/vis_cluster.$(mode).sdc) $(foreach corner,$(VIEW_CORNERS),$(REV1_CLUSTER)/vis_cluster_$(corner).lib)
rev1_views_inputs = $(REV1_CLUSTER)/final.odb flow/views.tcl flow/vis_cluster/settings.tcl flow/vis_cluster/view_settings.tcl \
  $(FLOW_COMMON) $(foreach mode,$(MODES),constraints/vis_cluster.$(mode).sdc) \
  $(BUILD)/vis_tile/vis_tile.lef $(foreach corner,$(VIEW_CORNERS),$(BUILD)/vis_tile/vis_tile_$(corner).lib)
rev1_env = $(call stage_env,vis_cluster) BUILD_DIR=$(REV1_CLUSTER)

$(REV1_CLUSTER)/views.key: $(rev1_views_inputs) FORCE
	$(call content_key,$(rev1_views_inputs))

$(REV1_CLUSTER)/vis_cluster.lef $(REV1_CLUSTER)/vis_cluster.v &: $(REV1_CLUSTER)/views.key
	@echo "stage: abstract of vis_cluster, metal revision 1"
	$(rev1_env) VIEW=abstract $(PNR) $(PNR_FLAGS) flow/views.tcl > $(REV1_CLUSTER)/abstract.log 2>&1 \
	  || { tail -n 40 $(REV1_CLUSTER)/abstract.log; exit 1; }

$(REV1_CLUSTER)/vis_cluster.%.sdc: $(REV1_CLUSTER)/views.key
	@echo "stage: $* constraints of vis_cluster, metal revision 1"
	$(rev1_env) VIEW=$* $(PNR) $(PNR_FLAGS) flow/views.tcl > $(REV1_CLUSTER)/constraints_$*.log 2>&1 \
	  || { tail -n 40 $(REV1_CLUSTER)/constraints_$*.log; exit 1; }

$(REV1_CLUSTER)/vis_cluster_%.lib: $(REV1_CLUSTER)/views.key
	@echo "stage: $* timing view of vis_cluster, metal revision 1"
	$(rev1_env) VIEW=$* $(PNR) $(PNR_FLAGS) flow/views.tcl > $(REV1_CLUSTER)/view_$*.log 2>&1 \
	  || { tail -n 40 $(REV1_CLUSTER)/view_$*.log; exit 1; }

# The ECO moves no cell and keeps the chains, so the floorplan check reads
# the start's placed outline and chain report
$(REV1_CLUSTER)/placed.def: $(BUILD)/vis_cluster/placed.def
	cp $< $@

$(REV1_CLUSTER)/chains.rpt: $(BUILD)/vis_cluster/chains.rpt
	cp $< $@

revision1-finish: $(REV1_CLUSTER)/final.gds $(rev1_view_files) $(REV1_CLUSTER)/placed.def $(REV1_CLUSTER)/chains.rpt \
  $(REV1_CLUSTER)/synth.v

# Stalled result links on the revision 1 netlist
# The bench is the ECO's own, so the simulation is called with its path in
# place of one under tb/; the arguments are otherwise those of netlist_sim.
STALL_BENCH := eco/revision1/stall_tb.sv
STALL_CASES := tests/cases/revision1
REV1_NETLISTS := $(BUILD)/vis_tile/final.v $(REV1_CLUSTER)/final.v
stall_sim = THREADS=$(THREADS) timeout $(CHECK_TIMEOUT) $(NETLIST_SIM) eco_stall_tb $(1) $(SIM_DIR) \
  $(STALL_BENCH) $(SIM_DIR)/cells.v $(2) $(3)

OWN_CHECKS_REVISION1 += check-stall-revision1
OWN_TESTS_REVISION1 += test-stall-revision1

.PHONY: check-stall-revision1 test-stall-revision1

check-stall-revision1: $(SIM_DIR)/cells.v $(STALL_BENCH) $(REV1_NETLISTS)
	$(call run_check,$(call stall_sim,$(OWN_DIR)/stall_revision1,$(BUILD)/vis_tile/final.v,$(REV1_CLUSTER)/final.v),$(OWN_DIR)/stall_revision1.log,stall,^stall: PASS)

# Move every hart's bit 16 register to a free clock leaf, which the bench must refuse
# Each hart's link must report its held response changing, not hart 0's alone.
test-stall-revision1: $(SIM_DIR)/cells.v $(STALL_BENCH) $(REV1_NETLISTS) $(STALL_CASES)/result_bit16_free_clock.sed
	@mkdir -p $(TEST_DIR)/stall_revision1
	sed -f $(STALL_CASES)/result_bit16_free_clock.sed $(REV1_CLUSTER)/final.v > $(TEST_DIR)/stall_revision1/final.v
	$(call expect_failure,test-stall-revision1,the response bit 16 registers on ungated clock leaves,\
	  $(call stall_sim,$(TEST_DIR)/stall_revision1/run,$(BUILD)/vis_tile/final.v,$(TEST_DIR)/stall_revision1/final.v),^stall: hart 0 PARAMS read: rsp0_data changed)
	@for hart in 1 2 3; do \
	  grep -q "^stall: hart $$hart .*rsp$${hart}_data changed" $(TEST_DIR)/test-stall-revision1.log \
	    || { echo "test-stall-revision1: FAIL, hart $$hart's held response did not change"; exit 1; }; \
	done; \
	echo "test-stall-revision1: PASS, every hart's held response was seen to change"

# Masks that metal revision 1 re-cuts
# The frozen check holds every layer from V4 and M5 up; this check states
# which of the others carry the change, comparing every drawing layer of the
# revision's GDS with release 2.0's.
REVISION1_MASKS := V1 M2 V2 M3 V3 M4
KIT_LAYERS = $(PLATFORM_DIR)/KLayout/asap7.lyp
mask_run = timeout $(CHECK_TIMEOUT) $(KLAYOUT) -zz -r scripts/mask_changes.py -rd top=vis_cluster -rd layers=$(KIT_LAYERS)

OWN_CHECKS_REVISION1 += check-masks-revision1
OWN_TESTS_REVISION1 += test-masks-revision1

.PHONY: check-masks-revision1 test-masks-revision1

check-masks-revision1: $(BUILD)/vis_cluster/final.gds $(REV1_CLUSTER)/final.gds scripts/mask_changes.py
	$(call run_check,$(mask_run) -rd old=$(BUILD)/vis_cluster/final.gds -rd new=$(REV1_CLUSTER)/final.gds \
	  -rd expected="$(REVISION1_MASKS)" -rd out=$(OWN_DIR)/masks_revision1.txt,$(OWN_DIR)/masks_revision1.log,mask_changes,^mask_changes: PASS)

# Give release 2.0's GDS as the revision, over the change's corner of the die
test-masks-revision1: $(BUILD)/vis_cluster/final.gds scripts/mask_changes.py
	$(call expect_failure,test-masks-revision1,release 2.0's GDS in place of the revision's,\
	  $(mask_run) -rd old=$(BUILD)/vis_cluster/final.gds -rd new=$(BUILD)/vis_cluster/final.gds \
	  -rd expected="$(REVISION1_MASKS)" -rd window="0 30 60 110",^mask_changes: FAIL layers with a change: none)
