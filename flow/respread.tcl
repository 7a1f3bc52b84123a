source [file join [file dirname [info script]] common.tcl]
# RESPREAD: THE SECOND PASS OF THE SPREAD STAGE
# flow/spread.tcl again, on the extraction of its first pass (see there).
# A part's own macro check is kept here, since spread.tcl sources common.tcl
# again.
set part_macro_check [list [info args check_macros] [info body check_macros]]
source [file join [file dirname [info script]] spread.tcl]
