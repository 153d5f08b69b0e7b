# ============================================================================
# layout.tcl : placement, routing and timing steps of ECO 1
# ============================================================================

# ----------------------------------------------------------------------------
# Database snapshots
# ----------------------------------------------------------------------------

proc net_pins {net} {
  set pins [lmap iterm [$net getITerms] {string cat [[$iterm getInst] getName] / [[$iterm getMTerm] getName]}]
  lappend pins {*}[lmap bterm [$net getBTerms] {$bterm getName}]
  lsort $pins
}

# Master, place and orientation of every cell but the fillers, and the pins
# of every net
proc take_snapshot {} {
  set block [ord::get_db_block]
  set snapshot [dict create cells {} nets {}]
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] isFiller]} {
      continue
    }
    dict set snapshot cells [$inst getName] [list [[$inst getMaster] getName] [$inst getLocation] [$inst getOrient]]
  }
  foreach net [$block getNets] {
    if {![$net isSpecial]} {
      dict set snapshot nets [$net getName] [net_pins $net]
    }
  }
  return $snapshot
}

# Cells added, removed, resized and moved since a snapshot. A resized cell
# that legalization shifted counts as moved too, as sign-off counts it.
proc compare_cells {snapshot} {
  set block [ord::get_db_block]
  set cells [dict get $snapshot cells]
  set changes [dict create added {} removed {} resized {} moved {}]
  set present {}
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] isFiller]} {
      continue
    }
    set name [$inst getName]
    dict set present $name 1
    if {![dict exists $cells $name]} {
      dict lappend changes added $name
      continue
    }
    lassign [dict get $cells $name] master location orient
    if {$master ne [[$inst getMaster] getName]} {
      dict lappend changes resized $name
    }
    if {$location ne [$inst getLocation] || $orient ne [$inst getOrient]} {
      dict lappend changes moved $name
    }
  }
  foreach name [dict keys $cells] {
    if {![dict exists $present $name]} {
      dict lappend changes removed $name
    }
  }
  return $changes
}

# Nets whose pins changed since a snapshot, or that reach a cell added,
# resized or moved since then
proc touched_nets {snapshot} {
  set block [ord::get_db_block]
  set nets [dict get $snapshot nets]
  set touched [dict create]
  foreach net [$block getNets] {
    if {[$net isSpecial]} {
      continue
    }
    set name [$net getName]
    if {![dict exists $nets $name] || [dict get $nets $name] ne [net_pins $net]} {
      dict set touched $name $net
    }
  }
  set changes [compare_cells $snapshot]
  foreach name [concat [dict get $changes added] [dict get $changes resized] [dict get $changes moved]] {
    foreach iterm [[$block findInst $name] getITerms] {
      set net [$iterm getNet]
      if {$net ne "NULL" && ![$net isSpecial]} {
        dict set touched [$net getName] $net
      }
    }
  }
  return $touched
}

# ----------------------------------------------------------------------------
# Placement
# ----------------------------------------------------------------------------
# Fillers are taken out only within reach of the cells to be legalized, every
# other cell is locked, and the gaps are filled again afterwards. Returns the
# number of fillers removed.
proc legalize_cells {cells reach_um rows} {
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]
  set row_height [[[lindex [$block getRows] 0] getSite] getHeight]
  set reach [expr {int($reach_um * $dbu)}]
  # Windows around the cells, filed in a grid of tiles for the look-up
  set tile [expr {2 * $reach}]
  set windows [dict create]
  foreach inst $cells {
    lassign [inst_center $inst] x y
    set window [list [expr {$x - $reach}] [expr {$y - $rows * $row_height}] \
                     [expr {$x + $reach}] [expr {$y + $rows * $row_height}]]
    lassign $window x0 y0 x1 y1
    for {set column [expr {$x0 / $tile}]} {$column <= $x1 / $tile} {incr column} {
      for {set line [expr {$y0 / $tile}]} {$line <= $y1 / $tile} {incr line} {
        dict lappend windows "$column $line" $window
      }
    }
  }

  set removed 0
  set locked {}
  set moving [dict create]
  foreach inst $cells {
    dict set moving [$inst getName] 1
  }
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] isFiller]} {
      set box [$inst getBBox]
      set key "[expr {[$box xMin] / $tile}] [expr {[$box yMin] / $tile}]"
      set inside 0
      if {[dict exists $windows $key]} {
        foreach window [dict get $windows $key] {
          lassign $window x0 y0 x1 y1
          if {[$box xMax] > $x0 && [$box xMin] < $x1 && [$box yMax] > $y0 && [$box yMin] < $y1} {
            set inside 1
            break
          }
        }
      }
      if {$inside} {
        odb::dbInst_destroy $inst
        incr removed
        continue
      }
    }
    if {[$inst getPlacementStatus] eq "PLACED" && ![dict exists $moving [$inst getName]]} {
      $inst setPlacementStatus LOCKED
      lappend locked $inst
    }
  }
  detailed_placement
  foreach inst $locked {
    $inst setPlacementStatus PLACED
  }
  return $removed
}

proc filler_count {} {
  set count 0
  foreach inst [[ord::get_db_block] getInsts] {
    if {[[$inst getMaster] isFiller]} {
      incr count
    }
  }
  return $count
}

# ----------------------------------------------------------------------------
# Routing
# ----------------------------------------------------------------------------
# The wires of the touched nets are destroyed and the nets routed again,
# then antennas are repaired and routed until none is left.
proc route_touched {touched report} {
  dict for {name net} $touched {
    set wire [$net getWire]
    if {$wire ne "NULL"} {
      odb::dbWire_destroy $wire
    }
  }
  global_route -end_incremental
  file delete $report
  detailed_route -output_drc $report -verbose 1
  set round 0
  while {[check_antennas] && [incr round] <= 3} {
    repair_antennas
    detailed_route -output_drc $report -verbose 1
  }
  if {[file exists $report] && [file size $report] > 0} {
    error "eco1: detailed routing left violations, see $report"
  }
  if {[check_antennas]} {
    error "eco1: antenna violations remain after $round repairs"
  }
}

# ----------------------------------------------------------------------------
# Extraction and timing
# ----------------------------------------------------------------------------

proc extract_corners {label} {
  global rc_rules work_dir
  foreach corner {ss ff} {
    define_process_corner -ext_model_index 0 X
    extract_parasitics -ext_model_file $rc_rules($corner)
    write_spef $work_dir/${label}_$corner.spef
    read_spef -corner $corner $work_dir/${label}_$corner.spef
  }
}

proc timing_summary {label} {
  set figures {}
  foreach corner {ss ff} {
    dict set figures setup_$corner [worst_slack -max -corner $corner]
    dict set figures hold_$corner [worst_slack -min -corner $corner]
  }
  dict set figures tns [total_negative_slack -max]
  dict set figures slews [expr {[sta::max_slew_violation_count] + [sta::max_capacitance_violation_count]}]
  puts [format "eco1: %s: setup %+.3f ns (ss) %+.3f ns (ff), hold %+.3f ns (ss) %+.3f ns (ff), TNS %.3f ns, slew and load misses %d" \
    $label [dict get $figures setup_ss] [dict get $figures setup_ff] \
    [dict get $figures hold_ss] [dict get $figures hold_ff] [dict get $figures tns] [dict get $figures slews]]
  return $figures
}
