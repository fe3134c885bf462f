# Top clock tree: the H-tree on M6 and M7 to the banks' taps, and the register tree from the spine's centre

.PHONY: top-cts

$(eval $(call stamp,$(TOP)/4_cts,$(TOP)/3_place.hash $(BANK)/views/views.hash $(COMMON) $(FLOW_DIR)/config/pbm_top.tcl $(FLOW_DIR)/scripts/cts_top.tcl $(FLOW_DIR)/scripts/clock_local.tcl $(FLOW_DIR)/scripts/htree.tcl $(FLOW_DIR)/scripts/htree_parasitics.tcl $(FLOW_DIR)/sdc/pbm_top.sdc,$(THREADS)))
$(TOP)/4_cts.odb: $(TOP)/4_cts.hash $(TOP)/3_place.odb $(BANK)/views/pbm_bank.lef
	$(call run,BANK_VIEWS_DIR=$(BANK)/views DESIGN=pbm_top OUT_DIR=$(TOP) IN_ODB=$(TOP)/3_place.odb $(OPENROAD) $(FLOW_DIR)/scripts/cts_top.tcl,$(TOP)/logs/4_cts.log)

top-cts: $(TOP)/4_cts.odb
