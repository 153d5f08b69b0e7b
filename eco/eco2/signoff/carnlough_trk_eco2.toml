# ============================================================================
# carnlough_trk_eco2.toml : sign-off configuration of ECO 2
# ============================================================================

# ECO 2 (release 2.2) keeps a result without sum power off the error stream
# and sets the register map revision to 2, in metal alone on release 2.1's
# routed layout. The design description points to the patched copy of the
# sources that make eco-src writes, and files.synth is the synthesis of that
# copy with the release's settings.
include = "signoff/carnlough_trk.limits.toml"
name    = "carnlough_trk_eco2"
design  = "eco/design.json"

# clk_core and clk_cfg come from one clock generator at 2:1 with aligned
# rising edges, and the SDC times every path between them.
related_clocks = [["clk_core", "clk_cfg"]]

[vars]
eco = "build/eco2/flow/results/sky130hd/carnlough_trk/eco2"

[files]
synth = "build/eco2/synth/carnlough_trk.v"
def   = "$eco/6_final.def"
gds   = "$eco/6_final.gds"

# ============================================================================
# Start and what stays
# ============================================================================

# The ECO starts from release 2.1's final routed database, whose DEF is the
# release's final DEF. Its new logic is made of spare cells that release 2.1
# placed, so no cell of the base layers moves. Its wires stay on met1 to met3
# and their vias, and fill is made again on those layers alone.
[frozen]
start  = "build/flow/results/sky130hd/carnlough_trk/base/6_final.def"
keep   = ["ports", "pins", "pin_order", "outline", "placement", "base_layers", "clock_tree"]
layers = ["via3", "met4", "via4", "met5"]
reason = "a metal-only change: the masks of via3, met4, via4 and met5 and every base layer stay as release 2.1 has them"

# ============================================================================
# Targets of the ECO
# ============================================================================

# The estimate (Carnlough-TRK run 10 record, section 1): three spare cells of
# one group, no cell added, removed, moved or resized, and ten nets routed
# again (the valid, the flag, three new nets, the group's tie net and four
# revision nets).
[[goal]]
figure = "cells_added"
max    = 0

[[goal]]
figure = "cells_removed"
max    = 0

[[goal]]
figure = "cells_moved"
max    = 0

[[goal]]
figure = "cells_resized"
max    = 0

[[goal]]
figure = "nets_rerouted"
max    = 20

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

# Power at the workload, from the clock gating of release 2.0: the census of
# release 1.0.1 (132.47 mW) estimates 116.00 mW with the banks as built
# (run 08 record, section 1), and the goal is that estimate plus 3%, which
# is below 120 mW
[[goal]]
figure = "power_mw"
max    = 119.48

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

# A metal-only change moves no pin, so the pin table of the ECO layout,
# which make pin-table-eco2 writes ahead of the command, is the release's.
[[rebuilt]]
committed = "doc/pin_order.rst"
built     = "build/views/handoff_eco2/pin_order.rst"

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
# Faults of the ECO layout
# ============================================================================

# One moved load of the valid left on the valid register, so that a result
# without sum power still reaches the stream
[[fault]]
name    = "eco2_load_left"
build   = "tests/faults/plant.sh eco2_load_left"
fails   = "equiv"
needs   = ["build/eco2/flow/results/sky130hd/carnlough_trk/eco2/6_final.def", "build/eco2/synth/carnlough_trk.v"]
release = true

# One decap cell of the base layers moved by a site
[[fault]]
name    = "eco2_moved_decap"
build   = "tests/faults/plant.sh eco2_moved_decap"
fails   = "frozen"
needs   = ["build/eco2/flow/results/sky130hd/carnlough_trk/eco2/6_final.def",
           "build/flow/results/sky130hd/carnlough_trk/base/6_final.def"]
release = true
