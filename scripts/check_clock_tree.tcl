source [file join [file dirname [info script]] .. flow common.tcl]

set stage $::env(CHECK_STAGE)
set corner $::env(CHECK_CORNER)
load_stage $stage $corner
set ::clock_tree_built 1
read_constraints
set_propagated_clock [all_clocks]
set spef [stage_file $stage spef]
if {[file exists $spef]} {
  read_spef $spef
} else {
  estimate_parasitics -placement
}

# SINKS
# A sink's latency is the mean of its early and late arrival, so that the
# derates do not count as skew. Clock gates are not sinks.
set sinks [dict create]
foreach pin [all_registers -clock_pins] {
  set inst [get_cells -of_objects $pin]
  if {[get_property $inst ref_name] eq $clock_gate_cell} {
    continue
  }
  set master [[[ord::get_db_block] findInst [get_full_name $inst]] getMaster]
  set kind [expr {[$master isBlock] ? "macro" : "register"}]
  set early [get_property $pin arrival_min_rise]
  set late [get_property $pin arrival_max_rise]
  if {$early eq "" || $late eq ""} {
    continue
  }
  foreach clock [get_property $pin clocks] {
    dict lappend sinks [get_name $clock] [list $kind [expr {($early + $late) / 2.0}] [get_full_name $pin]]
  }
}

# SPREAD
set failures 0

# MACRO WINDOWS
# macro_clock_offset, which the tree builder does not read, gives each macro
# clock pin by its name the least offset before its clock's register mean at
# the slow corner. That offset is the lower edge of a window twice the macro
# spread wide, because a macro branch takes its offset from geometry and
# gives the planned amount or more; the clock plan check bounds an early
# macro by the setup into its inputs. At the fast corner every latency is
# about half as long, so there the lower edge is that of an unplanned macro.
# The builder's macro_clock_advance of release 2.0 stays the centre of the
# window, since the builder aims at it and lands either side.
proc macro_window {pin} {
  set name [lindex [split $pin /] end]
  set spread $::macro_clock_spread
  if {[info exists ::macro_clock_offset]} {
    if {[dict exists $::macro_clock_offset $name]} {
      set offset [dict get $::macro_clock_offset $name]
      set earliest [expr {$::corner eq "slow" ? $offset : -$spread}]
      return [list $earliest [expr {$offset + 2.0 * $spread}]]
    }
  } elseif {[info exists ::macro_clock_advance] && [dict exists $::macro_clock_advance $name]} {
    set advance [dict get $::macro_clock_advance $name]
    return [list [expr {$advance - $spread}] [expr {$advance + $spread}]]
  }
  return [list [expr {-$spread}] $spread]
}
if {[info exists macro_clock_offset]} {
  puts "macro clock pins planned early (ns, lower edge of the window): $macro_clock_offset"
} elseif {[info exists macro_clock_advance]} {
  puts "macro clock pins planned early (ns, centre of the window): $macro_clock_advance"
}

set spread_clock ""
set spread_limit ""
set spread_seen 0
if {[info exists ::env(CHECK_SPREAD_LIMITS)] && [string trim $::env(CHECK_SPREAD_LIMITS)] ne ""} {
  set limits $::env(CHECK_SPREAD_LIMITS)
  if {[catch {dict size $limits}] || ![dict exists $limits $corner] || ![string is double -strict [dict get $limits $corner]]} {
    puts "FAIL spread bound: CHECK_SPREAD_LIMITS '$limits' gives no number for the $corner corner"
    incr failures
  } else {
    set spread_limit [dict get $limits $corner]
  }
  if {![info exists ::env(CHECK_SPREAD_CLOCK)] || $::env(CHECK_SPREAD_CLOCK) eq ""} {
    puts "FAIL spread bound: CHECK_SPREAD_CLOCK names no clock"
    incr failures
  } else {
    set spread_clock $::env(CHECK_SPREAD_CLOCK)
  }
}
puts [format "%-10s %-9s %6s %8s %8s %8s %8s" clock sinks count min mean max skew]
dict for {clock items} $sinks {
  set registers [lmap item $items {expr {[lindex $item 0] eq "register" ? [lindex $item 1] : [continue]}}]
  set mean [expr {[tcl::mathop::+ {*}$registers] / [llength $registers]}]
  foreach kind {register macro all} {
    set values [lmap item $items {expr {$kind in [list all [lindex $item 0]] ? [lindex $item 1] : [continue]}}]
    if {[llength $values] == 0} {
      continue
    }
    set low [tcl::mathfunc::min {*}$values]
    set high [tcl::mathfunc::max {*}$values]
    puts [format "%-10s %-9s %6d %8.3f %8.3f %8.3f %8.3f" $clock $kind [llength $values] $low \
      [expr {[tcl::mathop::+ {*}$values] / [llength $values]}] $high [expr {$high - $low}]]
  }
  foreach item $items {
    lassign $item kind latency name
    if {$kind eq "macro"} {
      lassign [macro_window $name] earliest latest
      set offset [expr {$mean - $latency}]
      if {$offset < $earliest || $offset > $latest} {
        incr failures
        if {$failures <= 10} {
          puts [format "FAIL macro %s at %.3f ns, %.3f before the mean of the registers, window %.3f to %.3f" \
            $name $latency $offset $earliest $latest]
        }
      }
    } elseif {abs($latency - $mean) > $register_clock_spread} {
      incr failures
      if {$failures <= 10} {
        puts [format "FAIL register %s at %.3f ns, %.3f from the mean of the registers" $name \
          $latency [expr {$latency - $mean}]]
      }
    }
  }
  # SPREAD BOUND
  # CHECK_SPREAD_LIMITS, a list of corner and widest register spread (ns)
  # for the clock CHECK_SPREAD_CLOCK, fails the check where the registers of
  # that clock spread wider at this corner.
  if {$clock eq $spread_clock} {
    set low [tcl::mathfunc::min {*}$registers]
    set high [tcl::mathfunc::max {*}$registers]
    set spread_seen 1
    if {$spread_limit ne ""} {
      if {$high - $low > $spread_limit} {
        incr failures
        puts [format "FAIL spread %s registers spread %.0f ps at %s, over the bound of %.0f ps" \
          $clock [expr {($high - $low) * 1000}] $corner [expr {$spread_limit * 1000}]]
      } else {
        puts [format "spread %s registers %.0f ps at %s, within the bound of %.0f ps" \
          $clock [expr {($high - $low) * 1000}] $corner [expr {$spread_limit * 1000}]]
      }
    }
  }
  set offsets [lmap item $items {expr {[lindex $item 0] eq "macro" ? $mean - [lindex $item 1] : [continue]}}]
  if {[llength $offsets] > 0} {
    puts [format "%-10s macro offsets before the register mean %.3f to %.3f ns" $clock \
      [tcl::mathfunc::min {*}$offsets] [tcl::mathfunc::max {*}$offsets]]
  }
}

if {$spread_clock ne "" && !$spread_seen} {
  puts "FAIL spread bound: no register of $spread_clock was timed"
  incr failures
}

# SINK ROWS
# With CHECK_SINKS set, every sink's latency goes to that file as a row
# 'sink<TAB>clock<TAB>pin<TAB>latency', the form of sign-off's sink rows, so
# that scripts/clock_branches.py can name the branches that set this
# check's spread.
if {[info exists ::env(CHECK_SINKS)] && $::env(CHECK_SINKS) ne ""} {
  set out [open $::env(CHECK_SINKS) w]
  set written 0
  dict for {clock items} $sinks {
    foreach item $items {
      lassign $item kind latency name
      puts $out "sink\t$clock\t$name\t$latency"
      incr written
    }
  }
  close $out
  puts "$written sink rows written to $::env(CHECK_SINKS)"
  if {$written == 0} {
    puts "FAIL no sink row to write"
    incr failures
  }
}

# FANOUT
# Without a tree the clock ports drive thousands of sinks, far over the kit's
# fanout limit, which a tree must keep on every net of the clock network.
set widest 0
set over 0
set clock_nets [dict create]
foreach pin [get_pins -hierarchical -filter "is_clock == 1" *] {
  if {[get_property $pin direction] eq "input"} {
    dict set clock_nets [get_full_name [get_nets -of_objects $pin]] 1
  }
}
foreach name [dict keys $clock_nets] {
  set net [[ord::get_db_block] findNet $name]
  set loads [llength [lmap iterm [$net getITerms] {expr {[$iterm isInputSignal] ? $iterm : [continue]}}]]
  set widest [expr {max($widest, $loads)}]
  if {$loads > $clock_fanout_limit} {
    incr over
    incr failures
    if {$over <= 5} {
      puts "FAIL clock net $name drives $loads pins"
    }
  }
}
puts "[dict size $clock_nets] clock nets, widest fanout $widest, limit $clock_fanout_limit"

puts "$failures failed"
if {$failures > 0} {
  error "clock tree check failed"
}
