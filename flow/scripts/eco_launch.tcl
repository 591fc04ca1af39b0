# Sixth ECO round on the fifth round's result: late launch registers get a clock buffer on the trunk
# After five rounds, 41 of the 46 endpoints that miss setup at SS start at u_assign.x_valid[1],
# whose clock arrives 308.0 ps after the edge at SS (late), while its own input keeps 170.7 ps. A
# register that starts failing paths and keeps at least 60 ps at its input is taken off its leaf
# and driven by a clock buffer of its own, hung on the trunk net that feeds its leaf buffer, so that
# it is clocked about one leaf buffer's delay earlier. The buffer keeps the trunk net a net of
# buffers only. The global router put the trunk nets, which drive only buffers, mostly on the clock
# layers (M5 to M7) and every leaf net on M2 to M4, and a trial that put the register's clock pin on
# the trunk itself had that trunk routed again on M2 to M4 (112 of its 122 um, against 30 of 91 um
# before), which slowed every leaf buffer below it by up to 59 ps.
#
# A buffer stands only if it gains at least 3 ps on the register's own worst path and 0.5 ps of
# setup TNS at SS, since each buffer loads the trunk and slows the other leaves on it, loses no setup
# WNS at SS, keeps hold WNS at FF at or above the lower of its old figure and 3 ps, and keeps the
# register, where it is a port register, within 45 ps of the mean clock arrival at both corners
# (sign-off allows 50 ps). The changed nets are timed from placement estimates with the wire
# capacitance scaled to the extraction, as in the fourth round, and every other net from the SPEF
# of 8_eco5 (extract.tcl with ECO_ROUND=6). Only the new buffers move in the legalisation, and only
# the trunk, leaf and new nets lose their wires. Reads 8_eco5, writes 8_eco6_placed.
source [file join [file dirname [info script]] open.tcl]

read_stage 8_eco5
set db [ord::get_db]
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
set_wire_rc -signal -resistance 3.23151E-02 -capacitance [expr {1.19 * 1.73323E-01}]
set_wire_rc -clock -resistance 5.13971E-02 -capacitance [expr {1.19 * 1.44549E-01}]
estimate_parasitics -placement
read_spef -corner slow $build/objects/8_eco5.spef
read_spef -corner fast $build/objects/8_eco5.spef

# Worst slacks from the paths themselves (see eco_swap.tcl)
proc figures {} {
  set setup_wns 1e9
  set setup_tns 0.0
  foreach path_end [find_timing_paths -path_delay max -scenes slow -group_path_count 10000 \
      -endpoint_path_count 1 -slack_max 0.0] {
    set slack [get_property $path_end slack]
    set setup_wns [expr {min($setup_wns, $slack)}]
    set setup_tns [expr {$setup_tns + $slack}]
  }
  if {$setup_wns == 1e9} {
    foreach path_end [find_timing_paths -path_delay max -scenes slow -group_path_count 1 -endpoint_path_count 1] {
      set setup_wns [get_property $path_end slack]
    }
  }
  set hold_wns 1e9
  foreach path_end [find_timing_paths -path_delay min -scenes fast -group_path_count 1 -endpoint_path_count 1] {
    set hold_wns [get_property $path_end slack]
  }
  return [list $setup_wns $setup_tns $hold_wns]
}
proc report_figures {label} {
  lassign [figures] setup_wns setup_tns hold_wns
  puts [format "%s: setup WNS %.1f ps TNS %.1f ps at SS, hold WNS %.1f ps at FF" $label $setup_wns $setup_tns $hold_wns]
}
report_figures "start"

source [file join [file dirname [info script]] port_registers.tcl]
set port_registers [port_registers]
set hold_target 3.0
set port_limit 45.0
set input_slack_floor 60.0

set launch_cell BUFx4f_ASAP7_75t_SL
set dbu [[ord::get_db_tech] getDbUnitsPerMicron]

proc estimate_nets {nets} {
  foreach net $nets {
    est::estimate_parasitic_net [sta::find_net [$net getName]]
  }
}

# Start points of the failing paths, the most failing endpoints first, in passes: a new buffer can
# leave another register's paths the worst, and each register is tried once
set moves {}
set buffers {}
set tried {}
set launched 0
for {set pass 1} {$pass <= 4} {incr pass} {
  set starts {}
  foreach path_end [find_timing_paths -path_delay max -scenes slow -group_path_count 10000 -endpoint_path_count 1 \
      -slack_max 0.0] {
    set start [get_property $path_end startpoint]
    if {[catch {get_cells -quiet -of_objects $start} cells] || ![llength $cells]} continue
    dict incr starts [get_full_name [lindex $cells 0]]
  }
  set kept_in_pass 0
  foreach {name count} [lsort -stride 2 -index 1 -integer -decreasing $starts] {
    if {[dict exists $tried $name]} continue
    dict set tried $name 1
    set clock_pin [get_pins -quiet $name/CLK]
    set data_pin [get_pins -quiet $name/D]
    if {![llength $clock_pin] || ![llength $data_pin]} continue
    set input_slack [get_property $data_pin slack_max]
    if {$input_slack < $input_slack_floor} {
      puts [format "ECO: %s starts %d failing endpoints, input slack %.1f ps: left" $name $count $input_slack]
      continue
    }
    set iterm [sta::sta_to_db_pin $clock_pin]
    set leaf [$iterm getNet]
    set leaf_buffer [[$leaf getFirstOutput] getInst]
    if {![string match BUF* [[$leaf_buffer getMaster] getName]]} continue
    set trunk [[$leaf_buffer findITerm A] getNet]
    set own_slack 1e9
    foreach output [get_pins -of_objects [get_cells $name] -filter "direction==output"] {
      set own_slack [expr {min($own_slack, [get_property $output slack_max])}]
    }
    lassign [figures] setup_wns setup_tns hold_wns

    # Buffer beside the leaf buffer, legalised below
    # The trunk is routed again with the new pin, on M2 to M4 as often as not. Beside the leaf buffer
    # the pin adds no branch to it: a first run that placed the buffers at their registers read
    # 42.6 ps from the trunk driver's output to the buffer's output on the routed wires.
    set buffer [odb::dbInst_create $block [$db findMaster $launch_cell] clkbuf_launch_$launched]
    set branch [odb::dbNet_create $block clknet_launch_$launched]
    $branch setSigType CLOCK
    lassign [$leaf_buffer getLocation] x y
    $buffer setLocation $x $y
    $buffer setPlacementStatus PLACED
    [$buffer findITerm A] connect $trunk
    [$buffer findITerm Y] connect $branch
    $iterm disconnect
    $iterm connect $branch
    estimate_nets [list $trunk $leaf $branch]

    lassign [figures] new_setup_wns new_setup_tns new_hold_wns
    set new_own_slack 1e9
    foreach output [get_pins -of_objects [get_cells $name] -filter "direction==output"] {
      set new_own_slack [expr {min($new_own_slack, [get_property $output slack_max])}]
    }
    set offset 0.0
    if {[dict exists $port_registers $name]} {
      set offset [lindex [worst_port_offset [list $clock_pin] $port_registers [clock_means]] 0]
    }
    set kept [expr {$new_own_slack >= $own_slack + 3.0 && $new_setup_tns >= $setup_tns + 0.5
                    && $new_setup_wns >= $setup_wns - 0.05
                    && $new_hold_wns >= min($hold_wns, $hold_target) - 0.05 && $offset <= $port_limit}]
    puts [format "ECO: pass %d, %s (%d failing endpoints) from %s to a buffer on %s: own worst path %.1f to %.1f ps,\
      setup WNS %.1f to %.1f ps, TNS %.1f to %.1f ps, hold WNS %.1f to %.1f ps, port register offset %.1f ps: %s" \
      $pass $name $count [$leaf getName] [$trunk getName] $own_slack $new_own_slack $setup_wns $new_setup_wns \
      $setup_tns $new_setup_tns $hold_wns $new_hold_wns $offset [expr {$kept ? "kept" : "undone"}]]
    if {$kept} {
      lappend moves [$leaf getName] [$trunk getName] [$branch getName]
      lappend buffers $buffer
      incr launched
      incr kept_in_pass
    } else {
      $iterm disconnect
      $iterm connect $leaf
      [$buffer findITerm A] disconnect
      [$buffer findITerm Y] disconnect
      odb::dbInst_destroy $buffer
      odb::dbNet_destroy $branch
      estimate_nets [list $trunk $leaf]
    }
  }
  if {$kept_in_pass == 0} break
}
puts "ECO: $launched launch buffers"
report_figures "end"
report_checks -path_delay max -scenes slow -format full_clock_expanded -fields {slew cap} -digits 1 \
  > $reports/8_eco6_setup.rpt

# Only the new buffers move
set held {}
foreach inst [$block getInsts] {
  if {$inst in $buffers || [$inst getPlacementStatus] ne "PLACED"} continue
  $inst setPlacementStatus LOCKED
  lappend held $inst
}
detailed_placement
foreach inst $held {
  $inst setPlacementStatus PLACED
}
check_placement -verbose
foreach buffer $buffers {
  lassign [$buffer getLocation] x y
  puts [format "ECO: %s at (%.2f, %.2f)" [$buffer getName] [expr {double($x) / $dbu}] [expr {double($y) / $dbu}]]
}
global_connect

# The changed nets lose their wires, and only they keep guides
set rewired {}
foreach name $moves {
  dict set rewired $name 1
}
foreach net [$block getNets] {
  if {[$net isSpecial]} continue
  if {[dict exists $rewired [$net getName]]} {
    if {[$net getWire] ne "NULL"} {
      odb::dbWire_destroy [$net getWire]
    }
  } else {
    $net clearGuides
  }
}
puts "ECO: [dict size $rewired] nets to route again"
write_stage 8_eco6_placed
