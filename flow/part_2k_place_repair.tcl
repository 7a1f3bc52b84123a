# SETUP REPAIR AT PLACEMENT
# Added to the tree's detailed placement for the 2,048-flow part. Its die is
# 1.6 times that of the 1,024-flow part, and synthesis drives some of its
# broadcast nets, a millimetre and more long, with cells of the smallest drive
# (an a221oi_1 into 0.114 pF, chains of inv_1 into 0.2 pF each), which the
# repair of design rules leaves in place. Placed timing then moved by up to
# 0.9 ns between placements of equal structure, so setup is repaired on the
# placement estimates before the placed layout is judged; the clock tree stage
# repairs again once the tree stands.
#
# Every mode is repaired, not func alone: in mbist the export domain runs on
# core_clk, and the lockup latch where chain 0 leaves the export domain
# (north-east) for the first core flop (south-west) drives 3 mm of wire in
# half a cycle, -2.2 ns before repair.

# REPAIR
foreach lib $fast_libs {
  read_liberty $lib
}
read_mode_constraints
parasitic_rules
set_dont_use $dont_use_cells
estimate_parasitics -placement
report_scenes detail_place_before_repair
repair_timing -setup -setup_margin $setup_margin

# SCAN LINKS
# The repair can bury a scan data pin deep in the buffer tree of its source's
# functional loads (seven buffers under the self-test's expected value), and
# the chain check follows a link through six at most. Such a pin moves up its
# own branch to the deepest net within six buffers of the source that has the
# source's polarity.
set block [ord::get_db_block]
set scan_masters [dict values $scan_flop_map]
set scan_link_depth 6
set moved 0
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] ni $scan_masters} {
    continue
  }
  set scan_data [$inst findITerm SCD]
  set branch {}
  set net [$scan_data getNet]
  while {$net ne "NULL" && [llength [$net getBTerms]] == 0 && [$net getFirstOutput] ne "NULL"} {
    set driver [[$net getFirstOutput] getInst]
    set master [[$driver getMaster] getName]
    if {$master in $scan_masters || $master eq $lockup_cell || [$driver isDoNotTouch] \
        || ![regexp {^sg13g2_(buf|inv)_\d+$} $master]} {
      break
    }
    lappend branch [list $net [string match *_inv_* $master]]
    set net [[$driver findITerm A] getNet]
  }
  if {[llength $branch] <= $scan_link_depth} {
    continue
  }
  # Down the branch from the source's own net, counting the inversions.
  set target $net
  set inversions 0
  foreach item [lrange [lreverse $branch] 0 [expr {$scan_link_depth - 1}]] {
    lassign $item branch_net inverts
    incr inversions $inverts
    if {$inversions % 2 == 0} {
      set target $branch_net
    }
  }
  $scan_data disconnect
  $scan_data connect $target
  incr moved
}
puts "scan links moved up their branch: $moved"
detailed_placement
optimize_mirroring
if {[catch {check_placement -verbose} message]} {
  stage_fail "placement: $message"
}
estimate_parasitics -placement

check_endpoints
check_macros
check_supplies full
report_stage_timing detail_place
report_design_area
finish_stage detail_place
