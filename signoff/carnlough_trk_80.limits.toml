# Carnlough-TRK sign-off limits of the 80 MHz speed grade, from the
# specification's speed grade table
kind = "block"
kit = "sky130hd"
cells = 80000                  # ceiling: twice the planned 40,000 cells

[limits]
ir_drop_pct = 3.0

[routing]
top_layer = "met4"
top_supply_layer = "met5"

# Each SRAM at full rate, 4 mW x 80/75
[power]
macro_mw.sky130_sram_1kbyte_1rw1r_8x1024_8 = 4.27

# Clocks, functional mode
[[timing.clock]]
name = "clk_core"
modes = ["func"]
period_ns = 12.5
uncertainty_ns = [0.05, 0.25]

[[timing.clock]]
name = "clk_cfg"
modes = ["func"]
period_ns = 25.0
uncertainty_ns = [0.05, 0.5]

[[timing.clock]]
name = "rx_fclk"
modes = ["func"]
period_ns = 15.625
uncertainty_ns = [0.05, 0.3125]

# Clocks, scan shift mode
[[timing.clock]]
name = "scan_clk"
modes = ["shift"]
period_ns = 40.0
uncertainty_ns = [0.05, 0.8]

# ADC lanes: the window of 1.3 ns either side of each rx_fclk edge at the pins stays in ns
[[timing.port]]
name = ["rx_d*", "rx_v"]
modes = ["func"]
input_ns = [1.3, 6.5125]
against = "pin"
both_edges = true

# AXI4-Lite on clk_cfg, 45% of the period
[[timing.port]]
name = ["s_axil_*"]
modes = ["func"]
input_ns = [0.0, 11.25]
output_ns = [0.0, 11.25]

# Pointing-error stream on clk_core, 41.25% of the period
[[timing.port]]
name = ["err_*"]
modes = ["func"]
input_ns = [0.0, 5.156]
output_ns = [0.0, 5.156]

# Sustained input rate with no sample lost, from the workload's FIGURE input_msps
[[goal]]
figure = "bench_input_msps"
min = 64.0

# The outline of the specification's grade
[[goal]]
figure = "die_area_um2"
max = 4286300.0
