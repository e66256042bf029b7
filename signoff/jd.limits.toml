# Joint detector: limits of the block specification

kind = "block"
kit = "sky130hd"
# size: the specification estimates about 38,000 cells; the ceiling is twice that
cells = 76000

[[corner]]
name = "ss_100C_1v60"
role = "slow"

[[corner]]
name = "tt_025C_1v80"
role = "typical"

[[corner]]
name = "ff_n40C_1v95"
role = "fast"

[limits]
ir_drop_pct = 3.0
# synthesized cells may not exceed the 76,000 of the ceiling above
size_ratio = 1.0

[routing]
top_layer = "met4"
top_supply_layer = "met5"

[power]
macro_mw.sky130_sram_2kbyte_1rw1r_32x512_8 = 4.0

# functional clocks
[[timing.clock]]
name = ["clk_core"]
modes = ["func"]
period_ns = 12.8
uncertainty_ns = [0.05, 0.38]

[[timing.clock]]
name = ["clk_ctl"]
modes = ["func"]
period_ns = 25.6
uncertainty_ns = [0.05, 0.768]

[[timing.clock]]
name = ["rx_clk"]
modes = ["func"]
period_ns = 65.104
uncertainty_ns = [0.05, 1.953]

# scan shift clocks
[[timing.clock]]
name = ["clk_core"]
modes = ["shift"]
period_ns = 50.0
uncertainty_ns = [0.05, 0.38]

[[timing.clock]]
name = ["*"]
modes = ["shift"]
period_ns = 50.0
uncertainty_ns = [0.05, 1.5]

# clock ports, every mode
[[timing.port]]
name = ["clk_core", "clk_ctl", "rx_clk"]
driver = "sky130_fd_sc_hd__clkbuf_8"

# functional ports
[[timing.port]]
name = ["rx_*"]
modes = ["func"]
input_ns = [0.0, 26.0]
driver = "sky130_fd_sc_hd__buf_4"

[[timing.port]]
name = ["resp_*"]
modes = ["func"]
input_ns = [0.0, 4.5]
output_ns = [0.0, 4.5]
driver = "sky130_fd_sc_hd__buf_4"
load_ff = 10.0

[[timing.port]]
name = ["sym_*"]
modes = ["func"]
input_ns = [0.0, 7.0]
output_ns = [0.0, 7.0]
driver = "sky130_fd_sc_hd__buf_4"
load_ff = 25.0

[[timing.port]]
name = ["axil_*", "irq"]
modes = ["func"]
input_ns = [0.0, 10.2]
output_ns = [0.0, 10.2]
driver = "sky130_fd_sc_hd__buf_4"
load_ff = 15.0

[[timing.port]]
name = ["*"]
modes = ["func"]
driver = "sky130_fd_sc_hd__buf_4"
load_ff = 10.0

# scan shift ports
[[timing.port]]
name = ["*"]
modes = ["shift"]
input_ns = [0.0, 20.0]
output_ns = [0.0, 20.0]
driver = "sky130_fd_sc_hd__buf_4"
load_ff = 10.0

# throughput: last chip in to last soft symbol out, workload run
[[goal]]
figure = "bench_slot_cycles"
max = 48000

# outline fixed at the second RTL freeze (three rotation cells): die 2,412.24 x 2,125.32 um
# (5,126,781.9 um2) at 48% starting utilization; it never grows
[[goal]]
figure = "die_area_um2"
max = 5126782
