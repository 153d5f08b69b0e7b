# ============================================================================
# release_regions.tcl : regions released and SRAM block cleared after placement
# ============================================================================

set block [ord::get_db_block]

# Placement regions
# The regions steer global placement only. Repair, the clock tree and
# legalisation may then put cells across their edges.
foreach group [$block getGroups] {
  odb::dbGroup_destroy $group
}
foreach region [$block getRegions] {
  odb::dbRegion_destroy $region
}

# SRAM block cleared of logic
# Global placement can leave a cell across the edge of the soft blockage over
# the SRAM block, which fills the south-east corner. Such cells are moved out
# west or north, whichever is nearer, before legalisation. Buffers and
# inverters, which repair may put beside the SRAM pins, stay.
set core [$block getCoreArea]
set block_left [$core xMax]
set block_top  [$core yMin]
foreach blockage [$block getBlockages] {
  set box [$blockage getBBox]
  set block_left [expr {min($block_left, [$box xMin])}]
  set block_top  [expr {max($block_top, [$box yMax])}]
}
set moved 0
foreach inst [$block getInsts] {
  if {![$inst isPlaced] || [$inst isFixed]} continue
  if {[regexp {__(buf|clkbuf|inv|clkinv|dlygate|dlymetal)} [[$inst getMaster] getName]]} continue
  set box [$inst getBBox]
  if {[$box xMax] <= $block_left || [$box yMin] >= $block_top} continue
  set west  [expr {[$box xMax] - $block_left}]
  set north [expr {$block_top - [$box yMin]}]
  if {$west < $north} {
    $inst setLocation [expr {[$box xMin] - $west}] [$box yMin]
  } else {
    $inst setLocation [$box xMin] [expr {[$box yMin] + $north}]
  }
  incr moved
}
puts "Cells moved off the SRAM block: $moved"

# Revision tie cells beside the read logic
source [file join [file dirname [info script]] revision_cells.tcl]
