SYNTH := gatesyn
PNR := laypnr
SIM := poppy
EQUIV := eqcheck

FLOW_HOME ?= /opt/orfs/flow
export FLOW_HOME

SYNTH_THREADS ?= 4
EQUIV_THREADS ?= 4
EQUIV_WALL_S ?= 900

# slow-corner libraries
# the gzipped groups are unzipped into the build
ASAP7_LIB := $(FLOW_HOME)/platforms/asap7/lib/NLDM
SYNTH_LIB_DIR := $(BUILD)/synth/lib
SYNTH_VTS := RVT LVT SLVT
SYNTH_LIBS := $(foreach vt,$(SYNTH_VTS), \
  $(SYNTH_LIB_DIR)/asap7sc7p5t_INVBUF_$(vt)_SS_nldm_220122.lib \
  $(SYNTH_LIB_DIR)/asap7sc7p5t_SIMPLE_$(vt)_SS_nldm_211120.lib \
  $(SYNTH_LIB_DIR)/asap7sc7p5t_AO_$(vt)_SS_nldm_211120.lib \
  $(SYNTH_LIB_DIR)/asap7sc7p5t_OA_$(vt)_SS_nldm_211120.lib \
  $(ASAP7_LIB)/asap7sc7p5t_SEQ_$(vt)_SS_nldm_220123.lib)
SYNTH_MACRO_LIBS := $(ASAP7_LIB)/fakeram_256x128.lib $(ASAP7_LIB)/fakeram_256x64.lib

$(SYNTH_LIB_DIR)/%.lib: $(ASAP7_LIB)/%.lib.gz
	@mkdir -p $(@D)
	gunzip -c $< > $@.part
	mv $@.part $@

# synthesis of the lane
LANE_SYNTH_DIR := $(BUILD)/synth/pte_lane
LANE_SYNTH_NETLIST := $(LANE_SYNTH_DIR)/pte_lane.v

$(LANE_SYNTH_DIR)/inputs.stamp: STAMP_TEXT = $(shell $(SYNTH) --version) $(SYNTH_LIBS) $(SYNTH_MACRO_LIBS)
$(LANE_SYNTH_DIR)/inputs.stamp: $(LANE_RTL) $(LANE_SDC) tools/synth.tcl FORCE
	$(content_stamp)

$(LANE_SYNTH_NETLIST): $(LANE_SYNTH_DIR)/inputs.stamp $(SYNTH_LIBS)
	rm -rf $(@D)/stages
	@echo "synthesis of pte_lane, log in $(@D)/synth.log"
	@$(SYNTH) tools/synth.tcl top pte_lane out $(@D) sdc $(LANE_SDC) \
	  libs "$(SYNTH_LIBS)" macros "$(SYNTH_MACRO_LIBS)" resets rst_n threads $(SYNTH_THREADS) \
	  sources "$(LANE_RTL)" > $(@D)/synth.log 2>&1 || { tail -20 $(@D)/synth.log; exit 1; }
	@cat $(@D)/counts.txt

# synthesis of the top, with the lane as a black box
TOP_SYNTH_DIR := $(BUILD)/synth/pte_top
TOP_SYNTH_NETLIST := $(TOP_SYNTH_DIR)/pte_top.v

$(TOP_SYNTH_DIR)/inputs.stamp: STAMP_TEXT = $(shell $(SYNTH) --version) $(SYNTH_LIBS) $(SYNTH_MACRO_LIBS)
$(TOP_SYNTH_DIR)/inputs.stamp: $(TOP_RTL) $(TOP_SDC) tools/synth.tcl FORCE
	$(content_stamp)

$(TOP_SYNTH_NETLIST): $(TOP_SYNTH_DIR)/inputs.stamp $(SYNTH_LIBS)
	rm -rf $(@D)/stages
	@echo "synthesis of pte_top, log in $(@D)/synth.log"
	@$(SYNTH) tools/synth.tcl top pte_top out $(@D) sdc $(TOP_SDC) \
	  libs "$(SYNTH_LIBS)" macros "$(SYNTH_MACRO_LIBS)" blackbox pte_lane resets "rst_n axi_rst_n" \
	  threads $(SYNTH_THREADS) sources "$(TOP_RTL)" > $(@D)/synth.log 2>&1 || { tail -20 $(@D)/synth.log; exit 1; }
	@cat $(@D)/counts.txt

# equivalence of a netlist with the RTL
# the proof runs in the real folder behind the build link, with its inputs one folder below, because the
# checker refuses both a path through a link and inputs in its working folder. The scan outputs are taken
# off both designs, since the stitched chains drive them and the RTL ties them low. Where the reference has
# an x (a read past the end of an array), the netlist may hold any value there.
EQUIV_BUILD := $(BUILD)/eqcheck
EQUIV_DIR = $(realpath $(BUILD))/eqcheck
TOP_PLACED_NETLIST ?= $(TOP_DIR)/3_place.v

# lane proofs
$(BUILD)/eqcheck/lane_%: EQUIV_TOP = pte_lane
$(BUILD)/eqcheck/lane_%: EQUIV_RTL = $(LANE_RTL)
$(BUILD)/eqcheck/lane_%: EQUIV_SYNTH_DIR = $(LANE_SYNTH_DIR)
$(BUILD)/eqcheck/lane_%: EQUIV_REF_OPTIONS = --remove-port scan_out
$(BUILD)/eqcheck/lane_%: EQUIV_DROP = scan_out
$(BUILD)/eqcheck/lane_%: EQUIV_CLOCKS = clk
$(BUILD)/eqcheck/lane_%: EQUIV_CONSTANTS = scan_en=0
$(BUILD)/eqcheck/lane_%: EQUIV_CONTROL_RULE = on

# top proofs
# The lanes are boxes compared at their pins, so scan_out[67:4] stay. Only the top's own chains, scan_out[3:0],
# come off, and since the reference command removes only whole ports, the helper cuts them from the reference
# and from the synthesis stages, which the checker would otherwise drop as hints. With two clocks the control
# rule is off, so glitches and clock crossings go unchecked.
$(BUILD)/eqcheck/top_%: EQUIV_TOP = pte_top
$(BUILD)/eqcheck/top_%: EQUIV_RTL = $(TOP_RTL)
$(BUILD)/eqcheck/top_%: EQUIV_SYNTH_DIR = $(TOP_SYNTH_DIR)
$(BUILD)/eqcheck/top_%: EQUIV_REF_OPTIONS = --blackbox pte_lane
$(BUILD)/eqcheck/top_%: EQUIV_REF_DROP = scan_out[3:0]
$(BUILD)/eqcheck/top_%: EQUIV_DROP = scan_out[3:0]
$(BUILD)/eqcheck/top_%: EQUIV_CLOCKS = clk axi_clk
$(BUILD)/eqcheck/top_%: EQUIV_CONSTANTS = scan_en=0 test_mode=0
$(BUILD)/eqcheck/top_%: EQUIV_CONTROL_RULE = off

EQUIV_COMMON := tools/eqcheck.job tests/equivalence/drop_outputs.py

$(BUILD)/eqcheck/%/inputs.stamp: STAMP_TEXT = $(shell $(EQUIV) --version) $(EQUIV_WALL_S) $(EQUIV_TOP) \
  $(EQUIV_REF_OPTIONS) $(EQUIV_REF_DROP) $(EQUIV_DROP) $(EQUIV_CLOCKS) $(EQUIV_CONSTANTS) $(EQUIV_CONTROL_RULE)
$(BUILD)/eqcheck/lane_synth/inputs.stamp: $(LANE_SYNTH_NETLIST) $(LANE_RTL) $(EQUIV_COMMON) FORCE
	$(content_stamp)
$(BUILD)/eqcheck/lane_placed/inputs.stamp: $$(LANE_PLACED_NETLIST) $(LANE_SYNTH_NETLIST) $(LANE_RTL) $(EQUIV_COMMON) FORCE
	$(content_stamp)
$(BUILD)/eqcheck/top_synth/inputs.stamp: $(TOP_SYNTH_NETLIST) $(TOP_RTL) $(EQUIV_COMMON) FORCE
	$(content_stamp)
$(BUILD)/eqcheck/top_placed/inputs.stamp: $$(TOP_PLACED_NETLIST) $(TOP_SYNTH_NETLIST) $(TOP_RTL) $(EQUIV_COMMON) FORCE
	$(content_stamp)

$(BUILD)/eqcheck/lane_synth/verdict: EQUIV_NETLIST = $(LANE_SYNTH_NETLIST)
$(BUILD)/eqcheck/lane_placed/verdict: EQUIV_NETLIST = $(LANE_PLACED_NETLIST)
$(BUILD)/eqcheck/top_synth/verdict: EQUIV_NETLIST = $(TOP_SYNTH_NETLIST)
$(BUILD)/eqcheck/top_placed/verdict: EQUIV_NETLIST = $(TOP_PLACED_NETLIST)

$(BUILD)/eqcheck/%/verdict: $(BUILD)/eqcheck/%/inputs.stamp $(SYNTH_LIBS)
	rm -rf $(EQUIV_DIR)/$*/in $@
	mkdir -p $(EQUIV_DIR)/$*/in
	cp -r $(EQUIV_SYNTH_DIR)/stages $(EQUIV_DIR)/$*/in/stages
	@echo "reference of $(EQUIV_TOP)"
	@$(SYNTH) ref --top $(EQUIV_TOP) $(addprefix --lib ,$(SYNTH_LIBS) $(SYNTH_MACRO_LIBS)) $(EQUIV_REF_OPTIONS) \
	  -o $(EQUIV_DIR)/$*/in/ref.v --findings $(EQUIV_DIR)/$*/in/findings.txt $(EQUIV_RTL)
	$(if $(EQUIV_REF_DROP),for file in $(EQUIV_DIR)/$*/in/ref.v $(EQUIV_DIR)/$*/in/stages/*.v; do \
	  python3 tests/equivalence/drop_outputs.py $(foreach port,$(EQUIV_REF_DROP),'$(port)') < $$file > $$file.part && \
	  mv $$file.part $$file || exit 1; done)
	python3 tests/equivalence/drop_outputs.py $(foreach port,$(EQUIV_DROP),'$(port)') < $(EQUIV_NETLIST) > $(EQUIV_DIR)/$*/in/net.v
	@golden_x=free; grep -q '^x ' $(EQUIV_DIR)/$*/in/findings.txt && golden_x=dont_care; \
	sed -e 's|@TOP@|$(EQUIV_TOP)|g' -e "s|@GOLDEN_X@|$$golden_x|" -e 's|@WALL@|$(EQUIV_WALL_S)|' -e 's|@THREADS@|$(EQUIV_THREADS)|' \
	  -e "s|@CLOCKS@|$(subst $(space),$(comma) ,$(foreach clock,$(EQUIV_CLOCKS),'$(clock)'))|" \
	  -e "s|@CONSTANTS@|$(subst =,: ,$(subst $(space),$(comma) ,$(strip $(EQUIV_CONSTANTS))))|" \
	  -e 's|@CONTROL_RULE@|$(EQUIV_CONTROL_RULE)|' \
	  -e "s|@LIBS@|$(subst $(space),$(comma) ,$(foreach lib,$(realpath $(SYNTH_LIBS) $(SYNTH_MACRO_LIBS)),'$(lib)'))|" \
	  tools/eqcheck.job > $(EQUIV_DIR)/$*/job.yaml
	@echo "equivalence of $(EQUIV_NETLIST), log in $(EQUIV_DIR)/$*/equivalence.log"
	@start=$$(date +%s); cd $(EQUIV_DIR)/$* && $(EQUIV) --config job.yaml > equivalence.log 2>&1; status=$$?; \
	  tail -3 equivalence.log; echo "equivalence of $(EQUIV_TOP): $$(( $$(date +%s) - start )) s, exit $$status"; \
	  test $$status -eq 0
	@grep -h 'Verdict' $(EQUIV_DIR)/$*/equivalence.log > $@

# four-state run of the top from reset
# the cell models' timing blocks are left out, since the bench checks values and not delays
FOURSTATE_SEED ?= 1

fourstate-sim:
	SIM_COMMAND="$(SIM) sim --top fourstate_tb --seed $(FOURSTATE_SEED) --threads 2 --build-threads 2 \
	  --timescale 1ns/1ps -nospecify" OUT=$(BUILD)/fourstate tests/fourstate/run.sh

# scan shift of the lane alone, and of the top with its eight lanes
# the cell models' timing blocks are left out, since the bench checks values and not delays
SCAN_SIM_THREADS ?= 4
SCAN_TOP_SIM = $(SIM) sim --top scan_top_tb --threads $(SCAN_SIM_THREADS) --build-threads $(SCAN_SIM_THREADS) \
  --timescale 1ns/1ps -nospecify
SCAN_LANE_SIM = $(SIM) sim --top scan_tb --threads $(SCAN_SIM_THREADS) --build-threads $(SCAN_SIM_THREADS) \
  --timescale 1ns/1ps -nospecify

# the layout tool's repair on extracted routes, run by each level's final stage
# The path is relative to the repository, because the stages' content stamps list it, and an
# absolute one made a copy of the tree elsewhere rerun the final stages.
export ROUTE_REPAIR_HOOK := tools/route_repair.tcl
