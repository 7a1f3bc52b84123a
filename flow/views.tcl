source [file join [file dirname [info script]] common.tcl]

set view $::env(VIEW)
set output $::env(VIEW_FILE)
set corner [expr {[info exists ::env(VIEW_CORNER)] ? $::env(VIEW_CORNER) : "slow"}]
load_stage eco $corner
set ::clock_tree_built 1

switch $view {
  lef {
    write_abstract_lef $output
  }
  liberty {
    # The model's constraints name no driving cell, whose slow library would
    # enter every arc of the other corners' models.
    read_sdc $::env(VIEW_SDC)
    source $rc_script
    set_propagated_clock [all_clocks]
    read_spef [stage_file eco spef]
    write_timing_model -library_name ${design_name}_$corner $output
  }
  sdc {
    read_sdc $::env(VIEW_SDC)
    source $rc_script
    set_propagated_clock [all_clocks]
    read_spef [stage_file eco spef]
    write_sdc -no_timestamp $output
  }
  default {
    error "unknown view $view"
  }
}
