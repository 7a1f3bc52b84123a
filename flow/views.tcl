source [file join [file dirname [info script]] common.tcl]

set view $::env(VIEW)
set output $::env(VIEW_FILE)
set corner [expr {[info exists ::env(VIEW_CORNER)] ? $::env(VIEW_CORNER) : "slow"}]
set routed_dir $::env(ROUTED_DIR)
read_views $corner
read_db [file join $routed_dir $design_name.odb]
set ::clock_tree_built 1

switch $view {
  lef {
    set abstract $output.abstract
    write_abstract_lef $abstract

    # COVER
    # The writer gives each layer only the block's own shapes, and chip
    # routing would pass between them into the metal fill, which the GDS adds
    # on every layer; its -bloat_occupied_layers closes the pins too. Every
    # routing layer is closed over the whole die instead, less a notch of the
    # layer's spacing round each pin, open to the die edge.
    set block [ord::get_db_block]
    set dbu [expr {double([$block getDbUnitsPerMicron])}]
    set die [$block getDieArea]
    set die_box [lmap value [list [$die xMin] [$die yMin] [$die xMax] [$die yMax]] {expr {$value / $dbu}}]
    set bottom_level [[[ord::get_db_tech] findLayer $route_bottom_layer] getRoutingLevel]
    set layer_options {}
    foreach layer [[ord::get_db_tech] getLayers] {
      set level [$layer getRoutingLevel]
      if {$level >= $bottom_level && [$layer getType] eq "ROUTING"} {
        lappend layer_options --layer [$layer getName]:[expr {[$layer getSpacing] / $dbu}]
      }
    }
    puts [exec python3 [file join [file dirname [info script]] .. scripts lef_cover.py] $abstract $output \
      --die {*}$die_box {*}$layer_options]
    file delete $abstract
  }
  liberty {
    # The model's constraints name no driving cell, whose slow library would
    # enter every arc of the other corners' models.
    read_sdc $::env(VIEW_SDC)
    source $rc_script
    set_propagated_clock [all_clocks]
    read_spef [file join $routed_dir $design_name.spef]
    write_timing_model -library_name ${design_name}_$corner $output.written

    # DERATES
    # The writer derates the checks but not the delay arcs (clock to output,
    # clock tree), so these are scaled by the constraints' own derates. Chip
    # timing then applies no derate to the instance.
    puts [exec python3 [file join [file dirname [info script]] .. scripts derate_model.py] $output.written $output \
      --sdc $::env(VIEW_SDC)]
    file delete $output.written
  }
  sdc {
    read_sdc $::env(VIEW_SDC)
    source $rc_script
    set_propagated_clock [all_clocks]
    read_spef [file join $routed_dir $design_name.spef]
    write_sdc -no_timestamp $output
  }
  default {
    error "unknown view $view"
  }
}
