# txseq_bist: limits of the compact low-power part with memory self-test
# equal to the txseq_compact limits, with a bound on the self-test's length

kind = "block"
kit  = "ihp-sg13g2"

# this level's estimate is about 35,000 cells (release 1.5's 32,118 and the self-test); the bar is twice that
cells = 70000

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

# outline: the chip's slot, 1,716.00 x 1,224.72 um (core 3,513 sites x 316 rows), fixed from the start
[[goal]]
figure = "die_area_um2"
min    = 2101000
max    = 2102200

# power at the sustained workload: no more than the low-power part's 37.68 mW, rounded up
[[goal]]
figure = "power_mw"
max    = 38.0

# memory self-test: all six SRAMs at the core clock, from the accepted start to done
[[goal]]
figure = "bench_bist_cycles"
max    = 8192
