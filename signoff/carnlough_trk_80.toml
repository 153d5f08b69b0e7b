# ============================================================================
# carnlough_trk_80.toml : sign-off configuration of the 80 MHz grade
# ============================================================================

include = "signoff/carnlough_trk_80.limits.toml"
design = "design_80.json"

# clk_core and clk_cfg come from one clock generator at 2:1 with aligned
# rising edges, and the SDC times every path between them.
related_clocks = [["clk_core", "clk_cfg"]]

[files]
synth = "build/synth/carnlough_trk.v"
def   = "build/flow/results/sky130hd/carnlough_trk/base/6_final.def"
gds   = "build/flow/results/sky130hd/carnlough_trk/base/6_final.gds"

# ============================================================================
# Modes
# ============================================================================

# The 80 MHz speed grade, on the layout that the specification's grade
# signs off too
[[mode]]
name = "func"
sdc  = ["flow/sdc/carnlough_trk_func.sdc"]
vars = { SDC_SCAN_FREE = "0", SDC_GRADE = "80" }

[[mode]]
name = "shift"
sdc  = ["flow/sdc/carnlough_trk_shift.sdc"]
vars = { SDC_GRADE = "80" }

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

# The workload run of the grade's bench streams samples at 64 MSps, on
# cases made at the grade's periods. Each SRAM adds the 4.27 mW that the
# limits give.
[power]
workload = "test=workload"
mode     = "func"

# The specification's goal scaled with the clock, 119.48 mW x 80/75
[[goal]]
figure = "power_mw"
max    = 127.45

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
output_ns = [0.0, 5.156]

# The 42 capture registers hang on a short rx_fclk spine of their own, apart
# from the FIFO's branch, and the lanes are timed against the rx_fclk pin.
[[timing.offset]]
name   = ["u_capture.capture_rise*", "u_capture.capture_fall*"]
reason = "the capture registers are clocked from a spine of their own for pin timing of the DDR lanes, apart from the rest of rx_fclk"

# ============================================================================
# Committed views
# ============================================================================

# The pin table in doc/ is generated from the routed layout by make
# pin-table, which make signoff runs ahead of the command.
[[rebuilt]]
committed = "doc/pin_order.rst"
built     = "build/views/handoff/pin_order.rst"

# ============================================================================
# Crossings
# ============================================================================

# In test mode the FIFO pointers and their synchronisers clear while both
# rst_rx_n and rst_core_n are low, with every domain on scan_clk. In operation
# a handshake clears them (the synchroniser entries below).
[[crossing]]
scheme = "other"
from   = ["rst_rx_n", "rst_core_n"]
to     = ["u_fifo.write_*", "u_fifo.read_*",
          "u_fifo.g_write_sync*", "u_fifo.g_read_sync*"]
modes  = ["shift"]
reason = "test-mode pointer clear while both reset ports are low; every domain is on scan_clk and the ports are bounded to one period; scan_mode holds the clear off in operation (specification, section 3.3)"

# In test mode the rx reset port also reaches, through the bypassed
# synchroniser, the registers that sample it as data
[[crossing]]
scheme = "other"
from   = ["rst_rx_n"]
to     = ["u_fifo.reset_delay*", "u_fifo.counts_cleared",
          "u_fifo.u_framing_counter.*", "u_fifo.u_overflow_counter.*"]
modes  = ["shift"]
reason = "test mode: rst_rx_n clears the count clear delay, the cleared flag and the counts at once, and is sampled on scan_clk by their clear logic; every domain is on scan_clk and the port is bounded to one period"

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
scheme   = "reset"
from     = ["rst_core_n", "rst_cfg_n", "rst_rx_n"]
modes    = ["func"]
gated_by = ["u_fifo.clear_request", "u_fifo.ack_synced", "u_core_reset_sync.stage2"]
reason   = "each reset port is sampled by a two-register synchroniser of its own domain; the core's second stage also holds the core in reset while a FIFO pointer clear is pending, a hold term of clk_core registers (specification, section 3.3)"

[[crossing]]
scheme = "synchroniser"
from   = ["u_fifo.write_gray", "u_fifo.read_gray"]
reason = "FIFO Gray pointers, each through two registers of the reading clock, one bit per step; the handshake's clear changes several bits at once only while the other side ignores them: writes stop before the acknowledge, the read pointer is cleared only after it, and writes resume only once the read pointer is seen at 0 (specification, section 3.3)"

[[crossing]]
scheme = "synchroniser"
from   = ["u_fifo.clear_request", "u_fifo.clear_ack"]
reason = "FIFO pointer clear handshake, request and acknowledge each through two registers of the other clock; four-phase, each level held until the other side has answered; the write pointer is cleared one rx_fclk period before the acknowledge rises and the rx_fclk to clk_core bound is one clk_core period, so its cleared bits reach their synchroniser first (specification, section 3.3)"

[[crossing]]
scheme = "synchroniser"
from   = ["u_rx_reset_sync.stage2"]
to     = ["u_fifo.rx_running_meta"]
reason = "synchronised rx reset seen by the FIFO read side through two registers of clk_core; the read side alone decides whether both domains were in reset, and the handshake makes both sides act on that decision, so a near overlap is cleared by both sides or by neither"

[[crossing]]
scheme = "synchroniser"
from   = ["u_fifo.u_framing_counter.count_gray", "u_fifo.u_overflow_counter.count_gray",
          "u_fifo.counts_cleared"]
reason = "Gray-coded rx_fclk event counts, one bit per event, and their cleared flag F, each through two registers of clk_cfg without reset, and a read returns 0 while F is seen; F and the counts are plain rx_fclk registers, F rises at the first edge that samples the synchronised rx reset and falls four edges after the release, and the counts clear synchronously three edges after F rises, inside the minimum reset; with D at most one rx_fclk period T, F settles at its synchroniser at least 2 T before a cleared bit leaves its register and falls at least 3 T after every cleared bit has settled, so a clk_cfg edge never takes changing count bits together with F at 0 and a read returns the count before the clear or 0 (specification, section 3.4)"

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
# Faults in the project's own checks
# ============================================================================

# The sign-off command's copies of the project lack its run folder, so the
# clock and capture scripts of these faults read the flow's parasitics, the
# routed DEF and a database of it from a folder of their own instead
# (tests/faults/flow_parasitics.sh). Every project script runs at grade 80.

# Late clk_core branch, ten slow buffers ahead of one cluster
[[fault]]
name    = "late_branch"
build   = "tests/faults/plant.sh late_branch"
command = "tests/faults/flow_parasitics.sh build/faults/carnlough_trk_80 && make clocks GRADE=80 SIGNOFF_OUT=build/faults/carnlough_trk_80"
says    = "clock_report: FAIL, 2 group(s) over their limits"
needs   = ["build/carnlough_trk.def", "build/flow/results/sky130hd/carnlough_trk/base/6_final.spef"]
release = true

# Both capture registers of rx_d[5] straight off the port buffer
[[fault]]
name    = "bare_lane"
build   = "tests/faults/plant.sh bare_lane"
command = "tests/faults/flow_parasitics.sh build/faults/carnlough_trk_80 && make clocks GRADE=80 SIGNOFF_OUT=build/faults/carnlough_trk_80"
says    = "FAIL (skew below"
needs   = ["build/carnlough_trk.def", "build/flow/results/sky130hd/carnlough_trk/base/6_final.spef"]
release = true

# Clock-path slew limit of 0.1 ns in the func SDC
[[fault]]
name    = "tight_slew"
build   = "tests/faults/plant.sh tight_slew"
command = "tests/faults/flow_parasitics.sh build/faults/carnlough_trk_80 && make clocks GRADE=80 SIGNOFF_OUT=build/faults/carnlough_trk_80"
says    = "clock_slew: FAIL, "
needs   = ["build/carnlough_trk.def", "build/flow/results/sky130hd/carnlough_trk/base/6_final.spef"]
release = true

# Hold uncertainty of 1 ns on scan_clk in the shift SDC
[[fault]]
name    = "tight_hold"
build   = "tests/faults/plant.sh tight_hold"
command = "tests/faults/flow_parasitics.sh build/faults/carnlough_trk_80 && make capture-hold GRADE=80 SIGNOFF_OUT=build/faults/carnlough_trk_80"
says    = "worst hold slack -"
needs   = ["build/carnlough_trk.def", "build/flow/results/sky130hd/carnlough_trk/base/6_final.spef"]
release = true

# Lane pins rx_d[3] and rx_d[4] exchanged in the routed DEF
[[fault]]
name    = "swapped_lanes"
build   = "tests/faults/plant.sh swapped_lanes"
command = "make utilization GRADE=80"
says    = "check_floorplan: FAIL lanes: rx_d"
needs   = ["build/carnlough_trk.def"]
release = true

# DIE_AREA of the layout settings 10 um wider than the placed die
[[fault]]
name    = "outline"
build   = "tests/faults/plant.sh outline"
command = "make utilization GRADE=80"
says    = "check_floorplan: FAIL outline: DIE_AREA is"
needs   = ["build/carnlough_trk.def"]
release = true

# Two neighbouring registers of scan chain 0 swapped in the routed netlist
[[fault]]
name    = "swapped_links"
build   = "tests/faults/plant.sh swapped_links"
command = "make scan_shift GRADE=80 SCAN_DB=build/flow/results/sky130hd/carnlough_trk/base/6_final.odb"
says    = "scan_shift: mismatch chain"
needs   = ["build/flow/results/sky130hd/carnlough_trk/base/6_final.odb"]
release = true

# Reset of the write response register dropped from the synthesized netlist
[[fault]]
name    = "lost_reset"
build   = "tests/faults/plant.sh lost_reset"
command = "make fourstate_netlist GRADE=80"
says    = "fourstate: unknown s_axil_bvalid"
needs   = ["build/synth/carnlough_trk.v"]

# One NAND2 of the register file turned into a NOR2 in the placed netlist
[[fault]]
name    = "changed_gate"
build   = "tests/faults/plant.sh changed_gate"
command = "make equivalence GRADE=80"
says    = "placed exit 1"
needs   = ["build/synth/carnlough_trk.v", "build/synth/stages/*",
           "build/flow/results/sky130hd/carnlough_trk/base/1_2_yosys.v",
           "build/flow/results/sky130hd/carnlough_trk/base/2_floorplan.odb",
           "build/flow/results/sky130hd/carnlough_trk/base/3_3_place_gp.odb",
           "build/flow/results/sky130hd/carnlough_trk/base/3_place.odb"]

# One scan select moved from the scan_en tree onto a NAND2 output in the
# routed DEF. The scan select check is the proof of the functional SDC's
# bounded paths into the scan data pins.
[[fault]]
name    = "moved_select"
build   = "tests/faults/plant.sh moved_select"
command = "make scan-enable GRADE=80"
says    = "scan_enable_check: FAIL, 1 of"
needs   = ["build/carnlough_trk.def"]
release = true

# ERROR_Q returns the newest Q instead of the Q of the last ERROR_I read, so
# that a read pair no longer gives one result
[[fault]]
name    = "live_q"
build   = "tests/faults/plant.sh live_q"
fails   = "bench"
release = true

# The correlator's sums bank gated on a summed product alone, without its
# clear term, so that old sums survive a SKEW or CTRL write or a receiver
# disable
[[fault]]
name    = "sums_clear"
build   = "tests/faults/plant.sh sums_clear"
fails   = "bench"
release = true

# The eight revision tie cells of the routed DEF removed, each reader on a
# tie cell of another name, as synthesis leaves a folded constant
[[fault]]
name    = "folded_revision"
build   = "tests/faults/plant.sh folded_revision"
command = "make revision GRADE=80"
says    = "revision_check: FAIL 0 tie cells match"
needs   = ["build/carnlough_trk.def"]
release = true

# Spare group spare_g050 removed from the routed DEF
[[fault]]
name    = "missing_spare_group"
build   = "tests/faults/plant.sh missing_spare_group"
command = "make utilization GRADE=80"
says    = "check_floorplan: FAIL spares: group spare_g050 is missing"
needs   = ["build/carnlough_trk.def"]
release = true

# The stream's input valid without the zero-power term, so that a result
# without sum power is offered on the stream as before revision 2
[[fault]]
name    = "zero_offered"
build   = "tests/faults/plant.sh zero_offered"
fails   = "bench"
release = true

# AMP_CTRL written from the idle AXI lines at the first clock after a
# configuration reset, the settings write without its handshake term
[[fault]]
name    = "idle_write"
build   = "tests/faults/plant.sh idle_write"
command = "BUILD_DIR=build/faults/top tests/run_top.sh idle_cfg"
says    = "BENCH FAIL idle_cfg: idle lines on 0x1c: register 0x1c reads"
needs   = ["rtl/cfg_regs.sv", "tb/carnlough_trk_tb.sv"]
release = true

# ============================================================================
# Faults of the grade
# ============================================================================

# Two cells of the matched-filter product path from core_coef[36] to
# u_sum_i.products[3][19] swapped in the routed DEF for slower cells of the
# same footprint and pins. The path then meets the specification's grade
# (+0.482 ns at ss) and misses this one (-0.335 ns).
[[fault]]
name    = "slow_product"
build   = "tests/faults/plant.sh slow_product"
fails   = "slack:setup/func/ss_100C_1v60"
release = true
