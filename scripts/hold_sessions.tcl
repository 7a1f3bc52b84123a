# HOLD BY SESSION SETUP
# Times a routed layout's hold in one of two session setups and prints the
# slack of chosen endpoints, so that the layout's own timing can be compared
# path by path with sign-off's report:
#   single  one mode and one corner in the session, as sign-off runs them;
#   scenes  every mode at both corners in one session, as the layout's ECO
#           stage times them.
# Environment: HOLD_DB (database), HOLD_SETUP (single or scenes), HOLD_MODE
# and HOLD_CORNER (the scene to report), HOLD_SPEF_slow and HOLD_SPEF_fast
# (parasitics per corner; scenes may name one file for both), HOLD_ENDS (a
# glob of endpoint pins), HOLD_COUNT (endpoints to list) and HOLD_DETAIL (the
# number of worst paths to print in full).
source [file join [file dirname [info script]] .. flow settings.tcl]
source [file join [file dirname [info script]] .. flow parasitics.tcl]

foreach name {HOLD_DB HOLD_SETUP HOLD_MODE HOLD_CORNER HOLD_SPEF_slow HOLD_SPEF_fast HOLD_ENDS} {
  if {![info exists ::env($name)] || $::env($name) eq ""} {
    puts "HOLD FAIL: $name is not set"
    exit 1
  }
}
set setup $::env(HOLD_SETUP)
set mode $::env(HOLD_MODE)
set corner $::env(HOLD_CORNER)
set count [expr {[info exists ::env(HOLD_COUNT)] ? $::env(HOLD_COUNT) : 20}]
set detail [expr {[info exists ::env(HOLD_DETAIL)] ? $::env(HOLD_DETAIL) : 1}]
set_thread_count $thread_count
read_lef $tech_lef
read_lef $cell_lef
foreach lef $macro_lefs {
  read_lef $lef
}
set ::clock_tree_built 1

# A parasitics name of 'extract' extracts the layout in this session, after
# the platform's RC script, with the cut resistances that HOLD_CUTS names:
# 'platform' keeps the script's, 'technology' puts back those of the
# technology file.
proc cut_resistances {} {
  set cuts {}
  foreach layer [[ord::get_db_tech] getLayers] {
    if {[$layer getType] eq "CUT"} {
      dict set cuts [$layer getName] [$layer getResistance]
    }
  }
  return $cuts
}
proc parasitics {name} {
  if {$name ne "extract"} {
    return $name
  }
  if {$::env(HOLD_CUTS) eq "technology"} {
    set_parasitic_rules
  } elseif {$::env(HOLD_CUTS) eq "platform"} {
    source $::rc_script
  } else {
    puts "HOLD FAIL: HOLD_CUTS is neither platform nor technology"
    exit 1
  }
  puts "cut resistances: [cut_resistances]"
  set file [file join $::env(HOLD_OUT) extracted_$::env(HOLD_CUTS).spef]
  extract_parasitics -ext_model_file $::rcx_rules
  write_spef $file
  # HOLD_C_SCALE scales the extraction's capacitance as sign-off does at the
  # corner.
  if {[info exists ::env(HOLD_C_SCALE)] && $::env(HOLD_C_SCALE) ne ""} {
    corner_scaled_spef $file $file.scaled $::env(HOLD_C_SCALE)
    return $file.scaled
  }
  return $file
}

proc check_read {what script} {
  utl::teeStringBegin
  uplevel #0 $script
  foreach line [split [utl::teeStringEnd] "\n"] {
    if {[regexp {WARNING|ERROR} $line] && ![string match {*STA-3373*} $line]} {
      puts "HOLD FAIL: $what: $line"
      exit 1
    }
  }
}

if {$setup eq "single"} {
  foreach lib [set ${corner}_libs] {
    read_liberty $lib
  }
  read_db $::env(HOLD_DB)
  check_read "constraints of $mode" [list read_sdc $sdc_dir/${design_name}_$mode.sdc]
  set_propagated_clock [all_clocks]
  read_spef [parasitics $::env(HOLD_SPEF_$corner)]
  set scene_options {}
} elseif {$setup eq "scenes"} {
  foreach c {slow fast} {
    foreach lib [set ${c}_libs] {
      read_liberty $lib
    }
  }
  read_db $::env(HOLD_DB)
  foreach m $timing_modes {
    check_read "constraints of $m" [list read_sdc -mode $m $sdc_dir/${design_name}_$m.sdc]
  }
  foreach c {slow fast} {
    read_spef -name $c $::env(HOLD_SPEF_$c)
  }
  foreach m $timing_modes {
    foreach c {slow fast} {
      define_scene ${m}_$c -mode $m -liberty [set ${c}_libs] -spef $c
    }
  }
  foreach m $timing_modes {
    set_mode $m
    set_propagated_clock [all_clocks]
  }
  set scene_options [list -scene ${mode}_$corner]
} else {
  puts "HOLD FAIL: setup $setup is neither single nor scenes"
  exit 1
}

puts "HOLD SESSION $setup, mode $mode, corner $corner, parasitics $::env(HOLD_SPEF_$corner)"
puts [format "worst hold %.4f ns" [worst_slack -min {*}$scene_options]]
set pins [get_pins $::env(HOLD_ENDS)]
if {[llength $pins] == 0} {
  puts "HOLD FAIL: no pin matches $::env(HOLD_ENDS)"
  exit 1
}
set rows {}
foreach pin $pins {
  set path [lindex [find_timing_paths -path_delay min -to $pin {*}$scene_options] 0]
  if {$path eq ""} {
    continue
  }
  lappend rows [list [get_property $path slack] [get_full_name $pin] [get_full_name [get_property $path startpoint]]]
}
set rows [lsort -real -index 0 $rows]
foreach row [lrange $rows 0 [expr {$count - 1}]] {
  lassign $row slack end start
  puts [format "END %-40s %9.4f  from %s" $end $slack $start]
}
if {[llength $rows] == 0} {
  puts "HOLD FAIL: no timed path ends on $::env(HOLD_ENDS)"
  exit 1
}
foreach row [lrange $rows 0 [expr {$detail - 1}]] {
  report_checks -path_delay min -to [lindex $row 1] -digits 4 -fields {fanout cap slew} -format full_clock_expanded {*}$scene_options
}

# With HOLD_DUMP set, every endpoint's worst hold slack goes to that file, a
# line each: pin and slack in ns.
if {[info exists ::env(HOLD_DUMP)] && $::env(HOLD_DUMP) ne ""} {
  set out [open $::env(HOLD_DUMP) w]
  set written 0
  foreach path [find_timing_paths -path_delay min -group_path_count 10000000 -endpoint_path_count 1 {*}$scene_options] {
    puts $out "[get_full_name [get_property $path endpoint]]\t[get_property $path slack]"
    incr written
  }
  close $out
  puts "HOLD DUMP $written endpoints to $::env(HOLD_DUMP)"
  if {$written == 0} {
    puts "HOLD FAIL: no endpoint to dump"
    exit 1
  }
}
