source [file join [file dirname [info script]] setup.tcl]

read_stage 6_global_place

set block [ord::get_db_block]

# CLOCK OF EACH FLOP
# Walks back from a clock pin through clock gates and buffers to the port.
proc clock_root {iterm} {
  set net [$iterm getNet]
  while {$net ne "NULL"} {
    foreach bterm [$net getBTerms] {
      if {[$bterm getIoType] eq "INPUT"} {
        return [$bterm getName]
      }
    }
    set driver ""
    foreach candidate [$net getITerms] {
      if {[$candidate isOutputSignal]} {
        set driver [$candidate getInst]
      }
    }
    if {$driver eq ""} {
      return ""
    }
    set inputs {}
    foreach pin [$driver getITerms] {
      if {[$pin isInputSignal]} {
        dict set inputs [[$pin getMTerm] getName] $pin
      }
    }
    if {[dict exists $inputs CLK]} {
      set net [[dict get $inputs CLK] getNet]
    } elseif {[dict size $inputs] == 1} {
      set net [[lindex [dict values $inputs] 0] getNet]
    } else {
      return ""
    }
  }
  return ""
}

set flops_of {}
foreach inst [instances_of SDF*] {
  set root [clock_root [$inst findITerm CLK]]
  if {![dict exists $scan_chains $root]} {
    error "scan flop [$inst getName] is clocked from '$root', which has no chains"
  }
  dict lappend flops_of $root $inst
}

proc port_of {name} {
  set bterm [[ord::get_db_block] findBTerm $name]
  if {$bterm eq "NULL"} {
    error "no port $name"
  }
  return $bterm
}

proc output_net {flop} {
  set pin [$flop findITerm QN]
  set net [$pin getNet]
  if {$net eq "NULL"} {
    set net [odb::dbNet_create [ord::get_db_block] "[$flop getName]_scan"]
    $pin connect $net
  }
  return $net
}

# Removes the tie cell that held an unused scan output low.
proc free_output_port {bterm} {
  set net [$bterm getNet]
  if {$net eq "NULL"} {
    return
  }
  $bterm disconnect
  if {[llength [$net getBTerms]] == 0} {
    set loads 0
    set drivers {}
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        lappend drivers [$iterm getInst]
      } else {
        incr loads
      }
    }
    if {$loads == 0} {
      foreach tie $drivers {
        if {[string match TIE* [[$tie getMaster] getName]]} {
          odb::dbInst_destroy $tie
        }
      }
      odb::dbNet_destroy $net
    }
  }
}

proc y_of {inst} { return [lindex [$inst getLocation] 1] }
proc x_of {inst} { return [lindex [$inst getLocation] 0] }

# CHAINS BY LOCATION
# Each clock's flops are cut into bands of equal count from south to north.
# A chain runs east along the lower half of its band and comes back west
# along the upper half, so both of its ends lie near the scan pins.
set report [open $results/scan_chains.txt w]
dict for {clock chain_ports} $scan_chains {
  lassign $chain_ports first_port chain_count
  set flops [lsort -command {apply {{a b} {expr {[y_of $a] - [y_of $b]}}}} [dict get $flops_of $clock]]
  set total [llength $flops]
  if {$total > $chain_count * $scan_max_length} {
    error "$total flops on $clock do not fit $chain_count chains of $scan_max_length"
  }

  for {set chain 0} {$chain < $chain_count} {incr chain} {
    set band [lrange $flops [expr {$chain * $total / $chain_count}] [expr {($chain + 1) * $total / $chain_count - 1}]]
    set half [expr {[llength $band] / 2}]
    set outward [lsort -increasing -command {apply {{a b} {expr {[x_of $a] - [x_of $b]}}}} [lrange $band 0 [expr {$half - 1}]]]
    set inward  [lsort -decreasing -command {apply {{a b} {expr {[x_of $a] - [x_of $b]}}}} [lrange $band $half end]]
    set order [concat $outward $inward]

    # A chain that ends on a synchronizer's first stage would carry an
    # asynchronous input to a scan output, so such a flop moves inward.
    set last [expr {[llength $order] - 1}]
    for {set index $last} {$index >= 0} {incr index -1} {
      if {![string match $sync_first_stage [[lindex $order $index] getName]]} {
        break
      }
    }
    if {$index < 0} {
      error "chain $chain of $clock holds only synchronizer first stages"
    }
    if {$index != $last} {
      set order [concat [lreplace $order $index $index] [list [lindex $order $index]]]
    }

    set port [expr {$first_port + $chain}]
    set scan_in [port_of "$scan_in_port\[$port\]"]
    set source_net [$scan_in getNet]
    if {$source_net eq "NULL"} {
      set source_net [odb::dbNet_create $block "$scan_in_port\[$port\]"]
      $scan_in connect $source_net
    } elseif {[llength [$source_net getITerms]]} {
      error "[$scan_in getName] already drives [llength [$source_net getITerms]] pins"
    }
    foreach flop $order {
      [$flop findITerm SI] connect $source_net
      set source_net [output_net $flop]
    }
    set scan_out [port_of "$scan_out_port\[$port\]"]
    free_output_port $scan_out
    $scan_out connect $source_net

    set line [format "%-8s %3d %4d  %s .. %s" $clock $port [llength $order] \
      [[lindex $order 0] getName] [[lindex $order end] getName]]
    puts "Scan chain: $line"
    puts $report $line
  }
}
close $report

write_stage 7_scan_stitch
