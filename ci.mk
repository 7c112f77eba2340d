# Checks that CI runs besides each level's flow

CI_OUT := build/ci
CI_THREADS ?= 8
# CI builds no routed partition, so the top's checks on RTL take the partition's RTL as its model
CI_TOP_VARS := -D part_model=rtl/det_part.sv

.PHONY: model-check bench-det_part bench-carpinus_det mutants-det_part mutants-carpinus_det

# Reference model self-test, and the committed cases against a fresh generation
model-check:
	python3 model/carpinus.py --self-test
	python3 model/gen_cases.py --check

# Lock, design description, testbench and, since RTL freeze, coverage on the RTL, at each level
bench-det_part:
	signoff run -j $(CI_THREADS) signoff/det_part.toml --only lock,design,bench,coverage --out $(CI_OUT)/det_part_bench

bench-carpinus_det:
	signoff run -j $(CI_THREADS) signoff/carpinus_det.toml $(CI_TOP_VARS) --only lock,design,bench,coverage --out $(CI_OUT)/carpinus_det_bench

# Mutants, drawn over each level's own RTL
mutants-det_part:
	signoff run -j $(CI_THREADS) signoff/det_part.toml --only mutants --out $(CI_OUT)/det_part_mutants

mutants-carpinus_det:
	signoff run -j $(CI_THREADS) signoff/carpinus_det.toml $(CI_TOP_VARS) --only mutants --out $(CI_OUT)/carpinus_det_mutants

CI_TARGETS += model-check bench-carpinus_det bench-det_part mutants-carpinus_det mutants-det_part
