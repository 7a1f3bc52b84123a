# GATES: THE ROOT GATES' ENABLE PATHS ON THE ROUTED CLOCK
# Release 2.2's first stage on release 2.1's routed layout, timed on its
# extraction (floorplan notes, Release 2.2). A clock gate at the core_clk
# root whose enable path keeps less than trim_enable_aim at the slow corner
# in any mode takes padding buffers from below it to above it: its clock pin
# then comes later by their delay and the wire to them, which the enable path
# gains, while its registers lose nothing. What the move adds to the branch
# is taken out by the next stage, which balances every branch.
source [file join [file dirname [info script]] routed.tcl]

routed_session eco gates
set block [ord::get_db_block]
set heads [core_root_heads]

# Worst setup slack at a pin over every mode, at its slow scene.
proc pin_setup_slack {pin} {
  set worst ""
  foreach mode $::timing_modes {
    set_mode $mode
    set value [get_property [get_pins $pin] slack_max]
    if {[string is double -strict $value] && abs($value) < 1e6} {
      set worst [expr {$worst eq "" ? $value : min($worst, $value)}]
    }
  }
  set_mode func
  return $worst
}

set named {}
set before [routed_snapshot]
routed_begin_edits
routed_test_net_repair gates
set held {}
foreach head $heads {
  foreach inst [concat [list $head] [pad_chain $head]] {
    if {[$inst isDoNotTouch]} {
      $inst setDoNotTouch 0
      lappend held [$inst getName]
    }
  }
}
# ROOT GATES
set moved_total 0
foreach head $heads {
  if {![split_is_gate $head]} {
    continue
  }
  set name [$head getName]
  set slack [pin_setup_slack $name/GATE]
  if {$slack eq "" || $slack >= $trim_enable_aim} {
    continue
  }
  set chain [pad_chain $head]
  set delay [pad_delay $head $chain]
  if {$delay eq "" || $delay <= 0} {
    # A gate with no padding below it keeps its clock pin: new buffers above
    # it would make its registers as much later than the other branches',
    # which the next stage cannot take back without padding. Its enable path
    # is left to the last stage's setup repair, and sign-off judges it.
    if {$slack < 0} {
      stage_fail [format "gates: gate %s misses %.3f ns on its enable and has no padding to move" $name $slack]
    }
    puts [format "gates: gate %-48s enable slack %.3f ns, no padding below it; left to the last repair" $name $slack]
    continue
  }
  set count [expr {min([llength $chain], int(ceil(($trim_enable_aim - $slack) / $trim_enable_gain)))}]
  # The first count buffers go between the clock and the gate's clock pin:
  # the clock's net feeds the first, the last feeds the gate, and the gate
  # drives what the last drove.
  set moved [lrange $chain 0 [expr {$count - 1}]]
  set first [lindex $moved 0]
  set last [lindex $moved end]
  set clock_term [$head findITerm CLK]
  set gate_out [$head findITerm GCLK]
  set clock_net [$clock_term getNet]
  set gate_net [$gate_out getNet]
  set last_net [[$last findITerm X] getNet]
  # A diode on the gate's output net guards the wire to the first padding
  # buffer; that wire then runs from the gate to the first buffer left below
  # it, beside which the diode stands, so the diode goes with it.
  set diodes [pad_diodes $gate_net]
  foreach term [concat [list $clock_term $gate_out [$last findITerm X] [$first findITerm A]] $diodes] {
    $term disconnect
  }
  [$first findITerm A] connect $clock_net
  [$last findITerm X] connect $gate_net
  $clock_term connect $gate_net
  $gate_out connect $last_net
  foreach term $diodes {
    $term connect $last_net
  }
  lappend named [$clock_net getName] [$gate_net getName] [$last_net getName]
  # The moved buffers stand beside the gate.
  lassign [$head getLocation] x y
  foreach inst $moved {
    $inst setLocation $x $y
    $inst setPlacementStatus PLACED
    foreach term [$inst getITerms] {
      if {[$term getNet] ne "NULL"} {
        lappend named [[$term getNet] getName]
      }
    }
  }
  incr moved_total $count
  puts [format "gates: gate %-48s enable slack %.3f ns, %d of %d padding buffers (%.3f ns each) moved above it" \
    $name $slack $count [llength $chain] $delay]
}
puts "gates: $moved_total padding buffers moved above their gates"

foreach name $held {
  [$block findInst $name] setDoNotTouch 1
}
routed_finish $before $named gates
