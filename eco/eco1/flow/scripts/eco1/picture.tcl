# ============================================================================
# picture.tcl : layout pictures of the cells added by ECO 1
# ============================================================================

foreach lef $::env(LEF_FILES) {
  read_lef $lef
}
read_def $::env(DEF)
set block [ord::get_db_block]
set dbu   [$block getDefUnits]

# ----------------------------------------------------------------------------
# Cells of the release
# ----------------------------------------------------------------------------
# Names are compared without their DEF escapes. The fillers are left out,
# because the ECO replaces those around its cells under new names.
set file [open $::env(START_DEF)]
while {[gets $file line] >= 0 && ![string match "COMPONENTS *" $line]} {}
while {[gets $file line] >= 0 && ![string match "END COMPONENTS*" $line]} {
  if {[regexp {^\s*-\s+(\S+)\s} $line -> name]} {
    set release([string map {\\ {}} $name]) 1
  }
}
close $file
if {![array exists release]} {
  error "eco1_picture: no cells read from $::env(START_DEF)"
}

set added {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isFiller]} {
    continue
  }
  if {![info exists release([string map {\\ {}} [$inst getName]])]} {
    lappend added $inst
  }
}
puts "eco1_picture: [array size release] release cells, [llength $added] cells added"
if {[llength $added] == 0} {
  error "eco1_picture: no added cells found"
}

# ----------------------------------------------------------------------------
# Clusters of added cells
# ----------------------------------------------------------------------------
# Cells closer than 150 microns join one cluster, by single linkage.
set gap [expr {150 * $dbu}]
set centres [lmap inst $added {
  set box [$inst getBBox]
  list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]
}]
set count [llength $added]
for {set i 0} {$i < $count} {incr i} {
  set cluster($i) $i
}

proc cluster_root {index} {
  global cluster
  while {$cluster($index) != $index} {
    set index $cluster($index)
  }
  return $index
}

for {set i 0} {$i < $count} {incr i} {
  lassign [lindex $centres $i] xi yi
  for {set j [expr {$i + 1}]} {$j < $count} {incr j} {
    lassign [lindex $centres $j] xj yj
    if {abs($xi - $xj) < $gap && abs($yi - $yj) < $gap} {
      set cluster([cluster_root $j]) [cluster_root $i]
    }
  }
}

set members [dict create]
for {set i 0} {$i < $count} {incr i} {
  dict lappend members [cluster_root $i] [lindex $added $i]
}

# Bounding box and contents of each cluster, largest first
set clusters {}
dict for {root insts} $members {
  lassign {inf inf -inf -inf} x0 y0 x1 y1
  set registers 0
  foreach inst $insts {
    set box [$inst getBBox]
    set x0 [expr {min($x0, [$box xMin] / double($dbu))}]
    set y0 [expr {min($y0, [$box yMin] / double($dbu))}]
    set x1 [expr {max($x1, [$box xMax] / double($dbu))}]
    set y1 [expr {max($y1, [$box yMax] / double($dbu))}]
    if {[[$inst getMaster] isSequential]} {
      incr registers
    }
  }
  lappend clusters [list [llength $insts] $registers $x0 $y0 $x1 $y1 $insts]
}
set clusters [lsort -integer -decreasing -index 0 $clusters]
set letters {A B C D E F G H I J K L M N O P Q R S T U V W X Y Z}
foreach entry $clusters letter [lrange $letters 0 [llength $clusters]-1] {
  lassign $entry cells registers x0 y0 x1 y1 insts
  set names [lsort -unique [lmap inst $insts {regsub {(\\?\[.*|_?\d+)$} [$inst getName] {}}]]
  puts [format "eco1_picture: cluster %s %4d cells %3d registers (%7.1f %7.1f) (%7.1f %7.1f) %s" \
    $letter $cells $registers $x0 $y0 $x1 $y1 $names]
}

# ----------------------------------------------------------------------------
# Nets of the added cells
# ----------------------------------------------------------------------------
# Nets with more than 10 pins (clocks, resets, scan enables) would cover the
# block, so only the shorter nets of the added cells are highlighted.
set nets {}
foreach inst $added {
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net ne "NULL" && ![$net isSpecial] && [$net getITermCount] <= 10} {
      lappend nets [$net getName]
    }
  }
}
set nets [lsort -unique $nets]

# ----------------------------------------------------------------------------
# Pictures
# ----------------------------------------------------------------------------
# The region is the cluster holding the register file's added cells, with a
# margin so that its neighbours show.
set region {}
foreach entry $clusters {
  if {[lsearch -glob [lmap inst [lindex $entry 6] {$inst getName}] u_cfg.*] >= 0} {
    set region $entry
    break
  }
}
if {$region eq {}} {
  error "eco1_picture: no added cell of u_cfg"
}
set margin 10
lassign $region cells registers x0 y0 x1 y1
set area [list [expr {$x0 - $margin}] [expr {$y0 - $margin}] [expr {$x1 + $margin}] [expr {$y1 + $margin}]]
puts "eco1_picture: region $area"

# Cell outlines without wires, pins or fillers, so that the highlights stand out
gui::show {
  gui::set_display_controls "Nets/Power"                visible false
  gui::set_display_controls "Nets/Ground"               visible false
  gui::set_display_controls "Shape Types/Routing/*"     visible false
  gui::set_display_controls "Instances/Physical/*"      visible false
  gui::set_display_controls "Misc/Instances/*"          visible false
  gui::set_display_controls "Misc/Scale bar"            visible true

  foreach inst $added {
    gui::highlight_inst [$inst getName] 4
  }

  # Whole block, each cluster named below its cells
  foreach entry $clusters letter [lrange $letters 0 [llength $clusters]-1] {
    lassign $entry cells registers x0 y0 x1 y1
    add_label -position [list [expr {($x0 + $x1) / 2}] [expr {$y0 - 15}]] -anchor "top center" \
      -color white -size 18 "$letter ($cells)"
  }
  gui::fit
  save_image -width 1600 $::env(BLOCK_PICTURE)
  gui::clear_labels

  # Region, with the nets of the added cells
  foreach net $nets {
    gui::highlight_net $net 1
  }
  save_image -area $area -width 1600 $::env(REGION_PICTURE)
} false
