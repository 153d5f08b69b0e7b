# ============================================================================
# rst_text.tcl : paragraphs and simple tables in reStructuredText
# ============================================================================

# Words of a paragraph filled to lines of at most 78 characters
proc paragraph {text} {
  set lines {}
  set line ""
  foreach word [split $text " "] {
    if {$word eq ""} {
      continue
    }
    if {$line ne "" && [string length "$line $word"] > 78} {
      lappend lines $line
      set line $word
    } else {
      set line [string trimleft "$line $word"]
    }
  }
  lappend lines $line
  return [join $lines \n]
}

# A simple table with one heading row, each column as wide as its widest cell
proc rst_table {heading rows} {
  set widths [lmap cell $heading {string length $cell}]
  foreach row $rows {
    set widths [lmap width $widths cell $row {expr {max($width, [string length $cell])}}]
  }
  set rule [join [lmap width $widths {string repeat = $width}] "  "]
  set format [join [lmap width $widths {string cat %- $width s}] "  "]
  set lines [list $rule [string trimright [format $format {*}$heading]] $rule]
  foreach row $rows {
    lappend lines [string trimright [format $format {*}$row]]
  }
  lappend lines $rule
  return [join $lines \n]
}
