# SPLIT CLOCK STRUCTURE: HEADS, TREES AND BALANCE
# Sourced by the clock tree stage after the gates stand at their roots.
if {![timing_scenes]} {
  stage_fail "clock structure: a split structure needs timing_scenes"
}
set block [ord::get_db_block]

# ROOTS
set roots [dict create]
foreach {role port} {core core_clk export_port exp_clk ring_port ring_clk} {
  set bterm [$block findBTerm $port]
  if {$bterm eq "NULL" || [$bterm getNet] eq "NULL"} {
    stage_fail "clock structure: no net on port $port"
    continue
  }
  dict set roots $role [$bterm getNet]
}
foreach name $clock_root_muxes {
  set inst [$block findInst $name]
  if {$inst eq "NULL"} {
    stage_fail "clock structure: no root mux $name"
    continue
  }
  dict set roots [lindex [split $name .] 0] [[split_output $inst] getNet]
}

set export_role [lindex [split [lindex $clock_root_muxes 0] .] 0]

# Each root's gates, found before the heads go in.
set domain_heads [dict create]
dict for {role net} $roots {
  dict set domain_heads $role {}
  foreach iterm [split_input_loads $net] {
    set inst [$iterm getInst]
    if {[split_is_gate $inst]} {
      dict lappend domain_heads $role [list [$inst getName] CLK GCLK]
    }
  }
}

# HEADS
set made {}
set clock_nets {}
set free_nets {}
set macro_roles {}
dict for {role net} $roots {
  set macro_pins [expr {$role eq "core" ? $macro_port_a_pins : ($role eq $export_role ? $macro_port_b_pins : {})}]
  set nets [split_heads $net $role $macro_pins]
  if {[dict exists $nets mux]} {
    foreach mux_net [dict get $nets mux] {
      lappend made [[[$mux_net getFirstOutput] getInst] getName]
      lappend made {*}[split_chain $mux_net]
    }
  }
  if {[dict exists $nets free]} {
    set head [[lindex [dict get $nets free] 0] getFirstOutput]
    lappend made [[$head getInst] getName]
    dict lappend domain_heads $role [list [[$head getInst] getName] A X]
    lappend clock_nets [[lindex [dict get $nets free] 0] getName]
    lappend free_nets [lindex [dict get $nets free] 0]
  }
  if {[dict exists $nets macro]} {
    dict set nets macro [lindex [dict get $nets macro] 0]
    lappend made [[[[dict get $nets macro] getFirstOutput] getInst] getName]
    lappend macro_roles $role
    # Port A's branch is laid by hand; port B's few pins get a tree.
    if {$role eq "core"} {
      lappend made {*}[split_macro_branch [dict get $nets macro]]
    } else {
      lappend clock_nets [[dict get $nets macro] getName]
    }
  }
  lappend clock_nets [$net getName]
}
if {"core" ni $macro_roles || $export_role ni $macro_roles} {
  stage_fail "clock structure: macro clock pins found on the roots of [join $macro_roles {, }] only"
}
foreach inst [$block getInsts] {
  if {[split_is_gate $inst]} {
    set net [[$inst findITerm GCLK] getNet]
    if {$net ne "NULL"} {
      lappend clock_nets [$net getName]
    }
  }
}
detailed_placement
foreach name $made {
  [$block findInst $name] setPlacementStatus FIRM
}

# TREES
# Every branch gets a tree of its own, so that none is balanced against
# another by delay above the gates.
# A grade may hold the trees' inner levels and roots to smaller cells.
set tree_options {}
if {[info exists clock_tree_buffers]} {
  lappend tree_options -buf_list $clock_tree_buffers
}
if {[info exists clock_tree_root_buffer]} {
  lappend tree_options -root_buf $clock_tree_root_buffer
}
clock_tree_synthesis -clk_nets $clock_nets -sink_clustering_size $clock_cluster_size \
  -sink_clustering_max_diameter $clock_cluster_diameter -sink_clustering_buffer $clock_leaf_cells \
  -balance_levels -no_insertion_delay {*}$tree_options \
  {*}[tool_option LAYOUT_CTS_SKEW_OPTION $clock_skew_limit] {*}[tool_option LAYOUT_CTS_SLEW_OPTION $clock_tree_slew]
report_cts
foreach net $free_nets {
  lappend made {*}[split_fanout $net]
}
foreach mode $timing_modes {
  set_mode $mode
  set_propagated_clock [all_clocks]
}
set_mode [lindex $timing_modes 0]
estimate_parasitics -placement

# BALANCE
# Each root's branches are brought to the latency of its latest branch by
# buffers between the head and its tree. The export root's branches also
# reach the registers that capture the queue macros' port B reads at least
# port_b_offset_aim after port B's clock pins.
proc branch_latencies {heads} {
  set result [dict create]
  foreach head $heads {
    lassign $head name in_pin out_pin
    set inst [[ord::get_db_block] findInst $name]
    set net [[$inst findITerm $out_pin] getNet]
    set latency [split_branch_latency $inst $in_pin $net]
    if {$latency ne ""} {
      dict set result $name [list {*}$latency [split_late_arrival $name/$in_pin]]
    }
  }
  return $result
}

set port_b_pins [lmap inst [macro_instances] {
  expr {[[$inst getMaster] getName] eq $queue_master ? [$inst getName] : [continue]}
}]
set pads 0
set pad_cells {}
set targets [dict create]
dict for {role heads} $domain_heads {
  if {[llength $heads] < 2} {
    continue
  }
  # The export root is balanced in mbist, where core_clk drives it through
  # the mux and its port registers join those of the core.
  set_mode [expr {$role eq $export_role ? "mbist" : [lindex $timing_modes 0]}]
  set latencies [branch_latencies $heads]
  # Latencies count from the clock pin, head and branch together.
  set target [tcl::mathfunc::max {*}[lmap {name entry} $latencies {expr {[lindex $entry 0] + [lindex $entry 2]}}]]
  if {$role eq $export_role} {
    set b_arrivals {}
    foreach macro $port_b_pins {
      foreach pin $macro_port_b_pins {
        set value [split_late_arrival $macro/$pin]
        if {$value ne ""} {
          lappend b_arrivals $value
        }
      }
    }
    if {[llength $b_arrivals] == 0} {
      stage_fail "clock structure: no port B clock arrival"
    } else {
      set latest_b [tcl::mathfunc::max {*}$b_arrivals]
      set target [expr {max($target, $latest_b + $port_b_offset_aim)}]
      # In mbist the export port registers are port registers of core_clk,
      # which sign-off's clocks check holds near the mean of all of them.
      if {[dict exists $targets core]} {
        set target [expr {max($target, [dict get $targets core])}]
      }
      puts [format "clock structure: port B clock pins at %.3f ns, aim %.3f ns later" $latest_b $port_b_offset_aim]
    }
  }
  set starts [lmap {name entry} $latencies {lindex $entry 2}]
  set latest [lindex [lsort -real -decreasing -index 1 [lmap {name entry} $latencies {list $name [expr {[lindex $entry 0] + [lindex $entry 2]}]}]] 0]
  puts "clock structure: $role root, latest branch [lindex $latest 0]"
  puts [format "clock structure: %s root, %d branches, heads reached at %.3f to %.3f ns, target arrival %.3f ns" \
    $role [dict size $latencies] [tcl::mathfunc::min {*}$starts] [tcl::mathfunc::max {*}$starts] $target]
  dict set targets $role $target
  set unit [dict create]
  set added [dict create]
  for {set round 1} {$round <= 6} {incr round} {
    set now [dict create]
    dict for {name entry} $latencies {
      set short [expr {$target - [lindex $entry 0] - [lindex $entry 2]}]
      set step [expr {[dict exists $unit $name] ? [dict get $unit $name] : $clock_pad_delay}]
      # The first buffer below a gate mostly relieves the gate's weak output,
      # so the first two rounds put one buffer each into every short branch,
      # the second to learn what one more gives there; the later rounds fill
      # up what is left.
      if {$round <= 2} {
        set count [expr {$short > 1.5 * $step ? 1 : 0}]
      } else {
        set count [expr {int(floor($short / $step))}]
        if {$count == 0 && $round > 2 && $short > $step / 2.0} {
          set count 1
        }
      }
      for {set i 0} {$i < $count} {incr i} {
        set inst [$block findInst $name]
        set out_pin [expr {[split_is_gate $inst] ? "GCLK" : "X"}]
        set net [[$inst findITerm $out_pin] getNet]
        set index [expr {[dict exists $added $name] ? [dict get $added $name] : 0}]
        lappend pad_cells [get_full_name [split_pad $inst $net $index]]
        dict incr added $name
      }
      if {$count > 0} {
        dict set now $name $count
      }
    }
    if {[dict size $now] == 0} {
      break
    }
    estimate_parasitics -placement
    set before $latencies
    set latencies [branch_latencies $heads]
    dict for {name count} $now {
      if {[dict exists $latencies $name]} {
        set gained [expr {([lindex [dict get $latencies $name] 0] - [lindex [dict get $before $name] 0]) / $count}]
        if {$round >= 2} {
          dict set unit $name [expr {min(max($gained, $clock_pad_delay / 2.0), 3.0 * $clock_pad_delay)}]
        }
      }
    }
    set inserted [tcl::mathop::+ 0 {*}[dict values $now]]
    incr pads $inserted
    puts "clock structure: $role root, round $round, $inserted buffers below heads"
  }
  set values [lmap {name entry} $latencies {expr {[lindex $entry 0] + [lindex $entry 2]}}]
  puts [format "clock structure: %s root, registers' mean arrival %.3f to %.3f ns after balance, %d buffers" \
    $role [tcl::mathfunc::min {*}$values] [tcl::mathfunc::max {*}$values] \
    [tcl::mathop::+ 0 {*}[dict values $added]]]
  dict for {name entry} $latencies {
    puts [format "branch %-48s %7.3f ns from %7.3f ns %5d registers %3d buffers" $name [lindex $entry 0] [lindex $entry 2] [lindex $entry 1] \
      [expr {[dict exists $added $name] ? [dict get $added $name] : 0}]]
  }
}
set_mode [lindex $timing_modes 0]
puts "clock structure: $pads buffers below the heads in all"

# The cells put in by hand stay as they are through the repairs.
set kept [concat $made $pad_cells $clock_gate_copies_made]
set_dont_touch [get_cells $kept]
detailed_placement
estimate_parasitics -placement

# MACRO CLOCK PINS
foreach {port pins} [list A $macro_port_a_pins B $macro_port_b_pins] {
  set arrivals {}
  foreach inst [macro_instances] {
    foreach pin $pins {
      if {[$inst findITerm $pin] ne "NULL"} {
        set value [split_late_arrival [$inst getName]/$pin]
        if {$value ne ""} {
          lappend arrivals $value
        }
      }
    }
  }
  if {[llength $arrivals] == 0} {
    stage_fail "clock structure: no clock arrival at port $port"
    continue
  }
  puts [format "clock structure: port %s clock pins at %.3f to %.3f ns at the slow corner, %d pins" $port \
    [tcl::mathfunc::min {*}$arrivals] [tcl::mathfunc::max {*}$arrivals] [llength $arrivals]]
}
report_clock_skew -digits 3
report_stage_timing clock_tree_built
