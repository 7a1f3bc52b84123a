# FINAL: THE LAST REPAIR OF RELEASE 2.2
# Release 2.2's last stage, on the trimmed routed layout, timed on its
# extraction: the routed repair of release 2.1's last stage (flow/eco.tcl)
# again, since the gates and the trim moved clock arrivals.
# Slew and capacitance within the grade's electrical margin, setup up to
# final_setup_floor, and hold up to the grade's routed hold floor.
source [file join [file dirname [info script]] routed.tcl]

routed_session respread final
set block [ord::get_db_block]

if {![info exists electrical_margin]} {
  set electrical_margin 15
}
set slew_share [sta::max_slew_check_slack_limit]
set load_share [sta::max_capacitance_check_slack_limit]
set electrical [expr {min($slew_share, $load_share) < $electrical_margin / 100.0}]
puts [format "final: least slew slack %.1f%% of its limit, least capacitance slack %.1f%%, margin %d%%" \
  [expr {$slew_share * 100}] [expr {$load_share * 100}] $electrical_margin]

set setup_floor [expr {[info exists final_setup_floor] ? $final_setup_floor : 0}]
set hold_floor [expr {[info exists eco_hold_floor] ? $eco_hold_floor : 0}]
set setup [routed_worst -max]
set hold [routed_worst -min]

set named {}
set before [routed_snapshot]
routed_begin_edits
routed_test_net_repair final
if {$electrical} {
  repair_design -slew_margin $electrical_margin -cap_margin $electrical_margin
}
if {$setup < $setup_floor} {
  repair_timing -setup -setup_margin $setup_floor
  routed_report "final after setup repair"
}
# HOLD
# The repair's own hold pass keeps more in hand than it is asked for on the
# routed layout (run record "Release 2.2", final stage), so the endpoints
# under the floor each get one delay cell before their pin, the smallest of
# final_hold_cells that lifts them to the floor while setup at the pin keeps
# the setup floor; one that none lifts keeps the largest that helps, and is
# named.
proc hold_endpoints {floor} {
  set ends [dict create]
  foreach mode $::timing_modes {
    set_mode $mode
    foreach path [find_timing_paths -path_delay min -group_path_count 1000 -endpoint_path_count 1 -slack_max $floor] {
      set pin [get_full_name [get_property $path endpoint]]
      set slack [get_property $path slack]
      if {![dict exists $ends $pin] || $slack < [dict get $ends $pin]} {
        dict set ends $pin $slack
      }
    }
  }
  set_mode [lindex $::timing_modes 0]
  return $ends
}
# An endpoint is a pin or an output port.
proc endpoint_object {name} {
  set pin [get_pins -quiet $name]
  return [expr {[llength $pin] ? $pin : [get_ports $name]}]
}
# The pin before which an endpoint's delay cell goes: the pin itself, or for
# an output port the input of the buffer that drives only the port.
proc endpoint_load_pin {name} {
  set pin [get_pins -quiet $name]
  if {[llength $pin]} {
    return $pin
  }
  set bterm [[ord::get_db_block] findBTerm $name]
  if {$bterm eq "NULL"} {
    return ""
  }
  set net [$bterm getNet]
  if {$net eq "NULL" || [llength [$net getITerms]] != 1} {
    return ""
  }
  set inst [[lindex [$net getITerms] 0] getInst]
  set inputs [lmap term [$inst getITerms] {expr {[$term isInputSignal] ? $term : [continue]}}]
  if {[llength $inputs] != 1} {
    return ""
  }
  return [get_pins [$inst getName]/[[[lindex $inputs 0] getMTerm] getName]]
}
proc pin_worst {pin side} {
  set worst ""
  foreach mode $::timing_modes {
    set_mode $mode
    set value [get_property [endpoint_object $pin] [expr {$side eq "max" ? "slack_max" : "slack_min"}]]
    if {[string is double -strict $value] && abs($value) < 1e6} {
      set worst [expr {$worst eq "" ? $value : min($worst, $value)}]
    }
  }
  set_mode [lindex $::timing_modes 0]
  return $worst
}
set ends [hold_endpoints $hold_floor]
puts "final: [dict size $ends] endpoints under the hold floor of $hold_floor ns"
set fixed 0
set index 0
dict for {pin slack} $ends {
  set now [pin_worst $pin min]
  if {$now eq "" || $now >= $hold_floor} {
    continue
  }
  set chosen ""
  set load_pin [endpoint_load_pin $pin]
  if {$load_pin eq ""} {
    stage_fail "final: no pin before the endpoint $pin for a delay cell"
  }
  foreach cell $final_hold_cells {
    set buffer [insert_buffer -buffer_cell $cell -load_pins $load_pin \
      -buffer_name final_hold_$index -net_name final_hold_$index]
    set name [get_full_name $buffer]
    set hold_now [pin_worst $pin min]
    set setup_now [pin_worst $pin max]
    if {$hold_now ne "" && $hold_now >= $hold_floor && ($setup_now eq "" || $setup_now >= $setup_floor)} {
      set chosen $cell
      break
    }
    lappend named {*}[routed_remove_buffer [[ord::get_db_block] findInst $name]]
  }
  if {$chosen eq ""} {
    puts [format "final: hold at %s stays %.3f ns" $pin $now]
  } else {
    incr fixed
    puts [format "final: hold at %s %.3f -> %.3f ns with %s" $pin $now [pin_worst $pin min] $chosen]
  }
  incr index
}
puts "final: $fixed endpoints mended with one delay cell each"
routed_report "final after repair"
routed_finish $before $named final
