# ============================================================================
# wdec_fold_a1.toml  Sign-off configuration of the fold's stepping A1
# ============================================================================

include = ["signoff/wdec_fold.limits.toml", "signoff/wdec_fold.bumps.toml"]
design  = "designs/wdec_fold_a1.json"

# The layouts' folder
[vars]
layout = "build/pnr"

# The fold's function with stepping A1's DROP_COUNT rule and STEPPING
# register, from the patched RTL; the layout is A0's final database with
# spare gates rewired and the touched nets routed again
[files]
synth = "build/synth/wdec_fold_a1/netlist.v"
def   = "$layout/wdec_fold_a1/final.def"
gds   = "$layout/wdec_fold_a1/final.gds"

# A metal-only change of the released A0: every cell, fill included, keeps
# its place and master, and the clock tree, ports, pins and outline are A0's
[frozen]
start  = "$layout/wdec_fold/eco/final.def"
keep   = ["base_layers", "placement", "clock_tree", "ports", "pins", "pin_order", "outline"]
reason = "stepping A1 changes the function by metal alone: spare gates are rewired, so the logic and the netlist differ from A0's by design, while the base layers stay those of A0's released masks"

[[goal]]
figure = "changed_cells"
value  = "cells_added + cells_removed + cells_resized + cells_moved"
max    = 0

[[mode]]
name = "func"
sdc  = ["constraints/wdec_fold.func.sdc"]

[[mode]]
name = "shift"
sdc  = ["constraints/wdec_fold.shift.sdc"]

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
