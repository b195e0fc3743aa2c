kind = "block"
kit = "sky130hd"
cells = 76000

# CORNERS

[[corner]]
name = "ss_100C_1v60"
role = "slow"
rc = "max"

[[corner]]
name = "tt_025C_1v80"
role = "typical"
rc = "nom"

[[corner]]
name = "ff_n40C_1v95"
role = "fast"
rc = "min"

# CLOCKS

[[timing.clock]]
name = "clk"
modes = ["func"]
period_ns = 12.475
uncertainty_ns = [0.05, 0.37]

[[timing.clock]]
name = "s_axi_aclk"
modes = ["func"]
period_ns = 24.95
uncertainty_ns = [0.05, 0.37]

[[timing.clock]]
name = "*"
modes = ["shift"]
period_ns = 50.0
uncertainty_ns = [0.05, 0.37]

# PORT BUDGETS

[[timing.port]]
name = "clu_*"
modes = ["func"]
input_ns = [0.0, 5.0]
output_ns = [0.0, 5.0]
driver = "sky130_fd_sc_hd__buf_4"
load_ff = 10

[[timing.port]]
name = "pt_*"
modes = ["func"]
input_ns = [0.0, 5.6]
output_ns = [0.0, 5.6]
driver = "sky130_fd_sc_hd__buf_4"
load_ff = 10

[[timing.port]]
name = "mon_*"
modes = ["func"]
input_ns = [0.0, 6.2]
output_ns = [0.0, 6.2]
driver = "sky130_fd_sc_hd__buf_4"
load_ff = 10

[[timing.port]]
name = "s_axi_*"
modes = ["func"]
input_ns = [0.0, 10.0]
output_ns = [0.0, 10.0]
driver = "sky130_fd_sc_hd__buf_4"
load_ff = 10

[[timing.port]]
name = "*"
modes = ["func"]
input_pct = [0, 50]
output_pct = [0, 50]
driver = "sky130_fd_sc_hd__buf_4"
load_ff = 10

[[timing.port]]
name = "*"
modes = ["shift"]
input_pct = [0, 50]
output_pct = [0, 50]
driver = "sky130_fd_sc_hd__buf_4"
load_ff = 10

# LAYOUT AND POWER

[routing]
top_layer = "met4"
top_supply_layer = "met5"

[limits]
ir_drop_pct = 3

[power.macro_mw]
sky130_sram_2kbyte_1rw1r_32x512_8 = 8.0

# THROUGHPUT AND LATENCY

[[goal]]
figure = "bench_cycles_per_point"
max = 8.0

[[goal]]
figure = "points_per_us"
value = "1000 / (period_ns * bench_cycles_per_point)"
min = 10.02

[[goal]]
figure = "bench_latency_cycles"
max = 24

# OUTLINE
# Fixed at RTL freeze: cells and macros fill 46% of the core, and the core is
# 1.5 times as tall as wide (die 2041.155 um by 3051.730 um).

[[goal]]
figure = "die_area_um2"
min = 6229000
max = 6229100

[[goal]]
figure = "core_height_over_width"
value = "core_height_um / core_width_um"
min = 1.49
max = 1.51
