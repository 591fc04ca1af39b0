# Timing ECO on the routed database of savannah_ser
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
# The router's wires are extracted with the kit's rules and its via resistances, which the
# technology file leaves at zero. The same figures serve both corners.
foreach {cut ohms} {V1 17.2 V2 17.2 V3 17.2 V4 11.8 V5 11.8 V6 8.2 V7 8.2 V8 6.3} {
  [[ord::get_db_tech] findLayer $cut] setResistance $ohms
}
extract_parasitics -ext_model_file $::env(ASAP7_DIR)/rcx_patterns.rules
write_spef $build/objects/8_eco_start.spef
read_spef -corner slow $build/objects/8_eco_start.spef
read_spef -corner fast $build/objects/8_eco_start.spef
report_check_types -max_slew -max_capacitance -violators -digits 1 > $reports/8_eco_electrical_start.rpt
report_checks -path_delay max -group_path_count 5 -format full_clock_expanded -fields {slew cap fanout} \
  -digits 1 > $reports/8_eco_setup_start.rpt
report_slack "start"

# Cells and connections before the change
set before {}
foreach inst [$block getInsts] {
  dict set before [$inst getName] [list [[$inst getMaster] getName] [$inst getLocation]]
}
proc net_pins {net} {
  set pins {}
  foreach iterm [$net getITerms] {
    lappend pins "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"
  }
  return [lsort $pins]
}
set connections {}
foreach net [$block getNets] {
  if {![$net isSpecial]} {
    dict set connections [$net getName] [net_pins $net]
  }
}

# Clock leaves with distant registers
# A leaf buffer of the tree can be left with a few registers far from the rest of its cluster. On
# the first routed layout two flops 65 um from their leaf buffer saw 63.9 ps of clock slew at TT
# against the specification's 60 ps. The slew there comes from the wire, so it is nearly the same at
# SS (67.3 ps at that pin), which is read here against 58 ps. The registers of such a leaf that see
# 10 ps more than its nearest one get a buffer of their own, halfway along the wire, and the timing
# repair below sees their later clock.
set clock_slew_limit 58.0
set split_buffer [[ord::get_db] findMaster BUFx12_ASAP7_75t_SL]
set dbu [[ord::get_db_tech] getDbUnitsPerMicron]
set slow_leaves {}
foreach pin [get_pins -hierarchical */CLK] {
  if {[get_property $pin slew_max_rise] > $clock_slew_limit || [get_property $pin slew_max_fall] > $clock_slew_limit} {
    set leaf [get_nets -of_objects $pin]
    dict set slow_leaves [get_full_name $leaf] $leaf
  }
}
set split 0
dict for {name leaf} $slow_leaves {
  set net [sta::sta_to_db_net $leaf]
  set driver [$net getFirstOutput]
  if {$driver eq "NULL"} continue
  set sinks [get_pins -of_objects $leaf -filter "direction==input"]
  set nearest $clock_slew_limit
  foreach pin $sinks {
    set nearest [expr {min($nearest, [get_property $pin slew_max_rise])}]
  }
  set distant {}
  set x 0
  set y 0
  foreach pin $sinks {
    if {[get_property $pin slew_max_rise] > max($clock_slew_limit - 10.0, $nearest + 10.0)} {
      set iterm [sta::sta_to_db_pin $pin]
      lappend distant $iterm
      set box [$iterm getBBox]
      incr x [expr {([$box xMin] + [$box xMax]) / 2}]
      incr y [expr {([$box yMin] + [$box yMax]) / 2}]
    }
  }
  if {![llength $distant]} continue
  set box [[$driver getInst] getBBox]
  set middle_x [expr {($x / [llength $distant] + ([$box xMin] + [$box xMax]) / 2) / 2}]
  set middle_y [expr {($y / [llength $distant] + ([$box yMin] + [$box yMax]) / 2) / 2}]
  set buffer [odb::dbInst_create $block $split_buffer clkbuf_eco_$split]
  set branch [odb::dbNet_create $block clknet_eco_$split]
  $branch setSigType CLOCK
  [$buffer findITerm A] connect $net
  [$buffer findITerm Y] connect $branch
  foreach iterm $distant {
    $iterm connect $branch
  }
  $buffer setLocation $middle_x $middle_y
  $buffer setPlacementStatus PLACED
  puts [format "%s: %d of %d registers on a buffer at (%.1f, %.1f)" $name [llength $distant] [llength $sinks] \
    [expr {double($middle_x) / $dbu}] [expr {double($middle_y) / $dbu}]]
  incr split
}
puts "ECO: $split clock leaves split"

# Failing paths to SLVT
# A swap of threshold voltage keeps the cell's drawing and its wires, so after routing it is the
# cheapest setup fix. The repair below swaps only along the worst path, so every cell on the worst
# failing path to each endpoint goes to SLVT first, in rounds, while SLVT stays under 33% of the
# cells against the specification's 35%. Clock tree cells are left alone.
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

# Repair
# Slew is repaired here as well, to 90% of the limit: the route stage fixes it on global-route
# estimates only, and the first routed layout broke the limit at 111 pins of nine nets on extracted
# wires. The wires that the ECO adds are estimated until they are routed, hence the margin.
set_routing_layers -signal M2-M7 -clock M5-M7
global_route -start_incremental
repair_design -slew_margin 10 -cap_margin 10
repair_timing -setup -setup_margin 5 -repair_tns 0 -max_iterations 20 -verbose
# A 10 ps hold margin took 651 buffers on the first routed layout, where two endpoints missed by
# 2.9 ps, so the margin is 5 ps over the 10 ps uncertainty.
repair_timing -hold -hold_margin 5 -verbose

# Only new and resized cells move
set held {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {[dict exists $before $name] && [lindex [dict get $before $name] 0] eq [[$inst getMaster] getName]
      && [$inst getPlacementStatus] eq "PLACED"} {
    $inst setPlacementStatus LOCKED
    lappend held $inst
  }
}
detailed_placement
foreach inst $held {
  $inst setPlacementStatus PLACED
}

# Fresh wiring for every net whose pins changed or whose cells moved or changed size
# A swap of threshold voltage keeps the cell's drawing, so its wires stay.
proc footprint {master} {
  regsub {_ASAP7_75t_(L|R|SL)$} $master {} base
  return $base
}
set changed_cells {}
set swapped 0
foreach inst [$block getInsts] {
  set name [$inst getName]
  set now [list [[$inst getMaster] getName] [$inst getLocation]]
  if {[dict exists $before $name] && [dict get $before $name] ne $now} {
    lassign [dict get $before $name] master location
    if {$location eq [lindex $now 1] && [footprint $master] eq [footprint [lindex $now 0]]} {
      incr swapped
      continue
    }
  }
  if {![dict exists $before $name] || [dict get $before $name] ne $now} {
    dict set changed_cells $name 1
  }
}
puts "ECO: $swapped cells swapped to another threshold voltage in place"
set rewired 0
foreach net [$block getNets] {
  if {[$net isSpecial]} continue
  set name [$net getName]
  set touched [expr {![dict exists $connections $name] || [dict get $connections $name] ne [net_pins $net]}]
  foreach iterm [$net getITerms] {
    if {[dict exists $changed_cells [[$iterm getInst] getName]]} {
      set touched 1
    }
  }
  if {$touched && [$net getWire] ne "NULL"} {
    odb::dbWire_destroy [$net getWire]
    incr rewired
  }
}
puts "ECO: [dict size $changed_cells] cells added, resized or moved, $rewired nets to route again"
global_route -end_incremental -allow_congestion -congestion_report_file $reports/8_eco_congestion.rpt

# Route
# Read from a database, every routed net would be routed again from its guides, so the nets that
# keep their wires are fixed while the router runs.
set held_nets {}
foreach net [$block getNets] {
  if {![$net isSpecial] && [$net getWire] ne "NULL"} {
    $net setWireType FIXED
    lappend held_nets $net
  }
}
detailed_route -output_drc $reports/8_eco_drc.rpt -droute_end_iter 40 -verbose 1
foreach net $held_nets {
  $net setWireType ROUTED
}
check_antennas -report_file $reports/8_eco_antennas.rpt
if {![design_is_routed]} {
  error "nets left unrouted"
}

# Result on extracted wires
extract_parasitics -ext_model_file $::env(ASAP7_DIR)/rcx_patterns.rules
write_spef $build/objects/8_eco.spef
read_spef -corner slow $build/objects/8_eco.spef
read_spef -corner fast $build/objects/8_eco.spef
report_slack "after the ECO"
set worst 0.0
set over 0
foreach pin [get_pins -hierarchical */CLK] {
  set slew [get_property $pin slew_max_rise]
  set worst [expr {max($worst, $slew)}]
  if {$slew > $clock_slew_limit} {
    incr over
  }
}
puts [format "after the ECO: clock slew at registers up to %.1f ps, %d over %.0f ps" $worst $over $clock_slew_limit]
report_check_types -max_slew -max_capacitance -violators -digits 1 > $reports/8_eco_electrical.rpt
report_checks -path_delay max -group_path_count 5 -format full_clock_expanded -fields {slew cap fanout} \
  -digits 1 > $reports/8_eco_setup.rpt
report_checks -path_delay min -group_path_count 5 -format full_clock_expanded -digits 1 > $reports/8_eco_hold.rpt

write_stage 8_eco
