set ::clock_tree_built 1
set stage_input $::env(FINAL_INPUT)
source $::env(FLOW_DIR)/corners.tcl
set results $::env(RESULTS)/final

# fill
# Plain fillers close every row, so that each well reaches a tap. Decap cells would meet the routed wires on
# M1, so none go in after routing.
filler_placement $fill_cells
global_connect
check_placement -verbose

# final database
# The database and the DEF are written ahead of extraction, which drops the patches of the router.
write_db $results/final.odb
write_def $results/final.def
write_verilog $results/final.v

# timing on extracted wires
extract_parasitics -ext_model_file $::env(PLATFORM_DIR)/rcx_patterns.rules
write_spef $results/final.spef
read_spef $results/final.spef
source $::env(FLOW_DIR)/report.tcl
