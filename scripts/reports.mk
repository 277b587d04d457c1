# Workload power and IR reports

# Sign-off runs that the reports read, and the tile's abstract for the cluster
SIGNOFF_RUNS ?= $(BUILD)/signoff
CLUSTER_RUN ?= $(call layout_name,vis_cluster,$(VARIANT))
run_name = $(if $(filter vis_cluster,$(1)),$(CLUSTER_RUN),$(call layout_name,$(1),$(VARIANT)))
TILE_LEF ?= $(FINAL_TILE)/vis_tile.lef
KIT_LEF = $(sort $(wildcard $(PLATFORM_DIR)/lef/asap7sc7p5t_28_*_1x_220121a.lef))
IR_MAP := doc/figures/vis_cluster_ir.png
POWER_CASES := tests/cases/power_report

power_report_args = --run $(1)/$(call run_name,$(2)) --level $(2) --variant $(VARIANT) \
  --settings $(call variant_settings,$(call layout_name,$(2),$(VARIANT))) --lef $(KIT_LEF) \
  $(if $(filter vis_cluster,$(2)),$(TILE_LEF) --tile-run $(1)/$(call run_name,vis_tile))

.PHONY: power-report ir-map test-power-report

# Write each level's summary into the hand-off folder
# The old summary goes first, so a failed run leaves none to be collected.
power-report:
	@for level in vis_tile vis_cluster; do \
	  rm -f $(HANDOFF)/$$level/power_summary.txt; \
	done
	python3 scripts/power_report.py $(call power_report_args,$(SIGNOFF_RUNS),vis_tile) \
	  --out $(HANDOFF)/vis_tile/power_summary.txt
	python3 scripts/power_report.py $(call power_report_args,$(SIGNOFF_RUNS),vis_cluster) \
	  --out $(HANDOFF)/vis_cluster/power_summary.txt

# Draw the cluster's IR map for the documents, titled with the run's name
ir-map:
	@test -n "$(RUN)" || { echo "ir-map: name the sign-off run, as RUN=NAME"; exit 1; }
	python3 scripts/ir_map.py --run $(SIGNOFF_RUNS)/$(CLUSTER_RUN) --lef $(TILE_LEF) --name $(RUN) --out $(IR_MAP)

# Feed the summary a damaged copy of a level's run, which it must refuse
# Each copy is a tree of links to the runs with one file replaced. The level
# is the tile's unless a case names the cluster.
case_level = $(if $(1),$(1),vis_tile)
case_run = $(call run_name,$(call case_level,$(1)))

define power_case
	@rm -rf $(TEST_DIR)/power_report/$(1)
	@mkdir -p $(TEST_DIR)/power_report/$(1)
	cp -rs $(abspath $(SIGNOFF_RUNS)/$(call run_name,vis_tile)) $(TEST_DIR)/power_report/$(1)/$(call run_name,vis_tile)
	$(if $(filter vis_cluster,$(5)),cp -rs $(abspath $(SIGNOFF_RUNS)/$(CLUSTER_RUN)) $(TEST_DIR)/power_report/$(1)/$(CLUSTER_RUN))
	rm $(TEST_DIR)/power_report/$(1)/$(call case_run,$(5))/$(2)
	sed -f $(POWER_CASES)/$(1).sed $(SIGNOFF_RUNS)/$(call case_run,$(5))/$(2) > $(TEST_DIR)/power_report/$(1)/$(call case_run,$(5))/$(2)
	$(call expect_failure,test-power-report,$(3),\
	  python3 scripts/power_report.py $(call power_report_args,$(TEST_DIR)/power_report/$(1),$(call case_level,$(5))) \
	  --out $(TEST_DIR)/power_report/$(1)/power_summary.txt,$(4))
endef

test-power-report:
	$(call power_case,truncated_ir_log,ir/VDD.log,the VDD log cut off after its supply line,^power_report: FAIL .*VDD.log: the IR script did not finish)
	$(call power_case,missing_worst_drop,ir/VSS.log,the VSS log without its worst drop line,^power_report: FAIL .*VSS.log: no line for .Worstcase IR drop)
	$(call power_case,cut_instance_line,power/instances.tsv,the instance table with its last line cut short,^power_report: FAIL .*instances.tsv:[0-9]+: cannot parse)
	$(call power_case,filler_with_power,power/instances.tsv,the instance table with power on a filler,^power_report: FAIL the cell kinds give [0-9.]+ mW. and the instance table [0-9.]+ mW)
	$(call power_case,renamed_entry_flops,power/instances.tsv,the instance table with the register file entries renamed,^power_report: FAIL no cell is of kind register file entry flops)
	$(call power_case,renamed_spine_registers,power/instances.tsv,the cluster's instance table with the spine renamed,^power_report: FAIL no cell is of kind spine registers,vis_cluster)
	$(call expect_failure,test-power-report,the column variant's unit groups read from the row variant's settings alone,\
	  python3 scripts/power_report.py $(call power_report_args,$(SIGNOFF_RUNS),vis_cluster) --variant column \
	  --settings flow/vis_cluster/settings.tcl --out $(TEST_DIR)/power_report/column_groups.txt,^power_report: FAIL .*settings.tcl: no south_units)

# Cluster cells by floorplan region, from the final layout
.PHONY: region-usage
region-usage: $(FINAL_CLUSTER)/final.def $(TILE_LEF) scripts/region_usage.tcl
	@mkdir -p $(BUILD)/reports
	DEF=$(FINAL_CLUSTER)/final.def TILE_LEF=$(TILE_LEF) PLATFORM_DIR=$(PLATFORM_DIR) OUT=$(BUILD)/reports/region_usage.txt \
	  $(OPENROAD) -no_init -no_splash -exit -threads $(THREADS) scripts/region_usage.tcl > $(BUILD)/reports/region_usage.log 2>&1 \
	  || { tail -n 20 $(BUILD)/reports/region_usage.log; exit 1; }
	@grep '^region_usage:' $(BUILD)/reports/region_usage.log

# Clock arrivals of the tile's register file, from its final layout
.PHONY: regfile-clock

regfile-clock: $(FINAL_TILE)/final.odb $(FINAL_TILE)/final.spef scripts/regfile_clock.tcl
	@mkdir -p $(BUILD)/reports
	$(call stage_env,vis_tile) BUILD_DIR=$(FINAL_TILE) $(PNR) $(PNR_FLAGS) scripts/regfile_clock.tcl \
	  > $(BUILD)/reports/regfile_clock.log 2>&1 || { tail -n 20 $(BUILD)/reports/regfile_clock.log; exit 1; }
	@grep '^regfile_clock:' $(BUILD)/reports/regfile_clock.log | tee $(BUILD)/reports/regfile_clock.txt
