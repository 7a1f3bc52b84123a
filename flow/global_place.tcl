source [file join [file dirname [info script]] common.tcl]

load_stage power_grid
read_constraints
set_routing_layers -signal $signal_layers

global_placement -timing_driven -routability_driven -density $place_density

# REGISTERS AT THE MACRO OUTPUTS
# A part whose settings give reach_at_output (um) puts each register that is
# the only load of a macro output pin, and stands farther than that from its
# pin, at the pin, just outside the macro's halo; detailed placement
# legalizes it (floorplan notes, The grade's layout of the tree).
if {[info exists reach_at_output]} {
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]
  set moved 0
  set judged 0
  foreach macro [macro_instances] {
    set box [$macro getBBox]
    set halo [expr {int($macro_halo * $dbu)}]
    set x_low [expr {[$box xMin] - $halo}]
    set x_high [expr {[$box xMax] + $halo}]
    set y_low [expr {[$box yMin] - $halo}]
    set y_high [expr {[$box yMax] + $halo}]
    foreach iterm [$macro getITerms] {
      set net [$iterm getNet]
      if {![$iterm isOutputSignal] || $net eq "NULL"} {
        continue
      }
      set loads [lmap load [$net getITerms] {expr {[$load isInputSignal] ? $load : [continue]}}]
      if {[llength $loads] != 1 || [llength [$net getBTerms]] > 0} {
        continue
      }
      set load [lindex $loads 0]
      set register [$load getInst]
      if {[[$load getMTerm] getName] ne "D" || [$register findITerm CLK] eq "NULL" || [[$register getMaster] isBlock]} {
        continue
      }
      incr judged
      lassign [$iterm getAvgXY] found px py
      lassign [$load getAvgXY] found rx ry
      set distance [expr {double(abs($px - $rx) + abs($py - $ry)) / $dbu}]
      if {$distance <= $reach_at_output} {
        continue
      }
      # The nearest point outside the halo, through the side nearest the pin.
      set sides [list [list [expr {$px - $x_low}] $x_low $py] [list [expr {$x_high - $px}] $x_high $py] \
        [list [expr {$py - $y_low}] $px $y_low] [list [expr {$y_high - $py}] $px $y_high]]
      lassign [lindex [lsort -integer -index 0 $sides] 0] gap tx ty
      set master [$register getMaster]
      set tx [expr {$tx == $x_low ? $tx - [$master getWidth] : ($tx == $x_high ? $tx : $tx - [$master getWidth] / 2)}]
      set ty [expr {$ty == $y_low ? $ty - [$master getHeight] : $ty}]
      $register setLocation $tx $ty
      incr moved
      puts [format "macro outputs: %s moved %.0f um to %s/%s" [$register getName] $distance \
        [$macro getName] [[$iterm getMTerm] getName]]
    }
  }
  puts "macro outputs: $judged registers take a macro output alone, $moved moved to their pins"
  if {$judged == 0} {
    stage_fail "macro outputs: no register takes a macro output alone"
  }
}
estimate_parasitics -placement

check_endpoints
check_macros
check_supplies shapes
report_stage_timing global_place
finish_stage global_place
