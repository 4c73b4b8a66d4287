# ----------------------------------------------------------------------
# grade1/func.sdc
# Functional mode at speed grade 1
# ----------------------------------------------------------------------
# The mode's constraints are shared by both grades, and the periods of
# grade 1 come from speed_grades.sdc.
set ::speed_grade 1
source [file join [file dirname [info script]] .. func.sdc]
