# ============================================================================
# flat_timing.tcl  Flat timing across the top and its partitions
# ============================================================================

set misses 0

proc miss {check text} {
  incr ::misses
  puts [format "MISS  %-12s %s" $check $text]
}

proc pass {check text} {
  puts [format "ok    %-12s %s" $check $text]
}

# Anything that can't be read, and any section without a path, ends the run
# with exit code 2
if {[catch {

if {![info exists ::env(LEVEL)]} { set ::env(LEVEL) wdec }
source [file join [file dirname [file dirname [file normalize [info script]]]] flow setup.tcl]
if {$level_kind ne "top"} { error "flat timing starts from the top, not from $level" }

# FLAT_STAGE: "placed" (placement parasitics, ideal clocks) or "routed"
# (extracted parasitics of every level, propagated clocks). MODE: func or
# shift, whose constraints are read.
set flat_stage [env_or FLAT_STAGE placed]
set mode       [env_or MODE func]
if {$flat_stage ni {placed routed}} { error "FLAT_STAGE must be placed or routed, not $flat_stage" }
if {$mode ni {func shift}} { error "MODE must be func or shift, not $mode" }
set routed [expr {$flat_stage eq "routed"}]
set sdc_file [expr {$mode eq "func" ? $sdc_func : $sdc_shift}]
set flat_dir [env_or FLAT_DIR [file join $root_dir build flat $flat_stage.$mode.$corner]]
file mkdir $flat_dir

# ============================================================================
# Inputs
# ============================================================================
# Placed: each level's netlist and placement parasitics, as flow/views.tcl
# writes them. Routed: the top's final netlist and extracted parasitics, and
# the partitions' as flow/views.tcl copies them from their routed layouts.
if {$routed} {
  set inputs [list $module [file join $build_dir final.v] [file join $build_dir final.spef]]
  set source_database final.odb
} else {
  # A top whose placement views stand apart from its partitions' names
  # their folder in TOP_VIEWS_DIR
  set top_views [env_or TOP_VIEWS_DIR $views_dir]
  set inputs [list $module [file join $top_views $module.v] [file join $top_views $module.spef]]
  set source_database placed.odb
}
foreach partition $partitions {
  lappend inputs $partition [file join $views_dir $partition.v] [file join $views_dir $partition.spef]
}
foreach {name netlist_file spef_file} $inputs {
  # A grade's settings map each module to the level folder that built it
  set folder $name
  if {[info exists level_of_module] && [dict exists $level_of_module $name]} { set folder [dict get $level_of_module $name] }
  set source [file join [file dirname $build_dir] $folder $source_database]
  foreach file [list $netlist_file $spef_file] {
    if {![file exists $file] || [file size $file] == 0} { error "$name: $file is missing or empty" }
    if {[file exists $source] && [file mtime $source] > [file mtime $file] + 1} { error "$name: $file is older than $source" }
  }
}

# Cell and SRAM libraries only: the partitions are timed by their netlists
set macro_libs [lsearch -all -inline -not -glob $macro_libs [file join $views_dir *]]
read_timing_libraries

foreach {name netlist_file spef_file} $inputs {
  read_verilog $netlist_file
}
if {![link_design -hier $module]} { error "$level does not link" }

# Partition instances, each linked to its own netlist
set instances {}
foreach partition $partitions {
  foreach cell [get_cells -quiet -filter "ref_name == $partition" *] {
    if {![get_property $cell is_hierarchical]} { error "[get_full_name $cell] is a leaf, not the $partition netlist" }
    dict set instances [get_full_name $cell] $partition
  }
}
if {![dict size $instances]} { error "no partition instance in $level" }
puts "partitions: [dict size $instances] instances, [llength [get_cells -hierarchical *]] cells in all"

# ============================================================================
# Parasitics
# ============================================================================
# Nets that cross a partition edge take the top's wire and each side's own.
# Several partition ports tied to one constant net are summed, which the
# reader reports as it goes.
set spef_of [dict create $module [lindex $inputs 2]]
foreach {name netlist_file spef_file} [lrange $inputs 3 end] { dict set spef_of $name $spef_file }
tee -variable spef_text [list read_spef [dict get $spef_of $module]]
dict for {instance partition} $instances {
  tee -variable text [list read_spef -path $instance [dict get $spef_of $partition]]
  append spef_text $text
}
set summed 0
set self_coupled 0
foreach line [split $spef_text \n] {
  if {[string match *STA-3280* $line]} { incr summed; continue }
  # A coupling capacitor between two nodes of one net, counted at both ends
  if {[string match *STA-3493* $line]} { incr self_coupled; continue }
  if {[regexp {^(Error|\[ERROR|\[WARNING)} $line]} { error "parasitics: $line" }
}

# A driver without parasitics may only drive nothing, or a constant
proc constant_driver {pin} {
  for {set depth 0} {$depth < 10} {incr depth} {
    set reference [get_property [get_cells -of_objects $pin] ref_name]
    if {[string match TIE* $reference]} { return 1 }
    if {![regexp {^(BUF|INV|HB)} $reference]} { return 0 }
    set net [get_nets -quiet -of_objects [get_pins -of_objects [get_cells -of_objects $pin] -filter "direction == input"]]
    if {$net eq ""} { return 0 }
    set pin [get_pins -quiet -of_objects $net -filter "direction == output"]
    if {[llength $pin] != 1} { return 0 }
  }
  return 0
}

tee -variable annotation -quiet {report_parasitic_annotation -report_unannotated}
if {![regexp {Found ([0-9]+) unannotated drivers} $annotation -> unannotated]} {
  error "parasitics: no annotation report"
}
set listing [lindex [regexp -inline {unannotated drivers\.\n(.*?)Found [0-9]+ partially} $annotation] 1]
set idle 0
set constant 0
foreach name [split [string trim $listing] \n] {
  set name [string trim $name]
  if {$name eq ""} continue
  set object [get_pins -quiet $name]
  if {$object eq ""} { set object [get_ports -quiet $name] }
  if {$object eq ""} { error "parasitics: unannotated driver $name is not in the design" }
  set net [get_nets -quiet -of_objects $object]
  set loads 0
  if {$net ne ""} {
    incr loads [llength [get_pins -quiet -of_objects $net -filter "direction == input"]]
    incr loads [llength [get_ports -quiet -of_objects $net -filter "direction == output"]]
  }
  if {$loads == 0} {
    incr idle
  } elseif {[get_ports -quiet $name] eq "" && [constant_driver $object]} {
    incr constant
  } else {
    error "parasitics: $name drives $loads pins without parasitics"
  }
}
if {![regexp {Found ([0-9]+) partially unannotated} $annotation -> partial] || $partial > 0} {
  error "parasitics: partly annotated drivers"
}
pass parasitics "every loaded net annotated ($idle drivers without loads, $constant constant, $summed summed port nets, $self_coupled files with a net's own coupling)"

# ============================================================================
# Constraints
# ============================================================================
# The top's constraints of the mode: ideal clocks at placement, propagated
# clocks through every level's tree once routed
set ::clock_tree_built $routed
tee -variable sdc_text -quiet [list read_sdc $sdc_file]
foreach line [split $sdc_text \n] {
  if {[regexp -nocase {not found|does nothing|matches nothing|no objects|^Error} $line]} {
    error "constraints $sdc_file: $line"
  }
}

# ============================================================================
# Sections
# ============================================================================
# Each partition input or output that meets the top is a section, named by
# where its worst path starts. Every section must hold at least one path.
proc owner {pin} {
  set cell [get_full_name [get_cells -of_objects $pin]]
  foreach instance [dict keys $::instances] {
    if {[string match "$instance/*" $cell]} { return $instance }
  }
  return $::module
}

set sections {}
dict for {instance partition} $instances {
  foreach {ports direction title} {
    sum_in                  input  "partial sum"
    sum_valid               input  "sum valid"
    {code code_valid}       input  "codes"
    {wr_data wr_addr wr_en} input  "writes"
    scale                   input  "scale"
    stall                   input  "stall"
    stall_req               output "stall request"
    me_ready                input  "engine ready"
    {me_data me_valid}      output "engine bus"
    sum_out                 output "partial sum"
    scan_in                 input  "scan"
  } {
    set patterns {}
    foreach port $ports { lappend patterns $instance/$port $instance/$port\[*\] }
    set pins [get_pins -quiet -filter "direction == $direction" $patterns]
    if {![llength $pins]} continue
    # stage 0's partial sum is a constant
    set driver [lindex [get_fanin -to [lindex $pins 0] -levels 1 -pin_levels 1] 0]
    if {[lindex $ports 0] eq "sum_in" && $driver ne "" && [constant_driver $driver]} continue
    # A partial sum that runs straight into the next partition is that
    # partition's input section; one that meets the top's registers, as the
    # folded top's turn does, is a section of its own
    if {$ports eq "sum_out"} {
      set loads [get_pins -quiet -of_objects [get_nets -quiet -of_objects [lindex $pins 0]] -filter "direction == input"]
      if {![llength $loads]} continue
      set load_cell [get_full_name [get_cells -of_objects [lindex $loads 0]]]
      if {[dict exists $instances $load_cell] || [owner [lindex $loads 0]] ne $module} continue
    }
    lappend sections [list $title $instance $pins]
  }
}

proc worst {pins type} {
  set paths [find_timing_paths -through $pins -path_delay $type -group_path_count 1 -sort_by_slack]
  if {![llength $paths]} { return "" }
  return [lindex $paths 0]
}

set report [open [file join $flat_dir flat_timing.rpt] w]
if {$routed} {
  puts $report "Flat timing of $level, mode $mode, at the $corner corner ([dict get $corner_tags $corner]), extracted parasitics, propagated clocks"
} else {
  puts $report "Flat timing of $level, mode $mode, at the $corner corner ([dict get $corner_tags $corner]), placement parasitics, ideal clocks"
}
puts $report ""
set summary_format "%-44s %9s %9s  %s"
puts $report [format $summary_format section "setup ps" "hold ps" "worst setup path"]

set details {}
foreach section $sections {
  lassign $section port_title instance pins
  set setup [worst $pins max]
  set hold  [worst $pins min]
  if {$setup eq "" || $hold eq ""} { error "section '$port_title' of $instance has no path" }
  set start [owner [get_property $setup startpoint]]
  set end   [owner [get_property $setup endpoint]]
  set title "$port_title $start -> $end"
  set setup_slack [get_property $setup slack]
  set hold_slack  [get_property $hold slack]
  set text [format "%s -> %s" [get_full_name [get_property $setup startpoint]] [get_full_name [get_property $setup endpoint]]]
  puts $report [format $summary_format $title [format %.1f $setup_slack] [format %.1f $hold_slack] $text]
  lappend details $title $pins
  if {$setup_slack < 0 || $hold_slack < 0} {
    miss boundary [format "%s: setup %.1f ps, hold %.1f ps" $title $setup_slack $hold_slack]
  } else {
    pass boundary [format "%s: setup %.1f ps, hold %.1f ps" $title $setup_slack $hold_slack]
  }
}

# ============================================================================
# Insertion delay across the hierarchy
# ============================================================================
# Routed, in mode func at the slow corner: the late rising arrival of clk,
# derates included, at every register and SRAM clock pin of every level,
# against the specification's 595 ps. Clock gates are part of the tree.
set insertion_limit 595.0
set insertion_lines {}
if {$routed && $mode eq "func" && $corner eq "slow"} {
  set pins [all_registers -rise_clock [get_clocks clk] -clock_pins]
  foreach cell [get_cells -hierarchical -quiet -filter "ref_name == fakeram_256x128"] {
    foreach pin [get_pins -quiet -of_objects $cell -filter "direction == input"] {
      if {[get_property $pin is_register_clock]} { lappend pins $pin }
    }
  }
  set by_owner {}
  set worst 0.0
  set worst_pin ""
  set count 0
  foreach pin $pins {
    set cell [get_cells -of_objects $pin]
    if {[string match ICG* [get_property $cell ref_name]]} continue
    tee -variable text -quiet [list report_arrival -digits 3 $pin]
    if {![regexp {\(clk \^\) r ([-0-9.]+):([-0-9.]+)} $text -> early late]} {
      error "insertion: no rising clk arrival at [get_full_name $pin]"
    }
    incr count
    set owner [owner $pin]
    if {![dict exists $by_owner $owner]} { dict set by_owner $owner [list inf -inf 0.0 0] }
    lassign [dict get $by_owner $owner] low high sum n
    dict set by_owner $owner [list [expr {min($low, $late)}] [expr {max($high, $late)}] [expr {$sum + $late}] [expr {$n + 1}]]
    if {$late > $worst} { set worst $late; set worst_pin [get_full_name $pin] }
  }
  if {$count == 0} { error "insertion: clk reaches no register" }
  lappend insertion_lines [format "%-12s %7s %10s %10s %10s" level pins "min (ps)" "max (ps)" "mean (ps)"]
  dict for {owner values} $by_owner {
    lassign $values low high sum n
    lappend insertion_lines [format "%-12s %7d %10.1f %10.1f %10.1f" $owner $n $low $high [expr {$sum / $n}]]
  }
  lappend insertion_lines [format "largest: %.1f ps at %s (limit %.0f ps)" $worst $worst_pin $insertion_limit]
  if {$worst > $insertion_limit} {
    miss insertion [format "%.1f ps at %s, over %.0f ps" $worst $worst_pin $insertion_limit]
  } else {
    pass insertion [format "largest %.1f ps over %d clock pins, limit %.0f ps" $worst $count $insertion_limit]
  }
}

# ============================================================================
# Port registers and clock slew
# ============================================================================
# Routed, in mode func at each corner: the late clock arrival of every
# register of every level that an input port reaches or that reaches an
# output port, with no register between, against the mean late arrival of
# all registers of clk, within the specification's 30 ps (PORT_SKEW_LIMIT
# overrides it). Also the largest slew at a register clock pin, which no
# constraint limits, as a figure.
set port_skew_limit [env_or PORT_SKEW_LIMIT 30.0]
set port_lines {}
if {$routed && $mode eq "func"} {
  proc late_rise {pin} {
    tee -variable text -quiet [list report_arrival -digits 3 $pin]
    if {![regexp {\(clk \^\) r ([-0-9.]+):([-0-9.]+)} $text -> early late]} { return "" }
    return $late
  }
  set all_lates {}
  set clock_pins [all_registers -rise_clock [get_clocks clk] -clock_pins]
  foreach pin $clock_pins {
    set late [late_rise $pin]
    if {$late ne ""} { lappend all_lates $late }
  }
  if {![llength $all_lates]} { error "port skew: clk reaches no register" }
  set mean [expr {[tcl::mathop::+ {*}$all_lates] / double([llength $all_lates])}]

  # Data ports only: the clock ports would reach every register
  set clock_ports {}
  foreach clock [all_clocks] {
    foreach source [get_property $clock sources] { dict set clock_ports [get_full_name $source] 1 }
  }
  set data_inputs [lmap port [all_inputs] {expr {[dict exists $clock_ports [get_full_name $port]] ? [continue] : $port}}]
  set port_registers {}
  foreach pin [get_fanout -from $data_inputs -endpoints_only] {
    set cell [get_cells -of_objects $pin]
    foreach clock_pin [get_pins -quiet -of_objects $cell -filter "is_register_clock"] { dict set port_registers [get_full_name $clock_pin] $clock_pin }
  }
  foreach pin [get_fanin -to [all_outputs] -startpoints_only] {
    if {[get_property $pin is_register_clock]} { dict set port_registers [get_full_name $pin] $pin }
  }
  set worst_gap 0.0
  set worst_pin ""
  set counted 0
  dict for {name pin} $port_registers {
    set late [late_rise $pin]
    if {$late eq ""} continue
    incr counted
    set gap [expr {abs($late - $mean)}]
    if {$gap > $worst_gap} { set worst_gap $gap; set worst_pin $name }
  }
  if {!$counted} { error "port skew: no register on a port path has a clk arrival" }
  set worst_slew 0.0
  foreach pin $clock_pins {
    set slew [get_property $pin slew_max_rise]
    if {[string is double -strict $slew] && $slew > $worst_slew} { set worst_slew $slew }
  }
  lappend port_lines [format "mean late arrival of %d clk registers: %.1f ps" [llength $all_lates] $mean]
  lappend port_lines [format "registers on port paths: %d, largest distance from the mean %.1f ps at %s (limit %.1f ps)" $counted $worst_gap $worst_pin $port_skew_limit]
  lappend port_lines [format "largest slew at a register clock pin: %.1f ps (no constraint limits it)" $worst_slew]
  if {$worst_gap > $port_skew_limit} {
    miss port_skew [format "%.1f ps from the mean at %s, over %.1f ps" $worst_gap $worst_pin $port_skew_limit]
  } else {
    pass port_skew [format "%d port registers within %.1f ps of the mean, limit %.1f ps; clock pin slew at most %.1f ps" $counted $worst_gap $port_skew_limit $worst_slew]
  }
}

# ============================================================================
# Totals
# ============================================================================
set totals [list \
  "setup WNS (ps)" [worst_slack -max] \
  "setup TNS (ps)" [total_negative_slack -max] \
  "hold WNS (ps)"  [worst_slack -min] \
  "hold TNS (ps)"  [total_negative_slack -min]]
if {[llength $port_lines]} {
  puts $report ""
  puts $report "Port registers and clock slew, late arrivals with derates"
  puts $report [join $port_lines \n]
}
if {[llength $insertion_lines]} {
  puts $report ""
  puts $report "Insertion delay of clk at SS across the hierarchy, late arrivals with derates"
  puts $report [join $insertion_lines \n]
}
puts $report ""
foreach {label value} $totals {
  if {![string is double -strict $value]} { error "no figure for $label" }
  puts $report [format "%-44s %9.1f" $label $value]
}
lassign $totals - setup_wns - setup_tns - hold_wns - hold_tns
if {$setup_wns < 0} { miss setup [format "WNS %.1f ps, TNS %.1f ps" $setup_wns $setup_tns] } else { pass setup [format "WNS %.1f ps" $setup_wns] }
if {$hold_wns < 0}  { miss hold  [format "WNS %.1f ps, TNS %.1f ps" $hold_wns $hold_tns] }   else { pass hold  [format "WNS %.1f ps" $hold_wns] }

# ============================================================================
# Worst paths
# ============================================================================
close $report
foreach {title pins} $details {
  set report [open [file join $flat_dir flat_timing.rpt] a]
  puts $report "\n[string repeat = 78]\n$title\n[string repeat = 78]"
  close $report
  report_checks -through $pins -path_delay max -fields {cap slew fanout} >> [file join $flat_dir flat_timing.rpt]
  report_checks -through $pins -path_delay min -fields {cap slew fanout} >> [file join $flat_dir flat_timing.rpt]
}
set report [open [file join $flat_dir flat_timing.rpt] a]
puts $report "\n[string repeat = 78]\nWorst paths overall\n[string repeat = 78]"
close $report
report_checks -path_delay max -group_path_count 3 -fields {cap slew fanout} >> [file join $flat_dir flat_timing.rpt]
report_checks -path_delay min -group_path_count 3 -fields {cap slew fanout} >> [file join $flat_dir flat_timing.rpt]

} error]} {
  puts "MISS  unreadable   $error"
  exit 2
}

puts "report: [file join $flat_dir flat_timing.rpt]"
if {$misses} {
  puts "flat timing of $level at $corner: $misses misses"
  exit 1
}
puts "flat timing of $level at $corner: all sections met"
