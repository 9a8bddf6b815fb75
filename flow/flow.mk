PNR ?= openroad
GUI_IMAGE ?= openroad
PNR_THREADS ?= 6
PLATFORM_DIR ?= $(FLOW_HOME)/platforms/asap7

.PHONY: images-lane floorplan-lane pdn-lane place-lane cts-lane grt-lane route-lane final-lane eco-lane views-lane image-lane check-floorplan \
  test-check-floorplan test-flow-checks

# lane layout
LANE_DIR := $(BUILD)/lane
LANE_FLOW := flow/pte_lane/setup.tcl $(if $(FLOW_GRADE),flow/pte_lane/grade_$(FLOW_GRADE).tcl) flow/lib/design.tcl flow/lib/spares.tcl flow/lib/checks.tcl flow/lib/reports.tcl flow/lib/scan.tcl
LANE_ENV = PLATFORM_DIR=$(PLATFORM_DIR) FLOW_GRADE=$(FLOW_GRADE) FLOW_BUILD=$(LANE_DIR) FLOW_SETUP=flow/pte_lane/setup.tcl \
  FLOW_NETLIST=$(LANE_SYNTH_NETLIST) FLOW_SDC=$(LANE_SDC) ECO_STAGE=$(LANE_ECO_STAGE) ECO_EDITS=$(LANE_ECO)

# $(call lane_stage,STAGE,SCRIPT[,SETTINGS]) runs one stage and shows its own summary lines
define lane_stage
	@mkdir -p $(LANE_DIR)/logs
	@echo "$(1): $(PNR), $(PNR_THREADS) threads, log in $(LANE_DIR)/logs/$(1).log"
	@start=$$(date +%s); \
	$(LANE_ENV) $(3) $(PNR) -exit -no_init -threads $(PNR_THREADS) flow/pte_lane/$(2).tcl > $(LANE_DIR)/logs/$(1).log 2>&1; \
	status=$$?; \
	grep -E '^(macro row|outline|pins|scan |spares|constraint check|macro check|supply check|[0-9]_[a-z0-9_]+:|timing at|view |abstract|macro clock|port buffers|clock at|hold at|routing at)' \
	  $(LANE_DIR)/logs/$(1).log; \
	echo "$(1): $$(( $$(date +%s) - start )) s, exit $$status"; \
	if [ $$status -ne 0 ]; then tail -20 $(LANE_DIR)/logs/$(1).log; exit 1; fi
endef

$(LANE_DIR)/%.stamp: STAMP_TEXT = $(PNR) $(PNR_THREADS) $(PLATFORM_DIR)

$(LANE_DIR)/1_floorplan.stamp: $(LANE_SYNTH_NETLIST) $(LANE_SDC) $(LANE_FLOW) flow/pte_lane/floorplan.tcl FORCE
	$(content_stamp)
$(LANE_DIR)/1_floorplan.odb $(LANE_DIR)/1_floorplan.def &: $(LANE_DIR)/1_floorplan.stamp
	$(call lane_stage,1_floorplan,floorplan)

$(LANE_DIR)/2_pdn.stamp: $(LANE_DIR)/1_floorplan.odb $(LANE_SDC) $(LANE_FLOW) flow/pte_lane/pdn.tcl FORCE
	$(content_stamp)
$(LANE_DIR)/2_pdn.odb $(LANE_DIR)/2_pdn.def &: $(LANE_DIR)/2_pdn.stamp
	$(call lane_stage,2_pdn,pdn)

$(LANE_DIR)/3_place.stamp: $(LANE_DIR)/2_pdn.odb $(LANE_SDC) $(LANE_FLOW) flow/pte_lane/place.tcl FORCE
	$(content_stamp)
$(LANE_DIR)/3_place.odb $(LANE_DIR)/3_place.def $(LANE_DIR)/3_place.v $(LANE_DIR)/scan_chains.txt &: $(LANE_DIR)/3_place.stamp
	$(call lane_stage,3_place,place)

$(LANE_DIR)/4_cts.stamp: $(LANE_DIR)/3_place.odb $(LANE_DIR)/scan_chains.txt $(LANE_SDC) $(LANE_FLOW) flow/lib/clock.tcl flow/lib/repair.tcl \
  flow/lib/restitch.tcl flow/pte_lane/cts.tcl FORCE
	$(content_stamp)
$(LANE_DIR)/4_cts.odb $(LANE_DIR)/4_cts.def $(LANE_DIR)/4_cts_scan_chains.txt &: $(LANE_DIR)/4_cts.stamp
	$(call lane_stage,4_cts,cts)

$(LANE_DIR)/5_1_grt.stamp: $(LANE_DIR)/4_cts.odb $(LANE_SDC) $(LANE_FLOW) flow/lib/clock.tcl flow/lib/repair.tcl flow/pte_lane/route.tcl FORCE
	$(content_stamp)
$(LANE_DIR)/5_1_grt.odb $(LANE_DIR)/5_1_grt.def &: $(LANE_DIR)/5_1_grt.stamp
	$(call lane_stage,5_1_grt,route)

# detailed routing and fill, then the files that sign-off reads
$(LANE_DIR)/6_final.stamp: $(LANE_DIR)/5_1_grt.odb $(LANE_SDC) $(LANE_FLOW) flow/lib/clock.tcl flow/lib/routing.tcl flow/pte_lane/final.tcl \
  $(ROUTE_REPAIR_HOOK) FORCE
	$(content_stamp)
$(LANE_DIR)/5_2_route.odb $(LANE_DIR)/6_final.odb $(LANE_DIR)/6_final.def $(LANE_DIR)/6_final.v $(LANE_DIR)/6_final.spef &: $(LANE_DIR)/6_final.stamp
	$(call lane_stage,6_final,final)
$(LANE_DIR)/final.def: $(LANE_DIR)/6_final.def
	ln -sf $(<F) $@

# GDS of the routed lane
# The DEF is read with the platform's layer map and the cells' own layouts are merged in. The
# memories have no layout in the platform and stay as empty cells, which sign-off takes as black boxes.
LANE_GDS_LEFS = $(PLATFORM_DIR)/lef/asap7_tech_1x_201209.lef \
  $(foreach flavor,R L SL,$(PLATFORM_DIR)/lef/asap7sc7p5t_28_$(flavor)_1x_220121a.lef) \
  $(PLATFORM_DIR)/lef/fakeram_256x128.lef $(PLATFORM_DIR)/lef/fakeram_256x64.lef
LANE_GDS_CELLS = $(foreach flavor,R L SL,$(PLATFORM_DIR)/gds/asap7sc7p5t_28_$(flavor)_220121a.gds)

define GDS_MERGE
import os
import sys
import klayout.db as db
technology, def_file, gds_file, design = sys.argv[1:5]
lefs, cells = sys.argv[5].split(), sys.argv[6].split()
missing = [path for path in lefs + cells if not os.path.isfile(path)]
if missing:
    sys.exit("missing " + " ".join(missing))
# the reader takes relative LEF paths from the DEF's folder
lefs = [os.path.abspath(path) for path in lefs]
tech = db.Technology()
tech.load(technology)
options = tech.load_layout_options
options.lefdef_config.lef_files = lefs
options.lefdef_config.macro_resolution_mode = 2
layout = db.Layout()
layout.read(def_file, options)
for cell_file in cells:
    layout.read(cell_file)
for top in [cell for cell in layout.top_cells() if cell.name != design]:
    layout.prune_cell(top.cell_index(), -1)
empty = sorted(cell.name for cell in layout.each_cell() if cell.is_empty())
print("gds: %d cells, empty %s" % (layout.cells(), " ".join(empty)))
if [name for name in empty if not name.startswith("fakeram_")]:
    sys.exit("cells without a layout")
layout.write(gds_file)
endef
export GDS_MERGE

$(LANE_DIR)/final.gds: $(LANE_DIR)/6_final.def
	python3 -c "$$GDS_MERGE" $(PLATFORM_DIR)/KLayout/asap7.lyt $< $(LANE_DIR)/final.part.gds pte_lane \
	  "$(LANE_GDS_LEFS)" "$(LANE_GDS_CELLS)"
	mv $(LANE_DIR)/final.part.gds $@

# an ECO on a saved stage, from a file of edits (LANE_ECO)
LANE_ECO_STAGE ?= 4_cts
eco-lane: $(LANE_DIR)/$(LANE_ECO_STAGE).odb
	@test -n "$(LANE_ECO)" || { echo "eco-lane needs LANE_ECO, the file of edits"; exit 1; }
	$(call lane_stage,$(LANE_ECO_STAGE)_eco,eco)

# The lane's abstract and its timing view at each corner, each corner in a session of its own, from
# the routed lane and its extracted wires. Sign-off reads the typical view too.
LANE_VIEW_STAGE ?= 6_final
LANE_VIEW_INPUTS = $(LANE_DIR)/$(LANE_VIEW_STAGE).odb $(if $(filter 6_final,$(LANE_VIEW_STAGE)),$(LANE_DIR)/6_final.spef)
LANE_VIEWS_OUT := $(LANE_DIR)/pte_lane.lef $(LANE_DIR)/pte_lane_slow.lib $(LANE_DIR)/pte_lane_typical.lib \
  $(LANE_DIR)/pte_lane_fast.lib

$(LANE_DIR)/views.stamp: STAMP_TEXT = $(PNR) $(PLATFORM_DIR) $(LANE_VIEW_STAGE)
$(LANE_DIR)/views.stamp: $(LANE_VIEW_INPUTS) $(LANE_SDC) $(LANE_FLOW) flow/pte_lane/views.tcl FORCE
	$(content_stamp)
$(LANE_VIEWS_OUT) &: $(LANE_DIR)/views.stamp
	$(call lane_stage,views_slow,views,VIEW_CORNER=SS VIEW_STAGE=$(LANE_VIEW_STAGE))
	$(call lane_stage,views_typical,views,VIEW_CORNER=TT VIEW_STAGE=$(LANE_VIEW_STAGE))
	$(call lane_stage,views_fast,views,VIEW_CORNER=FF VIEW_STAGE=$(LANE_VIEW_STAGE))

views-lane: $(LANE_VIEWS_OUT)
floorplan-lane: $(LANE_DIR)/1_floorplan.odb
pdn-lane: $(LANE_DIR)/2_pdn.odb
place-lane: $(LANE_DIR)/3_place.odb
cts-lane: $(LANE_DIR)/4_cts.odb
grt-lane: $(LANE_DIR)/5_1_grt.odb
route-lane: $(LANE_DIR)/6_final.odb
final-lane: $(LANE_DIR)/final.def $(LANE_DIR)/final.gds

# floorplan and scan targets, held against the placed lane
check-floorplan: $(LANE_DIR)/3_place.def
	@mkdir -p $(LANE_DIR)/reports
	@$(LANE_ENV) CHECK_DEF=$< $(PNR) -exit -no_init flow/check_floorplan.tcl > $(LANE_DIR)/reports/check_floorplan.rpt 2>&1; \
	status=$$?; \
	grep -E '^(ok|FAIL|floorplan check)' $(LANE_DIR)/reports/check_floorplan.rpt; \
	if [ $$status -ne 0 ]; then tail -5 $(LANE_DIR)/reports/check_floorplan.rpt; exit 1; fi

test-check-floorplan: $(LANE_DIR)/3_place.def
	@PNR="$(PNR)" $(LANE_ENV) python3 tests/flow/check_floorplan_test.py $< $(LANE_DIR)/tests

# the flow's own checks, each on a damaged copy of the placed lane
test-flow-checks: $(LANE_DIR)/3_place.odb
	@$(LANE_ENV) TEST_DIR=$(LANE_DIR)/tests $(PNR) -exit -no_init -threads $(PNR_THREADS) tests/flow/flow_checks_test.tcl \
	  > $(LANE_DIR)/logs/flow_checks_test.log 2>&1; status=$$?; \
	  grep -E '^(placed lane|unmatched|unconstrained|bounded|multiple_clock|macro_overlap|unconnected|[0-9]+ passed)' $(LANE_DIR)/logs/flow_checks_test.log; \
	  test $$status -eq 0

# picture of the placed lane
# The viewer's picture is cut down to 16 colours, which keeps it small enough to commit.
image-lane: runs/images/lane_placed.png
runs/images/lane_placed.png: $(LANE_DIR)/3_place.def flow/lib/image.tcl
	@mkdir -p $(LANE_DIR)/logs $(@D)
	@QT_QPA_PLATFORM=offscreen $(LANE_ENV) IMAGE_DEF=$< IMAGE_PNG=$(abspath $(LANE_DIR))/3_place_full.png IMAGE_WIDTH=800 \
	  $(GUI_IMAGE) -exit -no_init flow/lib/image.tcl > $(LANE_DIR)/logs/image.log 2>&1 || { tail -5 $(LANE_DIR)/logs/image.log; exit 1; }
	magick $(LANE_DIR)/3_place_full.png -colors 16 \
	  -set comment 'generated by flow/lib/image.tcl and flow/flow.mk from $(LANE_DIR)/3_place.def' $@

# pictures of the routed lane and of its wire density after global routing
runs/images/lane_routed.png: IMAGE_VIEW = routing
runs/images/lane_routed.png: IMAGE_SOURCE = 6_final
runs/images/lane_congestion.png: IMAGE_VIEW = congestion
runs/images/lane_congestion.png: IMAGE_SOURCE = 5_1_grt
runs/images/lane_routed.png runs/images/lane_congestion.png: runs/images/lane_%.png: $$(LANE_DIR)/$$(IMAGE_SOURCE).def flow/lib/image.tcl
	@mkdir -p $(LANE_DIR)/logs $(@D)
	@QT_QPA_PLATFORM=offscreen $(LANE_ENV) IMAGE_DEF=$< IMAGE_VIEW=$(IMAGE_VIEW) IMAGE_WIDTH=800 \
	  IMAGE_PNG=$(abspath $(LANE_DIR))/$*_full.png $(GUI_IMAGE) -exit -no_init flow/lib/image.tcl \
	  > $(LANE_DIR)/logs/image_$*.log 2>&1 || { tail -5 $(LANE_DIR)/logs/image_$*.log; exit 1; }
	magick $(LANE_DIR)/$*_full.png -colors 32 \
	  -set comment 'generated by flow/lib/image.tcl and flow/flow.mk from $<' $@
runs/images/lane_spares.png: IMAGE_VIEW = spares
runs/images/lane_spares.png: IMAGE_SOURCE = 6_final
runs/images/lane_spares.png: runs/images/lane_%.png: $$(LANE_DIR)/$$(IMAGE_SOURCE).def flow/lib/image.tcl
	@mkdir -p $(LANE_DIR)/logs $(@D)
	@QT_QPA_PLATFORM=offscreen $(LANE_ENV) IMAGE_DEF=$< IMAGE_VIEW=$(IMAGE_VIEW) IMAGE_WIDTH=800 \
	  IMAGE_PNG=$(abspath $(LANE_DIR))/$*_full.png $(GUI_IMAGE) -exit -no_init flow/lib/image.tcl \
	  > $(LANE_DIR)/logs/image_$*.log 2>&1 || { tail -5 $(LANE_DIR)/logs/image_$*.log; exit 1; }
	magick $(LANE_DIR)/$*_full.png -colors 32 \
	  -set comment 'generated by flow/lib/image.tcl and flow/flow.mk from $<' $@
images-lane: runs/images/lane_placed.png runs/images/lane_routed.png runs/images/lane_congestion.png runs/images/lane_spares.png

include flow/pte_top/rules.mk
include flow/metrics/rules.mk
include flow/flat/rules.mk
include flow/eco/rules.mk
include flow/handoff/rules.mk
include flow/release/rules.mk
include flow/grade/rules.mk
include flow/spares/rules.mk
