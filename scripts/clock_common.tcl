# ============================================================================
# clock_common.tcl : layout, corner and mode for the clock reports
# ============================================================================

source [file join [file dirname [info script]] .. flow scripts clock_cells.tcl]

# A report that cannot run fails with its reason
proc report_stop {text} {
  puts "$::report: FAIL $text"
  exit 1
}

proc required_file {name} {
  if {![info exists ::env($name)] || [string trim $::env($name)] eq ""} {
    report_stop "$name is not set"
  }
  foreach file $::env($name) {
    if {![file readable $file] || [file size $file] == 0} {
      report_stop "$name names $file, which is missing or empty"
    }
  }
  return $::env($name)
}

proc env_or {name default} {
  if {[info exists ::env($name)] && $::env($name) ne ""} {
    return $::env($name)
  }
  return $default
}

# One corner's Liberty, the layout as a DEF, a database or a netlist, the
# mode's SDC, and the wires from a SPEF or estimated from the placement
proc load_layout {} {
  foreach lib [required_file LIB_FILES] {
    if {[catch {read_liberty $lib} message]} {
      report_stop "reading $lib: $message"
    }
  }

  if {[info exists ::env(DEF)] && $::env(DEF) ne ""} {
    foreach lef [required_file LEF_FILES] {
      if {[catch {read_lef $lef} message]} {
        report_stop "reading $lef: $message"
      }
    }
    set loaded [catch {read_def [required_file DEF]} message]
  } elseif {[info exists ::env(DATABASE)] && $::env(DATABASE) ne ""} {
    set loaded [catch {read_db [required_file DATABASE]} message]
  } else {
    set loaded [catch {
      read_verilog [required_file NETLIST]
      link_design [env_or TOP carnlough_trk]
    } message]
  }
  if {$loaded} {
    report_stop "reading the layout: $message"
  }
  if {[llength [get_cells -quiet *]] == 0} {
    report_stop "the layout holds no cells"
  }

  # The SDC is read as before the tree, and the clocks are then propagated.
  # With the tree built it would also place the port budgets at the mean
  # clock arrival, which takes minutes at this size and moves nothing that
  # these reports read.
  set ::clock_tree_built 0
  if {[catch {read_sdc [required_file SDC_FILE]} message]} {
    report_stop "reading $::env(SDC_FILE): $message"
  }
  set clocks [get_clocks -quiet *]
  if {![llength $clocks]} {
    report_stop "$::env(SDC_FILE) creates no clock"
  }
  foreach clock $clocks {
    if {[llength [get_property $clock sources]]} {
      set_propagated_clock $clock
    }
  }

  if {[info exists ::env(SPEF)] && $::env(SPEF) ne ""} {
    if {[catch {read_spef [required_file SPEF]} message]} {
      report_stop "reading $::env(SPEF): $message"
    }
  } else {
    if {[catch {
      source [required_file RC_FILE]
      estimate_parasitics -placement
    } message]} {
      report_stop "estimating the wires: $message"
    }
  }
}

# The report's heading
proc report_heading {title} {
  puts [format "%s, corner %s, mode %s" $title [env_or CORNER [file rootname [file tail [lindex $::env(LIB_FILES) 0]]]] [env_or MODE [file rootname [file tail $::env(SDC_FILE)]]]]
  puts ""
}

# A limit for a table, or a dash where there is none
proc limit_text {limit} {
  if {$limit eq ""} {
    return -
  }
  format %.3f $limit
}
