lassign $argv file_list sdc_file out_dir
set defines [lrange $argv 3 end]

set_thread_count 8

# LIBRARIES
set kit $::env(PDK_ROOT)/ihp-sg13g2/libs.ref
read_liberty $kit/sg13g2_stdcell/lib/sg13g2_stdcell_slow_1p08V_125C.lib
read_liberty $kit/sg13g2_sram/lib/RM_IHPSG13_1P_512x64_c2_bm_bist_slow_1p08V_125C.lib
read_liberty $kit/sg13g2_sram/lib/RM_IHPSG13_2P_512x32_c2_bm_bist_slow_1p08V_125C.lib
read_lef -tech $kit/sg13g2_stdcell/lef/sg13g2_tech.lef
read_lef $kit/sg13g2_stdcell/lef/sg13g2_stdcell.lef
read_lef $kit/sg13g2_sram/lef/RM_IHPSG13_1P_512x64_c2_bm_bist.lef
read_lef $kit/sg13g2_sram/lef/RM_IHPSG13_2P_512x32_c2_bm_bist.lef

# Keepers, latches, tri-states, delay lines, fill and scan flops belong to other stages or to no
# logic at all. The plain gate lgcp is barred so that every inferred gate has a test enable, and the
# library's own bar on slgcp is lifted for the same reason.
set_dont_use {
    sg13g2_sighold sg13g2_antennanp
    sg13g2_fill_* sg13g2_decap_*
    sg13g2_dlh* sg13g2_dll*
    sg13g2_ebufn_* sg13g2_einvn_*
    sg13g2_dlygate*
    sg13g2_sdf*
    sg13g2_lgcp_1
}
unset_dont_use sg13g2_slgcp_1

# SOURCES
set sources {}
foreach line [split [string trim [read [open $file_list]]] \n] {
    set line [string trim $line]
    if {$line ne "" && ![string match "#*" $line] && ![string match "//*" $line]} {
        lappend sources $line
    }
}
set define_options {}
foreach name $defines {
    lappend define_options -define $name
}
# The count of cells by unit keeps the hierarchy; the netlist for layout is flat.
if {[info exists ::env(SYNTH_KEEP_HIERARCHY)] && $::env(SYNTH_KEEP_HIERARCHY) ne ""} {
    set_keep_hierarchy -all
}
read_rtl -top flow_tracker {*}$define_options {*}$sources

# RULES
set_design_rules -same_polarity
set_register_policy keep
set_keep_registers
set_clock_gating -cells sg13g2_slgcp_1

# CONSTRAINTS
read_sdc -read_dir /opt/signoff $sdc_file

# BUILD
synthesize -stages $out_dir/stages
write_hints $out_dir/hints
write_netlist $out_dir/flow_tracker.v

# REPORTS
report_results
report_cell_usage -flat
report_checks -path_count 5

set cells 0
set cell_area 0.0
set macros 0
set macro_area 0.0
set registers 0
set clock_gates 0
foreach cell [get_cells *] {
    set area [get_property $cell area]
    if {[get_property $cell is_macro]} {
        incr macros
        set macro_area [expr {$macro_area + $area}]
        continue
    }
    incr cells
    set cell_area [expr {$cell_area + $area}]
    switch -glob [get_property $cell ref_name] {
        sg13g2_df* { incr registers }
        sg13g2_slgcp* { incr clock_gates }
    }
}
set summary [open $out_dir/flow_tracker_cells.txt w]
puts $summary "cells $cells"
puts $summary "cell_area_um2 [format %.1f $cell_area]"
puts $summary "registers $registers"
puts $summary "clock_gates $clock_gates"
puts $summary "macros $macros"
puts $summary "macro_area_um2 [format %.1f $macro_area]"
puts $summary "setup_wns_ns [format %.3f [worst_slack -max]]"
puts $summary "setup_tns_ns [format %.3f [total_negative_slack -max]]"
close $summary
