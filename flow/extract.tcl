source [file join [file dirname [info script]] common.tcl]

# The routed stage: the tree's last, or eco where a copy's or the ECO's make
# names none.
set stage [expr {[info exists ::env(ROUTED_STAGE)] && $::env(ROUTED_STAGE) ne "" ? $::env(ROUTED_STAGE) : "eco"}]
load_stage $stage
set ::clock_tree_built 1
read_constraints
set_propagated_clock [all_clocks]

extract_parasitics -ext_model_file $rcx_rules
write_spef [stage_file $stage spef]
read_spef [stage_file $stage spef]

check_endpoints
if {[llength $stage_failures] > 0} {
  error "extraction failed: [lindex $stage_failures 0]"
}
report_clock_skew -digits 3
report_stage_timing extracted
report_worst_slack -min -digits 3
report_check_types -max_slew -max_capacitance -max_fanout -violators
