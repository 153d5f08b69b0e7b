# ============================================================================
# sites.tcl : free row sites and single-cell placement
# ============================================================================

# Sites taken in each row, by placed cells such as the taps and by hard
# placement blockages. After global placement, only fixed cells count, since
# legalisation moves the others out of the way.
proc taken_sites {block {fixed_only 0}} {
  set taken [dict create]
  foreach inst [$block getInsts] {
    if {$fixed_only && ![$inst isFixed]} continue
    if {[$inst isPlaced] && ![[$inst getMaster] isBlock]} {
      set box [$inst getBBox]
      dict lappend taken [$box yMin] [list [$box xMin] [$box xMax]]
    }
  }
  foreach blockage [$block getBlockages] {
    if {[$blockage isSoft]} continue
    set area [$blockage getBBox]
    foreach row [$block getRows] {
      set box [$row getBBox]
      if {[$box yMin] < [$area yMax] && [$box yMax] > [$area yMin]} {
        dict lappend taken [$box yMin] [list [$area xMin] [$area xMax]]
      }
    }
  }
  return $taken
}

# Fix one cell on the free site nearest to a point
# Distance is counted along x and y, as the wire runs. In each row the first
# free site outwards from x is the nearest one, up to reach um away. Padding
# keeps that many free sites on either side of the cell.
proc place_near {block inst x y {padding 0} {reach 20}} {
  upvar taken taken
  set dbu   [$block getDbUnitsPerMicron]
  set width [[$inst getMaster] getWidth]
  set x     [expr {$x * $dbu}]
  set y     [expr {$y * $dbu}]
  set rows  {}
  foreach row [$block getRows] {
    set box [$row getBBox]
    lappend rows [list [expr {abs(([$box yMin] + [$box yMax]) / 2.0 - $y)}] $row]
  }
  set best_cost Inf
  foreach entry [lsort -real -index 0 $rows] {
    lassign $entry row_distance row
    if {$row_distance >= $best_cost} break
    set box   [$row getBBox]
    set step  [[$row getSite] getWidth]
    set first [expr {round(($x - $width / 2.0 - [$box xMin]) / $step)}]
    set spans {}
    if {[dict exists $taken [$box yMin]]} {
      set spans [dict get $taken [$box yMin]]
    }
    for {set offset 0} {$offset * $step < $reach * $dbu} {incr offset} {
      set found 0
      foreach site [list [expr {$first + $offset}] [expr {$first - $offset}]] {
        set left  [expr {[$box xMin] + $site * $step}]
        set right [expr {$left + $width}]
        set margin [expr {$padding * $step}]
        if {$left - $margin < [$box xMin] || $right + $margin > [$box xMax]} continue
        set free 1
        foreach span $spans {
          if {$left - $margin < [lindex $span 1] && $right + $margin > [lindex $span 0]} {
            set free 0
            break
          }
        }
        set cost [expr {$row_distance + abs(($left + $right) / 2.0 - $x)}]
        if {$free && $cost < $best_cost} {
          set best_cost $cost
          set best      [list $row $left $right]
          set found     1
        }
      }
      if {$found} break
    }
  }
  if {$best_cost == Inf} {
    error "place_near: no free site near ([expr {$x / $dbu}], [expr {$y / $dbu}]) for [$inst getName]"
  }
  lassign $best row left right
  set bottom [[$row getBBox] yMin]
  $inst setOrient [$row getOrient]
  $inst setLocation $left $bottom
  $inst setPlacementStatus FIRM
  set margin [expr {$padding * [[$row getSite] getWidth]}]
  dict lappend taken $bottom [list [expr {$left - $margin}] [expr {$right + $margin}]]
}
