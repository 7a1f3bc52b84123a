source [file join [file dirname [info script]] common.tcl]

# MODES
# Every mode is timed at both corners in this one session, so that a repair
# for one mode is judged in all of them.
set_thread_count $route_thread_count
read_lef $tech_lef
read_lef $cell_lef
foreach lef $macro_lefs {
  read_lef $lef
}
foreach corner {slow fast} {
  foreach lib [set ${corner}_libs] {
    read_liberty $lib
  }
}
read_db [stage_file detail_route odb]
set ::clock_tree_built 1
# Until the scenes are defined the timer warns that each mode is untimed
# (STA-3373); any other warning fails the stage.
foreach mode $timing_modes {
  utl::teeStringBegin
  read_sdc -mode $mode $::sdc_dir/${design_name}_$mode.sdc
  foreach line [split [utl::teeStringEnd] "\n"] {
    if {[regexp {WARNING|ERROR} $line] && ![string match {*STA-3373*} $line]} {
      stage_fail "constraints of $mode: $line"
    }
  }
}
parasitic_rules
set_dont_use $dont_use_cells
tool_session_settings
set_routing_layers -signal $signal_layers
set block [ord::get_db_block]

# STATE
# Markers that the router left, and slack on extracted wires. The timer
# takes extracted parasitics only from a SPEF file.
set report [open [stage_file detail_route drc.rpt]]
set markers [regexp -all -line {^\s*violation type} [read $report]]
close $report
file mkdir [file join $layout_dir eco]
extract_parasitics -ext_model_file $rcx_rules
write_spef [stage_file eco before.spef]
# With corner_capacitance set, each corner reads the extraction with its
# capacitance scaled as sign-off scales it; else both read it as written.
set corner_spef [dict create slow routed fast routed]
if {[info exists corner_capacitance]} {
  dict for {corner scale} $corner_capacitance {
    corner_scaled_spef [stage_file eco before.spef] [stage_file eco before_$corner.spef] $scale
    read_spef -name $corner [stage_file eco before_$corner.spef]
    dict set corner_spef $corner $corner
  }
} else {
  read_spef -name routed [stage_file eco before.spef]
}
set scenes {}
foreach mode $timing_modes {
  foreach corner {slow fast} {
    define_scene ${mode}_$corner -mode $mode -liberty [set ${corner}_libs] -spef [dict get $corner_spef $corner]
    lappend scenes ${mode}_$corner
  }
}
foreach mode $timing_modes {
  set_mode $mode
  set_propagated_clock [all_clocks]
}

proc worst {side} {
  return [tcl::mathfunc::min {*}[lmap scene $::scenes {worst_slack $side -scene $scene}]]
}
foreach scene $scenes {
  puts [format "%-14s setup %7.3f  hold %7.3f" $scene [worst_slack -max -scene $scene] [worst_slack -min -scene $scene]]
}
set setup [worst -max]
set hold [worst -min]
puts [format "before ECO: %d route markers, worst setup %.3f ns, worst hold %.3f ns" $markers $setup $hold]

# ELECTRICAL
# Sign-off judges slew and capacitance at the extraction's maximum corner,
# with 12% more capacitance than the nominal extraction here, so pins within
# 15% of their limits are repaired as well, unless a grade sets its own share.
if {![info exists electrical_margin]} {
  set electrical_margin 15
}
set slew_share [sta::max_slew_check_slack_limit]
set load_share [sta::max_capacitance_check_slack_limit]
set electrical [expr {min($slew_share, $load_share) < $electrical_margin / 100.0}]
puts [format "before ECO: least slew slack %.1f%% of its limit, least capacitance slack %.1f%%, margin %d%%" \
  [expr {$slew_share * 100}] [expr {$load_share * 100}] $electrical_margin]

# A grade may ask this repair to keep setup and hold slack in hand on the
# extracted layout: below eco_setup_floor and eco_hold_floor it repairs up to
# those floors; without them it repairs misses only.
set setup_floor [expr {[info exists eco_setup_floor] ? $eco_setup_floor : 0}]
set hold_floor [expr {[info exists eco_hold_floor] ? $eco_hold_floor : 0}]
set eco_setup_margin [expr {[info exists eco_setup_floor] ? $eco_setup_floor : $setup_margin}]

# The routed database goes on unchanged when nothing is to be fixed. It is
# copied, since extraction has dropped the router's patches in this session.
if {$markers == 0 && $setup >= $setup_floor && $hold >= $hold_floor && !$electrical} {
  puts "ECO not needed"
  foreach extension {odb def v} {
    file copy -force [stage_file detail_route $extension] [stage_file eco $extension]
    file mtime [stage_file eco $extension] [clock seconds]
  }
  exit
}

# REPAIR
# Only cells that the repair adds, resizes or moves get their nets routed
# again; every other wire stays.
set before [dict create]
foreach inst [$block getInsts] {
  dict set before [$inst getName] [list [[$inst getMaster] getName] [$inst getLocation]]
}
remove_fillers
global_route -start_incremental
if {$electrical} {
  repair_design -slew_margin $electrical_margin -cap_margin $electrical_margin
}
if {$setup < $setup_floor} {
  # A grade may let this last repair spend more area on what is left.
  if {[info exists eco_setup_effort] && $eco_setup_effort} {
    uplevel #0 $::env(LAYOUT_ECO_SETUP_EFFORT)
  }
  repair_timing -setup -setup_margin $eco_setup_margin
}
# The last repair keeps the grade's hold floor where it sets one.
if {$hold < $hold_floor} {
  repair_timing -hold -hold_margin [expr {[info exists eco_hold_floor] ? $eco_hold_floor : $hold_margin}]
}
detailed_placement
# Decap goes back before routing. Beside standing wires the filler placer
# leaves plain filler where a decap would touch them, so such runs get decap
# here and the nets of the cells on either side are routed again.
filler_placement [concat $decap_cells $filler_cells]
set touched [dict create]
set master_width [dict create]
foreach name [concat $decap_cells $filler_cells] {
  dict set master_width $name [[[ord::get_db] findMaster $name] getWidth]
}
set smallest_decap [tcl::mathfunc::min {*}[lmap name $decap_cells {dict get $master_width $name}]]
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
    if {$inst ne "NULL" && [[$inst getMaster] getName] in $filler_cells \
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
        foreach name [concat $decap_cells $filler_cells] {
          while {$x + [dict get $master_width $name] <= $x1} {
            set cell [odb::dbInst_create $block [[ord::get_db] findMaster $name] "ECO_DECAP_${replaced}_$x"]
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
    if {$inst ne "NULL" && [[$inst getMaster] getName] ni $filler_cells} {
      set left $inst
    }
    if {$inst ne "NULL" && [[$inst getMaster] getName] in $filler_cells} {
      set run [list $inst]
    }
  }
}
puts "decap put into $replaced runs of plain filler"
global_connect

foreach inst [$block getInsts] {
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
dict for {name net} $touched {
  set wire [$net getWire]
  if {$wire ne "NULL"} {
    odb::dbWire_destroy $wire
  }
}
puts "ECO reroutes [dict size $touched] nets"
global_route -end_incremental

detailed_route -output_drc [stage_file eco drc.rpt] \
  -bottom_routing_layer $route_bottom_layer -top_routing_layer $route_top_layer -verbose 1
set violations [detailed_route_num_drvs]
puts "ROUTE VIOLATIONS $violations"
if {$violations > 0} {
  stage_fail "$violations route markers after the ECO"
}
set antenna_violations [check_antennas]
if {$antenna_violations > 0} {
  stage_fail "$antenna_violations antenna violations after the ECO"
}

check_macros
check_supplies full
finish_stage eco
