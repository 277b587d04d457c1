# Gilgit-VIS build

include tools/tools.mk

LEVEL ?= vis_tile
LEVELS := vis_tile vis_cluster
BUILD := build
PLATFORM_DIR ?= $(FLOW_HOME)/platforms/asap7
LIB_DIR := $(PLATFORM_DIR)/lib/NLDM

RTL_COMMON := rtl/common/vis_pkg.sv $(filter-out rtl/common/vis_pkg.sv,$(sort $(wildcard rtl/common/*.sv)))
RTL_TILE := $(sort $(wildcard rtl/tile/*.sv))
RTL_TOP := $(sort $(wildcard rtl/top/*.sv))
RTL_ALL := $(RTL_COMMON) $(RTL_TILE) $(RTL_TOP)

.PHONY: help synth synth-all trial equiv clean-synth
.DELETE_ON_ERROR:
.SECONDARY:

help:
	@echo "make synth LEVEL=vis_tile|vis_cluster   synthesis into $(BUILD)/LEVEL/synth.v"
	@echo "make synth-all                          both levels"
	@echo "make equiv LEVEL=vis_tile|vis_cluster   synthesized netlist against the RTL"
	@echo "make trial                              cell counts at 1, 2 and 4 lanes a tile"
	@echo "make clean-synth                        remove synthesis results"
	@echo "make figures                            pictures of the documents, from the placed and clock tree layouts"
	@echo "VARIANT=column                          the column variant's layouts (default row), as in make finish LEVEL=vis_tile VARIANT=column"

# File lists
# A level's design description gives its files where it exists, in its
# order. Otherwise the package comes first and the rest follows by folder.
$(BUILD)/%/rtl.f: $(wildcard designs/*.json) $(RTL_ALL)
	@echo "files: $@"
	@mkdir -p $(@D)
	@if [ -f designs/$*.json ]; then \
	  python3 -c 'import json, sys; print("\n".join(json.load(open(sys.argv[1]))["files"]))' designs/$*.json > $@; \
	else \
	  printf '%s\n' $(RTL_COMMON) $(RTL_TILE) $(if $(filter vis_cluster,$*),$(RTL_TOP)) > $@; \
	fi
	@test -s $@

# Synthesis
synth: $(BUILD)/$(LEVEL)/synth.v

synth-all: $(foreach level,$(LEVELS),$(BUILD)/$(level)/synth.v)

$(BUILD)/%/synth.v: $(BUILD)/%/rtl.f constraints/%.func.sdc $(SYNTH_SCRIPT) $(RTL_ALL)
	$(SYNTH) $(SYNTH_SCRIPT) $* $< constraints/$*.func.sdc $(BUILD)/$* $(THREADS) $(LIB_DIR) \
	  > $(BUILD)/$*/synth.log 2>&1 || { tail -n 40 $(BUILD)/$*/synth.log; exit 1; }
	cp constraints/$*.func.sdc $(BUILD)/$*/synth.sdc
	@cat $(BUILD)/$*/synth.counts

# Equivalence
equiv: $(BUILD)/$(LEVEL)/synth.v
	THREADS=$(THREADS) LIB_DIR=$(LIB_DIR) \
	  $(EQUIV) $(LEVEL) $(BUILD)/$(LEVEL)/rtl.f $< $(BUILD)/$(LEVEL)/hints $(BUILD)/$(LEVEL)/equiv

# Trial synthesis at each lane count
TRIAL_LANES := 1 2 4

define trial_package
$(BUILD)/trial/lanes$(1)/vis_pkg.sv: rtl/common/vis_pkg.sv
	mkdir -p $$(@D)
	sed -E 's/(LANES_PER_TILE = )[0-9]+;/\1$(1);/' $$< > $$@
	grep -q 'LANES_PER_TILE = $(1);' $$@
endef

define trial_level
$(BUILD)/trial/lanes$(1)/$(2)/rtl.f: $(BUILD)/$(2)/rtl.f $(BUILD)/trial/lanes$(1)/vis_pkg.sv
	mkdir -p $$(@D)
	sed 's|^rtl/common/vis_pkg.sv$$$$|$(BUILD)/trial/lanes$(1)/vis_pkg.sv|' $$< > $$@
	grep -q 'trial/lanes$(1)/vis_pkg.sv' $$@

$(BUILD)/trial/lanes$(1)/$(2)/synth.v: $(BUILD)/trial/lanes$(1)/$(2)/rtl.f constraints/$(2).func.sdc $(SYNTH_SCRIPT) $(RTL_ALL)
	$(SYNTH) $(SYNTH_SCRIPT) $(2) $$< constraints/$(2).func.sdc $$(@D) $(THREADS) $(LIB_DIR) \
	  > $$(@D)/synth.log 2>&1 || { tail -n 40 $$(@D)/synth.log; exit 1; }
endef

$(foreach lanes,$(TRIAL_LANES),$(eval $(call trial_package,$(lanes))))
$(foreach lanes,$(TRIAL_LANES),$(foreach level,$(LEVELS),$(eval $(call trial_level,$(lanes),$(level)))))

$(BUILD)/trial/counts.txt: $(foreach lanes,$(TRIAL_LANES),$(foreach level,$(LEVELS),$(BUILD)/trial/lanes$(lanes)/$(level)/synth.v))
	@for lanes in $(TRIAL_LANES); do \
	  for level in $(LEVELS); do \
	    printf 'lanes %s ' $$lanes; tr '\n' ' ' < $(BUILD)/trial/lanes$$lanes/$$level/synth.counts; echo; \
	  done; \
	  awk -v lanes=$$lanes '$$1 == "level" { level = $$2 } $$1 == "cells" { cells[level] = $$2 } \
	    END { printf "lanes %s cluster cells %d (8 x %d + %d)\n", lanes, 8 * cells["vis_tile"] + cells["vis_cluster"], cells["vis_tile"], cells["vis_cluster"] }' \
	    $(BUILD)/trial/lanes$$lanes/vis_tile/synth.counts $(BUILD)/trial/lanes$$lanes/vis_cluster/synth.counts; \
	done > $@
	@cat $@

trial: $(BUILD)/trial/counts.txt

# Remove synthesis results only, and leave the layout stages alone
clean-synth:
	rm -rf $(BUILD)/trial
	for level in $(LEVELS); do \
	  rm -rf $(BUILD)/$$level/synth.* $(BUILD)/$$level/rtl.f $(BUILD)/$$level/stages $(BUILD)/$$level/hints $(BUILD)/$$level/equiv; \
	done

# Continuous integration
# The README's test command. Both levels run the bench with coverage
# and mutants, the tile of each variant is laid out through placement, the
# row variant's placed tile is proved equal to the RTL, the cluster is
# synthesized, the early sign-off holds each level of each variant to its
# constraints and the floorplan check holds both placed tiles to their targets.
CI_CHECKS ?= lock,design,bench,coverage,mutants
CI := $(BUILD)/ci

.PHONY: ci ci-bench ci-flow ci-equiv ci-early ci-floorplan equiv-placed

ci: ci-bench ci-flow ci-equiv ci-early ci-floorplan
	@echo "ci: every step passed"

ci-bench:
	@for level in $(LEVELS); do \
	  echo "ci: sign-off $(CI_CHECKS) of $$level"; \
	  signoff run signoff/$$level.toml --only $(CI_CHECKS) --out $(CI)/bench_$$level || exit 1; \
	done

ci-flow: $(BUILD)/vis_tile/placed.odb $(BUILD)/vis_cluster/synth.v $(BUILD)/vis_tile-column/placed.odb \
  $(BUILD)/vis_cluster-column/synth.v

ci-equiv: equiv-placed

equiv-placed: $(BUILD)/vis_tile/placed.odb
	THREADS=$(THREADS) LIB_DIR=$(LIB_DIR) \
	  $(EQUIV) vis_tile $(BUILD)/vis_tile/rtl.f $(BUILD)/vis_tile/placed.v \
	  $(BUILD)/vis_tile/hints $(BUILD)/vis_tile/equiv_placed

ci-early: ci-flow
	signoff run signoff/vis_tile.toml --early $(BUILD)/vis_tile/placed.def
	signoff run signoff/vis_cluster.toml --early $(BUILD)/vis_cluster/synth.v
	signoff run signoff/vis_tile.toml -D suffix=-column --early $(BUILD)/vis_tile-column/placed.def
	signoff run signoff/vis_cluster.toml -D suffix=-column --early $(BUILD)/vis_cluster-column/synth.v

ci-floorplan:
	$(MAKE) check-floorplan LEVEL=vis_tile
	$(MAKE) check-floorplan LEVEL=vis_tile VARIANT=column
	$(MAKE) test-check-floorplan

# Whole sign-off
# Builds both levels of each variant to GDS, runs the sign-off command on
# each, whose record checks show that the rebuild did not move, and runs the
# project's own checks on each variant's two layouts. Every step runs; the
# target fails at the end if any of them failed.
# SIGNOFF_FLAGS passes options to the sign-off command, such as --release or
# --record.
SIGNOFF_FLAGS ?=

.PHONY: signoff signoff-variant

signoff:
	@status=0; \
	for variant in $(VARIANTS); do \
	  $(MAKE) signoff-variant VARIANT=$$variant || status=1; \
	done; \
	if [ $$status -ne 0 ]; then echo "signoff: some step failed"; exit 1; fi; \
	echo "signoff: every step passed"

signoff-variant:
	@status=0; suffix=$(call variant_suffix,$(VARIANT)); \
	echo "signoff: the $(VARIANT) variant"; \
	$(MAKE) finish LEVEL=vis_tile || status=1; \
	$(MAKE) views LEVEL=vis_tile || status=1; \
	signoff run signoff/vis_tile.toml -D suffix=$$suffix $(SIGNOFF_FLAGS) || status=1; \
	$(MAKE) finish LEVEL=vis_cluster || status=1; \
	signoff run signoff/vis_cluster.toml -D suffix=$$suffix $(SIGNOFF_FLAGS) || status=1; \
	$(MAKE) own-checks || status=1; \
	if [ $$status -ne 0 ]; then echo "signoff: some step of the $(VARIANT) variant failed"; exit 1; fi; \
	echo "signoff: every step of the $(VARIANT) variant passed"

-include flow/stages.mk
-include flow/figures.mk
-include scripts/checks.mk
-include scripts/spares.mk
-include scripts/bumps.mk
-include scripts/reports.mk

# Hand-off views
# Collects into build/handoff/LEVEL, and for the column variant into
# build/handoff-column/LEVEL, what chip integration takes from each level:
# the GDS (the cluster's with the tiles merged in), the abstract, the timing
# views at SS, TT and FF, the netlist with scan, the parasitics, each mode's
# constraints as timed on the layout, the scan description, the spare cells'
# list, the bump map, and the workload's power and IR reports with a summary
# of each level. make does not rebuild those reports, so the last sign-off
# run must have left them.
HANDOFF := $(BUILD)/handoff$(call variant_suffix,$(VARIANT))
release_dir = $(if $(filter vis_tile,$(1)),$(FINAL_TILE),$(FINAL_CLUSTER))
release_views = $(call release_dir,$(1))/$(1).lef $(call release_dir,$(1))/$(1).v \
  $(foreach mode,$(MODES),$(call release_dir,$(1))/$(1).$(mode).sdc) \
  $(foreach corner,$(VIEW_CORNERS),$(call release_dir,$(1))/$(1)_$(corner).lib)
spare_list_of = $(SPARE_LIST_DIR)/$(call layout_name,$(1),$(VARIANT)).spares
handoff_files = $(call release_dir,$(1))/final.gds $(call release_dir,$(1))/final.spef $(call release_views,$(1)) \
  $(SCAN_DIR)/$(1).scan $(call spare_list_of,$(1)) $(if $(filter vis_cluster,$(1)),$(BUMP_MAP))
handoff_names = $(1).gds $(1).spef $(notdir $(call release_views,$(1))) $(1).scan $(1).spares \
  $(if $(filter vis_cluster,$(1)),$(notdir $(BUMP_MAP))) power/power.log ir/VDD.voltage.csv ir/VSS.voltage.csv \
  power_summary.txt

define handoff_copy
	mkdir -p $(HANDOFF)/$(1)
	cp $(call release_dir,$(1))/final.gds $(HANDOFF)/$(1)/$(1).gds
	cp $(call release_dir,$(1))/final.spef $(HANDOFF)/$(1)/$(1).spef
	cp $(call release_views,$(1)) $(SCAN_DIR)/$(1).scan $(if $(filter vis_cluster,$(1)),$(BUMP_MAP)) $(HANDOFF)/$(1)/
	cp $(call spare_list_of,$(1)) $(HANDOFF)/$(1)/$(1).spares
	cp -r $(SIGNOFF_RUNS)/$(call run_name,$(1))/power $(SIGNOFF_RUNS)/$(call run_name,$(1))/ir $(HANDOFF)/$(1)/

endef

.PHONY: handoff handoff-product handoff-reports

handoff:
	@for variant in $(VARIANTS); do \
	  $(MAKE) handoff-product VARIANT=$$variant || exit 1; \
	done

handoff-product: handoff-reports $(foreach level,$(LEVELS),$(call handoff_files,$(level))) check-views check-spare-lists
	rm -rf $(HANDOFF)
	$(foreach level,$(LEVELS),$(call handoff_copy,$(level)))
	$(MAKE) power-report
	@for file in $(foreach level,$(LEVELS),$(addprefix $(HANDOFF)/$(level)/,$(call handoff_names,$(level)))); do \
	  test -s $$file || { echo "handoff: FAIL $$file is missing or empty"; exit 1; }; \
	done
	cd $(HANDOFF) && find . -type f ! -name SHA256SUMS | sort | xargs sha256sum > SHA256SUMS
	@echo "handoff: views of the $(VARIANT) variant from $(FINAL_TILE) and $(FINAL_CLUSTER) in $(HANDOFF), checksums in $(HANDOFF)/SHA256SUMS"

# Stop before any view is built when the sign-off reports are missing
handoff-reports:
	@for level in $(LEVELS); do \
	  for part in power ir; do \
	    run=$(SIGNOFF_RUNS)/$$level$(call variant_suffix,$(VARIANT)); \
	    if [ -z "$$(ls -A $$run/$$part 2>/dev/null)" ]; then \
	      echo "handoff: FAIL no $$part report of $$level in $$run/$$part, run make signoff"; exit 1; \
	    fi; \
	  done; \
	done
