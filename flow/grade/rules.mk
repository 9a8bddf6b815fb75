# 1.1 GHz grade
# The grade is built by release 1.0's rules, with the same RTL, in folders of its own and with its
# own constraints. FLOW_GRADE names the settings file that each level's setup.tcl reads after its
# own. Release 1.0's folders and files are left as they are.
GRADE := 1100
GRADE_VARS = FLOW_GRADE=$(GRADE) LANE_DIR=$(BUILD)/lane_$(GRADE) TOP_DIR=$(BUILD)/top_$(GRADE) \
  LANE_SYNTH_DIR=$(BUILD)/synth/pte_lane_$(GRADE) TOP_SYNTH_DIR=$(BUILD)/synth/pte_top_$(GRADE) \
  LANE_SDC=constraints/pte_lane_$(GRADE)_func.sdc TOP_SDC=constraints/pte_top_$(GRADE)_func.sdc \
  TOP_PIN_SOURCE=$(GRADE_PIN_SOURCE)
# The grade's west pins are release 1.0's, which the pin placer would order by the grade's netlist.
GRADE_PIN_SOURCE := $(BUILD)/top/1_floorplan.def

# layout of the grade
GRADE_LAYOUT := synth-lane synth-top floorplan-lane pdn-lane place-lane cts-lane grt-lane route-lane final-lane \
  views-lane floorplan-top pdn-top place-top cts-top grt-top route-top final-top
.PHONY: $(addsuffix -$(GRADE),$(GRADE_LAYOUT))

$(addsuffix -$(GRADE),$(GRADE_LAYOUT)):
	@$(MAKE) --no-print-directory $(@:-$(GRADE)=) $(GRADE_VARS)

$(addsuffix -$(GRADE),$(filter %-top,$(GRADE_LAYOUT))): $(GRADE_PIN_SOURCE)

# both levels to GDS in one call, so that the lane's stages are made once, and then the top's slew
# repair
.PHONY: layout-$(GRADE) routed-$(GRADE) slew-top-$(GRADE)
layout-$(GRADE): routed-$(GRADE)
	@$(MAKE) --no-print-directory slew-top-$(GRADE)
routed-$(GRADE): $(GRADE_PIN_SOURCE)
	@$(MAKE) --no-print-directory final-lane views-lane final-top $(GRADE_VARS)

# Slew repair of the grade's top on sign-off's timer. The layout tool reads some data nets far
# lower than sign-off does: a driver behind a resistive wire at its effective-capacitance table
# value, and the scan enable nets, which the functional constraints hold constant, hardly at all
# (27.6 ps against 123.5 ps at a scan flop's SE pin of the first routed top). The routed top
# therefore goes through the rounds of revision B's ECO script under the grade's own constraints,
# with its slew targets from sign-off's timer, until no data pin is over 97% of 120 ps, and the
# grade's top is the result.
GRADE_LANE := $(BUILD)/lane_$(GRADE)
GRADE_TOP := $(BUILD)/top_$(GRADE)
GRADE_SLEW := $(GRADE_TOP)/slew
GRADE_SLEW_ARGS = $(call revb_args,$(GRADE_TOP),$(GRADE_SLEW),pte_top,constraints/pte_top_$(GRADE)_func.sdc,\
  $(GRADE_LANE)/pte_lane_slow.lib,$(GRADE_LANE)/pte_lane_fast.lib)
GRADE_SLEW_ENV = PLATFORM_DIR=$(PLATFORM_DIR) FLOW_GRADE=$(GRADE) LANE_LEF=$(GRADE_LANE)/pte_lane.lef \
  LANE_SLOW_LIB=$(GRADE_LANE)/pte_lane_slow.lib LANE_FAST_LIB=$(GRADE_LANE)/pte_lane_fast.lib

$(GRADE_SLEW)/slew.stamp: STAMP_TEXT = $(PNR) $(TOP_THREADS) $(PLATFORM_DIR)
$(GRADE_SLEW)/slew.stamp: $(GRADE_TOP)/6_final.odb $(GRADE_TOP)/6_final.v $(GRADE_TOP)/6_final.spef \
  constraints/pte_top_$(GRADE)_func.sdc $(GRADE_LANE)/pte_lane_slow.lib $(GRADE_LANE)/pte_lane_fast.lib \
  $(TOP_FLOW) flow/pte_top/grade_$(GRADE).tcl $(ECO_FLOW) flow/pte_top/revb.tcl flow/eco/revb.py flow/eco/slew_check.tcl FORCE
	$(content_stamp)
$(GRADE_SLEW)/6_final.odb $(GRADE_SLEW)/6_final.def $(GRADE_SLEW)/6_final.v $(GRADE_SLEW)/6_final.spef \
  $(GRADE_SLEW)/eco_changes.txt &: $(GRADE_SLEW)/slew.stamp
	$(GRADE_SLEW_ENV) python3 flow/eco/revb.py $(GRADE_SLEW_ARGS) --script flow/pte_top/revb.tcl

$(GRADE_SLEW)/final.gds: $(GRADE_SLEW)/6_final.def $(GRADE_LANE)/final.gds
	python3 -c "$$GDS_MERGE" $(PLATFORM_DIR)/KLayout/asap7.lyt $< $(GRADE_SLEW)/final.part.gds pte_top \
	  "$(filter-out %/pte_lane.lef,$(TOP_GDS_LEFS)) $(GRADE_LANE)/pte_lane.lef" "$(LANE_GDS_CELLS) $(GRADE_LANE)/final.gds"
	mv $(GRADE_SLEW)/final.part.gds $@
$(GRADE_SLEW)/final.def: $(GRADE_SLEW)/6_final.def
	ln -sf $(<F) $@

slew-top-$(GRADE): $(GRADE_SLEW)/final.def $(GRADE_SLEW)/final.gds

# sign-off of the grade, each configuration in a folder of its own
.PHONY: signoff-lane-$(GRADE) signoff-top-$(GRADE) early-lane-$(GRADE) early-top-$(GRADE) signoff-$(GRADE)

signoff-lane-$(GRADE):
	signoff run signoff/pte_lane_$(GRADE).toml --out $(BUILD)/signoff/pte_lane_$(GRADE) -j $(SIGNOFF_JOBS) $(SIGNOFF_FLAGS)

signoff-top-$(GRADE):
	signoff run signoff/pte_top_$(GRADE).toml --out $(BUILD)/signoff/pte_top_$(GRADE) -j $(SIGNOFF_JOBS) $(SIGNOFF_FLAGS)

early-lane-$(GRADE):
	@$(MAKE) --no-print-directory place-lane $(GRADE_VARS)
	signoff run signoff/pte_lane_$(GRADE).toml --early $(BUILD)/lane_$(GRADE)/3_place.def \
	  --out $(BUILD)/signoff/pte_lane_$(GRADE).early -j $(SIGNOFF_JOBS)

# the top is judged on its synthesized netlist, with the lane's views of the grade
early-top-$(GRADE):
	@$(MAKE) --no-print-directory synth-top views-lane $(GRADE_VARS)
	signoff run signoff/pte_top_$(GRADE).toml --early $(BUILD)/synth/pte_top_$(GRADE)/pte_top.v \
	  --out $(BUILD)/signoff/pte_top_$(GRADE).early -j $(SIGNOFF_JOBS)

# own checks of the grade
# Each takes the grade's layouts and sign-off folders as they stand, and a missing input fails it.
GRADE_ROUTED = $(GRADE_VARS) LANE_PLACED_NETLIST=$(BUILD)/lane_$(GRADE)/6_final.v \
  TOP_PLACED_NETLIST=$(BUILD)/top_$(GRADE)/slew/6_final.v LANE_CHAINS=$(BUILD)/lane_$(GRADE)/4_cts_scan_chains.txt \
  TOP_CHAINS=$(BUILD)/top_$(GRADE)/4_cts_scan_chains.txt SCAN_WORK=$(BUILD)/scan_$(GRADE)
GRADE_SIGNOFF_LANE := $(BUILD)/signoff/pte_lane_$(GRADE)
GRADE_SIGNOFF_TOP := $(BUILD)/signoff/pte_top_$(GRADE)
# The grade's constraints hold its own hold uncertainty, so the hold count asks for the
# flat-to-block gap alone. The grade's release was closed before the clock pin reading at TT was
# added, and is not run again, so the reading is left out.
GRADE_METRICS = $(GRADE_VARS) METRICS_DIR=$(BUILD)/metrics_$(GRADE) METRICS_LANE_DIR=$(BUILD)/lane_$(GRADE) \
  METRICS_TOP_DIR=$(BUILD)/top_$(GRADE)/slew METRICS_LANE_SIGNOFF=$(GRADE_SIGNOFF_LANE) \
  METRICS_TOP_SIGNOFF=$(GRADE_SIGNOFF_TOP) REVB_HOLD_EXTRA=0 HOLD_GAP=$(HOLD_GAP_GRADE) METRICS_CLOCK_PINS=no
HOLD_GAP_GRADE = $(or $(shell grep -h '^flat [A-Z]* lane_hold_gap_ps' $(BUILD)/flat_$(GRADE)/*/flat.log 2>/dev/null | \
  awk '{print $$4}' | sort -g | tail -n 1),missing)
.PHONY: scan-lane-$(GRADE) scan-top-$(GRADE) flat-timing-$(GRADE) metrics-lane-$(GRADE) metrics-top-$(GRADE) \
  bumps-top-$(GRADE) frozen-lane-$(GRADE) frozen-top-$(GRADE)

scan-lane-$(GRADE):
	@$(MAKE) --no-print-directory scan-lane $(GRADE_ROUTED)

scan-top-$(GRADE):
	@$(MAKE) --no-print-directory scan-top $(GRADE_ROUTED)

flat-timing-$(GRADE):
	@$(MAKE) --no-print-directory flat-timing $(GRADE_VARS) FLAT_DIR=$(BUILD)/flat_$(GRADE) \
	  LANE_SIGNOFF=$(GRADE_SIGNOFF_LANE) TOP_SIGNOFF=$(GRADE_SIGNOFF_TOP)

metrics-lane-$(GRADE):
	@$(MAKE) --no-print-directory metrics-lane $(GRADE_METRICS)

metrics-top-$(GRADE):
	@$(MAKE) --no-print-directory metrics-top $(GRADE_METRICS)

# the grade's feed points must be release 1.0's committed ones
bumps-top-$(GRADE):
	@$(MAKE) --no-print-directory bumps-top $(GRADE_VARS)

# the grade keeps release 1.0's macros, lane placements and power grid
frozen-lane-$(GRADE):
	python3 flow/eco/frozen_geometry.py --a $(BUILD)/lane/6_final.def --b $(BUILD)/lane_$(GRADE)/6_final.def --level lane

frozen-top-$(GRADE):
	python3 flow/eco/frozen_geometry.py --a $(BUILD)/top/6_final.def --b $(BUILD)/top_$(GRADE)/slew/6_final.def --level top

# The grade is built to GDS beside release 1.0's revision A, whose routed layouts are the start of
# the grade's frozen checks, and its steps then run as make signoff's do.
GRADE_BUILD := final-lane final-top layout-$(GRADE)
GRADE_STEPS := signoff-lane-$(GRADE) signoff-top-$(GRADE):signoff-lane-$(GRADE) bumps-top-$(GRADE) \
  scan-lane-$(GRADE) scan-top-$(GRADE) frozen-lane-$(GRADE) frozen-top-$(GRADE) \
  flat-timing-$(GRADE):signoff-lane-$(GRADE),signoff-top-$(GRADE) \
  metrics-lane-$(GRADE):signoff-lane-$(GRADE),flat-timing-$(GRADE) \
  metrics-top-$(GRADE):signoff-top-$(GRADE),flat-timing-$(GRADE)

signoff-$(GRADE):
	$(call signoff_run,$(GRADE_BUILD),$(GRADE_STEPS),$(BUILD)/signoff_steps_$(GRADE))

# hand-off views of the grade, as make handoff writes release 1.0's
.PHONY: handoff-$(GRADE)
handoff-$(GRADE):
	@$(MAKE) --no-print-directory handoff HANDOFF_REVISIONS=$(GRADE) HANDOFF_DIR=$(BUILD)/handoff_$(GRADE) \
	  HANDOFF_WORK=$(BUILD)/handoff_$(GRADE)_work

# sign-off's drc alone under four further draws of windows on each level of the grade, and the
# windows checked in all, as for revision B
GRADE_DRC = DRC_SUFFIX=_$(GRADE) DRC_NEEDS= DRC_SEED_DIR=$(BUILD)/signoff/drc_seeds_$(GRADE)
.PHONY: drc-seeds-$(GRADE) drc-windows-$(GRADE)
drc-seeds-$(GRADE):
	@$(MAKE) --no-print-directory drc-seeds $(GRADE_DRC)

drc-windows-$(GRADE):
	@$(MAKE) --no-print-directory drc-windows $(GRADE_DRC)

# pictures of the grade's routed lane and top, beside release 1.0's in runs/images
GRADE_IMAGES := runs/images/lane_$(GRADE)_routed.png runs/images/top_$(GRADE)_routed.png
.PHONY: images-$(GRADE)
images-$(GRADE): $(GRADE_IMAGES)

runs/images/lane_$(GRADE)_routed.png: IMAGE_SETUP = flow/pte_lane/setup.tcl
runs/images/lane_$(GRADE)_routed.png: IMAGE_WIDTH = 800
runs/images/lane_$(GRADE)_routed.png: $(GRADE_LANE)/6_final.def flow/lib/image.tcl
runs/images/top_$(GRADE)_routed.png: IMAGE_SETUP = flow/pte_top/setup.tcl
runs/images/top_$(GRADE)_routed.png: IMAGE_WIDTH = 2400
runs/images/top_$(GRADE)_routed.png: $(GRADE_SLEW)/6_final.def $(GRADE_LANE)/pte_lane.lef flow/lib/image.tcl
$(GRADE_IMAGES):
	@mkdir -p $(BUILD)/images_$(GRADE)
	@QT_QPA_PLATFORM=offscreen PLATFORM_DIR=$(PLATFORM_DIR) FLOW_BUILD=$(BUILD)/images_$(GRADE) FLOW_SETUP=$(IMAGE_SETUP) \
	  LANE_LEF=$(GRADE_LANE)/pte_lane.lef LANE_SLOW_LIB=$(GRADE_LANE)/pte_lane_slow.lib \
	  LANE_FAST_LIB=$(GRADE_LANE)/pte_lane_fast.lib IMAGE_DEF=$< IMAGE_VIEW=routing IMAGE_WIDTH=$(IMAGE_WIDTH) \
	  IMAGE_PNG=$(abspath $(BUILD))/images_$(GRADE)/$(basename $(@F))_full.png $(GUI_IMAGE) -exit -no_init flow/lib/image.tcl \
	  > $(BUILD)/images_$(GRADE)/$(basename $(@F)).log 2>&1 || { tail -5 $(BUILD)/images_$(GRADE)/$(basename $(@F)).log; exit 1; }
	magick $(BUILD)/images_$(GRADE)/$(basename $(@F))_full.png -resize 1200x -colors 32 \
	  -set comment 'generated by flow/lib/image.tcl and flow/grade/rules.mk from $<' $@
