# spare cells
# Each check takes its inputs as they stand, and a missing one fails it.
SPARES_BUILD := $(BUILD)/spares
SPARES_LEFS = $(foreach flavor,R L SL,$(PLATFORM_DIR)/lef/asap7sc7p5t_28_$(flavor)_1x_220121a.lef)
SPARES_CHECK = python3 flow/spares/spare_check.py

.PHONY: spares-lane spares-top spares-lane-b spares-top-b test-spares

spares-lane:
	@mkdir -p $(SPARES_BUILD)
	$(SPARES_CHECK) --level lane --def $(LANE_DIR)/6_final.def --lef $(SPARES_LEFS) \
	  --expected $(LANE_DIR)/spares.txt --report $(SPARES_BUILD)/lane.rpt

# the lanes are read as macros from their abstract
spares-top:
	@mkdir -p $(SPARES_BUILD)
	$(SPARES_CHECK) --level top --def $(TOP_DIR)/6_final.def --lef $(SPARES_LEFS) $(LANE_DIR)/pte_lane.lef \
	  --expected $(TOP_DIR)/spares.txt --report $(SPARES_BUILD)/top.rpt

# revision B keeps every spare of revision A as A routed it
spares-lane-b:
	@mkdir -p $(SPARES_BUILD)
	$(SPARES_CHECK) --level lane_b --def $(LANE_B_DIR)/6_final.def --lef $(SPARES_LEFS) \
	  --expected $(LANE_DIR)/spares.txt --reference $(LANE_DIR)/6_final.def --report $(SPARES_BUILD)/lane_b.rpt

spares-top-b:
	@mkdir -p $(SPARES_BUILD)
	$(SPARES_CHECK) --level top_b --def $(TOP_B_DIR)/6_final.def --lef $(SPARES_LEFS) $(LANE_B_DIR)/pte_lane.lef \
	  --expected $(TOP_DIR)/spares.txt --reference $(TOP_DIR)/6_final.def --report $(SPARES_BUILD)/top_b.rpt

# the check on a placed lane and on damaged copies of it
SPARES_TEST_DEF ?= $(LANE_DIR)/3_place.def
SPARES_TEST_LIST ?= $(LANE_DIR)/spares.txt
test-spares:
	python3 tests/spares/spare_check_test.py --def $(SPARES_TEST_DEF) --expected $(SPARES_TEST_LIST) \
	  --lef $(SPARES_LEFS) --work $(SPARES_BUILD)/tests
