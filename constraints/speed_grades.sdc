# ----------------------------------------------------------------------
# speed_grades.sdc
# Clock periods of each speed grade
# ----------------------------------------------------------------------
# The fast clocks' periods of each grade stand here and nowhere else, in
# ps. Every clock and every crossing bound of the mode files follows from
# them (specification, section "Speed grades").
#   Grade 1, the requirements' clocks: in_clk 1.5 GHz, out_clk 1.5625 GHz
#   Grade 2: in_clk 1.6 GHz (6.4 GS/s / 4), out_clk 1.6667 GHz
#            (26.667 Gb/s lane payload / 16)
array set speed_grade_fast_periods {
  1 {666 640}
  2 {625 600}
}

# The grade is chosen by the file that reads the mode file: one folder of
# mode files for each grade (grade1/, grade2/), or the layout's own
# constraints from its setting. A mode file read without a grade fails.
if {![info exists ::speed_grade] || ![info exists speed_grade_fast_periods($::speed_grade)]} {
  error "speed_grades.sdc: set ::speed_grade to one of\
         [lsort [array names speed_grade_fast_periods]] before reading a mode file"
}
lassign $speed_grade_fast_periods($::speed_grade) in_clk_period out_clk_period

# The register ring and scan shift run at 100 MHz at every grade
set ring_clk_period 10000
set scan_clk_period 10000

# A crossing between the two fast clocks is bounded by the shorter period
set fast_crossing_bound [expr {min($in_clk_period, $out_clk_period)}]
