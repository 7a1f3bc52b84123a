source [file join [file dirname [info script]] common.tcl]

load_stage pins
read_constraints

# SWAP FLOPS
# The scan flops carry two pins more than the plain ones, so each flop is
# rebuilt in place under its own name and its nets are joined again. Scan data
# waits on the scan enable net, which is constant in function, until the
# chains are stitched by location.
set block [ord::get_db_block]
set db [ord::get_db]
set scan_enable [[$block findBTerm $scan_enable_port] getNet]
set swapped 0
set added_area 0
foreach inst [$block getInsts] {
  set old_master [$inst getMaster]
  if {![dict exists $scan_flop_map [$old_master getName]]} {
    continue
  }
  set new_master [$db findMaster [dict get $scan_flop_map [$old_master getName]]]
  set name [$inst getName]
  set connections {}
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net ne "NULL" && [[$iterm getMTerm] getSigType] ni {POWER GROUND}} {
      lappend connections [[$iterm getMTerm] getName] $net
    }
  }
  set location [$inst getLocation]
  set status [$inst getPlacementStatus]
  odb::dbInst_destroy $inst
  set scan_inst [odb::dbInst_create $block $new_master $name]
  foreach {pin net} $connections {
    [$scan_inst findITerm $pin] connect $net
  }
  [$scan_inst findITerm SCE] connect $scan_enable
  [$scan_inst findITerm SCD] connect $scan_enable
  if {$status ne "NONE"} {
    $scan_inst setLocation {*}$location
    $scan_inst setPlacementStatus $status
  }
  incr swapped
  set added_area [expr {$added_area + [$new_master getArea] - [$old_master getArea]}]
}

# The scan enable stays unbuffered until the chains are stitched: the first
# placement would otherwise build its tree for twice the final loads.
$scan_enable setDoNotTouch 1

set dbu [$block getDbUnitsPerMicron]
puts [format "swapped %d flops to scan flops, %.0f um2 added" $swapped [expr {$added_area / double($dbu) / $dbu}]]
if {$swapped == 0} {
  stage_fail "no flop was swapped"
}

foreach inst [$block getInsts] {
  if {[dict exists $scan_flop_map [[$inst getMaster] getName]]} {
    stage_fail "flop [$inst getName] has no scan twin"
  }
}

check_endpoints
check_macros
report_stage_timing scan_swap
finish_stage scan_swap
