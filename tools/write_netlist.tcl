# laypnr -exit tools/write_netlist.tcl, with DATABASE, NETLIST and REMOVED_PORTS set
read_db $::env(DATABASE)
set block [ord::get_db_block]

# PORTS LEFT OUT
# The database is not written back, so the ports go from this copy only.
foreach bterm [$block getBTerms] {
  regsub {\[\d+\]$} [$bterm getName] {} port
  if {$port in $::env(REMOVED_PORTS)} {
    $bterm disconnect
    odb::dbBTerm_destroy $bterm
  }
}

# PHYSICAL CELLS
set physical {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set signals 0
  foreach mterm [$master getMTerms] {
    if {[$mterm getSigType] ni {POWER GROUND}} {
      incr signals
    }
  }
  if {$signals == 0 && [$master getName] ni $physical} {
    lappend physical [$master getName]
  }
}

write_verilog -remove_cells $physical $::env(NETLIST)
