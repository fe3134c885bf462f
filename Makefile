# BIRR-PBM build: RTL checks, protocol models, the flow for both levels, sign-off

SHELL := /bin/bash
THREADS ?= 8
SIGNOFF_JOBS ?= $(THREADS)
export TMPDIR := /tmp

.PHONY: ci test-model bench early check-floorplan signoff views

include flow/flow.mk
-include flow/cts_top.mk
-include flow/clock_doc.mk
-include checks/checks.mk
-include checks/xprop.mk
include model/model.mk

# quick checks for every landing
ci: test-model bench xprop bank-place early check-floorplan

test-model:
	python3 -m pytest -q tests

bench:
	signoff run signoff/pbm_bank.toml --only lock,design,bench,coverage,mutants --out build/signoff/ci_bank -j $(SIGNOFF_JOBS)
	signoff run signoff/pbm_top.toml --only lock,design,bench,coverage,mutants --out build/signoff/ci_top -j $(SIGNOFF_JOBS)

early: bank-place top-synth
	signoff run signoff/pbm_bank.toml --early build/bank/3_place.odb -j $(SIGNOFF_JOBS)
	signoff run signoff/pbm_top.toml --early build/top/1_synth.v -j $(SIGNOFF_JOBS)

check-floorplan: bank-place
	python3 flow/check_floorplan.py bank build/bank

# hand-off views of both levels: GDS, LEF, Liberty per corner, netlist, SPEF, SDC
views: bank-views top-views

# Full sign-off from a clean checkout: every level to GDS, the command on each level,
# then the project's own scripts. Every step runs, and the target fails if any did.
signoff:
	@status=0; \
	$(MAKE) views THREADS=$(THREADS) || status=1; \
	signoff run signoff/pbm_bank.toml -j $(SIGNOFF_JOBS) || status=1; \
	signoff run signoff/pbm_top.toml -j $(SIGNOFF_JOBS) || status=1; \
	$(MAKE) checks THREADS=$(THREADS) || status=1; \
	exit $$status
