# layout metrics
# The inputs are taken as they stand and never rebuilt from here, and a missing one fails its check.
# Every check runs even when an earlier one fails.
METRICS_DIR := $(BUILD)/metrics
METRICS_THREADS ?= 4
METRICS_LANE_DIR ?= $(BUILD)/lane
METRICS_TOP_DIR ?= $(BUILD)/top
METRICS_LANE_SIGNOFF ?= $(BUILD)/signoff/pte_lane
METRICS_TOP_SIGNOFF ?= $(BUILD)/signoff/pte_top
METRICS_LANE_VIEWS ?= $(METRICS_LANE_DIR)
METRICS_LANE_DEF ?= $(METRICS_LANE_DIR)/final.def
METRICS_LANE_PLACED_DEF ?= $(METRICS_LANE_DIR)/3_place.def
METRICS_TOP_DEF ?= $(METRICS_TOP_DIR)/6_final.def
# CORNER stands for SS, TT or FF, and the word placement for parasitics estimated from a placed DEF
METRICS_LANE_NETLIST ?= $(METRICS_LANE_SIGNOFF)/layout/final.v
METRICS_LANE_SPEF ?= $(METRICS_LANE_SIGNOFF)/parasitics/CORNER.spef
METRICS_TOP_NETLIST ?= $(METRICS_TOP_SIGNOFF)/layout/final.v
METRICS_TOP_SPEF ?= $(METRICS_TOP_SIGNOFF)/parasitics/CORNER.spef
# The revision B hold target is 5 ps (B's 10 ps of uncertainty less A's 5 ps) plus the gap between a
# lane's internal hold flat and alone,
# the larger of the two corners of the last flat timing run; without that run the counts fail.
HOLD_GAP ?= $(or $(shell grep -h '^flat [A-Z]* lane_hold_gap_ps' $(BUILD)/flat/*/flat.log 2>/dev/null | \
  awk '{print $$4}' | sort -g | tail -n 1),missing)

METRICS_ENV = PLATFORM_DIR=$(PLATFORM_DIR) FLOW_BUILD=$(METRICS_DIR) LANE_LEF=$(METRICS_LANE_VIEWS)/pte_lane.lef \
  LANE_SLOW_LIB=$(METRICS_LANE_VIEWS)/pte_lane_slow.lib LANE_FAST_LIB=$(METRICS_LANE_VIEWS)/pte_lane_fast.lib \
  LANE_TYPICAL_LIB=$(METRICS_LANE_VIEWS)/pte_lane_typical.lib

.PHONY: metrics-lane metrics-top test-metrics

# $(call metric_check,LOG,SCRIPT,SETTINGS) runs one check in a session of its own and counts a failure
metric_check = $(METRICS_ENV) $(3) $(PNR) -exit -no_init -threads $(METRICS_THREADS) flow/metrics/$(2).tcl \
  > $(METRICS_DIR)/logs/$(1).log 2>&1; status=$$?; \
  grep -E '^(metric|slvt|hold|transition|utilization|port column|south ports|clock pins|timing of)' $(METRICS_DIR)/logs/$(1).log; \
  if [ $$status -ne 0 ]; then \
    failed=$$((failed + 1)); echo "$(1): exit $$status, log in $(METRICS_DIR)/logs/$(1).log"; \
    grep -m 3 -E '^(Error|\[ERROR)' $(METRICS_DIR)/logs/$(1).log; \
  fi;

# one corner a session, because a second corner's libraries would give the fast view slow delays
metrics_corners = $(foreach corner,SS FF,$(call metric_check,$(1)_revb_$(corner),revb_counts,METRICS_LEVEL=$(1) \
  METRICS_CORNER=$(corner) METRICS_NETLIST=$(2) METRICS_SPEF=$(subst CORNER,$(corner),$(3)) \
  METRICS_SDC=$(4) HOLD_GAP=$(HOLD_GAP) REVB_HOLD_EXTRA=$(REVB_HOLD_EXTRA)))
# the hold slack that revision B's uncertainty asks for beyond the constraints' own
REVB_HOLD_EXTRA ?= 5.0

# Clock pins at TT, on the TT extraction. METRICS_CLOCK_PINS=no leaves the reading out, for a release
# that was closed before it was added.
METRICS_CLOCK_PINS ?= yes
metrics_clock_pins = $(if $(filter no,$(METRICS_CLOCK_PINS)),,$(call metric_check,$(1)_clock_pins,clock_pins, \
  METRICS_LEVEL=$(1) METRICS_NETLIST=$(2) METRICS_SPEF=$(subst CORNER,TT,$(3)) METRICS_SDC=$(4)))

metrics-lane:
	@mkdir -p $(METRICS_DIR)/logs; failed=0; \
	$(call metric_check,lane_slvt,slvt_share,METRICS_LEVEL=lane METRICS_DEF=$(METRICS_LANE_DEF)) \
	$(call metric_check,lane_hold,hold_share,METRICS_LEVEL=lane METRICS_DEF=$(METRICS_LANE_DEF)) \
	$(call metric_check,lane_utilization,utilization,METRICS_LEVEL=lane METRICS_DEF=$(METRICS_LANE_PLACED_DEF)) \
	$(call metric_check,lane_utilization_routed,utilization,METRICS_LEVEL=lane METRICS_DEF=$(METRICS_LANE_DEF) \
	  METRICS_STAGE=routed) \
	$(call metrics_corners,lane,$(METRICS_LANE_NETLIST),$(METRICS_LANE_SPEF),$(LANE_SDC)) \
	$(call metrics_clock_pins,lane,$(METRICS_LANE_NETLIST),$(METRICS_LANE_SPEF),$(LANE_SDC)) \
	echo "metrics of pte_lane: $$failed checks failed"; test $$failed -eq 0

metrics-top:
	@mkdir -p $(METRICS_DIR)/logs; failed=0; \
	$(call metric_check,top_slvt,slvt_share,METRICS_LEVEL=top METRICS_DEF=$(METRICS_TOP_DEF)) \
	$(call metric_check,top_hold,hold_share,METRICS_LEVEL=top METRICS_DEF=$(METRICS_TOP_DEF)) \
	$(call metric_check,top_channels,channels,METRICS_LEVEL=top METRICS_DEF=$(METRICS_TOP_DEF)) \
	$(call metrics_corners,top,$(METRICS_TOP_NETLIST),$(METRICS_TOP_SPEF),$(TOP_SDC)) \
	$(call metrics_clock_pins,top,$(METRICS_TOP_NETLIST),$(METRICS_TOP_SPEF),$(TOP_SDC)) \
	$(call metric_check,top_south_slew,south_slew,METRICS_LEVEL=top \
	  METRICS_NETLIST=$(METRICS_TOP_NETLIST) METRICS_SPEF=$(subst CORNER,SS,$(METRICS_TOP_SPEF)) \
	  METRICS_SDC=$(TOP_SDC)) \
	echo "metrics of pte_top: $$failed checks failed"; test $$failed -eq 0

# the checks on damaged copies of a routed lane, a placed lane and a placed top
METRICS_TEST_LANE ?= $(METRICS_LANE_DIR)
METRICS_TEST_SIGNOFF ?= $(METRICS_LANE_SIGNOFF)
METRICS_TEST_TOP ?= $(METRICS_TOP_DIR)

test-metrics:
	@$(METRICS_ENV) PNR="$(PNR)" METRICS_THREADS=$(METRICS_THREADS) python3 tests/metrics/run_tests.py \
	  --lane $(METRICS_TEST_LANE) --signoff $(METRICS_TEST_SIGNOFF) --top $(METRICS_TEST_TOP) \
	  --lane-sdc $(LANE_SDC) --top-sdc $(TOP_SDC) --work $(METRICS_DIR)/tests
