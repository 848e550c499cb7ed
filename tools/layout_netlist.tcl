# Netlist of a layout stage for the equivalence check, without the scan outputs,
# which the reference leaves out too.
read_db $::env(STAGE_DB)

set block [ord::get_db_block]
foreach term [$block getBTerms] {
  if {[string match scan_out* [$term getName]]} {
    # Placement marks every port net as dont_touch, which would block the removal.
    # Only this netlist copy sees the change, because the database is not written back.
    [$term getNet] setDoNotTouch 0
    odb::dbBTerm_destroy $term
  }
}

write_verilog -remove_cells {TAPCELL* FILLER* DECAP*} $::env(NETLIST_OUT)
