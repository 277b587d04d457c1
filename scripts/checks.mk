# Project's own sign-off checks

STA ?= sta
OPENROAD ?= openroad
CHECK_TIMEOUT ?= 1800

# Final layouts of both levels of a variant, and where the checks write
FINAL_CLUSTER ?= $(BUILD)/$(call layout_name,vis_cluster,$(VARIANT))
FINAL_TILE ?= $(BUILD)/$(call layout_name,vis_tile,$(VARIANT))
OWN_DIR := $(BUILD)/own$(call variant_suffix,$(VARIANT))
SIM_DIR := $(OWN_DIR)/sim
TEST_DIR := $(OWN_DIR)/tests

FINAL_NETLISTS := $(FINAL_CLUSTER)/final.v $(FINAL_TILE)/final.v
FLAT_INPUTS := $(FINAL_NETLISTS) $(FINAL_CLUSTER)/final.spef $(FINAL_TILE)/final.spef \
  scripts/flat_session.tcl constraints/vis_cluster.func.sdc constraints/vis_cluster.shift.sdc
KIT_LIBERTY = $(sort $(wildcard $(LIB_DIR)/asap7sc7p5t_*VT_SS_nldm_2[12]*.lib*))
REPEATER_LIBERTY = $(sort $(wildcard $(LIB_DIR)/asap7sc7p5t_INVBUF_*VT_SS_nldm_2[12]*.lib*))

OWN_CHECKS := check-flat-timing check-clock-tree check-vt-share check-floorplan-final check-scan-shift check-reset-state check-stall
OWN_TESTS := test-flat-timing test-flat-timing-hold test-clock-tree test-vt-share test-check-floorplan-final test-scan-shift test-reset-state \
  test-power-report test-stall test-view-timing test-scan-chains test-check-floorplan-cluster test-check-floorplan-cluster-column test-tile-outline-stop

.PHONY: own-checks test-own-checks $(OWN_CHECKS) $(OWN_TESTS)

# Run a check with its whole output in a log, and show its own lines as they come
# It passes only on exit 0 with its PASS line, so a crash, a time-out or a
# missing line fails it. Arguments: command, log, line prefix, PASS pattern.
define run_check
	@mkdir -p $(dir $(2))
	@{ $(1) 2>&1 || echo "exit status $$?"; } | tee $(2) | grep --line-buffered -E '^($(3)|netlist_sim|exit status)'; \
	if grep -q '^exit status' $(2) || ! grep -q -E '$(4)' $(2); then \
	  echo "$(3): FAIL, see $(2)"; exit 1; \
	fi
endef

# Run a check on a bad input and require that it fails with the given line
# Arguments: test name, what the input is, command, expected line.
define expect_failure
	@mkdir -p $(TEST_DIR)
	@echo "$(1): $(2)"
	@{ $(3) 2>&1 || echo "exit status $$?"; } | tee $(TEST_DIR)/$(1).log | grep --line-buffered -E '^[a-z_]+: '; \
	if ! grep -q '^exit status' $(TEST_DIR)/$(1).log; then \
	  echo "$(1): FAIL, the bad input passed, see $(TEST_DIR)/$(1).log"; exit 1; \
	elif ! grep -q -E '$(4)' $(TEST_DIR)/$(1).log; then \
	  echo "$(1): FAIL, the check stopped for another reason, see $(TEST_DIR)/$(1).log"; exit 1; \
	fi; \
	echo "$(1): PASS, the bad input was refused"
endef

# Every check, each run even when another fails
own-checks:
	@failed=""; \
	for check in $(OWN_CHECKS); do \
	  echo "own-checks: $$check"; \
	  $(MAKE) --no-print-directory --keep-going $$check || failed="$$failed $$check"; \
	done; \
	if [ -n "$$failed" ]; then echo "own-checks: FAIL$$failed"; exit 1; fi; \
	echo "own-checks: PASS"

test-own-checks:
	@failed=""; \
	for test in $(OWN_TESTS); do \
	  $(MAKE) --no-print-directory $$test || failed="$$failed $$test"; \
	done; \
	if [ -n "$$failed" ]; then echo "test-own-checks: FAIL$$failed"; exit 1; fi; \
	echo "test-own-checks: PASS"

# Flat timing, one timer session for each mode and corner
FLAT_SESSIONS := func-SS func-FF shift-SS shift-FF
flat_env = MODE=$(1) CORNER=$(2) PLATFORM_DIR=$(PLATFORM_DIR) CLUSTER_DIR=$(FINAL_CLUSTER) TILE_DIR=$(FINAL_TILE) \
  REPORT_DIR=$(OWN_DIR)/timing
flat_run = timeout $(CHECK_TIMEOUT) $(STA) -no_init -no_splash -threads $(THREADS) -exit $(1)

check-flat-timing: $(addprefix flat-timing-,$(FLAT_SESSIONS))

flat-timing-%: $(FLAT_INPUTS) scripts/flat_timing.tcl
	$(call run_check,$(call flat_env,$(word 1,$(subst -, ,$*)),$(word 2,$(subst -, ,$*))) \
	  $(call flat_run,scripts/flat_timing.tcl),$(OWN_DIR)/timing/flat_$*.log,flat_timing,^flat_timing: PASS)

# Clock insertion delay and skew, from a flat session at SS
check-clock-tree: $(FLAT_INPUTS) scripts/clock_tree.tcl
	$(call run_check,$(call flat_env,func,SS) $(call flat_run,scripts/clock_tree.tcl),$(OWN_DIR)/timing/clock_tree.log,clock_tree,^clock_tree: PASS)

# SLVT share over the cells of both levels
check-vt-share: $(FINAL_NETLISTS) scripts/vt_share.py scripts/netlist.py
	$(call run_check,timeout $(CHECK_TIMEOUT) python3 scripts/vt_share.py --cluster $(FINAL_CLUSTER)/final.v \
	  --tile $(FINAL_TILE)/final.v,$(OWN_DIR)/vt_share.log,vt_share,^vt_share: PASS)

# Floorplan and scan targets on the routed levels
floorplan_env = LEVEL=$(1) VARIANT=$(VARIANT) BUILD_DIR=$(2) TILE_DIR=$(FINAL_TILE) PLATFORM_DIR=$(PLATFORM_DIR) STAGE=final
floorplan_run = timeout $(CHECK_TIMEOUT) $(OPENROAD) -no_init -no_splash -exit -threads $(THREADS) scripts/check_floorplan.tcl

check-floorplan-final: $(FINAL_TILE)/final.def $(FINAL_CLUSTER)/final.def scripts/check_floorplan.tcl
	$(call run_check,$(call floorplan_env,vis_tile,$(FINAL_TILE)) $(floorplan_run),$(OWN_DIR)/floorplan_vis_tile.log,check_floorplan,^check_floorplan: $(call layout_name,vis_tile,$(VARIANT)) PASSED)
	$(call run_check,$(call floorplan_env,vis_cluster,$(FINAL_CLUSTER)) $(floorplan_run),$(OWN_DIR)/floorplan_vis_cluster.log,check_floorplan,^check_floorplan: $(call layout_name,vis_cluster,$(VARIANT)) PASSED)

# Cell models and chain table of the final netlists
$(SIM_DIR)/cells.v: $(FINAL_NETLISTS) scripts/cell_models.py scripts/netlist.py tb/cells/ICGx1_ASAP7_75t_L.v
	@mkdir -p $(@D)
	python3 scripts/cell_models.py --netlist $(FINAL_NETLISTS) --liberty $(KIT_LIBERTY) \
	  --clock-gate tb/cells/ICGx1_ASAP7_75t_L.v --out $@

$(SIM_DIR)/scan_chains.svh $(SIM_DIR)/scan_chains.txt &: $(FINAL_NETLISTS) scripts/scan_chains.py scripts/netlist.py
	@mkdir -p $(@D)
	python3 scripts/scan_chains.py --cluster $(FINAL_CLUSTER)/final.v --tile $(FINAL_TILE)/final.v \
	  --liberty $(REPEATER_LIBERTY) --table $(SIM_DIR)/scan_chains.txt --include $(SIM_DIR)/scan_chains.svh

# Scan descriptions of both levels for the hand-off
SCAN_DIR := $(BUILD)/scan$(call variant_suffix,$(VARIANT))

$(SCAN_DIR)/vis_tile.scan $(SCAN_DIR)/vis_cluster.scan &: $(FINAL_NETLISTS) scripts/scan_chains.py scripts/netlist.py
	@mkdir -p $(@D)
	python3 scripts/scan_chains.py --cluster $(FINAL_CLUSTER)/final.v --tile $(FINAL_TILE)/final.v \
	  --liberty $(REPEATER_LIBERTY) --describe-tile $(SCAN_DIR)/vis_tile.scan --describe-cluster $(SCAN_DIR)/vis_cluster.scan

# Cluster timing views against the flat cluster, at each corner
VIEW_CHECK_DIR := $(OWN_DIR)/views
view_env = CORNER=$(1) PLATFORM_DIR=$(PLATFORM_DIR) VIEW_DIR=$(2) REPORT_DIR=$(3) FLAT_TABLE=$(VIEW_CHECK_DIR)/flat_ports_$(1).txt
view_run = timeout $(CHECK_TIMEOUT) $(OPENROAD) -no_init -no_splash -exit -threads $(THREADS) scripts/view_timing.tcl
VIEW_SCRIPTS := scripts/view_timing.tcl scripts/port_timing.tcl scripts/view_ports.sdc

.PHONY: check-views

check-views: $(addprefix view-timing-,$(VIEW_CORNERS))

$(VIEW_CHECK_DIR)/flat_ports_%.txt: $(FLAT_INPUTS) scripts/flat_ports.tcl $(VIEW_SCRIPTS)
	$(call run_check,$(call flat_env,func,$*) REPORT_DIR=$(VIEW_CHECK_DIR) CHECK_SDC=scripts/view_ports.sdc \
	  $(call flat_run,scripts/flat_ports.tcl),$(VIEW_CHECK_DIR)/flat_ports_$*.log,view_timing,^view_timing: wrote)

view-timing-%: $(VIEW_CHECK_DIR)/flat_ports_%.txt $(FINAL_CLUSTER)/vis_cluster.lef $(FINAL_CLUSTER)/vis_cluster_%.lib $(VIEW_SCRIPTS)
	$(call run_check,$(call view_env,$*,$(FINAL_CLUSTER),$(VIEW_CHECK_DIR)) $(view_run),$(VIEW_CHECK_DIR)/view_timing_$*.log,view_timing,^view_timing: PASS)

# Netlist simulations: a shift through every chain, and a reset from X
netlist_sim = THREADS=$(THREADS) timeout $(CHECK_TIMEOUT) $(NETLIST_SIM) $(1) $(2) $(SIM_DIR) \
  tb/$(1).sv $(SIM_DIR)/cells.v $(3) $(4)

check-scan-shift: $(SIM_DIR)/cells.v $(SIM_DIR)/scan_chains.svh tb/scan_shift_tb.sv
	$(call run_check,$(call netlist_sim,scan_shift_tb,$(OWN_DIR)/scan_shift,$(FINAL_TILE)/final.v,$(FINAL_CLUSTER)/final.v),$(OWN_DIR)/scan_shift.log,scan_shift,^scan_shift: PASS)

check-reset-state: $(SIM_DIR)/cells.v tb/reset_state_tb.sv
	$(call run_check,$(call netlist_sim,reset_state_tb,$(OWN_DIR)/reset_state,$(FINAL_TILE)/final.v,$(FINAL_CLUSTER)/final.v),$(OWN_DIR)/reset_state.log,reset_state,^reset_state: PASS)

# Stalled result links on the final netlists
# Each hart's response is held with ready 0 for 24 cycles and must stay
# stable and as specified; harts 1 to 3 write a register file entry and read
# it back, through the register file's clock gates. The bench is the check's
# own, so it is called with its path in place of one under tb/.
STALL_BENCH := scripts/stall_tb.sv
STALL_CASES := tests/cases/stall
stall_sim = THREADS=$(THREADS) timeout $(CHECK_TIMEOUT) $(NETLIST_SIM) stall_tb $(1) $(SIM_DIR) \
  $(STALL_BENCH) $(SIM_DIR)/cells.v $(2) $(3)

check-stall: $(SIM_DIR)/cells.v $(STALL_BENCH) $(FINAL_NETLISTS)
	$(call run_check,$(call stall_sim,$(OWN_DIR)/stall,$(FINAL_TILE)/final.v,$(FINAL_CLUSTER)/final.v),$(OWN_DIR)/stall.log,stall,^stall: PASS)

# Bad inputs, each of which its check must refuse
test-flat-timing: $(FLAT_INPUTS) scripts/flat_timing.tcl
	$(call expect_failure,test-flat-timing,400 ps of setup uncertainty at SS,\
	  CHECK_SDC=tests/cases/flat_timing/setup_uncertainty.sdc $(call flat_env,func,SS) REPORT_DIR=$(TEST_DIR)/timing \
	  $(call flat_run,scripts/flat_timing.tcl),^flat_timing: FAIL func SS: setup WNS -)

# The hold uncertainty is raised by the FF hold slack of the last flat
# timing run less 2.5 ps, so the bad input meets hold by less than 5 ps.
FLAT_FF_LOG := $(OWN_DIR)/timing/flat_func-FF.log

test-flat-timing-hold: $(FLAT_INPUTS) scripts/flat_timing.tcl tests/cases/flat_timing/hold_margin.sdc
	@mkdir -p $(TEST_DIR)
	@wns=$$(sed -n 's/^flat_timing: [A-Z]* func FF: .* hold WNS \([-0-9.]*\) ps.*/\1/p' $(FLAT_FF_LOG) 2>/dev/null); \
	if [ -z "$$wns" ]; then echo "test-flat-timing-hold: FAIL, no hold WNS in $(FLAT_FF_LOG): run check-flat-timing first"; exit 1; fi; \
	awk -v wns=$$wns 'BEGIN { printf "%.2f\n", wns - 2.5 }' > $(TEST_DIR)/hold_raise_ps.txt
	$(call expect_failure,test-flat-timing-hold,hold met by 2.5 ps at FF,\
	  HOLD_RAISE_PS=$$(cat $(TEST_DIR)/hold_raise_ps.txt) CHECK_SDC=tests/cases/flat_timing/hold_margin.sdc \
	  $(call flat_env,func,FF) REPORT_DIR=$(TEST_DIR)/timing \
	  $(call flat_run,scripts/flat_timing.tcl),^flat_timing: FAIL func FF: .*hold WNS 2\.[4-6] ps)

test-clock-tree: $(FLAT_INPUTS) scripts/clock_tree.tcl
	@mkdir -p $(TEST_DIR)/clock_tree
	sed -f tests/cases/clock_tree/weak_clock_leaves.sed $(FINAL_TILE)/final.v > $(TEST_DIR)/clock_tree/final.v
	ln -sf $(abspath $(FINAL_TILE)/final.spef) $(TEST_DIR)/clock_tree/final.spef
	$(call expect_failure,test-clock-tree,weak clock leaf buffers in the tile,\
	  $(call flat_env,func,SS) TILE_DIR=$(TEST_DIR)/clock_tree REPORT_DIR=$(TEST_DIR)/timing \
	  $(call flat_run,scripts/clock_tree.tcl),^clock_tree: FAIL skew .* within tile_slot)

test-vt-share: $(FINAL_NETLISTS) scripts/vt_share.py
	@mkdir -p $(TEST_DIR)/vt_share
	sed -f tests/cases/vt_share/tile_all_slvt.sed $(FINAL_TILE)/final.v > $(TEST_DIR)/vt_share/final.v
	$(call expect_failure,test-vt-share,every tile cell swapped for SLVT,\
	  python3 scripts/vt_share.py --cluster $(FINAL_CLUSTER)/final.v --tile $(TEST_DIR)/vt_share/final.v,^vt_share: FAIL SLVT)

test-check-floorplan-final: $(FINAL_TILE)/final.def $(FINAL_TILE)/placed.def $(FINAL_TILE)/chains.rpt
	@mkdir -p $(TEST_DIR)/outline
	ln -sf $(abspath $(FINAL_TILE)/final.def) $(TEST_DIR)/outline/final.def
	cp $(FINAL_TILE)/chains.rpt $(TEST_DIR)/outline/chains.rpt
	sed -f tests/cases/check_floorplan/placed_outline_wider.sed $(FINAL_TILE)/placed.def > $(TEST_DIR)/outline/placed.def
	$(call expect_failure,test-check-floorplan-final,routed tile against a wider placed outline,\
	  $(call floorplan_env,vis_tile,$(TEST_DIR)/outline) $(floorplan_run),check_floorplan: FAIL outline: the final die)

test-scan-shift: $(SIM_DIR)/cells.v $(SIM_DIR)/scan_chains.svh tb/scan_shift_tb.sv
	@mkdir -p $(TEST_DIR)/scan_shift
	sed -f tests/cases/scan_shift/scan_enable_tied_low.sed $(FINAL_TILE)/final.v > $(TEST_DIR)/scan_shift/final.v
	$(call expect_failure,test-scan-shift,a tile flop with its scan enable tied low,\
	  $(call netlist_sim,scan_shift_tb,$(TEST_DIR)/scan_shift/run,$(TEST_DIR)/scan_shift/final.v,$(FINAL_CLUSTER)/final.v),^scan_shift: FAIL [0-9]+ of)

test-reset-state: $(SIM_DIR)/cells.v tb/reset_state_tb.sv
	@mkdir -p $(TEST_DIR)/reset_state
	sed -f tests/cases/reset_state/result_valid_unknown.sed $(FINAL_CLUSTER)/final.v > $(TEST_DIR)/reset_state/final.v
	$(call expect_failure,test-reset-state,the register behind rsp0_valid with an unknown input,\
	  $(call netlist_sim,reset_state_tb,$(TEST_DIR)/reset_state/run,$(FINAL_TILE)/final.v,$(TEST_DIR)/reset_state/final.v),^reset_state: FAIL)

# Clock every hart's bit 16 response register from a free clock leaf, which the bench must refuse
# Each hart's link must report its held response changing, not hart 0's alone.
test-stall: $(SIM_DIR)/cells.v $(STALL_BENCH) $(FINAL_NETLISTS) $(STALL_CASES)/result_bit16_free_clock.py
	@mkdir -p $(TEST_DIR)/stall
	python3 $(STALL_CASES)/result_bit16_free_clock.py $(FINAL_CLUSTER)/final.v $(TEST_DIR)/stall/final.v
	$(call expect_failure,test-stall,the response bit 16 registers on free clock leaves,\
	  $(call stall_sim,$(TEST_DIR)/stall/run,$(FINAL_TILE)/final.v,$(TEST_DIR)/stall/final.v),^stall: hart 0 .*rsp0_data changed)
	@for hart in 1 2 3; do \
	  grep -q "^stall: hart $$hart .*rsp$${hart}_data changed" $(TEST_DIR)/test-stall.log \
	    || { echo "test-stall: FAIL, hart $$hart's held response did not change"; exit 1; }; \
	done; \
	echo "test-stall: PASS, every hart's held response was seen to change"

test-view-timing: $(VIEW_CHECK_DIR)/flat_ports_SS.txt $(FINAL_CLUSTER)/vis_cluster.lef $(FINAL_CLUSTER)/vis_cluster_FF.lib $(VIEW_SCRIPTS)
	@mkdir -p $(TEST_DIR)/views
	ln -sf $(abspath $(FINAL_CLUSTER)/vis_cluster.lef) $(TEST_DIR)/views/vis_cluster.lef
	ln -sf $(abspath $(FINAL_CLUSTER)/vis_cluster_FF.lib) $(TEST_DIR)/views/vis_cluster_SS.lib
	$(call expect_failure,test-view-timing,the FF timing view in place of the SS one,\
	  $(call view_env,SS,$(TEST_DIR)/views,$(TEST_DIR)/views) $(view_run),^view_timing: FAIL SS: .* arcs over the limits)

# Trace a tile chain through a lock-up latch and an inverter, then refuse a cut chain
# The chain through the latch must keep its flop count and flip its polarity.
SCAN_CASES := tests/cases/scan_chains
scan_trace = python3 scripts/scan_chains.py --cluster $(FINAL_CLUSTER)/final.v --tile $(1) --liberty $(REPEATER_LIBERTY)

test-scan-chains: $(FINAL_NETLISTS) $(SCAN_DIR)/vis_tile.scan scripts/scan_chains.py $(SCAN_CASES)/lockup_latch.sed $(SCAN_CASES)/chain_cut.sed
	@mkdir -p $(TEST_DIR)/scan_chains
	sed -f $(SCAN_CASES)/lockup_latch.sed $(FINAL_TILE)/final.v > $(TEST_DIR)/scan_chains/latch.v
	@echo "test-scan-chains: a lock-up latch and an inverter ahead of the tile's first scan flop"
	$(call scan_trace,$(TEST_DIR)/scan_chains/latch.v) --describe-tile $(TEST_DIR)/scan_chains/latch.scan \
	  > $(TEST_DIR)/scan_chains/latch.log 2>&1 || { cat $(TEST_DIR)/scan_chains/latch.log; echo "test-scan-chains: FAIL, the latch stopped the trace"; exit 1; }
	@latched=$$(awk '/^chain /{header = $$0} /^- latch lockup_test DLLx1_ASAP7_75t_R /{print header}' $(TEST_DIR)/scan_chains/latch.scan); \
	original=$$(grep "^$$(echo "$$latched" | cut -d' ' -f1-2) " $(SCAN_DIR)/vis_tile.scan); \
	echo "test-scan-chains: $$original"; echo "test-scan-chains: $$latched"; \
	if [ -z "$$latched" ] || [ "$$(echo "$$latched" | cut -d' ' -f5)" != "$$(echo "$$original" | cut -d' ' -f5)" ] \
	  || [ "$$(echo "$$latched" | cut -d' ' -f10)" = "$$(echo "$$original" | cut -d' ' -f10)" ]; then \
	  echo "test-scan-chains: FAIL, the chain through the latch is wrong"; exit 1; \
	fi; \
	echo "test-scan-chains: PASS, the latch is listed and the inverter flips the chain"
	sed -f $(SCAN_CASES)/chain_cut.sed $(FINAL_TILE)/final.v > $(TEST_DIR)/scan_chains/cut.v
	$(call expect_failure,test-scan-chains,the first scan flop of the tile with its SI tied low,\
	  $(call scan_trace,$(TEST_DIR)/scan_chains/cut.v) --table $(TEST_DIR)/scan_chains/cut.txt,^scan_chains: FAIL)
