source [file join [file dirname [info script]] common.tcl]
source [file join [file dirname [info script]] part_2k_common.tcl]

load_stage floorplan
read_constraints

proc port_names {patterns} {
  set names {}
  foreach pattern $patterns {
    set ports [get_ports -quiet $pattern]
    if {[llength $ports] == 0} {
      error "no port matches $pattern"
    }
    foreach port $ports {
      lappend names [get_full_name $port]
    }
  }
  return $names
}

# REGIONS
# Export pins stand over the channel west of the queue, which leads north
# from the queue's strip past no macro; ring pins under the west band.
set columns [dict keys $macro_columns]
set channel_west [expr {[lindex [column_edges [lindex $columns $export_channel]] 1] + $macro_halo}]
set channel_east [expr {[lindex [column_edges [lindex $columns [expr {$export_channel + 1}]]] 0] - $macro_halo}]
set band_east [expr {[lindex [column_edges [lindex $columns 0]] 0] - $macro_halo}]

set_io_pin_constraint -pin_names [port_names $west_pins] -region left:*
set_io_pin_constraint -pin_names [port_names $north_pins] -region top:$channel_west-$channel_east
set_io_pin_constraint -pin_names [port_names $south_pins] -region bottom:0-$band_east
set_io_pin_constraint -pin_names [port_names $east_pins] -region right:*

place_pins -hor_layers $pin_layer_horizontal -ver_layers $pin_layer_vertical -corner_avoidance 20
puts [format "pins: export %.2f to %.2f um, ring 0 to %.2f um" $channel_west $channel_east $band_east]

foreach bterm [[ord::get_db_block] getBTerms] {
  if {[$bterm getFirstPinPlacementStatus] eq "NONE"} {
    stage_fail "port [$bterm getName] has no pin"
  }
}

check_endpoints
check_macros
report_stage_timing pins
finish_stage pins
