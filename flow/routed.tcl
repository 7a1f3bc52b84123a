# ROUTED-LAYOUT STAGES
# Procedures of the stages of release 2.2 that edit the routed layout of
# release 2.1 (gates, trim, recover and final, floorplan notes, Release 2.2). Each
# reads the routed database of the stage before it, times it on its own
# extraction, edits it, lays the touched nets again and writes a routed
# database. Only the nets of cells that a stage adds, removes, resizes, moves
# or connects anew are routed again; every other wire stays.
source [file join [file dirname [info script]] common.tcl]
source [file join [file dirname [info script]] clock_split.tcl]
source [file join [file dirname [info script]] g133c.tcl]

# Views, the input database and every mode's constraints at both corners,
# timed on the input's extraction with sign-off's capacitance scale at each
# corner, as the routed repair of release 2.1 times it.
proc routed_session {input output} {
  set_thread_count $::route_thread_count
  read_lef $::tech_lef
  read_lef $::cell_lef
  foreach lef $::macro_lefs {
    read_lef $lef
  }
  foreach corner {slow fast} {
    foreach lib [set ::${corner}_libs] {
      read_liberty $lib
    }
  }
  read_db [stage_file $input odb]
  set ::clock_tree_built 1
  # Until the scenes are defined the timer warns that each mode is untimed
  # (STA-3373); any other warning fails the stage.
  foreach mode $::timing_modes {
    utl::teeStringBegin
    read_sdc -mode $mode $::sdc_dir/${::design_name}_$mode.sdc
    foreach line [split [utl::teeStringEnd] "\n"] {
      if {[regexp {WARNING|ERROR} $line] && ![string match {*STA-3373*} $line]} {
        stage_fail "constraints of $mode: $line"
      }
    }
  }
  parasitic_rules
  set_dont_use $::dont_use_cells
  tool_session_settings
  set_routing_layers -signal $::signal_layers
  file mkdir [file join $::layout_dir $output]
  extract_parasitics -ext_model_file $::rcx_rules
  write_spef [stage_file $output before.spef]
  set corner_spef [dict create slow routed fast routed]
  if {[info exists ::corner_capacitance]} {
    dict for {corner scale} $::corner_capacitance {
      corner_scaled_spef [stage_file $output before.spef] [stage_file $output before_$corner.spef] $scale
      read_spef -name $corner [stage_file $output before_$corner.spef]
      dict set corner_spef $corner $corner
    }
  } else {
    read_spef -name routed [stage_file $output before.spef]
  }
  set ::scenes {}
  foreach mode $::timing_modes {
    foreach corner {slow fast} {
      define_scene ${mode}_$corner -mode $mode -liberty [set ::${corner}_libs] -spef [dict get $corner_spef $corner]
      lappend ::scenes ${mode}_$corner
    }
  }
  foreach mode $::timing_modes {
    set_mode $mode
    set_propagated_clock [all_clocks]
  }
  set_mode [lindex $::timing_modes 0]
  routed_report "$input as read"
}

proc routed_worst {side} {
  return [tcl::mathfunc::min {*}[lmap scene $::scenes {worst_slack $side -scene $scene}]]
}

proc routed_report {label} {
  foreach scene $::scenes {
    puts [format "%s: %-14s setup %7.3f  hold %7.3f" $label $scene [worst_slack -max -scene $scene] [worst_slack -min -scene $scene]]
  }
  puts [format "%s: worst setup %.3f ns, worst hold %.3f ns" $label [routed_worst -max] [routed_worst -min]]
}

# Sign-off judges slew and capacitance on the test pins' nets, which every
# mode holds constant, so that the timer gives them none; the tree stage's
# repair may then take their drivers down to the smallest cell (on the grade
# with clusters of 120 um, an inverter of test_mode's tree to the clock
# gates' test enables, inv_4 before the tree and inv_1 after it, gave 3.28
# ns of slew at sign-off). While the electrical figures are read and repaired, func's
# constants on the test pins (0 on each) are lifted. Call it between
# routed_begin_edits and routed_finish.
proc routed_test_net_repair {label} {
  set margin [expr {[info exists ::electrical_margin] ? $::electrical_margin : 15}]
  set_mode func
  foreach port $::test_ports {
    unset_case_analysis [get_ports $port]
  }
  set slew_share [sta::max_slew_check_slack_limit]
  set load_share [sta::max_capacitance_check_slack_limit]
  puts [format "%s: least slew slack %.1f%% of its limit, least capacitance slack %.1f%%, test pins free in func, margin %d%%" \
    $label [expr {$slew_share * 100}] [expr {$load_share * 100}] $margin]
  if {min($slew_share, $load_share) < $margin / 100.0} {
    repair_design -slew_margin $margin -cap_margin $margin
    puts [format "%s after the electrical repair: least slew slack %.1f%%, least capacitance slack %.1f%%" \
      $label [expr {[sta::max_slew_check_slack_limit] * 100}] [expr {[sta::max_capacitance_check_slack_limit] * 100}]]
  }
  set_mode func
  foreach port $::test_ports {
    set_case_analysis 0 [get_ports $port]
  }
}

# Fill comes out and the global router takes changes from here on.
proc routed_begin_edits {} {
  remove_fillers
  global_route -start_incremental
}

# Takes a buffer out: its input net drives its loads. Returns the input net's
# name, or "" where the buffer drives a port and stays.
proc routed_remove_buffer {inst} {
  set in_net [[$inst findITerm A] getNet]
  set out_net [[$inst findITerm X] getNet]
  if {$in_net eq "NULL" || $out_net eq "NULL" || [llength [$out_net getBTerms]] > 0} {
    return ""
  }
  # A load that the tool must not touch (a port's input buffer) keeps its
  # hold buffer.
  foreach term [$out_net getITerms] {
    if {[$term getInst] ne $inst && [[$term getInst] isDoNotTouch]} {
      return ""
    }
  }
  foreach term [$out_net getITerms] {
    if {[$term getInst] ne $inst} {
      $term disconnect
      $term connect $in_net
    }
  }
  odb::dbInst_destroy $inst
  odb::dbNet_destroy $out_net
  return [$in_net getName]
}

# Masters and places of every cell, to find what a stage changed.
proc routed_snapshot {} {
  set before [dict create]
  foreach inst [[ord::get_db_block] getInsts] {
    dict set before [$inst getName] [list [[$inst getMaster] getName] [$inst getLocation]]
  }
  return $before
}

# Nets whose wires must be laid again: named by the stage (connections
# changed; names, since a net named may since have gone) and those of every cell added, resized or moved since the
# snapshot.
proc routed_touched_nets {before named} {
  set touched [dict create]
  set block [ord::get_db_block]
  foreach name $named {
    set net [$block findNet $name]
    if {$net ne "NULL" && [$net getSigType] ni {POWER GROUND}} {
      dict set touched $name $net
    }
  }
  foreach inst [[ord::get_db_block] getInsts] {
    set name [$inst getName]
    if {[dict exists $before $name] && [dict get $before $name] eq [list [[$inst getMaster] getName] [$inst getLocation]]} {
      continue
    }
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {$net ne "NULL" && [$net getSigType] ni {POWER GROUND}} {
        dict set touched [$net getName] $net
      }
    }
  }
  return $touched
}

# Legalizes what the stage moved or resized, puts decap and filler back into
# the gaps, lays the touched nets again and checks the routing, antennas,
# macros and supplies. Every other wire stays as it was.
proc routed_finish {before named stage} {
  set block [ord::get_db_block]
  # Cells that the stage did not add, resize or move stay where they are.
  set locked {}
  foreach inst [$block getInsts] {
    set name [$inst getName]
    if {[dict exists $before $name] && [dict get $before $name] eq [list [[$inst getMaster] getName] [$inst getLocation]] \
        && [$inst getPlacementStatus] eq "PLACED"} {
      $inst setPlacementStatus LOCKED
      lappend locked $inst
    }
  }
  detailed_placement
  foreach inst $locked {
    $inst setPlacementStatus PLACED
  }
  if {[catch {check_placement -verbose} message]} {
    stage_fail "placement: $message"
  }
  filler_placement [concat $::decap_cells $::filler_cells]
  lappend named {*}[routed_decap_runs [string toupper $stage]]
  global_connect
  set touched [routed_touched_nets $before $named]
  dict for {name net} $touched {
    set wire [$net getWire]
    if {$wire ne "NULL"} {
      odb::dbWire_destroy $wire
    }
  }
  puts "$stage: [dict size $touched] nets laid again"
  global_route -end_incremental
  detailed_route -output_drc [stage_file $stage drc.rpt] \
    -bottom_routing_layer $::route_bottom_layer -top_routing_layer $::route_top_layer -verbose 1
  set violations [detailed_route_num_drvs]
  puts "ROUTE VIOLATIONS $violations"
  if {$violations > 0} {
    stage_fail "$violations route markers after $stage"
  }
  set antenna_violations [check_antennas]
  if {$antenna_violations > 0} {
    stage_fail "$antenna_violations antenna violations after $stage"
  }
  check_macros
  check_supplies full
  finish_stage $stage
}

# Beside standing wires the filler placer leaves plain filler where a decap
# would touch them, so runs of plain filler wide enough get decap, and the
# nets of the cells on either side are laid again. Returns those nets.
proc routed_decap_runs {prefix} {
  set block [ord::get_db_block]
  set touched [dict create]
  set master_width [dict create]
  foreach name [concat $::decap_cells $::filler_cells] {
    dict set master_width $name [[[ord::get_db] findMaster $name] getWidth]
  }
  set smallest_decap [tcl::mathfunc::min {*}[lmap name $::decap_cells {dict get $master_width $name}]]
  set rows [dict create]
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock]} {
      continue
    }
    lassign [$inst getLocation] x y
    dict lappend rows $y [list $x $inst]
  }
  set replaced 0
  dict for {y items} $rows {
    set items [lsort -integer -index 0 $items]
    lappend items [list Inf NULL]
    set run {}
    set left NULL
    foreach item $items {
      set inst [lindex $item 1]
      if {$inst ne "NULL" && [[$inst getMaster] getName] in $::filler_cells \
          && ([llength $run] == 0 || [[[lindex $run end] getBBox] xMax] == [lindex $item 0])} {
        lappend run $inst
        continue
      }
      if {[llength $run] > 0} {
        set x0 [[[lindex $run 0] getBBox] xMin]
        set x1 [[[lindex $run end] getBBox] xMax]
        if {$x1 - $x0 >= $smallest_decap} {
          set orient [[lindex $run 0] getOrient]
          foreach filler $run {
            odb::dbInst_destroy $filler
          }
          set x $x0
          foreach name [concat $::decap_cells $::filler_cells] {
            while {$x + [dict get $master_width $name] <= $x1} {
              set cell [odb::dbInst_create $block [[ord::get_db] findMaster $name] "${prefix}_DECAP_${replaced}_$x"]
              $cell setOrient $orient
              $cell setLocation $x $y
              $cell setPlacementStatus PLACED
              incr x [dict get $master_width $name]
            }
          }
          foreach neighbour [list $left $inst] {
            if {$neighbour eq "NULL"} {
              continue
            }
            foreach iterm [$neighbour getITerms] {
              set net [$iterm getNet]
              if {$net ne "NULL" && [$net getSigType] ni {POWER GROUND}} {
                dict set touched [$net getName] $net
              }
            }
          }
          incr replaced
        }
        set run {}
      }
      if {$inst ne "NULL" && [[$inst getMaster] getName] ni $::filler_cells} {
        set left $inst
      }
      if {$inst ne "NULL" && [[$inst getMaster] getName] in $::filler_cells} {
        set run [list $inst]
      }
    }
  }
  puts "decap put into $replaced runs of plain filler"
  return [dict keys $touched]
}

# CLOCK BRANCHES OF THE CORE_CLK ROOT
# HEADS OF THE CORE_CLK ROOT
# Its clock gates (with their copies) and the free registers' head buffer.
proc core_root_heads {} {
set_mode func
set heads {}
foreach inst [[ord::get_db_block] getInsts] {
  if {[split_is_gate $inst]} {
    set clocks [lmap clock [get_property [get_pins [$inst getName]/CLK] clocks] {get_name $clock}]
    if {"core_clk" in $clocks} {
      lappend heads $inst
    }
  } elseif {[regexp {^clock_free_core[0-9]+$} [$inst getName]]} {
    lappend heads $inst
  }
}
if {[llength $heads] < 2} {
  stage_fail "[llength $heads] heads found on the core_clk root"
}
return $heads
}

proc head_out_pin {inst} {
  return [expr {[split_is_gate $inst] ? "GCLK" : "X"}]
}

# The loads of a net less the antenna diodes that the router's repair hung on
# it, which carry no clock.
proc pad_loads {net} {
  return [lmap iterm [split_input_loads $net] {
    expr {[[[$iterm getInst] getMaster] getName] eq $::antenna_diode ? [continue] : $iterm}
  }]
}

# The antenna diodes on a net.
proc pad_diodes {net} {
  return [lmap iterm [split_input_loads $net] {
    expr {[[[$iterm getInst] getMaster] getName] eq $::antenna_diode ? $iterm : [continue]}
  }]
}

# The padding buffers below a head, from the head down: each drives the next
# alone (antenna diodes aside), the last drives the branch's tree.
proc pad_chain {head} {
  set chain {}
  set net [[$head findITerm [head_out_pin $head]] getNet]
  while {1} {
    set loads [pad_loads $net]
    if {[llength $loads] != 1} {
      break
    }
    set inst [[lindex $loads 0] getInst]
    if {![string match clock_pad_* [$inst getName]] && ![string match clock_trim_* [$inst getName]]} {
      break
    }
    lappend chain $inst
    set net [[$inst findITerm X] getNet]
  }
  return $chain
}

# Mean, earliest and latest register arrival of a branch at the slow corner.
proc branch_arrivals {head} {
  set net [[$head findITerm [head_out_pin $head]] getNet]
  set values [lmap sink [split_branch_sinks $net] {
    set value [split_late_arrival $sink]
    expr {$value eq "" ? [continue] : $value}
  }]
  if {[llength $values] == 0} {
    return ""
  }
  return [list [expr {[tcl::mathop::+ {*}$values] / [llength $values]}] \
    [tcl::mathfunc::min {*}$values] [tcl::mathfunc::max {*}$values] [llength $values]]
}

# The delay of one padding buffer of a chain, wire included, at slow.
proc pad_delay {head chain} {
  if {[llength $chain] == 0} {
    return ""
  }
  set from [split_late_arrival [$head getName]/[head_out_pin $head]]
  set to [split_late_arrival [[lindex $chain end] getName]/X]
  if {$from eq "" || $to eq ""} {
    return ""
  }
  return [expr {($to - $from) / [llength $chain]}]
}

