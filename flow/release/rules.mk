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

# Release 1.2, the last release without spares, is built from its commit in a folder of its own, and
# each later level is held to its outline, pins, macros, lane placements, power grid and feed points.
RELEASE_1200_COMMIT := 43b3de3
RELEASE_1200_DIR ?= $(BUILD)/release_1200
RELEASE_1200_BUILD ?= $(RELEASE_1200_DIR)/src/build
.PHONY: release-1200 frozen-1200

release-1200:
	rm -rf $(RELEASE_1200_DIR)/src
	mkdir -p $(RELEASE_1200_DIR)/src
	git archive $(RELEASE_1200_COMMIT) | tar -x -C $(RELEASE_1200_DIR)/src
	$(MAKE) -C $(RELEASE_1200_DIR)/src -j $(SIGNOFF_BUILD_JOBS) final-lane views-lane final-top revb

# a missing layout of either release fails the comparison
frozen-1200:
	@status=0; \
	for level in lane top lane_b top_b; do \
	  name=$${level%_b}; \
	  python3 flow/release/same_sections.py --a $(RELEASE_1200_BUILD)/$$level/6_final.def --b $(BUILD)/$$level/6_final.def \
	    --level $$level || status=1; \
	  python3 flow/eco/frozen_geometry.py --a $(RELEASE_1200_BUILD)/$$level/6_final.def --b $(BUILD)/$$level/6_final.def \
	    --level $$level || status=1; \
	done; exit $$status
