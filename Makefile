# Carpinus-DET build

export PROJECT_ROOT := $(abspath .)
export FLOW_HOME ?= /opt/orfs/flow
export PLATFORM_DIR := $(FLOW_HOME)/platforms/asap7

# Threads of every tool run, pinned so that runs repeat exactly. Only make's command line sets them,
# never the environment.
THREADS = 8
export THREADS

OPENROAD = openroad -no_init -no_splash -exit -threads $(THREADS)

# Content stamps. Each stage depends on a stamp that holds the hashes of its inputs, and the stamp is
# rewritten only when one of them changes. A fresh checkout, whose files are all newer than build/,
# then redoes no stage whose inputs read the same. Settings that live in make variables are hashed too.
.PHONY: content-check
content-check:

# Each make writes its stamp in a file of its own first and renames it into place, so that two makes in
# one tree never read a half-written stamp as a change.
define write_stamp
	@mkdir -p $(@D); new=$$(mktemp $@.XXXXXX.new); \
	sha256sum $(filter-out content-check,$^) > $$new; \
	echo "$(STAMP_SETTINGS_$*)" | sha256sum | sed 's/-$$/make settings/' >> $$new; \
	if cmp -s $$new $@; then rm $$new; else chmod 644 $$new; mv $$new $@; echo "$*: inputs changed"; fi
endef

# Branches of a long run, side by side. Each branch is a make of its own, serial whatever -j the
# branches run at, with its output in a log and its status and seconds in a file beside it.
BRANCH_MAKE = MAKEFLAGS="$(filter-out -j% --jobserver%,$(MAKEFLAGS))" $(MAKE) --no-print-directory

# A branch that needs the products of one that failed is not run, so that no two makes ever build
# the same target. Arguments: folder, branch, branches whose products it needs, make arguments.
define run_branch
	@+mkdir -p $(1); \
	for need in $(3); do \
	  if [ "$$(cut -d' ' -f1 $(1)/$$need.status 2>/dev/null)" != 0 ]; then \
	    echo "$(2): not run, since $$need failed" | tee $(1)/$(2).log; echo "skipped 0" > $(1)/$(2).status; exit 0; \
	  fi; \
	done; \
	echo "$(2): started, log in $(1)/$(2).log"; begin=$$(date +%s); \
	$(BRANCH_MAKE) $(4) > $(1)/$(2).log 2>&1; status=$$?; seconds=$$(($$(date +%s) - begin)); \
	echo "$$status $$seconds" > $(1)/$(2).status; \
	if [ $$status -eq 0 ]; then echo "$(2): passed, $$seconds s"; else echo "$(2): FAILED, $$seconds s"; fi
endef

# Each branch's result, time and verdict line, the end of each failed branch's log, the count of
# the branches that count, and the wall time since $$start; fails if any branch failed or was not run.
# Arguments: label, folder, branches in order, branches that count.
define branch_summary
	passed=0; failed=0; failures=; \
	for name in $(3); do \
	  status=1; seconds=0; [ -f $(2)/$$name.status ] && read status seconds < $(2)/$$name.status; \
	  case $$status in 0) result=passed;; skipped) result="not run";; *) result=FAILED; failures="$$failures $$name";; esac; \
	  verdict=$$(grep -E '^SIGNOFF |^own checks: ' $(2)/$$name.log 2>/dev/null | tail -n 1 | sed 's/;.*//'); \
	  printf '$(1): %-24s %-7s %6s s  %s\n' $$name "$$result" $$seconds "$$verdict"; \
	  case " $(4) " in *" $$name "*) \
	    if [ "$$status" = 0 ]; then passed=$$((passed + 1)); else failed=$$((failed + 1)); fi;; esac; \
	done; \
	for name in $$failures; do \
	  echo "$(1): end of $(2)/$$name.log"; tail -n 40 $(2)/$$name.log 2>/dev/null; \
	done; \
	seconds=$$(($$(date +%s) - start)); \
	echo "$(1): $$passed passed, $$failed failed, wall time $$seconds s ($$((seconds / 3600)) h $$((seconds % 3600 / 60)) min)"; \
	test $$failed -eq 0 -a -z "$$failures"
endef

# Every result: both levels to GDS, the partition's views, the top's hand-off views and the layout pictures.
# Targets of each level are listed in flow/<level>/rules.mk.
.DEFAULT_GOAL := all
.PHONY: all ci
all: det_part-views det_part-image carpinus_det-handoff carpinus_det-image

# Each level adds its own checks to CI_TARGETS, and ci.mk the checks on RTL and model
CI_TARGETS :=
include $(sort $(wildcard flow/*/rules.mk))
include tests/rules.mk
include ci.mk
include signoff.mk

# Every CI check in the lanes that ci.mk gives, going on past a failure, with each check's time,
# a closing count and the wall time
ci:
	@+rm -rf $(CI_LOGS); start=$$(date +%s); \
	$(BRANCH_MAKE) -j $(words $(CI_BRANCHES)) ci-branches; \
	$(call branch_summary,ci,$(CI_LOGS),$(CI_STEPS),$(CI_TARGETS))
