# ============================================================================
# scan_enable_check.tcl : every scan select follows scan_en on the layout
# ============================================================================
#
# Usage: DEF=final.def LEF_FILES="tech.lef cells.lef sram.lef" \
#        openroad -exit -no_init scripts/scan_enable_check.tcl

set failures 0

proc fail {text} {
  global failures
  incr failures
  if {$failures <= 20} {
    puts "scan_enable_check: FAIL $text"
  }
}

foreach name {DEF LEF_FILES} {
  if {![info exists ::env($name)] || $::env($name) eq ""} {
    puts "scan_enable_check: FAIL $name is not set"
    exit 1
  }
}
if {[catch {
  foreach file $::env(LEF_FILES) {
    read_lef $file
  }
  read_def $::env(DEF)
} message]} {
  puts "scan_enable_check: FAIL reading the layout: $message"
  exit 1
}
set block [ord::get_db_block]

# ----------------------------------------------------------------------------
# Trace of each scan select back to a port
# ----------------------------------------------------------------------------
# The functional SDC holds scan_en at 0 and bounds the paths into the scan
# data pins without a hold check. That is sound only where every scan
# select pin (SCE) is scan_en itself, through buffers and an even number of
# inverters, so that with scan_en at 0 each register loads D and never SCD.

# bufinv is an inverting buffer
set buffer_pattern   {^sky130_fd_sc_hd__(buf|bufbuf|clkbuf|dlygate4sd[0-9]|dlymetal6s[0-9]s|clkdlybuf4s[0-9]+)_[0-9]+$}
set inverter_pattern {^sky130_fd_sc_hd__(inv|clkinv|clkinvlp|bufinv)_[0-9]+$}

set selects 0
set cache [dict create]
foreach inst [$block getInsts] {
  set iterm [$inst findITerm SCE]
  if {$iterm eq "NULL"} continue
  incr selects
  set net [$iterm getNet]
  set inversions 0
  set origin ""
  set steps 0
  while {$origin eq ""} {
    if {$net eq "NULL"} {
      set origin "an unconnected pin"
      break
    }
    if {[dict exists $cache [$net getName]]} {
      lassign [dict get $cache [$net getName]] origin more
      incr inversions $more
      break
    }
    set ports [$net getBTerms]
    set drivers {}
    foreach candidate [$net getITerms] {
      if {[$candidate isOutputSignal]} {
        lappend drivers $candidate
      }
    }
    if {[llength $ports] && ![llength $drivers]} {
      set origin "port [[lindex $ports 0] getName]"
      break
    }
    if {[llength $drivers] != 1} {
      set origin "net [$net getName] with [llength $drivers] drivers"
      break
    }
    set driver [[lindex $drivers 0] getInst]
    set master [[$driver getMaster] getName]
    if {[regexp $inverter_pattern $master]} {
      incr inversions
    } elseif {![regexp $buffer_pattern $master]} {
      set origin "cell [$driver getName] ($master)"
      break
    }
    set net [[$driver findITerm A] getNet]
    if {[incr steps] > 64} {
      set origin "a chain of more than 64 buffers"
      break
    }
  }
  dict set cache [[$iterm getNet] getName] [list $origin $inversions]
  if {$origin ne "port scan_en" || $inversions % 2} {
    fail "[$inst getName]/SCE comes from $origin with $inversions inversions"
  }
}

if {$selects == 0} {
  puts "scan_enable_check: FAIL no scan select pin in the layout"
  exit 1
}
if {$failures} {
  puts "scan_enable_check: FAIL, $failures of $selects scan selects do not follow scan_en"
  exit 1
}
puts "scan_enable_check: PASS, all $selects scan selects follow scan_en through buffers"
