source [file join [file dirname [info script]] common.tcl]

# The patch goes onto the routed database of the base release. Only nets are
# edited: no cell is added, removed, moved or resized.
read_views slow
read_db $::env(ECO_BASE_ODB)
source $::env(ECO_PLAN_TCL)
set block [ord::get_db_block]
set eco_dir $::env(ECO_DIR)

proc find_net {name} {
  set net [[ord::get_db_block] findNet $name]
  if {$net eq "NULL"} {
    stage_fail "net $name is not in the database"
  }
  return $net
}

# SPARE INPUTS
# Only the inputs that the patch uses leave their tie cells.
set spare [$block findInst $eco_spare]
if {$spare eq "NULL"} {
  error "spare $eco_spare is not in the database"
}
$spare setDoNotTouch 0
foreach {pin name} $eco_connect {
  set iterm [$spare findITerm $pin]
  set old [$iterm getNet]
  if {$old eq "NULL" || ![string match "${spare_prefix}_*" [$old getName]]} {
    stage_fail "spare input $eco_spare/$pin is not on a spare tie net"
    continue
  }
  $old setDoNotTouch 0
  $iterm disconnect
  $iterm connect [find_net $name]
  puts "connected $eco_spare/$pin from [$old getName] to $name"
}

# SPARE OUTPUT AND LOADS
lassign $eco_output pin name
set new_net [odb::dbNet_create $block $name]
[$spare findITerm $pin] connect $new_net
foreach load $eco_redirect {
  lassign $load inst_name pin
  set iterm [[$block findInst $inst_name] findITerm $pin]
  puts "moved $inst_name/$pin from [[$iterm getNet] getName] to $name"
  $iterm disconnect
  $iterm connect $new_net
}
$spare setDoNotTouch 1

# WIRES
# Every net whose pins changed loses its wires and is routed again.
foreach name $eco_rerouted {
  set net [find_net $name]
  if {[$net getWire] ne "NULL"} {
    odb::dbWire_destroy [$net getWire]
  }
  puts "rerouting $name: [llength [$net getITerms]] pins"
}

if {[llength $stage_failures] > 0} {
  error "ECO edit failed: [lindex $stage_failures 0]"
}
file mkdir $eco_dir
write_def [file join $eco_dir edited.def]
