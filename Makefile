# BIRR-PBM build: RTL checks, protocol models, the flow for both levels, sign-off

SHELL := /bin/bash
THREADS ?= 8
SIGNOFF_JOBS ?= $(THREADS)
export TMPDIR := /tmp

.PHONY: ci test-model bench early check-floorplan signoff views

include flow/flow.mk
include model/model.mk

# quick checks for every landing
ci: test-model bench bank-place early check-floorplan

test-model:
	python3 -m pytest -q tests

bench:
	signoff run signoff/pbm_bank.toml --only lock,design,bench,mutants --out build/signoff/ci_bank -j $(SIGNOFF_JOBS)
	signoff run signoff/pbm_top.toml --only lock,design,bench,mutants --out build/signoff/ci_top -j $(SIGNOFF_JOBS)

early: bank-place top-synth
	signoff run signoff/pbm_bank.toml --early build/bank/3_place.odb -j $(SIGNOFF_JOBS)
	signoff run signoff/pbm_top.toml --early build/top/1_synth.v -j $(SIGNOFF_JOBS)

check-floorplan: bank-place
	python3 flow/check_floorplan.py bank build/bank
