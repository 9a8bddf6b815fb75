# hand-off views
# The layout files are taken as they stand and never rebuilt from here, because the flow's own targets
# would redo a stage whose inputs changed. The inputs are checked in each recipe instead, and a missing
# one fails the target.
HANDOFF_DIR ?= $(BUILD)/handoff
HANDOFF_WORK ?= $(BUILD)/handoff_work
HANDOFF_THREADS ?= 4
HANDOFF_REVISIONS ?= A B
HANDOFF_A_LANE ?= $(BUILD)/lane
HANDOFF_A_TOP ?= $(BUILD)/top
HANDOFF_A_SDC_DIR ?= constraints
HANDOFF_B_LANE ?= $(BUILD)/lane_b
HANDOFF_B_TOP ?= $(BUILD)/top_b
HANDOFF_B_SDC_DIR ?= $(BUILD)/eco/constraints
# the 1.1 GHz grade, whose constraints carry the grade in their names
HANDOFF_1100_LANE ?= $(BUILD)/lane_1100
HANDOFF_1100_TOP ?= $(BUILD)/top_1100/slew
HANDOFF_1100_SDC_DIR ?= constraints
HANDOFF_1100_SDC_TAG := _1100
HANDOFF_KNOWN := A B 1100
HANDOFF_MODES := func shift
HANDOFF_VIEWS := slow typical fast
handoff_corner_slow := SS
handoff_corner_typical := TT
handoff_corner_fast := FF

.PHONY: handoff test-handoff

# $(call handoff_files,DIR,REVISIONS) lists every file that the hand-off holds
handoff_level_files = $(addprefix $(1)/,$(2).gds $(2).lef $(foreach view,$(HANDOFF_VIEWS),$(2)_$(view).lib) \
  $(2).v $(2).spef $(foreach mode,$(HANDOFF_MODES),$(2)_$(mode).sdc))
handoff_files = $(foreach revision,$(2),$(call handoff_level_files,$(1)/$(revision)/lane,pte_lane) \
  $(call handoff_level_files,$(1)/$(revision)/top,pte_top))

# $(call handoff_need,WHAT,FILES) fails naming every file that is missing or empty
handoff_need = missing=""; \
  for file in $(2); do test -s $$file || missing="$$missing $$file"; done; \
  if [ -n "$$missing" ]; then echo "$(1): missing or empty:$$missing"; exit 1; fi;

# $(call handoff_after,SOURCE,FILES) fails naming every file older than the file it is made from, as the
# flow's GDS rules judge it
handoff_after = stale=""; \
  for file in $(2); do if [ $(1) -nt $$file ]; then stale="$$stale $$file"; fi; done; \
  if [ -n "$$stale" ]; then echo "older than $(1):$$stale"; exit 1; fi;

# $(call handoff_check_sdc,FILE) fails unless the file stands alone, with no source line and no path under /opt
handoff_check_sdc = test -s $(1) || { echo "$(1) is missing or empty"; exit 1; }; \
  grep -nE '^[[:space:]]*source([[:space:]]|$$)|/opt/' $(1); status=$$?; \
  if [ $$status -eq 0 ]; then echo "$(1): refers to files outside the hand-off"; exit 1; fi; \
  if [ $$status -ne 1 ]; then echo "$(1) could not be read"; exit 1; fi; \
  echo "constraints check: $(1) stands alone";

# $(call handoff_manifest,DIR,REVISIONS) fails unless DIR holds exactly the hand-off's files, and then
# lists them with their sha256
handoff_manifest = $(call handoff_need,hand-off,$(call handoff_files,$(1),$(2))) \
  extra=""; for file in $$(cd $(1) && find . -type f ! -name 'MANIFEST.sha256*' | sed 's|^\./||'); do \
    case " $(patsubst $(1)/%,%,$(call handoff_files,$(1),$(2))) " in *" $$file "*) ;; *) extra="$$extra $$file" ;; esac; \
  done; \
  if [ -n "$$extra" ]; then echo "$(1) holds files outside the hand-off:$$extra"; exit 1; fi; \
  (cd $(1) && find . -type f ! -name 'MANIFEST.sha256*' | sed 's|^\./||' | LC_ALL=C sort | xargs sha256sum) \
    > $(1)/MANIFEST.sha256.part || exit 1; \
  mv $(1)/MANIFEST.sha256.part $(1)/MANIFEST.sha256; \
  echo "manifest: $$(wc -l < $(1)/MANIFEST.sha256) files of revisions $(2) in $(1)/MANIFEST.sha256";

# $(call handoff_session,LOG,SCRIPT,SETTINGS) runs one layout session and fails the recipe with it
handoff_session = mkdir -p $(HANDOFF_WORK)/logs; \
  $(3) $(PNR) -exit -no_init -threads $(HANDOFF_THREADS) flow/handoff/$(2).tcl > $(HANDOFF_WORK)/logs/$(1).log 2>&1; \
  status=$$?; grep -E '^(view|constraints of) ' $(HANDOFF_WORK)/logs/$(1).log; \
  if [ $$status -ne 0 ]; then tail -20 $(HANDOFF_WORK)/logs/$(1).log; echo "$(1): exit $$status"; exit 1; fi;

handoff:
	@test -n "$(strip $(HANDOFF_REVISIONS))" || { echo "HANDOFF_REVISIONS names no revision"; exit 1; }
	@test -z "$(filter-out $(HANDOFF_KNOWN),$(HANDOFF_REVISIONS))" || \
	  { echo "unknown revisions in HANDOFF_REVISIONS: $(filter-out $(HANDOFF_KNOWN),$(HANDOFF_REVISIONS))"; exit 1; }
	rm -rf $(HANDOFF_DIR) $(HANDOFF_WORK)
	@for revision in $(HANDOFF_REVISIONS); do \
	  $(MAKE) --no-print-directory handoff-lane-$$revision handoff-top-$$revision || exit 1; \
	done
	@$(call handoff_manifest,$(HANDOFF_DIR),$(HANDOFF_REVISIONS))

# lane
# the GDS, abstract and timing views are the flow's own, and the constraints are written out per mode
handoff-lane-%:
	@echo "hand-off of pte_lane, revision $*, from $(HANDOFF_$*_LANE)"
	@$(call handoff_need,revision $* lane,$(addprefix $(HANDOFF_$*_LANE)/,6_final.def 6_final.v 6_final.spef final.gds \
	  pte_lane.lef $(foreach view,$(HANDOFF_VIEWS),pte_lane_$(view).lib)) \
	  $(foreach mode,$(HANDOFF_MODES),$(HANDOFF_$*_SDC_DIR)/pte_lane$(HANDOFF_$*_SDC_TAG)_$(mode).sdc))
	@$(call handoff_after,$(HANDOFF_$*_LANE)/6_final.def,$(HANDOFF_$*_LANE)/final.gds)
	rm -rf $(HANDOFF_DIR)/$*/lane
	mkdir -p $(HANDOFF_DIR)/$*/lane
	cp $(HANDOFF_$*_LANE)/final.gds $(HANDOFF_DIR)/$*/lane/pte_lane.gds
	cp $(addprefix $(HANDOFF_$*_LANE)/,pte_lane.lef $(foreach view,$(HANDOFF_VIEWS),pte_lane_$(view).lib)) \
	  $(HANDOFF_DIR)/$*/lane/
	cp $(HANDOFF_$*_LANE)/6_final.v $(HANDOFF_DIR)/$*/lane/pte_lane.v
	cp $(HANDOFF_$*_LANE)/6_final.spef $(HANDOFF_DIR)/$*/lane/pte_lane.spef
	@$(foreach mode,$(HANDOFF_MODES), \
	  $(call handoff_session,$*_lane_$(mode),constraints,PLATFORM_DIR=$(PLATFORM_DIR) FLOW_BUILD=$(HANDOFF_$*_LANE) \
	    HANDOFF_LEVEL=lane HANDOFF_NETLIST=$(HANDOFF_$*_LANE)/6_final.v HANDOFF_SPEF=$(HANDOFF_$*_LANE)/6_final.spef \
	    HANDOFF_SDC=$(HANDOFF_$*_SDC_DIR)/pte_lane$(HANDOFF_$*_SDC_TAG)_$(mode).sdc HANDOFF_OUT=$(HANDOFF_DIR)/$*/lane/pte_lane_$(mode).sdc) \
	  $(call handoff_check_sdc,$(HANDOFF_DIR)/$*/lane/pte_lane_$(mode).sdc))

# top
# The top's GDS already holds the lane's, and its views are written here, one corner a session, with
# the lanes' views of the same corner and revision.
handoff_top_env = PLATFORM_DIR=$(PLATFORM_DIR) FLOW_BUILD=$(HANDOFF_$(1)_TOP) LANE_LEF=$(HANDOFF_$(1)_LANE)/pte_lane.lef \
  LANE_SLOW_LIB=$(HANDOFF_$(1)_LANE)/pte_lane_slow.lib LANE_FAST_LIB=$(HANDOFF_$(1)_LANE)/pte_lane_fast.lib

handoff-top-%:
	@echo "hand-off of pte_top, revision $*, from $(HANDOFF_$*_TOP) with the lane of $(HANDOFF_$*_LANE)"
	@$(call handoff_need,revision $* top,$(addprefix $(HANDOFF_$*_TOP)/,6_final.odb 6_final.def 6_final.v 6_final.spef \
	  final.gds) \
	  $(addprefix $(HANDOFF_$*_LANE)/,final.gds pte_lane.lef $(foreach view,$(HANDOFF_VIEWS),pte_lane_$(view).lib)) \
	  $(foreach mode,$(HANDOFF_MODES),$(HANDOFF_$*_SDC_DIR)/pte_top$(HANDOFF_$*_SDC_TAG)_$(mode).sdc))
	@$(call handoff_after,$(HANDOFF_$*_TOP)/6_final.def,$(HANDOFF_$*_TOP)/final.gds)
	@$(call handoff_after,$(HANDOFF_$*_LANE)/final.gds,$(HANDOFF_$*_TOP)/final.gds)
	rm -rf $(HANDOFF_DIR)/$*/top $(HANDOFF_WORK)/$*/top
	mkdir -p $(HANDOFF_DIR)/$*/top
	cp $(HANDOFF_$*_TOP)/final.gds $(HANDOFF_DIR)/$*/top/pte_top.gds
	cp $(HANDOFF_$*_TOP)/6_final.v $(HANDOFF_DIR)/$*/top/pte_top.v
	cp $(HANDOFF_$*_TOP)/6_final.spef $(HANDOFF_DIR)/$*/top/pte_top.spef
	@$(call handoff_session,$*_top_abstract,abstract,$(call handoff_top_env,$*) \
	  HANDOFF_OUT=$(HANDOFF_DIR)/$*/top/pte_top.lef) \
	$(call handoff_need,revision $* top abstract,$(HANDOFF_DIR)/$*/top/pte_top.lef) \
	echo "abstract: $(HANDOFF_DIR)/$*/top/pte_top.lef"
	@$(foreach view,$(HANDOFF_VIEWS), \
	  $(call handoff_session,$*_top_$(view),views,$(call handoff_top_env,$*) VIEW_CORNER=$(handoff_corner_$(view)) \
	    LANE_VIEW_LIB=$(HANDOFF_$*_LANE)/pte_lane_$(view).lib HANDOFF_SDC=$(HANDOFF_$*_SDC_DIR)/pte_top$(HANDOFF_$*_SDC_TAG)_func.sdc \
	    HANDOFF_OUT=$(HANDOFF_DIR)/$*/top HANDOFF_WORK=$(HANDOFF_WORK)/$*/top) \
	  $(call handoff_need,revision $* top view,$(HANDOFF_DIR)/$*/top/pte_top_$(view).lib))
	@$(foreach mode,$(HANDOFF_MODES), \
	  $(call handoff_session,$*_top_$(mode),constraints,$(call handoff_top_env,$*) HANDOFF_LEVEL=top \
	    HANDOFF_NETLIST=$(HANDOFF_$*_TOP)/6_final.v HANDOFF_SPEF=$(HANDOFF_$*_TOP)/6_final.spef \
	    HANDOFF_SDC=$(HANDOFF_$*_SDC_DIR)/pte_top$(HANDOFF_$*_SDC_TAG)_$(mode).sdc HANDOFF_OUT=$(HANDOFF_DIR)/$*/top/pte_top_$(mode).sdc) \
	  $(call handoff_check_sdc,$(HANDOFF_DIR)/$*/top/pte_top_$(mode).sdc))

# the checks on bad inputs, each of which must fail, and on good ones, which must pass
HANDOFF_TEST := $(HANDOFF_WORK)/test

# $(call handoff_expect,NAME,pass|fail,COMMANDS) runs the commands in a shell of their own
handoff_expect = if ( $(3) ) > $(HANDOFF_TEST)/$(1).out 2>&1; then result=pass; else result=fail; fi; \
  if [ $$result = $(2) ]; then echo "ok $(1): $$(grep -v "^make" $(HANDOFF_TEST)/$(1).out | tail -n 1)"; \
  else echo "FAIL $(1): expected to $(2)"; cat $(HANDOFF_TEST)/$(1).out; failed=$$((failed + 1)); fi;

test-handoff:
	@rm -rf $(HANDOFF_TEST)
	@mkdir -p $(HANDOFF_TEST)/empty $(HANDOFF_TEST)/out
	@cp $(HANDOFF_A_SDC_DIR)/pte_top_func.sdc $(HANDOFF_TEST)/unresolved.sdc
	@printf 'create_clock -name clk -period 1000 [get_ports {clk}]\nsource helpers.tcl\n' > $(HANDOFF_TEST)/sourced.sdc
	@printf 'create_clock -name clk -period 1000 [get_ports {clk}]\nset_load -pin_load 10 [get_ports {done}]\n' \
	  > $(HANDOFF_TEST)/plain.sdc
	@sed 's|^create_clock|read_sdc /opt/signoff/clocks.sdc\n&|' $(HANDOFF_TEST)/plain.sdc > $(HANDOFF_TEST)/opt_path.sdc
	@for file in $(call handoff_files,$(HANDOFF_TEST)/out,A); do mkdir -p $$(dirname $$file); echo x > $$file; done
	@cp -r $(HANDOFF_TEST)/out $(HANDOFF_TEST)/broken
	@cp -r $(HANDOFF_TEST)/out $(HANDOFF_TEST)/extra
	@echo x > $(HANDOFF_TEST)/extra/A/top/6_final.def
	@rm $(HANDOFF_TEST)/broken/A/top/pte_top_shift.sdc
	@: > $(HANDOFF_TEST)/broken/A/lane/pte_lane_typical.lib
	@touch -d '2000-01-01' $(HANDOFF_TEST)/out/A/lane/pte_lane.gds
	@failed=0; \
	$(call handoff_expect,sdc_unresolved,fail,$(call handoff_check_sdc,$(HANDOFF_TEST)/unresolved.sdc)) \
	$(call handoff_expect,sdc_source,fail,$(call handoff_check_sdc,$(HANDOFF_TEST)/sourced.sdc)) \
	$(call handoff_expect,sdc_opt_path,fail,$(call handoff_check_sdc,$(HANDOFF_TEST)/opt_path.sdc)) \
	$(call handoff_expect,sdc_missing,fail,$(call handoff_check_sdc,$(HANDOFF_TEST)/absent.sdc)) \
	$(call handoff_expect,sdc_plain,pass,$(call handoff_check_sdc,$(HANDOFF_TEST)/plain.sdc)) \
	$(call handoff_expect,files_broken,fail,$(call handoff_need,hand-off,$(call handoff_files,$(HANDOFF_TEST)/broken,A))) \
	$(call handoff_expect,files_complete,pass,$(call handoff_manifest,$(HANDOFF_TEST)/out,A)) \
	$(call handoff_expect,files_extra,fail,$(call handoff_manifest,$(HANDOFF_TEST)/extra,A)) \
	$(call handoff_expect,files_revision,fail,$(call handoff_manifest,$(HANDOFF_TEST)/out,A B)) \
	$(call handoff_expect,stale_gds,fail,$(call handoff_after,$(HANDOFF_TEST)/out/A/lane/pte_lane.v,$(HANDOFF_TEST)/out/A/lane/pte_lane.gds)) \
	$(call handoff_expect,lane_inputs,fail,$(MAKE) --no-print-directory handoff-lane-A HANDOFF_A_LANE=$(HANDOFF_TEST)/empty \
	  HANDOFF_DIR=$(HANDOFF_TEST)/out HANDOFF_WORK=$(HANDOFF_TEST)/work) \
	$(call handoff_expect,top_inputs,fail,$(MAKE) --no-print-directory handoff-top-B HANDOFF_B_TOP=$(HANDOFF_TEST)/empty \
	  HANDOFF_B_LANE=$(HANDOFF_TEST)/empty HANDOFF_DIR=$(HANDOFF_TEST)/out HANDOFF_WORK=$(HANDOFF_TEST)/work) \
	$(call handoff_expect,revisions,fail,$(MAKE) --no-print-directory handoff HANDOFF_REVISIONS='A C' \
	  HANDOFF_DIR=$(HANDOFF_TEST)/out HANDOFF_WORK=$(HANDOFF_TEST)/work) \
	grep -q 'pte_top_shift.sdc' $(HANDOFF_TEST)/files_broken.out && grep -q 'pte_lane_typical.lib' $(HANDOFF_TEST)/files_broken.out || \
	  { echo "FAIL files_broken: the missing and the empty file are not both named"; failed=$$((failed + 1)); }; \
	echo "hand-off checks: $$failed failed"; test $$failed -eq 0
