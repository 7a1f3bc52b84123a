source [file join [file dirname [info script]] common.tcl]

load_stage scan_stitch
read_constraints
set_routing_layers -signal $signal_layers

set block [ord::get_db_block]
set scan_enable [[$block findBTerm $scan_enable_port] getNet]

estimate_parasitics -placement
buffer_ports

# PORT BUFFERS
# Later timing repair took the buffers off the export and ring reset inputs,
# which then drove their synchronizers directly. Every input but a clock gets
# a buffer here, and the buffers behind the inputs are kept from repair.
foreach bterm [$block getBTerms] {
  set net [$bterm getNet]
  if {[$bterm getIoType] ne "INPUT" || $net eq "NULL" || [string match *_clk [$bterm getName]]} {
    continue
  }
  set direct 0
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal] && ![string match sg13g2_buf_* [[[$iterm getInst] getMaster] getName]]} {
      set direct 1
    }
  }
  if {$direct} {
    set name [regsub -all {[^A-Za-z0-9_]} [$bterm getName] _]
    insert_buffer -net [$net getName] -buffer_cell sg13g2_buf_2 -buffer_name port_$name -net_name port_$name
  }
  foreach iterm [$net getITerms] {
    if {[string match sg13g2_buf_* [[[$iterm getInst] getMaster] getName]]} {
      [$iterm getInst] setDoNotTouch 1
    }
  }
}

repair_design_with_test_nets
detailed_placement
optimize_mirroring
if {[catch {check_placement -verbose} message]} {
  stage_fail "placement: $message"
}
estimate_parasitics -placement

# SCAN ENABLE TREE
# Walked from the port through buffers and inverters: every scan flop must be
# reached with the port's own polarity.
set scan_masters [dict values $scan_flop_map]
set frontier [list $scan_enable 0]
set buffers 0
set levels 0
set widest 0
set reached 0
while {[llength $frontier] > 0} {
  incr levels
  set next {}
  foreach {net inverted} $frontier {
    set loads 0
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal]} {
        continue
      }
      incr loads
      set inst [$iterm getInst]
      set master [$inst getMaster]
      if {[$master getName] in $scan_masters && [[$iterm getMTerm] getName] eq "SCE"} {
        incr reached
        if {$inverted} {
          stage_fail "scan enable reaches [$inst getName] inverted"
        }
        continue
      }
      set outputs [lmap term [$inst getITerms] {expr {[$term isOutputSignal] ? $term : [continue]}}]
      if {[llength $outputs] != 1 || ![$master isCoreAutoPlaceable]} {
        stage_fail "scan enable reaches [$inst getName] ([$master getName])"
        continue
      }
      set inverts [string match {*_inv_*} [$master getName]]
      lappend next [[lindex $outputs 0] getNet] [expr {$inverted ^ $inverts}]
      incr buffers
    }
    set widest [expr {max($widest, $loads)}]
  }
  set frontier $next
}
puts "scan enable tree: $buffers buffers in [expr {$levels - 1}] levels, widest fanout $widest, $reached scan flops"
if {$widest > $scan_enable_max_fanout} {
  stage_fail "scan enable drives $widest loads from one net"
}
set scan_flops 0
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] in $scan_masters} {
    incr scan_flops
  }
}
if {$reached != $scan_flops} {
  stage_fail "scan enable reaches $reached of $scan_flops scan flops"
}

check_endpoints
check_macros
check_supplies full
report_stage_timing detail_place
report_design_area
finish_stage detail_place
