# ============================================================================
# trial_report.tcl : slack by unit and port paths of a layout stage
# ============================================================================

# Reads a stage's database at the slow corner, with the grade's SDC on
# propagated clocks, and wires estimated from placement or global routing,
# or the flow's own extraction of a routed stage.

foreach liberty $::env(LIB_FILES) {
  read_liberty $liberty
}
read_db $::env(DATABASE)
source $::env(RC_FILE)
if {[info exists ::env(SPEF)] && $::env(SPEF) ne ""} {
  read_spef $::env(SPEF)
} elseif {[info exists ::env(WIRES)] && $::env(WIRES) eq "global_route"} {
  estimate_parasitics -global_routing
} else {
  estimate_parasitics -placement
}

# The port budgets count from the mean clock arrival, which the SDC reads
# from the annotated wires, so the SDC comes after them. The SDC's loads on
# the ports are timed only once the wires are read again.
set ::clock_tree_built 1
read_sdc $::env(SDC_FILE)
if {[info exists ::env(SPEF)] && $::env(SPEF) ne ""} {
  read_spef $::env(SPEF)
} elseif {[info exists ::env(WIRES)] && $::env(WIRES) eq "global_route"} {
  estimate_parasitics -global_routing
} else {
  estimate_parasitics -placement
}

# Worst setup slack of each unit's register endpoints
set units {
  u_core.u_timing_recovery u_core.u_matched_filter u_core.u_carrier_recovery u_core.u_diff_align
  u_core.u_correlator u_core.u_decision_queue u_core.u_normalizer u_core.u_delay_line
  u_core.u_err_stream u_core u_cfg u_fifo u_capture
}
set limit $::env(SLACK_LIMIT)
foreach unit $units {
  set worst($unit) 1e9
  set below($unit) 0
  set failing($unit) 0
  set count($unit) 0
  set worst_pin($unit) ""
}

foreach register [all_registers -edge_triggered] {
  set name [get_full_name $register]
  set owner ""
  foreach unit $units {
    if {[string match "${unit}.*" $name]} {
      set owner $unit
      break
    }
  }
  if {$owner eq ""} {
    continue
  }
  foreach pin [get_pins -quiet -of_objects $register -filter "direction == input"] {
    if {[get_property $pin is_clock]} {
      continue
    }
    set slack [get_property $pin slack_max]
    if {$slack eq "" || $slack eq "INF" || $slack > 1e8} {
      continue
    }
    incr count($owner)
    if {$slack < $limit} { incr below($owner) }
    if {$slack < 0} { incr failing($owner) }
    if {$slack < $worst($owner)} {
      set worst($owner) $slack
      set worst_pin($owner) [get_full_name $pin]
    }
  }
}

puts [format "trial_report: %-26s %8s %9s %9s  %s" unit "ends" "worst ns" "<$limit" "worst end"]
foreach unit $units {
  if {$count($unit) == 0} {
    continue
  }
  puts [format "trial_report: %-26s %8d %9.3f %9d  %s" $unit $count($unit) $worst($unit) $below($unit) $worst_pin($unit)]
}

# Port paths
foreach {from to} {
  s_axil_awvalid s_axil_wready
  s_axil_awvalid s_axil_awready
  s_axil_wvalid  s_axil_wready
} {
  set paths [find_timing_paths -from [get_ports $from] -to [get_ports $to] -path_delay max]
  foreach path $paths {
    puts [format "trial_report: port %s to %s slack %.3f ns" $from $to [get_property $path slack]]
  }
}
set paths [find_timing_paths -from [get_ports err_tready] -path_delay max -group_path_count 1]
foreach path $paths {
  puts [format "trial_report: port err_tready to %s slack %.3f ns" \
    [get_full_name [get_property $path endpoint]] [get_property $path slack]]
}
foreach port {err_tvalid s_axil_rdata[0]} {
  set paths [find_timing_paths -to [get_ports $port] -path_delay max]
  foreach path $paths {
    puts [format "trial_report: port to %s slack %.3f ns" $port [get_property $path slack]]
  }
}

report_worst_slack -max
report_worst_slack -min
report_checks -path_delay max -group_path_count 5 -format end
report_design_area
