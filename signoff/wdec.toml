# ============================================================================
# wdec.toml  Sign-off configuration of wdec
# ============================================================================

include = "signoff/wdec.limits.toml"
design  = "design.json"

[files]
synth = "build/synth/wdec/netlist.v"
def   = "build/pnr/wdec/final.def"
gds   = "build/pnr/wdec/final.gds"

[[mode]]
name = "func"
sdc  = ["constraints/wdec.func.sdc"]

[[mode]]
name = "shift"
sdc  = ["constraints/wdec.shift.sdc"]

[[macro]]
name  = "fakeram_256x128"
model = ["sim/fakeram_256x128.v"]

[[inserted]]
hold   = { scan_en = 0 }
ports  = ["scan_in*", "scan_out*"]
stage  = "layout"
reason = "scan chains are stitched in the layout, and scan_en is low in functional operation"

# Hardened partitions
[[macro]]
name = "wdec_stage"

[[macro]]
name = "wdec_scale"

# Scan ports in functional mode, where scan_en is low
[[timing.port]]
name      = "scan_*"
modes     = ["func"]
input_ns  = [0.0, 0.410]
output_ns = [0.0, 0.410]
