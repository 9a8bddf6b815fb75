# top layout
# The lane's views come from the lane's layout. LANE_VIEWS may name another folder that holds the same three files.
TOP_DIR := $(BUILD)/top
# a floorplan whose west pins the top copies, none for release 1.0
TOP_PIN_SOURCE ?=
TOP_THREADS ?= 8
LANE_VIEWS ?= $(LANE_DIR)
TOP_VIEWS := $(LANE_VIEWS)/pte_lane.lef $(LANE_VIEWS)/pte_lane_slow.lib $(LANE_VIEWS)/pte_lane_fast.lib
TOP_FLOW := flow/pte_top/setup.tcl $(if $(FLOW_GRADE),flow/pte_top/grade_$(FLOW_GRADE).tcl) flow/lib/design.tcl flow/lib/spares.tcl flow/lib/checks.tcl flow/lib/reports.tcl flow/lib/scan.tcl \
  flow/lib/regions.tcl flow/lib/restitch.tcl
TOP_ENV = PLATFORM_DIR=$(PLATFORM_DIR) FLOW_GRADE=$(FLOW_GRADE) PIN_SOURCE=$(TOP_PIN_SOURCE) FLOW_BUILD=$(TOP_DIR) FLOW_NETLIST=$(TOP_SYNTH_NETLIST) FLOW_SDC=$(TOP_SDC) \
  LANE_LEF=$(LANE_VIEWS)/pte_lane.lef LANE_SLOW_LIB=$(LANE_VIEWS)/pte_lane_slow.lib \
  LANE_FAST_LIB=$(LANE_VIEWS)/pte_lane_fast.lib \
  ECO_STAGE=$(TOP_ECO_STAGE) ECO_EDITS=$(TOP_ECO)

.PHONY: images-top bumps-top floorplan-top pdn-top place-top cts-top grt-top route-top final-top eco-top image-top test-block-supplies

# $(call top_stage,STAGE,SCRIPT) runs one stage and shows its own summary lines
define top_stage
	@mkdir -p $(TOP_DIR)/logs
	@echo "$(1): $(PNR), $(TOP_THREADS) threads, log in $(TOP_DIR)/logs/$(1).log"
	@start=$$(date +%s); \
	$(TOP_ENV) $(PNR) -exit -no_init -threads $(TOP_THREADS) flow/pte_top/$(2).tcl > $(TOP_DIR)/logs/$(1).log 2>&1; \
	status=$$?; \
	grep -E '^(outline|spacing|pins|region|scan |spares|constraint check|macro check|supply check|block supply|[0-9]_[a-z0-9_]+:|timing at|port buffers|clock at|hold at|routing at)' \
	  $(TOP_DIR)/logs/$(1).log; \
	echo "$(1): $$(( $$(date +%s) - start )) s, exit $$status"; \
	if [ $$status -ne 0 ]; then tail -20 $(TOP_DIR)/logs/$(1).log; exit 1; fi
endef

$(TOP_DIR)/%.stamp: STAMP_TEXT = $(PNR) $(TOP_THREADS) $(PLATFORM_DIR) $(LANE_VIEWS)

$(TOP_DIR)/1_floorplan.stamp: $(TOP_SYNTH_NETLIST) $(TOP_SDC) $(TOP_VIEWS) $(TOP_FLOW) $(TOP_PIN_SOURCE) flow/pte_top/floorplan.tcl FORCE
	$(content_stamp)
$(TOP_DIR)/1_floorplan.odb $(TOP_DIR)/1_floorplan.def &: $(TOP_DIR)/1_floorplan.stamp
	$(call top_stage,1_floorplan,floorplan)

$(TOP_DIR)/2_pdn.stamp: $(TOP_DIR)/1_floorplan.odb $(TOP_SDC) $(TOP_VIEWS) $(TOP_FLOW) flow/pte_top/pdn.tcl FORCE
	$(content_stamp)
$(TOP_DIR)/2_pdn.odb $(TOP_DIR)/2_pdn.def &: $(TOP_DIR)/2_pdn.stamp
	$(call top_stage,2_pdn,pdn)

$(TOP_DIR)/3_place.stamp: $(TOP_DIR)/2_pdn.odb $(TOP_SDC) $(TOP_VIEWS) $(TOP_FLOW) flow/pte_top/place.tcl FORCE
	$(content_stamp)
$(TOP_DIR)/3_place.odb $(TOP_DIR)/3_place.def $(TOP_DIR)/3_place.v $(TOP_DIR)/scan_chains.txt &: $(TOP_DIR)/3_place.stamp
	$(call top_stage,3_place,place)

$(TOP_DIR)/4_cts.stamp: $(TOP_DIR)/3_place.odb $(TOP_SDC) $(TOP_VIEWS) $(TOP_FLOW) flow/lib/clock.tcl flow/lib/repair.tcl flow/pte_top/cts.tcl FORCE
	$(content_stamp)
$(TOP_DIR)/4_cts.odb $(TOP_DIR)/4_cts.def $(TOP_DIR)/4_cts_scan_chains.txt &: $(TOP_DIR)/4_cts.stamp
	$(call top_stage,4_cts,cts)

$(TOP_DIR)/5_1_grt.stamp: $(TOP_DIR)/4_cts.odb $(TOP_SDC) $(TOP_VIEWS) $(TOP_FLOW) flow/lib/clock.tcl flow/lib/repair.tcl flow/pte_top/route.tcl FORCE
	$(content_stamp)
$(TOP_DIR)/5_1_grt.odb $(TOP_DIR)/5_1_grt.def &: $(TOP_DIR)/5_1_grt.stamp
	$(call top_stage,5_1_grt,route)

# detailed routing and fill, then the files that sign-off reads
$(TOP_DIR)/6_final.stamp: $(TOP_DIR)/5_1_grt.odb $(TOP_SDC) $(TOP_VIEWS) $(TOP_FLOW) flow/lib/clock.tcl flow/lib/routing.tcl flow/pte_top/final.tcl \
  $(ROUTE_REPAIR_HOOK) FORCE
	$(content_stamp)
$(TOP_DIR)/5_2_route.odb $(TOP_DIR)/6_final.odb $(TOP_DIR)/6_final.def $(TOP_DIR)/6_final.v $(TOP_DIR)/6_final.spef &: $(TOP_DIR)/6_final.stamp
	$(call top_stage,6_final,final)
$(TOP_DIR)/final.def: $(TOP_DIR)/6_final.def
	ln -sf $(<F) $@

# GDS of the routed top, with the routed lane's GDS merged in
TOP_GDS_LEFS = $(PLATFORM_DIR)/lef/asap7_tech_1x_201209.lef \
  $(foreach flavor,R L SL,$(PLATFORM_DIR)/lef/asap7sc7p5t_28_$(flavor)_1x_220121a.lef) $(LANE_VIEWS)/pte_lane.lef
TOP_GDS_CELLS = $(LANE_GDS_CELLS) $(LANE_DIR)/final.gds

$(TOP_DIR)/final.gds: $(TOP_DIR)/6_final.def $(LANE_DIR)/final.gds
	python3 -c "$$GDS_MERGE" $(PLATFORM_DIR)/KLayout/asap7.lyt $< $(TOP_DIR)/final.part.gds pte_top \
	  "$(TOP_GDS_LEFS)" "$(TOP_GDS_CELLS)"
	mv $(TOP_DIR)/final.part.gds $@

# Supply feed points for sign-off's drop analysis, at the bump sites over the M9 mesh. The file is
# committed, and bumps-top fails when the grid no longer gives the committed file.
TOP_BUMPS := signoff/pte_top.bumps.toml
TOP_BUMP_PLAN := --pitch 43.2 --origin 28.8 21.6 --pad 16 --step 3.2

$(TOP_DIR)/bumps.toml: $(TOP_DIR)/2_pdn.def flow/pte_top/bumps.py
	python3 flow/pte_top/bumps.py $< $@ $(TOP_BUMP_PLAN)
	sed -i '1s|from .*|from the top grid (make bumps-top)|' $@

bumps-top: $(TOP_DIR)/bumps.toml
	@if cmp -s $< $(TOP_BUMPS); then echo "bumps: $(TOP_BUMPS) matches the grid"; \
	else echo "bumps: $(TOP_BUMPS) differs from the grid; copy $< over it"; exit 1; fi

# an ECO on a saved stage, from a file of edits (TOP_ECO)
TOP_ECO_STAGE ?= 4_cts
eco-top: $(TOP_DIR)/$(TOP_ECO_STAGE).odb
	@test -n "$(TOP_ECO)" || { echo "eco-top needs TOP_ECO, the file of edits"; exit 1; }
	$(call top_stage,$(TOP_ECO_STAGE)_eco,eco)

floorplan-top: $(TOP_DIR)/1_floorplan.odb
pdn-top: $(TOP_DIR)/2_pdn.odb
place-top: $(TOP_DIR)/3_place.odb
cts-top: $(TOP_DIR)/4_cts.odb
grt-top: $(TOP_DIR)/5_1_grt.odb
route-top: $(TOP_DIR)/6_final.odb
final-top: $(TOP_DIR)/final.def $(TOP_DIR)/final.gds

# the check of the lanes' supply pins, on a damaged copy of the top's grid
test-block-supplies: $(TOP_DIR)/2_pdn.odb
	@mkdir -p $(TOP_DIR)/logs
	@$(TOP_ENV) $(PNR) -exit -no_init tests/flow/block_supply_test.tcl > $(TOP_DIR)/logs/block_supply_test.log 2>&1; \
	  status=$$?; grep -E '^(top grid|strap_blocked|lane_unsupplied|[0-9]+ passed)' $(TOP_DIR)/logs/block_supply_test.log; \
	  test $$status -eq 0

# picture of the placed top
# The viewer leaves out cells narrower than a pixel, so the die is drawn at 0.1 um a pixel and scaled down.
image-top: runs/images/top_placed.png
runs/images/top_placed.png: $(TOP_DIR)/3_place.def $(TOP_VIEWS) $(LANE_DIR)/$(LANE_VIEW_STAGE).def flow/pte_top/image.tcl
	@mkdir -p $(TOP_DIR)/logs $(@D)
	QT_QPA_PLATFORM=offscreen $(TOP_ENV) IMAGE_DEF=$< IMAGE_PNG=$(abspath $(TOP_DIR))/3_place_full.png \
	  LANE_DEF=$(LANE_DIR)/$(LANE_VIEW_STAGE).def IMAGE_RESOLUTION=0.1 \
	  $(GUI_IMAGE) -exit -no_init flow/pte_top/image.tcl > $(TOP_DIR)/logs/image.log 2>&1 || \
	  { tail -5 $(TOP_DIR)/logs/image.log; exit 1; }
	magick $(TOP_DIR)/3_place_full.png -resize 1200x -colors 32 \
	  -set comment 'generated by flow/pte_top/image.tcl and flow/pte_top/rules.mk from $(TOP_DIR)/3_place.def' $@

# pictures of the routed top and of its wire density after global routing, lanes as blocks
runs/images/top_routed.png: IMAGE_VIEW = routing
runs/images/top_routed.png: IMAGE_SOURCE = 6_final
runs/images/top_congestion.png: IMAGE_VIEW = congestion
runs/images/top_congestion.png: IMAGE_SOURCE = 5_1_grt
runs/images/top_spares.png: IMAGE_VIEW = spares
runs/images/top_spares.png: IMAGE_SOURCE = 6_final
runs/images/top_routed.png runs/images/top_congestion.png runs/images/top_spares.png: runs/images/top_%.png: $$(TOP_DIR)/$$(IMAGE_SOURCE).def $(TOP_VIEWS) flow/lib/image.tcl
	@mkdir -p $(TOP_DIR)/logs $(@D)
	@QT_QPA_PLATFORM=offscreen $(TOP_ENV) FLOW_SETUP=flow/pte_top/setup.tcl IMAGE_DEF=$< IMAGE_VIEW=$(IMAGE_VIEW) \
	  IMAGE_WIDTH=2400 IMAGE_PNG=$(abspath $(TOP_DIR))/$*_full.png $(GUI_IMAGE) -exit -no_init flow/lib/image.tcl \
	  > $(TOP_DIR)/logs/image_$*.log 2>&1 || { tail -5 $(TOP_DIR)/logs/image_$*.log; exit 1; }
	magick $(TOP_DIR)/$*_full.png -resize 1200x -colors 32 \
	  -set comment 'generated by flow/lib/image.tcl and flow/pte_top/rules.mk from $<' $@
images-top: runs/images/top_placed.png runs/images/top_routed.png runs/images/top_congestion.png runs/images/top_spares.png
