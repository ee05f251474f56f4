# Delay that one ECO connection through a spare cell adds at SS. The path
# runs from a register through a driver, a wire out to the spare, the spare
# and a wire back to the capturing register. The reference path joins the
# driver to the register directly. Both wires are as long as the reach, or
# only the second where the spare stands beside the driver. The wires have
# the M4 and M5 resistance and capacitance that sign-off's extraction gives
# each level (run record "Flow extraction against sign-off extraction").
source [file join [file dirname [info script]] .. flow platform.tcl]
suppress_msg 1212

set out_dir $::env(REACH_DIR)
file mkdir $out_dir
set levels {
  eca_slice {18.5 0.150}
  eca_top   {18.5 0.131}
}
set lengths {0 10 20 30 40 50 60}
set drivers {INVx1_ASAP7_75t_R INVx2_ASAP7_75t_R}
set spares {NAND2x1_ASAP7_75t_R BUFx4_ASAP7_75t_R}

foreach lib [corner_libs SS] {
  read_liberty $lib
}

# NETLIST
# One reference and one spare path for each case.
set cases {}
foreach driver $drivers {
  foreach spare $spares {
    foreach wires {2 1} {
      foreach length $lengths {
        lappend cases [list [llength $cases] $driver $spare $wires $length]
      }
    }
  }
}
set netlist [open $out_dir/reach.v w]
puts $netlist "module reach (clk, in);"
puts $netlist "  input clk, in;"
foreach case $cases {
  lassign $case index driver spare
  puts $netlist "  wire q$index, near$index, far$index, back$index, high$index;"
  puts $netlist "  DFFHQNx1_ASAP7_75t_R launch$index (.CLK(clk), .D(in), .QN(q$index));"
  puts $netlist "  $driver drive$index (.A(q$index), .Y(near$index));"
  puts $netlist "  DFFHQNx1_ASAP7_75t_R direct$index (.CLK(clk), .D(near$index));"
  puts $netlist "  $driver far_drive$index (.A(q$index), .Y(far$index));"
  if {[string match NAND* $spare]} {
    puts $netlist "  TIEHIx1_ASAP7_75t_R tie$index (.H(high$index));"
    puts $netlist "  $spare spare$index (.A(far$index), .B(high$index), .Y(back$index));"
  } else {
    puts $netlist "  $spare spare$index (.A(far$index), .Y(back$index));"
  }
  puts $netlist "  DFFHQNx1_ASAP7_75t_R capture$index (.CLK(clk), .D(back$index));"
}
puts $netlist "endmodule"
close $netlist
read_verilog $out_dir/reach.v
link_design reach
create_clock -name clk -period 1000 [get_ports clk]
set_input_delay 0 -clock clk [get_ports in]

# Each wire is one resistance with half of its capacitance at each end.
proc write_parasitics {file ohm_per_um ff_per_um} {
  set spef [open $file w]
  puts $spef "*SPEF \"IEEE 1481-1998\"\n*DESIGN \"reach\"\n*DATE \"\"\n*VENDOR \"\"\n*PROGRAM \"\"\n*VERSION \"\"\n*DESIGN_FLOW \"\"\n*DIVIDER /\n*DELIMITER :\n*BUS_DELIMITER \[ \]\n*T_UNIT 1 PS\n*C_UNIT 1 FF\n*R_UNIT 1 OHM\n*L_UNIT 1 HENRY\n"
  foreach case $::cases {
    lassign $case index driver spare wires length
    set spans [list [expr {$wires == 2 ? $length : 0}] $length]
    foreach net [list far$index back$index] from [list far_drive$index:Y spare$index:Y] to [list spare$index:A capture$index:D] span $spans {
      set ohms [expr {$ohm_per_um * max($span, 0.5)}]
      set half [expr {$ff_per_um * max($span, 0.5) / 2}]
      puts $spef "*D_NET $net [expr {2 * $half}]\n*CONN\n*I $from O\n*I $to I\n*CAP\n1 $from $half\n2 $to $half\n*RES\n1 $from $to $ohms\n*END\n"
    }
  }
  close $spef
}

# ADDED DELAY
puts "level driver spare wires [join [lmap length $lengths {format %sum $length}] { }]"
dict for {level rc} $levels {
  lassign $rc ohm_per_um ff_per_um
  write_parasitics $out_dir/$level.spef $ohm_per_um $ff_per_um
  read_spef $out_dir/$level.spef
  foreach driver $drivers {
    foreach spare $spares {
      foreach wires {2 1} {
        set row [list $level [regsub {_ASAP7_75t_R} $driver {}] [regsub {_ASAP7_75t_R} $spare {}] $wires]
        foreach case $cases {
          lassign $case index case_driver case_spare case_wires length
          if {$case_driver eq $driver && $case_spare eq $spare && $case_wires == $wires} {
            set direct [get_property [get_pins direct$index/D] slack_max]
            set spared [get_property [get_pins capture$index/D] slack_max]
            lappend row [format %.1f [expr {$direct - $spared}]]
          }
        }
        puts [join $row { }]
      }
    }
  }
}
