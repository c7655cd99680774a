# ============================================================================
# interface_slack.tcl  Worst slack at each interface of the routed top
# ============================================================================

source [file join [file dirname [file dirname [file normalize [info script]]]] flow setup.tcl]
source [file join $flow_dir corners.tcl]

set mode   [env_or MODE func]
set report [required_env REPORT]
set sdc    [dict get [list func $sdc_func shift $sdc_shift] $mode]
foreach file [list [file join $build_dir final.odb] [file join $build_dir final.spef] $sdc] {
  if {![file exists $file]} { error "$file is missing" }
}

# One corner a session, as the sign-off times them
set repair_corners [list $corner]
load_corner_stage final
read_spef [file join $build_dir final.spef]
set ::clock_tree_built 1
read_sdc $sdc

set interfaces {
  ingress_inputs   {in_valid in_first in_data[*]}
  ingress_ready    {in_ready}
  engine_ready     {me_ready}
  engine_outputs   {me_valid me_data[*]}
  register_inputs  {reg_req reg_we reg_addr[*] reg_wdata[*]}
  register_outputs {reg_ack reg_rdata[*]}
  scan_inputs      {scan_in[*]}
  scan_outputs     {scan_out[*]}
}

set out [open $report w]
puts $out [format "%-18s %10s %10s   (%s, %s, %s)" interface "setup ps" "hold ps" $build_dir $mode $corner]
foreach {name patterns} $interfaces {
  set row [list $name]
  foreach type {max min} {
    set path [lindex [find_timing_paths -through [get_ports $patterns] -path_delay $type -sort_by_slack] 0]
    # func holds the scan outputs' setup false (constraints/wdec.func.sdc)
    if {$path eq ""} {
      lappend row "no path"
    } else {
      lappend row [format %.1f [get_property $path slack]]
    }
  }
  puts $out [format "%-18s %10s %10s" {*}$row]
}
close $out
puts [exec cat $report]
