// ============================================================================
// sram_1024x8.sv : 1024x8 dual-port SRAM macro wrapper
// ============================================================================

module sram_1024x8 (
  input  logic       clk,
  input  logic       scan_mode,
  input  logic       write_enable,
  input  logic [9:0] write_address,
  input  logic [7:0] write_data,
  input  logic       read_enable,
  input  logic [9:0] read_address,
  output logic [7:0] read_data
);

  logic write_select_n;
  logic read_select_n;

  // Chip selects, held inactive in scan mode
  assign write_select_n = !write_enable || scan_mode;
  assign read_select_n  = !read_enable || scan_mode;

  // Port 0 only writes, port 1 only reads
  sky130_sram_1kbyte_1rw1r_8x1024_8 u_macro (
    .clk0   (clk),
    .csb0   (write_select_n),
    .web0   (1'b0),
    .wmask0 (1'b1),
    .addr0  (write_address),
    .din0   (write_data),
    .dout0  (),
    .clk1   (clk),
    .csb1   (read_select_n),
    .addr1  (read_address),
    .dout1  (read_data)
  );

endmodule
