# Sign-off of both levels: every stage to GDS, the sign-off command at each level, and the project's own checks

SIGNOFF_THREADS ?= 8

# Own checks that the sign-off command leaves to the project
OWN_CHECKS := scan-shift xcheck-rtl xcheck-netlist flat-timing supply-lvs cell-report well-taps

.PHONY: signoff signoff-det_part signoff-carpinus_det signoff-own

# The partition first, since the top's levels check reads its run
signoff-det_part: build/det_part/6_final.gds det_part-views
	signoff run -j $(SIGNOFF_THREADS) --record signoff/det_part.toml

# The configuration's feed points must be those of the bumps that the power stage drew
signoff-carpinus_det: build/carpinus_det/6_final.gds det_part-views
	python3 flow/carpinus_det/check_sources.py signoff/carpinus_det.toml build/carpinus_det/power_sources.toml
	signoff run -j $(SIGNOFF_THREADS) --record signoff/carpinus_det.toml

# Run every own check, go on past a failure, and count them
signoff-own: build/carpinus_det/6_final.gds
	@passed=0; failed=0; \
	for target in $(OWN_CHECKS); do \
	  echo "signoff: $$target"; \
	  if $(MAKE) --no-print-directory $$target; then passed=$$((passed + 1)); \
	  else failed=$$((failed + 1)); echo "signoff: $$target FAILED"; fi; \
	done; \
	echo "own checks: $$passed passed, $$failed failed"; \
	test $$failed -eq 0

# Both levels and the own checks, each run whatever the one before gave; the verdict is the worst
signoff:
	@status=0; \
	for target in signoff-det_part signoff-carpinus_det signoff-own; do \
	  $(MAKE) --no-print-directory $$target || status=1; \
	done; \
	exit $$status
