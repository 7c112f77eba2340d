# Carpinus-DET build

export PROJECT_ROOT := $(abspath .)
export FLOW_HOME ?= /opt/orfs/flow
export PLATFORM_DIR := $(FLOW_HOME)/platforms/asap7

# Threads of every tool run, pinned so that runs repeat exactly
THREADS ?= 8
export THREADS

OPENROAD := openroad -no_init -no_splash -exit -threads $(THREADS)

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

# Run every CI check, the partition first since the top reads its floorplan, go on past a failure, and count them
ci:
	@passed=0; failed=0; \
	for target in $(filter det_part-ci,$(CI_TARGETS)) $(filter-out det_part-ci,$(CI_TARGETS)); do \
	  echo "ci: $$target"; \
	  if $(MAKE) --no-print-directory $$target; then passed=$$((passed + 1)); \
	  else failed=$$((failed + 1)); echo "ci: $$target FAILED"; fi; \
	done; \
	echo "$$passed passed, $$failed failed"; \
	test $$failed -eq 0
