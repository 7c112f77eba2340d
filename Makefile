# Carpinus-DET build

export PROJECT_ROOT := $(abspath .)
export FLOW_HOME ?= /opt/orfs/flow
export PLATFORM_DIR := $(FLOW_HOME)/platforms/asap7

# Threads of every tool run, pinned so that runs repeat exactly
THREADS ?= 6
export THREADS

OPENROAD := openroad -no_init -no_splash -exit -threads $(THREADS)

.PHONY: help ci
help:
	@echo "Targets of each level are listed in flow/<level>/rules.mk."

# Each level adds its own checks to CI_TARGETS, and ci.mk the checks on RTL and model
CI_TARGETS :=
include $(sort $(wildcard flow/*/rules.mk))
include ci.mk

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
