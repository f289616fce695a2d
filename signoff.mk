# Whole sign-off

# Every level is rebuilt to GDS, the partitions first, and the sign-off command
# runs on each in turn, then the project's own checks. A failure of one step
# does not stop the others, and any failure fails the target.
SIGNOFF_RUN_THREADS := 4
OWN_CHECKS_PER_LEVEL := layout-check scan-shift
OWN_CHECKS := flat-timing reset-x

.PHONY: signoff
signoff:
	@for level in $(PARTITIONS); do \
	  $(CLEAN_ENV) $(MAKE) --no-print-directory LEVEL=$$level final views || exit 1; \
	done
	@$(CLEAN_ENV) $(MAKE) --no-print-directory LEVEL=rbs_top final
	@status=0; \
	for level in $(LEVELS); do \
	  echo "signoff: whole run of $$level"; \
	  signoff run signoff/$$level.toml -j $(SIGNOFF_RUN_THREADS) --out $(SIGNOFF_OUT)/$$level || status=1; \
	done; \
	for level in $(LEVELS); do \
	  for check in $(OWN_CHECKS_PER_LEVEL); do \
	    $(CLEAN_ENV) $(MAKE) --no-print-directory LEVEL=$$level $$check || status=1; \
	  done; \
	done; \
	for check in $(OWN_CHECKS); do \
	  $(CLEAN_ENV) $(MAKE) --no-print-directory $$check || status=1; \
	done; \
	if [ $$status -eq 0 ]; then echo "signoff: every level and every own check passed"; \
	else echo "signoff: some runs or checks failed, see above" >&2; fi; \
	exit $$status
