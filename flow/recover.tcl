# RECOVER: HOLD BUFFERS THAT THE PATHS NO LONGER NEED
# Release 2.2's third stage, on the trimmed routed layout, timed on its
# extraction (floorplan notes, Release 2.2). Release 2.1's repairs put 4,012
# hold buffers in, 2,170 of them in its last repair on the routed layout,
# whose repair keeps more slack in hand than it is asked for; the trim has
# since narrowed the register spread. A hold buffer goes when the hold slack
# through it, less its own delay at the fast corner, keeps recover_hold_keep
# in every mode: its input net then drives its loads. All are judged on the
# timing as read; the last stage mends an endpoint that two removals on one
# path took under the floor.
source [file join [file dirname [info script]] routed.tcl]

routed_session retrim recover
set block [ord::get_db_block]

# The least arrival at a pin, over both edges.
proc pin_early_arrival {pin} {
  set values {}
  foreach edge {rise fall} {
    set value [get_property [get_pins $pin] arrival_min_$edge]
    if {[string is double -strict $value] && abs($value) < 1e6} {
      lappend values $value
    }
  }
  return [expr {[llength $values] > 0 ? [tcl::mathfunc::min {*}$values] : ""}]
}

set candidates {}
foreach inst [$block getInsts] {
  if {[regexp {^hold[0-9]+$} [$inst getName]] && [regexp $recover_hold_cells [[$inst getMaster] getName]] \
      && ![$inst isDoNotTouch]} {
    lappend candidates $inst
  }
}
puts "recover: [llength $candidates] hold buffers"
if {[llength $candidates] == 0} {
  stage_fail "recover: no hold buffer found"
}

# Slack and delay of every candidate, read mode by mode: the hold slack at
# its output (the fast scene binds) and its least delay.
set slack [dict create]
set delay [dict create]
foreach mode $timing_modes {
  set_mode $mode
  foreach inst $candidates {
    set name [$inst getName]
    set value [get_property [get_pins $name/X] slack_min]
    if {[string is double -strict $value] && abs($value) < 1e6} {
      if {![dict exists $slack $name] || $value < [dict get $slack $name]} {
        dict set slack $name $value
      }
    }
    if {$mode eq "func"} {
      set from [pin_early_arrival $name/A]
      set to [pin_early_arrival $name/X]
      if {$from ne "" && $to ne ""} {
        dict set delay $name [expr {$to - $from}]
      }
    }
  }
}
set_mode func

# Buffers in series on one path each count their own delay only, so the
# last repair mends what two removals on one path take together.
set named {}
set before [routed_snapshot]
routed_begin_edits
set removed 0
foreach inst $candidates {
  set name [$inst getName]
  if {![dict exists $slack $name] || ![dict exists $delay $name]} {
    continue
  }
  if {[dict get $slack $name] - [dict get $delay $name] < $recover_hold_keep} {
    continue
  }
  # The input net takes the buffer's loads; a port on the output net stays
  # with its buffer.
  set net_name [routed_remove_buffer $inst]
  if {$net_name eq ""} {
    continue
  }
  lappend named $net_name
  incr removed
}
set_mode func
puts "recover: $removed hold buffers taken out, [expr {[llength $candidates] - $removed}] kept"
routed_report "recover after the hold buffers"

routed_finish $before $named recover
