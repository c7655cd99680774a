# ============================================================================
# wdec_scale.toml  Sign-off configuration of wdec_scale
# ============================================================================

include = "signoff/wdec_scale.limits.toml"
design  = "designs/wdec_scale.json"

[files]
synth = "build/synth/wdec_scale/netlist.v"
def   = "build/pnr/wdec_scale/final.def"
gds   = "build/pnr/wdec_scale/final.gds"

[[mode]]
name = "func"
sdc  = ["constraints/wdec_scale.func.sdc"]

[[mode]]
name = "shift"
sdc  = ["constraints/wdec_scale.shift.sdc"]

[[macro]]
name  = "fakeram_256x128"
model = ["sim/fakeram_256x128.v"]

[[inserted]]
hold   = { scan_en = 0 }
ports  = ["scan_in*", "scan_out*"]
stage  = "layout"
reason = "scan chains are stitched in the layout, and scan_en is low in functional operation"

# Partition port budgets, derived from the top's in the specification. The
# least input delay is the fastest driving register's clock-to-output at FF
# with the early derate (21.1 ps), rounded down; the SDC gives scan_in and
# me_ready, which come from die pins, 0 ps.
[[timing.port]]
name      = "sum_*"
modes     = ["func"]
input_ns  = [0.020, 0.456]

[[timing.port]]
name      = "me_ready"
modes     = ["func"]
input_ns  = [0.0, 0.630]

[[timing.port]]
name      = "me_*"
modes     = ["func"]
output_ns = [0.0, 0.520]

[[timing.port]]
name      = "*"
modes     = ["func"]
input_ns  = [0.020, 0.632]
output_ns = [0.0, 0.632]

[[timing.port]]
name      = "*"
modes     = ["shift"]
input_ns  = [0.020, 3.0]
output_ns = [0.0, 3.0]

[[timing.port]]
name    = "*"
driver  = "BUFx4_ASAP7_75t_R"
load_ff = 5.0
