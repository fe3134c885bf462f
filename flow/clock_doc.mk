# Branch table of the top's H-tree for doc/clock.rst, from the final database and its SPEF

.PHONY: top-tree-table

$(TOP)/reports/6_tree_table.rpt: $(TOP)/6_final.gds $(FLOW_DIR)/scripts/tree_table.tcl
	@mkdir -p $(TOP)/logs
	$(call run,BANK_VIEWS_DIR=$(BANK)/views DESIGN=pbm_top OUT_DIR=$(TOP) IN_ODB=$(TOP)/6_final.odb SPEF=$(TOP)/6_final.spef TABLE_OUT=$@ $(OPENROAD) $(FLOW_DIR)/scripts/tree_table.tcl,$(TOP)/logs/6_tree_table.log)

top-tree-table: $(TOP)/reports/6_tree_table.rpt
