# Timing ECO on the routed database of savannah_ser
# Every change here keeps the cell's drawing, so the routed wires stand. The detailed router,
# started again on a saved database, routes every net anew, and with the kept nets fixed it stopped
# on a pin without access (DRT-1231); changes that need new wires wait for a router that can take
# them.
source [file join [file dirname [info script]] open.tcl]

read_stage 7_route
set block [ord::get_db_block]
set build $::env(DESIGN_BUILD)
set reports $build/reports
file mkdir $reports $build/objects

set ::clock_tree_built 1
read_sdc constraints/func.sdc

# Both modes, as in the clock tree stage
unset_case_analysis [get_ports scan_en]
set_false_path -from [get_ports scan_en]
set_propagated_clock [all_clocks]
set_dont_use {*x1p*_ASAP7* *xp*_ASAP7* DFFHQx4_ASAP7*}

proc report_slack {label} {
  foreach scene {slow fast} {
    puts [format "%s %s: setup WNS %.1f ps TNS %.1f ps, hold WNS %.1f ps TNS %.1f ps" $label $scene \
      [sta::worst_slack -max -scene $scene] [sta::total_negative_slack -max -scene $scene] \
      [sta::worst_slack -min -scene $scene] [sta::total_negative_slack -min -scene $scene]]
  }
}

# Extracted parasitics
# The routed wires come from extract.tcl, with the kit's rules and via resistances, since
# extraction in this session would drop the router's patches from the database that is written
# here. The same figures serve both corners, and the via resistances stay in the database for the
# later extractions.
foreach {cut ohms} {V1 17.2 V2 17.2 V3 17.2 V4 11.8 V5 11.8 V6 8.2 V7 8.2 V8 6.3} {
  [[ord::get_db_tech] findLayer $cut] setResistance $ohms
}
read_spef -corner slow $build/objects/7_route.spef
read_spef -corner fast $build/objects/7_route.spef
report_check_types -max_slew -max_capacitance -violators -digits 1 > $reports/8_eco_electrical_start.rpt
report_checks -path_delay max -group_path_count 5 -format full_clock_expanded -fields {slew cap fanout} \
  -digits 1 > $reports/8_eco_setup_start.rpt
report_slack "start"

# Failing paths to SLVT
# Every cell on the worst failing setup path to each endpoint goes to SLVT, in rounds, while SLVT
# stays under 33% of the cells against the specification's 35%. Clock tree cells are left alone.
set cells 0
set slvt 0
foreach inst [$block getInsts] {
  set name [[$inst getMaster] getName]
  if {[[$inst getMaster] isBlock] || [regexp {^(FILLER|TAPCELL|DECAP)} $name]} continue
  incr cells
  if {[string match *_ASAP7_75t_SL $name]} {
    incr slvt
  }
}
set slvt_budget [expr {int(0.33 * $cells) - $slvt}]
set swapped_to_slvt 0
for {set round 1} {$round <= 3 && $slvt_budget > 0} {incr round} {
  set candidates {}
  foreach path_end [find_timing_paths -path_delay max -group_path_count 20000 -endpoint_path_count 1 \
      -slack_max 0.0 -sort_by_slack] {
    foreach pin [[$path_end path] pins] {
      set sta_inst [lindex [get_cells -of_objects $pin] 0]
      if {![regexp {^(.*)_ASAP7_75t_(L|R)$} [get_property $sta_inst ref_name] -> base]} continue
      set output [[sta::sta_to_db_inst $sta_inst] getFirstOutput]
      if {$output eq "NULL" || [$output getNet] eq "NULL" || [[$output getNet] getSigType] eq "CLOCK"} continue
      dict set candidates [get_full_name $sta_inst] [list $sta_inst ${base}_ASAP7_75t_SL]
    }
  }
  set count 0
  dict for {name swap} $candidates {
    if {$slvt_budget <= 0} break
    lassign $swap sta_inst target
    set lib_cell [get_lib_cells -quiet */$target]
    if {![llength $lib_cell]} continue
    replace_cell $sta_inst [lindex $lib_cell 0]
    incr count
    incr slvt_budget -1
  }
  incr swapped_to_slvt $count
  report_slack "SLVT round $round, $count cells"
  if {$count == 0} break
}
puts "ECO: $swapped_to_slvt cells swapped to SLVT on failing paths"

# Hold by threshold voltage
# A cell on a failing hold path goes to RVT where its setup slack is at least 50 ps, one cell a path
# in each round.
set hold_swaps 0
for {set round 1} {$round <= 3} {incr round} {
  # The paths are read in full first, since a slack query drops them
  set paths {}
  foreach path_end [find_timing_paths -path_delay min -group_path_count 2000 -endpoint_path_count 1 \
      -slack_max 0.0 -sort_by_slack] {
    set cells {}
    foreach pin [[$path_end path] pins] {
      if {[get_property $pin direction] ne "output"} continue
      set sta_inst [lindex [get_cells -of_objects $pin] 0]
      if {![regexp {^(.*)_ASAP7_75t_(L|SL)$} [get_property $sta_inst ref_name] -> base]} continue
      set output [[sta::sta_to_db_inst $sta_inst] getFirstOutput]
      if {$output eq "NULL" || [$output getNet] eq "NULL" || [[$output getNet] getSigType] eq "CLOCK"} continue
      lappend cells [list $pin $sta_inst ${base}_ASAP7_75t_R]
    }
    lappend paths $cells
  }
  set candidates {}
  foreach cells $paths {
    foreach cell $cells {
      lassign $cell pin sta_inst target
      if {[get_property $pin slack_max] < 50.0} continue
      dict set candidates [get_full_name $sta_inst] [list $sta_inst $target]
      break
    }
  }
  set count 0
  dict for {name swap} $candidates {
    lassign $swap sta_inst target
    set lib_cell [get_lib_cells -quiet */$target]
    if {![llength $lib_cell]} continue
    replace_cell $sta_inst [lindex $lib_cell 0]
    incr count
  }
  incr hold_swaps $count
  report_slack "hold round $round, $count cells"
  if {$count == 0} break
}
puts "ECO: $hold_swaps cells swapped to RVT on failing hold paths"

# Slew by threshold voltage
# The driver of a net over the slew limit goes to SLVT, which drives harder from the same drawing.
report_check_types -max_slew -violators -digits 1 > $reports/8_eco_slew.rpt
set drivers {}
set slew_file [open $reports/8_eco_slew.rpt]
foreach line [split [read $slew_file] "\n"] {
  if {![regexp {^(\S+)\s+[0-9.]+\s+[0-9.]+\s+-[0-9.]+\s+\(VIOLATED\)} $line -> name]} continue
  foreach pin [get_pins -quiet $name] {
    foreach driver [get_pins -quiet -of_objects [get_nets -of_objects $pin] -filter "direction==output"] {
      dict set drivers [get_full_name $driver] [lindex [get_cells -of_objects $driver] 0]
    }
  }
}
close $slew_file
set slew_swaps 0
dict for {name sta_inst} $drivers {
  if {![regexp {^(.*)_ASAP7_75t_(L|R)$} [get_property $sta_inst ref_name] -> base]} continue
  set lib_cell [get_lib_cells -quiet */${base}_ASAP7_75t_SL]
  if {![llength $lib_cell]} continue
  replace_cell $sta_inst [lindex $lib_cell 0]
  incr slew_swaps
}
puts "ECO: [dict size $drivers] drivers of nets over the slew limit, $slew_swaps swapped to SLVT"

# Result
report_slack "after the ECO"
report_check_types -max_slew -max_capacitance -violators -digits 1 > $reports/8_eco_electrical.rpt
report_checks -path_delay max -group_path_count 5 -format full_clock_expanded -fields {slew cap fanout} \
  -digits 1 > $reports/8_eco_setup.rpt
report_checks -path_delay min -group_path_count 5 -format full_clock_expanded -digits 1 > $reports/8_eco_hold.rpt
set worst 0.0
set over 0
foreach pin [get_pins -hierarchical */CLK] {
  set slew [get_property $pin slew_max_rise]
  set worst [expr {max($worst, $slew)}]
  if {$slew > 58.0} {
    incr over
  }
}
puts [format "after the ECO: clock slew at registers up to %.1f ps, %d over 58 ps" $worst $over]

write_stage 8_eco
