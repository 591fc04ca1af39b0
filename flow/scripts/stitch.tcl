# Scan chains of savannah_ser, stitched by location on the placed design
# Chains 0 to 6 take the clk flops in seven strips from west to east, chain 7 the hclk flops.
# Each chain runs north up the west half of its strip and back south down the east half, so that
# both ends lie near the scan pins on the south edge. SDFH has only QN, so every chain inverts.
source [file join [file dirname [info script]] open.tcl]
read_stage 5_place
read_sdc constraints/func.sdc
set_wire_rc -clock -layer M5
set block [ord::get_db_block]

# The net behind a chain of buffers or inverters, walking towards the source or the load
proc is_repeater {inst} {
  return [regexp {^(BUF|INV|HB)} [[$inst getMaster] getName]]
}
proc single_load {net} {
  set loads {}
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal]} {
      lappend loads $iterm
    }
  }
  if {[llength $loads] == 1 && [llength [$net getBTerms]] == 0} {
    return [lindex $loads 0]
  }
  return ""
}
proc output_net {inst} {
  foreach iterm [$inst getITerms] {
    if {[$iterm isOutputSignal]} {
      return [$iterm getNet]
    }
  }
  return "NULL"
}

# Clock port behind a flop's clock pin, through clock gates and repeaters
proc clock_port {iterm} {
  set net [$iterm getNet]
  while {$net ne "NULL"} {
    foreach bterm [$net getBTerms] {
      return [$bterm getName]
    }
    set driver [$net getFirstOutput]
    if {$driver eq "NULL"} {
      return ""
    }
    set inst [$driver getInst]
    if {[string match ICG* [[$inst getMaster] getName]]} {
      set net [[$inst findITerm CLK] getNet]
    } elseif {[is_repeater $inst]} {
      set net [[$inst findITerm A] getNet]
    } else {
      return ""
    }
  }
  return ""
}

# Flops by clock, with their places
set flops(clk) {}
set flops(hclk) {}
foreach inst [$block getInsts] {
  if {![string match SDFH* [[$inst getMaster] getName]]} continue
  set port [clock_port [$inst findITerm CLK]]
  if {$port ni {clk hclk}} {
    error "[$inst getName] is clocked from neither clk nor hclk"
  }
  lassign [$inst getLocation] x y
  lappend flops($port) [list $inst $x $y]
}

# Synchronisers
# The first stage of each ser_sync must shift into its own second stage, so that the first stage
# drives no other flop and no chain ends on it. The second stage is found along the single-load
# path from the first stage's output, through its reset gate and any inverter.
set second_stage {}
foreach inst [$block getInsts] {
  if {![string match *stage1_q* [$inst getName]]} continue
  set load [single_load [[$inst findITerm QN] getNet]]
  set steps 0
  while {$load ne "" && ![string match SDFH* [[[$load getInst] getMaster] getName]] && $steps < 4} {
    set load [single_load [output_net [$load getInst]]]
    incr steps
  }
  if {$load eq "" || [[$load getMTerm] getName] ne "D"} {
    error "the first stage [$inst getName] does not drive a single second stage"
  }
  dict set second_stage $inst [$load getInst]
  puts "synchroniser [$inst getName] shifts into [[$load getInst] getName]"
}

proc serpentine {members} {
  global second_stage
  set by_x [lsort -integer -index 1 $members]
  set half [expr {[llength $by_x] / 2}]
  set up [lsort -integer -index 2 [lrange $by_x 0 [expr {$half - 1}]]]
  set down [lsort -integer -decreasing -index 2 [lrange $by_x $half end]]
  set seconds [dict values $second_stage]
  set chain {}
  foreach member [concat $up $down] {
    set inst [lindex $member 0]
    if {$inst in $seconds} continue
    lappend chain $inst
    if {[dict exists $second_stage $inst]} {
      lappend chain [dict get $second_stage $inst]
    }
  }
  return $chain
}

set core_flops [lsort -integer -index 1 $flops(clk)]
# Even slices, so that the seven clk chains differ by one flop at most
set core_count [llength $core_flops]
set chains {}
for {set chain 0} {$chain < 7} {incr chain} {
  set first [expr {$chain * $core_count / 7}]
  set last [expr {($chain + 1) * $core_count / 7 - 1}]
  lappend chains [serpentine [lrange $core_flops $first $last]]
}
lappend chains [serpentine $flops(hclk)]

# Stitch
# scan_in feeds the first SI past its port buffer, each QN the next SI, and the last QN takes
# the place of the tie that drove scan_out in the RTL, behind the port buffer.
set tie_net [$block findNet scan_in_tie]
$tie_net setDoNotTouch 0
for {set chain 0} {$chain < 8} {incr chain} {
  set previous [[$block findBTerm "scan_in\[$chain\]"] getNet]
  set load [single_load $previous]
  while {$load ne "" && [is_repeater [$load getInst]]} {
    set previous [output_net [$load getInst]]
    set load [single_load $previous]
  }
  foreach inst [lindex $chains $chain] {
    set scan_input [$inst findITerm SI]
    $scan_input disconnect
    $scan_input connect $previous
    set previous [[$inst findITerm QN] getNet]
  }

  set port [$block findBTerm "scan_out\[$chain\]"]
  set sink $port
  set driver [[$port getNet] getFirstOutput]
  while {$driver ne "NULL" && [is_repeater [$driver getInst]]} {
    set sink [[$driver getInst] findITerm A]
    set driver [[$sink getNet] getFirstOutput]
  }
  $sink disconnect
  $sink connect $previous
  set flop_count [llength [lindex $chains $chain]]
  puts [format "chain %d on %-4s %5d flops, last %s" $chain [expr {$chain < 7 ? "clk" : "hclk"}] \
    $flop_count [[lindex $chains $chain end] getName]]
  if {$flop_count == 0} {
    error "chain $chain is empty"
  }
}

# Ties and repeaters that drive nothing now
set removed 0
set found 1
while {$found} {
  set found 0
  foreach inst [$block getInsts] {
    set name [[$inst getMaster] getName]
    if {![string match TIE* $name] && ![is_repeater $inst]} continue
    set net [output_net $inst]
    if {$net ne "NULL" && ([llength [$net getBTerms]] || [single_load $net] ne "" || \
      [llength [$net getITerms]] > 1)} continue
    odb::dbInst_destroy $inst
    if {$net ne "NULL"} {
      odb::dbNet_destroy $net
    }
    incr removed
    set found 1
  }
}
puts "removed $removed ties and repeaters without loads"

# Port buffers of the scan inputs
# The RTL leaves the scan inputs unread, so placement's buffer_ports gives them no buffer, and each
# now meets the first flop of its chain directly. Every input that meets a cell other than a buffer
# gets a buffer of its own at the core's edge beside the port, as placement gave the other inputs.
# The clock inputs are left to the tree.
set dbu [$block getDbUnitsPerMicron]
set port_cell [lindex [get_lib_cells */BUFx2_ASAP7_75t_L] 0]
set core [$block getCoreArea]
set clock_ports {}
foreach clock [all_clocks] {
  foreach source [get_property $clock sources] {
    dict set clock_ports [get_full_name $source] 1
  }
}
set port_buffers 0
foreach port [$block getBTerms] {
  set net [$port getNet]
  if {[$port getIoType] ne "INPUT" || $net eq "NULL" || [$net getSigType] ne "SIGNAL"} continue
  if {[dict exists $clock_ports [$port getName]]} continue
  set direct 0
  foreach iterm [$net getITerms] {
    if {![regexp {^(BUF|HB)} [[[$iterm getInst] getMaster] getName]]} {
      set direct 1
    }
  }
  if {!$direct} continue
  set box [$port getBBox]
  set x [expr {min(max(([$box xMin] + [$box xMax]) / 2, [$core xMin]), [$core xMax]) / double($dbu)}]
  set y [expr {min(max(([$box yMin] + [$box yMax]) / 2, [$core yMin]), [$core yMax]) / double($dbu)}]
  set label [string map {[ _ ] {}} [$port getName]]
  insert_buffer -buffer_cell $port_cell -net [get_nets [$net getName]] -location [list $x $y] \
    -buffer_name ${label}_port_buffer -net_name ${label}_buffered
  puts "[$port getName]: port buffer at ([format %.1f $x], [format %.1f $y])"
  incr port_buffers
}
puts "$port_buffers port buffers"

# The chains add a load to every QN
estimate_parasitics -placement
repair_design
detailed_placement
check_placement -verbose
global_connect

write_stage 5_stitch
