# ============================================================================
# wdec_1200.toml  Sign-off configuration of the 1.2 GHz grade's top level
# ============================================================================

include = ["signoff/wdec_1200.limits.toml", "signoff/wdec_1200.bumps.toml"]
design  = "designs/wdec_1200.json"

# The layouts' folder; rev C's final layout is the frozen die
[vars]
layout = "build/pnr"

# The grade's function is rev C's patched RTL, synthesized at 833 ps
[files]
synth = "build/synth/wdec_1200/netlist.v"
def   = "$layout/wdec_1200/final.def"
gds   = "$layout/wdec_1200/final.gds"

[[mode]]
name = "func"
sdc  = ["constraints/wdec_1200.func.sdc"]

[[mode]]
name = "shift"
sdc  = ["constraints/wdec_1200.shift.sdc"]

# ============================================================================
# Frozen die
# ============================================================================
# The chip floorplan takes the grade in place of rev C, so the grade keeps
# rev C's die and pins. Each kept item and its reason:
#   outline    the chip floorplan reserves rev C's die, 528.582 x 208.710 um
#   ports      the chip top connects the same ports, so none is added or removed
#   pins       every die pin keeps its layer, shape and edge, where the chip
#              top's wires end
#   pin_order  the pins keep their order along each edge, so the chip top's
#              buses reach the grade as they reach rev C
# Nothing else of rev C is kept: the grade is laid out anew at 833 ps, with
# its own partitions, clock tree and cells.
[frozen]
start  = "$layout/wdec_revc/final.def"
keep   = ["outline", "ports", "pins", "pin_order"]
reason = "the chip floorplan takes the grade in place of rev C: the outline is rev C's die, which the chip reserves; no port is added or removed, since the chip top connects the same ports; every pin keeps its layer, shape and edge, where the chip top's wires end; and the pins keep their order along each edge, so the chip top's buses reach the grade as they reach rev C"

# ============================================================================
# As rev C
# ============================================================================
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
lef  = "$layout/views_1200/wdec_stage.lef"
gds  = "$layout/wdec_stage_1200/final.gds"
report = "build/signoff/full_wdec_stage_1200/report.json"
lib  = { slow = "$layout/views_1200/wdec_stage.slow.lib", typical = "$layout/views_1200/wdec_stage.typical.lib", fast = "$layout/views_1200/wdec_stage.fast.lib" }

[[macro]]
name = "wdec_scale"
lef  = "$layout/views_1200/wdec_scale.lef"
gds  = "$layout/wdec_scale_1200/final.gds"
report = "build/signoff/full_wdec_scale_1200/report.json"
lib  = { slow = "$layout/views_1200/wdec_scale.slow.lib", typical = "$layout/views_1200/wdec_scale.typical.lib", fast = "$layout/views_1200/wdec_scale.fast.lib" }

# The register map keeps only bit 0 of write data (CTRL.LOAD_EN); a write to
# a counter clears it whatever the data, and other bits are ignored
# (interface specification, register map)
[[allow]]
what   = "unread_input"
names  = ["reg_wdata[*]"]
reason = "only CTRL bit 0 is writable; counters clear on any write, and the other write-data bits are ignored by the register map"

# Scan ports in functional mode, where scan_en is low
# with the ingress's budget, 45.1% of the period
[[timing.port]]
name      = "scan_*"
modes     = ["func"]
input_ns  = [0.0, 0.376]
output_ns = [0.0, 0.376]

# Crossings between the two clock domains and from the reset inputs
[[crossing]]
scheme = "synchroniser"
from   = ["u_core_regs.core_acknowledge", "u_regfile.core_request", "u_regfile.load_enable"]
reason = "request, acknowledge and load enable levels pass two-flop synchronizers"

[[crossing]]
scheme = "reset"
from   = ["rst_n"]
to     = ["u_core_reset_sync.sync_stage1"]
reason = "the core reset input passes its two-flop synchronizer"

[[crossing]]
scheme = "reset"
from   = ["cfg_rst_n"]
to     = ["u_cfg_reset_sync.sync_stage1"]
reason = "the configuration reset input passes its two-flop synchronizer"

[[crossing]]
scheme = "qualified"
from   = ["u_core_regs.core_read_data"]
to     = ["u_regfile.reg_rdata"]
reason = "held read data, captured only after the synchronized acknowledge"

[[crossing]]
scheme = "qualified"
from   = ["u_regfile.core_select", "u_regfile.core_write"]
to     = ["u_core_regs.clear", "u_core_regs.core_read_data"]
reason = "held request, captured only after the synchronized request"
