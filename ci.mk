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
ci-released: ci-own

# the files of A0 and B1 of release 1.1, unchanged
RELEASE_LIST := $(ROOT)/release/1.1.sha256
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
ci-released: release-check release-check-fails

# speed grade C0
# Its design descriptions must be those that the released ones and rtl/c0 give. The slice
# and the pack are placed and checked as the released grade's, the slice proved equal to
# C0's RTL, and every level's constraints held to C0's limits before routing. The top's
# bench, coverage and mutants run the whole C0 RTL; the partitions' benches run the same.
.PHONY: ci-c0 ci-c0-designs ci-c0-flow ci-c0-early ci-c0-signoff
ci-c0-designs:
	@python3 $(ROOT)/scripts/c0_designs.py --check

# The C0 pack's placed utilization is a listed miss (row c0-pack-floorplan-check of
# signoff/pending): while the row stands, its floorplan check must fail on that target
# alone, and once the check passes the row must go.
C0_PACK_FLOORPLAN_LOG = $(BUILD)/ci-c0-pack-floorplan-check.log

ci-c0-flow:
	@$(MAKE) --no-print-directory LEVEL=rbs_slice GRADE=c0 place flow-checks floorplan-check equivalence
	@$(MAKE) --no-print-directory LEVEL=rbs_pack GRADE=c0 place flow-checks
	@$(MAKE) --no-print-directory LEVEL=rbs_pack GRADE=c0 floorplan-check > $(C0_PACK_FLOORPLAN_LOG) 2>&1; \
	  status=$$?; cat $(C0_PACK_FLOORPLAN_LOG); \
	  if grep -q '^c0-pack-floorplan-check ' $(ROOT)/signoff/pending; then \
	    if [ $$status -eq 0 ]; then \
	      echo "ci: the C0 pack's floorplan check passes; remove its row from signoff/pending" >&2; exit 1; fi; \
	    grep -q '^floorplan check: 1 of [0-9]* targets missed$$' $(C0_PACK_FLOORPLAN_LOG) && \
	      grep -q '^floorplan check: FAIL utilization:' $(C0_PACK_FLOORPLAN_LOG) || { \
	      echo "ci: the C0 pack's floorplan check misses more than its listed utilization" >&2; exit 1; }; \
	    echo "ci: the C0 pack misses its placed utilization, a listed miss (signoff/pending)"; \
	  else \
	    test $$status -eq 0; \
	  fi
	@$(MAKE) --no-print-directory LEVEL=rbs_top GRADE=c0 synth

ci-c0-early: ci-c0-flow
	@for level in $(PARTITIONS); do \
	  echo "ci: early sign-off of $${level}_c0 on its placed DEF"; \
	  signoff run signoff/$${level}_c0.toml --early $(BUILD)/$${level}_c0/results/3_place.def -j $(SIGNOFF_THREADS) \
	    --out $(SIGNOFF_OUT)/early-$${level}_c0 || exit 1; \
	done
	@echo "ci: early sign-off of rbs_top_c0 on its synthesized netlist"
	@signoff run signoff/rbs_top_c0.toml --early $(BUILD)/rbs_top_c0/synth.v -j $(SIGNOFF_THREADS) \
	  --out $(SIGNOFF_OUT)/early-rbs_top_c0

ci-c0-signoff:
	@for level in $(PARTITIONS); do \
	  echo "ci: sign-off lock,design,bench of $${level}_c0"; \
	  signoff run signoff/$${level}_c0.toml --only lock,design,bench -j $(SIGNOFF_THREADS) \
	    --out $(SIGNOFF_OUT)/ci-$${level}_c0 || exit 1; \
	done
	@echo "ci: sign-off lock,design,bench,mutants,coverage of rbs_top_c0"
	@signoff run signoff/rbs_top_c0.toml --only lock,design,bench,mutants,coverage -j $(SIGNOFF_THREADS) \
	  --out $(SIGNOFF_OUT)/ci-rbs_top_c0

ci-c0-layout: ci-c0-designs ci-c0-early

ci-c0-checks: ci-c0-signoff
	@$(MAKE) --no-print-directory GRADE=c0 reset-x

# The released grade, C0's layout checks and C0's bench checks run side by side, each with
# a log of its own, which is printed when all three have ended.
CI_PARTS := ci-released ci-c0-layout ci-c0-checks

.PHONY: ci ci-c0-layout ci-c0-checks
ci:
	@mkdir -p $(BUILD)
	@echo "ci: $(CI_PARTS) side by side, logs in $(BUILD)/<part>.log"
	@pids=""; for part in $(CI_PARTS); do \
	  $(MAKE) --no-print-directory $$part > $(BUILD)/$$part.log 2>&1 & pids="$$pids $$!"; \
	done; \
	status=0; index=0; passed=0; failed=0; for pid in $$pids; do \
	  index=$$((index + 1)); part=$$(echo $(CI_PARTS) | cut -d ' ' -f $$index); \
	  if wait $$pid; then results="$$results ci: $$part passed;"; passed=$$((passed + 1)); \
	  else results="$$results ci: $$part FAILED;"; failed=$$((failed + 1)); status=1; fi; \
	done; \
	for part in $(CI_PARTS); do echo "== $$part"; cat $(BUILD)/$$part.log; done; \
	echo "$$results" | tr ';' '\n' | sed 's/^ //' | grep .; \
	echo "ci: $$passed passed, $$failed failed"; \
	exit $$status
