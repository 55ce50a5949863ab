# TXG speed grades (ps)
#
# One layout serves two speed grades. Each mode's constraints, and the
# flow's, read the grade's core period and port budgets from here, so the
# grades differ in these numbers alone. The grade is named by the variable
# TXG_GRADE, in Tcl or in the environment; the layout is closed at 1200.
# Each port budget keeps its share of the core period in both grades
# (specification, section Speed grades): AXI4, AXI4-Stream, irq and the
# core's scan ports 40%, doorbell 45%, IOMMU port 55%, rounded to the ps.
# The APB, TAP and shift-mode budgets do not scale with the core clock and
# stay in the mode files.

set txg_grades {
  1200 {core_period 833 axi_budget 333 doorbell_budget 375 iommu_budget 458}
  1060 {core_period 943 axi_budget 377 doorbell_budget 424 iommu_budget 519}
}

if {[info exists ::TXG_GRADE]} {
  set txg_grade $::TXG_GRADE
} elseif {[info exists ::env(TXG_GRADE)]} {
  set txg_grade $::env(TXG_GRADE)
} else {
  error "TXG_GRADE is not set: name the speed grade, one of [dict keys $txg_grades]"
}
if {![dict exists $txg_grades $txg_grade]} {
  error "TXG_GRADE $txg_grade is not a speed grade of txg: [dict keys $txg_grades]"
}

# The core clock's period, which also bounds every crossing and reset
set core_period [dict get $txg_grades $txg_grade core_period]
set axi_budget [dict get $txg_grades $txg_grade axi_budget]
set doorbell_budget [dict get $txg_grades $txg_grade doorbell_budget]
set iommu_budget [dict get $txg_grades $txg_grade iommu_budget]
