# ROOT GATES' ENABLE PATHS, IN FULL
# Times a routed layout at one corner in one mode, on sign-off's parasitics of
# that corner, as sign-off times it (one mode and one corner a session), and
# prints the worst setup path into each clock gate enable pin that GATE_PINS
# names: a line each with its slack and start point, then the full paths of
# the ten worst with the clock expanded. Sign-off's own reports keep only the worst paths of the
# layout, which no longer end at these pins on release 2.2.
# The constraints are those that sign-off wrote for the mode and corner
# (effective.sdc): the port budgets there count from the register pin that
# sign-off found at the mean clock arrival of the routed tree, which a
# session reading the mode's own constraints before its parasitics would
# find elsewhere.
# Environment: GATE_DB (database or routed DEF), GATE_MODE, GATE_CORNER (slow or fast),
# GATE_SDC (constraints), GATE_SPEF (parasitics of that corner), GATE_PINS
# (pin names, space separated, or "all": the enable pin of every clock gate
# but the spare cells'), GATE_DUMP (file for 'pin<TAB>slack<TAB>start'
# lines), and GATE_TARGET (optional, ns): the least slack that every pin
# must keep, else the report fails.
source [file join [file dirname [info script]] .. flow settings.tcl]

foreach name {GATE_DB GATE_MODE GATE_CORNER GATE_SDC GATE_SPEF GATE_PINS GATE_DUMP} {
  if {![info exists ::env($name)] || $::env($name) eq ""} {
    puts "GATE PATHS FAIL: $name is not set"
    exit 1
  }
}
set mode $::env(GATE_MODE)
set corner $::env(GATE_CORNER)
if {$corner ni {slow fast typical}} {
  puts "GATE PATHS FAIL: corner $corner is not slow, fast or typical"
  exit 1
}
set_thread_count $thread_count
read_lef $tech_lef
read_lef $cell_lef
foreach lef $macro_lefs {
  read_lef $lef
}
foreach lib [set ${corner}_libs] {
  read_liberty $lib
}
# A layout database, or a routed DEF such as the one that sign-off keeps.
if {[file extension $::env(GATE_DB)] eq ".def"} {
  read_def $::env(GATE_DB)
} else {
  read_db $::env(GATE_DB)
}

# A warning or an error while the constraints or parasitics are read means
# the session does not time what sign-off timed.
proc check_read {what script} {
  utl::teeStringBegin
  uplevel #0 $script
  foreach line [split [utl::teeStringEnd] "\n"] {
    if {[regexp {WARNING|ERROR} $line] && ![string match {*STA-3373*} $line]} {
      puts "GATE PATHS FAIL: $what: $line"
      exit 1
    }
  }
}
check_read "constraints of $mode" [list read_sdc $::env(GATE_SDC)]
set_propagated_clock [all_clocks]
check_read "parasitics" [list read_spef $::env(GATE_SPEF)]

puts "GATE PATHS mode $mode, corner $corner, parasitics $::env(GATE_SPEF)"
set pins $::env(GATE_PINS)
if {$pins eq "all"} {
  set pins {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {[[$inst getMaster] getName] eq $clock_gate_cell && ![string match ${spare_prefix}_* [$inst getName]]} {
      lappend pins [$inst getName]/GATE
    }
  }
  if {[llength $pins] == 0} {
    puts "GATE PATHS FAIL: no clock gate in $::env(GATE_DB)"
    exit 1
  }
}
set out [open $::env(GATE_DUMP) w]
set rows {}
set untimed {}
foreach name $pins {
  set pin [get_pins -quiet $name]
  if {[llength $pin] != 1} {
    puts "GATE PATHS FAIL: no pin $name"
    exit 1
  }
  set path [lindex [find_timing_paths -path_delay max -to $pin] 0]
  if {$path eq ""} {
    # In a mode whose constraints hold an enable constant (mbist holds the
    # functional gates' enables), the pin has no path to judge; func times
    # every one.
    if {$mode eq "func"} {
      puts "GATE PATHS FAIL: no timed path ends on $name"
      exit 1
    }
    lappend untimed $name
    continue
  }
  set slack [get_property $path slack]
  # Sign-off's facts name pins without the netlist's escapes.
  set start [string map {\\ {}} [get_full_name [get_property $path startpoint]]]
  puts $out "[string map {\\ {}} $name]\t$slack\t$start"
  lappend rows [list $slack $name $start]
}
close $out
foreach row [lsort -real -index 0 $rows] {
  lassign $row slack name start
  puts [format "GATE %-48s %9.4f  from %s" $name $slack $start]
}
foreach row [lrange [lsort -real -index 0 $rows] 0 9] {
  report_checks -path_delay max -to [lindex $row 1] -digits 4 -fields {fanout cap slew} -format full_clock_expanded
}
if {[llength $rows] == 0} {
  puts "GATE PATHS FAIL: no enable pin is timed in $mode"
  exit 1
}
lassign [lindex [lsort -real -index 0 $rows] 0] least name start
puts [format "GATE PATHS mode %s: %d enable pins timed, %d held constant, least slack %.4f ns at %s" \
  $mode [llength $rows] [llength $untimed] $least $name]
if {[info exists ::env(GATE_TARGET)] && $::env(GATE_TARGET) ne "" && $least < $::env(GATE_TARGET)} {
  puts [format "GATE PATHS FAIL: %s keeps %.4f ns in %s, under the target of %s ns" $name $least $mode $::env(GATE_TARGET)]
  exit 1
}
