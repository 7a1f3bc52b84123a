# INPUTS
foreach name {POWER_DEF POWER_SDC POWER_VCD_FULL POWER_VCD_IDLE} {
  if {![file isfile $::env($name)] || [file size $::env($name)] == 0} {
    error "IDLE SPLIT FAIL: $name $::env($name) is missing"
  }
}
if {$::env(POWER_SPEF) ne "" && ![file isfile $::env(POWER_SPEF)]} {
  error "IDLE SPLIT FAIL: POWER_SPEF $::env(POWER_SPEF) is missing"
}

# The idle power check's own session writes its reports here and leaves the
# idle window's activity annotated.
source [file join [file dirname [info script]] idle_power.tcl]
set block [ord::get_db_block]

# KINDS OF CELL
set kinds [dict create]
proc cell_kind {inst} {
  set ref [get_property $inst ref_name]
  if {![dict exists $::kinds $ref]} {
    set lib_cell [get_lib_cells -of_objects $inst]
    if {$ref eq $::clock_gate_cell || [get_property $lib_cell is_clock_gate]} {
      set kind gate
    } elseif {[get_property $lib_cell is_buffer] || [get_property $lib_cell is_inverter]} {
      set kind buffer
    } elseif {[[[$::block findInst [get_full_name $inst]] getMaster] isBlock]} {
      set kind macro
    } elseif {[get_property $lib_cell is_sequential]} {
      set kind register
    } else {
      set kind other
    }
    dict set ::kinds $ref $kind
  }
  return [dict get $::kinds $ref]
}

# CLOCK CELLS
# The analysis puts an instance into its clock group when every output of it
# lies on the clock network, so the split takes the same set.
set clock_cells [dict create]
foreach pin [get_pins -hierarchical *] {
  if {![sta::is_clock $pin] || [get_property $pin direction] ne "output"} {
    continue
  }
  set inst [get_cells -of_objects $pin]
  set name [get_full_name $inst]
  if {[dict exists $clock_cells $name]} {
    continue
  }
  set on_clock 1
  foreach output [get_pins -of_objects $inst -filter "direction == output"] {
    if {![sta::is_clock $output]} {
      set on_clock 0
    }
  }
  if {$on_clock} {
    dict set clock_cells $name $inst
  }
}
puts "clock cells: [dict size $clock_cells] instances with every output on the clock network"

# LOADS
# A load is passed through when it is a buffer or inverter of the clock
# network, and is a sink otherwise: a clock gate, a root (any other clock
# cell, here the test muxes at the export and ring roots), a macro or register
# clock pin, or another pin.
proc net_loads {net} {
  return [get_pins -quiet -of_objects $net -filter "direction == input"]
}

proc cell_loads {inst} {
  set loads {}
  foreach pin [get_pins -of_objects $inst -filter "direction == output"] {
    lappend loads {*}[net_loads [get_nets -of_objects $pin]]
  }
  return $loads
}

proc sink_kind {load} {
  set inst [get_cells -of_objects $load]
  set name [get_full_name $inst]
  set kind [cell_kind $inst]
  if {[dict exists $::clock_cells $name]} {
    if {$kind in {buffer gate}} {
      return [list [expr {$kind eq "buffer" ? "through" : "gate"}] $name]
    }
    return [list root $name]
  }
  if {$kind in {macro register} && [get_property $load is_clock]} {
    return [list $kind $name]
  }
  return [list other $name]
}

# DOMAINS
# Each clock port starts a walk down its tree. The walk stops at a root and
# goes on below it in the domain of the clock that the analysis sees at its
# output, so the cells between core_clk and a test mux stay in core_clk's
# domain. Below a clock gate every cell is gated.
set domain_of [dict create]
set gated_of [dict create]
set roots [dict create]

proc walk {loads domain gated} {
  foreach load $loads {
    lassign [sink_kind $load] kind name
    if {$kind ni {through gate}} {
      if {$kind eq "root"} {
        dict set ::roots $name 1
      }
      continue
    }
    if {[dict exists $::domain_of $name]} {
      if {[dict get $::domain_of $name] ne $domain || [dict get $::gated_of $name] != $gated} {
        error "IDLE SPLIT FAIL: clock cell $name is reached from two places"
      }
      continue
    }
    dict set ::domain_of $name $domain
    dict set ::gated_of $name $gated
    walk [cell_loads [dict get $::clock_cells $name]] $domain [expr {$gated || $kind eq "gate"}]
  }
}

set root_names {}
foreach clock [all_clocks] {
  foreach source [get_property $clock sources] {
    set port [get_ports -quiet [get_full_name $source]]
    if {$port eq ""} {
      continue
    }
    lappend root_names "[get_name $clock] (port)"
    walk [net_loads [get_nets -of_objects $port]] [get_name $clock] 0
  }
}
set walked {}
while {[dict size $roots] > [llength $walked]} {
  foreach root [dict keys $roots] {
    if {$root in $walked} {
      continue
    }
    lappend walked $root
    set inst [dict get $clock_cells $root]
    set output [get_pins -of_objects $inst -filter "direction == output"]
    set clocks [lsort -unique [lmap clock [get_property $output clocks] {get_name $clock}]]
    set domain [expr {[llength $clocks] == 1 ? [lindex $clocks 0] : $root}]
    dict set domain_of $root $domain
    dict set gated_of $root 0
    lappend root_names "$domain ($root)"
    walk [cell_loads $inst] $domain 0
  }
}
puts "clock roots: [join $root_names {, }]"
set missed [lmap name [dict keys $clock_cells] {expr {[dict exists $domain_of $name] ? [continue] : $name}}]
if {[llength $missed] > 0} {
  error "IDLE SPLIT FAIL: [llength $missed] clock cells are reached from no clock port, [lindex $missed 0] first"
}

# REACH
# The kinds of sink that a cell's fanout reaches through buffers and
# inverters, with roots and gates as sinks.
set reach_of [dict create]
proc reach {name} {
  if {![dict exists $::reach_of $name]} {
    set kinds {}
    foreach load [cell_loads [dict get $::clock_cells $name]] {
      lassign [sink_kind $load] kind load_name
      if {$kind eq "through"} {
        lappend kinds {*}[reach $load_name]
      } else {
        lappend kinds $kind
      }
    }
    dict set ::reach_of $name [lsort -unique $kinds]
  }
  return [dict get $::reach_of $name]
}

# PARTS
# Every clock cell falls in exactly one part of its domain, taken in this
# order:
#  gate_pins             a clock gate cell; with its gate closed its power is
#                        almost all the internal power of its clock pin
#  gated_branches        a cell below a clock gate
#  pin_to_gates          an ungated cell whose fanout reaches the clock pin of
#                        at least one gate or root mux, and the root muxes,
#                        which start the pin_to_gates part of their own domain
#  macro_branches        an ungated cell whose fanout reaches macro clock pins
#                        and nothing else
#  free_registers        an ungated cell whose fanout reaches register clock
#                        pins and nothing else
#  macros_and_registers  an ungated cell whose fanout reaches both macro and
#                        register clock pins, and no gate
#  ungated_other         any other ungated cell (a pin that is not a clock
#                        pin, or no load)
# So a cell that two branches share counts once, in pin_to_gates when any of
# its fanout reaches a gate.
set part_of [dict create]
dict for {name inst} $clock_cells {
  set reached [reach $name]
  if {[cell_kind $inst] eq "gate"} {
    set part gate_pins
  } elseif {[dict get $gated_of $name]} {
    set part gated_branches
  } elseif {"gate" in $reached || "root" in $reached || [dict exists $roots $name]} {
    set part pin_to_gates
  } elseif {$reached eq "macro"} {
    set part macro_branches
  } elseif {$reached eq "register"} {
    set part free_registers
  } elseif {$reached eq "macro register"} {
    set part macros_and_registers
  } else {
    set part ungated_other
  }
  dict set part_of $name $part
}

# CELLS WITHOUT OUTPUTS
# The analysis also counts decap, filler and antenna cells in its clock
# group, so they are listed apart to close the clock group's total.
set outputless {}
foreach lib_cell [get_lib_cells */*] {
  if {[llength [get_lib_pins -quiet -of_objects $lib_cell -filter "direction != input"]] == 0} {
    lappend outputless {*}[get_cells -quiet -hierarchical -filter "ref_name == [get_name $lib_cell]"]
  }
}
set outputless [lsort -unique $outputless]

set table [open $report_dir/split_cells.tsv w]
puts $table "cell\tref_name\tdomain\tpart\treach"
dict for {name inst} $clock_cells {
  puts $table [join [list $name [get_property $inst ref_name] [dict get $domain_of $name] [dict get $part_of $name] \
    [join [reach $name] ,]] \t]
}
foreach inst $outputless {
  puts $table [join [list [get_full_name $inst] [get_property $inst ref_name] - without_outputs -] \t]
}
close $table

# CELL POWER
# The table of every instance is written at once, because a call for each
# instance takes tens of milliseconds.
set all_cells [get_cells -hierarchical *]
foreach corner $corners {
  sta::redirect_file_begin $report_dir/instances_idle_$corner.txt
  report_power -instances $all_cells -corner $corner -digits 6
  sta::redirect_file_end
}

# SINK CLOCK PINS
# The analysis gives an instance's power, not a pin's, and keeps the clock's
# own activity on a clock pin whatever is set there. So every other pin of
# the ungated registers and macros is set still, with its duty kept for the
# cell's state-dependent tables, and what internal power is left is that of
# their clock pins. This is done last because it overwrites the annotated
# activity.
set table [open $report_dir/split_sinks.tsv w]
puts $table "pin\tcell\tkind\tdomain\tpart"
set sink_cells [dict create]
dict for {name part} $part_of {
  if {$part in {gate_pins gated_branches}} {
    continue
  }
  foreach load [cell_loads [dict get $clock_cells $name]] {
    lassign [sink_kind $load] kind load_name
    if {$kind in {register macro}} {
      dict set sink_cells $load_name [get_cells -of_objects $load]
      puts $table [join [list [get_full_name $load] $load_name $kind [dict get $domain_of $name] $part] \t]
    }
  }
}
close $table
set by_duty [dict create]
dict for {name inst} $sink_cells {
  foreach pin [get_pins -of_objects $inst] {
    if {[sta::is_clock $pin] || [get_property $pin direction] ni {input output bidirect}} {
      continue
    }
    lassign [get_property $pin activity] density duty
    if {$density != 0} {
      dict lappend by_duty $duty $pin
    }
  }
}
dict for {duty pins} $by_duty {
  set_power_activity -pins $pins -activity 0 -duty $duty
}
dict for {duty pins} $by_duty {
  foreach pin $pins {
    if {[lindex [get_property $pin activity] 0] != 0} {
      error "IDLE SPLIT FAIL: the analysis kept the activity of [get_full_name $pin]"
    }
  }
}
if {[dict size $sink_cells] > 0} {
  foreach corner $corners {
    sta::redirect_file_begin $report_dir/instances_clock_pins_$corner.txt
    report_power -instances [dict values $sink_cells] -corner $corner -digits 6
    sta::redirect_file_end
  }
}
puts "split written to $report_dir"
