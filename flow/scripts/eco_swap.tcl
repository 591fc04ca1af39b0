# Third ECO round on the routed result of the second: threshold voltages only
# The second round's misses are few and small (setup -19.4 ps at 8 endpoints, hold -8.1 ps at 1 to 3
# endpoints on the whole sign-off run of aed695b), and each new cell or resized cell costs a route
# whose wires move the clock and the paths that it was meant to mend. The three flavours of a cell
# share one drawing, so a swap leaves every wire, pin and marker as it is, and the timing read here
# on the second round's extracted wires is the timing of the result.
#
# Reads 8_eco2 with the SPEF that extract.tcl writes under ECO_ROUND=3, writes 8_eco3. Setup is read
# at SS, hold at SS, TT and FF, in both modes at once: the scan enable is left free, as in eco.tcl.
source [file join [file dirname [info script]] open.tcl]

read_stage 8_eco2 {slow fast typical}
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
  read_spef -corner $corner $build/objects/8_eco2.spef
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

report_check_types -max_slew -max_capacitance -violators -digits 1 > $reports/8_eco3_electrical_start.rpt
report_checks -path_delay max -scenes slow -format full_clock_expanded -fields {slew cap} -digits 1 \
  > $reports/8_eco3_setup_start.rpt
report_checks -path_delay min -group_path_count 3 -format full_clock_expanded -fields {slew cap} -digits 1 \
  > $reports/8_eco3_hold_start.rpt
report_slack "start"

# Setup: every LVT or RVT cell on the worst path to each endpoint under the target goes to SLVT,
# unless that leaves its own paths under the hold floor. Registers count as well; clock cells do not.
set swapped {}
set undone 0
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
    dict set swapped $name [list $old SL]
    incr count
  }
  report_slack "setup round $round, $count cells to SLVT"
  if {$count == 0} break
}
puts "ECO: [dict size $swapped] cells to SLVT for setup, $undone swaps undone for hold"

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
  report_slack "hold round $round, $count cells"
  if {$count == 0} break
}
puts "ECO: $hold_swaps swaps for hold, $undone undone for setup"

# Capture leaves
# Where a setup path still fails, its capture register's leaf buffer (SLVT, like the whole tree) goes
# to LVT, the plan's flavour for the tree, which delays that leaf by a few picoseconds: useful skew
# without a new cell or wire. The swap stands only if setup WNS at SS is no worse, setup TNS at SS is
# better, hold WNS at every corner stays above the lower of its old figure and the target, and every
# sink of the leaf keeps its clock slew within 58 ps at SS (eco.tcl) and its insertion delay within
# 345 ps at SS, against the specification's 350 ps.
set leaf_slack 0.0
proc timing_figures {} {
  global leaf_slack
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
  return [list $setup_wns $setup_tns $hold_wns]
}
# Leaves that clock a register on a port path are left alone, since sign-off holds those registers
# within 50 ps of their mean clock arrival. The scan ports are left out, as in eco.tcl.
set port_registers {}
set inputs {}
foreach port [all_inputs -no_clocks] {
  if {![string match scan_* [get_full_name $port]]} {
    lappend inputs $port
  }
}
set outputs {}
foreach port [all_outputs] {
  if {![string match scan_* [get_full_name $port]]} {
    lappend outputs $port
  }
}
foreach cell [concat [get_fanout -from $inputs -endpoints_only -only_cells -flat] \
    [get_fanin -to $outputs -startpoints_only -only_cells -flat]] {
  dict set port_registers [get_full_name $cell] 1
}
puts "ECO: [dict size $port_registers] registers on port paths"
set leaf_swaps {}
for {set round 1} {$round <= 2} {incr round} {
  set leaves {}
  foreach path_end [find_timing_paths -path_delay max -scenes slow -group_path_count 200 -endpoint_path_count 1 \
      -slack_max $leaf_slack] {
    set inst [lindex [get_cells -of_objects [$path_end pin]] 0]
    set clock_pin [get_pins -quiet [get_full_name $inst]/CLK]
    if {![llength $clock_pin]} continue
    foreach driver [get_pins -quiet -of_objects [get_nets -of_objects $clock_pin] -filter "direction==output"] {
      set buffer [lindex [get_cells -of_objects $driver] 0]
      if {[string match BUF* [get_property $buffer ref_name]] && [lindex [flavour $buffer] 1] eq "SL"} {
        dict set leaves [get_full_name $buffer] [list $buffer [get_nets -of_objects $clock_pin]]
      }
    }
  }
  set count 0
  dict for {name entry} $leaves {
    lassign $entry buffer leaf
    set on_port 0
    foreach pin [get_pins -of_objects $leaf -filter "direction==input"] {
      if {[dict exists $port_registers [get_full_name [lindex [get_cells -of_objects $pin] 0]]]} {
        set on_port 1
      }
    }
    if {$on_port} {
      puts "ECO: leaf buffer $name clocks port registers, left alone"
      continue
    }
    lassign [timing_figures] setup_wns setup_tns hold_wns
    swap $buffer L
    lassign [timing_figures] new_setup_wns new_setup_tns new_hold_wns
    set worst_slew 0.0
    set worst_arrival 0.0
    foreach pin [get_pins -of_objects $leaf -filter "direction==input"] {
      set worst_slew [expr {max($worst_slew, [get_property $pin slew_max_rise], [get_property $pin slew_max_fall])}]
      set worst_arrival [expr {max($worst_arrival, [get_property $pin arrival_max_rise])}]
    }
    set kept [expr {$new_setup_wns >= $setup_wns - 0.05 && $new_setup_tns > $setup_tns + 0.5
                    && $new_hold_wns >= min($hold_wns, $hold_target) && $worst_slew <= 58.0
                    && $worst_arrival <= 345.0}]
    puts [format "ECO: leaf buffer %s to LVT: setup WNS %.1f to %.1f ps, TNS %.1f to %.1f ps, hold WNS %.1f to %.1f ps,\
      sink slew %.1f ps, insertion %.1f ps: %s" $name $setup_wns $new_setup_wns $setup_tns $new_setup_tns \
      $hold_wns $new_hold_wns $worst_slew $worst_arrival [expr {$kept ? "kept" : "undone"}]]
    if {$kept} {
      dict set leaf_swaps $name 1
      incr count
    } else {
      swap $buffer SL
    }
  }
  if {$count == 0} break
}
puts "ECO: [dict size $leaf_swaps] leaf buffers to LVT"

# Slew: a swapped cell that drives a net over the limit goes back to its first flavour
report_check_types -max_slew -violators -digits 1 > $reports/8_eco3_slew.rpt
set slew_file [open $reports/8_eco3_slew.rpt]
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
  > $reports/8_eco3_setup.rpt
report_checks -path_delay min -group_path_count 3 -format full_clock_expanded -fields {slew cap} -digits 1 \
  > $reports/8_eco3_hold.rpt
report_check_types -max_slew -max_capacitance -violators -digits 1 > $reports/8_eco3_electrical.rpt
write_stage 8_eco3
