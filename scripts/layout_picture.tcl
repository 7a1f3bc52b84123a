source [file join [file dirname [info script]] .. flow settings.tcl]

read_lef $tech_lef
read_lef $cell_lef
foreach lef $macro_lefs {
  read_lef $lef
}
read_def $::env(PICTURE_DEF)

# Cells, macros and pins only: rows, tracks and the metal layers would hide
# the placement at this scale.
save_image -resolution $::env(PICTURE_RESOLUTION) \
  -display_option {Layers/* false} \
  -display_option {Rows/* false} \
  -display_option {Layers/TopMetal2 true} \
  [file normalize $::env(PICTURE_PNG)]
