# ============================================================================
# handoff_sdc.tcl : flow SDC resolved at one corner
# ============================================================================

# The flow SDC is walked statement by statement and run as it stands, so the
# helper picks the same reference registers as at sign-off. Each statement
# that takes effect is written to the template with its comments. A port
# delay against a reference register gets a numbered slot, and the register's
# early and late clock arrival at this corner go to the arrivals table. The
# figures that the grade table sets are written into the statements as
# numbers, since the hand-off file sources nothing.

foreach name {DATABASE LIB_FILES SPEF_FILE FLOW_SDC SDC_GRADE CORNER TEMPLATE ARRIVALS} {
  if {![info exists ::env($name)] || $::env($name) eq ""} {
    error "handoff sdc: $name is not set"
  }
}

# ============================================================================
# Design at the corner
# ============================================================================

foreach library $::env(LIB_FILES) {
  read_liberty $library
}
read_db $::env(DATABASE)
read_spef $::env(SPEF_FILE)

# The flow's settings for a routed layout, as sign-off reads the SDC
set ::clock_tree_built 1
set ::env(SDC_SCAN_FREE) 0

# ============================================================================
# Statements of the SDC
# ============================================================================

# Complete commands, comments and blank lines, each with its text
proc statements {text} {
  set found {}
  set pending ""
  foreach line [split $text \n] {
    if {$pending eq ""} {
      if {[string trim $line] eq ""} {
        lappend found [list blank ""]
        continue
      }
      if {[string index [string trimleft $line] 0] eq "#"} {
        lappend found [list comment [string trimleft $line]]
        continue
      }
      set pending $line
    } else {
      append pending \n $line
    }
    if {[info complete "$pending\n"] && ![regexp {\\$} $pending]} {
      lappend found [list command $pending]
      set pending ""
    }
  }
  if {$pending ne ""} {
    error "handoff sdc: unfinished statement: $pending"
  }
  return $found
}

# Body of an if branch, without its common indentation
proc outdent {body} {
  set lines [split [string trim $body \n] \n]
  set indent 1000
  foreach line $lines {
    if {[string trim $line] eq ""} continue
    regexp {^ *} $line lead
    set indent [expr {min($indent, [string length $lead])}]
  }
  join [lmap line $lines {string range $line $indent end}] \n
}

# ============================================================================
# Walk
# ============================================================================

# Items of the template: {kind text ?name?}
set items {}
set references {}
set slot 0
set arrivals {}
set walked {}

# Variables of a statement that no statement of the walk sets, each as its
# value, which must be a number. The spaces that aligned a name go with it.
proc literal {text} {
  global walked
  foreach {- name} [regexp -all -inline {\$(\w+)} $text] {
    if {[dict exists $walked $name]} continue
    if {![info exists ::$name]} { error "handoff sdc: \$$name is not set: $text" }
    set value [set ::$name]
    if {![string is double -strict $value]} { error "handoff sdc: \$$name is not a number ($value): $text" }
    regsub -all "\\\$$name\\M +" $text "$value " text
    regsub -all "\\\$$name\\M" $text $value text
  }
  return $text
}

proc arrival {pin clock} {
  sta::redirect_string_begin
  report_arrival -digits 6 $pin
  set text [sta::redirect_string_end]
  if {![regexp "\\($clock \\^\\) r (\[-0-9.\]+):(\[-0-9.\]+)" $text -> early late]} {
    error "handoff sdc: no rising arrival of $clock at [get_full_name $pin]"
  }
  list $early $late
}

proc walk {text} {
  global items references slot arrivals walked
  foreach statement [statements $text] {
    lassign $statement kind body
    if {$kind ne "command"} {
      lappend items $statement
      continue
    }
    set word [lindex [regexp -inline {^\s*(\S+)} $body] 1]

    # Branches: only the taken one counts
    if {$word eq "if"} {
      set parts [lrange $body 1 end]
      set taken ""
      while {[llength $parts]} {
        set parts [lassign $parts condition]
        if {[lindex $parts 0] eq "then"} { set parts [lrange $parts 1 end] }
        set parts [lassign $parts branch]
        if {[uplevel #0 [list expr $condition]]} {
          set taken $branch
          break
        }
        set keyword [lindex $parts 0]
        if {$keyword eq "elseif"} {
          set parts [lrange $parts 1 end]
        } elseif {$keyword eq "else"} {
          set taken [lindex $parts 1]
          break
        } elseif {$keyword ne ""} {
          error "handoff sdc: cannot read the branches of: $body"
        }
      }
      if {$taken ne ""} { walk [outdent $taken] }
      continue
    }

    # The helper only serves the SDC, and the hand-off file has no use for it
    if {$word eq "source"} {
      uplevel #0 $body
      continue
    }

    if {$word eq "set"} {
      regexp {^\s*set\s+(\S+)} $body -> name
      uplevel #0 $body
      dict set walked $name 1
      if {[string match {*\[at_mean_arrival *} $body]} {
        set value [set ::$name]
        set clock [lindex $value [expr {[lsearch -exact $value -clock] + 1}]]
        set at [lsearch -exact $value -reference_pin]
        set pin [expr {$at < 0 ? "" : [lindex $value $at+1]}]
        if {$pin eq ""} { error "handoff sdc: $name has no reference register; is the clock tree in the layout?" }
        dict set references $name [list $clock $pin]
        lassign [arrival $pin $clock] early late
        lappend items [list reference $clock $name]
        lappend arrivals [join [list register $name $clock [get_full_name $pin] $early $late] \t]
      } else {
        lappend items [list set [literal $body] $name]
      }
      continue
    }

    # An SDC command: a reference becomes the plain clock, its delay a slot
    uplevel #0 $body
    set text [literal $body]
    dict for {name reference} $references {
      lassign $reference clock pin
      if {![regsub -all "\\{\\*\\}\\\$$name\\M" $text "-clock $clock" text]} continue
      if {![regexp {^\s*set_(input|output)_delay\s} $text -> direction]} {
        error "handoff sdc: a reference in a command other than a port delay: $body"
      }
      set head [lindex [regexp -inline {^[^\[$]*} $text] 0]
      set numbers [regexp -all -inline {(?:^|\s)-?[0-9]+(?:\.[0-9]+)?(?=\s|$)} $head]
      if {[llength $numbers] != 1} { error "handoff sdc: no single delay in: $body" }
      set budget [string trim [lindex $numbers 0]]
      if {[regexp {\s-max\M} $head]} {
        set side max
      } elseif {[regexp {\s-min\M} $head]} {
        set side min
      } else {
        error "handoff sdc: a delay against a reference needs -max or -min: $body"
      }
      incr slot
      regsub "(^|\\s)[string map {. \\.} $budget](?=\\s|$)" $text "\\1@$slot@" text
      lassign [arrival $pin $clock] early late
      lappend arrivals [join [list slot $slot $direction $side $budget $clock $early $late] \t]
    }
    lappend items [list command $text]
  }
}

# The SDC finds the grade table beside itself through its script name
set source [open $::env(FLOW_SDC)]
set flow_text [read $source]
close $source
set own_script [info script]
info script [file normalize $::env(FLOW_SDC)]
walk $flow_text
info script $own_script

# The table is written only once the SDC has run, so that nothing the session
# prints while it runs can reach the file
set table [open $::env(ARRIVALS) w]
puts $table [join $arrivals \n]
close $table

# ============================================================================
# Template
# ============================================================================

# Variables that a kept command reads
set used {}
foreach item $items {
  if {[lindex $item 0] eq "command"} {
    foreach {- name} [regexp -all -inline {\$(\w+)} [lindex $item 1]] { dict set used $name 1 }
  }
}

# Paragraphs run between blank lines. A comment stays where its paragraph, or
# for a paragraph of comments alone its section, keeps a statement.
proc kept {item} {
  global used
  lassign $item kind text name
  expr {$kind in {command reference} || ($kind eq "set" && [dict exists $used $name])}
}

set paragraphs {}
set paragraph {}
foreach item [concat $items [list {blank ""}]] {
  if {[lindex $item 0] eq "blank"} {
    if {[llength $paragraph]} { lappend paragraphs $paragraph }
    set paragraph {}
  } else {
    lappend paragraph $item
  }
}

proc is_banner {paragraph} {
  expr {[llength $paragraph] == 3 && [regexp {^# =+$} [lindex $paragraph 0 1]]}
}

set sections {}
set section {}
foreach paragraph $paragraphs {
  if {[is_banner $paragraph]} {
    lappend sections $section
    set section [list $paragraph]
  } else {
    lappend section $paragraph
  }
}
lappend sections $section

set output {}
foreach section [lrange $sections 1 end] {
  set live 0
  foreach paragraph $section {
    foreach item $paragraph { if {[kept $item]} { set live 1 } }
  }
  if {!$live} continue
  foreach paragraph $section {
    set statements [lmap item $paragraph {if {[lindex $item 0] eq "comment"} continue; set item}]
    set any [llength [lmap item $statements {if {![kept $item]} continue; set item}]]
    if {[llength $statements] && !$any} continue
    set lines {}
    foreach item $paragraph {
      lassign $item kind text name
      if {$kind eq "comment"} {
        lappend lines $text
      } elseif {$kind eq "reference"} {
        lappend lines "@REFERENCE $name@"
      } elseif {[kept $item]} {
        lappend lines $text
      }
    }
    lappend output [join $lines \n]
  }
}

set target [open $::env(TEMPLATE) w]
puts $target [join $output \n\n]
close $target
puts "handoff sdc: grade $::env(SDC_GRADE) $::env(CORNER): $slot port delays against [dict size $references] reference registers"
