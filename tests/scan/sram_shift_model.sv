// ============================================================================
// sram_shift_model.sv : SRAM macro stand-in for the scan shift simulation
// ============================================================================

// The macro is held deselected in scan mode and its outputs reach only the
// data pins of the read registers, which scan_en bypasses. Unknown outputs
// make any other path to a chain show up as a mismatch.
module sky130_sram_1kbyte_1rw1r_8x1024_8 (
  input  logic       clk0,
  input  logic       csb0,
  input  logic       web0,
  input  logic [0:0] wmask0,
  input  logic [9:0] addr0,
  input  logic [7:0] din0,
  output logic [7:0] dout0,
  input  logic       clk1,
  input  logic       csb1,
  input  logic [9:0] addr1,
  output logic [7:0] dout1
);

  assign dout0 = 8'bx;
  assign dout1 = 8'bx;

endmodule
