# ============================================================================
# scan_insert.tcl : swap flip-flops for muxed-D scan flip-flops
# ============================================================================

# Sourced after the floorplan. SCD is tied to the register's own Q until
# scan_stitch.tcl builds the chains after the first global placement.

set block [ord::get_db_block]
set db [ord::get_db]

# Scan twin of each flip-flop family
set scan_twin {
  dfxtp  sdfxtp
  dfxbp  sdfxbp
  dfrtp  sdfrtp
  dfrtn  sdfrtn
  dfrbp  sdfrbp
  dfstp  sdfstp
  dfsbp  sdfsbp
  dfbbp  sdfbbp
  dfbbn  sdfbbn
  edfxtp sedfxtp
  edfxbp sedfxbp
}
set cell_prefix sky130_fd_sc_hd__
set lane_port_pattern {^rx_(d\[[0-9]+\]|v)$}

# Buffers and delay cells are looked through when a D pin is traced to a port,
# because the flow may put an input buffer or a lane delay cell on it.
proc scan_is_buffer {master_name} {
  regexp {__(buf|clkbuf|bufbuf|clkdlybuf4s[0-9]+|dlygate4sd[0-9]|dlymetal6s[0-9]s)_[0-9]+$} $master_name
}

proc scan_port_behind {net} {
  while {$net ne "NULL"} {
    foreach bterm [$net getBTerms] {
      if {[$bterm getIoType] eq "INPUT"} {
        return [$bterm getName]
      }
    }
    set driver [$net getFirstOutput]
    if {$driver eq "NULL"} {
      return ""
    }
    set inst [$driver getInst]
    if {![scan_is_buffer [[$inst getMaster] getName]]} {
      return ""
    }
    set net [[$inst findITerm A] getNet]
  }
  return ""
}

# Scan enable
set scan_en_port [$block findBTerm scan_en]
if {$scan_en_port eq "NULL" || [$scan_en_port getNet] eq "NULL"} {
  utl::error FLW 901 "scan_insert: no scan_en port net"
}
set scan_en_net [$scan_en_port getNet]

# Capture registers, found by their D pins on the lanes
set lane_count 0
foreach bterm [$block getBTerms] {
  if {[regexp $lane_port_pattern [$bterm getName]]} {
    incr lane_count
  }
}

set candidates {}
set capture {}
set other_sequential {}
set already_scan 0
foreach inst [$block getInsts] {
  set master_name [[$inst getMaster] getName]
  if {![regexp "^${cell_prefix}(\[a-z0-9\]+)_(\[0-9\]+)\$" $master_name -> family drive]} {
    continue
  }
  if {[dict exists $scan_twin $family]} {
    set d_net [[$inst findITerm D] getNet]
    if {[regexp $lane_port_pattern [scan_port_behind $d_net]]} {
      lappend capture [$inst getName]
    } else {
      lappend candidates [list $inst $family $drive]
    }
  } elseif {[regexp {^s(e)?df} $family]} {
    incr already_scan
  } elseif {[[$inst getMaster] isSequential] && ![regexp {clkp$} $family]} {
    lappend other_sequential "[$inst getName] ($master_name)"
  }
}

if {[llength $capture] != 2 * $lane_count} {
  utl::error FLW 902 "scan_insert: [llength $capture] capture registers on the lanes, expected [expr {2 * $lane_count}] for $lane_count lane ports"
}
foreach name $other_sequential {
  utl::warn FLW 903 "scan_insert: sequential cell without scan twin left alone: $name"
}

# Constraints that name a register's pins are dropped with its old instance,
# so they are saved here and read again once every register is swapped.
set saved_sdc [file tempfile saved_sdc_path scan_insert.sdc]
close $saved_sdc
write_sdc -no_timestamp $saved_sdc_path

# Swap, keeping name, connections and place
set swapped [dict create]
set q_count 0
foreach candidate $candidates {
  lassign $candidate inst family drive
  set name [$inst getName]
  set old_master [[$inst getMaster] getName]
  set new_master_name "${cell_prefix}[dict get $scan_twin $family]_$drive"
  set new_master [$db findMaster $new_master_name]
  if {$new_master eq "NULL"} {
    utl::error FLW 904 "scan_insert: no master $new_master_name for $name"
  }

  set connections {}
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net ne "NULL"} {
      lappend connections [[$iterm getMTerm] getName] $net
    }
  }
  set status [$inst getPlacementStatus]
  set location [$inst getLocation]
  set orient [$inst getOrient]
  set dont_touch [$inst isDoNotTouch]

  odb::dbInst_destroy $inst
  set new [odb::dbInst_create $block $new_master $name]
  foreach {pin net} $connections {
    [$new findITerm $pin] connect $net
  }
  if {$status ne "NONE" && $status ne "UNPLACED"} {
    $new setOrient $orient
    $new setLocation {*}$location
    $new setPlacementStatus $status
  }
  $new setDoNotTouch $dont_touch

  set q_net [[$new findITerm Q] getNet]
  if {$q_net eq "NULL"} {
    set q_net [odb::dbNet_create $block "scan_q_[incr q_count]"]
    [$new findITerm Q] connect $q_net
  }
  [$new findITerm SCD] connect $q_net
  [$new findITerm SCE] connect $scan_en_net

  dict incr swapped "$old_master -> $new_master_name"
}

read_sdc $saved_sdc_path
file delete $saved_sdc_path

# Summary
dict for {pair count} $swapped {
  puts [format "scan_insert: %6d  %s" $count $pair]
}
puts [format "scan_insert: %6d  scan flip-flops in all (%d were scan cells before)" \
  [expr {[llength $candidates] + $already_scan}] $already_scan]
puts [format "scan_insert: %6d  capture registers left off the chains" [llength $capture]]
