# ============================================================================
# pdn.tcl  Partition power grid, M1 rails to M6 supply pins
# ============================================================================

source [file join [file dirname [file normalize [info script]]] setup.tcl]

load_stage 3_taps

set block [ord::get_db_block]

# ----------------------------------------------------------------------------
# Supply nets
# ----------------------------------------------------------------------------
add_global_connection -net VDD -inst_pattern {.*} -pin_pattern {^VDD$} -power
add_global_connection -net VSS -inst_pattern {.*} -pin_pattern {^VSS$} -ground
global_connect

set_voltage_domain -name CORE -power VDD -ground VSS

# ----------------------------------------------------------------------------
# Core grid
# ----------------------------------------------------------------------------
# M6 straps are the partition's supply pins, which the top level joins from
# M7. Sets of straps stand 10.8 um (40 rows) apart. A set blocks about 10 of
# the 225 M5 tracks and 13 of the 169 M6 tracks in each pitch, so read data
# keeps nearly all tracks over the macros.
define_pdn_grid -name core -voltage_domains CORE -pins M6

add_pdn_stripe -grid core -layer M1 -width 0.018 -followpins
add_pdn_stripe -grid core -layer M5 -width 0.120 -spacing 0.072 -pitch 10.8 -offset 5.4
add_pdn_stripe -grid core -layer M6 -width 0.288 -spacing 0.096 -pitch 10.8 -offset 5.4

add_pdn_connect -grid core -layers {M1 M5}
add_pdn_connect -grid core -layers {M5 M6}

# ----------------------------------------------------------------------------
# Macro grid
# ----------------------------------------------------------------------------
# Each SRAM gets two sets of M5 straps of its own across its M4 supply
# stripes, whatever the phase of the core straps, and the core's M6 straps
# cross them. They block about 20 of the 348 M5 tracks over a macro.
set macro_cells {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} { lappend macro_cells [[$inst getMaster] getName] }
}
set macro_cells [lsort -unique $macro_cells]
if {[llength $macro_cells] > 0} {
  define_pdn_grid -name macros -macro -cells $macro_cells -voltage_domains CORE \
    -halo [list $macro_keepout $macro_keepout $macro_keepout $macro_keepout]
  add_pdn_stripe -grid macros -layer M5 -width 0.120 -spacing 0.072 -pitch 8.0 -offset 3.0
  add_pdn_connect -grid macros -layers {M4 M5}
  add_pdn_connect -grid macros -layers {M5 M6}
}

set failed_vias [file join $build_dir reports pdn_failed_vias.rpt]
file delete $failed_vias
pdngen -failed_via_report $failed_vias
if {[file exists $failed_vias]} { error "the grid left vias out: see $failed_vias" }

# ----------------------------------------------------------------------------
# Grid checks
# ----------------------------------------------------------------------------
foreach net {VDD VSS} {
  check_power_grid -net $net -error_file [file join $build_dir reports pdn_$net.rpt]
}

save_stage 4_pdn
