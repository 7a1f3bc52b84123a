source [file join [file dirname [info script]] common.tcl]

load_stage global_place
read_constraints

set block [ord::get_db_block]
set db [ord::get_db]
set dbu [$block getDbUnitsPerMicron]
set scan_masters [dict values $scan_flop_map]

proc net_driver {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return $iterm
    }
  }
  return NULL
}

proc signal_inputs {inst} {
  set inputs {}
  foreach iterm [$inst getITerms] {
    if {[$iterm isInputSignal]} {
      lappend inputs $iterm
    }
  }
  return $inputs
}

# CLOCK DOMAINS
# A flop's domain is the point where its clock leaves buffers and gates behind:
# a clock port, or the test clock mux at the root of a domain.
set domain_of_net [dict create]
proc clock_domain {iterm} {
  set net [$iterm getNet]
  set visited {}
  while {$net ne "NULL"} {
    set name [$net getName]
    if {[dict exists $::domain_of_net $name]} {
      set domain [dict get $::domain_of_net $name]
      break
    }
    lappend visited $name
    if {[llength [$net getBTerms]] > 0} {
      set domain [[lindex [$net getBTerms] 0] getName]
      break
    }
    set driver [net_driver $net]
    if {$driver eq "NULL"} {
      set domain "undriven:$name"
      break
    }
    set inst [$driver getInst]
    set clock_pin [$inst findITerm CLK]
    set inputs [signal_inputs $inst]
    if {$clock_pin ne "NULL" && [[$inst getMaster] getName] ni $::scan_masters} {
      set net [$clock_pin getNet]
    } elseif {[llength $inputs] == 1} {
      set net [[lindex $inputs 0] getNet]
    } else {
      set domain [$inst getName]
      break
    }
  }
  foreach name $visited {
    dict set ::domain_of_net $name $domain
  }
  return $domain
}

# SCAN FLOPS
set flops {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] ni $scan_masters} {
    continue
  }
  set box [$inst getBBox]
  dict set flop_x $inst [expr {([$box xMin] + [$box xMax]) / 2.0 / $dbu}]
  dict set flop_y $inst [expr {([$box yMin] + [$box yMax]) / 2.0 / $dbu}]
  dict set flop_domain $inst [clock_domain [$inst findITerm CLK]]
  lappend flops $inst
}

# A first synchronizer stage takes its data from another domain or from a
# constant (the reset synchronizers); a chain must not end on one.
proc is_first_stage {inst} {
  set net [[$inst findITerm D] getNet]
  for {set depth 0} {$depth < 16 && $net ne "NULL"} {incr depth} {
    set driver [net_driver $net]
    if {$driver eq "NULL"} {
      return 0
    }
    set source [$driver getInst]
    set master [$source getMaster]
    if {[$master getName] in $::scan_masters} {
      return [expr {[dict get $::flop_domain $source] ne [dict get $::flop_domain $inst]}]
    }
    set inputs [signal_inputs $source]
    if {[llength $inputs] == 0} {
      return 1
    }
    if {[llength $inputs] > 1} {
      return 0
    }
    set net [[lindex $inputs 0] getNet]
  }
  return 0
}

set first_stages [lmap inst $flops {expr {[is_first_stage $inst] ? $inst : [continue]}}]
puts "[llength $first_stages] first synchronizer stages"

# SYNCHRONIZER GROUPS
# A stage is followed by the flop of its domain whose data input is the only
# load of its outputs, scan data pins aside. Each group is stitched in stage
# order with nothing between its stages, so that every stage but the last
# feeds the next flop alone, as the crossing check requires.
proc next_stage {inst} {
  set loads {}
  foreach iterm [$inst getITerms] {
    if {![$iterm isOutputSignal] || [$iterm getNet] eq "NULL"} {
      continue
    }
    foreach load [[$iterm getNet] getITerms] {
      if {[$load isInputSignal] && [[$load getMTerm] getName] ne "SCD"} {
        lappend loads $load
      }
    }
  }
  if {[llength $loads] != 1} {
    return NULL
  }
  set load [lindex $loads 0]
  set next [$load getInst]
  if {[[$next getMaster] getName] ni $::scan_masters || [[$load getMTerm] getName] ne "D"} {
    return NULL
  }
  if {[dict get $::flop_domain $next] ne [dict get $::flop_domain $inst]} {
    return NULL
  }
  return $next
}

set group_of [dict create]
set groups {}
foreach first $first_stages {
  set members [list $first]
  while {[set next [next_stage [lindex $members end]]] ne "NULL"} {
    if {[dict exists $group_of $next] || $next in $members} {
      break
    }
    lappend members $next
  }
  foreach inst $members {
    dict set group_of $inst [llength $groups]
  }
  lappend groups $members
}
set sizes [lmap members $groups {llength $members}]
puts "synchronizer groups: [llength $groups], [llength [lsearch -all -exact $sizes 1]] of one flop, largest [tcl::mathfunc::max 0 {*}$sizes]"

# ORDER
# Each domain's flops stay together, so that a chain changes domain at most a
# few times. The largest domain goes second: every change then touches it, and
# the constraints bound the core domain's crossings but time the export and
# ring domains against each other. Within a domain the flops are taken in
# horizontal strips, alternating direction, so that each chain covers one
# compact area. A synchronizer group moves as one unit at its first stage.
set domain_count [dict create]
foreach inst $flops {
  dict incr domain_count [dict get $flop_domain $inst]
}
set domains [lsort -stride 2 -index 1 -integer -decreasing $domain_count]
if {[llength $domains] > 2} {
  set domains [concat [lrange $domains 2 3] [lrange $domains 0 1] [lrange $domains 4 end]]
}
set rank [dict create]
set position 0
foreach {domain count} $domains {
  dict set rank $domain $position
  incr position
  puts "scan domain $domain: $count flops"
}

set core_y [expr {[[$block getCoreArea] yMin] / double($dbu)}]
set keyed {}
foreach inst $flops {
  if {[dict exists $group_of $inst]} {
    set members [lindex $groups [dict get $group_of $inst]]
    if {$inst ne [lindex $members 0]} {
      continue
    }
  } else {
    set members [list $inst]
  }
  set strip [expr {int(floor(([dict get $flop_y $inst] - $core_y) / $scan_order_strip))}]
  set x [dict get $flop_x $inst]
  lappend keyed [list [dict get $rank [dict get $flop_domain $inst]] $strip [expr {$strip % 2 ? -$x : $x}] $members]
}
# lsort is stable, so sorting by the least significant key first leaves the
# list ordered by domain, then strip, then position along the strip.
set units {}
foreach item [lsort -index 0 -integer [lsort -index 1 -integer [lsort -index 2 -real $keyed]]] {
  lappend units [lindex $item 3]
}

# CHAINS
# Units fill each chain in order. A unit that would start the chain on a first
# stage, end it on one, or not fit whole waits until the next unit that can
# go there has been taken, so it moves by a few places at most.
proc fits {members used length} {
  set size [llength $members]
  if {$used + $size > $length} {
    return 0
  }
  if {$used == 0 && [is_first_stage [lindex $members 0]]} {
    return 0
  }
  if {$used + $size == $length && [is_first_stage [lindex $members end]]} {
    return 0
  }
  return 1
}

set total [llength $flops]
set base [expr {$total / $scan_chain_count}]
set extra [expr {$total % $scan_chain_count}]
set chains {}
set waiting 0
for {set chain 0} {$chain < $scan_chain_count} {incr chain} {
  set length [expr {$base + ($chain < $extra ? 1 : 0)}]
  set members {}
  while {[llength $members] < $length} {
    set taken -1
    for {set index 0} {$index < [llength $units]} {incr index} {
      if {[fits [lindex $units $index] [llength $members] $length]} {
        set taken $index
        break
      }
    }
    if {$taken < 0} {
      stage_fail "chain $chain cannot be filled to $length flops without splitting a synchronizer"
      break
    }
    set waiting [expr {max($waiting, $taken)}]
    lappend members {*}[lindex $units $taken]
    set units [lreplace $units $taken $taken]
  }
  lappend chains $members
}
puts "a unit waited at most $waiting places for its chain position"

# STITCH
proc output_net {inst pin} {
  set iterm [$inst findITerm $pin]
  set net [$iterm getNet]
  if {$net eq "NULL"} {
    set net [odb::dbNet_create [ord::get_db_block] "[$inst getName]_$pin"]
    $iterm connect $net
  }
  return $net
}

proc place_beside {inst anchor} {
  set location [$anchor getLocation]
  $inst setLocation {*}$location
  $inst setPlacementStatus PLACED
}

proc connect_scan_data {inst net} {
  set iterm [$inst findITerm SCD]
  $iterm disconnect
  $iterm connect $net
}

set scan_enable [[$block findBTerm $scan_enable_port] getNet]
$scan_enable setDoNotTouch 0

set lockup_master [$db findMaster $lockup_cell]
lassign $tie_high_cell tie_master_name tie_pin
set tie_master [$db findMaster $tie_master_name]
set buffer_master [$db findMaster $scan_out_buffer]
set lockups 0
for {set chain 0} {$chain < $scan_chain_count} {incr chain} {
  set members [lindex $chains $chain]
  set scan_in [$block findBTerm "$scan_in_port\[$chain\]"]
  set scan_out [$block findBTerm "$scan_out_port\[$chain\]"]
  if {$scan_in eq "NULL" || $scan_out eq "NULL"} {
    error "scan ports of chain $chain are missing"
  }
  set data [$scan_in getNet]
  if {$data eq "NULL"} {
    set data [odb::dbNet_create $block "$scan_in_port\[$chain\]"]
    $scan_in connect $data
  }
  set previous NULL
  foreach inst $members {
    if {$previous ne "NULL" && [dict get $flop_domain $previous] ne [dict get $flop_domain $inst]} {
      set name "scan_lockup_${chain}_$lockups"
      set latch [odb::dbInst_create $block $lockup_master $name]
      set tie [odb::dbInst_create $block $tie_master "${name}_tie"]
      set tie_net [odb::dbNet_create $block "${name}_reset"]
      [$tie findITerm $tie_pin] connect $tie_net
      [$latch findITerm RESET_B] connect $tie_net
      [$latch findITerm D] connect $data
      [$latch findITerm GATE_N] connect [[$previous findITerm CLK] getNet]
      set data [odb::dbNet_create $block "${name}_q"]
      [$latch findITerm Q] connect $data
      place_beside $latch $previous
      place_beside $tie $previous
      incr lockups
    }
    connect_scan_data $inst $data
    set data [output_net $inst Q]
    set previous $inst
  }

  set old_net [$scan_out getNet]
  set out_net [odb::dbNet_create $block "$scan_out_port\[$chain\]_port"]
  $scan_out connect $out_net
  set buffer [odb::dbInst_create $block $buffer_master "scan_out_buffer_$chain"]
  [$buffer findITerm A] connect $data
  [$buffer findITerm X] connect $out_net
  place_beside $buffer $previous
  if {$old_net ne "NULL" && [llength [$old_net getBTerms]] == 0} {
    set driver [net_driver $old_net]
    if {$driver ne "NULL" && [llength [signal_inputs [$driver getInst]]] == 0 && [llength [$old_net getITerms]] == 1} {
      odb::dbInst_destroy [$driver getInst]
    }
    odb::dbNet_destroy $old_net
  }
}
# SCAN ENABLE TREE
# The loads are taken in eights along the same serpentine as the chains, a
# buffer at the centre of each group, level by level up to the port, with
# strips three times taller at each level. The tree stays four levels deep
# where buffering for fanout alone strings repeaters across the die, and its
# nets keep to the strips instead of crossing the channel.
proc serpentine_groups {loads strip size} {
  set keyed {}
  foreach load $loads {
    set row [expr {int(floor([lindex $load 2] / $strip))}]
    set x [lindex $load 1]
    lappend keyed [list $row [expr {$row % 2 ? -$x : $x}] $load]
  }
  set ordered [lmap item [lsort -integer -index 0 [lsort -real -index 1 $keyed]] {lindex $item 2}]
  set groups {}
  for {set start 0} {$start < [llength $ordered]} {incr start $size} {
    lappend groups [lrange $ordered $start [expr {$start + $size - 1}]]
  }
  return $groups
}

proc build_enable_tree {net loads} {
  set block [ord::get_db_block]
  set fanout $::scan_enable_max_fanout
  set strip [expr {$::scan_order_strip * [[ord::get_db_block] getDbUnitsPerMicron]}]
  while {[llength $loads] > $fanout} {
    set parents {}
    foreach group [serpentine_groups $loads $strip $fanout] {
      set count [llength $group]
      set x [expr {round([tcl::mathop::+ {*}[lmap load $group {lindex $load 1}]] / double($count))}]
      set y [expr {round([tcl::mathop::+ {*}[lmap load $group {lindex $load 2}]] / double($count))}]
      set name "scan_enable_buffer_$::enable_buffers"
      incr ::enable_buffers
      set buffer [odb::dbInst_create $block $::enable_master $name]
      set branch [odb::dbNet_create $block "${name}_out"]
      [$buffer findITerm X] connect $branch
      foreach load $group {
        [lindex $load 0] connect $branch
      }
      $buffer setLocation $x $y
      $buffer setPlacementStatus PLACED
      lappend parents [list [$buffer findITerm A] $x $y]
    }
    set loads $parents
    set strip [expr {$strip * 3}]
  }
  foreach load $loads {
    [lindex $load 0] connect $net
  }
}

set enable_master [$db findMaster $scan_enable_buffer]
set enable_buffers 0
set enable_loads {}
foreach inst [$block getInsts] {
  set iterm [$inst findITerm SCE]
  if {$iterm eq "NULL" || [[$inst getMaster] getName] ni $scan_masters} {
    continue
  }
  set box [$inst getBBox]
  lappend enable_loads [list $iterm [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
  $iterm disconnect
}
foreach iterm [$scan_enable getITerms] {
  set inst [$iterm getInst]
  if {[$iterm isInputSignal] && [[$inst getMaster] getName] ni $scan_masters} {
    stage_fail "scan enable already drives [$inst getName]"
  }
}
build_enable_tree $scan_enable $enable_loads
puts "scan enable tree: $enable_buffers buffers for [llength $enable_loads] scan flops"

global_connect
puts "stitched $total flops into $scan_chain_count chains of $base to [expr {$base + ($extra > 0)}], with $lockups lockup latches"

# CHAIN CHECK
# Each chain is walked from its scan input through the scan data pins.
set lengths {}
set follower [dict create]
for {set chain 0} {$chain < $scan_chain_count} {incr chain} {
  set net [[$block findBTerm "$scan_in_port\[$chain\]"] getNet]
  set length 0
  set walked {}
  while {1} {
    set next {}
    foreach iterm [$net getITerms] {
      set inst [$iterm getInst]
      set master [[$inst getMaster] getName]
      if {[[$iterm getMTerm] getName] eq "SCD" || ($master eq $lockup_cell && [[$iterm getMTerm] getName] eq "D")} {
        lappend next $inst
      } elseif {[$inst getName] eq "scan_out_buffer_$chain"} {
        lappend next $inst
      }
    }
    if {[llength $next] != 1} {
      stage_fail "chain $chain branches or breaks after $length flops"
      break
    }
    set inst [lindex $next 0]
    if {[llength $walked] > 0} {
      dict set follower [lindex $walked end] $inst
    }
    lappend walked $inst
    if {[$inst getName] eq "scan_out_buffer_$chain"} {
      break
    }
    if {[[$inst getMaster] getName] ne $lockup_cell} {
      incr length
    }
    set net [[$inst findITerm Q] getNet]
  }
  lappend lengths $length
  foreach end [list [lindex $walked 0] [lindex $walked end-1]] {
    if {[dict exists $flop_domain $end] && [is_first_stage $end]} {
      stage_fail "chain $chain starts or ends on the synchronizer stage [$end getName]"
    }
  }
}
puts "chain lengths: $lengths"

foreach members $groups {
  foreach stage [lrange $members 0 end-1] next [lrange $members 1 end] {
    if {![dict exists $follower $stage] || [dict get $follower $stage] ne $next} {
      stage_fail "synchronizer stage [$stage getName] is not followed in its chain by [$next getName]"
    }
  }
}
if {[tcl::mathfunc::max {*}$lengths] - [tcl::mathfunc::min {*}$lengths] > 1} {
  stage_fail "chains differ by more than one flop: $lengths"
}
if {[tcl::mathop::+ {*}$lengths] != $total} {
  stage_fail "chains hold [tcl::mathop::+ {*}$lengths] of $total scan flops"
}

check_endpoints
check_macros
check_supplies shapes
estimate_parasitics -placement
report_stage_timing scan_stitch
finish_stage scan_stitch
