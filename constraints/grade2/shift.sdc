# ----------------------------------------------------------------------
# grade2/shift.sdc
# Scan shift mode at speed grade 2
# ----------------------------------------------------------------------
# The mode's constraints are shared by both grades, and the periods of
# grade 2 come from speed_grades.sdc.
set ::speed_grade 2
source [file join [file dirname [info script]] .. shift.sdc]
