source flow/settings.tcl

set report_dir $::env(POWER_REPORT_DIR)
set corners {slow typical}
set_thread_count 4

# VIEWS
read_lef $tech_lef
read_lef $cell_lef
foreach lef $macro_lefs {
  read_lef $lef
}
define_corners {*}$corners
foreach corner $corners {
  foreach lib [set ${corner}_libs] {
    read_liberty -corner $corner $lib
  }
}
read_def $::env(POWER_DEF)
read_sdc $::env(POWER_SDC)

# PARASITICS
# Extracted parasitics with the built clock tree when a SPEF is given, else
# wire loads estimated from the placement with ideal clocks. A SPEF net that
# the layout lacks is only a warning, so any warning stops the session.
if {$::env(POWER_SPEF) ne ""} {
  foreach corner $corners {
    utl::teeStringBegin
    read_spef -corner $corner $::env(POWER_SPEF)
    set messages [utl::teeStringEnd]
    if {[regexp {WARNING|ERROR} $messages]} {
      error "the parasitics do not match the layout: [lindex [split [string trim $messages] \n] 0]"
    }
  }
  set_propagated_clock [all_clocks]
  puts "parasitics: extracted from $::env(POWER_SPEF)"
} else {
  source $rc_script
  estimate_parasitics -placement
  puts "parasitics: estimated from the placement, no clock tree"
}

# ACTIVITY AND POWER
foreach workload {full idle} {
  read_vcd -scope $::env(POWER_SCOPE) $::env(POWER_VCD_[string toupper $workload])
  sta::redirect_file_begin $report_dir/annotation_$workload.txt
  report_activity_annotation
  sta::redirect_file_end
  foreach corner $corners {
    sta::redirect_file_begin $report_dir/power_${workload}_$corner.txt
    report_power -corner $corner -digits 6
    sta::redirect_file_end
  }
}
puts "power reports written to $report_dir"
