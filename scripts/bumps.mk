# Bump map check

ROW_BUMP_MAP := flow/bumps/vis_cluster.bumps
BUMP_SOURCES := flow/bumps/vis_cluster_sources.toml
BUMP_OUTLINE ?= --settings flow/vis_cluster/settings.tcl
BUMP_CASE := tests/cases/bumps/recentred_map.sed
check_bumps = python3 scripts/check_bumps.py --map $(1) --sources $(BUMP_SOURCES) $(BUMP_OUTLINE)

OWN_CHECKS += $(if $(filter column,$(VARIANT)),check-bumps-column,check-bumps)
OWN_TESTS += test-check-bumps test-check-bumps-column

.PHONY: check-bumps test-check-bumps

# Hold the committed map and feed points to the package grid
check-bumps: $(ROW_BUMP_MAP) $(BUMP_SOURCES) scripts/check_bumps.py
	$(call run_check,$(call check_bumps,$(ROW_BUMP_MAP)),$(OWN_DIR)/bumps.log,check_bumps,^check_bumps: PASS)

# Refuse the map moved to where centring on the die would put it
test-check-bumps: $(ROW_BUMP_MAP) $(BUMP_SOURCES) scripts/check_bumps.py $(BUMP_CASE)
	@mkdir -p $(TEST_DIR)/bumps
	sed -f $(BUMP_CASE) $(ROW_BUMP_MAP) > $(TEST_DIR)/bumps/vis_cluster.bumps
	$(call expect_failure,test-check-bumps,the bump map centred on the die,\
	  $(call check_bumps,$(TEST_DIR)/bumps/vis_cluster.bumps),^check_bumps: FAIL bump_0_0 at 19\.840 8\.830 off the package grid)

# Column variant's map, held to the second die's slot pattern
COLUMN_BUMP_MAP := flow/bumps/vis_cluster-column.bumps
COLUMN_BUMP_SOURCES := flow/bumps/vis_cluster-column_sources.toml
COLUMN_BUMP_CASE := tests/cases/bumps/column_rail_swapped.sed
comma := ,
check_column_bumps = python3 scripts/check_bumps.py --map $(1) --sources $(COLUMN_BUMP_SOURCES) \
  --settings flow/vis_cluster/column.tcl --variant column

.PHONY: check-bumps-column test-check-bumps-column

check-bumps-column: $(COLUMN_BUMP_MAP) $(COLUMN_BUMP_SOURCES) scripts/check_bumps.py
	$(call run_check,$(call check_column_bumps,$(COLUMN_BUMP_MAP)),$(OWN_DIR)/bumps_column.log,check_bumps,^check_bumps: PASS)

# Refuse the column map with one bump on the other rail
test-check-bumps-column: $(COLUMN_BUMP_MAP) $(COLUMN_BUMP_SOURCES) scripts/check_bumps.py $(COLUMN_BUMP_CASE)
	@mkdir -p $(TEST_DIR)/bumps
	sed -f $(COLUMN_BUMP_CASE) $(COLUMN_BUMP_MAP) > $(TEST_DIR)/bumps/vis_cluster-column.bumps
	@cmp -s $(COLUMN_BUMP_MAP) $(TEST_DIR)/bumps/vis_cluster-column.bumps \
	  && { echo "test-check-bumps-column: FAIL, $(COLUMN_BUMP_CASE) changed nothing"; exit 1; } || true
	$(call expect_failure,test-check-bumps-column,the column map with bump_2_3 on VDD,\
	  $(call check_column_bumps,$(TEST_DIR)/bumps/vis_cluster-column.bumps),^check_bumps: FAIL bump_2_3 is VDD$(comma) its index gives VSS)
