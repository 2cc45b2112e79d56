# Speed grades
# Each grade is one sign-off level of the same block: the same RTL, outline and pins, closed at its own core
# clock period. This table is the one place that sets, for each grade, the core clock period, the stream port
# budgets and the bound on crossings and asynchronous inputs, in ps. The stream budgets keep the base grade's
# shares of the cycle (raw 40.4%, HDR 44.6%, weights 49.9%). GRADE names the grade: the flow sets it from
# make's GRADE, and sign-off from the vars of each mode in the grade's configuration. A missing or unknown
# GRADE stops the reading, so that no grade takes another's figures by default.
set grade_table {
  ajloun_hdr      {period 941 raw 380 hdr 420 wgt 470 bound 941}
  ajloun_hdr_1200 {period 833 raw 336 hdr 372 wgt 416 bound 833}
}
if {![info exists ::GRADE]} {
  error "grade.sdc: GRADE is not set"
}
if {![dict exists $grade_table $::GRADE]} {
  error "grade.sdc: unknown grade $::GRADE"
}
set grade [dict get $grade_table $::GRADE]
