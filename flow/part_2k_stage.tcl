# A STAGE OF THE TREE FOR THE 2,048-FLOW PART
# Runs flow/$LAYOUT_STAGE.tcl after the common procedures and this part's own,
# and then the steps that this part adds to the stage, if any. Every stage
# script starts by sourcing flow/common.tcl, whose macro check holds twelve
# macros; that first line is left out here, so that the check of
# flow/part_2k_common.tcl stands in its place.
source [file join [file dirname [info script]] common.tcl]
source [file join [file dirname [info script]] part_2k_common.tcl]

set stage_script [file join [file dirname [info script]] $::env(LAYOUT_STAGE).tcl]
set handle [open $stage_script]
set stage_text [read $handle]
close $handle

set first_line {source [file join [file dirname [info script]] common.tcl]}
set break_at [string first "\n" $stage_text]
if {[string range $stage_text 0 [expr {$break_at - 1}]] ne $first_line} {
  error "$stage_script does not start by sourcing common.tcl"
}

info script $stage_script
eval [string range $stage_text [expr {$break_at + 1}] end]

# ADDED STEPS
# They go on in the stage's session and write the stage's files again.
if {[dict exists $stage_additions $::env(LAYOUT_STAGE)]} {
  source [file join [file dirname $stage_script] [dict get $stage_additions $::env(LAYOUT_STAGE)]]
}
