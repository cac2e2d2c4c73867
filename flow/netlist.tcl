source $::env(FLOW_DIR)/load.tcl
read_db $::env(RESULTS)/$::env(EQUIV_STAGE)/$::env(EQUIV_STAGE).odb

# netlist for the equivalence check
# The scan outputs are tied low in the RTL and driven by the chains here, so they leave both sides of the
# check, which holds scan_en low.
set block [ord::get_db_block]
foreach term [$block getBTerms] {
  if {[string match scan_out* [$term getName]]} {
    odb::dbBTerm_destroy $term
  }
}
write_verilog $::env(EQUIV_NETLIST)
