# Clock tree of savannah_ser
source [file join [file dirname [info script]] open.tcl]

read_stage 5_stitch
read_sdc constraints/func.sdc
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# Both modes in one session
# The flow leaves scan_en free, so shift paths get hold repair alongside the functional ones. The
# enable itself is static in both modes, and its buffer tree reaching every flop is timed by
# sign-off's shift mode, so its own paths are left out here.
unset_case_analysis [get_ports scan_en]
set_false_path -from [get_ports scan_en]
set_dont_use {*x1p*_ASAP7* *xp*_ASAP7* DFFHQx4_ASAP7*}

# Reports
proc clock_sinks {} {
  return [lsort -unique [concat [all_registers -clock clk -clock_pins] [get_pins {*/rclk */wclk}]]]
}
proc sink_arrival {pin scene} {
  set arrival ""
  set paths [[lindex [$pin vertices] 0] path_iterator rise max]
  while {[$paths has_next]} {
    set path [$paths next]
    if {![regexp "^\\S+ $scene \\S+ clk \\^ \\(clock prop\\)" [$path tag]]} continue
    if {$arrival eq "" || [$path arrival] > $arrival} {
      set arrival [$path arrival]
    }
  }
  $paths finish
  return $arrival
}
proc report_clock_tree {label} {
  sta::worst_slack -max
  set worst -1.0
  set best 1.0
  set worst_pin ""
  set bank_worst -1.0
  foreach pin [clock_sinks] {
    set arrival [sink_arrival $pin slow]
    if {$arrival eq ""} {
      error "no propagated clk arrival at [get_full_name $pin]"
    }
    if {$arrival > $worst} {
      set worst $arrival
      set worst_pin [get_full_name $pin]
    }
    if {$arrival < $best} {
      set best $arrival
    }
    if {[string match */?clk [get_full_name $pin]] && $arrival > $bank_worst} {
      set bank_worst $arrival
    }
  }
  puts [format "%s: clk insertion at SS %.1f ps (worst sink %s), banks %.1f ps, spread %.1f ps" \
    $label [expr {$worst * 1e12}] $worst_pin [expr {$bank_worst * 1e12}] [expr {($worst - $best) * 1e12}]]
  report_clock_skew -setup -digits 1
  report_clock_skew -hold -digits 1
}
proc report_slack {label} {
  foreach scene {slow fast} {
    puts [format "%s %s: setup WNS %.1f ps TNS %.1f ps, hold WNS %.1f ps TNS %.1f ps" $label $scene \
      [sta::worst_slack -max -scene $scene] [sta::total_negative_slack -max -scene $scene] \
      [sta::worst_slack -min -scene $scene] [sta::total_negative_slack -min -scene $scene]]
  }
}

# Clock wires
# The platform estimates clock wires at 51 ohm/um, while the tree runs on M5 (19 ohm/um).
set_wire_rc -clock -layer M5

# Clock gates among their registers
foreach inst [$block getInsts] {
  if {![string match ICG* [[$inst getMaster] getName]]} continue
  set x 0
  set y 0
  set count 0
  foreach iterm [[[$inst findITerm GCLK] getNet] getITerms] {
    if {![$iterm isInputSignal]} continue
    set box [[$iterm getInst] getBBox]
    incr x [expr {([$box xMin] + [$box xMax]) / 2}]
    incr y [expr {([$box yMin] + [$box yMax]) / 2}]
    incr count
  }
  if {$count == 0} continue
  set box [$inst getBBox]
  $inst setLocation [expr {$x / $count - [$box getDX] / 2}] [expr {$y / $count - [$box getDY] / 2}]
  puts [format "%s moved to the centre of its %d registers" [$inst getName] $count]
}
detailed_placement

# Banks off the tree
# The tree builder would give the banks a macro tree of their own, clocked well apart from the
# registers that feed them, so their clock pins are hung on the register tree after it is built.
set banks {}
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} continue
  lappend banks $inst
  foreach pin {rclk wclk} {
    [$inst findITerm $pin] disconnect
  }
}

# Tree
# SLVT buffers: on the same placement LVT ones gave 374.7 ps of insertion delay against the 350 ps
# cap, and SLVT 323.8 ps with 85 ps of spread instead of 104. They are under 2% of the cells.
clock_tree_synthesis -root_buf BUFx16f_ASAP7_75t_SL -buf_list {BUFx12_ASAP7_75t_SL BUFx16f_ASAP7_75t_SL} \
  -sink_clustering_enable -sink_clustering_size 30 -sink_clustering_max_diameter 60 -apply_ndr none \
  -repair_clock_nets

# Banks on the register tree
# Each bank's two clock pins load a net with 50 fF, about twice a leaf's flops, so each bank gets a
# buffer of its own beside its pins. The buffer is fed from the tree net two levels above the nearest
# register leaf, so the bank is clocked one buffer ahead of the registers around it. Its 80
# inputs need about 50 ps of hold, which the early clock partly gives, and the banks stay off the
# worst insertion delay.
proc leaf_root {net} {
  while {1} {
    foreach bterm [$net getBTerms] {
      return [$bterm getName]
    }
    set driver ""
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        set driver [$iterm getInst]
      }
    }
    if {$driver eq "" || ![string match BUF* [[$driver getMaster] getName]]} {
      return ""
    }
    set net [[$driver findITerm A] getNet]
  }
}
set leaves {}
foreach net [$block getNets] {
  if {[$net getSigType] ne "CLOCK"} continue
  set driver ""
  set flops 0
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      set driver [$iterm getInst]
    } elseif {[[[$iterm getInst] getMaster] findMTerm SI] ne "NULL"} {
      incr flops
    }
  }
  if {$driver eq "" || $flops == 0 || ![string match BUF* [[$driver getMaster] getName]]} continue
  if {[leaf_root $net] ne "clk"} continue
  set box [$driver getBBox]
  lappend leaves [list $driver [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}
if {![llength $leaves]} {
  error "no ungated clk leaf for the banks"
}
set bank_buffer [[ord::get_db] findMaster BUFx16f_ASAP7_75t_SL]
foreach bank $banks {
  set box [[$bank findITerm rclk] getBBox]
  set x [expr {([$box xMin] + [$box xMax]) / 2}]
  set y [expr {([$box yMin] + [$box yMax]) / 2}]
  set nearest ""
  set distance 0
  foreach leaf $leaves {
    lassign $leaf driver leaf_x leaf_y
    set along [expr {abs($leaf_x - $x) + abs($leaf_y - $y)}]
    if {$nearest eq "" || $along < $distance} {
      set nearest $driver
      set distance $along
    }
  }
  set feed [[$nearest findITerm A] getNet]
  set above [$feed getFirstOutput]
  if {$above ne "NULL" && [string match BUF* [[[$above getInst] getMaster] getName]]} {
    set feed [[[$above getInst] findITerm A] getNet]
  }
  set name [string map {. _ \\ {} [ _ ] _} [$bank getName]]
  set buffer [odb::dbInst_create $block $bank_buffer clkbuf_${name}]
  set net [odb::dbNet_create $block clknet_${name}]
  $net setSigType CLOCK
  [$buffer findITerm A] connect $feed
  [$buffer findITerm Y] connect $net
  foreach pin {rclk wclk} {
    [$bank findITerm $pin] connect $net
  }
  # Into the channel, on the pin edge of the bank
  set bank_box [$bank getBBox]
  set side [expr {[$bank getOrient] eq "MY" ? 1 : -1}]
  set edge [expr {$side > 0 ? [$bank_box xMax] : [$bank_box xMin]}]
  $buffer setLocation [expr {$edge + $side * round(2.0 * $dbu)}] $y
  $buffer setPlacementStatus PLACED
  puts [format "%s clocked by %s from %s, %.1f um from the nearest leaf" [$bank getName] [$buffer getName] \
    [$feed getName] [expr {double($distance) / $dbu}]]
}
detailed_placement

# Loop buses on one branch
# The tree clusters sinks by place alone, so a few registers of a bus can fall on leaves of another
# branch than the rest. Where the bus feeds itself, as the match stage's hit vector does, a path
# between such a register and the rest pays the 5% derate on both branches below the buffer where
# they part. On the whole sign-off run of 9bec7d5 the worst setup path ran from u_match.m_hit[2][2]
# on leaf 109 (below clkbuf_4_14__f) to u_match.m_hit[7][3] on leaf 111 (below clkbuf_4_12__f, where
# 118 of the 128 hit registers lie) and missed by 3.8 ps, of which 16.4 ps was clock skew after
# pessimism removal. In each bus of 16 registers or more (the RTL name without its indices) whose
# registers on ungated leaves lie 80% or more below one buffer two levels above the leaves, every
# other register with a path to or from the bus moves to the nearest leaf below that buffer, if one
# lies within 20 um. A move stands only where the worst setup slack at SS into and out of the
# register gains a picosecond or more: taken without that test, two wptr_q registers of the assign
# stage moved to a later leaf and their paths into lane_record lost 3.4 ns of TNS at global route.
set_propagated_clock [all_clocks]
estimate_parasitics -placement
proc register_slack {name} {
  set slack 1e9
  foreach pin {D QN} {
    set slack [expr {min($slack, [get_property [get_pins $name/$pin] slack_max])}]
  }
  return $slack
}
proc bus_name {name} {
  regsub {\$.*$} $name {} name
  regsub -all {\\?\[[0-9]+\\?\]} $name {} name
  return $name
}
set leaf_parents {}
foreach leaf $leaves {
  lassign $leaf driver leaf_x leaf_y
  set above [[[$driver findITerm A] getNet] getFirstOutput]
  if {$above eq "NULL" || ![string match BUF* [[[$above getInst] getMaster] getName]]} continue
  dict set leaf_parents [[[$driver findITerm Y] getNet] getName] \
    [list [[$above getInst] getName] $leaf_x $leaf_y [[$driver findITerm Y] getNet]]
}
set buses {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] findMTerm SI] eq "NULL"} continue
  set net [[$inst findITerm CLK] getNet]
  if {$net eq "NULL" || ![dict exists $leaf_parents [$net getName]]} continue
  dict lappend buses [bus_name [$inst getName]] [list $inst [lindex [dict get $leaf_parents [$net getName]] 0]]
}
set moved 0
dict for {bus members} $buses {
  if {[llength $members] < 16} continue
  set counts {}
  foreach member $members {
    dict incr counts [lindex $member 1]
  }
  set parent [lindex [lsort -stride 2 -index 1 -integer -decreasing $counts] 0]
  set share [dict get $counts $parent]
  if {$share < 0.8 * [llength $members] || $share == [llength $members]} continue
  set targets {}
  dict for {name entry} $leaf_parents {
    if {[lindex $entry 0] eq $parent} {
      lappend targets $entry
    }
  }
  foreach member $members {
    lassign $member inst member_parent
    if {$member_parent eq $parent} continue
    set name [$inst getName]
    set related [concat [get_fanin -to [get_pins $name/D] -startpoints_only -only_cells -flat] \
      [get_fanout -from [get_pins $name/QN] -endpoints_only -only_cells -flat]]
    set loop 0
    foreach cell $related {
      if {[get_full_name $cell] ne [get_full_name [get_cells $name]] && [bus_name [get_full_name $cell]] eq $bus} {
        set loop 1
        break
      }
    }
    if {!$loop} continue
    set box [$inst getBBox]
    set x [expr {([$box xMin] + [$box xMax]) / 2}]
    set y [expr {([$box yMin] + [$box yMax]) / 2}]
    set nearest ""
    set distance 0
    foreach target $targets {
      lassign $target target_parent leaf_x leaf_y leaf_net
      set along [expr {abs($leaf_x - $x) + abs($leaf_y - $y)}]
      if {$nearest eq "" || $along < $distance} {
        set nearest $leaf_net
        set distance $along
      }
    }
    if {$nearest eq "" || $distance > 20 * $dbu} continue
    set clock_pin [$inst findITerm CLK]
    set old_net [$clock_pin getNet]
    set before [register_slack $name]
    $clock_pin disconnect
    $clock_pin connect $nearest
    estimate_parasitics -placement
    set after [register_slack $name]
    set kept [expr {$after >= $before + 1.0}]
    puts [format "%s: from %s to %s below %s, %.1f um from its buffer, setup %.1f to %.1f ps: %s" $name \
      [$old_net getName] [$nearest getName] $parent [expr {double($distance) / $dbu}] $before $after \
      [expr {$kept ? "moved" : "left"}]]
    if {$kept} {
      incr moved
    } else {
      $clock_pin disconnect
      $clock_pin connect $old_net
      estimate_parasitics -placement
    }
  }
}
puts "$moved registers moved to the branch of their bus"

# Scan chains in clock-leaf order
# Stitched by location, a chain crosses from one leaf net to another at nearly every flop, and each
# crossing meets the skew between leaves with only a QN to SI wire. Each chain keeps its flops, which
# are now taken one leaf at a time, leaves in the order in which the chain first reached them. A
# synchroniser's second stage stays right after its first.
proc is_repeater {inst} {
  return [regexp {^(BUF|INV)} [[$inst getMaster] getName]]
}
proc single_sink {net} {
  set sinks [llength [$net getBTerms]]
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal]} {
      incr sinks
    }
  }
  return [expr {$sinks == 1}]
}
# The flop whose SI a net reaches, directly or through repeaters, and the net at that SI
proc scan_next {net} {
  set nets [list $net]
  while {[llength $nets]} {
    set nets [lassign $nets net]
    foreach iterm [$net getITerms] {
      if {[[$iterm getMTerm] getName] eq "SI"} {
        return [list $net [$iterm getInst]]
      }
    }
    foreach iterm [$net getITerms] {
      if {[$iterm isInputSignal] && [is_repeater [$iterm getInst]]} {
        lappend nets [[[$iterm getInst] findITerm Y] getNet]
      }
    }
  }
  return [list "" ""]
}
set reordered 0
for {set chain 0} {$chain < 8} {incr chain} {
  lassign [scan_next [[$block findBTerm "scan_in\[$chain\]"] getNet]] head flop
  if {$flop eq ""} {
    error "no scan flop behind scan_in\[$chain\]"
  }
  set members {}
  while {$flop ne ""} {
    lappend members $flop
    lassign [scan_next [[$flop findITerm QN] getNet]] net flop
  }
  # Units of one flop, or a synchroniser's two stages, grouped by the leaf of their first flop
  set leaf_order {}
  set units [dict create]
  set index 0
  while {$index < [llength $members]} {
    set flop [lindex $members $index]
    set unit [list $flop]
    if {[string match *stage1_q* [$flop getName]]} {
      incr index
      lappend unit [lindex $members $index]
    }
    set leaf [[[$flop findITerm CLK] getNet] getName]
    if {![dict exists $units $leaf]} {
      lappend leaf_order $leaf
      dict set units $leaf {}
    }
    dict lappend units $leaf {*}$unit
    incr index
  }
  set order {}
  foreach leaf $leaf_order {
    lappend order {*}[dict get $units $leaf]
  }
  if {[llength $order] != [llength $members]} {
    error "chain $chain lost flops in reordering"
  }

  # Restitch, and move scan_out's feed, behind its port buffer, to the new last flop
  set previous $head
  foreach flop $order {
    set scan_input [$flop findITerm SI]
    $scan_input disconnect
    $scan_input connect $previous
    set previous [[$flop findITerm QN] getNet]
  }
  set port [$block findBTerm "scan_out\[$chain\]"]
  set sink $port
  set driver [[$port getNet] getFirstOutput]
  while {$driver ne "NULL" && [is_repeater [$driver getInst]] && [single_sink [$sink getNet]]} {
    set sink [[$driver getInst] findITerm A]
    set driver [[$sink getNet] getFirstOutput]
  }
  if {[$sink getNet] ne [[[lindex $members end] findITerm QN] getNet]} {
    error "scan_out\[$chain\] is not fed by the last flop of its chain"
  }
  $sink disconnect
  $sink connect $previous
  incr reordered [llength $order]
  puts [format "chain %d: %d flops on %d clock leaves" $chain [llength $order] [llength $leaf_order]]
}
puts "$reordered flops restitched in leaf order"

# Repeaters that fed only the old scan order
set removed 1
while {$removed} {
  set removed 0
  foreach inst [$block getInsts] {
    if {![is_repeater $inst] || [[$inst findITerm Y] getNet] eq "NULL"} continue
    set net [[$inst findITerm Y] getNet]
    if {[$net getSigType] eq "CLOCK" || [llength [$net getBTerms]] || [llength [$net getITerms]] > 1} continue
    odb::dbInst_destroy $inst
    odb::dbNet_destroy $net
    incr removed
  }
}

# Clock wiring rule
# Twice the spacing on M5 to M7, where the tree is routed, at the usual width. Twice the width as
# well left 5,478 of the 22,053 markers after the router's second pass, all "Rect Only" on M5: a
# wide wire meeting a via of the usual width is not a rectangle, which M5 forbids.
set widths {}
set spacings {}
foreach name {M5 M6 M7} {
  set layer [[ord::get_db_tech] findLayer $name]
  lappend widths $name [expr {double([$layer getWidth]) / $dbu}]
  lappend spacings $name [expr {2.0 * [$layer getSpacing] / $dbu}]
}
create_ndr -name clock_spaced -width $widths -spacing $spacings
assign_ndr -ndr clock_spaced -all_clocks

# Port registers held to the mean
# Sign-off holds every register on a port path within 50 ps of the mean clock arrival of all the
# clock's registers, at every corner (port_registers.tcl). The counters behind their own clock
# gates come out of the tree up to 64 ps early at SS (the first ECO round of 9bec7d5 found twelve
# such leaves on the routed design), so each port register more than 35 ps early at SS moves behind
# two buffers of its own on its leaf, which add about 35 ps. Done here, before timing repair, so that
# setup and hold are repaired against the clock that these registers will have. It comes before the
# constraints are read on the built tree, whose input delays name a register's clock pin as their
# reference: with the leaves changed under them, hold repair crashed in OpenSTA's path pessimism
# removal (signal 11 in ArrivalVisitor::pruneCrprArrivals).
set_propagated_clock [all_clocks]
estimate_parasitics -placement
source [file join [file dirname [info script]] port_registers.tcl]
set registers [port_registers]
set means [clock_means]
set early_leaves {}
dict for {name flag} $registers {
  set clock_pin [get_pins $name/CLK]
  dict for {clock corners} [pin_arrivals $clock_pin] {
    if {[dict exists $corners slow] && [dict exists $means $clock slow]
        && [dict get $corners slow] < [dict get $means $clock slow] - 35.0} {
      dict lappend early_leaves [get_full_name [get_nets -of_objects $clock_pin]] $clock_pin
    }
  }
}
set port_cell [lindex [get_lib_cells */BUFx4f_ASAP7_75t_L] 0]
set delayed 0
dict for {leaf pins} $early_leaves {
  insert_buffer -buffer_cell $port_cell -net [get_nets $leaf] -load_pins $pins \
    -buffer_name clkbuf_port_$delayed -net_name clknet_port_$delayed
  set branch [[sta::sta_to_db_pin [lindex $pins 0]] getNet]
  $branch setSigType CLOCK
  insert_buffer -buffer_cell $port_cell -net [get_nets [$branch getName]] \
    -buffer_name clkbuf_port_late_$delayed -net_name clknet_port_late_$delayed
  [[sta::sta_to_db_pin [lindex $pins 0]] getNet] setSigType CLOCK
  puts "$leaf: [llength $pins] port registers behind two buffers"
  incr delayed
}
set means [clock_means]
set clock_pins {}
dict for {name flag} $registers {
  lappend clock_pins [get_pins $name/CLK]
}
lassign [worst_port_offset $clock_pins $registers $means] offset pin corner
puts [format "%d of %d port registers' leaves delayed; worst port register %.1f ps from the mean (%s at %s)" \
  $delayed [dict size $registers] $offset $pin $corner]

# Constraints on the built tree
# Port budgets count from the mean clock arrival at our registers, which exists only now.
set ::clock_tree_built 1
read_sdc constraints/func.sdc
unset_case_analysis [get_ports scan_en]
set_false_path -from [get_ports scan_en]
set_propagated_clock [all_clocks]
estimate_parasitics -placement
repair_design
report_clock_tree "tree"
report_slack "tree"

# Repair at both corners
# Setup repair is held to 20 moves on the worst path. On the first full-size run each move took
# about 40 s, and the 3,181 failing endpoints sat mostly behind clock-gate enables that only the
# RTL can shorten. Hold repair stops after 3,000 moves: on commit 22e12c3 it took the hold TNS from
# -43.2 ns to -1.0 ns in 2,700 moves, then added 700 buffers without changing it. The 5 ps margin
# comes on top of the 10 ps hold uncertainty.
repair_timing -setup -setup_margin 10 -repair_tns 0 -max_iterations 20 -verbose
repair_timing -hold -hold_margin 5 -max_iterations 3000 -verbose
detailed_placement
check_placement -verbose
estimate_parasitics -placement
report_clock_tree "repaired"
report_slack "repaired"
report_cell_usage

write_stage 6_cts
