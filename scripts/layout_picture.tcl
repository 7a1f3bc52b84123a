source [file join [file dirname [info script]] .. flow settings.tcl]

read_lef $tech_lef
read_lef $cell_lef
foreach lef $macro_lefs {
  read_lef $lef
}
read_def $::env(PICTURE_DEF)

# Cells, macros and the layers named only: rows, tracks and the other
# layers would hide the design at this scale.
set options [list -display_option {Layers/* false} -display_option {Rows/* false}]
foreach layer $::env(PICTURE_LAYERS) {
  lappend options -display_option "Layers/$layer true"
}
save_image -resolution $::env(PICTURE_RESOLUTION) {*}$options [file normalize $::env(PICTURE_PNG)]
