# Netlist of a layout stage, optionally without some ports

read_db $::env(NETLIST_ODB)
set block [ord::get_db_block]

# Ports that the reference lacks (scan outputs) go, and their nets stay inside
foreach pattern $::env(NETLIST_DROP_PORTS) {
  foreach bterm [$block getBTerms] {
    if {[string match $pattern [$bterm getName]]} {
      odb::dbBTerm_destroy $bterm
    }
  }
}

write_verilog $::env(NETLIST_FILE)
