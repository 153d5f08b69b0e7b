# ============================================================================
# carnlough_trk_eco1.toml : sign-off configuration of ECO 1
# ============================================================================

# ECO 1 adds the ERROR_I and ERROR_Q registers and INFO.REVISION to the
# released layout as a functional ECO. The design description points to the
# patched copy of the sources that make eco-src writes, and files.synth is
# the synthesis of that copy, so equiv proves the ECO layout against it.
include = "signoff/carnlough_trk.limits.toml"
name    = "carnlough_trk_eco1"
design  = "eco/design.json"

# clk_core and clk_cfg come from one clock generator at 2:1 with aligned
# rising edges, and the SDC times every path between them.
related_clocks = [["clk_core", "clk_cfg"]]

[vars]
eco = "build/eco1/flow/results/sky130hd/carnlough_trk/eco1"

[files]
synth = "build/eco1/synth/carnlough_trk.v"
def   = "$eco/6_final.def"
gds   = "$eco/6_final.gds"

# ============================================================================
# Start and what stays
# ============================================================================

# The ECO starts from the release's routed database, whose cells are those
# of the release's final DEF.
[frozen]
start  = "build/flow/results/sky130hd/carnlough_trk/base/6_final.def"
keep   = ["ports", "pins", "pin_order", "outline", "placement", "clock_tree"]
except = [
  # new sinks of the clk_cfg and clk_core trees
  "u_cfg.error_q_read*",
  "u_core.u_normalizer.result_held*",
  # resized by the repair of the nets that the ECO touched, and moved by
  # legalization: 8.16 um, 0.46 um and 0.46 um
  "rebuffer11426",
  "u_core.u_normalizer.result_i[1]$_DFFE_PP_",
  "u_core.u_normalizer.result_i[4]$_DFFE_PP_",
]
# The repair also resized seven start cells in place: the register
# u_core.u_decision_queue.entries[6][6] (the old end of scan chain 3), the
# registers u_core.u_normalizer.result_i[0], [2], [3] and [5], whose nets now
# also reach gates of the ECO, and the buffers rebuffer737 and
# rebuffer11420. A size alone changes neither placement nor the clock tree,
# and the check refuses an except name that matches no change, so they are
# named here and not in the list.
reason = "ECO 1 adds 21 registers on existing clock leaves; the repair of the nets that it touches resized the start cells listed, and legalization moved them"

# ============================================================================
# Targets of the ECO
# ============================================================================

# The estimate made before the first ECO run (Carnlough-TRK run 07 record,
# section 1): 21 registers, 70 gates and at most 170 repair buffers, 261
# cells, and no cell removed. Each added cell drives one new net and splits
# or joins at most one start net, so about 340 nets are rerouted with the
# long nets into the read data register.
[[goal]]
figure = "cells_added"
max    = 522

[[goal]]
figure = "cells_removed"
max    = 0

# Only a cell that the repair resized may move, so no more cells move than
# are resized, and the except list names each one that does
[[goal]]
figure = "moved_beyond_resized"
value  = "cells_moved - cells_resized"
max    = 0

[[goal]]
figure = "nets_rerouted"
max    = 680

# ============================================================================
# Modes
# ============================================================================

[[mode]]
name = "func"
sdc  = ["flow/sdc/carnlough_trk_func.sdc"]
vars = { SDC_SCAN_FREE = "0" }

[[mode]]
name = "shift"
sdc  = ["flow/sdc/carnlough_trk_shift.sdc"]

# ============================================================================
# SRAM
# ============================================================================

# The flow's copy of the LEF gives each input pin an antenna gate area, which
# the kit's LEF lacks. Liberty, GDS and model are the kit's.
[[macro]]
name = "sky130_sram_1kbyte_1rw1r_8x1024_8"
lef  = "build/views/sky130_sram_1kbyte_1rw1r_8x1024_8.lef"

[[timing.macro_pin]]
name   = ["*/addr0", "*/addr1", "*/wmask0"]
reason = "the SRAM's Liberty limits these pins to a 0.04 ns slew, which no cell of the kit meets; they are held to the SDC's design limit"

# ============================================================================
# Power
# ============================================================================

# The workload run streams samples at 60 MSps. Each SRAM adds the 4 mW that
# the limits give.
[power]
workload = "test=workload"
mode     = "func"

# ============================================================================
# Ports
# ============================================================================

# Every input is driven by a buf_4 and every output loads 10 fF
# (interface specification, section 2.1).
[[timing.port]]
name    = ["*"]
driver  = "sky130_fd_sc_hd__buf_4"
load_ff = 10.0

# Scan ports against scan_clk in shift, and scan_out in operation
[[timing.port]]
name      = ["scan_in*", "scan_out*"]
modes     = ["shift"]
input_ns  = [0.0, 10.0]
output_ns = [0.0, 10.0]

[[timing.port]]
name      = ["scan_out*"]
modes     = ["func"]
output_ns = [0.0, 5.5]

# The 42 capture registers hang on a short rx_fclk spine of their own, apart
# from the FIFO's branch, and the lanes are timed against the rx_fclk pin.
[[timing.offset]]
name   = ["u_capture.capture_rise*", "u_capture.capture_fall*"]
reason = "the capture registers are clocked from a spine of their own for pin timing of the DDR lanes, apart from the rest of rx_fclk"

# ============================================================================
# Committed views
# ============================================================================

# The ECO keeps every pin, so the pin table that make pin-table-eco1 writes
# from the ECO layout must equal the released one in doc/.
[[rebuilt]]
committed = "doc/pin_order.rst"
built     = "build/views/handoff_eco1/pin_order.rst"

# ============================================================================
# Crossings
# ============================================================================

# The FIFO pointers and their synchronisers clear asynchronously while both
# rst_rx_n and rst_core_n are low. Neither side moves a pointer until its own
# synchronised reset is released.
[[crossing]]
scheme = "other"
from   = ["rst_rx_n", "rst_core_n"]
to     = ["u_fifo.write_*", "u_fifo.read_*",
          "u_fifo.g_write_sync*", "u_fifo.g_read_sync*"]
reason = "joint pointer clear of the FIFO, asserted only while both reset ports are low (specification, section 5)"

[[crossing]]
scheme = "other"
from   = ["rst_core_n"]
to     = ["u_core.u_err_stream.*"]
reason = "the stream handshake follows the rst_core_n port level so that no beat is offered or taken in reset; the registers it reaches are cleared by the synchronised reset before and after it changes"

[[crossing]]
scheme = "other"
from   = ["rst_cfg_n"]
to     = ["u_cfg.*"]
reason = "the AXI ready and valid outputs follow the rst_cfg_n port level so that no transfer is accepted in reset; the registers it reaches are cleared by the synchronised reset before and after it changes"

[[crossing]]
scheme = "reset"
from   = ["rst_core_n", "rst_cfg_n", "rst_rx_n"]
modes  = ["func"]
reason = "each reset port is sampled by a two-register synchroniser of its own domain"

[[crossing]]
scheme = "synchroniser"
from   = ["u_fifo.write_gray", "u_fifo.read_gray"]
reason = "FIFO Gray pointers, each through two registers of the reading clock"

[[crossing]]
scheme = "synchroniser"
from   = ["u_fifo.u_framing_counter.count_gray", "u_fifo.u_overflow_counter.count_gray"]
reason = "Gray-coded rx_fclk event counts, read through two registers of clk_cfg"

[[crossing]]
scheme = "qualified"
from   = ["u_fifo.memory"]
reason = "FIFO words, loaded into the read register only when the synchronised write pointer shows them written"

[[crossing]]
scheme = "static"
from   = ["scan_mode", "scan_en"]
reason = "test controls, set by the tester while the clocks are stopped and held at 0 in operation"

# ============================================================================
# Layout decks
# ============================================================================

# The block carries metal fill on met1 to met4, so the kit's density rules
# run on the filled layout.
[decks]
density = true

# ============================================================================
# Inserted logic
# ============================================================================

[[inserted]]
hold   = { scan_en = 0 }
ports  = ["scan_in*", "scan_out*"]
stage  = "layout"
reason = "scan registers and chains are inserted after the floorplan and stitched after the first global placement"

# ============================================================================
# Structure
# ============================================================================

[[allow]]
what   = "latch"
names  = ["scan_lockup_*"]
reason = "lock-up latches where a scan chain passes from one clock tree to another"

[[allow]]
what   = "unread_input"
names  = ["s_axil_awprot", "s_axil_arprot"]
reason = "the AXI4-Lite protection bits are ignored (interface specification, section 2.1)"

[[allow]]
what   = "unread_input"
names  = ["s_axil_awaddr[0]", "s_axil_awaddr[1]", "s_axil_araddr[0]", "s_axil_araddr[1]"]
reason = "registers are word-aligned, so address bits 1 and 0 are ignored (interface specification, section 2.4)"

[[allow]]
what   = "constant_output"
names  = ["s_axil_bresp", "s_axil_rresp"]
reason = "every response is OKAY (interface specification, section 2.4)"

# ============================================================================
# Faults in the ECO
# ============================================================================

# ERROR_Q returns the newest Q in the patched copy, not the Q of the last
# ERROR_I read
[[fault]]
name    = "live_q"
build   = "tests/eco1/plant.sh live_q"
fails   = "bench"
release = true

# One scan select of the ECO layout moved from the scan_en tree onto a NAND2
# output, which the scan select check on the ECO layout must find
[[fault]]
name    = "moved_select"
build   = "tests/eco1/plant.sh moved_select"
command = "make scan-enable DEF=build/eco1/flow/results/sky130hd/carnlough_trk/eco1/6_final.def"
says    = "scan_enable_check: FAIL, 1 of"
needs   = ["build/eco1/flow/results/sky130hd/carnlough_trk/eco1/6_final.def"]
release = true
