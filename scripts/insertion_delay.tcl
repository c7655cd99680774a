# ============================================================================
# insertion_delay.tcl  Clock insertion delay of a routed level at SS
# ============================================================================

# Environment: LEVEL, LIMIT (ps), and optionally DESIGN (.odb) and SPEF,
# which default to the level's final files. The delay is the late rising
# arrival, derates included, from the clock port to every register and
# macro clock pin, timed with the extracted parasitics at the slow corner
# alone. Exit 1 above the limit or on any fault.

if {[catch {
  source [file join [file dirname [file dirname [file normalize [info script]]]] flow setup.tcl]
  source [file join $flow_dir corners.tcl]

  set limit  [required_env LIMIT]
  set design [env_or DESIGN [stage_file final odb]]
  set spef   [env_or SPEF   [stage_file final spef]]
  if {![string is double -strict $limit] || $limit <= 0} { error "LIMIT must be a positive number of ps, not '$limit'" }
  foreach file [list $design $spef] {
    if {![file exists $file]} { error "$file is missing" }
  }
  if {$corner ne "slow"} { error "insertion delay is measured at the slow corner, not $corner" }

  # ==========================================================================
  # Design and parasitics
  # ==========================================================================
  read_db $design
  define_corners slow
  foreach lib [corner_libraries] { read_liberty -corner slow $lib }
  read_spef -corner slow $spef
  read_func_constraints 1

  # Every driver with loads must have extracted wires. Unused outputs, such
  # as an adder's inverted carry, have no net and are passed by.
  tee -variable annotation -quiet {report_parasitic_annotation -report_unannotated}
  if {![regexp {Found (\d+) unannotated drivers} $annotation -> listed]} {
    error "the parasitic annotation report could not be read:\n$annotation"
  }
  set unannotated {}
  foreach line [lrange [split $annotation \n] 1 end] {
    set name [string trim $line]
    if {$name eq "" || [string match Found* $name]} continue
    set net [get_nets -quiet -of_objects [get_pins $name]]
    if {![llength $net]} continue
    set loads [get_pins -quiet -of_objects $net -filter "direction == input"]
    set ports [get_ports -quiet -of_objects $net]
    if {[llength $loads] || [llength $ports]} { lappend unannotated $name }
  }
  if {[llength $unannotated]} {
    error "[llength $unannotated] loaded drivers have no parasitics from $spef, such as [lrange $unannotated 0 4]"
  }

  # ==========================================================================
  # Measurement
  # ==========================================================================
  set arrivals [clock_pin_arrivals slow]
  set ranked {}
  dict for {pin values} $arrivals { lappend ranked [list [lindex $values 2] $pin [lindex $values 0]] }
  set ranked [lsort -real -decreasing -index 0 $ranked]
  set latest [lindex $ranked 0 0]

  set lines {}
  lappend lines "Insertion delay of $level at SS, from the clock port, late arrivals with derates"
  lappend lines "design $design"
  lappend lines "parasitics $spef"
  lappend lines {*}[insertion_summary $arrivals]
  lappend lines ""
  lappend lines "Latest pins"
  foreach entry [lrange $ranked 0 9] {
    lassign $entry late pin kind
    lappend lines [format "%10.1f  %-9s %s" $late $kind $pin]
  }
  lappend lines ""
  lappend lines [format "largest %.1f ps, limit %.1f ps" $latest $limit]
  puts [join $lines \n]

  if {$latest > $limit} {
    puts [format "FAIL: insertion delay %.1f ps is over the limit of %.1f ps" $latest $limit]
    exit 1
  }
  puts "PASS"
} message]} {
  puts "FAIL: $message"
  exit 1
}
exit 0
