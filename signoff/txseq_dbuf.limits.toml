# txseq_dbuf: limits of the double-buffered table part
# the mission's clocks, modes and port budgets, the law rate across column boundaries,
# the self-test's length, the energy of the workload, and the outline fixed at this level's RTL freeze

kind = "block"
kit  = "ihp-sg13g2"

# this level's estimate is about 38,000 cells (release 1.6's 34,631, the second bank with its own capture registers, port B, the overlap control); the bar is twice that
cells = 76000

[limits]
ir_drop_pct = 3

[routing]
top_layer        = "Metal5"
top_supply_layer = "TopMetal1"

[timing]
max_delay_ns = 7.14

# clocks, function mode
[[timing.clock]]
name           = "clk"
modes          = ["func"]
period_ns      = 7.14
uncertainty_ns = [0.05, 0.21]

[[timing.clock]]
name           = "pclk"
modes          = ["func"]
period_ns      = 20.0
uncertainty_ns = [0.05, 0.6]

# clocks, scan shift at 25 MHz
[[timing.clock]]
name           = "clk"
modes          = ["shift"]
period_ns      = 40.0
uncertainty_ns = [0.05, 0.21]

[[timing.clock]]
name           = "pclk"
modes          = ["shift"]
period_ns      = 40.0
uncertainty_ns = [0.05, 0.6]

# port budgets, function mode
[[timing.port]]
name      = "smp_in_*"
modes     = ["func"]
input_ns  = [0.0, 3.2]
driver    = "sg13g2_buf_4"
load_ff   = 20

[[timing.port]]
name      = "smp_out_*"
modes     = ["func"]
output_ns = [0.0, 3.6]
driver    = "sg13g2_buf_4"
load_ff   = 20

[[timing.port]]
name      = "srf_*"
modes     = ["func"]
input_ns  = [0.0, 2.9]
output_ns = [0.0, 2.9]
driver    = "sg13g2_buf_4"
load_ff   = 20

[[timing.port]]
name      = "pul_*"
modes     = ["func"]
input_ns  = [0.0, 3.9]
output_ns = [0.0, 3.9]
driver    = "sg13g2_buf_4"
load_ff   = 20

[[timing.port]]
name      = "shot_trigger"
modes     = ["func"]
input_ns  = [0.0, 2.5]
driver    = "sg13g2_buf_4"
load_ff   = 20

[[timing.port]]
name      = "law_ready"
modes     = ["func"]
output_ns = [0.0, 2.5]
driver    = "sg13g2_buf_4"
load_ff   = 20

[[timing.port]]
name      = "apb_*"
modes     = ["func"]
input_ns  = [0.0, 9.0]
output_ns = [0.0, 9.0]
driver    = "sg13g2_buf_4"
load_ff   = 20

# throughput of the sustained workload
[[goal]]
figure = "bench_law_cycles"
max    = 360

[[goal]]
figure = "column_load_engine_cycles"
value  = "bench_column_cycles * bench_couplant_engines"
max    = 4200

# law rate across column boundaries: the longest interval between consecutive laws across a boundary, run workload_deep
[[goal]]
figure = "bench_column_gap_cycles"
max    = 360

# energy of the workload run: release 1.6's 3,488 nJ (37.07 mW over 94,086 ns) and 7.5%;
# the power check's own workload_energy_nj is over its window, this is over the bench's workload window
[[goal]]
figure = "workload_run_energy_nj"
value  = "power_mw * (bench_workload_end_ns - bench_workload_start_ns) / 1000"
max    = 3750

# memory self-test: all ten SRAMs at the core clock, from the accepted start to done
[[goal]]
figure = "bench_bist_cycles"
max    = 8192

# outline: 1.4 wide to 1 high at 46% of this level's first scan-inserted netlist and its ten macros,
# 2,302.08 x 1,655.64 um (core 4,734 sites x 430 rows), fixed at the RTL freeze
[[goal]]
figure = "die_area_um2"
min    = 3811000
max    = 3812000
