// ============================================================================
// revision_ties.sv : register map revision on tie cells
// ============================================================================

module revision_ties #(
  parameter logic [7:0] VALUE = 8'd1
) (
  output logic [7:0] revision
);

  // One tie cell per bit
  // Each cell offers both levels, so a later revision only changes the
  // metal that joins a bit to HI or LO. Synthesis would fold the constant
  // into the read multiplexer and remove the cell, so cells and nets are
  // kept as they stand.
  for (genvar index = 0; index < 8; index++) begin : g_bit
    (* dont_touch = "true" *) logic high;
    (* dont_touch = "true" *) logic low;

    (* dont_touch = "true" *)
    sky130_fd_sc_hd__conb_1 u_tie (
      .HI (high),
      .LO (low)
    );

    if (VALUE[index]) begin : g_high
      assign revision[index] = high;
    end else begin : g_low
      assign revision[index] = low;
    end
  end

endmodule
