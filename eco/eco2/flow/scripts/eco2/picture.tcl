# ============================================================================
# picture.tcl : layout picture of the region that ECO 2 changed
# ============================================================================

foreach name {LEF_FILES DEF SPARE_LIST NETS PICTURE} {
  if {![info exists ::env($name)] || [string trim $::env($name)] eq ""} {
    puts "eco2_picture: FAIL, $name is not set"
    exit 1
  }
}
foreach lef $::env(LEF_FILES) {
  read_lef $lef
}
read_def $::env(DEF)
set block [ord::get_db_block]
set dbu   [$block getDefUnits]

# Used spare cells, from the committed list
set used {}
set file [open $::env(SPARE_LIST)]
while {[gets $file line] >= 0} {
  if {$line eq "" || [string match "#*" $line]} continue
  lappend used [lindex [split $line \t] 0]
}
close $file
set used [lsort -unique $used]

# Region: every pin of the changed nets, with a margin
lassign {inf inf -inf -inf} x0 y0 x1 y1
foreach name $::env(NETS) {
  set net [$block findNet $name]
  if {$net eq "NULL"} {
    puts "eco2_picture: FAIL, no net $name"
    exit 1
  }
  foreach iterm [$net getITerms] {
    set box [[$iterm getInst] getBBox]
    set x0 [expr {min($x0, [$box xMin] / double($dbu))}]
    set y0 [expr {min($y0, [$box yMin] / double($dbu))}]
    set x1 [expr {max($x1, [$box xMax] / double($dbu))}]
    set y1 [expr {max($y1, [$box yMax] / double($dbu))}]
  }
}
set margin 12
set area [list [expr {$x0 - $margin}] [expr {$y0 - $margin}] [expr {$x1 + $margin}] [expr {$y1 + $margin}]]
puts "eco2_picture: region $area, used spare cells $used"

# Cell outlines and the changed nets, with the used spare cells marked
gui::show {
  gui::set_display_controls "Nets/Power"            visible false
  gui::set_display_controls "Nets/Ground"           visible false
  gui::set_display_controls "Shape Types/Routing/*" visible false
  gui::set_display_controls "Instances/Physical/*"  visible false
  gui::set_display_controls "Misc/Instances/*"      visible false
  gui::set_display_controls "Misc/Scale bar"        visible true
  foreach net $::env(NETS) {
    gui::highlight_net $net 1
  }
  foreach name $used {
    gui::highlight_inst $name 4
    set box [[$block findInst $name] getBBox]
    add_label -position [list [expr {[$box xMin] / double($dbu)}] [expr {[$box yMax] / double($dbu) + 1}]] \
      -anchor "bottom left" -color white -size 14 [string map {spare_g111_ {}} $name]
  }
  save_image -area $area -width 1600 $::env(PICTURE)
} false
puts "eco2_picture: wrote $::env(PICTURE)"
