# revision B
# An ECO on revision A's routed databases under revision B's constraints, which are a patch applied
# to a copy of constraints/. Revision A's files stay as they are.
ECO_BUILD := $(BUILD)/eco
ECO_SDC_DIR := $(ECO_BUILD)/constraints
ECO_SDCS := $(addprefix $(ECO_SDC_DIR)/,pte_lane_func.sdc pte_lane_shift.sdc pte_top_func.sdc pte_top_shift.sdc)
LANE_B_DIR := $(BUILD)/lane_b
TOP_B_DIR := $(BUILD)/top_b
LANE_B_SDC := $(ECO_SDC_DIR)/pte_lane_func.sdc
TOP_B_SDC := $(ECO_SDC_DIR)/pte_top_func.sdc
ECO_FLOW := flow/lib/design.tcl flow/lib/checks.tcl flow/lib/reports.tcl flow/lib/clock.tcl flow/lib/routing.tcl \
  flow/lib/eco.tcl

.PHONY: revb revb-lane revb-top revb-constraints

$(ECO_BUILD)/constraints.stamp: $(wildcard constraints/*.sdc) eco/revb_constraints.patch FORCE
	$(content_stamp)
$(ECO_SDCS) &: $(ECO_BUILD)/constraints.stamp
	rm -rf $(ECO_BUILD)/patched
	mkdir -p $(ECO_BUILD)/patched
	cp -r constraints $(ECO_BUILD)/patched/
	patch -p1 -s -d $(ECO_BUILD)/patched < eco/revb_constraints.patch
	rm -rf $(ECO_SDC_DIR)
	mv $(ECO_BUILD)/patched/constraints $(ECO_SDC_DIR)

revb-constraints: $(ECO_SDCS)

# $(call revb_stage,DIR,LOG,SCRIPT,SETTINGS) runs one step of revision B and shows its summary lines
define revb_stage
	@mkdir -p $(1)/logs
	@echo "$(2): $(PNR), $(PNR_THREADS) threads, log in $(1)/logs/$(2).log"
	@start=$$(date +%s); \
	PLATFORM_DIR=$(PLATFORM_DIR) FLOW_BUILD=$(1) $(4) $(PNR) -exit -no_init -threads $(PNR_THREADS) $(3) \
	  > $(1)/logs/$(2).log 2>&1; \
	status=$$?; \
	grep -E '^(revision [AB] at|frozen|eco changes|routing at|supply check|clock at|hold at|timing at|view |abstract|[0-9]_[a-z0-9_]+:)' \
	  $(1)/logs/$(2).log; \
	echo "$(2): $$(( $$(date +%s) - start )) s, exit $$status"; \
	if [ $$status -ne 0 ]; then tail -20 $(1)/logs/$(2).log; exit 1; fi
endef

# The ECO runs in rounds, each from revision A's database, with the slew misses that sign-off's timer
# (SLEW_STA) finds in A and then in each round's result, until none is left.
SLEW_STA ?= sta
SIGNOFF_SDC_HELPER ?= /opt/signoff/sdc.tcl
eco_libs = $(foreach vt,RVT LVT SLVT,$(foreach group,AO_$(vt)_$(1)_nldm_211120 INVBUF_$(vt)_$(1)_nldm_220122 \
  OA_$(vt)_$(1)_nldm_211120 SIMPLE_$(vt)_$(1)_nldm_211120,$(PLATFORM_DIR)/lib/NLDM/asap7sc7p5t_$(group).lib.gz) \
  $(PLATFORM_DIR)/lib/NLDM/asap7sc7p5t_SEQ_$(vt)_$(1)_nldm_220123.lib) \
  $(PLATFORM_DIR)/lib/NLDM/fakeram_256x128.lib $(PLATFORM_DIR)/lib/NLDM/fakeram_256x64.lib
# $(call revb_args,A DIR,B DIR,DESIGN,SDC,BLOCK LIB SS,BLOCK LIB FF)
revb_args = --pnr "$(PNR) -threads $(PNR_THREADS)" --sta "$(SLEW_STA)" --build $(2) --start $(1)/6_final.odb \
  --netlist $(1)/6_final.v --spef $(1)/6_final.spef --sdc $(4) --design $(3) --helper $(SIGNOFF_SDC_HELPER) \
  --libs-ss "$(call eco_libs,SS) $(5)" --libs-ff "$(call eco_libs,FF) $(6)"

# lane
# On release 1.4's lane, sign-off read 123.1 ps on a delay cell's net that the open timer read at
# 114.0 ps on the layout tool's extraction (1.08 times), so the lane's targets start at 92% of the limit.
LANE_B_ARGS = $(call revb_args,$(LANE_DIR),$(LANE_B_DIR),pte_lane,$(LANE_B_SDC),,) --share 0.92
$(LANE_B_DIR)/revb.stamp: STAMP_TEXT = $(PNR) $(PNR_THREADS) $(PLATFORM_DIR) $(LANE_B_ARGS)
$(LANE_B_DIR)/revb.stamp: $(LANE_DIR)/6_final.odb $(LANE_B_SDC) $(LANE_FLOW) $(ECO_FLOW) flow/pte_lane/revb.tcl \
  flow/eco/revb.py flow/eco/slew_check.tcl FORCE
	$(content_stamp)
$(LANE_B_DIR)/6_final.odb $(LANE_B_DIR)/6_final.def $(LANE_B_DIR)/6_final.v $(LANE_B_DIR)/6_final.spef \
  $(LANE_B_DIR)/eco_changes.txt &: $(LANE_B_DIR)/revb.stamp
	PLATFORM_DIR=$(PLATFORM_DIR) python3 flow/eco/revb.py $(LANE_B_ARGS) --script flow/pte_lane/revb.tcl

$(LANE_B_DIR)/final.gds: $(LANE_B_DIR)/6_final.def
	python3 -c "$$GDS_MERGE" $(PLATFORM_DIR)/KLayout/asap7.lyt $< $(LANE_B_DIR)/final.part.gds pte_lane \
	  "$(LANE_GDS_LEFS)" "$(LANE_GDS_CELLS)"
	mv $(LANE_B_DIR)/final.part.gds $@
$(LANE_B_DIR)/final.def: $(LANE_B_DIR)/6_final.def
	ln -sf $(<F) $@

# The lane's views of revision B, one corner a session. Its abstract must be revision A's, which the
# top's frozen placement rests on.
LANE_B_VIEWS := $(LANE_B_DIR)/pte_lane.lef $(LANE_B_DIR)/pte_lane_slow.lib $(LANE_B_DIR)/pte_lane_typical.lib \
  $(LANE_B_DIR)/pte_lane_fast.lib
$(LANE_B_DIR)/views.stamp: STAMP_TEXT = $(PNR) $(PLATFORM_DIR)
$(LANE_B_DIR)/views.stamp: $(LANE_B_DIR)/6_final.odb $(LANE_B_DIR)/6_final.spef $(LANE_B_SDC) $(LANE_FLOW) \
  flow/pte_lane/views.tcl FORCE
	$(content_stamp)
$(LANE_B_VIEWS) &: $(LANE_B_DIR)/views.stamp $(LANE_DIR)/pte_lane.lef
	$(call revb_stage,$(LANE_B_DIR),views_slow,flow/pte_lane/views.tcl,FLOW_SDC=$(LANE_B_SDC) VIEW_CORNER=SS VIEW_STAGE=6_final)
	$(call revb_stage,$(LANE_B_DIR),views_typical,flow/pte_lane/views.tcl,FLOW_SDC=$(LANE_B_SDC) VIEW_CORNER=TT VIEW_STAGE=6_final)
	$(call revb_stage,$(LANE_B_DIR),views_fast,flow/pte_lane/views.tcl,FLOW_SDC=$(LANE_B_SDC) VIEW_CORNER=FF VIEW_STAGE=6_final)
	@cmp -s $(LANE_DIR)/pte_lane.lef $(LANE_B_DIR)/pte_lane.lef || \
	  { echo "the abstract of revision B differs from revision A's: $(LANE_B_DIR)/pte_lane.lef"; exit 1; }

revb-lane: $(LANE_B_DIR)/final.def $(LANE_B_DIR)/final.gds $(LANE_B_VIEWS)

# top, with the lanes of revision B
TOP_B_ARGS = $(call revb_args,$(TOP_DIR),$(TOP_B_DIR),pte_top,$(TOP_B_SDC),$(LANE_B_DIR)/pte_lane_slow.lib,$(LANE_B_DIR)/pte_lane_fast.lib)
TOP_B_ENV = PLATFORM_DIR=$(PLATFORM_DIR) LANE_LEF=$(LANE_B_DIR)/pte_lane.lef \
  LANE_SLOW_LIB=$(LANE_B_DIR)/pte_lane_slow.lib LANE_FAST_LIB=$(LANE_B_DIR)/pte_lane_fast.lib
$(TOP_B_DIR)/revb.stamp: STAMP_TEXT = $(PNR) $(TOP_THREADS) $(PLATFORM_DIR)
$(TOP_B_DIR)/revb.stamp: $(TOP_DIR)/6_final.odb $(TOP_B_SDC) $(LANE_B_VIEWS) $(TOP_FLOW) $(ECO_FLOW) \
  flow/pte_top/revb.tcl flow/eco/revb.py flow/eco/slew_check.tcl FORCE
	$(content_stamp)
$(TOP_B_DIR)/6_final.odb $(TOP_B_DIR)/6_final.def $(TOP_B_DIR)/6_final.v $(TOP_B_DIR)/6_final.spef \
  $(TOP_B_DIR)/eco_changes.txt &: $(TOP_B_DIR)/revb.stamp
	$(TOP_B_ENV) python3 flow/eco/revb.py $(TOP_B_ARGS) --script flow/pte_top/revb.tcl

TOP_B_GDS_LEFS = $(filter-out %/pte_lane.lef,$(TOP_GDS_LEFS)) $(LANE_B_DIR)/pte_lane.lef
$(TOP_B_DIR)/final.gds: $(TOP_B_DIR)/6_final.def $(LANE_B_DIR)/final.gds
	python3 -c "$$GDS_MERGE" $(PLATFORM_DIR)/KLayout/asap7.lyt $< $(TOP_B_DIR)/final.part.gds pte_top \
	  "$(TOP_B_GDS_LEFS)" "$(LANE_GDS_CELLS) $(LANE_B_DIR)/final.gds"
	mv $(TOP_B_DIR)/final.part.gds $@
$(TOP_B_DIR)/final.def: $(TOP_B_DIR)/6_final.def
	ln -sf $(<F) $@

revb-top: $(TOP_B_DIR)/final.def $(TOP_B_DIR)/final.gds
revb: revb-lane revb-top

# checks of revision B
# Each takes its inputs as they stand, and a missing one fails it.
.PHONY: frozen-lane frozen-top test-frozen metrics-lane-b metrics-top-b flat-timing-b scan-top-b \
  eco-report-lane eco-report-top test-eco-report

frozen-lane:
	python3 flow/eco/frozen_geometry.py --a $(LANE_DIR)/6_final.def --b $(LANE_B_DIR)/6_final.def --level lane

frozen-top:
	python3 flow/eco/frozen_geometry.py --a $(TOP_DIR)/6_final.def --b $(TOP_B_DIR)/6_final.def --level top

# the check on a routed DEF and on damaged copies of it
FROZEN_TEST_DEF ?= $(LANE_DIR)/6_final.def
test-frozen:
	python3 tests/eco/frozen_geometry_test.py --def $(FROZEN_TEST_DEF) --work $(ECO_BUILD)/tests/frozen

# revision B's layout metrics and flat timing, in folders of their own
B_SIGNOFF_LANE := $(BUILD)/signoff/pte_lane_b
B_SIGNOFF_TOP := $(BUILD)/signoff/pte_top_b
# Revision B's lane keeps revision A's placement, so the placed utilization is A's. Under B's own
# constraints the hold count asks for the flat-to-block gap alone.
METRICS_B = METRICS_DIR=$(BUILD)/metrics_b METRICS_LANE_DIR=$(LANE_B_DIR) METRICS_TOP_DIR=$(TOP_B_DIR) \
  METRICS_LANE_PLACED_DEF=$(LANE_DIR)/3_place.def METRICS_LANE_SIGNOFF=$(B_SIGNOFF_LANE) \
  METRICS_TOP_SIGNOFF=$(B_SIGNOFF_TOP) LANE_SDC=$(LANE_B_SDC) TOP_SDC=$(TOP_B_SDC) REVB_HOLD_EXTRA=0 \
  HOLD_GAP=$(HOLD_GAP_B)
HOLD_GAP_B = $(or $(shell grep -h '^flat [A-Z]* lane_hold_gap_ps' $(BUILD)/flat_b/*/flat.log 2>/dev/null | \
  awk '{print $$4}' | sort -g | tail -n 1),missing)

metrics-lane-b:
	@$(MAKE) --no-print-directory metrics-lane $(METRICS_B)

metrics-top-b:
	@$(MAKE) --no-print-directory metrics-top $(METRICS_B)

flat-timing-b:
	@$(MAKE) --no-print-directory flat-timing FLAT_DIR=$(BUILD)/flat_b LANE_SIGNOFF=$(B_SIGNOFF_LANE) \
	  TOP_SIGNOFF=$(B_SIGNOFF_TOP) LANE_SDC=$(LANE_B_SDC) TOP_SDC=$(TOP_B_SDC)

# the ECO adds no scan flop, so revision A's chains stand
scan-top-b:
	@$(MAKE) --no-print-directory scan-top LANE_PLACED_NETLIST=$(LANE_B_DIR)/6_final.v TOP_PLACED_NETLIST=$(TOP_B_DIR)/6_final.v \
	  LANE_CHAINS=$(LANE_DIR)/4_cts_scan_chains.txt TOP_CHAINS=$(TOP_DIR)/4_cts_scan_chains.txt SCAN_WORK=$(BUILD)/scan_b

# the ECO report of a level, from both revisions' sign-off reports, the change list and B's metrics
eco-report-lane:
	python3 flow/eco/eco_report.py --level lane --a-report $(BUILD)/signoff/pte_lane/report.json \
	  --b-report $(B_SIGNOFF_LANE)/report.json --changes $(LANE_B_DIR)/eco_changes.txt \
	  --metrics $(BUILD)/metrics_b/logs/lane_slvt.log --metrics $(BUILD)/metrics_b/logs/lane_hold.log \
	  --out $(ECO_BUILD)/lane/report.rst

eco-report-top:
	python3 flow/eco/eco_report.py --level top --a-report $(BUILD)/signoff/pte_top/report.json \
	  --b-report $(B_SIGNOFF_TOP)/report.json --changes $(TOP_B_DIR)/eco_changes.txt \
	  --metrics $(BUILD)/metrics_b/logs/top_slvt.log --metrics $(BUILD)/metrics_b/logs/top_hold.log \
	  --flat $(BUILD)/flat_b/SS/flat.log --flat $(BUILD)/flat_b/FF/flat.log --out $(ECO_BUILD)/top/report.rst

# the report on copies of a sign-off report, good and damaged
ECO_TEST_REPORT ?= $(BUILD)/signoff/pte_top/report.json
ECO_TEST_FLAT ?= $(BUILD)/flat
test-eco-report:
	python3 tests/eco/eco_report_test.py --a-report $(ECO_TEST_REPORT) --b-report $(ECO_TEST_REPORT) \
	  --flat $(ECO_TEST_FLAT)/SS/flat.log --flat $(ECO_TEST_FLAT)/FF/flat.log --work $(ECO_BUILD)/tests/report
