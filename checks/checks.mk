# Project checks beyond signoff: make check-flat check-clock check-budgets check-cells check-scan check-scan-entry, or make checks

THREADS ?= 8
CHECKS_OUT ?= build/checks
CHECK_TIMEOUT ?= 7200
# Limit for each tool run of check-scan. The top's Verilator build takes about seven minutes.
SCAN_TIMEOUT ?= 3600
BANK_NETLIST ?= build/bank/6_final.v
TOP_NETLIST ?= build/top/6_final.v
# One extraction serves both corners, because the kit has one set of RC rules.
BANK_SPEF ?= build/bank/6_final.spef
TOP_SPEF ?= build/top/6_final.spef
FLAT := $(CHECKS_OUT)/flat
KIT_LEF := $(FLOW_HOME)/platforms/asap7/lef
CELL_LEFS := $(foreach vt,L R SL,$(KIT_LEF)/asap7sc7p5t_28_$(vt)_1x_220121a.lef)
SRAMS := fakeram_256x128 fakeram_256x64 fakeram7_256x32

.PHONY: checks check-flat check-clock check-budgets check-cells check-scan check-scan-entry

# Each check prints PASS or FAIL lines, and a failed check doesn't stop the others.
checks:
	@status=0; \
	for target in check-flat check-clock check-budgets check-cells check-scan check-scan-entry; do \
	  $(MAKE) -f $(firstword $(MAKEFILE_LIST)) --no-print-directory $$target || status=1; \
	done; \
	exit $$status

# flat timing, both corners and both modes
# Every run starts from an empty folder, so check-clock and check-budgets never read an older run.
check-flat:
	@status=0; \
	for run in slow_func fast_func slow_shift fast_shift; do \
	  corner=$${run%_*}; mode=$${run#*_}; out=$(FLAT)/$$run; \
	  rm -rf $$out; mkdir -p $$out; \
	  FLOW_DIR=flow THREADS=$(THREADS) CHECK_CORNER=$$corner SIGNOFF_MODE=$$mode CHECK_REPORT=$$out/flat.rpt \
	  CHECK_TOP_NETLIST=$(TOP_NETLIST) CHECK_BANK_NETLIST=$(BANK_NETLIST) CHECK_TOP_SDC=flow/sdc/pbm_top.sdc \
	  CHECK_TOP_SPEF=$(TOP_SPEF) CHECK_BANK_SPEF=$(BANK_SPEF) \
	  timeout $(CHECK_TIMEOUT) sta -no_init -exit checks/flat_timing.tcl > $$out/flat.log 2>&1 || status=1; \
	  grep -E '^(PASS|FAIL)' $$out/flat.log || { echo "FAIL: flat timing $$run: no verdict (see $$out/flat.log)"; status=1; }; \
	done; \
	exit $$status

check-clock:
	python3 checks/clock_tree.py --arrivals $(FLAT)/slow_func/clock_arrivals.tsv $(FLAT)/fast_func/clock_arrivals.tsv \
	  --report $(CHECKS_OUT)/clock_tree.rpt

check-budgets:
	python3 checks/budgets.py --sdc flow/sdc/pbm_bank.sdc \
	  --runs $(foreach run,slow_func fast_func slow_shift fast_shift,$(FLAT)/$(run)) --report $(CHECKS_OUT)/budgets.rpt

check-cells:
	@mkdir -p $(CHECKS_OUT)
	@status=0; \
	python3 checks/cell_share.py --level bank --netlist $(BANK_NETLIST) --top pbm_bank --lef $(CELL_LEFS) \
	  --macro $(SRAMS) --report $(CHECKS_OUT)/cells_bank.rpt || status=1; \
	python3 checks/cell_share.py --level top --netlist $(TOP_NETLIST) --top pbm_top --lef $(CELL_LEFS) \
	  --macro $(SRAMS) pbm_bank --report $(CHECKS_OUT)/cells_top.rpt || status=1; \
	exit $$status

check-scan:
	@mkdir -p $(CHECKS_OUT)/scan
	@status=0; \
	python3 checks/scan_shift.py --level bank --netlist $(BANK_NETLIST) --work $(CHECKS_OUT)/scan/bank \
	  --report $(CHECKS_OUT)/scan_bank.rpt --timeout $(SCAN_TIMEOUT) || status=1; \
	python3 checks/scan_shift.py --level top --netlist $(TOP_NETLIST) --bank-netlist $(BANK_NETLIST) \
	  --work $(CHECKS_OUT)/scan/top --report $(CHECKS_OUT)/scan_top.rpt --timeout $(SCAN_TIMEOUT) || status=1; \
	exit $$status

# The top's func constraints drop setup on the banks' scan_in pins, which holds
# only while the first scan flop of each bank takes D with scan_en low.
check-scan-entry:
	@mkdir -p $(CHECKS_OUT)
	python3 checks/scan_entry.py --bank-netlist $(BANK_NETLIST) --top-netlist $(TOP_NETLIST) --report $(CHECKS_OUT)/scan_entry.rpt

# Bank port budgets from the flat runs, written to the file that the bank's SDC
# sources. BUDGET_RUN names the top's run that check-flat timed, for the file's header.
BUDGET_SDC ?= flow/sdc/pbm_bank.sdc
.PHONY: budgets-derive
budgets-derive:
	@test -n "$(BUDGET_RUN)" || { echo "FAIL: budgets derivation: set BUDGET_RUN to the top's run"; exit 1; }
	python3 checks/budgets.py --sdc $(BUDGET_SDC) --derive flow/sdc/pbm_bank_budgets.tcl --run $(BUDGET_RUN) \
	  --runs $(foreach run,slow_func fast_func slow_shift fast_shift,$(FLAT)/$(run)) --report $(CHECKS_OUT)/budgets_derive.rpt

# Known timing risks, flat with parasitics, one session per corner and mode.
# The script reports figures and fails only when it cannot measure them.
# RISK_RUN names the top's run in the reports.
RISK_RUN ?=
.PHONY: check-risks
check-risks:
	@status=0; mkdir -p $(CHECKS_OUT)/risks; \
	for run in slow_func fast_func slow_shift fast_shift; do \
	  corner=$${run%_*}; mode=$${run#*_}; out=$(CHECKS_OUT)/risks/$$run; \
	  rm -f $$out.rpt $$out.log; \
	  FLOW_DIR=flow THREADS=$(THREADS) CHECK_CORNER=$$corner SIGNOFF_MODE=$$mode CHECK_REPORT=$$out.rpt CHECK_RUN="$(RISK_RUN)" \
	  CHECK_TOP_NETLIST=$(TOP_NETLIST) CHECK_BANK_NETLIST=$(BANK_NETLIST) CHECK_TOP_SDC=flow/sdc/pbm_top.sdc \
	  CHECK_TOP_SPEF=$(TOP_SPEF) CHECK_BANK_SPEF=$(BANK_SPEF) \
	  timeout $(CHECK_TIMEOUT) sta -no_init -exit checks/risks.tcl > $$out.log 2>&1 || status=1; \
	  grep -E '^(DONE|FAIL)' $$out.log || { echo "FAIL: risks $$run: no result (see $$out.log)"; status=1; }; \
	done; \
	exit $$status
