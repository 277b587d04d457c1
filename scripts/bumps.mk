# Bump map check

BUMP_SOURCES := flow/bumps/vis_cluster_sources.toml
BUMP_OUTLINE ?= --settings flow/vis_cluster/settings.tcl
BUMP_CASE := tests/cases/bumps/recentred_map.sed
check_bumps = python3 scripts/check_bumps.py --map $(1) --sources $(BUMP_SOURCES) $(BUMP_OUTLINE)

OWN_CHECKS += check-bumps
OWN_TESTS += test-check-bumps

.PHONY: check-bumps test-check-bumps

# Hold the committed map and feed points to the package grid
check-bumps: $(BUMP_MAP) $(BUMP_SOURCES) scripts/check_bumps.py
	$(call run_check,$(call check_bumps,$(BUMP_MAP)),$(OWN_DIR)/bumps.log,check_bumps,^check_bumps: PASS)

# Refuse the map moved to where centring on the die would put it
test-check-bumps: $(BUMP_MAP) $(BUMP_SOURCES) scripts/check_bumps.py $(BUMP_CASE)
	@mkdir -p $(TEST_DIR)/bumps
	sed -f $(BUMP_CASE) $(BUMP_MAP) > $(TEST_DIR)/bumps/vis_cluster.bumps
	$(call expect_failure,test-check-bumps,the bump map centred on the die,\
	  $(call check_bumps,$(TEST_DIR)/bumps/vis_cluster.bumps),^check_bumps: FAIL bump_0_0 at 19\.840 8\.830 off the package grid)
