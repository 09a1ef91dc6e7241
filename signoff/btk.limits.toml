# btk: the specification's limits, at the slow corner ss_100C_1v60 with OCV and hold also at ff_n40C_1v95.

kind = "block"
kit = "sky130hd"

# Ceiling on the synthesized size: twice the planned 35,000 cells.
cells = 70000

[limits]
ir_drop_pct = 3.0

[routing]
top_layer = "met4"
top_supply_layer = "met5"

# Each SRAM is taken as 6 mW at full activity for the static drop.
[power.macro_mw]
sky130_sram_1kbyte_1rw1r_32x256_8 = 6.0
sky130_sram_2kbyte_1rw1r_32x512_8 = 6.0

# Clocks by mode. Scan shift runs both clocks at 25 MHz.
[[timing.clock]]
name = ["clk_trk"]
modes = ["func"]
period_ns = 12.0
uncertainty_ns = [0.05, 0.36]

[[timing.clock]]
name = ["clk_cfg"]
modes = ["func"]
period_ns = 40.0
uncertainty_ns = [0.05, 0.36]

[[timing.clock]]
name = ["clk_trk", "clk_cfg"]
modes = ["shift"]
period_ns = 40.0
uncertainty_ns = [0.05, 0.36]

# Clock inputs
[[timing.port]]
name = ["clk_trk", "clk_cfg"]
modes = ["func", "shift"]
driver = "sky130_fd_sc_hd__clkbuf_8"

# Sample bus. No budget is stated for smp_ready, so it carries the tighter clk_trk output budget.
[[timing.port]]
name = ["smp_*"]
modes = ["func"]
input_ns = [0.0, 4.2]
output_ns = [0.0, 4.8]
driver = "sky130_fd_sc_hd__buf_2"
load_ff = 10.0

# Phase commands
[[timing.port]]
name = ["cmd_*"]
modes = ["func"]
output_ns = [0.0, 4.8]
load_ff = 10.0

# Register port, on clk_cfg
[[timing.port]]
name = ["cfg_*"]
modes = ["func"]
input_ns = [0.0, 16.0]
output_ns = [0.0, 16.0]
driver = "sky130_fd_sc_hd__buf_2"
load_ff = 10.0

# Resets, scan and test pins in functional mode
[[timing.port]]
name = ["*"]
modes = ["func"]
driver = "sky130_fd_sc_hd__buf_2"
load_ff = 10.0

# Every port in scan shift, where the tester drives at 25 MHz like the register port
[[timing.port]]
name = ["*"]
modes = ["shift"]
input_ns = [0.0, 16.0]
output_ns = [0.0, 16.0]
driver = "sky130_fd_sc_hd__buf_2"
load_ff = 10.0

# Throughput, from the workload run of the testbench, with two engines. The last command of an
# interval leaves before the next boundary can come: 16 sets of 80 cycles, less 16 cycles by which
# a stretched last set can bring it early. No set takes over 80 cycles to be accepted.
[[goal]]
figure = "bench_update_cycles"
max = 1264

[[goal]]
figure = "bench_set_cycles"
max = 80

# Outline, set at RTL freeze by 46% utilization at about 3:1 (die 3,644.12 x 1,232.16 um).
# The window allows only the rounding of the core to rows and sites.
[[goal]]
figure = "die_area_um2"
min = 4467700
max = 4512600
