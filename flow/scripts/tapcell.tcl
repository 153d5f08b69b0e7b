# ============================================================================
# tapcell.tcl : well taps, with rows kept out of the SRAM halo
# ============================================================================

# Rows stop a halo short of every SRAM, so that no cell can be legalised
# against the macro pins. The read registers and tie cells of the SRAMs stand
# in the first rows beyond.
lassign $::env(MACRO_PLACE_HALO) halo_x halo_y
tapcell -distance 14 -tapcell_master $::env(TAP_CELL_NAME) -halo_width_x $halo_x -halo_width_y $halo_y
