# ============================================================================
# padding.tcl : free sites beside tie cells for legalisation
# ============================================================================

# A conb_1 that abuts some cells (o21ai_0, and3_1) breaks the kit's npc.2
# rule. The padding is not kept in the database, so every stage that
# legalises sources this file first.
set_placement_padding -masters sky130_fd_sc_hd__conb_1 -left 1 -right 1

# Tie cells fixed beside the SRAM pins stay where they stand, and may abut a
# tap there, so they keep no padding that legalisation could not give them.
set fixed_ties {}
foreach inst [[ord::get_db_block] getInsts] {
  if {[[$inst getMaster] getName] eq "sky130_fd_sc_hd__conb_1" && [$inst isFixed]} {
    lappend fixed_ties [$inst getName]
  }
}
if {[llength $fixed_ties] > 0} {
  set_placement_padding -instances $fixed_ties -left 0 -right 0
}
