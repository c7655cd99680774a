# ============================================================================
# wdec_scale_1200.toml  Sign-off configuration of the 1.2 GHz grade's scale partition
# ============================================================================

include = "signoff/wdec_scale_1200.limits.toml"
design  = "designs/wdec_scale_1200.json"

[files]
synth = "build/synth/wdec_scale_1200/netlist.v"
def   = "build/pnr/wdec_scale_1200/final.def"
gds   = "build/pnr/wdec_scale_1200/final.gds"

[[mode]]
name = "func"
sdc  = ["constraints/wdec_scale_1200.func.sdc"]

[[mode]]
name = "shift"
sdc  = ["constraints/wdec_scale_1200.shift.sdc"]

[[macro]]
name  = "fakeram_256x128"
model = ["sim/fakeram_256x128.v"]

[[inserted]]
hold   = { scan_en = 0 }
ports  = ["scan_in*", "scan_out*"]
stage  = "layout"
reason = "scan chains are stitched in the layout, and scan_en is low in functional operation"

# Partition port budgets of the grade, derived in the specification (the
# 1.2 GHz grade's budgets): the late derate on unshared clock paths is
# reserved on every registered hop, and the engine bus takes the die's
# 542 ps plus the top's measured port buffer, wire and reference-register
# terms. The
# least input delay is the fastest driving register's clock-to-output at FF
# with the early derate (21.1 ps), rounded down; the SDC gives scan_in and
# me_ready, which come from die pins, 0 ps.
[[timing.port]]
name      = "sum_*"
modes     = ["func"]
input_ns  = [0.020, 0.436]

[[timing.port]]
name      = "me_ready"
modes     = ["func"]
input_ns  = [0.0, 0.595]

[[timing.port]]
name      = "me_*"
modes     = ["func"]
output_ns = [0.0, 0.595]

[[timing.port]]
name      = "*"
modes     = ["func"]
input_ns  = [0.020, 0.556]
output_ns = [0.0, 0.556]

[[timing.port]]
name      = "*"
modes     = ["shift"]
input_ns  = [0.020, 3.0]
output_ns = [0.0, 3.0]

[[timing.port]]
name    = "*"
driver  = "BUFx4_ASAP7_75t_R"
load_ff = 5.0
