// ============================================================================
// overlap_probe.sv : order of the FIFO words that reach the core
// ============================================================================

// Bound into carnlough_trk by tests/run_top.sh, beside the top-level bench,
// whose overlap sequence streams numbered words (0x2A5 in the top bits) and
// raises overlap_watch. Every word that reaches the core must follow the one
// before it, carry the gap flag after a loss, or come first after a core
// reset, and no word may come twice. The sign-off bench leaves this probe
// out, since it reads no signal inside the design.
module overlap_probe (
  input logic        clk_core,
  input logic        rst_core_n,
  input logic        fifo_valid,
  input logic [40:0] fifo_word
);

  longint last = -1;
  bit     after_reset = 1'b0;
  bit     watching = 1'b0;
  int     words = 0;
  int     gaps = 0;

  always @(posedge clk_core) begin : order
    longint number;
    if (carnlough_trk_tb.overlap_watch && !watching) begin
      last = -1;
      words = 0;
      gaps = 0;
    end
    if (watching && !carnlough_trk_tb.overlap_watch)
      $display("overlap probe: %0d words reached the core in order, %0d after a loss", words, gaps);
    watching = carnlough_trk_tb.overlap_watch;
    if (!rst_core_n)
      after_reset = 1'b1;
    if (watching && fifo_valid === 1'b1) begin
      number = longint'(fifo_word[29:0]);
      if (fifo_word[39:30] !== 10'h2A5)
        carnlough_trk_tb.fail($sformatf("overlap probe: word 0x%011h reached the core, not a word of the stream",
                                        fifo_word));
      else if (number <= last)
        carnlough_trk_tb.fail($sformatf("overlap probe: stale word %0d reached the core after word %0d", number,
                                        last));
      else if (number != last + 1 && !fifo_word[40] && !after_reset && last >= 0)
        carnlough_trk_tb.fail($sformatf("overlap probe: word %0d reached the core after word %0d without the gap flag",
                                        number, last));
      if (number != last + 1)
        gaps++;
      last = number;
      after_reset = 1'b0;
      words++;
    end
  end

endmodule

bind carnlough_trk overlap_probe u_overlap_probe (
  .clk_core   (clk_core),
  .rst_core_n (rst_core_n),
  .fifo_valid (fifo_valid),
  .fifo_word  (fifo_word)
);
