# wdec_fold: top level of the residual VQ weight decoder, folded derivative

kind  = "block"
kit   = "asap7"
cells = 22000

[limits]
ir_drop_pct = 2.0

[routing]
top_layer        = "M7"
top_supply_layer = "M9"

# Clocks by mode

[[timing.clock]]
name           = "clk"
modes          = ["func"]
period_ns      = 0.909
uncertainty_ns = [0.008, 0.027]

[[timing.clock]]
name           = "cfg_clk"
modes          = ["func"]
period_ns      = 4.0
uncertainty_ns = [0.008, 0.027]

[[timing.clock]]
name           = "*"
modes          = ["shift"]
period_ns      = 10.0
uncertainty_ns = [0.008, 0.027]

# Port budgets by interface and mode

[[timing.port]]
name      = "in_*"
modes     = ["func"]
input_ns  = [0.0, 0.410]
output_ns = [0.0, 0.410]

[[timing.port]]
name      = "me_*"
modes     = ["func"]
input_ns  = [0.0, 0.590]
output_ns = [0.0, 0.590]

[[timing.port]]
name      = "reg_*"
modes     = ["func"]
input_ns  = [0.0, 1.6]
output_ns = [0.0, 1.6]

[[timing.port]]
name      = "*"
modes     = ["shift"]
input_ns  = [0.0, 3.0]
output_ns = [0.0, 3.0]

[[timing.port]]
name    = "*"
driver  = "BUFx4_ASAP7_75t_R"
load_ff = 5.0

# Throughput and latency from the workload run

[[goal]]
figure = "bench_weights_per_cycle"
min    = 32.0

[[goal]]
figure = "bench_latency_cycles"
max    = 28

# Outline: the slot beside the matrix engine, taller than it is wide; the
# released partitions in two rows with the top's spine between them

[[goal]]
figure = "die_area_um2"
max    = 120300

[[goal]]
figure = "die_aspect"
value  = "die_width_um / die_height_um"
min    = 0.75
max    = 1.0
