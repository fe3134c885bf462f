# Flow for pbm_bank and pbm_top: make bank-synth bank-floorplan bank-pdn bank-scan bank-place bank-groute, top-synth top-floorplan top-pdn top-scan top-place top-route-estimate

SHELL := /bin/bash
THREADS ?= 8
# The bank is built with its own pinned thread count: its signed-off layout
# (run bank_r8_route) was made with four, and a thread count changes the result.
BANK_THREADS ?= 4
SIGNOFF_MODE ?= func
FLOW_DIR := flow
OPENROAD := openroad -no_init -no_splash -exit
GROUTE_LIMIT ?= 900
export FLOW_DIR THREADS SIGNOFF_MODE BANK_THREADS

BUILD ?= build
BANK := $(BUILD)/bank
TOP := $(BUILD)/top
BANK_RTL ?= $(shell python3 -c 'import json; print(" ".join(json.load(open("designs/pbm_bank.json"))["files"]))')
TOP_RTL ?= $(shell python3 -c 'import json; print(" ".join(json.load(open("designs/pbm_top.json"))["files"]))')
COMMON := $(FLOW_DIR)/scripts/kit.tcl $(FLOW_DIR)/scripts/load.tcl
KIT := $(FLOW_HOME)/platforms/asap7
KIT_LEFS := $(KIT)/lef/asap7_tech_1x_201209.lef $(foreach vt,L R SL,$(KIT)/lef/asap7sc7p5t_28_$(vt)_1x_220121a.lef) $(foreach ram,fakeram_256x128 fakeram_256x64 fakeram7_256x32,$(KIT)/lef/$(ram).lef)
KIT_GDS := $(foreach vt,L R SL,$(KIT)/gds/asap7sc7p5t_28_$(vt)_220121a.gds)
PYTHON_EXE ?= python3

.DELETE_ON_ERROR:

.PHONY: FORCE bumps top-htree-map top-eco-route bank-eco top-eco top-groute top-route top-final top-views bank-cts bank-route bank-final bank-views bank-tree bank-synth bank-floorplan bank-pdn bank-scan bank-place bank-groute bank-abstract top-synth top-floorplan top-pdn top-scan top-place top-route-estimate top-abstract top-congestion top-ir-map

# Each stage has a hash of its inputs' contents and its settings. The file is
# rewritten only when the hash changes, so make redoes a stage on a change of
# content and never on a touched date.
define stamp
$(1).hash: FORCE $(filter %.hash,$(2))
	@mkdir -p $$(@D)/logs
	@{ sha256sum $(2) | cut -d' ' -f1; echo '$(3)'; } | sha256sum > $$@.new
	@if cmp -s $$@.new $$@; then rm $$@.new; else mv $$@.new $$@; echo "$$(@F): inputs changed"; fi
endef

# one stage: log, elapsed time, and a failure when the tool fails
run = set -o pipefail; start=$$SECONDS; $(1) 2>&1 | tee $(2); status=$$?; echo "elapsed $$((SECONDS - start)) s" | tee -a $(2); exit $$status

# bank
$(eval $(call stamp,$(BANK)/1_synth,$(BANK_RTL) $(FLOW_DIR)/scripts/synth.tcl $(FLOW_DIR)/scripts/kit.tcl $(FLOW_DIR)/config/pbm_bank.tcl,$(BANK_RTL)))
$(BANK)/1_synth.v: $(BANK)/1_synth.hash
	$(call run,THREADS=$(BANK_THREADS) DESIGN=pbm_bank OUT_DIR=$(BANK) RTL_FILES="$(BANK_RTL)" yosys -c $(FLOW_DIR)/scripts/synth.tcl,$(BANK)/logs/1_synth.log)
	mv $(BANK)/synth.v $@
	cp $@ $(BANK)/synth.v

$(eval $(call stamp,$(BANK)/2_1_floorplan,$(BANK)/1_synth.hash $(COMMON) $(FLOW_DIR)/config/pbm_bank.tcl $(FLOW_DIR)/scripts/floorplan_bank.tcl $(FLOW_DIR)/sdc/pbm_bank.sdc,$(BANK_THREADS)))
$(BANK)/2_1_floorplan.odb: $(BANK)/2_1_floorplan.hash $(BANK)/1_synth.v
	$(call run,THREADS=$(BANK_THREADS) DESIGN=pbm_bank OUT_DIR=$(BANK) SYNTH_NETLIST=$(BANK)/1_synth.v $(OPENROAD) $(FLOW_DIR)/scripts/floorplan_bank.tcl,$(BANK)/logs/2_1_floorplan.log)

$(eval $(call stamp,$(BANK)/2_2_pdn,$(BANK)/2_1_floorplan.hash $(COMMON) $(FLOW_DIR)/config/pbm_bank.tcl $(FLOW_DIR)/scripts/pdn_bank.tcl,))
$(BANK)/2_2_pdn.odb: $(BANK)/2_2_pdn.hash $(BANK)/2_1_floorplan.odb
	$(call run,THREADS=$(BANK_THREADS) DESIGN=pbm_bank OUT_DIR=$(BANK) IN_ODB=$(BANK)/2_1_floorplan.odb $(OPENROAD) $(FLOW_DIR)/scripts/pdn_bank.tcl,$(BANK)/logs/2_2_pdn.log)

$(eval $(call stamp,$(BANK)/2_3_scan,$(BANK)/2_2_pdn.hash $(COMMON) $(FLOW_DIR)/config/pbm_bank.tcl $(FLOW_DIR)/scripts/scan.tcl,))
$(BANK)/2_3_scan.odb: $(BANK)/2_3_scan.hash $(BANK)/2_2_pdn.odb
	$(call run,THREADS=$(BANK_THREADS) DESIGN=pbm_bank OUT_DIR=$(BANK) IN_ODB=$(BANK)/2_2_pdn.odb PLAIN_FLOPS=$(BANK)/synth_plain_flops.txt $(OPENROAD) $(FLOW_DIR)/scripts/scan.tcl,$(BANK)/logs/2_3_scan.log)

$(eval $(call stamp,$(BANK)/3_place,$(BANK)/2_3_scan.hash $(COMMON) $(FLOW_DIR)/config/pbm_bank.tcl $(FLOW_DIR)/scripts/place.tcl $(FLOW_DIR)/scripts/scan_stitch.tcl,$(BANK_THREADS)))
$(BANK)/3_place.odb: $(BANK)/3_place.hash $(BANK)/2_3_scan.odb
	$(call run,THREADS=$(BANK_THREADS) DESIGN=pbm_bank OUT_DIR=$(BANK) IN_ODB=$(BANK)/2_3_scan.odb $(OPENROAD) $(FLOW_DIR)/scripts/place.tcl,$(BANK)/logs/3_place.log)

# The congestion estimate has a time limit, and a stage that runs out of it fails.
$(eval $(call stamp,$(BANK)/3_2_groute_estimate,$(BANK)/3_place.hash $(COMMON) $(FLOW_DIR)/config/pbm_bank.tcl $(FLOW_DIR)/scripts/groute_estimate.tcl,$(BANK_THREADS)))
$(BANK)/3_2_groute_estimate.odb: $(BANK)/3_2_groute_estimate.hash $(BANK)/3_place.odb
	$(call run,THREADS=$(BANK_THREADS) DESIGN=pbm_bank OUT_DIR=$(BANK) IN_ODB=$(BANK)/3_place.odb timeout $(GROUTE_LIMIT) $(OPENROAD) $(FLOW_DIR)/scripts/groute_estimate.tcl,$(BANK)/logs/3_2_groute_estimate.log)

$(eval $(call stamp,$(BANK)/abstract,$(BANK)/3_place.hash $(COMMON) $(FLOW_DIR)/scripts/abstract.tcl $(FLOW_DIR)/scripts/outline_obs.tcl,))
$(BANK)/pbm_bank.lef: $(BANK)/abstract.hash $(BANK)/3_place.odb
	$(call run,THREADS=$(BANK_THREADS) DESIGN=pbm_bank OUT_DIR=$(BANK) IN_ODB=$(BANK)/3_place.odb $(OPENROAD) $(FLOW_DIR)/scripts/abstract.tcl,$(BANK)/logs/abstract.log)

$(eval $(call stamp,$(BANK)/4_cts,$(BANK)/3_place.hash $(COMMON) $(FLOW_DIR)/config/pbm_bank.tcl $(FLOW_DIR)/scripts/cts.tcl $(FLOW_DIR)/sdc/pbm_bank.sdc,$(BANK_THREADS)))
$(BANK)/4_cts.odb: $(BANK)/4_cts.hash $(BANK)/3_place.odb
	$(call run,THREADS=$(BANK_THREADS) DESIGN=pbm_bank OUT_DIR=$(BANK) IN_ODB=$(BANK)/3_place.odb $(OPENROAD) $(FLOW_DIR)/scripts/cts.tcl,$(BANK)/logs/4_cts.log)

$(eval $(call stamp,$(BANK)/5_1_groute,$(BANK)/4_cts.hash $(COMMON) $(FLOW_DIR)/config/pbm_bank.tcl $(FLOW_DIR)/scripts/groute.tcl $(FLOW_DIR)/sdc/pbm_bank.sdc,$(BANK_THREADS)))
$(BANK)/5_1_groute.odb: $(BANK)/5_1_groute.hash $(BANK)/4_cts.odb
	$(call run,THREADS=$(BANK_THREADS) DESIGN=pbm_bank OUT_DIR=$(BANK) IN_ODB=$(BANK)/4_cts.odb $(OPENROAD) $(FLOW_DIR)/scripts/groute.tcl,$(BANK)/logs/5_1_groute.log)

$(eval $(call stamp,$(BANK)/5_2_route,$(BANK)/5_1_groute.hash $(COMMON) $(FLOW_DIR)/config/pbm_bank.tcl $(FLOW_DIR)/scripts/droute.tcl,$(BANK_THREADS)))
$(BANK)/5_2_route.odb: $(BANK)/5_2_route.hash $(BANK)/5_1_groute.odb
	$(call run,THREADS=$(BANK_THREADS) DESIGN=pbm_bank OUT_DIR=$(BANK) IN_ODB=$(BANK)/5_1_groute.odb $(OPENROAD) $(FLOW_DIR)/scripts/droute.tcl,$(BANK)/logs/5_2_route.log)

# The last violations are repaired on the routed database.
$(eval $(call stamp,$(BANK)/5_3_eco,$(BANK)/5_2_route.hash $(COMMON) $(FLOW_DIR)/config/pbm_bank.tcl $(FLOW_DIR)/scripts/extract.tcl $(FLOW_DIR)/scripts/eco.tcl $(FLOW_DIR)/sdc/pbm_bank.sdc,$(BANK_THREADS)))
$(BANK)/5_3_eco.odb: $(BANK)/5_3_eco.hash $(BANK)/5_2_route.odb
	$(call run,THREADS=$(BANK_THREADS) SPEF_OUT=$(BANK)/5_3_eco_before.spef DESIGN=pbm_bank OUT_DIR=$(BANK) IN_ODB=$(BANK)/5_2_route.odb $(OPENROAD) $(FLOW_DIR)/scripts/extract.tcl,$(BANK)/logs/5_3_extract.log)
	$(call run,THREADS=$(BANK_THREADS) DESIGN=pbm_bank OUT_DIR=$(BANK) IN_ODB=$(BANK)/5_2_route.odb ECO_STAGE=5_3_eco $(OPENROAD) $(FLOW_DIR)/scripts/eco.tcl,$(BANK)/logs/5_3_eco.log)

# The bank keeps one ECO pass. A second pass once gained 12 ps of setup, but the
# wire buffers that it put at the data SRAMs' pin corners left the router with
# shorts there, where the first pass had routed clean.
$(eval $(call stamp,$(BANK)/6_final,$(BANK)/5_3_eco.hash $(COMMON) $(FLOW_DIR)/scripts/finish.tcl $(FLOW_DIR)/scripts/stream.py $(FLOW_DIR)/sdc/pbm_bank.sdc,))
$(BANK)/6_final.gds: $(BANK)/6_final.hash $(BANK)/5_3_eco.odb
	$(call run,THREADS=$(BANK_THREADS) DESIGN=pbm_bank OUT_DIR=$(BANK) IN_ODB=$(BANK)/5_3_eco.odb $(OPENROAD) $(FLOW_DIR)/scripts/finish.tcl,$(BANK)/logs/6_final.log)
	$(call run,$(PYTHON_EXE) $(FLOW_DIR)/scripts/stream.py pbm_bank $(BANK)/6_final.def $@ --lef $(KIT_LEFS) --gds $(KIT_GDS) --allow-empty 'fakeram.*',$(BANK)/logs/6_stream.log)

$(eval $(call stamp,$(BANK)/views/views,$(BANK)/6_final.hash $(COMMON) $(FLOW_DIR)/scripts/views.tcl $(FLOW_DIR)/scripts/outline_obs.tcl $(FLOW_DIR)/sdc/pbm_bank.sdc,))
$(BANK)/views/pbm_bank.lef: $(BANK)/views/views.hash $(BANK)/6_final.gds
	$(call run,THREADS=$(BANK_THREADS) CORNERS=slow DESIGN=pbm_bank OUT_DIR=$(BANK) IN_ODB=$(BANK)/6_final.odb $(OPENROAD) $(FLOW_DIR)/scripts/views.tcl,$(BANK)/logs/views_ss.log)
	$(call run,THREADS=$(BANK_THREADS) CORNERS=typical DESIGN=pbm_bank OUT_DIR=$(BANK) IN_ODB=$(BANK)/6_final.odb $(OPENROAD) $(FLOW_DIR)/scripts/views.tcl,$(BANK)/logs/views_tt.log)
	$(call run,THREADS=$(BANK_THREADS) CORNERS=fast DESIGN=pbm_bank OUT_DIR=$(BANK) IN_ODB=$(BANK)/6_final.odb $(OPENROAD) $(FLOW_DIR)/scripts/views.tcl,$(BANK)/logs/views_ff.log)
	$(call run,THREADS=$(BANK_THREADS) VIEW_MODE=func CORNERS=slow DESIGN=pbm_bank OUT_DIR=$(BANK) IN_ODB=$(BANK)/6_final.odb $(OPENROAD) $(FLOW_DIR)/scripts/views.tcl,$(BANK)/logs/views_func.log)
	$(call run,THREADS=$(BANK_THREADS) VIEW_MODE=shift CORNERS=slow DESIGN=pbm_bank OUT_DIR=$(BANK) IN_ODB=$(BANK)/6_final.odb $(OPENROAD) $(FLOW_DIR)/scripts/views.tcl,$(BANK)/logs/views_shift.log)

# the bank's own clock tree from its clock pin, on the final database at SS and FF
$(eval $(call stamp,$(BANK)/6_clock_tree,$(BANK)/6_final.hash $(COMMON) $(FLOW_DIR)/scripts/tree_report.tcl $(FLOW_DIR)/sdc/pbm_bank.sdc,))
$(BANK)/reports/6_clock_tree.rpt: $(BANK)/6_clock_tree.hash $(BANK)/6_final.gds
	$(call run,THREADS=$(BANK_THREADS) CORNERS=slow SPEF=$(BANK)/6_final.spef DESIGN=pbm_bank OUT_DIR=$(BANK) IN_ODB=$(BANK)/6_final.odb $(OPENROAD) $(FLOW_DIR)/scripts/tree_report.tcl,$(BANK)/logs/6_clock_tree_ss.log)
	$(call run,THREADS=$(BANK_THREADS) CORNERS=fast SPEF=$(BANK)/6_final.spef DESIGN=pbm_bank OUT_DIR=$(BANK) IN_ODB=$(BANK)/6_final.odb $(OPENROAD) $(FLOW_DIR)/scripts/tree_report.tcl,$(BANK)/logs/6_clock_tree_ff.log)
	cat $(BANK)/reports/6_clock_tree_ss.rpt $(BANK)/reports/6_clock_tree_ff.rpt > $@

bank-synth: $(BANK)/1_synth.v
bank-floorplan: $(BANK)/2_1_floorplan.odb
bank-pdn: $(BANK)/2_2_pdn.odb
bank-scan: $(BANK)/2_3_scan.odb
bank-place: $(BANK)/3_place.odb
bank-groute: $(BANK)/3_2_groute_estimate.odb
bank-abstract: $(BANK)/pbm_bank.lef
bank-cts: $(BANK)/4_cts.odb
bank-route: $(BANK)/5_2_route.odb
bank-eco: $(BANK)/5_3_eco.odb
bank-final: $(BANK)/6_final.gds
bank-views: $(BANK)/views/pbm_bank.lef $(BANK)/reports/6_clock_tree.rpt
bank-tree: $(BANK)/reports/6_clock_tree.rpt

# top
$(eval $(call stamp,$(TOP)/1_synth,$(TOP_RTL) $(FLOW_DIR)/scripts/synth.tcl $(FLOW_DIR)/scripts/kit.tcl $(FLOW_DIR)/config/pbm_top.tcl,$(TOP_RTL)))
$(TOP)/1_synth.v: $(TOP)/1_synth.hash
	$(call run,DESIGN=pbm_top OUT_DIR=$(TOP) RTL_FILES="$(TOP_RTL)" yosys -c $(FLOW_DIR)/scripts/synth.tcl,$(TOP)/logs/1_synth.log)
	# The black-boxed banks keep the RTL's local parameters, which OpenSTA's reader rejects.
	perl -0pi -e 's/pbm_bank #\(.*?\) (u_bank\d+) \(/pbm_bank $$1 (/gs' $(TOP)/synth.v
	mv $(TOP)/synth.v $@
	cp $@ $(TOP)/synth.v

# The top reads the bank's placed database as it stands, so its views follow
# that file's content and never start a bank stage.
BANK_VIEWS := $(TOP)/bank_views
$(eval $(call stamp,$(BANK_VIEWS)/abstract,$(BANK)/3_place.odb $(COMMON) $(FLOW_DIR)/config/pbm_bank.tcl $(FLOW_DIR)/sdc/pbm_bank.sdc $(FLOW_DIR)/scripts/abstract.tcl $(FLOW_DIR)/scripts/outline_obs.tcl,))
$(BANK_VIEWS)/pbm_bank.lef: $(BANK_VIEWS)/abstract.hash
	$(call run,DESIGN=pbm_bank OUT_DIR=$(BANK_VIEWS) IN_ODB=$(BANK)/3_place.odb $(OPENROAD) $(FLOW_DIR)/scripts/abstract.tcl,$(BANK_VIEWS)/logs/abstract.log)

$(eval $(call stamp,$(TOP)/2_1_floorplan,$(TOP)/1_synth.hash $(BANK_VIEWS)/abstract.hash $(COMMON) $(FLOW_DIR)/config/pbm_top.tcl $(FLOW_DIR)/scripts/floorplan_top.tcl $(FLOW_DIR)/sdc/pbm_top.sdc,$(THREADS)))
$(TOP)/2_1_floorplan.odb: $(TOP)/2_1_floorplan.hash $(TOP)/1_synth.v $(BANK_VIEWS)/pbm_bank.lef
	$(call run,DESIGN=pbm_top OUT_DIR=$(TOP) SYNTH_NETLIST=$(TOP)/1_synth.v $(OPENROAD) $(FLOW_DIR)/scripts/floorplan_top.tcl,$(TOP)/logs/2_1_floorplan.log)

$(eval $(call stamp,$(TOP)/2_2_pdn,$(TOP)/2_1_floorplan.hash $(COMMON) $(FLOW_DIR)/config/pbm_top.tcl $(FLOW_DIR)/scripts/pdn_top.tcl,))
$(TOP)/2_2_pdn.odb: $(TOP)/2_2_pdn.hash $(TOP)/2_1_floorplan.odb
	$(call run,DESIGN=pbm_top OUT_DIR=$(TOP) IN_ODB=$(TOP)/2_1_floorplan.odb $(OPENROAD) $(FLOW_DIR)/scripts/pdn_top.tcl,$(TOP)/logs/2_2_pdn.log)

$(eval $(call stamp,$(TOP)/2_3_scan,$(TOP)/2_2_pdn.hash $(COMMON) $(FLOW_DIR)/config/pbm_top.tcl $(FLOW_DIR)/scripts/scan_top.tcl,))
$(TOP)/2_3_scan.odb: $(TOP)/2_3_scan.hash $(TOP)/2_2_pdn.odb
	$(call run,DESIGN=pbm_top OUT_DIR=$(TOP) IN_ODB=$(TOP)/2_2_pdn.odb $(OPENROAD) $(FLOW_DIR)/scripts/scan_top.tcl,$(TOP)/logs/2_3_scan.log)

$(eval $(call stamp,$(TOP)/3_place,$(TOP)/2_3_scan.hash $(COMMON) $(FLOW_DIR)/config/pbm_top.tcl $(FLOW_DIR)/scripts/place_top.tcl $(FLOW_DIR)/sdc/pbm_top.sdc,$(THREADS)))
$(TOP)/3_place.odb: $(TOP)/3_place.hash $(TOP)/2_3_scan.odb
	$(call run,DESIGN=pbm_top OUT_DIR=$(TOP) IN_ODB=$(TOP)/2_3_scan.odb $(OPENROAD) $(FLOW_DIR)/scripts/place_top.tcl,$(TOP)/logs/3_place.log)

# The congestion estimate is its own stage, stopped after 20 minutes.
$(eval $(call stamp,$(TOP)/3_route_estimate,$(TOP)/3_place.hash $(FLOW_DIR)/scripts/route_estimate_top.tcl,$(THREADS)))
$(TOP)/reports/3_route_estimate.rpt: $(TOP)/3_route_estimate.hash $(TOP)/3_place.odb
	$(call run,DESIGN=pbm_top OUT_DIR=$(TOP) IN_ODB=$(TOP)/3_place.odb timeout 1200 $(OPENROAD) $(FLOW_DIR)/scripts/route_estimate_top.tcl,$(TOP)/logs/3_route_estimate.log)

# from the clock tree on, the top runs the bank's stage scripts (the tree itself is in cts_top.mk)
$(eval $(call stamp,$(TOP)/5_1_groute,$(TOP)/4_cts.hash $(BANK)/views/views.hash $(COMMON) $(FLOW_DIR)/config/pbm_top.tcl $(FLOW_DIR)/scripts/groute_top.tcl $(FLOW_DIR)/scripts/htree_parasitics.tcl $(FLOW_DIR)/sdc/pbm_top.sdc,$(THREADS)))
$(TOP)/5_1_groute.odb: $(TOP)/5_1_groute.hash $(TOP)/4_cts.odb $(BANK)/views/pbm_bank.lef
	$(call run,BANK_VIEWS_DIR=$(BANK)/views DESIGN=pbm_top OUT_DIR=$(TOP) IN_ODB=$(TOP)/4_cts.odb $(OPENROAD) $(FLOW_DIR)/scripts/groute_top.tcl,$(TOP)/logs/5_1_groute.log)

$(eval $(call stamp,$(TOP)/5_2_route,$(TOP)/5_1_groute.hash $(COMMON) $(FLOW_DIR)/config/pbm_top.tcl $(FLOW_DIR)/scripts/droute_top.tcl $(FLOW_DIR)/scripts/htree_wires.tcl,$(THREADS)))
$(TOP)/5_2_route.odb: $(TOP)/5_2_route.hash $(TOP)/5_1_groute.odb
	$(call run,BANK_VIEWS_DIR=$(BANK)/views DESIGN=pbm_top OUT_DIR=$(TOP) IN_ODB=$(TOP)/5_1_groute.odb $(OPENROAD) $(FLOW_DIR)/scripts/droute_top.tcl,$(TOP)/logs/5_2_route.log)

# The last violations are repaired on the routed database.
$(eval $(call stamp,$(TOP)/5_3_eco,$(TOP)/5_2_route.hash $(COMMON) $(FLOW_DIR)/config/pbm_top.tcl $(FLOW_DIR)/scripts/extract.tcl $(FLOW_DIR)/scripts/eco_top.tcl $(FLOW_DIR)/sdc/pbm_top.sdc,$(THREADS)))
$(TOP)/5_3_eco.odb: $(TOP)/5_3_eco.hash $(TOP)/5_2_route.odb
	$(call run,BANK_VIEWS_DIR=$(BANK)/views SPEF_OUT=$(TOP)/5_3_eco_before.spef DESIGN=pbm_top OUT_DIR=$(TOP) IN_ODB=$(TOP)/5_2_route.odb $(OPENROAD) $(FLOW_DIR)/scripts/extract.tcl,$(TOP)/logs/5_3_extract.log)
	$(call run,BANK_VIEWS_DIR=$(BANK)/views DESIGN=pbm_top OUT_DIR=$(TOP) IN_ODB=$(TOP)/5_2_route.odb ECO_STAGE=5_3_eco $(OPENROAD) $(FLOW_DIR)/scripts/eco_top.tcl,$(TOP)/logs/5_3_eco.log)

# Buffers and sizing that the swaps cannot give, with only the nets that they touch routed again.
$(eval $(call stamp,$(TOP)/5_4_eco_route,$(TOP)/5_3_eco.hash $(COMMON) $(FLOW_DIR)/config/pbm_top.tcl $(FLOW_DIR)/scripts/extract.tcl $(FLOW_DIR)/scripts/eco_route_top.tcl $(FLOW_DIR)/scripts/clock_local.tcl $(FLOW_DIR)/scripts/clock_ports.tcl $(FLOW_DIR)/sdc/pbm_top.sdc,$(THREADS)))
$(TOP)/5_4_eco_route.odb: $(TOP)/5_4_eco_route.hash $(TOP)/5_3_eco.odb
	$(call run,BANK_VIEWS_DIR=$(BANK)/views SPEF_OUT=$(TOP)/5_4_eco_route_before.spef DESIGN=pbm_top OUT_DIR=$(TOP) IN_ODB=$(TOP)/5_3_eco.odb $(OPENROAD) $(FLOW_DIR)/scripts/extract.tcl,$(TOP)/logs/5_4_extract.log)
	$(call run,BANK_VIEWS_DIR=$(BANK)/views DESIGN=pbm_top OUT_DIR=$(TOP) IN_ODB=$(TOP)/5_3_eco.odb ECO_STAGE=5_4_eco_route $(OPENROAD) $(FLOW_DIR)/scripts/eco_route_top.tcl,$(TOP)/logs/5_4_eco_route.log)

$(eval $(call stamp,$(TOP)/6_final,$(TOP)/5_4_eco_route.hash $(COMMON) $(FLOW_DIR)/scripts/finish.tcl $(FLOW_DIR)/scripts/stream.py $(FLOW_DIR)/sdc/pbm_top.sdc $(BANK)/6_final.gds,))
$(TOP)/6_final.gds: $(TOP)/6_final.hash $(TOP)/5_4_eco_route.odb
	$(call run,BANK_VIEWS_DIR=$(BANK)/views DESIGN=pbm_top OUT_DIR=$(TOP) IN_ODB=$(TOP)/5_4_eco_route.odb $(OPENROAD) $(FLOW_DIR)/scripts/finish.tcl,$(TOP)/logs/6_final.log)
	$(call run,$(PYTHON_EXE) $(FLOW_DIR)/scripts/stream.py pbm_top $(TOP)/6_final.def $@ --lef $(KIT_LEFS) $(BANK)/views/pbm_bank.lef --gds $(KIT_GDS) $(BANK)/6_final.gds --allow-empty 'fakeram.*',$(TOP)/logs/6_stream.log)

$(eval $(call stamp,$(TOP)/views/views,$(TOP)/6_final.hash $(COMMON) $(FLOW_DIR)/scripts/views.tcl $(FLOW_DIR)/sdc/pbm_top.sdc,))
$(TOP)/views/pbm_top.lef: $(TOP)/views/views.hash $(TOP)/6_final.gds
	$(call run,BANK_VIEWS_DIR=$(BANK)/views CORNERS=slow DESIGN=pbm_top OUT_DIR=$(TOP) IN_ODB=$(TOP)/6_final.odb $(OPENROAD) $(FLOW_DIR)/scripts/views.tcl,$(TOP)/logs/views_ss.log)
	$(call run,BANK_VIEWS_DIR=$(BANK)/views CORNERS=typical DESIGN=pbm_top OUT_DIR=$(TOP) IN_ODB=$(TOP)/6_final.odb $(OPENROAD) $(FLOW_DIR)/scripts/views.tcl,$(TOP)/logs/views_tt.log)
	$(call run,BANK_VIEWS_DIR=$(BANK)/views CORNERS=fast DESIGN=pbm_top OUT_DIR=$(TOP) IN_ODB=$(TOP)/6_final.odb $(OPENROAD) $(FLOW_DIR)/scripts/views.tcl,$(TOP)/logs/views_ff.log)
	$(call run,BANK_VIEWS_DIR=$(BANK)/views VIEW_MODE=func CORNERS=slow DESIGN=pbm_top OUT_DIR=$(TOP) IN_ODB=$(TOP)/6_final.odb $(OPENROAD) $(FLOW_DIR)/scripts/views.tcl,$(TOP)/logs/views_func.log)
	$(call run,BANK_VIEWS_DIR=$(BANK)/views VIEW_MODE=shift CORNERS=slow DESIGN=pbm_top OUT_DIR=$(TOP) IN_ODB=$(TOP)/6_final.odb $(OPENROAD) $(FLOW_DIR)/scripts/views.tcl,$(TOP)/logs/views_shift.log)

top-groute: $(TOP)/5_1_groute.odb
top-route: $(TOP)/5_2_route.odb
top-eco: $(TOP)/5_3_eco.odb
top-eco-route: $(TOP)/5_4_eco_route.odb
top-final: $(TOP)/6_final.gds
top-views: $(TOP)/views/pbm_top.lef

top-synth: $(TOP)/1_synth.v
top-floorplan: $(TOP)/2_1_floorplan.odb
top-pdn: $(TOP)/2_2_pdn.odb
top-scan: $(TOP)/2_3_scan.odb
top-place: $(TOP)/3_place.odb
top-route-estimate: $(TOP)/reports/3_route_estimate.rpt
top-abstract: $(BANK_VIEWS)/pbm_bank.lef

# Supply sources for the top's drop analysis, committed as signoff/pbm_top.bumps.toml
bumps: $(TOP)/2_2_pdn.odb
	IN_ODB=$(TOP)/2_2_pdn.odb BUMPS_OUT=signoff/pbm_top.bumps.toml $(OPENROAD) $(FLOW_DIR)/scripts/bumps.tcl

# Static IR drop map of the top from its sign-off run, for runs/: make top-ir-map
top-ir-map:
	$(PYTHON_EXE) $(FLOW_DIR)/ir_map.py $(BUILD)/signoff/pbm_top/ir $(BUILD)/signoff/pbm_top/ir_map.png \
	  --def $(BUILD)/signoff/pbm_top/layout/final.def --lef $(BANK)/views/pbm_bank.lef

# Routing congestion map of a placed or routed top, for runs/: make top-congestion [MAP_ODB=...]
MAP_ODB ?= $(TOP)/3_place.odb
top-congestion:
	BANK_VIEWS_DIR=$(BANK)/views DESIGN=pbm_top OUT_DIR=$(TOP) IN_ODB=$(MAP_ODB) MAP_CSV=$(TOP)/reports/congestion.csv \
	  QT_QPA_PLATFORM=offscreen openroad -gui -no_init $(FLOW_DIR)/scripts/congestion.tcl > $(TOP)/logs/congestion.log 2>&1
	python3 $(FLOW_DIR)/congestion_map.py $(TOP)/reports/congestion.csv $(TOP)/reports/congestion.png

# The H-tree drawn over the floorplan, from the tree stage's database as it stands, for runs/: make top-htree-map
top-htree-map:
	IN_ODB=$(TOP)/4_cts.odb DEF_OUT=$(TOP)/reports/htree.def $(OPENROAD) $(FLOW_DIR)/scripts/tree_def.tcl
	klayout -zz -r $(FLOW_DIR)/image.py -rd def=$(TOP)/reports/htree.def -rd special=1 -rd width=1000 \
	  -rd lefs="$(KIT_LEFS) $(BANK_VIEWS)/pbm_bank.lef" -rd out=$(TOP)/reports/htree.png
