# Spare cells of both levels

SPARE_STAGES := placed tree chains cts hold route final
SPARE_LIST_DIR ?= doc/spares
SPARE_CASES := tests/cases/spares
SPARE_FIXTURE := $(SPARE_CASES)/vis_tile_spares.def
SPARE_SCRIPTS := scripts/check_spares.py scripts/spare_list.py

OWN_CHECKS += check-spares-levels check-spare-lists
OWN_TESTS += test-check-spares test-spare-list test-check-spare-lists

.PHONY: check-spares check-spares-levels spare-list check-spare-lists test-check-spare-lists test-check-spares test-spare-list

# Both levels, the tile first
check-spares-levels:
	$(MAKE) --no-print-directory check-spares LEVEL=vis_tile VARIANT=$(VARIANT)
	$(MAKE) --no-print-directory check-spares LEVEL=vis_cluster VARIANT=$(VARIANT)

# Hold the level's spares to their placed cells, locations and orientations
check-spares: $(foreach stage,$(SPARE_STAGES),$(BUILD)/$(NAME)/$(stage).def) $(SPARE_SCRIPTS)
	$(call run_check,timeout $(CHECK_TIMEOUT) python3 scripts/check_spares.py --level $(LEVEL) \
	  $(foreach stage,$(SPARE_STAGES),$(BUILD)/$(NAME)/$(stage).def),$(OWN_DIR)/spares_$(LEVEL).log,check_spares,^check_spares: PASS)

# Write the layout's spare list from its final DEF
spare-list: $(BUILD)/$(NAME)/final.def scripts/spare_list.py
	@mkdir -p $(SPARE_LIST_DIR)
	python3 scripts/spare_list.py --def $(BUILD)/$(NAME)/final.def --level $(LEVEL) --out $(SPARE_LIST_DIR)/$(NAME).spares

# The committed lists must be those of the layouts just built; after a new
# layout, write them anew with make spare-list for each level
SPARE_LIST_CHECK_DIR ?= $(SPARE_LIST_DIR)
VARIANT_LAYOUTS = $(foreach level,$(LEVELS),$(call layout_name,$(level),$(VARIANT)))
check-spare-lists: $(foreach name,$(VARIANT_LAYOUTS),$(BUILD)/$(name)/final.def) scripts/spare_list.py
	@mkdir -p $(OWN_DIR)/spares
	@for name in $(VARIANT_LAYOUTS); do \
	  level=$${name%%-*}; \
	  python3 scripts/spare_list.py --def $(BUILD)/$$name/final.def --level $$level --out $(OWN_DIR)/spares/$$name.spares \
	    > $(OWN_DIR)/spares/$$name.log 2>&1 || { cat $(OWN_DIR)/spares/$$name.log; echo "check_spare_lists: FAIL no list of $$name"; exit 1; }; \
	  if ! cmp -s $(OWN_DIR)/spares/$$name.spares $(SPARE_LIST_CHECK_DIR)/$$name.spares; then \
	    diff $(SPARE_LIST_CHECK_DIR)/$$name.spares $(OWN_DIR)/spares/$$name.spares | head -n 6; \
	    echo "check_spare_lists: FAIL $(SPARE_LIST_CHECK_DIR)/$$name.spares differs from the list of $(BUILD)/$$name/final.def"; exit 1; \
	  fi; \
	  echo "check_spare_lists: ok $$name, $$(grep -c '^spare_' $(OWN_DIR)/spares/$$name.spares) spares as committed"; \
	done; \
	echo "check_spare_lists: PASS"

# Refuse a committed list with one spare moved
test-check-spare-lists: $(foreach level,$(LEVELS),$(SPARE_LIST_DIR)/$(level).spares $(BUILD)/$(level)/final.def)
	@mkdir -p $(TEST_DIR)/spare_lists
	sed -f $(SPARE_CASES)/list_spare_moved.sed $(SPARE_LIST_DIR)/vis_tile.spares > $(TEST_DIR)/spare_lists/vis_tile.spares
	cp $(SPARE_LIST_DIR)/vis_cluster.spares $(TEST_DIR)/spare_lists/
	$(call expect_failure,test-check-spare-lists,a tile list with its first spare 1 um further east,\
	  $(MAKE) --no-print-directory check-spare-lists SPARE_LIST_CHECK_DIR=$(TEST_DIR)/spare_lists,^check_spare_lists: FAIL .*vis_tile.spares differs)

# Write a case's stage DEFs: the fixture before the given stage, its damaged copy from that stage on
# Arguments: case, first damaged stage (none for the clean case).
define spare_stages
	@rm -rf $(TEST_DIR)/spares/$(1)
	@mkdir -p $(TEST_DIR)/spares/$(1)
	@damaged=""; \
	for stage in $(SPARE_STAGES); do \
	  if [ "$$stage" = "$(2)" ]; then damaged=1; fi; \
	  if [ -n "$$damaged" ]; then sed -f $(SPARE_CASES)/$(1).sed $(SPARE_FIXTURE) > $(TEST_DIR)/spares/$(1)/$$stage.def; \
	  else cp $(SPARE_FIXTURE) $(TEST_DIR)/spares/$(1)/$$stage.def; fi; \
	done
endef
spare_check = python3 scripts/check_spares.py --level vis_tile $(foreach stage,$(SPARE_STAGES),$(TEST_DIR)/spares/$(1)/$(stage).def)

# Pass the fixture through every stage unchanged, then refuse a moved spare,
# a loaded spare output and a group without its AO22
test-check-spares: $(SPARE_FIXTURE) $(SPARE_SCRIPTS) $(SPARE_CASES)/spare_moved.sed \
  $(SPARE_CASES)/spare_output_loaded.sed $(SPARE_CASES)/spare_kind_missing.sed
	$(call spare_stages,clean,)
	@echo "test-check-spares: the fixture unchanged through every stage"
	@$(call spare_check,clean) > $(TEST_DIR)/spares/clean.log 2>&1 \
	  || { cat $(TEST_DIR)/spares/clean.log; echo "test-check-spares: FAIL, the clean fixture was refused"; exit 1; }
	@grep '^check_spares: PASS' $(TEST_DIR)/spares/clean.log
	$(call spare_stages,spare_moved,cts)
	$(call expect_failure,test-check-spares,the first spare NAND2 moved to the die origin from clock tree synthesis on,\
	  $(call spare_check,spare_moved),^check_spares: FAIL vis_tile cts: spare_g0_nand2 moved from \(5\.562.*\) to \(0\.000.*\) after chains$$)
	$(call spare_stages,spare_output_loaded,route)
	$(call expect_failure,test-check-spares,the output of spare_g0_buf joined to a loaded net from routing on,\
	  $(call spare_check,spare_output_loaded),^check_spares: FAIL vis_tile route: output spare_g0_buf/Y drives net _000_)
	$(call spare_stages,spare_kind_missing,placed)
	$(call expect_failure,test-check-spares,group g0 without its AO22 in every stage,\
	  $(call spare_check,spare_kind_missing),^check_spares: FAIL vis_tile placed: group g0 lacks ao22$$)

# Write the fixture's list and compare it with the expected one, then refuse a cut line
test-spare-list: $(SPARE_FIXTURE) $(SPARE_CASES)/vis_tile.spares $(SPARE_CASES)/spare_line_cut.sed scripts/spare_list.py
	@mkdir -p $(TEST_DIR)/spares
	@echo "test-spare-list: the list of the fixture"
	python3 scripts/spare_list.py --def $(SPARE_FIXTURE) --level vis_tile --out $(TEST_DIR)/spares/vis_tile.spares
	@diff $(SPARE_CASES)/vis_tile.spares $(TEST_DIR)/spares/vis_tile.spares \
	  || { echo "test-spare-list: FAIL, the list differs from $(SPARE_CASES)/vis_tile.spares"; exit 1; }
	@echo "test-spare-list: PASS, the list matches the expected one"
	sed -f $(SPARE_CASES)/spare_line_cut.sed $(SPARE_FIXTURE) > $(TEST_DIR)/spares/line_cut.def
	$(call expect_failure,test-spare-list,a spare inverter without its orientation,\
	  python3 scripts/spare_list.py --def $(TEST_DIR)/spares/line_cut.def --level vis_tile \
	  --out $(TEST_DIR)/spares/line_cut.spares,^spare_list: FAIL .*line_cut.def:[0-9]+: cannot parse component)

# Metal-only changes from the spare cells
# A metal-only change takes spares, so its list names the used ones with
# their nets, and its check holds every spare to the base layout's list. The
# cluster of this release uses none; the scripts are held to their fixtures.
SPARE_ECO_FIXTURE := $(SPARE_CASES)/vis_tile_spares_eco.def
SPARE_ECO_SCRIPTS := scripts/check_eco_spares.py scripts/spare_list.py

OWN_TESTS += test-check-spares-eco test-spare-list-eco

.PHONY: test-check-spares-eco test-spare-list-eco

# Write the ECO fixture's list and compare it with the expected one, then
# refuse a table that lacks a used spare
test-spare-list-eco: $(SPARE_ECO_FIXTURE) $(SPARE_CASES)/vis_tile_eco.tsv $(SPARE_CASES)/vis_tile_eco.spares \
  $(SPARE_CASES)/eco_table_spare_missing.sed scripts/spare_list.py
	@mkdir -p $(TEST_DIR)/spares_eco
	@echo "test-spare-list-eco: the list of the ECO fixture"
	python3 scripts/spare_list.py --def $(SPARE_ECO_FIXTURE) --level vis_tile --eco $(SPARE_CASES)/vis_tile_eco.tsv \
	  --out $(TEST_DIR)/spares_eco/vis_tile_eco.spares
	@diff $(SPARE_CASES)/vis_tile_eco.spares $(TEST_DIR)/spares_eco/vis_tile_eco.spares \
	  || { echo "test-spare-list-eco: FAIL, the list differs from $(SPARE_CASES)/vis_tile_eco.spares"; exit 1; }
	@echo "test-spare-list-eco: PASS, the list matches the expected one"
	sed -f $(SPARE_CASES)/eco_table_spare_missing.sed $(SPARE_CASES)/vis_tile_eco.tsv > $(TEST_DIR)/spares_eco/inverter_missing.tsv
	$(call expect_failure,test-spare-list-eco,an ECO table without the used spare inverter,\
	  python3 scripts/spare_list.py --def $(SPARE_ECO_FIXTURE) --level vis_tile --eco $(TEST_DIR)/spares_eco/inverter_missing.tsv \
	  --out $(TEST_DIR)/spares_eco/inverter_missing.spares,^spare_list: FAIL spare_g0_inv is used in .* but .*inverter_missing.tsv gives it no function)

# Pass the ECO fixture, then refuse a used spare moved, a used spare that the
# list calls tied off, an unused spare whose output got a load and a list
# with a net that the layout does not have
spare_eco_check = python3 scripts/check_eco_spares.py --level vis_tile --base-list $(SPARE_CASES)/vis_tile.spares --list $(2) $(1)

test-check-spares-eco: $(SPARE_ECO_FIXTURE) $(SPARE_CASES)/vis_tile.spares $(SPARE_CASES)/vis_tile_eco.spares $(SPARE_ECO_SCRIPTS) \
  $(SPARE_CASES)/spare_moved.sed $(SPARE_CASES)/spare_output_loaded.sed $(SPARE_CASES)/list_spare_unnamed.sed $(SPARE_CASES)/list_spare_net.sed
	@mkdir -p $(TEST_DIR)/spares_eco
	@echo "test-check-spares-eco: the ECO fixture with its list"
	@$(call spare_eco_check,$(SPARE_ECO_FIXTURE),$(SPARE_CASES)/vis_tile_eco.spares) > $(TEST_DIR)/spares_eco/clean.log 2>&1 \
	  || { cat $(TEST_DIR)/spares_eco/clean.log; echo "test-check-spares-eco: FAIL, the clean fixture was refused"; exit 1; }
	@grep '^check_spares: PASS' $(TEST_DIR)/spares_eco/clean.log
	sed -f $(SPARE_CASES)/spare_moved.sed $(SPARE_ECO_FIXTURE) > $(TEST_DIR)/spares_eco/spare_moved.def
	$(call expect_failure,test-check-spares-eco,the used spare NAND2 moved to the die origin,\
	  $(call spare_eco_check,$(TEST_DIR)/spares_eco/spare_moved.def,$(SPARE_CASES)/vis_tile_eco.spares),^check_spares: FAIL vis_tile: spare_g0_nand2 moved from \(5\.562.*\) to \(0\.000.*\)$$)
	sed -f $(SPARE_CASES)/list_spare_unnamed.sed $(SPARE_CASES)/vis_tile_eco.spares > $(TEST_DIR)/spares_eco/unnamed.spares
	$(call expect_failure,test-check-spares-eco,a list that calls the used spare inverter tied off,\
	  $(call spare_eco_check,$(SPARE_ECO_FIXTURE),$(TEST_DIR)/spares_eco/unnamed.spares),^check_spares: FAIL vis_tile: spare_g0_inv is tied off in the list. but input spare_g0_inv/A is on net eco_valid_n)
	sed -f $(SPARE_CASES)/spare_output_loaded.sed $(SPARE_ECO_FIXTURE) > $(TEST_DIR)/spares_eco/output_loaded.def
	$(call expect_failure,test-check-spares-eco,the output of the unused spare_g0_buf joined to a loaded net,\
	  $(call spare_eco_check,$(TEST_DIR)/spares_eco/output_loaded.def,$(SPARE_CASES)/vis_tile_eco.spares),^check_spares: FAIL vis_tile: spare_g0_buf is tied off in the list. but output spare_g0_buf/Y drives net _000_)
	sed -f $(SPARE_CASES)/list_spare_net.sed $(SPARE_CASES)/vis_tile_eco.spares > $(TEST_DIR)/spares_eco/net.spares
	$(call expect_failure,test-check-spares-eco,a list whose used spare NAND2 drives a net of another name,\
	  $(call spare_eco_check,$(SPARE_ECO_FIXTURE),$(TEST_DIR)/spares_eco/net.spares),^check_spares: FAIL vis_tile: spare_g0_nand2/Y is on net eco_valid_n_old in the list. but on eco_valid_n in the layout$$)
