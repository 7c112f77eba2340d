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

# Each level adds its own checks to CI_TARGETS
CI_TARGETS :=
include $(sort $(wildcard flow/*/rules.mk))

ci: $(CI_TARGETS)
