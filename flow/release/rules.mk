# release checks
# Sign-off's drc alone on each level of revision B's layout, under further draws of the windows it
# checks (--seed), each run in a folder of its own; drc-windows then sums up, for each level, the
# windows that B's sign-off run and these runs checked in all and the markers they found.
DRC_SEEDS ?= 101 102 103 104
DRC_SEED_JOBS ?= 2
DRC_SEED_DIR ?= $(BUILD)/signoff/drc_seeds
# the configurations are pte_LEVEL$(DRC_SUFFIX), revision B's by default
DRC_SUFFIX ?= _b
DRC_NEEDS ?= revb-constraints
DRC_SEED_RUNS := $(foreach level,lane top,$(foreach seed,$(DRC_SEEDS),drc-seed-$(level)-$(seed)))

.PHONY: drc-seeds drc-windows test-drc-windows $(DRC_SEED_RUNS)

$(DRC_SEED_RUNS): drc-seed-%: $(DRC_NEEDS)
	signoff run signoff/pte_$(word 1,$(subst -, ,$*))$(DRC_SUFFIX).toml --only drc --seed $(word 2,$(subst -, ,$*)) \
	  --out $(DRC_SEED_DIR)/pte_$(word 1,$(subst -, ,$*))$(DRC_SUFFIX).seed$(word 2,$(subst -, ,$*)) -j $(DRC_SEED_JOBS) \
	  > $(DRC_SEED_DIR)/$*.log 2>&1 || { tail -5 $(DRC_SEED_DIR)/$*.log; exit 1; }
	@tail -1 $(DRC_SEED_DIR)/$*.log

$(DRC_SEED_RUNS): | $(DRC_SEED_DIR)
$(DRC_SEED_DIR):
	mkdir -p $@

# make -j 8 drc-seeds runs the eight side by side
drc-seeds: $(DRC_SEED_RUNS)

drc-windows:
	@status=0; for level in lane top; do \
	  python3 flow/release/drc_windows.py --name pte_$${level}$(DRC_SUFFIX) $(BUILD)/signoff/pte_$${level}$(DRC_SUFFIX) \
	    $(foreach seed,$(DRC_SEEDS),$(DRC_SEED_DIR)/pte_$${level}$(DRC_SUFFIX).seed$(seed)) || status=1; \
	done; exit $$status

# the summary on a sign-off run folder and on damaged copies of it
DRC_TEST_RUN ?= $(BUILD)/signoff/pte_lane_b
test-drc-windows:
	python3 tests/release/drc_windows_test.py --run $(DRC_TEST_RUN) --work $(BUILD)/release/tests/drc_windows
