# Third ECO round on the routed result of the second: threshold voltages only
# The second round's misses are few and small (setup -19.4 ps at 8 endpoints, hold -8.1 ps at 1 to 3
# endpoints on the whole sign-off run of aed695b), and each new cell or resized cell costs a route
# whose wires move the clock and the paths that it was meant to mend. The three flavours of a cell
# share one drawing, so a swap leaves every wire, pin and marker as it is, and the timing read here
# on the second round's extracted wires is the timing of the result.
#
# Round 3 (ECO_ROUND unset or 3) reads 8_eco2 with the SPEF that extract.tcl writes under ECO_ROUND=3
# and writes 8_eco3; round 5 (ECO_ROUND=5) does the same on the fourth round's routed result 8_eco4,
# with the SPEF that extract.tcl writes under ECO_ROUND=5, and writes 8_eco5; round 7 (ECO_ROUND=7)
# reads the sixth round's routed result 8_eco6 and writes 8_eco7. Setup is read
# at SS, hold at SS, TT and FF, in both modes at once: the scan enable is left free, as in eco.tcl.
source [file join [file dirname [info script]] open.tcl]

set eco_round [expr {[info exists ::env(ECO_ROUND)] ? $::env(ECO_ROUND) : 3}]
if {$eco_round ni {3 5 7}} {
  error "ECO_ROUND must be 3, 5 or 7, not $eco_round"
}
set eco_source [dict get {3 8_eco2 5 8_eco4 7 8_eco6} $eco_round]
set eco_stage [dict get {3 8_eco3 5 8_eco5 7 8_eco7} $eco_round]
read_stage $eco_source {slow fast typical}
set block [ord::get_db_block]
set build $::env(DESIGN_BUILD)
set reports $build/reports
file mkdir $reports

set ::clock_tree_built 1
read_sdc constraints/func.sdc
unset_case_analysis [get_ports scan_en]
set_false_path -from [get_ports scan_en]
set_propagated_clock [all_clocks]

foreach {cut ohms} {V1 17.2 V2 17.2 V3 17.2 V4 11.8 V5 11.8 V6 8.2 V7 8.2 V8 6.3} {
  [[ord::get_db_tech] findLayer $cut] setResistance $ohms
}
foreach corner {slow fast typical} {
  read_spef -corner $corner $build/objects/$eco_source.spef
}

# Targets: setup slack of 5 ps at SS and hold slack of 3 ps at every corner, against the extraction's
# small differences from sign-off's. A swap that takes its own cell's paths below the other kind's
# floor is undone: 5 ps of hold after a setup swap, 10 ps of setup after a hold swap.
set setup_target 5.0
set hold_target 3.0
set hold_floor 5.0
set setup_floor 10.0

# Worst slacks from the paths themselves: after replace_cell and slack queries on pins, the running
# worst slack (sta::worst_slack) read -663 ps on a trial where every path kept over +100 ps.
proc report_slack {label} {
  foreach scene {slow fast typical} {
    set figures {}
    foreach kind {max min} {
      set worst 1e9
      foreach path_end [find_timing_paths -path_delay $kind -scenes $scene -group_path_count 1 \
          -endpoint_path_count 1] {
        set worst [expr {min($worst, [get_property $path_end slack])}]
      }
      set failing [llength [find_timing_paths -path_delay $kind -scenes $scene -group_path_count 10000 \
        -endpoint_path_count 1 -slack_max 0.0]]
      lappend figures $worst $failing
    }
    puts [format "%s %s: setup WNS %.1f ps at %d endpoints, hold WNS %.1f ps at %d endpoints" $label $scene \
      {*}$figures]
  }
}

proc drawing {inst} {
  regsub {_ASAP7_75t_(L|R|SL)$} [[$inst getMaster] getName] {} base
  return [list $base [$inst getLocation] [$inst getOrient]]
}
set before {}
foreach inst [$block getInsts] {
  dict set before [$inst getName] [drawing $inst]
}

proc min_slack {sta_inst kind} {
  set slack 1e9
  foreach pin [get_pins -of_objects $sta_inst -filter "direction==output"] {
    set slack [expr {min($slack, [get_property $pin slack_$kind])}]
  }
  return $slack
}

proc flavour {sta_inst} {
  if {[regexp {^(.*)_ASAP7_75t_(L|R|SL)$} [get_property $sta_inst ref_name] -> base vt]} {
    return [list $base $vt]
  }
  return {}
}

proc is_clock_cell {sta_inst} {
  set output [[sta::sta_to_db_inst $sta_inst] getFirstOutput]
  expr {$output eq "NULL" || [$output getNet] eq "NULL" || [[$output getNet] getSigType] eq "CLOCK"}
}

# Swap a cell to the flavour given; returns the flavour that it had, or nothing where the kit has
# no such flavour of the cell
proc swap {sta_inst vt} {
  lassign [flavour $sta_inst] base old
  set lib_cell [get_lib_cells -quiet */${base}_ASAP7_75t_$vt]
  if {![llength $lib_cell]} {
    return {}
  }
  replace_cell $sta_inst [lindex $lib_cell 0]
  return $old
}

report_check_types -max_slew -max_capacitance -violators -digits 1 > $reports/${eco_stage}_electrical_start.rpt
report_checks -path_delay max -scenes slow -format full_clock_expanded -fields {slew cap} -digits 1 \
  > $reports/${eco_stage}_setup_start.rpt
report_checks -path_delay min -group_path_count 3 -format full_clock_expanded -fields {slew cap} -digits 1 \
  > $reports/${eco_stage}_hold_start.rpt
report_slack "start"

# Data cells, in two passes: before the clock buffers' swaps and again after them, since delaying a
# leaf moves the worst paths to those that it launches. A first run with one pass left the worst
# setup path at sign-off starting at an LVT register on a leaf that its clock swaps had delayed.
set swapped {}
proc data_swaps {} {
  uplevel #0 {
    # Setup: every LVT or RVT cell on the worst path to each endpoint under the target goes to SLVT,
    # unless that leaves its own paths under the hold floor. Registers count as well; clock cells do not.
    set undone 0
    set setup_swaps 0
    for {set round 1} {$round <= 4} {incr round} {
      set candidates {}
      foreach path_end [find_timing_paths -path_delay max -group_path_count 2000 -endpoint_path_count 1 \
          -slack_max $setup_target -sort_by_slack] {
        foreach pin [[$path_end path] pins] {
          set sta_inst [lindex [get_cells -of_objects $pin] 0]
          if {[lindex [flavour $sta_inst] 1] ni {L R} || [is_clock_cell $sta_inst]} continue
          dict set candidates [get_full_name $sta_inst] $sta_inst
        }
      }
      set count 0
      dict for {name sta_inst} $candidates {
        set old [swap $sta_inst SL]
        if {$old eq ""} continue
        if {[min_slack $sta_inst min] < $hold_floor} {
          swap $sta_inst $old
          incr undone
          continue
        }
        set first [expr {[dict exists $swapped $name] ? [lindex [dict get $swapped $name] 0] : $old}]
        dict set swapped $name [list $first SL]
        incr count
      }
      incr setup_swaps $count
      report_slack "pass $pass, setup round $round, $count cells to SLVT"
      if {$count == 0} break
    }
    puts "ECO: pass $pass, $setup_swaps cells to SLVT for setup, $undone swaps undone for hold"

    # Hold: on the worst path to each endpoint under the target, the first SLVT or LVT cell whose own
    # paths keep 20 ps of setup goes to RVT (or an SLVT cell with 10 ps to LVT), one cell a path in each
    # round, unless that leaves its paths under the setup floor.
    set hold_swaps 0
    set undone 0
    for {set round 1} {$round <= 6} {incr round} {
      set paths {}
      foreach path_end [find_timing_paths -path_delay min -group_path_count 2000 -endpoint_path_count 1 \
          -slack_max $hold_target -sort_by_slack] {
        set cells {}
        foreach pin [[$path_end path] pins] {
          if {[get_property $pin direction] ne "output"} continue
          set sta_inst [lindex [get_cells -of_objects $pin] 0]
          if {[lindex [flavour $sta_inst] 1] ni {L SL} || [is_clock_cell $sta_inst]} continue
          lappend cells $sta_inst
        }
        lappend paths $cells
      }
      set count 0
      foreach cells $paths {
        foreach sta_inst $cells {
          set vt [lindex [flavour $sta_inst] 1]
          if {$vt ni {L SL}} continue
          set setup [min_slack $sta_inst max]
          if {$setup >= 20.0} {
            set target R
          } elseif {$vt eq "SL" && $setup >= 10.0} {
            set target L
          } else {
            continue
          }
          set old [swap $sta_inst $target]
          if {$old eq ""} continue
          if {[min_slack $sta_inst max] < $setup_floor} {
            swap $sta_inst $old
            incr undone
            continue
          }
          set name [get_full_name $sta_inst]
          set first [expr {[dict exists $swapped $name] ? [lindex [dict get $swapped $name] 0] : $old}]
          dict set swapped $name [list $first $target]
          incr count
          break
        }
      }
      incr hold_swaps $count
      report_slack "pass $pass, hold round $round, $count cells"
      if {$count == 0} break
    }
    puts "ECO: pass $pass, $hold_swaps swaps for hold, $undone undone for setup"
  }
}
set pass 1
data_swaps


# Clock buffers to LVT
# Where a setup path still fails, an SLVT buffer (the whole tree's flavour) on its capture clock goes
# to LVT, the plan's flavour for the tree, which delays the registers below it by a few picoseconds;
# where a hold path still fails, one on its launch clock does. That is useful skew without a new cell
# or wire. Candidates are the register's leaf buffer and the two buffers above it. A swap stands only
# if it gains setup TNS at SS or hold TNS, loses neither setup WNS at SS nor hold WNS below the lower
# of its old figure and the target, and every register below the buffer keeps its clock slew within
# 58 ps at SS (as in eco.tcl), its insertion delay within 345 ps at SS against the specification's
# 350 ps, and, for a register on a port path, its clock arrival within sign-off's 50 ps of the
# mean clock arrival of all registers on its clock, at every corner, as sign-off measures both.
set leaf_slack 0.0
proc timing_figures {} {
  global leaf_slack hold_target
  set setup_wns $leaf_slack
  set setup_tns 0.0
  foreach path_end [find_timing_paths -path_delay max -scenes slow -group_path_count 10000 \
      -endpoint_path_count 1 -slack_max $leaf_slack] {
    set slack [get_property $path_end slack]
    set setup_wns [expr {min($setup_wns, $slack)}]
    set setup_tns [expr {$setup_tns + $slack - $leaf_slack}]
  }
  set hold_wns 1e9
  foreach path_end [find_timing_paths -path_delay min -group_path_count 1 -endpoint_path_count 1] {
    set hold_wns [expr {min($hold_wns, [get_property $path_end slack])}]
  }
  set hold_tns 0.0
  foreach path_end [find_timing_paths -path_delay min -group_path_count 10000 -endpoint_path_count 1 \
      -slack_max $hold_target] {
    set hold_tns [expr {$hold_tns + [get_property $path_end slack] - $hold_target}]
  }
  return [list $setup_wns $setup_tns $hold_wns $hold_tns]
}

# Register clock pins below a clock buffer, through buffers and clock gates
proc clock_sinks {buffer} {
  set sinks {}
  set queue [list $buffer]
  while {[llength $queue]} {
    set cell [lindex $queue end]
    set queue [lrange $queue 0 end-1]
    foreach output [get_pins -of_objects $cell -filter "direction==output"] {
      foreach pin [get_pins -quiet -of_objects [get_nets -of_objects $output] -filter "direction==input"] {
        set load [lindex [get_cells -of_objects $pin] 0]
        if {[regexp {^(BUF|ICG)} [get_property $load ref_name]]} {
          lappend queue $load
        } else {
          lappend sinks $pin
        }
      }
    }
  }
  return $sinks
}

# The SLVT buffers on a register's clock, from its leaf upward, at most three
proc clock_buffers {clock_pin} {
  set buffers {}
  set pin $clock_pin
  for {set level 0} {$level < 3} {incr level} {
    set driver [get_pins -quiet -of_objects [get_nets -of_objects $pin] -filter "direction==output"]
    if {![llength $driver]} break
    set cell [lindex [get_cells -of_objects [lindex $driver 0]] 0]
    if {![string match BUF* [get_property $cell ref_name]]} break
    if {[lindex [flavour $cell] 1] eq "SL"} {
      lappend buffers $cell
    }
    set pin [lindex [get_pins -of_objects $cell -filter "direction==input"] 0]
  }
  return $buffers
}

# Registers on port paths and the mean clock arrival of all registers at each corner, as sign-off
# measures them (port_registers.tcl)
source [file join [file dirname [info script]] port_registers.tcl]
set port_registers [port_registers]
puts "ECO: [dict size $port_registers] registers on port paths"

set clock_swaps {}
for {set round 1} {$round <= 3} {incr round} {
  set candidates {}
  foreach path_end [find_timing_paths -path_delay max -scenes slow -group_path_count 200 -endpoint_path_count 1 \
      -slack_max $leaf_slack] {
    set clock_pin [get_pins -quiet [get_full_name [lindex [get_cells -of_objects [$path_end pin]] 0]]/CLK]
    if {[llength $clock_pin]} {
      foreach buffer [clock_buffers $clock_pin] {
        dict set candidates [get_full_name $buffer] [list $buffer capture]
      }
    }
  }
  foreach path_end [find_timing_paths -path_delay min -group_path_count 200 -endpoint_path_count 1 \
      -slack_max $hold_target] {
    # OpenSTA gives the launch register's output pin as the start point
    set start [get_pins -quiet [get_full_name [lindex [get_cells -of_objects [get_property $path_end startpoint]] 0]]/CLK]
    if {![llength $start]} continue
    foreach buffer [clock_buffers $start] {
      dict set candidates [get_full_name $buffer] [list $buffer launch]
    }
  }
  set count 0
  # The mean over some 9,800 registers moves by well under a picosecond with one buffer, so it is
  # read once a round
  set means [clock_means]
  dict for {name entry} $candidates {
    lassign $entry buffer side
    if {[lindex [flavour $buffer] 1] ne "SL"} continue
    lassign [timing_figures] setup_wns setup_tns hold_wns hold_tns
    swap $buffer L
    lassign [timing_figures] new_setup_wns new_setup_tns new_hold_wns new_hold_tns
    set worst_slew 0.0
    set worst_arrival 0.0
    set sinks [clock_sinks $buffer]
    foreach pin $sinks {
      set worst_slew [expr {max($worst_slew, [get_property $pin slew_max_rise], [get_property $pin slew_max_fall])}]
      set arrival [get_property $pin arrival_max_rise]
      set worst_arrival [expr {max($worst_arrival, $arrival)}]
    }
    set worst_offset [lindex [worst_port_offset $sinks $port_registers $means] 0]
    set gain [expr {$new_setup_tns > $setup_tns + 0.5 || $new_hold_tns > $hold_tns + 0.5}]
    set kept [expr {$gain && $new_setup_wns >= $setup_wns - 0.05 && $new_setup_tns >= $setup_tns - 0.5
                    && $new_hold_wns >= min($hold_wns, $hold_target) - 0.05 && $new_hold_tns >= $hold_tns - 0.5
                    && $worst_slew <= 58.0 && $worst_arrival <= 345.0 && $worst_offset <= $port_skew_limit}]
    puts [format "ECO: %s buffer %s to LVT, %d registers: setup WNS %.1f to %.1f ps, TNS %.1f to %.1f ps,\
      hold WNS %.1f to %.1f ps, TNS %.1f to %.1f ps; sink slew %.1f ps, insertion %.1f ps,\
      port register offset %.1f ps: %s" $side $name [llength $sinks] $setup_wns $new_setup_wns $setup_tns \
      $new_setup_tns $hold_wns $new_hold_wns $hold_tns $new_hold_tns $worst_slew $worst_arrival $worst_offset \
      [expr {$kept ? "kept" : "undone"}]]
    if {$kept} {
      dict set clock_swaps $name 1
      incr count
    } else {
      swap $buffer SL
    }
  }
  report_slack "clock round $round, $count buffers"
  if {$count == 0} break
}
puts "ECO: [dict size $clock_swaps] clock buffers to LVT"

set pass 2
data_swaps

# Slew: a swapped cell that drives a net over the limit goes back to its first flavour
report_check_types -max_slew -violators -digits 1 > $reports/${eco_stage}_slew.rpt
set slew_file [open $reports/${eco_stage}_slew.rpt]
set reverted 0
foreach line [split [read $slew_file] "\n"] {
  if {![regexp {^(\S+)\s+[0-9.]+\s+[0-9.]+\s+-[0-9.]+\s+\(VIOLATED\)} $line -> name]} continue
  foreach pin [get_pins -quiet $name] {
    foreach driver [get_pins -quiet -of_objects [get_nets -of_objects $pin] -filter "direction==output"] {
      set sta_inst [lindex [get_cells -of_objects $driver] 0]
      set inst_name [get_full_name $sta_inst]
      if {[dict exists $swapped $inst_name]} {
        swap $sta_inst [lindex [dict get $swapped $inst_name] 0]
        dict unset swapped $inst_name
        incr reverted
      }
    }
  }
}
close $slew_file
puts "ECO: $reverted swaps undone for slew"

# Every cell keeps its drawing and place, so no wire changes
set moved 0
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {![dict exists $before $name] || [dict get $before $name] ne [drawing $inst]} {
    puts "ECO: $name changed its drawing or place"
    incr moved
  }
}
if {$moved || [dict size $before] != [llength [$block getInsts]]} {
  error "the threshold-voltage round changed $moved cells' drawing or place"
}

set counts {}
dict for {name change} $swapped {
  dict incr counts [join $change " to "]
}
dict for {change count} $counts {
  puts "ECO: $count cells $change"
}
report_slack "end"
report_checks -path_delay max -scenes slow -format full_clock_expanded -fields {slew cap} -digits 1 \
  > $reports/${eco_stage}_setup.rpt
report_checks -path_delay min -group_path_count 3 -format full_clock_expanded -fields {slew cap} -digits 1 \
  > $reports/${eco_stage}_hold.rpt
report_check_types -max_slew -max_capacitance -violators -digits 1 > $reports/${eco_stage}_electrical.rpt
write_stage $eco_stage
