# ============================================================================
# top_ir.tcl  Static IR drop of the routed top, fed at its bumps
# ============================================================================

# Environment: LIMIT (percent of the supply), POWER (the top's sign-off report,
# report.json, for the partitions' powers and the instance powers file) and
# optionally DESIGN (.odb, default the top's final database). Each rail is
# fed at the bump points of signoff/wdec.bumps.toml, each a square of the
# M9 strap's width, and every instance draws the power of the sign-off's
# workload run: the top's cells from its power/instances.tsv, each partition
# its own whole run's figure. Layer and cut resistances are the extraction
# values that the sign-off uses for ASAP7. Exit 1 above the limit, 2 on any
# fault.

set rails {VDD VSS}
set supply 0.7

proc fail {text} {
  puts "MISS  $text"
  exit 2
}

if {[catch {
  source [file join [file dirname [file dirname [file normalize [info script]]]] flow setup.tcl]
  if {$level_kind ne "top"} { error "the drop is measured at the top, not at $level" }
  set limit  [required_env LIMIT]
  set report [required_env POWER]
  set design [env_or DESIGN [stage_file final odb]]
  if {![string is double -strict $limit] || $limit <= 0} { error "LIMIT must be a positive percentage, not '$limit'" }
  foreach file [list $design $report [file join $root_dir signoff wdec.bumps.toml]] {
    if {![file exists $file]} { error "$file is missing" }
  }

  # A figure of a sign-off report
  proc report_figure {file name} {
    set channel [open $file]
    set text [read $channel]
    close $channel
    if {![regexp "\"$name\": (\[-0-9.eE+\]+)" $text -> value]} { error "$file gives no $name" }
    return $value
  }

  # Powers: the sign-off's instance table and the partitions' own runs
  set table [file join [file dirname $report] power instances.tsv]
  if {![file exists $table]} { error "$table is missing" }
  set powers {}
  set channel [open $table]
  set header [split [gets $channel] \t]
  set name_column  [lsearch -exact $header instance]
  set power_column [lsearch -regexp $header {^total}]
  if {$name_column < 0 || $power_column < 0} { error "$table has no instance or total column: $header" }
  while {[gets $channel line] >= 0} {
    set fields [split $line \t]
    dict set powers [lindex $fields $name_column] [lindex $fields $power_column]
  }
  close $channel
  if {![dict size $powers]} { error "$table lists no instance" }

  # Feed points from the committed list
  set channel [open [file join $root_dir signoff wdec.bumps.toml]]
  set text [read $channel]
  close $channel
  set sources {}
  foreach rail $rails {
    if {![regexp "sources\\.$rail = \\\[(.*?)\\n\\\]" $text -> body]} { error "no sources for $rail in signoff/wdec.bumps.toml" }
    set points [regexp -all -inline {\["M9", ([0-9.]+), ([0-9.]+)\]} $body]
    if {![llength $points]} { error "no M9 points for $rail" }
    dict set sources $rail [lmap {all x y} $points {list $x $y}]
  }

  read_db $design
  set corner typical
  read_timing_libraries
  set tech [ord::get_db_tech]
  foreach {layer ohms} {M1 1.268 M2 0.832 M3 0.654 M4 0.487 M5 0.463 M6 0.38 M7 0.401 M8 0.401 M9 0.401
                        V1 17.2 V2 17.2 V3 17.2 V4 11.8 V5 11.8 V6 8.2 V7 8.2 V8 6.3} {
    set found [$tech findLayer $layer]
    if {$found eq "NULL"} { error "the technology has no layer $layer" }
    $found setResistance $ohms
  }
  set_pdnsim_net_voltage -net VDD -voltage $supply
  set_pdnsim_net_voltage -net VSS -voltage 0

  set block [ord::get_db_block]
  set set_count 0
  foreach inst [$block getInsts] {
    set name [$inst getName]
    if {[[$inst getMaster] isBlock]} {
      set partition_report [file join $root_dir build signoff full_[[$inst getMaster] getName] report.json]
      if {![file exists $partition_report]} { error "$partition_report is missing" }
      set mw [report_figure $partition_report power_mw]
      set_pdnsim_inst_power -inst $name -power [expr {$mw / 1000.0}]
      incr set_count
    } elseif {[dict exists $powers $name]} {
      set_pdnsim_inst_power -inst $name -power [dict get $powers $name]
      incr set_count
    }
  }
  puts "instances with a power: $set_count"

  set worst 0.0
  foreach rail $rails {
    set file [file join $build_dir reports ir_$rail.sources]
    set channel [open $file w]
    foreach point [dict get $sources $rail] { puts $channel "[lindex $point 0], [lindex $point 1], 1.6, [expr {$rail eq "VDD" ? $supply : 0}]" }
    close $channel
    tee -variable out [list analyze_power_grid -net $rail -vsrc $file -voltage_file [file join $build_dir reports ir_$rail.csv]]
    if {![regexp {Worstcase IR drop: ([0-9.eE+-]+) V} $out -> drop]} { error "no worst drop in the report of $rail" }
    set percent [expr {100.0 * $drop / $supply}]
    puts [format "%s: worst drop %.2f mV, %.2f%% of %.2f V" $rail [expr {$drop * 1000}] $percent $supply]
    set worst [expr {max($worst, $percent)}]
  }
} error]} {
  fail "unreadable: $error"
}

if {$worst > $limit} {
  puts [format "MISS  IR drop %.2f%% is over %.2f%%" $worst $limit]
  exit 1
}
puts [format "ok    IR drop %.2f%% within %.2f%%" $worst $limit]
