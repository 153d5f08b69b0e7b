# ============================================================================
# handoff_sdc_merge.tcl : one hand-off SDC from the corners' templates
# ============================================================================

# Usage: tclsh handoff_sdc_merge.tcl FLOW_SDC GRADE TARGET CORNER TEMPLATE ARRIVALS ...

set arguments [lassign $argv flow_sdc grade target_file]
if {[llength $arguments] == 0 || [llength $arguments] % 3} {
  error "handoff sdc: give each corner as CORNER TEMPLATE ARRIVALS"
}

proc read_text {name} {
  set channel [open $name]
  set text [read $channel]
  close $channel
  return $text
}

# ============================================================================
# Corners
# ============================================================================

set corners {}
set template ""
set registers {}
set slots {}
foreach {corner template_file arrivals_file} $arguments {
  lappend corners $corner
  set text [read_text $template_file]
  if {$template eq ""} {
    set template $text
  } elseif {$text ne $template} {
    error "handoff sdc: the statements at $corner differ from those at [lindex $corners 0]"
  }
  foreach line [split [string trim [read_text $arrivals_file]] \n] {
    set fields [split $line \t]
    switch -- [lindex $fields 0] {
      register {
        lassign $fields - name clock pin early late
        dict set registers $name clock $clock
        dict set registers $name $corner [list $pin $early $late]
      }
      slot {
        lassign $fields - slot direction side budget clock early late
        set shape [list $direction $side $budget $clock]
        if {[dict exists $slots $slot shape] && [dict get $slots $slot shape] ne $shape} {
          error "handoff sdc: delay $slot is $shape at $corner, [dict get $slots $slot shape] before"
        }
        dict set slots $slot shape $shape
        dict set slots $slot $corner [list $early $late]
      }
      default {
        error "handoff sdc: cannot read $arrivals_file: $line"
      }
    }
  }
}

# ============================================================================
# Delays
# ============================================================================

# The single figure is the one that binds the chip at every corner: the
# latest input it may deliver is the smallest of the corners' and the hold it
# must give the largest, and the same for what it can expect of an output.
# The block's own slack on these paths is then sign-off's at the binding
# corner and larger at the others.
proc resolve {slot} {
  global slots corners
  lassign [dict get $slots $slot shape] direction side budget clock
  set early {}
  set late {}
  foreach corner $corners {
    if {![dict exists $slots $slot $corner]} { error "handoff sdc: delay $slot is missing at $corner" }
    lassign [dict get $slots $slot $corner] first last
    lappend early $first
    lappend late $last
  }
  switch -- $direction,$side {
    input,max  { set value [expr {$budget + [tcl::mathfunc::min {*}$late]}] }
    input,min  { set value [expr {$budget + [tcl::mathfunc::max {*}$early]}] }
    output,max { set value [expr {$budget - [tcl::mathfunc::max {*}$late]}] }
    output,min { set value [expr {$budget - [tcl::mathfunc::min {*}$early]}] }
  }
  format %.4f $value
}

set text $template
dict for {slot -} $slots {
  set text [string map [list "@$slot@" [resolve $slot]] $text]
}
if {[regexp {@[0-9]+@} $text unresolved]} {
  error "handoff sdc: delay $unresolved has no arrivals"
}

# Arrival of each reference register, as a note above its delays
dict for {name register} $registers {
  set clock [dict get $register clock]
  set lines [list \
    "# The budgets of $clock count from the clock's mean arrival at its registers," \
    "# as at sign-off. The register nearest that mean at each corner, with its" \
    "# early and late arrival (ns):"]
  foreach corner $corners {
    if {![dict exists $register $corner]} { error "handoff sdc: no reference register of $clock at $corner" }
    lassign [dict get $register $corner] pin early late
    lappend lines [format "#   %-14s %8.4f %8.4f  %s" $corner $early $late $pin]
  }
  lappend lines \
    "# Each delay below is its budget moved by the arrival that binds the chip at" \
    "# every corner: the smallest late arrival for an input's latest change, the" \
    "# largest early arrival for its hold, and the reverse for an output."
  set text [string map [list "@REFERENCE $name@" [join $lines \n]] $text]
}
if {[regexp {@REFERENCE [^@]*@} $text unresolved]} {
  error "handoff sdc: $unresolved has no arrivals"
}

# ============================================================================
# File
# ============================================================================

set name [file tail $target_file]
set rule [string repeat = 76]
set target [open $target_file w]
puts $target "# $rule"
puts $target "# $name : hand-off constraints, speed grade $grade"
puts $target "# $rule"
puts $target ""
puts $target "# Generated by make views from [file tail $flow_sdc] at speed grade $grade"
puts $target "# and the routed layout at [join $corners {, }]"
puts $target "# (flow/scripts/views/handoff_sdc.tcl). Do not edit."
puts $target ""
puts $target $text
close $target
puts "handoff sdc: $name, grade $grade, from [llength $corners] corners, [dict size $slots] port delays resolved"
