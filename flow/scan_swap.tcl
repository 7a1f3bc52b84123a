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

# CLOCK GATE TEST ENABLES
# Synthesis ties the test enable of the clock gates that it infers low, which
# would stop their registers in shift. Each is joined to the test mode port, as
# the instantiated gates already are.
proc tie_driver {net} {
  if {$net eq "NULL"} {
    return NULL
  }
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal] && [llength [lmap term [[$iterm getInst] getITerms] {expr {[$term isInputSignal] ? $term : [continue]}}]] == 0} {
      return [$iterm getInst]
    }
  }
  return NULL
}

set test_mode [[$block findBTerm $test_mode_port] getNet]
set joined 0
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] ne $clock_gate_cell} {
    continue
  }
  set enable [$inst findITerm SCE]
  set net [$enable getNet]
  if {$net ne "NULL" && [tie_driver $net] eq "NULL"} {
    continue
  }
  $enable disconnect
  $enable connect $test_mode
  incr joined
  if {$net ne "NULL" && [llength [$net getITerms]] == 1} {
    odb::dbInst_destroy [tie_driver $net]
    odb::dbNet_destroy $net
  }
}
puts "joined the test enable of $joined clock gates to $test_mode_port"

foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] eq $clock_gate_cell && [tie_driver [[$inst findITerm SCE] getNet]] ne "NULL"} {
    stage_fail "clock gate [$inst getName] has its test enable tied"
  }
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
