# ============================================================================
# wdec_scale_1200.cfg.tcl  Scale partition of the 1.2 GHz grade
# ============================================================================

# The grade implements the scale module at 833 ps with the 1.1 GHz
# partition's settings. It takes the height and partial-sum pin heights of
# the grade's stage partition, and its width from the grade's synthesis.
source [file join $flow_dir wdec_scale.cfg.tcl]
set module       wdec_scale
set outline_from wdec_stage_1200
if {![info exists ::env(VIEWS_DIR)]} { set views_dir [file join $root_dir build pnr views_1200] }
