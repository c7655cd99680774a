# ============================================================================
# wdec_1200.cfg.tcl  Top level of the 1.2 GHz grade
# ============================================================================

# The chip floorplan takes the grade in place of rev C, so the grade keeps
# rev C's die and every signal pin's layer, shape and place (FROZEN_DEF
# points a run at another copy of rev C's final layout). The partitions of
# the grade are fitted into that die with the 1.1 GHz top's settings, and
# the channels share what the die leaves. The grade's partition views stand
# in a folder of their own.
if {![info exists ::env(VIEWS_DIR)]} { set views_dir [file join $root_dir build pnr views_1200] }
source [file join $flow_dir wdec.cfg.tcl]
set module     wdec
set frozen_def [env_or FROZEN_DEF [file join $root_dir build pnr wdec_revc final.def]]

# Level folder of each module, for the checks that a view is no older than
# the layout that wrote it
set level_of_module {wdec wdec_1200 wdec_stage wdec_stage_1200 wdec_scale wdec_scale_1200}

# The engine bus outputs leave the scale partition's registers, whose
# clock-to-output at FF holds the die pins without padding (flat timing of
# the first layout: +24.5 ps at FF on outputs that had no hold buffer), so
# no repair may pad the nets between the partition and the port buffers
set hold_partition_outputs 1
