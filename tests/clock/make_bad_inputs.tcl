# ============================================================================
# make_bad_inputs.tcl : clock tree layouts and SDC with planted faults
# ============================================================================

# Each fault below must make one of the clock reports fail.

foreach lef $::env(LEF_FILES) {
  read_lef $lef
}
read_def $::env(DEF)
set block  [ord::get_db_block]
set output $::env(BAD_DIR)

# A chain of cells before the given loads, at the place of the first load
proc delay_loads {block loads master_name count prefix} {
  set master [[ord::get_db] findMaster $master_name]
  lassign [[[lindex $loads 0] getInst] getLocation] x y
  set net [[lindex $loads 0] getNet]
  for {set index 0} {$index < $count} {incr index} {
    set inst [odb::dbInst_create $block $master ${prefix}_$index]
    set next [odb::dbNet_create $block ${prefix}_$index]
    foreach iterm $loads {
      $iterm disconnect
      $iterm connect $next
    }
    [$inst findITerm A] connect $net
    [$inst findITerm X] connect $next
    $inst setLocation $x $y
    $inst setPlacementStatus PLACED
    set net $next
  }
}

# Late clk_core branch
# Ten slow cells in front of the registers of one clk_core cluster put them
# well over a nanosecond behind the others.
set loads {}
foreach inst [$block getInsts] {
  if {![regexp {^clkbuf_0_clk_core_} [$inst getName]]} continue
  lappend loads [$inst findITerm A]
  break
}
if {![llength $loads]} {
  error "make_bad_inputs: no clk_core cluster tree found"
}
delay_loads $block $loads sky130_fd_sc_hd__clkbuf_1 10 bad_late_branch
puts "make_bad_inputs: 10 cells before [[[lindex $loads 0] getInst] getName]"
write_def $output/late_branch.def

# Lane without its delay cells
# Both capture registers of rx_d[5] take the port buffer's output directly.
set port_net [[$block findBTerm {rx_d[5]}] getNet]
set buffer [[lindex [$port_net getITerms] 0] getInst]
set bare [[$buffer findITerm X] getNet]
foreach inst [$block getInsts] {
  if {[regexp {^u_capture\.capture_(rise|fall)\\?\[5\\?\]} [$inst getName]]} {
    set data [$inst findITerm D]
    $data disconnect
    $data connect $bare
    puts "make_bad_inputs: [$inst getName]/D on [$bare getName]"
  }
}
write_def $output/bare_lane.def

# Clock path slew limit that the tree cannot meet
set sdc [open $output/tight_slew.sdc w]
puts $sdc "source [file normalize $::env(SDC_FILE)]"
puts $sdc "set_max_transition -clock_path 0.1 \[get_clocks {clk_core clk_cfg rx_fclk}\]"
close $sdc

# Layout cut short
set good [open $::env(DEF)]
set cut  [open $output/truncated.def w]
for {set line 0} {$line < 2000 && [gets $good text] >= 0} {incr line} {
  puts $cut $text
}
close $good
close $cut
