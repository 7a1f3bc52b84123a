source [file join [file dirname [info script]] common.tcl]

# The spliced DEF is the ECO's layout as it stands; the database and netlist
# are read from it. The DEF is not written again, since the reader marks the
# supply pins special and the writer would then add that flag to them.
set eco_dir $::env(ECO_DIR)
source $::env(ECO_PLAN_TCL)
read_views slow
read_def [file join $eco_dir spliced.def]
set block [ord::get_db_block]

# CHECKS
set_routing_layers -signal $signal_layers
set antenna_violations [check_antennas]
if {$antenna_violations > 0} {
  stage_fail "$antenna_violations antenna violations after the ECO"
}
set open 0
foreach net [$block getNets] {
  if {[$net getSigType] in {POWER GROUND}} {
    continue
  }
  if {[llength [$net getITerms]] + [llength [$net getBTerms]] > 1 && [$net getWire] eq "NULL"} {
    incr open
    stage_fail "net [$net getName] has pins and no wiring"
  }
}
check_macros
check_supplies none
if {[llength $stage_failures] > 0} {
  error "ECO finish failed: [llength $stage_failures] problems, first: [lindex $stage_failures 0]"
}
file copy -force [file join $eco_dir spliced.def] [stage_file eco def]
write_verilog [stage_file eco v]
write_db [stage_file eco odb]
