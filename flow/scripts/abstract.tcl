source $::env(FLOW_DIR)/scripts/load.tcl

load_stage $::env(IN_ODB)

# The top routes M6 and M7 over the bank, so the abstract blocks only what the bank uses.
write_abstract_lef -bloat_occupied_layers $out_dir/$design.lef
