# PARASITIC RULES
# The platform's RC script sets the layers' wire resistance and capacitance
# for the estimates, and also sets every via cut to a tenth of the
# technology file's resistance (2 ohms for 20). Extraction then takes those
# cuts too, where sign-off's extraction takes the technology file's. The
# clock tree's wide wires climb to Metal4 and Metal5 through many cuts, so
# the tree's branches read up to 0.18 ns faster here than at sign-off at the
# fast corner (run record "Release 2.1", hold cause). Every session that
# estimates or extracts takes the script and then puts the technology file's
# cut resistances back.

# The cut resistances of the technology file, in ohms, by layer.
proc technology_cut_resistances {} {
  set cuts {}
  set layer ""
  set cut 0
  set file [open $::tech_lef]
  foreach line [split [read $file] "\n"] {
    if {[regexp {^\s*LAYER\s+(\S+)\s*$} $line -> name]} {
      set layer $name
      set cut 0
    } elseif {[regexp {^\s*END\s+(\S+)\s*$} $line -> name] && $name eq $layer} {
      set layer ""
    } elseif {$layer ne "" && [regexp {^\s*TYPE\s+CUT\s*;} $line]} {
      set cut 1
    } elseif {$layer ne "" && $cut && ![dict exists $cuts $layer] \
        && [regexp {^\s*RESISTANCE\s+([0-9.eE+-]+)\s*;} $line -> ohms]} {
      dict set cuts $layer $ohms
    }
  }
  close $file
  if {[dict size $cuts] == 0} {
    error "no cut resistance found in $::tech_lef"
  }
  return $cuts
}

proc set_parasitic_rules {} {
  uplevel #0 [list source $::rc_script]
  dict for {layer ohms} [technology_cut_resistances] {
    set_layer_rc -via $layer -resistance [expr {$ohms / 1000.0}]
    [[ord::get_db_tech] findLayer $layer] setResistance $ohms
  }
}

# A copy of an extraction whose capacitance unit is scaled, as sign-off
# scales its one extraction for the slow and fast corners.
proc corner_scaled_spef {source target scale} {
  set in [open $source]
  set out [open $target w]
  set scaled 0
  while {[gets $in line] >= 0} {
    if {!$scaled && [regexp {^\*C_UNIT\s+([0-9.eE+-]+)\s+(\S+)\s*$} $line -> value unit]} {
      set line "*C_UNIT [expr {$value * $scale}] $unit"
      set scaled 1
    }
    puts $out $line
  }
  close $in
  close $out
  if {!$scaled} {
    error "no capacitance unit in $source"
  }
}
