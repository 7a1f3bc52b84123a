source [file join [file dirname [info script]] common.tcl]

load_stage scan_swap
read_constraints

# SUPPLY NETS
add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
add_global_connection -net VDD -pin_pattern {^VDD!$}
add_global_connection -net VDD -pin_pattern {^VDDARRAY!$}
add_global_connection -net VSS -pin_pattern {^VSS!$}
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# CORE GRID
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set core [$block getCoreArea]
set core_span [expr {([$core yMax] - [$core yMin]) / double($dbu)}]
# Strap offsets count from the die edge, the settings' from the core edge.
set die [$block getDieArea]
set core_x [expr {([$core xMin] - [$die xMin]) / double($dbu)}]
set core_y [expr {([$core yMin] - [$die yMin]) / double($dbu)}]

define_pdn_grid -name core_grid -voltage_domains CORE -starts_with POWER
add_pdn_stripe -grid core_grid -layer Metal1 -width $rail_width -followpins

dict with topmetal1_strap {
  add_pdn_stripe -grid core_grid -layer TopMetal1 -width $width -spacing $spacing -pitch $pitch -offset [expr {$core_x + $offset}]
}

# The inner TopMetal2 straps stop short of the edge buses, which are wider
# and carry the tap current along the north and south edges.
set bus_zone [dict with edge_bus {expr {$offset + 2 * $width + $spacing}}]
dict with topmetal2_strap {
  set count [expr {int(floor(($core_span - $bus_zone - $offset - 2 * $width - $spacing) / $pitch)) + 1}]
  add_pdn_stripe -grid core_grid -layer TopMetal2 -width $width -spacing $spacing -pitch $pitch -offset [expr {$core_y + $offset}] \
    -number_of_straps $count
}
# The north bus counts past the core height from the die edge, which the
# generator takes only as out of the core; both buses lie inside it.
dict with edge_bus {
  foreach bus_offset [list [expr {$core_y + $offset}] [expr {$core_y + $core_span - $bus_zone}]] {
    add_pdn_stripe -grid core_grid -layer TopMetal2 -width $width -spacing $spacing \
      -pitch $core_span -offset $bus_offset -number_of_straps 1 -allow_out_of_core
  }
}

# Vias from the rails stay four cuts wide, so that the stacks under the wide
# TopMetal1 straps do not close the vertical tracks of Metal2 and Metal4.
add_pdn_connect -grid core_grid -layers {Metal1 TopMetal1} -max_columns 4
add_pdn_connect -grid core_grid -layers {TopMetal1 TopMetal2}

# MACRO GRID
# Straps at a pitch under the shortest supply pin section (VDD! below the
# array supply) cross every pin in either orientation.
define_pdn_grid -name macro_grid -macro -cells [list $table_master $queue_master] -starts_with POWER -grid_over_boundary
dict with macro_metal5_strap {
  add_pdn_stripe -grid macro_grid -layer Metal5 -width $width -spacing $spacing -pitch $pitch -offset $offset
}
add_pdn_connect -grid macro_grid -layers {Metal4 Metal5}
add_pdn_connect -grid macro_grid -layers {Metal5 TopMetal1}

pdngen

# SUPPLY TAPS
# Five pins a rail on each fed edge, spread evenly along its bus.
set tap_layer [[ord::get_db_tech] findLayer TopMetal2]
set bus_height [expr {round([dict get $edge_bus width] * $dbu)}]
set half_tap [expr {round($tap_length * $dbu / 2)}]
foreach net_name {VDD VSS} sig_type {POWER GROUND} {
  set net [$block findNet $net_name]
  set bterm [$block findBTerm $net_name]
  if {$bterm eq "NULL"} {
    set bterm [odb::dbBTerm_create $net $net_name]
  }
  $bterm setIoType INOUT
  $bterm setSigType $sig_type
  set buses 0
  foreach swire [$net getSWires] {
    foreach box [$swire getWires] {
      if {[$box getTechLayer] ne $tap_layer || [$box getDY] != $bus_height || [$box isVia]} {
        continue
      }
      incr buses
      set span [expr {[$box xMax] - [$box xMin]}]
      for {set tap 0} {$tap < $supply_taps} {incr tap} {
        set center [expr {[$box xMin] + round(($tap + 0.5) * $span / $supply_taps)}]
        set pin [odb::dbBPin_create $bterm]
        odb::dbBox_create $pin $tap_layer [expr {$center - $half_tap}] [$box yMin] [expr {$center + $half_tap}] [$box yMax]
        $pin setPlacementStatus FIRM
      }
    }
  }
  if {$buses != 2} {
    stage_fail "$net_name has $buses edge buses, expected 2"
  }
}

check_endpoints
check_macros
check_supplies shapes
report_stage_timing power_grid
finish_stage power_grid
