# Landing checks

SIGNOFF_OUT := $(BUILD)/signoff
SIGNOFF_THREADS := 8

# design rules, bench and mutants of every level, and coverage from the RTL freeze on
# The top's bench runs the whole RTL, so its coverage covers every level.
.PHONY: ci-signoff
ci-signoff:
	@for level in $(LEVELS); do \
	  checks=lock,design,bench,mutants; \
	  if [ $$level = $(CI_COVERAGE_LEVEL) ]; then checks=$$checks,coverage; fi; \
	  echo "ci: sign-off $$checks of $$level"; \
	  signoff run signoff/$$level.toml --only $$checks -j $(SIGNOFF_THREADS) \
	    --out $(SIGNOFF_OUT)/ci-$$level || exit 1; \
	done
CI_COVERAGE_LEVEL := rbs_top

# the pack placed and checked like the slice, and the top synthesized
# The views that the top is placed on come from the routed partitions, which are
# left to make signoff.
.PHONY: ci-pack
ci-pack:
	@$(MAKE) --no-print-directory LEVEL=rbs_pack place flow-checks floorplan-check
	@$(MAKE) --no-print-directory LEVEL=rbs_top synth

# constraints and taps of every level before routing, on the placed partitions and the top's netlist
.PHONY: ci-early
ci-early: ci-pack
	@for level in $(PARTITIONS); do \
	  echo "ci: early sign-off of $$level on its placed DEF"; \
	  signoff run signoff/$$level.toml --early $(BUILD)/$$level/results/3_place.def -j $(SIGNOFF_THREADS) \
	    --out $(SIGNOFF_OUT)/early-$$level || exit 1; \
	done
	@echo "ci: early sign-off of rbs_top on its synthesized netlist"
	@signoff run signoff/rbs_top.toml --early $(BUILD)/rbs_top/synth.v -j $(SIGNOFF_THREADS) \
	  --out $(SIGNOFF_OUT)/early-rbs_top

# the project's own reset check, and the own checks that need no layout, each on its bad input
.PHONY: ci-own
ci-own:
	@$(MAKE) --no-print-directory reset-x reset-x-fails layout-check-fails scan-trace-fails eco-check-fails \
	  pin-order-check-fails
ci: ci-own

# the released files of A0 and B1, unchanged since release 1.0
RELEASE_LIST := $(ROOT)/release/1.0.sha256
RELEASE_CHECK = python3 $(ROOT)/scripts/release_files.py --check --list $(RELEASE_LIST)
RELEASE_BAD_DIR = $(BUILD)/release_check_fails

.PHONY: release-check release-check-fails
release-check:
	@$(RELEASE_CHECK) --root $(ROOT)

# The check must also fail on a copy of the released files with one changed and one missing.
release-check-fails:
	@rm -rf $(RELEASE_BAD_DIR)
	@mkdir -p $(RELEASE_BAD_DIR)
	@grep -v '^#' $(RELEASE_LIST) | cut -c67- | (cd $(ROOT) && xargs cp --parents -t $(RELEASE_BAD_DIR))
	@echo "// changed" >> $(RELEASE_BAD_DIR)/rtl/rbs_lane_rx.sv
	@rm $(RELEASE_BAD_DIR)/constraints/b1_hold.sdc
	@if $(RELEASE_CHECK) --root $(RELEASE_BAD_DIR) > $(RELEASE_BAD_DIR).log; then \
	  cat $(RELEASE_BAD_DIR).log; echo "release-files: passed a tree with a changed and a missing file" >&2; false; fi
	@grep -q '^release-files: FAIL 2 of [0-9]* released files are missing or changed$$' $(RELEASE_BAD_DIR).log || { \
	  cat $(RELEASE_BAD_DIR).log; echo "release-files: failed, but not on the two files" >&2; false; }
	@echo "release-files: failed on the changed copy, as it must"
ci: release-check release-check-fails
