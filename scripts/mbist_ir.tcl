# Static drop of the supply nets at the power of the memory self-test
# (design review R12): the routed layout, its extracted parasitics and the
# activity of a window in which March C- accesses every macro each cycle.
# Each net is fed at its block pins, the taps of the edge buses, as sign-off
# feeds it. The voltage of every instance pin goes to a CSV file, which
# scripts/ir_drop.py holds to the limit.
source [file join [file dirname [info script]] .. flow common.tcl]

set report_dir $::env(IR_REPORT_DIR)
set corner $::env(IR_CORNER)
file mkdir $report_dir

load_stage $::env(IR_STAGE) $corner
# The grid takes the resistances of the platform's RC script, as every layout
# session sets them; a database read from a DEF would otherwise keep the
# technology file's own, and give another drop for the same grid.
source $rc_script
set ::clock_tree_built 1
utl::teeStringBegin
read_sdc $::env(IR_SDC)
read_spef $::env(IR_SPEF)
set messages [utl::teeStringEnd]
foreach line [split $messages "\n"] {
  if {[regexp {WARNING|ERROR} $line] && ![string match {*STA-3582*} $line]} {
    error "constraints or parasitics: $line"
  }
}
set_propagated_clock [all_clocks]

# ACTIVITY
read_vcd -scope $::env(IR_SCOPE) $::env(IR_VCD)
sta::redirect_file_begin $report_dir/annotation.txt
report_activity_annotation
sta::redirect_file_end
sta::redirect_file_begin $report_dir/power.txt
report_power -digits 6
sta::redirect_file_end
sta::redirect_file_begin $report_dir/power_macros.txt
report_power -instances [get_cells -hierarchical -filter "ref_name =~ RM_IHPSG13_*"] -digits 6
sta::redirect_file_end

# MACRO ACCESS POWER
# The analysis weighs the enable, write and read pins of a macro as if they
# were independent, and so misses most of the access energy. Each macro takes
# the energy of its counted accesses in the window instead, with the
# analysis's switching and leakage power.
set access [open $::env(IR_MACRO_ACCESS)]
set analysed 0.0
set counted 0.0
set macros 0
foreach line [split [string trim [read $access]] "\n"] {
  lassign [split $line "\t"] name watts
  set inst [get_cells $name]
  if {[llength $inst] != 1 || ![string is double -strict $watts]} {
    error "macro access table: no macro or no power in '$line'"
  }
  lassign [sta::instance_power $inst [sta::cmd_scene]] internal switching leakage total
  set power [expr {$watts + $switching + $leakage}]
  set_pdnsim_inst_power -inst $name -power $power
  set analysed [expr {$analysed + $total}]
  set counted [expr {$counted + $power}]
  incr macros
}
close $access
set layout_macros [llength [get_cells -hierarchical -filter "ref_name =~ RM_IHPSG13_*"]]
if {$macros != $layout_macros} {
  error "macro access table holds $macros macros, the layout $layout_macros"
}
set total_power [lindex [sta::design_power [sta::cmd_scene]] 3]
puts [format "macro power: analysis %.3f mW, counted accesses %.3f mW; total %.3f mW with the counted macros" \
  [expr {$analysed * 1e3}] [expr {$counted * 1e3}] [expr {($total_power - $analysed + $counted) * 1e3}]]

# SOURCES AND DROP
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set supplies [dict create VDD $::env(IR_SUPPLY_VOLTS) VSS 0.0]
dict for {net_name volts} $supplies {
  set net [$block findNet $net_name]
  if {$net eq "NULL"} {
    error "no supply net $net_name"
  }
  set sources [open $report_dir/$net_name.vsrc w]
  set count 0
  foreach bterm [$net getBTerms] {
    foreach bpin [$bterm getBPins] {
      foreach box [$bpin getBoxes] {
        # A bad input for the check: the net fed at fewer taps.
        if {[info exists ::env(IR_TAP_COUNT)] && $count >= $::env(IR_TAP_COUNT)} {
          break
        }
        set x [expr {([$box xMin] + [$box xMax]) / 2.0 / $dbu}]
        set y [expr {([$box yMin] + [$box yMax]) / 2.0 / $dbu}]
        set size [expr {min([$box getDX], [$box getDY]) / double($dbu)}]
        puts $sources [format "%.3f, %.3f, %.3f, %.3f" $x $y $size $volts]
        incr count
      }
    }
  }
  close $sources
  if {$count == 0} {
    error "net $net_name has no block pins to feed it"
  }
  puts "sources $net_name: $count taps"
  set_pdnsim_net_voltage -net $net_name -voltage $volts
  analyze_power_grid -net $net_name -vsrc $report_dir/$net_name.vsrc \
    -voltage_file $report_dir/$net_name.voltage.csv -error_file $report_dir/$net_name.errors.txt
}
puts "drop reports written to $report_dir"
