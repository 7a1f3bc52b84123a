# RECOVER: HOLD BUFFERS THAT THE PATHS NO LONGER NEED
# Release 2.2's third stage, on the trimmed routed layout, timed on its
# extraction (floorplan notes, Release 2.2). Release 2.1's repairs put 4,012
# hold buffers in, 2,170 of them in its last repair on the routed layout,
# whose repair keeps more slack in hand than it is asked for; the trim has
# since narrowed the register spread. A hold buffer goes when, in every
# scene, the hold slack through it less its own delay in that scene and the
# delays of the buffers already taken out of its chain keeps
# recover_hold_keep: its input net then drives its loads. A chain is a set
# of hold buffers joined output to input, which one path passes in turn. All
# are judged on the timing as read; the last stage mends an endpoint that two
# removals on one path through logic took under the floor.
source [file join [file dirname [info script]] routed.tcl]

routed_session retrim recover
set block [ord::get_db_block]

# Arrivals at a pin in one scene, by clock edge: a dict from the edge's label
# to {rise_min rise_max fall_min fall_max}, from the timer's report.
proc scene_arrivals {scene pin} {
  utl::teeStringBegin
  report_arrival -scene $scene -digits 5 [get_pins $pin]
  set text [utl::teeStringEnd]
  set times [dict create]
  foreach line [split $text "\n"] {
    if {[regexp {^\s*\((.*)\)\s+r\s+(\S+):(\S+)\s+f\s+(\S+):(\S+)\s*$} $line -> label r0 r1 f0 f1]} {
      dict set times $label [list $r0 $r1 $f0 $f1]
    }
  }
  return $times
}

proc finite {value} {
  return [expr {[string is double -strict $value] && abs($value) < 1e6}]
}

# The hold slack through a pin in one scene: the least over the path groups
# that the timer reports through it (clock groups and path delay constraints
# alike); "" if no timed path passes it there.
proc scene_hold_slack {scene pin} {
  utl::teeStringBegin
  report_checks -path_delay min -through [get_pins $pin] -scenes $scene -format end -digits 5
  set text [utl::teeStringEnd]
  set result ""
  foreach line [split $text "\n"] {
    if {[regexp {\s(-?[0-9.]+)\s+\((MET|VIOLATED)\)\s*$} $line -> value]} {
      if {$result eq "" || $value < $result} {
        set result $value
      }
    }
  }
  return $result
}

# The delay of a buffer in one scene: its output's earliest arrival less its
# input's, the larger of the two edges; "" if either is untimed.
proc scene_buffer_delay {scene name} {
  set in [scene_arrivals $scene $name/A]
  set out [scene_arrivals $scene $name/X]
  set result ""
  foreach index {0 2} {
    set early_in ""
    set early_out ""
    foreach times [dict values $in] {
      set value [lindex $times $index]
      if {[finite $value] && ($early_in eq "" || $value < $early_in)} {
        set early_in $value
      }
    }
    foreach times [dict values $out] {
      set value [lindex $times $index]
      if {[finite $value] && ($early_out eq "" || $value < $early_out)} {
        set early_out $value
      }
    }
    if {$early_in ne "" && $early_out ne ""} {
      set value [expr {$early_out - $early_in}]
      if {$result eq "" || $value > $result} {
        set result $value
      }
    }
  }
  return $result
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

# Slack and delay of every candidate in every scene: the hold slack at its
# output, and its delay at the scene's corner, read in func.
set slack [dict create]
set delay [dict create]
foreach scene $scenes {
  set_mode [lindex [split $scene _] 0]
  foreach inst $candidates {
    set name [$inst getName]
    set value [scene_hold_slack $scene $name/X]
    if {$value ne ""} {
      dict set slack $name $scene $value
    }
  }
}
set_mode func
foreach corner {slow fast} {
  foreach inst $candidates {
    set name [$inst getName]
    set value [scene_buffer_delay func_$corner $name]
    if {$value ne ""} {
      dict set delay $name $corner $value
    }
  }
}
# The timer's own least hold slack at a pin, over the scenes of every mode,
# must agree with the least of the scenes' figures as read from its reports.
set disagree 0
foreach inst $candidates {
  set name [$inst getName]
  set value [get_property [get_pins $name/X] slack_min]
  if {![finite $value] || ![dict exists $slack $name]} {
    continue
  }
  set least [tcl::mathfunc::min {*}[dict values [dict get $slack $name]]]
  if {abs($least - $value) > 0.002} {
    if {$disagree < 5} {
      puts "recover: $name hold slack [format %.4f $value] as the timer reads it, [format %.4f $least] from its scenes"
    }
    incr disagree
  }
}
if {$disagree > 0} {
  stage_fail "recover: $disagree hold buffers' least slack disagrees with their scenes' reports"
}
set timed [dict size $slack]
puts "recover: $timed of [llength $candidates] hold buffers have a hold slack in some scene"
if {$timed == 0} {
  stage_fail "recover: no hold slack read on any hold buffer"
}

# Chains: hold buffers joined output to input, found by their nets.
set chain [dict create]
foreach inst $candidates {
  dict set chain [$inst getName] [$inst getName]
}
proc chain_root {name} {
  upvar 1 chain chain
  while {[dict get $chain $name] ne $name} {
    set name [dict get $chain $name]
  }
  return $name
}
foreach inst $candidates {
  set net [[$inst findITerm X] getNet]
  if {$net eq "NULL"} {
    continue
  }
  foreach term [$net getITerms] {
    set load [[$term getInst] getName]
    if {$load ne [$inst getName] && [dict exists $chain $load]} {
      set a [chain_root $load]
      set b [chain_root [$inst getName]]
      if {$a ne $b} {
        dict set chain $a $b
      }
    }
  }
}
set chains 0
foreach inst $candidates {
  if {[chain_root [$inst getName]] eq [$inst getName]} {
    incr chains
  }
}
puts "recover: $chains chains of hold buffers"
set candidate_names [lmap inst $candidates {$inst getName}]
set taken [dict create]

set named {}
set before [routed_snapshot]
routed_begin_edits
set removed 0
foreach inst $candidates {
  set name [$inst getName]
  if {![dict exists $slack $name] || ![dict exists $delay $name] || [dict size [dict get $delay $name]] < 2} {
    continue
  }
  set root [chain_root $name]
  set keeps 1
  dict for {scene value} [dict get $slack $name] {
    set corner [lindex [split $scene _] end]
    set spent [expr {[dict exists $taken $root $corner] ? [dict get $taken $root $corner] : 0.0}]
    if {$value - $spent - [dict get $delay $name $corner] < $recover_hold_keep} {
      set keeps 0
      break
    }
  }
  if {!$keeps} {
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
  foreach corner {slow fast} {
    set spent [expr {[dict exists $taken $root $corner] ? [dict get $taken $root $corner] : 0.0}]
    dict set taken $root $corner [expr {$spent + [dict get $delay $name $corner]}]
  }
}
set_mode func
puts "recover: $removed hold buffers taken out, [expr {[llength $candidates] - $removed}] kept"

# CHAINS INTO ONE DELAY CELL
# A chain of kept hold buffers in a row, each driving only the next, delays
# one path as one cell of recover_chain_cells may, at less power: every
# buffer of the chain and each of its inner nets switch with the path. Each
# such chain of two or more goes, and
# the smallest cell that keeps the hold slack at its loads, in every mode,
# at the chain's own figure or recover_hold_keep, whichever is less, and
# setup at the last stage's floor or the chain's own figure, whichever is
# less, takes its place; where none does, the chain's own cells go back.
proc pin_worst {pin side} {
  set worst ""
  foreach mode $::timing_modes {
    set_mode $mode
    set value [get_property [get_pins $pin] [expr {$side eq "max" ? "slack_max" : "slack_min"}]]
    if {[finite $value]} {
      set worst [expr {$worst eq "" ? $value : min($worst, $value)}]
    }
  }
  set_mode [lindex $::timing_modes 0]
  return $worst
}
proc pins_worst {pins side} {
  set worst ""
  foreach pin $pins {
    set value [pin_worst $pin $side]
    if {$value ne ""} {
      set worst [expr {$worst eq "" ? $value : min($worst, $value)}]
    }
  }
  return $worst
}
set kept [dict create]
foreach name $candidate_names {
  if {[$block findInst $name] ne "NULL"} {
    dict set kept $name 1
  }
}
proc kept_hold_load {net} {
  upvar 1 kept kept
  set loads [lmap term [$net getITerms] {expr {[$term isInputSignal] ? $term : [continue]}}]
  if {[llength $loads] == 1 && [dict exists $kept [[[lindex $loads 0] getInst] getName]]} {
    return [[[lindex $loads 0] getInst] getName]
  }
  return ""
}
set chains_found {}
dict for {name one} $kept {
  set inst [$block findInst $name]
  set driver ""
  foreach term [[[$inst findITerm A] getNet] getITerms] {
    if {[$term isOutputSignal]} {
      set driver [[$term getInst] getName]
    }
  }
  # A chain starts at a kept buffer whose driver is not one that drives it alone.
  if {$driver ne "" && [dict exists $kept $driver] && [kept_hold_load [[[$block findInst $driver] findITerm X] getNet]] eq $name} {
    continue
  }
  set chain [list $name]
  set next [kept_hold_load [[$inst findITerm X] getNet]]
  while {$next ne ""} {
    lappend chain $next
    set next [kept_hold_load [[[$block findInst $next] findITerm X] getNet]]
  }
  if {[llength $chain] >= 2} {
    lappend chains_found $chain
  }
}
puts "recover: [llength $chains_found] chains of two or more kept hold buffers in a row"
set collapsed 0
set kept_chains 0
set cells_out 0
set cells_in 0
set chain_index 0
set setup_floor [expr {[info exists final_setup_floor] ? $final_setup_floor : 0}]
foreach chain $chains_found {
  set last [$block findInst [lindex $chain end]]
  set loads {}
  set touchable 1
  foreach term [[[$last findITerm X] getNet] getITerms] {
    if {[$term isInputSignal]} {
      lappend loads "[[$term getInst] getName]/[[$term getMTerm] getName]"
      if {[[$term getInst] isDoNotTouch]} {
        set touchable 0
      }
    }
  }
  if {!$touchable || [llength $loads] == 0 || [llength [[[$last findITerm X] getNet] getBTerms]] > 0} {
    continue
  }
  set hold_before [pins_worst $loads min]
  set setup_before [pins_worst $loads max]
  if {$hold_before eq ""} {
    continue
  }
  set hold_aim [expr {min($hold_before, $recover_hold_keep)}]
  set setup_aim [expr {$setup_before eq "" ? "" : min($setup_before, $setup_floor)}]
  set masters [lmap buffer $chain {[[$block findInst $buffer] getMaster] getName}]
  foreach buffer $chain {
    lappend named [routed_remove_buffer [$block findInst $buffer]]
  }
  set placed {}
  set done 0
  foreach cell $recover_chain_cells {
    set cell_inst [insert_buffer -buffer_cell $cell -load_pins [get_pins $loads] \
      -buffer_name recover_chain_$chain_index -net_name recover_chain_$chain_index]
    incr chain_index
    set hold_now [pins_worst $loads min]
    set setup_now [pins_worst $loads max]
    if {$hold_now ne "" && $hold_now >= $hold_aim && ($setup_aim eq "" || ($setup_now ne "" && $setup_now >= $setup_aim))} {
      set placed [list [get_full_name $cell_inst]]
      set done 1
      break
    }
    if {$kept_chains < 10} {
      puts [format "recover: chain before %s with one %s: hold %s, setup %s against %.3f and %s" [lindex $loads 0] $cell \
        $hold_now $setup_now $hold_aim $setup_aim]
    }
    lappend named {*}[routed_remove_buffer [$block findInst [get_full_name $cell_inst]]]
  }
  if {!$done} {
    # No one cell keeps both: the chain's own cells go back in their order.
    set pins $loads
    foreach cell [lreverse $masters] {
      set cell_inst [insert_buffer -buffer_cell $cell -load_pins [get_pins $pins] \
        -buffer_name recover_chain_$chain_index -net_name recover_chain_$chain_index]
      incr chain_index
      set pins [list [get_full_name $cell_inst]/A]
    }
    incr kept_chains
    continue
  }
  incr cells_out [llength $chain]
  incr cells_in [llength $placed]
  incr collapsed
  puts [format "recover: chain of %d before %s, hold %.3f -> %.3f ns, setup %s, one %s" [llength $chain] \
    [lindex $loads 0] $hold_before [pins_worst $loads min] [expr {$setup_before eq "" ? "untimed" : [format %.3f $setup_before]}] \
    [[[$block findInst [lindex $placed 0]] getMaster] getName]]
}
set named [lsearch -all -inline -not -exact $named ""]
puts "recover: $collapsed chains, $cells_out hold buffers out, $cells_in cells in; $kept_chains chains put back as they were"
routed_report "recover after the hold buffers"

routed_finish $before $named recover
