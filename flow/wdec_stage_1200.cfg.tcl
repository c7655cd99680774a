# ============================================================================
# wdec_stage_1200.cfg.tcl  Stage partition of the 1.2 GHz grade
# ============================================================================

# The grade implements the stage module at 833 ps with the 1.1 GHz
# partition's settings: the outline is sized again from the grade's own
# synthesis, at the same utilization and with the same allowances. Its
# views stand in the grade's folder.
source [file join $flow_dir wdec_stage.cfg.tcl]
set module wdec_stage
if {![info exists ::env(VIEWS_DIR)]} { set views_dir [file join $root_dir build pnr views_1200] }
