# CLOCK BALANCE
# Added to the tree's clock tree stage for the 2,048-flow part. The tree
# builder balances core_clk on its own estimate at one corner, and every
# gate stands at the clock pin on the west edge. The branches that run far
# from there (the self-test gate's, which spans the core with the spare
# flops, and those that the builder delays with a detour of wire) take most
# of their latency in wire, while the branches of the west band are delayed
# with small buffers. The clock check's extraction gives a wire the same
# delay at both corners, and a cell is about 2.3 times faster at fast than at
# slow, so the buffered branches run early at the fast corner. This step
# times the tree on global routes at both corners and adds a buffer after
# the gate of each early branch, then one on the leaf net of each early
# register, until every core_clk register lies within clock_balance_window
# of the latest at each corner. The latest registers keep their latency.
# The stage's repairs then run again.

set balance_cell sg13g2_buf_2
# Most that one such buffer adds, slow and fast (ns).
set balance_step {slow 0.16 fast 0.07}
set balance_ceiling_margin 0.005

proc balance_time {} {
  foreach {layer adjustment} $::route_layer_adjustments {
    set_global_routing_layer_adjustment $layer $adjustment
  }
  global_route
  estimate_parasitics -global_routing
}

# A register's latency at a corner is the mean of its early and late
# arrival, as the clock check takes it. The session times both corners, so
# the late arrival is the slow corner's and the early one the fast corner's,
# each with its derate.
proc balance_latencies {} {
  set latencies [dict create]
  foreach pin [all_registers -clock_pins] {
    set inst [get_cells -of_objects $pin]
    if {[get_property $inst ref_name] eq $::clock_gate_cell} {
      continue
    }
    set record [$::block findInst [get_full_name $inst]]
    if {[[$record getMaster] isBlock]} {
      continue
    }
    set clocks [get_name [get_property $pin clocks]]
    set late [get_property $pin arrival_max_rise]
    set early [get_property $pin arrival_min_rise]
    if {$late eq "" || $early eq ""} {
      continue
    }
    set term [lindex [split [get_full_name $pin] /] end]
    dict set latencies "[$record getName]/$term" [list $clocks [expr {$late / (1.0 + $::timing_derate)}] \
      [expr {$early / (1.0 - $::timing_derate)}]]
  }
  return $latencies
}

proc balance_driver {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return $iterm
    }
  }
  return NULL
}

# The registers below a net, through the tree's buffers and inverters, or an
# empty list where a macro, a gate or a register of another clock hangs there.
proc balance_sinks {net latencies} {
  set sinks {}
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal]} {
      continue
    }
    set inst [$iterm getInst]
    set master [$inst getMaster]
    if {[$master isBlock] || [$master getName] eq $::clock_gate_cell} {
      return {}
    }
    set name "[$inst getName]/[[$iterm getMTerm] getName]"
    if {[dict exists $latencies $name]} {
      if {"core_clk" ni [lindex [dict get $latencies $name] 0] || [llength [lindex [dict get $latencies $name] 0]] != 1} {
        return {}
      }
      lappend sinks $name
      continue
    }
    if {![regexp {^sg13g2_(buf|inv)_} [$master getName]]} {
      return {}
    }
    foreach output [$inst getITerms] {
      if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
        set below [balance_sinks [$output getNet] $latencies]
        if {[llength $below] == 0} {
          return {}
        }
        lappend sinks {*}$below
      }
    }
  }
  return $sinks
}

proc balance_range {sinks latencies} {
  set slow [lmap name $sinks {lindex [dict get $latencies $name] 1}]
  set fast [lmap name $sinks {lindex [dict get $latencies $name] 2}]
  return [list [tcl::mathfunc::min {*}$slow] [tcl::mathfunc::max {*}$slow] \
    [tcl::mathfunc::min {*}$fast] [tcl::mathfunc::max {*}$fast]]
}

proc balance_spread {latencies} {
  set slow {}
  set fast {}
  dict for {name item} $latencies {
    if {"core_clk" in [lindex $item 0]} {
      lappend slow [lindex $item 1]
      lappend fast [lindex $item 2]
    }
  }
  return [list [tcl::mathfunc::min {*}$slow] [tcl::mathfunc::max {*}$slow] \
    [tcl::mathfunc::min {*}$fast] [tcl::mathfunc::max {*}$fast]]
}

# The least setup slack of the paths that the registers launch.
proc balance_launch_slack {sinks} {
  set least Inf
  foreach name $sinks {
    foreach pin [get_pins -of_objects [get_cells [file dirname $name]] -filter "direction == output"] {
      set slack [get_property $pin slack_max]
      if {$slack ne "" && $slack < $least} {
        set least $slack
      }
    }
  }
  return $least
}

# One buffer right after the driver of each early net, placed at the driver,
# where the net's own range still leaves room below the ceilings.
proc balance_round {nets latencies ceilings} {
  lassign $ceilings slow_top fast_top slow_floor fast_floor
  set step_slow [dict get $::balance_step slow]
  set step_fast [dict get $::balance_step fast]
  set added 0
  foreach net $nets {
    set sinks [balance_sinks $net $latencies]
    if {[llength $sinks] == 0} {
      continue
    }
    lassign [balance_range $sinks $latencies] slow_min slow_max fast_min fast_max
    if {$slow_min >= $slow_floor && $fast_min >= $fast_floor} {
      continue
    }
    if {$slow_max + $step_slow > $slow_top || $fast_max + $step_fast > $fast_top} {
      continue
    }
    if {[balance_launch_slack $sinks] < $::clock_balance_slack} {
      incr ::balance_held
      continue
    }
    set driver [balance_driver $net]
    lassign [[$driver getInst] getLocation] x y
    insert_buffer -net [$net getName] -buffer_cell $::balance_cell -buffer_name clock_balance \
      -net_name clock_balance -location [list [expr {$x / 1000.0}] [expr {$y / 1000.0}]]
    incr added
  }
  return $added
}

set block [ord::get_db_block]

# BRANCH RULES
# The builder gives the upper levels of each gate's branch double spacing.
# The self-test branch's trunk crosses the macro field on Metal5 beside the
# straps, and routed with that rule it extracts 65 to 75 ps later than its
# estimate and than the same trunk routed without the rule. The branches
# below the gates are therefore routed without it.
proc balance_branch_nets {net} {
  set nets [list $net]
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal]} {
      continue
    }
    set inst [$iterm getInst]
    if {![regexp {^sg13g2_(buf|inv)_} [[$inst getMaster] getName]]} {
      continue
    }
    foreach output [$inst getITerms] {
      if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
        lappend nets {*}[balance_branch_nets [$output getNet]]
      }
    }
  }
  return $nets
}
set freed 0
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] ne $clock_gate_cell} {
    continue
  }
  foreach net [balance_branch_nets [[$inst findITerm GCLK] getNet]] {
    if {[$net getNonDefaultRule] ne "NULL"} {
      $net setNonDefaultRule NULL
      incr freed
    }
  }
}
puts "clock balance: $freed branch nets without the double-spacing rule"
balance_time

# GATES FED OVER WIRE
# The builder delays some gates at the root with a detour of wire (about
# 4 mm to the capture, update and write gates), which runs late at the fast
# corner against the buffers that delay the other gates. A gate whose clock
# pin has a fast-to-slow latency ratio clear above the median takes its
# clock from the net of the earliest gate, where that net is within 100 um,
# and the rounds below delay its branch with buffers instead.
set gate_latencies {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] ne $clock_gate_cell} {
    continue
  }
  set pin [get_pins [$inst getName]/CLK]
  set slow [expr {[get_property $pin arrival_max_rise] / (1.0 + $timing_derate)}]
  set fast [expr {[get_property $pin arrival_min_rise] / (1.0 - $timing_derate)}]
  if {"core_clk" in [get_name [get_property $pin clocks]]} {
    lappend gate_latencies [list $inst $slow [expr {$fast / $slow}]]
  }
}
set gate_latencies [lsort -real -index 1 $gate_latencies]
set earliest [lindex $gate_latencies 0 0]
set early_net [[$earliest findITerm CLK] getNet]
set ratios [lsort -real [lmap item $gate_latencies {lindex $item 2}]]
set median_ratio [lindex $ratios [expr {[llength $ratios] / 2}]]
lassign [[[balance_driver $early_net] getInst] getLocation] early_x early_y
set refed 0
foreach item $gate_latencies {
  lassign $item inst slow ratio
  if {$ratio < $median_ratio + $clock_balance_ratio_excess} {
    continue
  }
  lassign [$inst getLocation] x y
  if {abs($x - $early_x) + abs($y - $early_y) > 100000} {
    continue
  }
  set clock_pin [$inst findITerm CLK]
  puts [format "clock balance: %s fed from %s (ratio %.3f, median %.3f)" [$inst getName] [$early_net getName] $ratio $median_ratio]
  $clock_pin disconnect
  $clock_pin connect $early_net
  incr refed
}
if {$refed > 0} {
  balance_time
}
set latencies [balance_latencies]
lassign [balance_spread $latencies] slow_min slow_max fast_min fast_max
puts [format "clock balance: core_clk before, slow %.3f to %.3f ns (%.3f), fast %.3f to %.3f ns (%.3f)" \
  $slow_min $slow_max [expr {$slow_max - $slow_min}] $fast_min $fast_max [expr {$fast_max - $fast_min}]]
set ceilings [list [expr {$slow_max - $balance_ceiling_margin}] [expr {$fast_max - $balance_ceiling_margin}] \
  [expr {$slow_max - [dict get $clock_balance_window slow]}] [expr {$fast_max - [dict get $clock_balance_window fast]}]]

# ROUNDS
# Gates first, since one buffer there moves a whole branch, then leaf nets.
set total 0
set balance_held 0
foreach level {gates gates gates gates leaves leaves leaves} {
  set nets {}
  if {$level eq "gates"} {
    foreach inst [$block getInsts] {
      if {[[$inst getMaster] getName] eq $clock_gate_cell} {
        lappend nets [[$inst findITerm GCLK] getNet]
      }
    }
  } else {
    set seen [dict create]
    dict for {name item} $latencies {
      set net [[$block findInst [file dirname $name]] findITerm [file tail $name]]
      set net [$net getNet]
      dict set seen [$net getName] $net
    }
    set nets [dict values $seen]
  }
  set added [balance_round $nets $latencies $ceilings]
  incr total $added
  puts "clock balance: $added buffers on $level"
  if {$added == 0} {
    continue
  }
  detailed_placement
  balance_time
  set latencies [balance_latencies]
  lassign [balance_spread $latencies] slow_min slow_max fast_min fast_max
  puts [format "clock balance: core_clk now, slow %.3f to %.3f ns (%.3f), fast %.3f to %.3f ns (%.3f)" \
    $slow_min $slow_max [expr {$slow_max - $slow_min}] $fast_min $fast_max [expr {$fast_max - $fast_min}]]
}
puts "clock balance: $total buffers, $balance_held nets held for the setup slack of their registers"

# REPAIR
estimate_parasitics -placement
repair_timing -setup -setup_margin $setup_margin
repair_timing -hold -hold_margin $hold_margin
detailed_placement
optimize_mirroring
if {[catch {check_placement -verbose} message]} {
  stage_fail "placement: $message"
}
estimate_parasitics -placement

check_endpoints
check_macros
check_supplies full
report_clock_skew -digits 3
report_stage_timing clock_tree_balanced
report_worst_slack -min -digits 3
report_design_area
finish_stage clock_tree
