# Sign-off of both levels: every stage to GDS, the sign-off command at each level, and the project's own checks

# Threads of the partition's sign-off, which runs beside the top's flow up to its routing (8), of
# the top's, which runs beside the own checks, and of each own check
SIGNOFF_THREADS ?= 7
TOP_SIGNOFF_THREADS ?= 11
OWN_THREADS ?= 4

# Own checks that the sign-off command leaves to the project
OWN_CHECKS := scan-shift xcheck-rtl xcheck-netlist flat-timing supply-lvs cell-report well-taps upf-check handoff-check

# make signoff RELEASE=1 runs both levels' sign-off under the release bars: an item in
# signoff/pending then fails, the faults marked for release are planted too, and the main figures
# are compared with runs/signoff.csv. A release run may not write that record, so only a run
# without RELEASE=1 renews it.
SIGNOFF_FLAGS := $(if $(filter 1,$(RELEASE)),--release,--record)

.PHONY: signoff signoff-det_part signoff-carpinus_det signoff-own

signoff-det_part: build/det_part/6_final.gds det_part-views
	signoff run -j $(SIGNOFF_THREADS) $(SIGNOFF_FLAGS) signoff/det_part.toml

# The configuration's feed points must be those of the bumps that the power stage drew
signoff-carpinus_det: build/carpinus_det/6_final.gds det_part-views
	python3 flow/carpinus_det/check_sources.py signoff/carpinus_det.toml build/carpinus_det/power_sources.toml
	signoff run -j $(TOP_SIGNOFF_THREADS) $(SIGNOFF_FLAGS) signoff/carpinus_det.toml

# Run every own check, go on past a failure, and count them
signoff-own: build/carpinus_det/6_final.gds
	@passed=0; failed=0; \
	for target in $(OWN_CHECKS); do \
	  echo "signoff: $$target"; \
	  if $(MAKE) --no-print-directory $$target CHECKS_THREADS=$(OWN_THREADS) SIM_THREADS=$(OWN_THREADS) \
	    HANDOFF_SESSIONS=$(OWN_THREADS); then \
	    passed=$$((passed + 1)); \
	  else failed=$$((failed + 1)); echo "signoff: $$target FAILED"; fi; \
	done; \
	echo "own checks: $$passed passed, $$failed failed"; \
	test $$failed -eq 0

# Branches of make signoff. The partition's flow comes first, then its sign-off beside the top's
# flow, which reads its views, then the top's sign-off, whose levels check reads the partition's
# run, beside the own checks, which read both levels' final databases. Each sign-off branch runs
# whatever the other gives, and no branch rebuilds what an earlier one built.
SIGNOFF_LOGS := build/signoff_logs
SIGNOFF_STEPS := det_part-flow det_part-signoff carpinus_det-flow carpinus_det-signoff own-checks
SIGNOFF_BRANCHES := $(addprefix signoff-branch-,$(SIGNOFF_STEPS))

signoff-branch-det_part-signoff: signoff-branch-det_part-flow
signoff-branch-carpinus_det-flow: signoff-branch-det_part-flow
signoff-branch-carpinus_det-signoff: signoff-branch-carpinus_det-flow signoff-branch-det_part-signoff
signoff-branch-own-checks: signoff-branch-carpinus_det-flow

signoff-branch-det_part-signoff signoff-branch-carpinus_det-flow: private SIGNOFF_NEEDS = det_part-flow
signoff-branch-carpinus_det-signoff signoff-branch-own-checks: private SIGNOFF_NEEDS = carpinus_det-flow
signoff-branch-det_part-flow: private SIGNOFF_GOALS = det_part-views build/det_part/6_final.gds
signoff-branch-det_part-signoff: private SIGNOFF_GOALS = signoff-det_part
signoff-branch-carpinus_det-flow: private SIGNOFF_GOALS = carpinus_det-handoff carpinus_det-image det_part-image
signoff-branch-carpinus_det-signoff: private SIGNOFF_GOALS = signoff-carpinus_det
signoff-branch-own-checks: private SIGNOFF_GOALS = signoff-own

.PHONY: signoff-branches $(SIGNOFF_BRANCHES)
signoff-branches: $(SIGNOFF_BRANCHES)
$(SIGNOFF_BRANCHES): signoff-branch-%:
	$(call run_branch,$(SIGNOFF_LOGS),$*,$(SIGNOFF_NEEDS),$(SIGNOFF_GOALS))

# Both levels and the own checks, with each branch's verdict and the wall time; fails if any branch fails
signoff:
	@+rm -rf $(SIGNOFF_LOGS); start=$$(date +%s); \
	$(BRANCH_MAKE) -j 2 signoff-branches; \
	$(MAKE) --no-print-directory stage-hashes > /dev/null; echo "signoff: stage hashes in build/stage_hashes.txt"; \
	$(call branch_summary,signoff,$(SIGNOFF_LOGS),$(SIGNOFF_STEPS),$(SIGNOFF_STEPS))

# Hashes of each level's stage products in build order, so that a rebuild elsewhere can be compared
# with this one stage by stage
.PHONY: stage-hashes
stage-hashes:
	@cd build && for level in det_part carpinus_det; do \
	  ls -d $$level/1_synth.v $$level/*.odb $$level/*.spef $$level/6_final.* $$level/views/* 2>/dev/null | LC_ALL=C sort -u | xargs -r sha256sum; \
	done | tee stage_hashes.txt
