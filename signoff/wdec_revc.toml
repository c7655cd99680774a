# ============================================================================
# wdec_revc.toml  Sign-off configuration of wdec rev C
# ============================================================================

include = ["signoff/wdec.limits.toml", "signoff/wdec.bumps.toml"]
design  = "designs/wdec_revc.json"

# The layouts' folder; rev B's final database is the ECO's start
[vars]
layout = "build/pnr"

# Rev C's function is the patched RTL, synthesized as rev A's top
[files]
synth = "build/synth/wdec_revc/wdec/netlist.v"
def   = "$layout/wdec_revc/final.def"
gds   = "$layout/wdec_revc/final.gds"

[[mode]]
name = "func"
sdc  = ["constraints/wdec_revb.func.sdc"]

[[mode]]
name = "shift"
sdc  = ["constraints/wdec_revb.shift.sdc"]

# ============================================================================
# Frozen design
# ============================================================================
# Rev C is a functional ECO on rev B's routed database. The counters' logic
# changes, so the netlist is not frozen.
[frozen]
start  = "$layout/wdec_revb/final.def"
keep   = ["clock_tree", "outline", "ports", "pins", "pin_order"]
reason = "rev C changes only the logic of the four event counters: the clock tree keeps its cells, places and sinks (the counters' clock gates only get new enable logic), the outline is rev B's, no port is added or removed, and every pin keeps its shape, edge and order, so the chip top and the neighbours see rev B's block"

[[goal]]
figure = "eco_changed_cells"
value  = "cells_added + cells_removed + cells_resized + cells_moved"
max    = 500

# ============================================================================
# Matrix-engine budgets, as rev B
# ============================================================================
# The engine's revised operand staging takes 90 ps more of the cycle, so rev
# B holds every me_* port to 590 ps, 65% of the period
[[timing.port]]
name      = "me_*"
modes     = ["func"]
input_ns  = [0.0, 0.590]
output_ns = [0.0, 0.590]

# ============================================================================
# As rev A and rev B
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
lef  = "$layout/views/wdec_stage.lef"
gds  = "$layout/wdec_stage/final.gds"
report = "build/signoff/full_wdec_stage/report.json"
lib  = { slow = "$layout/views/wdec_stage.slow.lib", typical = "$layout/views/wdec_stage.typical.lib", fast = "$layout/views/wdec_stage.fast.lib" }

[[macro]]
name = "wdec_scale"
lef  = "$layout/views/wdec_scale.lef"
gds  = "$layout/wdec_scale/final.gds"
report = "build/signoff/full_wdec_scale/report.json"
lib  = { slow = "$layout/views/wdec_scale.slow.lib", typical = "$layout/views/wdec_scale.typical.lib", fast = "$layout/views/wdec_scale.fast.lib" }

# The register map keeps only bit 0 of write data (CTRL.LOAD_EN); a write to
# a counter clears it whatever the data, and other bits are ignored
# (interface specification, register map)
[[allow]]
what   = "unread_input"
names  = ["reg_wdata[*]"]
reason = "only CTRL bit 0 is writable; counters clear on any write, and the other write-data bits are ignored by the register map"

# Scan ports in functional mode, where scan_en is low
[[timing.port]]
name      = "scan_*"
modes     = ["func"]
input_ns  = [0.0, 0.410]
output_ns = [0.0, 0.410]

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
