# ============================================================================
# carnlough_trk_grade.tcl : clock periods of the speed grades
# ============================================================================

# Both mode files source this file. SDC_GRADE, a Tcl variable or one of the
# environment, names the speed grade; it has no default, and a grade that is
# not in the table is an error. Every figure of the constraints that follows
# a period is derived here from the grade's periods (specification, section
# "Speed grades").
#
#   grade  clk_core   clk_cfg    rx_fclk    scan_clk
#   75     13.3333    26.6666    16.6666    40.0      the specification's
#   80     12.5       25.0       15.625     40.0

set grade_periods {
  75 {clk_core 13.3333 clk_cfg 26.6666 rx_fclk 16.6666 scan_clk 40.0}
  80 {clk_core 12.5    clk_cfg 25.0    rx_fclk 15.625  scan_clk 40.0}
}

if {[info exists ::SDC_GRADE]} {
  set sdc_grade $::SDC_GRADE
} elseif {[info exists ::env(SDC_GRADE)]} {
  set sdc_grade $::env(SDC_GRADE)
} else {
  error "carnlough_trk SDC: SDC_GRADE is not set; it names the speed grade, one of [dict keys $grade_periods]"
}
if {![dict exists $grade_periods $sdc_grade]} {
  error "carnlough_trk SDC: unknown speed grade '$sdc_grade'; the grades are [dict keys $grade_periods]"
}

# Uncertainties are rounded to 0.01 ps and budgets and bounds to 0.1 ps, so
# that a share of 13.3333 ns reads as the specification writes it (41.25% is
# 5.5 ns, not 5.49999)
proc grade_ns {value {digits 4}} {
  return [format %.${digits}f $value]
}

set period [dict get $grade_periods $sdc_grade]
set core_period [dict get $period clk_core]
set cfg_period  [dict get $period clk_cfg]
set rx_period   [dict get $period rx_fclk]
set scan_period [dict get $period scan_clk]

# Setup uncertainty, 2% of each period
set core_uncertainty [grade_ns [expr {0.02 * $core_period}] 5]
set cfg_uncertainty  [grade_ns [expr {0.02 * $cfg_period}] 5]
set rx_uncertainty   [grade_ns [expr {0.02 * $rx_period}] 5]
set scan_uncertainty [grade_ns [expr {0.02 * $scan_period}] 5]

# Paths between the halves of rx_fclk: the ADC's worst duty cycle of 45%
# takes 5% of the period from each half on top of the 2%
set rx_duty_term        [grade_ns [expr {0.05 * $rx_period}] 5]
set rx_half_uncertainty [grade_ns [expr {$rx_uncertainty + $rx_duty_term}] 5]

# Lanes: each bit valid from 1.3 ns before to 1.3 ns after its edge at the
# pins, a window in ns that the ADC sets; the latest change is 1.3 ns before
# the next edge, half a period on
set lane_min [grade_ns 1.3]
set lane_max [grade_ns [expr {$rx_period / 2.0 - 1.3}]]

# Port budgets, a share of their clock's period: AXI4-Lite 45% of clk_cfg,
# the error stream 41.25% of clk_core, scan 25% of scan_clk
set axi_budget    [grade_ns [expr {0.45 * $cfg_period}]]
set stream_budget [grade_ns [expr {0.4125 * $core_period}]]
set scan_budget   [grade_ns [expr {0.25 * $scan_period}]]

# Bounds of crossings: each direction to the shorter period of its clocks
set bound_rx_core  [grade_ns [expr {min($rx_period, $core_period)}]]
set bound_rx_cfg   [grade_ns [expr {min($rx_period, $cfg_period)}]]

puts "carnlough_trk SDC: speed grade $sdc_grade, clk_core $core_period ns, clk_cfg $cfg_period ns, rx_fclk $rx_period ns"
