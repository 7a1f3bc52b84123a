# RETRIM: THE SECOND PASS OF THE BRANCH MEANS
# The trim's plan again, on the extraction of the trim stage, within a
# narrower window around the mean that the first pass set (flow/trim.tcl).
source [file join [file dirname [info script]] trim.tcl]
