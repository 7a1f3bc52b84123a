source [file join [file dirname [info script]] .. flow common.tcl]

set stage $::env(CHECK_STAGE)
set mode $::env(CHECK_MODE)
set corner $::env(CHECK_CORNER)
set plan_clock core_clk
set expected_macros 12
load_stage $stage $corner

# CONSTRAINTS OF THE MODE
set clock_tree_built 1
utl::teeStringBegin
read_sdc $::sdc_dir/flow_tracker_$mode.sdc
set text [utl::teeStringEnd]
foreach line [split $text "\n"] {
  if {[regexp {WARNING|ERROR} $line]} {
    stage_fail "constraints of $mode: $line"
  }
}
source $rc_script
set_propagated_clock [all_clocks]

# The plan rests on the routed clock wires, so a stage without extracted
# parasitics stops the check rather than falling back to estimates.
set spef [stage_file $stage spef]
if {![file exists $spef]} {
  error "no extracted parasitics at $spef"
}
read_spef $spef
if {[llength $stage_failures] > 0} {
  error "constraints of $mode: [lindex $stage_failures 0]"
}

# A pin's clock arrival is the mean of its early and late arrival, so that
# the derates do not count as skew. An unreached pin gives an empty value.
proc mean_arrival {pin} {
  set early [get_property $pin arrival_min_rise]
  set late [get_property $pin arrival_max_rise]
  foreach value [list $early $late] {
    if {![string is double -strict $value] || abs($value) > 1e6} {
      return ""
    }
  }
  return [expr {($early + $late) / 2.0}]
}

proc clock_names {pin} {
  return [lsort [lmap clock [get_property $pin clocks] {get_name $clock}]]
}

# Returns the worst slack and its endpoint, both empty without a timed path.
proc worst_path {paths} {
  set worst ""
  set endpoint ""
  foreach path $paths {
    set slack [get_property $path slack]
    if {$worst eq "" || $slack < $worst} {
      set worst $slack
      set endpoint [get_full_name [get_property $path endpoint]]
    }
  }
  return [list $worst $endpoint]
}

proc worst_slack {paths} {
  lassign [worst_path $paths] worst endpoint
  if {$worst eq ""} {
    return "no timed path"
  }
  return [format "worst slack %.3f ns at %s" $worst $endpoint]
}

# REGISTERS
# Clock gates are registers here too, since their enable latch captures data.
set register_clock_pins [dict create]
foreach pin [all_registers -clock_pins] {
  dict lappend register_clock_pins [get_full_name [get_cells -of_objects $pin]] $pin
}

# READ DATA FANOUT
# The walk goes from the read-data pins over nets and through combinational
# cells, and stops at registers and macros. Returns the register input pins
# reached and the count of macro input pins reached.
proc read_data_endpoints {pins} {
  set front $pins
  set visited [dict create]
  set endpoints {}
  set macro_pins 0
  while {[llength $front] > 0} {
    set next {}
    foreach pin $front {
      foreach load [get_pins -of_objects [get_nets -of_objects $pin] -filter "direction == input"] {
        set cell [get_cells -of_objects $load]
        set name [get_full_name $cell]
        if {[dict exists $::register_clock_pins $name]} {
          lappend endpoints $load
        } elseif {[get_property $cell is_macro]} {
          incr macro_pins
        } elseif {![dict exists $visited $name]} {
          dict set visited $name 1
          lappend next {*}[get_pins -of_objects $cell -filter "direction == output"]
        }
      }
    }
    set front $next
  }
  return [list $endpoints $macro_pins]
}

# BOUNDS
# Each port's offset is judged in the modes where its clock pins are on
# core_clk by design; the input setup is judged on the ports named.
set offset_bounds [dict create \
  A [list $::env(CLOCK_PLAN_PORT_A_OFFSET) $::env(CLOCK_PLAN_PORT_A_MODES)] \
  B [list $::env(CLOCK_PLAN_PORT_B_OFFSET) $::env(CLOCK_PLAN_PORT_B_MODES)]]
set input_setup_bound $::env(CLOCK_PLAN_INPUT_SETUP)
set input_setup_ports $::env(CLOCK_PLAN_INPUT_PORTS)
set judged [expr {$corner eq "slow"}]
set bound_text {}
dict for {port bound} $offset_bounds {
  lassign $bound value modes
  lappend bound_text "port $port offset $value ns in [join $modes {, }]"
}
lappend bound_text "setup into port [join $input_setup_ports {, }] inputs $input_setup_bound ns"

proc port_judged {port} {
  return [expr {$::judged && [dict exists $::offset_bounds $port] \
    && $::mode in [lindex [dict get $::offset_bounds $port] 1]}]
}

# MACROS AND THEIR CLOCK PINS
set macro_names [lsort [lmap inst [macro_instances] {$inst getName}]]
set faults {}
if {[llength $macro_names] != $expected_macros} {
  lappend faults "found [llength $macro_names] macros, expected $expected_macros"
}

set clock_pin_names [dict create]
set plan_pins {}
set other_pins {}
foreach name $macro_names {
  set cell [get_cells $name]
  set master [get_property $cell ref_name]
  if {![dict exists $clock_pin_names $master]} {
    dict set clock_pin_names $master [lmap lib_pin [get_lib_pins $master/*] \
      {expr {[get_property $lib_pin is_clock] ? [get_name $lib_pin] : [continue]}}]
  }
  set planned 0
  foreach pin_name [lsort [dict get $clock_pin_names $master]] {
    set pin [get_pins -of_objects $cell -filter "lib_pin_name == $pin_name"]
    if {[llength $pin] != 1} {
      lappend faults "$name has no pin $pin_name"
      continue
    }
    set clocks [clock_names $pin]
    if {$clocks eq $plan_clock} {
      lappend plan_pins [list $name $cell $pin_name $pin]
      incr planned
    } elseif {[llength $clocks] == 0} {
      lappend faults "$name/$pin_name is reached by no clock"
    } elseif {$plan_clock in $clocks} {
      lappend faults "$name/$pin_name is reached by more than one clock ([join $clocks {, }])"
    } elseif {[port_judged [string index $pin_name 0]]} {
      lappend faults "$name/$pin_name is on [join $clocks {, }], not $plan_clock, in $mode"
    } else {
      lappend other_pins "$name/$pin_name ([join $clocks {, }])"
    }
  }
  if {$planned == 0} {
    lappend faults "$name has no clock pin on $plan_clock"
  }
}
puts "MODE $mode, $stage, $corner corner, [llength $macro_names] macros,\
  [llength $plan_pins] clock pins on $plan_clock"
puts "bounds at the slow corner: [join $bound_text {; }]"
foreach item $other_pins {
  puts "not on $plan_clock: $item"
}

# OFFSETS
# Both clock pins of a port launch the same read data, so the walk runs once
# for each port.
set port_endpoints [dict create]
set pin_kinds [dict create]
set other_domain 0
set port_results [dict create]
puts [format "%-36s %-11s %7s %8s %6s %7s %7s %7s %7s %6s %s" \
  instance pin arrival captures macro least mean greatest offset bound verdict]
foreach item $plan_pins {
  lassign $item name cell pin_name pin
  set port [string index $pin_name 0]
  if {![dict exists $port_endpoints $name $port]} {
    set outputs [lmap data [get_pins -of_objects $cell -filter "direction == output"] \
      {expr {[string match ${port}_DOUT* [get_property $data lib_pin_name]] ? $data : [continue]}}]
    if {[llength $outputs] == 0} {
      lappend faults "$name has no ${port}_DOUT pins"
    }
    dict set port_endpoints $name $port [list $outputs {*}[read_data_endpoints $outputs]]
    foreach endpoint [lindex [dict get $port_endpoints $name $port] 1] {
      dict incr pin_kinds [get_property $endpoint lib_pin_name]
    }
  }
  lassign [dict get $port_endpoints $name $port] outputs endpoints macro_pins

  set captures [dict create]
  foreach endpoint $endpoints {
    set register [get_full_name [get_cells -of_objects $endpoint]]
    foreach clock_pin [dict get $register_clock_pins $register] {
      set clocks [clock_names $clock_pin]
      if {[llength $clocks] == 0} {
        dict set captures $register ""
      } elseif {$clocks ne $plan_clock} {
        incr other_domain
      } else {
        dict set captures $register [mean_arrival $clock_pin]
      }
    }
  }
  set arrival [mean_arrival $pin]
  set arrivals [dict values $captures]
  set bound [expr {[port_judged $port] ? [lindex [dict get $offset_bounds $port] 0] : ""}]
  set bound_column -
  if {$bound ne ""} {
    set bound_column [format %.3f $bound]
  }

  set problem ""
  if {$arrival eq ""} {
    set problem "no clock arrival at $name/$pin_name"
  } elseif {[dict size $captures] == 0} {
    set problem "no capture register on $plan_clock behind $name/${port}_DOUT"
  } elseif {"" in $arrivals} {
    set problem "[llength [lsearch -all -exact $arrivals {}]] capture registers of $name/$pin_name have no clock arrival"
  }
  if {$problem ne ""} {
    lappend faults $problem
    puts [format "%-36s %-11s %7s %8d %6d %7s %7s %7s %7s %6s %s" $name $pin_name \
      [expr {$arrival eq "" ? "-" : [format %.3f $arrival]}] [dict size $captures] $macro_pins - - - - \
      $bound_column FAIL]
    continue
  }

  set least [tcl::mathfunc::min {*}$arrivals]
  set greatest [tcl::mathfunc::max {*}$arrivals]
  set mean [expr {[tcl::mathop::+ {*}$arrivals] / [llength $arrivals]}]
  set offset [expr {$least - $arrival}]
  set verdict "-"
  if {$bound ne ""} {
    set verdict [expr {$offset < $bound ? "FAIL" : "PASS"}]
    dict lappend port_results $port $offset
  }
  puts [format "%-36s %-11s %7.3f %8d %6d %7.3f %7.3f %7.3f %7.3f %6s %s" $name $pin_name $arrival \
    [dict size $captures] $macro_pins $least $mean $greatest $offset $bound_column $verdict]
}
puts "read data endpoints by pin: [join [lmap {kind number} $pin_kinds {list $kind $number}] {, }]"
if {$other_domain > 0} {
  puts "read data endpoints on other clocks, left out: $other_domain"
}

# SLACK OF THE MACRO PATHS
# Setup from the read data and into the macro inputs at the slow corner, or
# hold both ways at the fast corner. Only the setup into the inputs of the
# ports named in the bounds is judged, since an earlier macro clock takes its
# margin from there.
set input_results [dict create]
dict for {name ports} $port_endpoints {
  dict for {port entry} $ports {
    set outputs [lindex $entry 0]
    if {[llength $outputs] == 0} {
      continue
    }
    set clock_pins [dict get $clock_pin_names [get_property [get_cells $name] ref_name]]
    set inputs [lmap input [get_pins -of_objects [get_cells $name] -filter "direction == input"] \
      {expr {[string match ${port}_* [get_property $input lib_pin_name]] \
        && [get_property $input lib_pin_name] ni $clock_pins ? $input : [continue]}}]
    if {$corner eq "fast"} {
      set paths [find_timing_paths -path_delay min -through $outputs -group_path_count 1 -endpoint_path_count 1]
      puts "hold from $name/${port}_DOUT: [worst_slack $paths]"
      set paths [find_timing_paths -path_delay min -to $inputs -group_path_count 1 -endpoint_path_count 1]
      puts "hold into $name/${port} inputs: [worst_slack $paths]"
      continue
    }
    set paths [find_timing_paths -path_delay max -through $outputs -group_path_count 1 -endpoint_path_count 1]
    puts "setup from $name/${port}_DOUT: [worst_slack $paths]"
    set paths [find_timing_paths -path_delay max -to $inputs -group_path_count 1 -endpoint_path_count 1]
    if {$judged && $port in $input_setup_ports} {
      dict set input_results $name $port [worst_path $paths]
    } else {
      puts "setup into $name/${port} inputs: [worst_slack $paths]"
    }
  }
}

# INPUT SETUP
if {$judged} {
  puts [format "%-36s %-4s %7s %6s %-7s %s" instance port setup bound verdict endpoint]
  foreach name $macro_names {
    foreach port $input_setup_ports {
      if {![dict exists $input_results $name $port]} {
        lappend faults "setup into $name/$port inputs was not read"
        continue
      }
      lassign [dict get $input_results $name $port] slack endpoint
      if {$slack eq ""} {
        lappend faults "no timed path into $name/$port inputs"
        puts [format "%-36s %-4s %7s %6.3f %-7s %s" $name $port - $input_setup_bound FAIL -]
        continue
      }
      puts [format "%-36s %-4s %7.3f %6.3f %-7s %s" $name $port $slack $input_setup_bound \
        [expr {$slack < $input_setup_bound ? "FAIL" : "PASS"}] $endpoint]
    }
  }
}

# VERDICT
foreach fault $faults {
  puts "FAULT $fault"
}
if {!$judged} {
  puts "CLOCK PLAN NOT JUDGED: $corner corner, the bounds are judged at the slow corner only"
  if {[llength $faults] > 0} {
    puts "CLOCK PLAN FAIL: [llength $faults] faults"
    error "clock plan check could not run"
  }
} else {
  set failed {}
  dict for {port bound} $offset_bounds {
    lassign $bound value modes
    set label "CLOCK PLAN PORT $port"
    if {$mode ni $modes} {
      puts "$label NOT JUDGED: judged in [join $modes {, }] only"
      continue
    }
    set offsets [expr {[dict exists $port_results $port] ? [dict get $port_results $port] : {}}]
    if {[llength $offsets] == 0} {
      puts "$label FAIL: no clock pin of port $port judged"
      lappend failed "port $port"
      continue
    }
    set below [llength [lmap offset $offsets {expr {$offset < $value ? 1 : [continue]}}]]
    set least [tcl::mathfunc::min {*}$offsets]
    if {$below > 0} {
      puts [format "%s FAIL: %d of %d clock pins below %.3f ns, least offset %.3f ns" \
        $label $below [llength $offsets] $value $least]
      lappend failed "port $port"
    } else {
      puts [format "%s PASS: %d clock pins at least %.3f ns early, least offset %.3f ns" \
        $label [llength $offsets] $value $least]
    }
  }

  set slacks {}
  dict for {name ports} $input_results {
    dict for {port result} $ports {
      if {[lindex $result 0] ne ""} {
        lappend slacks [lindex $result 0]
      }
    }
  }
  set expected_inputs [expr {[llength $macro_names] * [llength $input_setup_ports]}]
  set below [llength [lmap slack $slacks {expr {$slack < $input_setup_bound ? 1 : [continue]}}]]
  set worst [expr {[llength $slacks] > 0 ? [format %.3f [tcl::mathfunc::min {*}$slacks]] : "-"}]
  if {$below > 0 || [llength $slacks] < $expected_inputs} {
    puts [format "CLOCK PLAN INPUT SETUP FAIL: %d of %d macro ports below %.3f ns, %d not timed, worst %s ns" \
      $below $expected_inputs $input_setup_bound [expr {$expected_inputs - [llength $slacks]}] $worst]
    lappend failed "input setup"
  } else {
    puts [format "CLOCK PLAN INPUT SETUP PASS: %d macro ports at least %.3f ns, worst %s ns" \
      $expected_inputs $input_setup_bound $worst]
  }

  if {[llength $faults] > 0} {
    lappend failed "[llength $faults] faults"
  }
  if {[llength $failed] > 0} {
    puts "CLOCK PLAN FAIL: [join $failed {, }]"
    error "clock plan check failed"
  }
  puts "CLOCK PLAN PASS: $mode mode, every bound met"
}
