source [file join [file dirname [info script]] common.tcl]
source [file join [file dirname [info script]] part_2k_common.tcl]

read_views
read_verilog $::env(NETLIST)
link_design $design_name
read_constraints

# OUTLINE
# As for the 1,024-flow part: the die starts at the origin, and the core
# starts on a multiple of the row height.
set die_width [expr {$core_width + 2 * $core_margin}]
set die_height [expr {$core_height + 2 * $core_margin}]
set core_bottom [expr {ceil($core_margin / $row_height - 1e-6) * $row_height}]
initialize_floorplan -site $site_name -die_area [list 0 0 $die_width $die_height] \
  -core_area [list $core_margin $core_bottom [expr {$core_margin + $core_width}] [expr {$core_bottom + $core_height}]]

foreach layer {Metal1 Metal2 Metal3 Metal4 Metal5} {
  make_tracks $layer -x_offset 0 -x_pitch $track_pitch_x -y_offset 0 -y_pitch $track_pitch_y
}
make_tracks TopMetal1
make_tracks TopMetal2
align_tracks

# MACRO PAIRS
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set pairs [macro_pairs]
set core [$block getCoreArea]
set core_x [expr {[$core xMin] / double($dbu)}]
set core_y [expr {[$core yMin] / double($dbu)}]
set core_top [expr {[$core yMax] / double($dbu)}]

proc snap {value pitch origin} {
  return [expr {$origin + ceil(($value - $origin) / $pitch - 1e-6) * $pitch}]
}

proc snap_down {value pitch origin} {
  return [expr {$origin + floor(($value - $origin) / $pitch + 1e-6) * $pitch}]
}

proc macro_size {inst} {
  set master [$inst getMaster]
  set dbu [[ord::get_db_block] getDbUnitsPerMicron]
  return [list [expr {[$master getWidth] / double($dbu)}] [expr {[$master getHeight] / double($dbu)}]]
}

proc pair_strip {pair} {
  if {$pair eq "queue"} {
    return $::queue_strip_height
  }
  if {[regexp {^slice(\d)_} $pair -> slice] && [dict exists $::slice_strip_heights $slice]} {
    return [dict get $::slice_strip_heights $slice]
  }
  return $::strip_height
}

set placed {}
proc place_pair {pair x bottom_y top_y} {
  set bottom [dict get $::pairs $pair bottom]
  set top [dict get $::pairs $pair top]
  place_macro -macro_name [$bottom getName] -location [list $x $bottom_y] -orientation MX -exact
  place_macro -macro_name [$top getName] -location [list $x $top_y] -orientation R0 -exact
  lappend ::placed $pair
}

# COLUMNS
# Pairs stand on their rows from the south band up, and the pairs named north
# from the north band down, so that the queue meets the north edge. The
# columns stand from the west band east, with the channels between them.
set table_width [lindex [macro_size [dict get $pairs slice0_bank0 top]] 0]
set column_x [snap [expr {$core_x + $west_band_width}] $site_width $core_x]
set channels [concat $column_channels 0]
foreach {column stacks} $macro_columns channel $channels {
  set y [expr {$core_y + $band_height}]
  foreach pair [dict get $stacks south] {
    set height [lindex [macro_size [dict get $pairs $pair bottom]] 1]
    set bottom_y [snap $y $row_height $core_y]
    set top_y [snap [expr {$bottom_y + $height + [pair_strip $pair]}] $row_height $core_y]
    place_pair $pair $column_x $bottom_y $top_y
    set y [expr {$top_y + $height + $band_height}]
  }
  set south_top $y

  set y [expr {$core_top - $band_height}]
  foreach pair [dict get $stacks north] {
    set height [lindex [macro_size [dict get $pairs $pair top]] 1]
    set top_y [snap_down [expr {$y - $height}] $row_height $core_y]
    set bottom_y [snap_down [expr {$top_y - [pair_strip $pair] - $height}] $row_height $core_y]
    place_pair $pair $column_x $bottom_y $top_y
    set y [expr {$bottom_y - $band_height}]
  }
  if {$south_top > $y + $band_height + 1e-6} {
    error "column $column needs [format %.2f [expr {$south_top - $y - $band_height}]] um more core height"
  }
  puts [format "%s column at x %.2f: %.2f um of %.2f um used" $column $column_x \
    [expr {$south_top - $core_y + $core_top - $y - $band_height}] [expr {$core_top - $core_y}]]
  set column_x [snap [expr {$column_x + $table_width + $channel}] $site_width $core_x]
}

if {[lsort [dict keys $pairs]] ne [lsort $placed]} {
  error "pairs placed: [lsort $placed], found: [lsort [dict keys $pairs]]"
}
set east_band [expr {$core_x + $core_width - $column_x}]
if {$east_band < 0} {
  error "the columns leave the core by [format %.2f [expr {-$east_band}]] um"
}
puts [format "east band %.2f um" $east_band]

foreach inst [macro_instances] {
  $inst setPlacementStatus FIRM
}
cut_rows -halo_width_x $macro_halo -halo_width_y $macro_halo

# UTILIZATION
set cell_area 0.0
set macro_area 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set area [expr {[$master getWidth] * double([$master getHeight]) / $dbu / $dbu}]
  if {[$master isBlock]} {
    set macro_area [expr {$macro_area + $area}]
  } else {
    set cell_area [expr {$cell_area + $area}]
  }
}
set core_area [expr {([$core xMax] - [$core xMin]) * double([$core yMax] - [$core yMin]) / $dbu / $dbu}]
puts [format "core %.2f x %.2f um, cells %.0f um2, macros %.0f um2, utilization %.1f%% (target %d%%)" \
  [expr {([$core xMax] - [$core xMin]) / double($dbu)}] [expr {([$core yMax] - [$core yMin]) / double($dbu)}] \
  $cell_area $macro_area [expr {100.0 * ($cell_area + $macro_area) / $core_area}] $target_utilization]

check_endpoints
check_macros
report_stage_timing floorplan
finish_stage floorplan
