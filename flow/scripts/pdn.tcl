# ============================================================================
# pdn.tcl : power grid on met1, met4 and met5
# ============================================================================

# Supply nets, the SRAMs' vccd1 and vssd1 included
add_global_connection -net VDD -pin_pattern {^(VPWR|VPB|vccd1)$} -power
add_global_connection -net VSS -pin_pattern {^(VGND|VNB|vssd1)$} -ground
global_connect

set_voltage_domain -name CORE -power VDD -ground VSS

# Core grid
# The met5 straps are the block's supply pins, where the chip's straps land.
define_pdn_grid -name core -voltage_domains CORE -pins met5
add_pdn_stripe  -grid core -layer met1 -width 0.48 -followpins
add_pdn_stripe  -grid core -layer met4 -width 1.60 -pitch 27.14 -offset 13.57
add_pdn_stripe  -grid core -layer met5 -width 1.60 -pitch 27.20 -offset 13.60
add_pdn_connect -grid core -layers {met1 met4}
add_pdn_connect -grid core -layers {met4 met5}

# SRAMs
# Only the met5 straps cross a macro. They join its met4 supply rings, which
# run up its west and east sides.
set macros {}
foreach lib [[ord::get_db] getLibs] {
  foreach master [$lib getMasters] {
    if {[$master isBlock]} {
      lappend macros [$master getName]
    }
  }
}
define_pdn_grid -name sram -voltage_domains CORE -macro -cells $macros -halo 2.0 -grid_over_boundary
add_pdn_connect -grid sram -layers {met4 met5}
