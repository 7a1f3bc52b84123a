source [file join [file dirname [info script]] common.tcl]

# The router would also move wires near the changed nets, so this session
# holds every other net as special wiring, which it does not touch, and
# routes only the changed nets. Their wiring is then spliced into the edited
# layout.
set eco_dir $::env(ECO_DIR)
source $::env(ECO_PLAN_TCL)
set_thread_count $route_thread_count
read_lef $tech_lef
read_lef $cell_lef
foreach lef $macro_lefs {
  read_lef $lef
}
read_def [file join $eco_dir edited.def]
set block [ord::get_db_block]

# HELD NETS
# Names come back from the DEF with their brackets escaped.
proc plain_name {net} {
  return [string map {\\ {}} [$net getName]]
}
set routed_nets {}
set held 0
set shapes 0
set iterator [odb::dbWireShapeItr]
set shape [odb::dbShape]
foreach net [$block getNets] {
  if {[$net isSpecial]} {
    continue
  }
  if {[lsearch -exact $eco_rerouted [plain_name $net]] >= 0} {
    lappend routed_nets [plain_name $net]
    continue
  }
  set wire [$net getWire]
  if {$wire ne "NULL"} {
    set swire [odb::dbSWire_create $net ROUTED]
    $iterator begin $wire
    while {[$iterator next $shape]} {
      if {[$shape isVia]} {
        set via [$shape getTechVia]
        if {$via eq "NULL"} {
          set via [$shape getVia]
        }
        lassign [$shape getViaXY] x y
        odb::dbSBox_create $swire $via $x $y NONE
      } else {
        odb::dbSBox_create $swire [$shape getTechLayer] [$shape xMin] [$shape yMin] [$shape xMax] [$shape yMax] NONE
      }
      incr shapes
    }
    odb::dbWire_destroy $wire
  }
  $net setSpecial
  incr held
}
puts "held $held nets with $shapes shapes as special wiring"
if {[lsort $routed_nets] ne [lsort $eco_rerouted]} {
  error "the changed nets found here are {$routed_nets}, the plan names {$eco_rerouted}"
}

# ROUTE
set_routing_layers -signal $::env(ECO_LAYERS)
global_route -verbose
detailed_route -output_drc [file join $eco_dir route_drc.rpt] -bottom_routing_layer [lindex [split $::env(ECO_LAYERS) -] 0] \
  -top_routing_layer [lindex [split $::env(ECO_LAYERS) -] 1] -verbose 1

# ROUTED NETS
# Every changed net with two pins or more must now have wiring.
foreach name $eco_rerouted {
  set net [$block findNet $name]
  if {[llength [$net getITerms]] + [llength [$net getBTerms]] > 1 && [$net getWire] eq "NULL"} {
    error "changed net $name has no wiring after routing"
  }
}

# The held wiring goes before the changed nets are written out, since the
# splice takes only those from here.
foreach net [$block getNets] {
  if {[$net isSpecial] && [$net getSigType] ni {POWER GROUND}} {
    $net destroySWires
    $net clearSpecial
  }
}
write_def [file join $eco_dir routed.def]
