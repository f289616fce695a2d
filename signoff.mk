# Whole sign-off

# Every level of revision A0 is rebuilt to GDS, the partitions first, and the
# sign-off command runs on each in turn. Revision B1 is then made by ECO on each A0
# layout, the partitions first and the top on the parasitics of its own A0 run, and
# signed off the same way. The project's own checks of both revisions follow. After
# A0's build, a failure of one step does not stop the others, and any failure fails
# the target. The layout checks measure each level on the SPEF files of its sign-off
# run, the wires on which the sign-off judged it. Each configuration is run with --release: every check, nothing open, and
# the figures compared with runs/signoff.csv. A level's first figures are recorded in
# a run of its own (signoff run ... --record) and committed, since a release run
# cannot record.
# Speed grade C0 has a target of its own, signoff-c0, which builds it from its own
# settings, the partitions with their views first, and signs it off level by level
# with the same own checks. Its signed-off layouts are older than the RTL's lane
# enable and timeout log rules, and it does not build from the current files, so it
# is not part of this target.
# The top's drc check took 3,822 s of the A0 top's 64-minute whole run on 8 threads
# (run 23), so the whole runs take 12 of the machine's 15 cores.
SIGNOFF_RUN_THREADS := 12
OWN_CHECKS_PER_LEVEL := layout-check scan-shift pin-order-check
OWN_CHECKS := flat-timing reset-x
B1_CHECKS_PER_LEVEL := eco-check layout-check-b1
B1_CHECKS := flat-timing-b1
C0_GRADE := c0

.PHONY: signoff
signoff:
	@for level in $(PARTITIONS); do \
	  $(CLEAN_ENV) $(MAKE) --no-print-directory LEVEL=$$level final views || exit 1; \
	done
	@$(CLEAN_ENV) $(MAKE) --no-print-directory LEVEL=rbs_top final
	@mkdir -p $(SIGNOFF_OUT); \
	status=0; \
	for level in $(LEVELS); do \
	  echo "signoff: whole run of $$level"; \
	  signoff run signoff/$$level.toml --release -j $(SIGNOFF_RUN_THREADS) --out $(SIGNOFF_OUT)/$$level || status=1; \
	done; \
	for level in $(PARTITIONS); do \
	  $(CLEAN_ENV) $(MAKE) --no-print-directory LEVEL=$$level eco eco-views || status=1; \
	done; \
	$(CLEAN_ENV) $(MAKE) --no-print-directory LEVEL=rbs_top eco ECO_PARASITICS=$(SIGNOFF_OUT)/rbs_top/parasitics || status=1; \
	for level in $(LEVELS); do \
	  echo "signoff: whole run of $${level}_b1"; \
	  signoff run signoff/$${level}_b1.toml --release -j $(SIGNOFF_RUN_THREADS) --out $(SIGNOFF_OUT)/$${level}_b1 || status=1; \
	done; \
	for level in $(LEVELS); do \
	  for check in $(OWN_CHECKS_PER_LEVEL) $(B1_CHECKS_PER_LEVEL); do \
	    $(CLEAN_ENV) $(MAKE) --no-print-directory LEVEL=$$level $$check \
	      LAYOUT_SPEF=$(SIGNOFF_OUT)/$$level/parasitics/%.spef \
	      B1_LAYOUT_SPEF=$(SIGNOFF_OUT)/$${level}_b1/parasitics/%.spef || status=1; \
	  done; \
	done; \
	for check in $(OWN_CHECKS) $(B1_CHECKS); do \
	  $(CLEAN_ENV) $(MAKE) --no-print-directory $$check || status=1; \
	done; \
	if [ $$status -eq 0 ]; then echo "signoff: every level of A0 and B1 and every own check passed"; \
	else echo "signoff: some runs or checks failed, see above" >&2; fi; \
	exit $$status

.PHONY: signoff-c0
signoff-c0:
	@for level in $(PARTITIONS); do \
	  $(CLEAN_ENV) $(MAKE) --no-print-directory LEVEL=$$level GRADE=$(C0_GRADE) final views || exit 1; \
	done
	@$(CLEAN_ENV) $(MAKE) --no-print-directory LEVEL=rbs_top GRADE=$(C0_GRADE) final
	@mkdir -p $(SIGNOFF_OUT); \
	status=0; \
	for level in $(LEVELS); do \
	  echo "signoff: whole run of $${level}_$(C0_GRADE)"; \
	  signoff run signoff/$${level}_$(C0_GRADE).toml --release -j $(SIGNOFF_RUN_THREADS) \
	    --out $(SIGNOFF_OUT)/$${level}_$(C0_GRADE) || status=1; \
	done; \
	for level in $(LEVELS); do \
	  for check in $(OWN_CHECKS_PER_LEVEL); do \
	    $(CLEAN_ENV) $(MAKE) --no-print-directory LEVEL=$$level GRADE=$(C0_GRADE) $$check \
	      LAYOUT_SPEF=$(SIGNOFF_OUT)/$${level}_$(C0_GRADE)/parasitics/%.spef || status=1; \
	  done; \
	done; \
	for check in $(OWN_CHECKS); do \
	  $(CLEAN_ENV) $(MAKE) --no-print-directory GRADE=$(C0_GRADE) $$check || status=1; \
	done; \
	if [ $$status -eq 0 ]; then echo "signoff: every level of $(C0_GRADE) and every own check passed"; \
	else echo "signoff: some runs or checks of $(C0_GRADE) failed, see above" >&2; fi; \
	exit $$status
