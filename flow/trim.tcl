# TRIM: BRANCH MEANS ON THE ROUTED CLOCK
# Release 2.2's second stage, timed on the extraction of the gates stage
# (floorplan notes, Release 2.2): every branch of the core_clk root is
# brought to one register mean by taking padding buffers out below its head,
# or putting one in, each worth the delay that one of its own buffers has on
# the extraction. A buffer's delay once placed and routed differs from that
# estimate by up to 0.17 ns where legalization moves it or where it drove the
# wire to the branch's tree, so the same plan runs a second time (stage
# retrim) on the extraction of the first, and mends the branches that the
# first left off.
source [file join [file dirname [info script]] routed.tcl]

set trim_stage $::env(LAYOUT_STAGE)
set trim_input [dict get {trim gates retrim trim} $trim_stage]
routed_session $trim_input $trim_stage
set block [ord::get_db_block]
set dbu [[ord::get_db_tech] getDbUnitsPerMicron]
set heads [core_root_heads]

# BRANCH MEANS
# Measured before any edit, on the extraction as read.
set branches [dict create]
set all_means {}
set weights 0
foreach head $heads {
  set arrivals [branch_arrivals $head]
  if {$arrivals eq ""} {
    continue
  }
  set chain [pad_chain $head]
  set delay [pad_delay $head $chain]
  if {$delay eq "" || $delay <= 0} {
    # A branch without padding takes buffers of the size of the others.
    set delay ""
  }
  dict set branches [$head getName] [list {*}$arrivals $chain $delay]
  lappend all_means [expr {[lindex $arrivals 0] * [lindex $arrivals 3]}]
  incr weights [lindex $arrivals 3]
}
set typical [lsort -real [lmap {name entry} $branches {expr {[lindex $entry 5] eq "" ? [continue] : [lindex $entry 5]}}]]
set typical_delay [lindex $typical [expr {[llength $typical] / 2}]]
set mean [expr {[tcl::mathop::+ {*}$all_means] / $weights}]
puts [format "trim: %d branches, registers' mean %.3f ns, padding buffer %.3f ns (median)" \
  [dict size $branches] $mean $typical_delay]

# The count of buffers to take out (positive) or put in (negative) for a
# target mean, and the spread that it leaves.
proc plan_for {target} {
  set low Inf
  set high -Inf
  set plan [dict create]
  set total 0
  dict for {name entry} $::branches {
    lassign $entry m earliest latest count chain delay
    if {$delay eq ""} {
      set delay $::typical_delay
    }
    set change [expr {int(round(($m - $target) / $delay))}]
    set change [expr {min($change, [llength $chain])}]
    dict set plan $name $change
    incr total $change
    set low [expr {min($low, $earliest - $change * $delay)}]
    set high [expr {max($high, $latest - $change * $delay)}]
  }
  return [list [expr {$high - $low}] $total $plan]
}

set best ""
lassign [expr {$trim_stage eq "retrim" ? $retrim_target_window : $trim_target_window}] below above
for {set t [expr {$mean + $below}]} {$t <= $mean + $above + 1e-9} {set t [expr {$t + 0.0025}]} {
  lassign [plan_for $t] spread total plan
  lappend options [list $t $spread $total $plan]
  if {$best eq "" || $spread < [lindex $best 1]} {
    set best [list $t $spread $total $plan]
  }
}
# Within 5 ps of the least spread, the earliest target takes the most
# buffers out.
foreach option $options {
  if {[lindex $option 1] <= [lindex $best 1] + 0.005} {
    set best $option
    break
  }
}
lassign $best target spread total plan
puts [format "trim: target mean %.4f ns, planned register spread %.3f ns at slow, %d buffers out" $target $spread $total]

set named {}
set before [routed_snapshot]
routed_begin_edits
# The clock tree stage held its hand-laid cells against the repairs; the
# heads and their padding are freed for these edits and held again after.
set held {}
foreach head $heads {
  foreach inst [concat [list $head] [pad_chain $head]] {
    if {[$inst isDoNotTouch]} {
      $inst setDoNotTouch 0
      lappend held [$inst getName]
    }
  }
}

set pads_out 0
set pads_in 0
dict for {name change} $plan {
  set head [$block findInst $name]
  set chain [pad_chain $head]
  if {$change > [llength $chain]} {
    puts "trim: branch $name keeps [llength $chain] buffers below its head, $change planned out"
    set change [llength $chain]
    dict set plan $name $change
  }
  if {$change > 0} {
    # The last buffers of the chain go: the tree moves up to the net before.
    for {set i 0} {$i < $change} {incr i} {
      set pad [lindex $chain end]
      set chain [lrange $chain 0 end-1]
      set in_net [[$pad findITerm A] getNet]
      set out_net [[$pad findITerm X] getNet]
      foreach term [$out_net getITerms] {
        if {[$term getInst] ne $pad} {
          $term disconnect
          $term connect $in_net
        }
      }
      odb::dbInst_destroy $pad
      odb::dbNet_destroy $out_net
      lappend named [$in_net getName]
      incr pads_out
    }
  } elseif {$change < 0} {
    set out_net [[$head findITerm [head_out_pin $head]] getNet]
    set anchor [expr {[llength $chain] > 0 ? [lindex $chain 0] : [[lindex [pad_loads $out_net] 0] getInst]}]
    lassign [split_microns [split_location [$anchor findITerm [expr {[llength $chain] > 0 ? "A" : [[[lindex [pad_loads $out_net] 0] getMTerm] getName]}]]]] x y
    set safe [string map {. _ [ _ ] _ \\ {}} $name]
    for {set i 0} {$i < -$change} {incr i} {
      set net [[$head findITerm [head_out_pin $head]] getNet]
      set pad [insert_buffer -buffer_cell $trim_pad_cell -net [get_nets [$net getName]] -location [list $x $y] \
        -buffer_name clock_trim_${trim_stage}_${safe}_$i -net_name clock_trim_${trim_stage}_${safe}_$i]
      lappend named [$net getName] [[[[$block findInst [get_full_name $pad]] findITerm X] getNet] getName]
      incr pads_in
    }
  }
  set entry [dict get $branches $name]
  puts [format "trim: branch %-48s mean %.3f ns (%.3f to %.3f), %3d registers, %2d buffers, %+d" \
    $name [lindex $entry 0] [lindex $entry 1] [lindex $entry 2] [lindex $entry 3] [llength [lindex $entry 4]] [expr {-$change}]]
}
puts "trim: $pads_out padding buffers taken out, $pads_in put in"
foreach name $held {
  set inst [$block findInst $name]
  if {$inst ne "NULL"} {
    $inst setDoNotTouch 1
  }
}
foreach inst [$block getInsts] {
  if {[string match clock_trim_* [$inst getName]]} {
    $inst setDoNotTouch 1
  }
}

routed_finish $before $named $trim_stage
