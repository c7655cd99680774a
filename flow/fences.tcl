# ============================================================================
# fences.tcl  Fence membership of the top's cells by data flow
# ============================================================================

# The register behind each partition's stall pin, through buffers and
# inverters
proc source_register {net} {
  for {set depth 0} {$depth < 20 && $net ne "NULL"} {incr depth} {
    set driver [$net getFirstOutput]
    if {$driver eq "NULL"} { return "" }
    set inst [$driver getInst]
    foreach iterm [$inst getITerms] {
      if {[$iterm isClocked]} { return $inst }
    }
    if {![regexp {^(BUF|INV|HB)} [[$inst getMaster] getName]]} { return "" }
    set net [[$inst findITerm A] getNet]
  }
  return ""
}

proc make_fence {name type lx ly ux uy members} {
  set fence [odb::dbRegion_create [ord::get_db_block] $name]
  $fence setRegionType $type
  odb::dbBox_create $fence [dbu $lx] [dbu $ly] [dbu $ux] [dbu $uy]
  set group [odb::dbGroup_create $fence $name]
  foreach inst $members { $group addInst $inst }
  puts [format "fence %-12s %-9s %5d cells in %.3f %.3f %.3f %.3f" $name $type [llength $members] $lx $ly $ux $uy]
}

# The logic between registers keeps no module name, so it joins a fence by
# its data flow. A gate goes with the one fence whose registers feed it,
# through other gates; a gate fed only by ports, partitions or unfenced
# registers goes with the one fence that it feeds. Fenced registers alone
# left the ingress's logic outside its fence, at its east edge, where
# 3,004 nets then crossed one vertical line.
proc is_register {inst} {
  foreach iterm [$inst getITerms] {
    if {[$iterm isClocked]} { return 1 }
  }
  return 0
}

proc is_gate {inst} {
  set master [$inst getMaster]
  if {[$master isBlock] || [$master getType] ne "CORE"} { return 0 }
  return [expr {![is_register $inst]}]
}

proc fences_before {inst} {
  global fan_in register_fence
  if {[dict exists $fan_in $inst]} { return [dict get $fan_in $inst] }
  set found {}
  foreach iterm [$inst getITerms] {
    if {![$iterm isInputSignal] || [$iterm getNet] eq "NULL"} continue
    set driver [[$iterm getNet] getFirstOutput]
    if {$driver eq "NULL"} continue
    set source [$driver getInst]
    if {[dict exists $register_fence $source]} {
      lappend found [dict get $register_fence $source]
    } elseif {[is_gate $source]} {
      lappend found {*}[fences_before $source]
    }
  }
  set found [lsort -unique $found]
  dict set fan_in $inst $found
  return $found
}

proc fences_after {inst} {
  global fan_out register_fence
  if {[dict exists $fan_out $inst]} { return [dict get $fan_out $inst] }
  set found {}
  foreach iterm [$inst getITerms] {
    if {![$iterm isOutputSignal] || [$iterm getNet] eq "NULL"} continue
    foreach load [[$iterm getNet] getITerms] {
      if {![$load isInputSignal]} continue
      set sink [$load getInst]
      if {[dict exists $register_fence $sink]} {
        lappend found [dict get $register_fence $sink]
      } elseif {[is_gate $sink]} {
        lappend found {*}[fences_after $sink]
      }
    }
  }
  set found [lsort -unique $found]
  dict set fan_out $inst $found
  return $found
}

# Fence of every register, gate and clock gate, from the fence of each
# register (a dict of instance to fence name)
proc fence_members {registers} {
  global fan_in fan_out register_fence
  set register_fence $registers
  set fan_in  {}
  set fan_out {}
  set members $register_fence
  foreach inst [[ord::get_db_block] getInsts] {
    if {![is_gate $inst]} continue
    set before [fences_before $inst]
    if {[llength $before] == 1} {
      dict set members $inst [lindex $before 0]
    } elseif {![llength $before]} {
      set after [fences_after $inst]
      if {[llength $after] == 1} { dict set members $inst [lindex $after 0] }
    }
  }

  # A clock gate goes with the one fence whose registers it clocks
  foreach inst [[ord::get_db_block] getInsts] {
    if {![string match ICG* [[$inst getMaster] getName]]} continue
    set found {}
    foreach iterm [$inst getITerms] {
      if {![$iterm isOutputSignal] || [$iterm getNet] eq "NULL"} continue
      foreach load [[$iterm getNet] getITerms] {
        set sink [$load getInst]
        if {$sink eq $inst} continue
        lappend found [expr {[dict exists $register_fence $sink] ? [dict get $register_fence $sink] : "none"}]
      }
    }
    set found [lsort -unique $found]
    if {[llength $found] == 1 && $found ne "none"} { dict set members $inst $found }
  }
  return $members
}
