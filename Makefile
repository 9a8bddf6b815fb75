SHELL := /bin/bash
BUILD := build

.DEFAULT_GOAL := help
.SECONDEXPANSION:
.PHONY: help mutants-top synth-lane synth-top equiv-lane equiv-lane-placed equiv-top equiv-top-placed bench bench-lane bench-top coverage-top early early-lane early-top fourstate fourstate-sim scan-lane scan-top test-scan-top test-scan-spares ci signoff signoff-lane signoff-top FORCE

comma := ,
empty :=
space := $(empty) $(empty)

# sources, as the design files list them
design_files = $(shell python3 -c 'import json, sys; print(" ".join(json.load(open(sys.argv[1]))[sys.argv[2]]))' $(1) files)
LANE_RTL := $(call design_files,designs/pte_lane.json)
TOP_RTL := $(call design_files,designs/pte_top.json)
LANE_SDC := constraints/pte_lane_func.sdc
TOP_SDC := constraints/pte_top_func.sdc

# a stage's stamp is rewritten only when the hash of its inputs changes, so that
# make redoes the stage for a change of content and not of dates
define content_stamp
	@mkdir -p $(@D)
	@{ sha256sum $(filter-out FORCE,$^); echo '$(STAMP_TEXT)'; } | sha256sum > $@.new
	@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; fi
endef

# speed grade settings, none for release 1.0
FLOW_GRADE ?=

include tools/tools.mk
include flow/flow.mk

LANE_PLACED_DEF ?= $(BUILD)/lane/3_place.def
LANE_PLACED_NETLIST ?= $(BUILD)/lane/3_place.v
PLACE_LANE ?= place-lane
CHECK_FLOORPLAN ?= check-floorplan

help:
	@echo "synth-lane synth-top     synthesis of each level"
	@echo "equiv-lane               equivalence of the lane's synthesized netlist with the RTL"
	@echo "equiv-lane-placed        the same for the placed netlist (LANE_PLACED_NETLIST)"
	@echo "equiv-top                equivalence of the top's synthesized netlist with the RTL, lanes as boxes"
	@echo "equiv-top-placed         the same for the placed top (TOP_PLACED_NETLIST)"
	@echo "bench                    sign-off's design and bench checks on both levels"
	@echo "mutants-top              sign-off's mutants over every module"
	@echo "coverage-top             sign-off's line and branch coverage of every module"
	@echo "early                    sign-off's early checks on both levels"
	@echo "fourstate                four-state run of the top, no unknown control output after reset"
	@echo "scan-lane                scan shift through every chain of the placed lane (LANE_PLACED_NETLIST)"
	@echo "scan-top                 scan shift through all 68 chains of the placed top (TOP_PLACED_NETLIST) and its lanes"
	@echo "test-scan-top            scan-top on its inputs and on copies with a chain list or link broken"
	@echo "test-scan-spares         scan structure of the placed lane, and of copies with a spare flop or chain list broken"
	@echo "ci                       the whole CI sequence"
	@echo "signoff                  both levels of both revisions to GDS, sign-off of all four, and the own checks"
	@echo "revb                     revision B: the ECO on revision A's routed lane and top"
	@echo "signoff-revb             revision B to GDS, its sign-off at both levels, its own checks and ECO reports"
	@echo "spares-lane spares-top   spare cells of each routed level, and spares-lane-b spares-top-b against revision A"
	@echo "test-spares              the spare check on the placed lane and on damaged copies of it"
	@echo "frozen-1200              outline, pins, macros, lanes, grid and feed points against release 1.2 (release-1200)"
	@echo "handoff                  hand-off views of both levels and revisions (HANDOFF_REVISIONS)"
	@echo "layout-1100              the 1.1 GHz grade of both levels to GDS, in build/lane_1100 and build/top_1100"
	@echo "signoff-1100             the grade and release 1.0's revision A to GDS, sign-off of the grade and its own checks"
	@echo "handoff-1100             hand-off views of the grade"

synth-lane: $(LANE_SYNTH_NETLIST)
synth-top: $(TOP_SYNTH_NETLIST)

equiv-lane: $(EQUIV_BUILD)/lane_synth/verdict
	@cat $<
equiv-lane-placed: $(EQUIV_BUILD)/lane_placed/verdict
	@cat $<
equiv-top: $(EQUIV_BUILD)/top_synth/verdict
	@cat $<
equiv-top-placed: $(EQUIV_BUILD)/top_placed/verdict
	@cat $<

fourstate: fourstate-sim

# the netlist is taken as it stands, and a missing one fails the run
scan-lane:
	python3 tests/scan/run_scan.py --netlist $(LANE_PLACED_NETLIST) --chains $(LANE_CHAINS) \
	  --work $(SCAN_WORK)/lane --simulator "$(SCAN_LANE_SIM)"

# the lane's netlist stands in each of the top's eight lane instances
SCAN_WORK ?= $(BUILD)/scan
LANE_CHAINS ?= $(BUILD)/lane/scan_chains.txt
TOP_CHAINS ?= $(BUILD)/top/scan_chains.txt
SCAN_TOP_INPUTS = --netlist $(LANE_PLACED_NETLIST) --chains $(LANE_CHAINS) \
  --top-netlist $(TOP_PLACED_NETLIST) --top-chains $(TOP_CHAINS) --simulator "$(SCAN_TOP_SIM)"

scan-top:
	python3 tests/scan/run_scan.py $(SCAN_TOP_INPUTS) --work $(SCAN_WORK)/top

# the inputs as given must pass, and each broken copy must fail on exactly the chains it breaks
test-scan-top:
	python3 tests/scan/test_scan_top.py $(SCAN_TOP_INPUTS) --work $(BUILD)/scan/top/bad

# the lane must hold a spare flop, pass as given, and fail each broken copy on the flop it breaks
test-scan-spares:
	python3 tests/scan/spare_flop_test.py --netlist $(LANE_PLACED_NETLIST) --chains $(LANE_CHAINS) \
	  --work $(BUILD)/scan/spares

# sign-off
# each run gets its own folder, which sign-off empties first
SIGNOFF_JOBS ?= 4

bench: bench-lane bench-top

bench-lane:
	signoff run signoff/pte_lane.toml --only lock,design,bench --out $(BUILD)/signoff/pte_lane.bench -j $(SIGNOFF_JOBS)

bench-top:
	signoff run signoff/pte_top.toml --only lock,design,bench --out $(BUILD)/signoff/pte_top.bench -j $(SIGNOFF_JOBS)

# the top's draw covers every module, the lane's included
mutants-top:
	signoff run signoff/pte_top.toml --only mutants --out $(BUILD)/signoff/pte_top.mutants -j $(SIGNOFF_JOBS)

# coverage of every module by the top's bench, in CI from the RTL freeze on
coverage-top:
	signoff run signoff/pte_top.toml --only coverage --out $(BUILD)/signoff/pte_top.coverage -j $(SIGNOFF_JOBS)

early: early-lane early-top

early-lane: $$(LANE_PLACED_DEF)
	signoff run signoff/pte_lane.toml --early $(LANE_PLACED_DEF) --out $(BUILD)/signoff/pte_lane.early -j $(SIGNOFF_JOBS)

# the top is judged on its synthesized netlist until it is placed, with the lane's timing views
early-top: $(TOP_SYNTH_NETLIST) views-lane
	signoff run signoff/pte_top.toml --early $(TOP_SYNTH_NETLIST) --out $(BUILD)/signoff/pte_top.early -j $(SIGNOFF_JOBS)

# Both levels of revision A are built to GDS, and revision B by its ECO on A's routed databases. The
# steps then run side by side, each once those it waits for have ended (STEP:OTHER), and each runs
# even when an earlier one fails: the command on each lane before its top, and the project's own
# checks on the routed netlists. signoff-revb does revision B's part alone, on revision A's layouts
# as they stand.
SIGNOFF_BUILD_JOBS ?= 3
SIGNOFF_PARALLEL ?= 3
REVA_BUILD := final-lane views-lane final-top
REVA_STEPS := signoff-lane signoff-top:signoff-lane bumps-top scan-lane scan-top fourstate spares-lane spares-top \
  flat-timing:signoff-lane,signoff-top metrics-lane:signoff-lane,flat-timing metrics-top:signoff-top,flat-timing
REVB_BUILD := revb
REVB_STEPS := signoff-lane-b signoff-top-b:signoff-lane-b scan-top-b frozen-lane frozen-top spares-lane-b spares-top-b \
  flat-timing-b:signoff-lane-b,signoff-top-b metrics-lane-b:signoff-lane-b,flat-timing-b \
  metrics-top-b:signoff-top-b,flat-timing-b \
  eco-report-lane:signoff-lane,signoff-lane-b,metrics-lane-b \
  eco-report-top:signoff-top,signoff-top-b,metrics-top-b,flat-timing-b
ROUTED_NETLISTS = LANE_PLACED_NETLIST=$(LANE_DIR)/6_final.v TOP_PLACED_NETLIST=$(TOP_DIR)/6_final.v \
  LANE_CHAINS=$(LANE_DIR)/4_cts_scan_chains.txt TOP_CHAINS=$(TOP_DIR)/4_cts_scan_chains.txt

# SIGNOFF_FLAGS=--record writes a run's figures to runs/signoff.csv
SIGNOFF_FLAGS ?=

signoff-lane:
	signoff run signoff/pte_lane.toml --out $(BUILD)/signoff/pte_lane -j $(SIGNOFF_JOBS) $(SIGNOFF_FLAGS)

signoff-top:
	signoff run signoff/pte_top.toml --out $(BUILD)/signoff/pte_top -j $(SIGNOFF_JOBS) $(SIGNOFF_FLAGS)

signoff-lane-b: revb-constraints
	signoff run signoff/pte_lane_b.toml --out $(BUILD)/signoff/pte_lane_b -j $(SIGNOFF_JOBS) $(SIGNOFF_FLAGS)

signoff-top-b: revb-constraints
	signoff run signoff/pte_top_b.toml --out $(BUILD)/signoff/pte_top_b -j $(SIGNOFF_JOBS) $(SIGNOFF_FLAGS)

# $(call signoff_run,BUILD TARGETS,STEPS,LOG FOLDER)
define signoff_run
	@start=$$(date +%s); \
	$(MAKE) --no-print-directory -j $(SIGNOFF_BUILD_JOBS) $(1) || { echo "0 passed, 1 failed (layout)"; exit 1; }; \
	echo "=== layout $$(( $$(date +%s) - start )) s"
	@python3 flow/run_steps.py --parallel $(SIGNOFF_PARALLEL) --logs $(3) --make "$(MAKE)" \
	  --steps "$(2)" $(ROUTED_NETLISTS)
endef

signoff:
	$(call signoff_run,$(REVA_BUILD) $(REVB_BUILD),$(REVA_STEPS) $(REVB_STEPS),$(BUILD)/signoff_steps)

signoff-revb:
	$(call signoff_run,$(REVB_BUILD),$(REVB_STEPS),$(BUILD)/signoff_steps_b)

# CI
# every step runs even when an earlier one fails, and a step whose input is missing fails
CI_STEPS := bench-lane bench-top mutants-top coverage-top $(PLACE_LANE) equiv-lane-placed early-lane early-top $(CHECK_FLOORPLAN) \
  test-spares test-scan-spares \
  early-lane-1100 early-top-1100

ci:
	@passed=0; failed=0; \
	for step in $(CI_STEPS); do \
	  echo "=== $$step"; \
	  if $(MAKE) --no-print-directory $$step LANE_VIEW_STAGE=3_place; then \
	    passed=$$((passed + 1)); \
	  else \
	    failed=$$((failed + 1)); \
	    echo "=== $$step FAILED"; \
	  fi; \
	done; \
	echo "$$passed passed, $$failed failed"; \
	test $$failed -eq 0
