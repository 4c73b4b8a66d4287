# ----------------------------------------------------------------------
# grade2/capture.sdc
# Scan capture mode at speed grade 2
# ----------------------------------------------------------------------
# The mode's constraints are shared by both grades, and the periods of
# grade 2 come from speed_grades.sdc.
set ::speed_grade 2
source [file join [file dirname [info script]] .. capture.sdc]
