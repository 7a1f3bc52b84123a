source [file join [file dirname [info script]] common.tcl]
# SPREAD: CLOCK TREE CELLS SIZED FOR THE REGISTER SPREAD
# A stage on the routed layout, timed on its input's extraction, that sizes
# the tree's own cells (clkbuf_*, below the root gates and their padding) so
# that the core_clk registers spread no wider than the part's bound less a
# margin at both corners, and then gives cluster drivers the next smaller
# cell where their registers stay inside that window.
#
# The tree builder balances its branches on estimates; once routed, a few
# clusters stand apart from the rest (on the grade of the flow of d76299a, 11
# registers under two weak drivers came 16 to 24 ps after all others at
# slow, and four spare flops hung alone on long leaf wires came last at
# fast). The trim stages balance branch means, not clusters, so these tails
# set the spread. Each step here takes the latest (or earliest) register at
# the corner that is furthest over its aim and tries the next larger (or
# smaller) size of each tree cell on its clock path, up to spread_levels
# above its cluster driver; the swap that narrows the widest spread most is
# kept. A driver of the smaller size takes about half the internal energy
# and input load on every edge, so the second pass spends the room that the
# window leaves on power.
#
# Every swap is judged on the registers below the swapped cell's driver (its
# neighbours see another load), at both corners. A register that comes
# later by d may lose d of hold at its inputs and d of setup on the paths
# that it launches; one that comes earlier loses hold on the paths that it
# launches and setup at its inputs. A swap stays only where every register
# so moved keeps the floors below (or, if under one already, loses
# nothing), and the clock slew at slow stays within the tree's target.
#
# Rerouting a swapped cell's nets lays them again, and on the grade a long
# clock net so laid came out up to 16 ps slower at slow than the wire it
# replaced, which the swap's estimate on the old extraction does not see.
# So the stage runs twice, as the trim does: spread, on the input's
# extraction, and respread (flow/respread.tcl), on the extraction of the
# first, which mends the tails that the first left; the smaller drivers are
# given only in the first.
#
# Inputs from the environment: SPREAD_INPUT, the stage whose database the
# first pass reads; CLOCK_SPREAD_LIMITS, the part's bound by corner (ns),
# which the clock check judges; SPREAD_SMALLER, 1 where the first pass gives
# smaller cluster drivers, 0 where it does not (a part whose last repair
# comes before this stage, since the drivers move the registers' mean, and
# with it the reference of the port budgets).
# routed.tcl sources common.tcl again, which would put the tree's macro
# check back in place of a part's own (flow/part_2k_stage.tcl); respread
# keeps it before it sources this file.
if {![info exists part_macro_check]} {
  set part_macro_check [list [info args check_macros] [info body check_macros]]
}
source [file join [file dirname [info script]] routed.tcl]
proc check_macros [lindex $part_macro_check 0] [lindex $part_macro_check 1]

# SETTINGS
# The aim is the bound less this margin (ns): routing the swapped cells'
# nets again moved arrivals by a few ps on the grade.
set spread_margin 0.015
# Tree cells of a register's clock path tried, counting its cluster driver
# as the first.
set spread_levels 5
# A cell is tried only where the registers below its driver number at most
# this many, so that each swap stays local.
set spread_reach 1200
# Swaps of the first pass at most.
set spread_steps 200
# A smaller cluster driver's input net, the net of the driver above it, is
# laid again, and on the grade such nets came out slower by up to 26 ps at
# slow: a driver takes the smaller cell only where every register below
# the driver above it stays this far (ns) under the latest at each corner.
set spread_reroute_room {slow 0.03 fast 0.015}
# The constraints' derates (the modes' SDC): a register's nominal arrival
# is its late arrival over the late derate at slow and its early arrival
# over the early derate at fast, as the clock check takes the mean of the
# two.
set spread_derates {early 0.95 late 1.05}
# The clock slew at slow that a swapped cell and the registers below it
# must keep (the tree's own target where the part sets one).
set spread_slew [expr {[info exists clock_tree_slew] ? $clock_tree_slew : 0.14}]
# Setup and hold that a moved register keeps on its paths (ns).
set spread_setup_floor [expr {[info exists final_setup_floor] ? $final_setup_floor : 0.1}]
set spread_hold_floor [expr {[info exists eco_hold_floor] ? $eco_hold_floor : 0.05}]
set spread_sizes {1 2 4 8 16}
# The cell put in ahead of a cluster's driver, or of a register's own clock
# pin, where no smaller cell brings an early register up: the trim's padding
# buffer.
set spread_delay_cell sg13g2_buf_1

foreach name {SPREAD_INPUT CLOCK_SPREAD_LIMITS SPREAD_SMALLER} {
  if {![info exists ::env($name)] || [string trim $::env($name)] eq ""} {
    stage_fail "spread: $name is not set"
  }
}
set limits $::env(CLOCK_SPREAD_LIMITS)
if {[catch {dict size $limits}] || ![dict exists $limits slow] || ![dict exists $limits fast]} {
  stage_fail "spread: CLOCK_SPREAD_LIMITS '$limits' gives no bound for slow and fast"
}
set aim [dict create slow [expr {[dict get $limits slow] - $spread_margin}] \
  fast [expr {[dict get $limits fast] - $spread_margin}]]

# The clock check reads the extraction as written at both corners, while the
# routed stages scale its capacitance by corner as sign-off does; this stage
# aims at the check's figure, so it reads the extraction as written. The
# floors are then judged on it too; the last repair after this stage times
# with the scale again.
unset -nocomplain corner_capacitance
set spread_stage $::env(LAYOUT_STAGE)
if {$spread_stage ni {spread respread}} {
  stage_fail "spread: unknown stage $spread_stage"
}
set spread_input [expr {$spread_stage eq "spread" ? $::env(SPREAD_INPUT) : "spread"}]
set spread_smaller [expr {$spread_stage eq "spread" && $::env(SPREAD_SMALLER) eq "1"}]
routed_session $spread_input $spread_stage
set block [ord::get_db_block]
set db [ord::get_db]
set_mode func
set late_derate [dict get $spread_derates late]
set early_derate [dict get $spread_derates early]

# REGISTERS AND THEIR CLOCK PATHS
# Every core_clk register clock pin but the clock gates' and the macros';
# for each, the tree cells above it, its cluster driver first.
proc spread_tree_cell {inst} {
  return [string match clkbuf_* [$inst getName]]
}
proc spread_driver {iterm} {
  set net [$iterm getNet]
  if {$net eq "NULL"} {
    return ""
  }
  foreach term [$net getITerms] {
    if {[$term isOutputSignal]} {
      return [$term getInst]
    }
  }
  return ""
}
set regs {}
set path [dict create]
set below [dict create]
set parent [dict create]
foreach pin [all_registers -clock_pins] {
  set cell [get_cells -of_objects $pin]
  if {[get_property $cell ref_name] eq $clock_gate_cell} {
    continue
  }
  set inst [$block findInst [get_full_name $cell]]
  if {[[$inst getMaster] isBlock]} {
    continue
  }
  if {"core_clk" ni [lmap clock [get_property $pin clocks] {get_name $clock}]} {
    continue
  }
  set name [get_full_name $pin]
  lappend regs $name
  set cells {}
  set iterm [$inst findITerm [get_property $pin lib_pin_name]]
  while {1} {
    set driver [spread_driver $iterm]
    if {$driver eq "" || ![spread_tree_cell $driver]} {
      break
    }
    lappend cells [$driver getName]
    set iterm [$driver findITerm A]
    if {$iterm eq "NULL"} {
      break
    }
  }
  dict set path $name $cells
  foreach cell $cells {
    dict lappend below $cell $name
  }
  for {set i 0} {$i + 1 < [llength $cells]} {incr i} {
    dict set parent [lindex $cells $i] [lindex $cells [expr {$i + 1}]]
  }
}
puts "spread: [llength $regs] core_clk registers, [dict size $below] tree cells above them"
if {[llength $regs] == 0} {
  stage_fail "spread: no core_clk register found"
}

# ARRIVALS
proc spread_arrival {pin} {
  set p [get_pins $pin]
  set late [get_property $p arrival_max_rise]
  set early [get_property $p arrival_min_rise]
  if {![string is double -strict $late] || ![string is double -strict $early] || abs($late) > 1e6 || abs($early) > 1e6} {
    stage_fail "spread: $pin has no clock arrival"
  }
  return [list [expr {$late / $::late_derate}] [expr {$early / $::early_derate}]]
}
set now [dict create]
foreach pin $regs {
  dict set now $pin [spread_arrival $pin]
}
set start $now

proc spread_extremes {arrivals} {
  set result {}
  foreach index {0 1} {
    set low Inf
    set high -Inf
    set low_pin ""
    set high_pin ""
    dict for {pin values} $arrivals {
      set value [lindex $values $index]
      if {$value < $low} {
        set low $value
        set low_pin $pin
      }
      if {$value > $high} {
        set high $value
        set high_pin $pin
      }
    }
    lappend result $low $high $low_pin $high_pin
  }
  return $result
}
proc spread_score {arrivals} {
  lassign [spread_extremes $arrivals] slow_low slow_high - - fast_low fast_high
  return [expr {max(($slow_high - $slow_low) / [dict get $::aim slow], ($fast_high - $fast_low) / [dict get $::aim fast])}]
}
proc spread_report {label arrivals} {
  lassign [spread_extremes $arrivals] slow_low slow_high slow_low_pin slow_high_pin fast_low fast_high fast_low_pin fast_high_pin
  puts [format "spread %s: slow %.0f ps (%.3f %s to %.3f %s), fast %.0f ps (%.3f %s to %.3f %s); aims %.0f and %.0f ps" \
    $label [expr {($slow_high - $slow_low) * 1000}] $slow_low $slow_low_pin $slow_high $slow_high_pin \
    [expr {($fast_high - $fast_low) * 1000}] $fast_low $fast_low_pin $fast_high $fast_high_pin \
    [expr {[dict get $::aim slow] * 1000}] [expr {[dict get $::aim fast] * 1000}]]
}
spread_report "as read" $now
set before [routed_snapshot]
routed_begin_edits

# SLACK AT THE START
# Per register, the least setup and hold slack at its inputs and on the paths
# from its outputs, over every mode.
set register_pins [dict create]
set slack [dict create]
foreach pin $regs {
  set cell [get_cells -of_objects [get_pins $pin]]
  set clock_name [get_property [get_pins $pin] lib_pin_name]
  set inputs {}
  set outputs {}
  foreach p [get_pins -of_objects $cell] {
    if {[get_property $p lib_pin_name] eq $clock_name} {
      continue
    }
    switch [get_property $p direction] {
      input {lappend inputs $p}
      output {lappend outputs $p}
    }
  }
  dict set register_pins $pin [list $inputs $outputs]
  dict set slack $pin {Inf Inf Inf Inf}
}
proc spread_least {pins property} {
  set worst Inf
  foreach p $pins {
    set value [get_property $p $property]
    if {[string is double -strict $value] && abs($value) < 1e6} {
      set worst [expr {min($worst, $value)}]
    }
  }
  return $worst
}
foreach mode $timing_modes {
  set_mode $mode
  foreach pin $regs {
    lassign [dict get $register_pins $pin] inputs outputs
    lassign [dict get $slack $pin] in_setup in_hold out_setup out_hold
    dict set slack $pin [list [expr {min($in_setup, [spread_least $inputs slack_max])}] \
      [expr {min($in_hold, [spread_least $inputs slack_min])}] \
      [expr {min($out_setup, [spread_least $outputs slack_max])}] \
      [expr {min($out_hold, [spread_least $outputs slack_min])}]]
  }
}
set_mode func
puts "spread: slack read at [llength $regs] registers in [llength $timing_modes] modes"

# A register's move from its start, at slow (ds) and fast (df), keeps the
# floors, or loses nothing on a path already under one.
proc spread_keeps {pin ds df} {
  lassign [dict get $::slack $pin] in_setup in_hold out_setup out_hold
  set checks [list]
  if {$ds > 0} {
    lappend checks $out_setup $ds $::spread_setup_floor
  } else {
    lappend checks $in_setup [expr {-$ds}] $::spread_setup_floor
  }
  if {$df > 0} {
    lappend checks $in_hold $df $::spread_hold_floor
  } else {
    lappend checks $out_hold [expr {-$df}] $::spread_hold_floor
  }
  foreach {value loss floor} $checks {
    if {$loss > 0.0005 && $value - $loss < $floor} {
      return 0
    }
  }
  return 1
}

# SIZES
proc spread_resize {master step} {
  if {![regexp {^(sg13g2_(?:inv|buf))_([0-9]+)$} [$master getName] - family size]} {
    return ""
  }
  set index [lsearch -exact $::spread_sizes $size]
  if {$index < 0} {
    return ""
  }
  set index [expr {$index + $step}]
  if {$index < 0 || $index >= [llength $::spread_sizes]} {
    return ""
  }
  set name ${family}_[lindex $::spread_sizes $index]
  foreach pattern $::dont_use_cells {
    if {[string match $pattern $name]} {
      return ""
    }
  }
  set new [$::db findMaster $name]
  return [expr {$new eq "NULL" ? "" : $new}]
}

# The registers whose arrival a swap of this cell moves: those below its
# driver, or below the cell where its driver is no tree cell.
proc spread_affected {cell} {
  if {[dict exists $::parent $cell]} {
    return [dict get $::below [dict get $::parent $cell]]
  }
  return [dict get $::below $cell]
}

# Swaps the cell to the master, reads the moved registers, and returns the
# arrivals with them, or "" where a register or the cell breaks the slew
# target or a floor. The swap stays; the caller takes it back.
proc spread_try {cell master} {
  set inst [$::block findInst $cell]
  $inst swapMaster $master
  set out [expr {[string match *inv* [$master getName]] ? "Y" : "X"}]
  set slew [get_property [get_pins $cell/$out] slew_max]
  if {$slew > $::spread_slew} {
    dict incr ::spread_refused "slew of the cell"
    return ""
  }
  set arrivals $::now
  foreach pin [spread_affected $cell] {
    set values [spread_arrival $pin]
    lassign $values s f
    lassign [dict get $::start $pin] s0 f0
    if {![spread_keeps $pin [expr {$s - $s0}] [expr {$f - $f0}]]} {
      dict incr ::spread_refused "a register's floor"
      return ""
    }
    if {[get_property [get_pins $pin] slew_max] > $::spread_slew} {
      dict incr ::spread_refused "slew at a register"
      return ""
    }
    dict set arrivals $pin $values
  }
  return $arrivals
}

# Puts a delay cell ahead of the load pin, reads the registers that it
# moves (affected), and returns the arrivals with them and the cell's name,
# or "" where a register or the cell breaks the slew target or a floor. The
# cell stays; the caller takes it out.
set spread_inserted 0
proc spread_try_insert {load_pin affected} {
  set name clkbuf_${::spread_stage}_delay_$::spread_inserted
  incr ::spread_inserted
  set buffer [insert_buffer -buffer_cell $::spread_delay_cell -load_pins [get_pins $load_pin] \
    -buffer_name $name -net_name $name]
  set name [get_full_name $buffer]
  set result [list "" $name]
  if {[get_property [get_pins $name/X] slew_max] > $::spread_slew} {
    return $result
  }
  set arrivals $::now
  foreach pin $affected {
    set values [spread_arrival $pin]
    lassign $values s f
    lassign [dict get $::start $pin] s0 f0
    if {![spread_keeps $pin [expr {$s - $s0}] [expr {$f - $f0}]]} {
      return $result
    }
    if {[get_property [get_pins $pin] slew_max] > $::spread_slew} {
      return $result
    }
    dict set arrivals $pin $values
  }
  return [list $arrivals $name]
}

# FIRST PASS: THE TAILS
set spread_refused [dict create]
set swaps 0
set score [spread_score $now]
set tried [dict create]
for {set step 1} {$step <= $spread_steps && $score > 1.0} {incr step} {
  lassign [spread_extremes $now] slow_low slow_high slow_low_pin slow_high_pin fast_low fast_high fast_low_pin fast_high_pin
  set slow_ratio [expr {($slow_high - $slow_low) / [dict get $aim slow]}]
  set fast_ratio [expr {($fast_high - $fast_low) / [dict get $aim fast]}]
  # The corner furthest over its aim; at it, its latest register takes a
  # larger cell on its path, its earliest a smaller one.
  set ends [expr {$slow_ratio >= $fast_ratio ? [list $slow_high_pin 1 $slow_low_pin -1] : [list $fast_high_pin 1 $fast_low_pin -1]}]
  set best ""
  set best_score $score
  foreach {pin direction} $ends {
    foreach cell [lrange [dict get $path $pin] 0 [expr {$spread_levels - 1}]] {
      if {[llength [spread_affected $cell]] > $spread_reach} {
        break
      }
      set inst [$block findInst $cell]
      set old [$inst getMaster]
      set new [spread_resize $old $direction]
      if {$new eq "" || [dict exists $tried $cell/[$new getName]]} {
        continue
      }
      set arrivals [spread_try $cell $new]
      $inst swapMaster $old
      if {$arrivals eq ""} {
        dict set tried $cell/[$new getName] 1
        continue
      }
      set new_score [spread_score $arrivals]
      if {$new_score < $best_score - 0.001} {
        set best [list swap $cell $new $arrivals]
        set best_score $new_score
      }
    }
    # An early register: a delay cell ahead of its own clock pin or of a
    # tree cell on its path.
    if {$direction < 0} {
      set cells [dict get $path $pin]
      set loads [list $pin [expr {[llength $cells] ? [dict get $below [lindex $cells 0]] : [list $pin]}]]
      foreach cell [lrange $cells 0 [expr {$spread_levels - 1}]] {
        if {[llength [dict get $below $cell]] > $spread_reach} {
          break
        }
        lappend loads $cell/A [spread_affected $cell]
      }
      foreach {load affected} $loads {
        if {[dict exists $tried $load/delay]} {
          continue
        }
        lassign [spread_try_insert $load $affected] arrivals name
        routed_remove_buffer [$block findInst $name]
        if {$arrivals eq ""} {
          dict set tried $load/delay 1
          continue
        }
        set new_score [spread_score $arrivals]
        if {$new_score < $best_score - 0.001} {
          set best [list delay $load $affected $arrivals]
          set best_score $new_score
        }
      }
    }
  }
  if {$best eq ""} {
    puts "spread: step $step finds no swap that narrows the spread"
    break
  }
  if {[lindex $best 0] eq "swap"} {
    lassign $best - cell new arrivals
    set inst [$block findInst $cell]
    puts [format "spread: step %d, %s %s to %s, score %.3f to %.3f" $step $cell [[$inst getMaster] getName] [$new getName] $score $best_score]
    $inst swapMaster $new
    dict set tried $cell/[$new getName] 1
  } else {
    lassign $best - load affected arrivals
    lassign [spread_try_insert $load $affected] arrivals name
    dict set tried $load/delay 1
    if {$arrivals eq ""} {
      # Put in again, the cell reads otherwise than when it was tried.
      routed_remove_buffer [$block findInst $name]
      continue
    }
    puts [format "spread: step %d, %s ahead of %s, score %.3f to %.3f" $step $spread_delay_cell $load $score $best_score]
  }
  set now $arrivals
  set score $best_score
  incr swaps
}
spread_report "after $swaps swaps of the tails" $now

# SECOND PASS: SMALLER CLUSTER DRIVERS
# Earliest cluster first, each cluster driver takes the next smaller cell
# where every register below its driver stays in the window that the aims
# give above the present earliest at each corner, and clear of the latest
# by the room that routing takes (spread_reroute_room).
set leaves {}
dict for {cell pins} $below {
  if {[string match clkbuf_leaf_* $cell]} {
    set mean [expr {[tcl::mathop::+ {*}[lmap pin $pins {lindex [dict get $now $pin] 0}]] / [llength $pins]}]
    lappend leaves [list $cell $mean]
  }
}
# Where the first pass left a corner over its aim, its window is the spread
# that it left.
lassign [spread_extremes $now] slow_low slow_high - - fast_low fast_high
set window [dict create slow [expr {max([dict get $aim slow], $slow_high - $slow_low)}] \
  fast [expr {max([dict get $aim fast], $fast_high - $fast_low)}]]
set smaller 0
set spread_refused [dict create]
if {!$spread_smaller} {
  set leaves {}
}
foreach item [lsort -real -index 1 $leaves] {
  set cell [lindex $item 0]
  if {[llength [spread_affected $cell]] > $spread_reach} {
    dict incr spread_refused "the reach"
    continue
  }
  set inst [$block findInst $cell]
  set old [$inst getMaster]
  set new [spread_resize $old -1]
  if {$new eq ""} {
    dict incr spread_refused "no smaller cell"
    continue
  }
  # A swap also brings the driver's neighbours a little earlier, so the
  # spread is judged whole, against the window or the spread as it stands,
  # whichever is wider.
  lassign [spread_extremes $now] slow_low slow_high - - fast_low fast_high
  set slow_room [expr {max([dict get $window slow], $slow_high - $slow_low)}]
  set fast_room [expr {max([dict get $window fast], $fast_high - $fast_low)}]
  set arrivals [spread_try $cell $new]
  if {$arrivals ne ""} {
    lassign [spread_extremes $arrivals] new_slow_low new_slow_high - - new_fast_low new_fast_high
    set below_slow -Inf
    set below_fast -Inf
    foreach pin [spread_affected $cell] {
      lassign [dict get $arrivals $pin] s f
      set below_slow [expr {max($below_slow, $s)}]
      set below_fast [expr {max($below_fast, $f)}]
    }
    if {$below_slow > $new_slow_low + $slow_room - [dict get $spread_reroute_room slow] \
        || $below_fast > $new_fast_low + $fast_room - [dict get $spread_reroute_room fast]} {
      dict incr spread_refused "the room for routing"
    } elseif {$new_slow_high - $new_slow_low <= $slow_room && $new_fast_high - $new_fast_low <= $fast_room} {
      set now $arrivals
      incr smaller
      continue
    } else {
      dict incr spread_refused "the window"
    }
  }
  $inst swapMaster $old
}
puts "spread: [llength $leaves] cluster drivers; those that keep their cell, by what refused the smaller: $spread_refused"
puts "spread: $smaller cluster drivers take the next smaller cell[expr {$spread_smaller ? "" : " (none tried in this pass)"}]"
spread_report "after the smaller drivers" $now

# Read again from the timer, since every swap moved its neighbours a little.
foreach pin $regs {
  dict set now $pin [spread_arrival $pin]
}
spread_report "read again" $now
routed_report "$spread_stage after the swaps"
routed_finish $before {} $spread_stage
