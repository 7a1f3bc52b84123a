# SPLIT CLOCK STRUCTURE
# Procedures of the clock tree stage for a layout whose settings ask for
# clock_structure split (floorplan notes, Clock structure of release 2.1):
# - the macros' port A clock pins on a branch of their own off the core_clk
#   root, ahead of every gate;
# - registers with no gate of their own under one head buffer per root, so
#   that every branch starts at the root with a head;
# - trees built on every branch alone, so that the builder puts no delay
#   between the clock pin and the gates;
# - the branches balanced by delay below their heads, where it runs only
#   while the branch is enabled.

set clock_gate_copies_made {}
set split_pad_places [dict create]

proc split_master {inst} {
  return [[$inst getMaster] getName]
}

proc split_is_tree_cell {inst} {
  return [regexp $::clock_tree_cell_pattern [split_master $inst]]
}

proc split_is_gate {inst} {
  return [expr {[split_master $inst] eq $::clock_gate_cell}]
}

proc split_is_root_mux {inst} {
  return [expr {[$inst getName] in $::clock_root_muxes}]
}

# A register's clock pin: flops' CLK, latches' GATE and GATE_N.
proc split_is_register_pin {iterm} {
  set inst [$iterm getInst]
  if {[[$inst getMaster] isBlock] || [split_is_gate $inst] || [split_is_root_mux $inst] || [split_is_tree_cell $inst]} {
    return 0
  }
  return [expr {[[$iterm getMTerm] getName] in {CLK GATE GATE_N}}]
}

proc split_output {inst} {
  foreach iterm [$inst getITerms] {
    if {[$iterm isOutputSignal]} {
      return $iterm
    }
  }
  return NULL
}

proc split_input_loads {net} {
  return [lmap iterm [$net getITerms] {expr {[$iterm isInputSignal] ? $iterm : [continue]}}]
}

proc split_location {iterm_or_bterm} {
  if {[catch {$iterm_or_bterm getInst} inst]} {
    lassign [$iterm_or_bterm getFirstPinLocation] found x y
    return [list $x $y]
  }
  set box [$inst getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

proc split_microns {dbu_point} {
  set dbu [[ord::get_db_tech] getDbUnitsPerMicron]
  return [lmap value $dbu_point {expr {double($value) / $dbu}}]
}

# The place of a root: the clock port's pin, or the root mux.
proc split_root_place {net} {
  set ports [$net getBTerms]
  if {[llength $ports] > 0} {
    lassign [[lindex $ports 0] getFirstPinLocation] found x y
  } else {
    lassign [split_location [$net getFirstOutput]] x y
  }
  set core [[ord::get_db_block] getCoreArea]
  set x [expr {min(max($x, [$core xMin]), [$core xMax])}]
  set y [expr {min(max($y, [$core yMin]), [$core yMax])}]
  return [split_microns [list $x $y]]
}

# CAPTURE GATE PER COLUMN
# The gate's registers east of the channel's middle move to a copy of the
# gate with the same clock, enable and test enable.
proc split_clone_gate_by_column {name} {
  set block [ord::get_db_block]
  set gate [$block findInst $name]
  if {$gate eq "NULL"} {
    stage_fail "clock structure: no clock gate $name to copy"
    return
  }
  set xs_west {}
  set xs_east {}
  foreach inst [macro_instances] {
    set box [$inst getBBox]
    set owner [lindex [split [$inst getName] .] 0]
    if {$owner in $::west_column} {
      lappend xs_west [$box xMax]
    } elseif {$owner in $::east_column} {
      lappend xs_east [$box xMin]
    }
  }
  if {[llength $xs_west] == 0 || [llength $xs_east] == 0} {
    stage_fail "clock structure: macro columns not found for the copy of $name"
    return
  }
  set middle [expr {([tcl::mathfunc::max {*}$xs_west] + [tcl::mathfunc::min {*}$xs_east]) / 2}]
  set out_net [[$gate findITerm GCLK] getNet]
  set east {}
  foreach iterm [split_input_loads $out_net] {
    if {[lindex [split_location $iterm] 0] > $middle} {
      lappend east $iterm
    }
  }
  set copy [odb::dbInst_create $block [$gate getMaster] ${name}_east]
  foreach pin {CLK GATE SCE} {
    $copy findITerm $pin
    [$copy findITerm $pin] connect [[$gate findITerm $pin] getNet]
  }
  set copy_net [odb::dbNet_create $block [$out_net getName]_east]
  $copy_net setSigType CLOCK
  [$copy findITerm GCLK] connect $copy_net
  foreach iterm $east {
    $iterm disconnect
    $iterm connect $copy_net
  }
  foreach supply {VDD VSS} {
    set iterm [$copy findITerm $supply]
    if {$iterm ne "NULL"} {
      $iterm connect [[$gate findITerm $supply] getNet]
    }
  }
  $copy setLocation {*}[$gate getLocation]
  $copy setPlacementStatus PLACED
  lappend ::clock_gate_copies_made ${name}_east
  puts "clock structure: $name copied for the east column, [llength $east] of\
    [expr {[llength $east] + [llength [split_input_loads $out_net]]}] sinks moved"
}

# HEADS
# On each root net, the register clock pins move under a head buffer at the
# root, and the macros' clock pins of the port that the root clocks (port A
# on core_clk, port B on the export root) move to a branch of their own.
# Returns the new nets by role: free, macro.
proc split_heads {root_net role macro_pins} {
  set free {}
  set macro {}
  set muxes {}
  foreach iterm [split_input_loads $root_net] {
    set inst [$iterm getInst]
    if {[split_is_root_mux $inst]} {
      lappend muxes [$inst getName]/[[$iterm getMTerm] getName]
    } elseif {[[$inst getMaster] isBlock]} {
      if {[[$iterm getMTerm] getName] in $macro_pins} {
        lappend macro [$inst getName]/[[$iterm getMTerm] getName]
      }
    } elseif {[split_is_register_pin $iterm]} {
      lappend free [$inst getName]/[[$iterm getMTerm] getName]
    }
  }
  set place [split_root_place $root_net]
  set nets {}
  # A root mux stands far from the clock pin, so its input gets a branch of
  # its own rather than holding the gates' tree as long as its wire.
  # Each mux input gets a head of its own, since the muxes stand apart.
  set groups [list free $free macro $macro]
  foreach pin $muxes {
    lappend groups mux [list $pin]
  }
  foreach {kind pins} $groups {
    if {[llength $pins] == 0} {
      continue
    }
    set head [insert_buffer -buffer_cell $::clock_head_cell -load_pins [get_pins $pins] -location $place \
      -buffer_name clock_${kind}_$role -net_name clock_${kind}_$role]
    dict lappend nets $kind [[split_output [[ord::get_db_block] findInst [get_full_name $head]]] getNet]
    puts "clock structure: [llength $pins] $kind clock pins of the $role root under [get_full_name $head]"
  }
  return $nets
}

# A head's way to a far root mux: buffers laid by hand on the straight line,
# at most clock_chain_step apart. Returns the buffers.
proc split_chain {net} {
  set loads [split_input_loads $net]
  if {[llength $loads] != 1} {
    stage_fail "clock structure: [$net getName] has [llength $loads] loads, a chain takes one"
    return {}
  }
  set load [lindex $loads 0]
  lassign [split_microns [split_location [$net getFirstOutput]]] x0 y0
  lassign [split_microns [split_location $load]] x1 y1
  set length [expr {abs($x1 - $x0) + abs($y1 - $y0)}]
  set count [expr {int($length / $::clock_chain_step)}]
  set made {}
  set pin "[[$load getInst] getName]/[[$load getMTerm] getName]"
  for {set i $count} {$i >= 1} {incr i -1} {
    set share [expr {double($i) / ($count + 1)}]
    set place [list [expr {$x0 + ($x1 - $x0) * $share}] [expr {$y0 + ($y1 - $y0) * $share}]]
    set buffer [insert_buffer -buffer_cell $::clock_head_cell -load_pins [get_pins $pin] -location $place \
      -buffer_name clock_chain -net_name clock_chain]
    lappend made [get_full_name $buffer]
    set pin [get_full_name $buffer]/A
  }
  puts [format "clock structure: chain of %d buffers over %.0f um to %s" $count $length \
    "[[$load getInst] getName]/[[$load getMTerm] getName]"]
  return $made
}

# A net that the builder left above the fanout limit gets a buffer for each
# group of loads, by place. Returns the buffers.
proc split_fanout {net} {
  set loads [split_input_loads $net]
  set limit $::clock_fanout_limit
  if {[llength $loads] <= $limit} {
    return {}
  }
  set items [lmap iterm $loads {list "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]" {*}[split_location $iterm]}]
  set xs [lmap item $items {lindex $item 1}]
  set ys [lmap item $items {lindex $item 2}]
  set axis [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs] >= \
    [tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys] ? 1 : 2}]
  set items [lsort -real -index $axis $items]
  set groups [expr {int(ceil(double([llength $items]) / $limit))}]
  set size [expr {int(ceil(double([llength $items]) / $groups))}]
  set made {}
  for {set i 0} {$i < [llength $items]} {incr i $size} {
    set group [lrange $items $i [expr {$i + $size - 1}]]
    set place [split_microns [list [expr {[tcl::mathop::+ {*}[lmap g $group {lindex $g 1}]] / [llength $group]}] \
      [expr {[tcl::mathop::+ {*}[lmap g $group {lindex $g 2}]] / [llength $group]}]]]
    set buffer [insert_buffer -buffer_cell $::clock_group_cell -load_pins [get_pins [lmap g $group {lindex $g 0}]] \
      -location $place -buffer_name clock_group -net_name clock_group]
    lappend made [get_full_name $buffer]
  }
  puts "clock structure: [llength $loads] loads of [$net getName] under [llength $made] buffers"
  return [concat $made [split_fanout $net]]
}

# BRANCHES
# A branch starts at a head (a gate, a root mux or a head buffer) and holds
# the tree cells and register clock pins below it, down to the next head.
proc split_branch_sinks {net} {
  set sinks {}
  set front [list $net]
  while {[llength $front] > 0} {
    set next {}
    foreach n $front {
      foreach iterm [split_input_loads $n] {
        set inst [$iterm getInst]
        if {[split_is_tree_cell $inst]} {
          set out [split_output $inst]
          if {$out ne "NULL" && [$out getNet] ne "NULL"} {
            lappend next [$out getNet]
          }
        } elseif {[split_is_register_pin $iterm] && ![string match ${::spare_prefix}_* [$inst getName]]} {
          # Spare flops hold no path, so their arrival is not balanced.
          lappend sinks "[$inst getName]/[[$iterm getMTerm] getName]"
        }
      }
    }
    set front $next
  }
  return $sinks
}

proc split_late_arrival {pin_name} {
  set value [get_property [get_pins $pin_name] arrival_max_rise]
  if {![string is double -strict $value] || abs($value) > 1e6} {
    return ""
  }
  return $value
}

# A branch's latency at the slow corner: the mean late arrival of its
# registers less the late arrival at the head's clock input.
proc split_branch_latency {head_inst in_pin out_net} {
  set sinks [split_branch_sinks $out_net]
  set start [split_late_arrival [$head_inst getName]/$in_pin]
  set arrivals [lmap sink $sinks {
    set value [split_late_arrival $sink]
    expr {$value eq "" ? [continue] : $value}
  }]
  if {$start eq "" || [llength $arrivals] == 0} {
    return ""
  }
  return [list [expr {[tcl::mathop::+ {*}$arrivals] / [llength $arrivals] - $start}] [llength $arrivals]]
}

# Padding: one more buffer between a head and its branch, where the branch's
# tree begins, so that the heads' corner by the clock pin stays clear for the
# ports' own buffers.
proc split_pad {head_inst out_net index} {
  if {![dict exists $::split_pad_places [$head_inst getName]]} {
    set loads [split_input_loads $out_net]
    set anchor [expr {[llength $loads] > 0 ? [lindex $loads 0] : [split_output $head_inst]}]
    dict set ::split_pad_places [$head_inst getName] [split_microns [split_location $anchor]]
  }
  set place [dict get $::split_pad_places [$head_inst getName]]
  set name [string map {. _ [ _ ] _ \\ {}} [$head_inst getName]]
  set pad [insert_buffer -buffer_cell $::clock_pad_cell -net [get_nets [$out_net getName]] -location $place \
    -buffer_name clock_pad_${name}_$index -net_name clock_pad_${name}_$index]
  return $pad
}

# MACRO BRANCH
# The port A clock pins get a branch of buffers laid by hand: from the head
# at the root to a large buffer halfway between the two macro columns, one
# buffer for each column and one for each group of six pins, so that every
# pin sees the same number of cells and about the same wire.
proc split_macro_branch {net} {
  set block [ord::get_db_block]
  set pins {}
  foreach iterm [split_input_loads $net] {
    lappend pins [list $iterm {*}[split_location $iterm]]
  }
  set xs [lmap item $pins {lindex $item 1}]
  set split_x [expr {([tcl::mathfunc::min {*}$xs] + [tcl::mathfunc::max {*}$xs]) / 2.0}]
  set columns [dict create west {} east {}]
  foreach item $pins {
    dict lappend columns [expr {[lindex $item 1] < $split_x ? "west" : "east"}] $item
  }
  set column_buffers {}
  set centres {}
  set made {}
  dict for {side items} $columns {
    if {[llength $items] == 0} {
      stage_fail "clock structure: no port A clock pin in the $side column"
      return
    }
    set items [lsort -real -index 2 $items]
    set leaves {}
    for {set i 0} {$i < [llength $items]} {incr i $::macro_branch_group} {
      set group [lrange $items $i [expr {$i + $::macro_branch_group - 1}]]
      set place [list [expr {[tcl::mathop::+ {*}[lmap g $group {lindex $g 1}]] / double([llength $group])}] \
        [expr {[tcl::mathop::+ {*}[lmap g $group {lindex $g 2}]] / double([llength $group])}]]
      set names [lmap g $group {set it [lindex $g 0]; format "%s/%s" [[$it getInst] getName] [[$it getMTerm] getName]}]
      set leaf [insert_buffer -buffer_cell $::macro_branch_cell -load_pins [get_pins $names] \
        -location [split_microns $place] -buffer_name clock_macro_leaf_$side -net_name clock_macro_leaf_$side]
      lappend made [get_full_name $leaf]
      lappend leaves [list [get_full_name $leaf]/A $place]
    }
    set place [list [expr {[tcl::mathop::+ {*}[lmap l $leaves {lindex $l 1 0}]] / double([llength $leaves])}] \
      [expr {[tcl::mathop::+ {*}[lmap l $leaves {lindex $l 1 1}]] / double([llength $leaves])}]]
    set column [insert_buffer -buffer_cell $::macro_branch_cell -load_pins [get_pins [lmap l $leaves {lindex $l 0}]] \
      -location [split_microns $place] -buffer_name clock_macro_column_$side -net_name clock_macro_column_$side]
    lappend made [get_full_name $column]
    lappend column_buffers [get_full_name $column]/A
    lappend centres $place
  }
  lassign $centres west east
  set place [list [expr {([lindex $west 0] + [lindex $east 0]) / 2.0}] [expr {([lindex $west 1] + [lindex $east 1]) / 2.0}]]
  set middle [insert_buffer -buffer_cell $::clock_head_cell -load_pins [get_pins $column_buffers] \
    -location [split_microns $place] -buffer_name clock_macro_middle -net_name clock_macro_middle]
  lappend made [get_full_name $middle]
  puts "clock structure: port A branch of [llength $made] buffers laid by hand"
  return $made
}
