# ============================================================================
# finish.tcl : ECO 2 database, fill of the changed layers
# ============================================================================

foreach name {LEF_FILES SPLICED_DEF FILL_RULES SPARE_PREFIX REVISION_CELLS OUTPUT_DIR} {
  if {![info exists ::env($name)] || [string trim $::env($name)] eq ""} {
    puts "eco2_finish: FAIL, $name is not set"
    exit 1
  }
}
set output_dir $::env(OUTPUT_DIR)

proc stop {text} {
  puts "eco2_finish: FAIL, $text"
  exit 1
}

# ----------------------------------------------------------------------------
# Step 1: spliced layout
# ----------------------------------------------------------------------------
foreach lef $::env(LEF_FILES) {
  read_lef $lef
}
read_def $::env(SPLICED_DEF)
set block [ord::get_db_block]

# ----------------------------------------------------------------------------
# Step 2: don't-touch marks, as the release sets them
# ----------------------------------------------------------------------------
# A DEF carries no marks. The spare gates, their tie nets and the revision
# cells and nets are marked again for the next change.
set cells 0
set nets  0
set prefix $::env(SPARE_PREFIX)
foreach inst [$block getInsts] {
  set name [$inst getName]
  set spare [string match ${prefix}* $name]
  set revision 0
  foreach pattern $::env(REVISION_CELLS) {
    if {[string match $pattern $name]} {
      set revision 1
    }
  }
  if {($spare && ![[$inst getMaster] isSequential]) || $revision} {
    $inst setDoNotTouch 1
    incr cells
  }
  if {$revision} {
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {$net ne "NULL" && ![$net isSpecial]} {
        $net setDoNotTouch 1
        incr nets
      }
    }
  }
}
foreach net [$block getNets] {
  if {[regexp "^${prefix}\[a-z\]+\[0-9\]+_(lo|hi)\$" [$net getName]]} {
    $net setDoNotTouch 1
    incr nets
  }
}
puts "eco2_finish: don't-touch set on $cells cells and $nets nets"

# ----------------------------------------------------------------------------
# Step 3: metal fill of the changed layers
# ----------------------------------------------------------------------------
set fills_before [dict create]
foreach fill [$block getFills] {
  dict incr fills_before [[$fill getTechLayer] getName]
}
density_fill -rules $::env(FILL_RULES)
set fills_after [dict create]
foreach fill [$block getFills] {
  dict incr fills_after [[$fill getTechLayer] getName]
}
foreach layer [lsort [dict keys $fills_after]] {
  set before [expr {[dict exists $fills_before $layer] ? [dict get $fills_before $layer] : 0}]
  puts "eco2_finish: fill on $layer: $before before, [dict get $fills_after $layer] after"
}

# ----------------------------------------------------------------------------
# Step 4: checks and results
# ----------------------------------------------------------------------------
set wiring [check_wiring]
if {$wiring} {
  stop "$wiring wiring faults"
}
file mkdir $output_dir
write_db $output_dir/6_final.odb
write_def $output_dir/6_final.def
write_verilog $output_dir/6_final.v
puts "eco2_finish: summary: [llength [$block getInsts]] cells, [llength [$block getFills]] fill shapes"
