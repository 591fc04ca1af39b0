# Timing ECO on the routed database of savannah_ser
# Threshold-voltage swaps keep each cell's drawing, so they come first and leave the wires alone.
# Buffers, sizing and new port and clock buffers then mend what swaps cannot, and only the nets
# that those touch are routed again.
#
# Two rounds. Round 1 (ECO_ROUND unset or 1) works on the routed database 7_route and writes
# 8_eco_placed. Round 2 (ECO_ROUND=2) works on 8_eco, round 1's routed result, with its own wires
# extracted, and writes 8_eco2_placed: round 1 times its new nets from estimates, and the wires
# that its route gives them and the nets that it routes again can miss what the estimates met.
# Round 2 leaves out useful skew and the port registers' clock buffers, and splits slow clock
# leaves before its repairs rather than after them, so that setup and hold are repaired against
# the clock that the leaves will have.
#
# Round 4 (ECO_ROUND=4) works on 8_eco3, the third round's result (threshold voltages only), with its
# wires extracted, and writes 8_eco4_placed. Rounds 1 and 2 met setup on their own figures (+5.1 and
# +3.9 ps on the layout of f341160) and lost it routed (-61.5 and -55.0 ps), because the nets that
# they create or change have no extracted wires and were timed from wire-load models: a new
# buffer's net read 2.6 fF there and 9.0 fF routed. Before its repairs, round 4 estimates every net
# from its placement, with the wire capacitance scaled to the extraction (extracted wire
# capacitance is 1.19 times the placement estimate over the block), and reads the SPEF over it: the
# routed nets keep their extracted wires, and the nets that the round creates or changes get
# placement estimates. Round 4 takes useful skew again, on buffers named apart from round 1's, feeds
# the split clock buffers above late port registers from above their leaf (or moves those
# registers' LVT clock buffers back to SLVT), runs the design repair after both, and neither delays
# early port registers nor splits clock leaves.
source [file join [file dirname [info script]] open.tcl]

set eco_round [expr {[info exists ::env(ECO_ROUND)] ? $::env(ECO_ROUND) : 1}]
if {$eco_round ni {1 2 4}} {
  error "ECO_ROUND must be 1, 2 or 4, not $eco_round"
}
set eco_source [dict get {1 7_route 2 8_eco 4 8_eco3} $eco_round]
set eco_stage [dict get {1 8_eco 2 8_eco2 4 8_eco4} $eco_round]
set setup_margin [dict get {1 5 2 10 4 10} $eco_round]
# Names of the clock buffers that split leaves: clkbuf_eco_N in round 1, clkbuf_eco2_N in round 2
set eco_name [dict get {1 eco 2 eco2 4 eco4} $eco_round]
# Names of the useful skew buffers: clkbuf_skew_N in round 1, clkbuf_skew4_N in round 4
set skew_name [dict get {1 skew 2 skew 4 skew4} $eco_round]
puts "ECO round $eco_round: $eco_source to ${eco_stage}_placed"
read_stage $eco_source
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
read_spef -corner slow $build/objects/$eco_source.spef
read_spef -corner fast $build/objects/$eco_source.spef
report_check_types -max_slew -max_capacitance -violators -digits 1 > $reports/${eco_stage}_electrical_start.rpt
report_checks -path_delay max -group_path_count 5 -format full_clock_expanded -fields {slew cap fanout} \
  -digits 1 > $reports/${eco_stage}_setup_start.rpt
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
report_check_types -max_slew -violators -digits 1 > $reports/${eco_stage}_slew.rpt
set drivers {}
set slew_file [open $reports/${eco_stage}_slew.rpt]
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

# Repairs that add cells
# What threshold voltages cannot mend gets new cells: slew buffers, useful skew, sizing and
# buffering for setup, port buffers, hold buffers and buffers for distant clock sinks. New nets have
# no extracted wires, so repair reads them from wire load models (EST-0027).
report_slack "after the swaps"
# A cell keeps its wires when only its threshold voltage changes, since the three flavours share
# one drawing.
proc drawing {inst} {
  regsub {_ASAP7_75t_(L|R|SL)$} [[$inst getMaster] getName] {} base
  return [list $base [$inst getLocation]]
}
set before {}
foreach inst [$block getInsts] {
  dict set before [$inst getName] [drawing $inst]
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
set dbu [[ord::get_db_tech] getDbUnitsPerMicron]
set_routing_layers -signal M2-M7 -clock M5-M7
foreach {layer adjustment} {M2 0.25 M3 0.2 M4 0.15 M5 0.15 M6 0.1 M7 0.1} {
  set_global_routing_layer_adjustment $layer $adjustment
}
if {$eco_round != 4} {
  repair_design -slew_margin 10 -cap_margin 10
}

# Registers on port paths, as sign-off counts them (port_registers.tcl)
source [file join [file dirname [info script]] port_registers.tcl]
set port_registers [port_registers]
puts "ECO: [dict size $port_registers] registers on port paths"

# Useful skew
# The key registers of the bucket table miss setup by up to 24 ps while their own paths out keep
# over 250 ps, because their leaves lie 40 ps earlier in the tree than the match registers that
# launch into them. A failing register off the port paths whose paths out keep at least 50 ps and
# whose input keeps 40 ps of hold slack moves to a buffer of its own on its leaf, one buffer a leaf,
# in two rounds so that a register freed by the first round can follow in the second. ECO round 2
# leaves this out; round 4 takes it again.
set skew_cell [lindex [get_lib_cells */BUFx4f_ASAP7_75t_L] 0]
set skewed 0
for {set round 1} {$round <= 2 && $eco_round in {1 4}} {incr round} {
  set failing {}
  foreach path_end [find_timing_paths -path_delay max -group_path_count 5000 -endpoint_path_count 1 \
      -slack_max 0.0 -corner slow] {
    lappend failing [$path_end pin]
  }
  set leaves {}
  foreach pin $failing {
    set inst [lindex [get_cells -of_objects $pin] 0]
    set clock_pin [get_pins -quiet [get_full_name $inst]/CLK]
    if {![llength $clock_pin] || [get_property $pin slack_min] < 40.0} continue
    if {[dict exists $port_registers [get_full_name $inst]]} continue
    set leaf [get_nets -of_objects $clock_pin]
    if {[string match clknet_skew* [get_full_name $leaf]]} continue
    set out_slack 1e9
    foreach output [get_pins -of_objects $inst -filter "direction==output"] {
      set out_slack [expr {min($out_slack, [get_property $output slack_max])}]
    }
    if {$out_slack < 50.0} continue
    dict lappend leaves [get_full_name $leaf] $clock_pin
  }
  dict for {leaf pins} $leaves {
    insert_buffer -buffer_cell $skew_cell -net [get_nets $leaf] -load_pins $pins \
      -buffer_name clkbuf_${skew_name}_$skewed -net_name clknet_${skew_name}_$skewed
    set branch [[sta::sta_to_db_pin [lindex $pins 0]] getNet]
    $branch setSigType CLOCK
    puts "[$branch getName]: [llength $pins] registers of $leaf"
    incr skewed
  }
  report_slack "useful skew round $round, [dict size $leaves] leaves"
}
puts "ECO: $skewed skew buffers"

# Port registers held to the mean
# Sign-off holds every register on a port path within 50 ps of the mean clock arrival of all the
# clock's registers, at every corner (port_registers.tcl). The clock tree stage delays the port
# registers that its tree leaves more than 35 ps early; each that the routed wires leave more than
# 35 ps early at SS moves behind two buffers of its own on its leaf, which add about 35 ps. ECO
# round 2 leaves this out.
set means [clock_means]
set early_leaves {}
dict for {name flag} [expr {$eco_round == 1 ? $port_registers : {}}] {
  set clock_pin [get_pins $name/CLK]
  dict for {clock corners} [pin_arrivals $clock_pin] {
    if {[dict exists $corners slow] && [dict exists $means $clock slow]
        && [dict get $corners slow] < [dict get $means $clock slow] - 35.0} {
      dict lappend early_leaves [get_full_name [get_nets -of_objects $clock_pin]] $clock_pin
    }
  }
}
set delayed 0
dict for {leaf pins} $early_leaves {
  insert_buffer -buffer_cell $skew_cell -net [get_nets $leaf] -load_pins $pins \
    -buffer_name clkbuf_port_$delayed -net_name clknet_port_$delayed
  set branch [[sta::sta_to_db_pin [lindex $pins 0]] getNet]
  $branch setSigType CLOCK
  insert_buffer -buffer_cell $skew_cell -net [get_nets [$branch getName]] \
    -buffer_name clkbuf_port_late_$delayed -net_name clknet_port_late_$delayed
  [[sta::sta_to_db_pin [lindex $pins 0]] getNet] setSigType CLOCK
  puts "$leaf: [llength $pins] port registers behind two buffers"
  incr delayed
}
set clock_pins {}
dict for {name flag} $port_registers {
  lappend clock_pins [get_pins $name/CLK]
}
lassign [worst_port_offset $clock_pins $port_registers [clock_means]] offset pin corner
puts [format "ECO: worst port register %.1f ps from the mean (%s at %s)" $offset $pin $corner]
puts "ECO: $delayed leaves delayed"
report_slack "port registers"

# Late port registers: split buffers fed from above their leaf, and LVT clock buffers back to SLVT
# Sign-off read nine port registers 59.4 ps late at SS on the layout of f341160, and so does
# port_registers.tcl, with one, two or three corners loaded. The nine lie below clkbuf_eco2_0, a
# buffer that round 2 split from leaf buffer clkbuf_leaf_106_clk_regs for the distant registers of
# that leaf after its own port register reading (40.8 ps at worst), and that adds 35 ps; the third
# round read only the registers below the buffers that it swapped. In round 4, every port register
# over 45 ps late at any loaded corner has its split buffer fed from the net above its leaf buffer,
# or else the LVT buffers on its clock path moved back to SLVT, nearest to the register first,
# until it is within 45 ps. This comes before the setup repair, which then sees the earlier capture.
proc lvt_clock_buffers {clock_pin} {
  set buffers {}
  set pin $clock_pin
  for {set level 0} {$level < 12} {incr level} {
    set driver [get_pins -quiet -of_objects [get_nets -of_objects $pin] -filter "direction==output"]
    if {![llength $driver]} break
    set cell [lindex [get_cells -of_objects [lindex $driver 0]] 0]
    set ref [get_property $cell ref_name]
    if {![regexp {^(BUF|ICG)} $ref]} break
    if {[regexp {^(BUF.*)_ASAP7_75t_L$} $ref -> base]} {
      lappend buffers [list $cell ${base}_ASAP7_75t_SL]
    }
    if {[string match ICG* $ref]} {
      set pin [get_pins [get_full_name $cell]/CLK]
    } else {
      set pin [lindex [get_pins -of_objects $cell -filter "direction==input"] 0]
    }
  }
  return $buffers
}
set late_limit 45.0
set late_swaps 0
if {$eco_round == 4} {
  for {set pass 1} {$pass <= 6} {incr pass} {
    set means [clock_means]
    set late {}
    dict for {name flag} $port_registers {
      set clock_pin [get_pins $name/CLK]
      dict for {clock corners} [pin_arrivals $clock_pin] {
        dict for {corner arrival} $corners {
          if {[dict exists $means $clock $corner] && $arrival > [dict get $means $clock $corner] + $late_limit} {
            dict set late $name $clock_pin
          }
        }
      }
    }
    puts "ECO: pass $pass, [dict size $late] port registers over $late_limit ps late"
    set count 0
    set done {}
    dict for {name clock_pin} $late {
      # A split buffer of an earlier round (clkbuf_eco_N, clkbuf_eco2_N) hangs below a leaf buffer
      # and adds one buffer's delay to its registers: it is fed from the net above the leaf instead
      set driver [lindex [get_pins -quiet -of_objects [get_nets -of_objects $clock_pin] -filter "direction==output"] 0]
      set split [sta::sta_to_db_inst [lindex [get_cells -of_objects $driver] 0]]
      if {[regexp {^clkbuf_eco2?_[0-9]+$} [$split getName]] && ![dict exists $done [$split getName]]} {
        set split_input [$split findITerm A]
        set leaf [[[$split_input getNet] getFirstOutput] getInst]
        set above [[$leaf findITerm A] getNet]
        $split_input disconnect
        $split_input connect $above
        dict set done [$split getName] 1
        puts "ECO: [$split getName] fed from [$above getName] above [$leaf getName] for $name"
        incr count
        continue
      }
      foreach entry [lvt_clock_buffers $clock_pin] {
        lassign $entry cell target
        set cell_name [get_full_name $cell]
        if {[dict exists $done $cell_name]} break
        replace_cell $cell [lindex [get_lib_cells */$target] 0]
        dict set done $cell_name 1
        puts "ECO: $cell_name to SLVT for $name"
        incr count
        break
      }
    }
    incr late_swaps $count
    if {$count == 0} break
  }
  lassign [worst_port_offset $clock_pins $port_registers [clock_means]] offset pin corner
  puts [format "ECO: worst port register %.1f ps from the mean after %d clock changes (%s at %s)" \
    $offset $late_swaps $pin $corner]
  report_slack "late port registers"

  # Placement estimates under the extracted wires
  # Every net is first estimated from its placement, with the kit's wire figures (setRC.tcl) and
  # the capacitance scaled to the extraction, and the SPEF is read over the estimates; the nets whose
  # pins this round has changed so far get their estimates back, since their extracted wires no
  # longer fit them. The repairs below then estimate each net that they create or change. This comes
  # after every edit that the repairs do not track: with estimates in place, an edit outside a
  # repair leaves its nets marked for estimation, and the next repair stops on them (EST-0104, seen
  # on a first trial of this round with the estimates read before the threshold voltage swaps).
  set_wire_rc -signal -resistance 3.23151E-02 -capacitance [expr {1.19 * 1.73323E-01}]
  set_wire_rc -clock -resistance 5.13971E-02 -capacitance [expr {1.19 * 1.44549E-01}]
  estimate_parasitics -placement
  read_spef -corner slow $build/objects/$eco_source.spef
  read_spef -corner fast $build/objects/$eco_source.spef
  set estimated 0
  foreach net [$block getNets] {
    if {[$net isSpecial]} continue
    set name [$net getName]
    if {![dict exists $connections $name] || [dict get $connections $name] ne [net_pins $net]} {
      set sta_net [sta::find_net $name]
      if {$sta_net eq "NULL" || $sta_net eq ""} {
        error "net $name not found in the timing graph"
      }
      est::estimate_parasitic_net $sta_net
      incr estimated
    }
  }
  puts "ECO: $estimated nets with changed pins estimated from their placement"
  report_slack "placement estimates under the extracted wires"
  repair_design -slew_margin 10 -cap_margin 10
  report_slack "design repair"
}

# Clock leaves with distant registers
# A leaf buffer can be left with a few registers far from the rest of its cluster, and the slew
# there comes from the wire. Registers of such a leaf that see 10 ps more than its nearest one get
# a buffer of their own, halfway along the wire. The limit is read at SS against 58 ps, since the
# wire makes SS and TT nearly equal and sign-off holds TT to 60 ps.
# Round 1 splits them after its hold repair, round 2 before its setup repair. The body runs at the
# script's own level, where the database handles lie.
proc split_clock_leaves {} {
  uplevel #0 {
    set clock_slew_limit 58.0
    set split_buffer [[ord::get_db] findMaster BUFx12_ASAP7_75t_SL]
    set banks {}
    foreach inst [$block getInsts] {
      if {[[$inst getMaster] isBlock]} {
        lappend banks $inst
      }
    }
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
      set driver_x [expr {([$box xMin] + [$box xMax]) / 2}]
      set driver_y [expr {([$box yMin] + [$box yMax]) / 2}]
      set sinks_x [expr {$x / [llength $distant]}]
      set sinks_y [expr {$y / [llength $distant]}]
      # Halfway along the wire, or as near to halfway towards the leaf buffer as keeps it 3 um off
      # every bank: round 2 of 9bec7d5 put one 3 um from u_bank_5, and its leaf's wire over the
      # bank ended in a short on M6 that the router left.
      set keep [expr {round(3.0 * $dbu)}]
      set middle_x $driver_x
      set middle_y $driver_y
      for {set step 10} {$step >= 0} {incr step -1} {
        set at_x [expr {$driver_x + ($sinks_x - $driver_x) * $step / 20}]
        set at_y [expr {$driver_y + ($sinks_y - $driver_y) * $step / 20}]
        set clear 1
        foreach bank $banks {
          set bank_box [$bank getBBox]
          if {$at_x > [$bank_box xMin] - $keep && $at_x < [$bank_box xMax] + $keep
              && $at_y > [$bank_box yMin] - $keep && $at_y < [$bank_box yMax] + $keep} {
            set clear 0
          }
        }
        if {$clear} {
          set middle_x $at_x
          set middle_y $at_y
          break
        }
      }
      set buffer [odb::dbInst_create $block $split_buffer clkbuf_${eco_name}_$split]
      set branch [odb::dbNet_create $block clknet_${eco_name}_$split]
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
  }
}
if {$eco_round == 2} {
  split_clock_leaves
}

# Setup repair
# Registers keep their size, since a larger flop would take its clock leaf and scan enable net,
# with hundreds of pins, back to the router. A first trial that let them grow stopped in detailed
# routing on a scan enable pin without access (DRT-1231). A dont-touch on the registers stopped
# the repair when it buffered ahead of one of their pins (RSZ-3006, in round 2 of 9bec7d5 and in
# round 1 of eeaafce), so they keep their size through dont-use on every sequential cell, and no
# gate is cloned.
set sequential_cells {DFF*_ASAP7* SDF*_ASAP7* DHL*_ASAP7* DLL*_ASAP7* ICG*_ASAP7*}
set_dont_use $sequential_cells
repair_timing -setup -setup_margin $setup_margin -repair_tns 100 -max_iterations 150 -skip_gate_cloning \
  -verbose
unset_dont_use $sequential_cells
set_dont_use {*x1p*_ASAP7* *xp*_ASAP7* DFFHQx4_ASAP7*}
report_slack "after setup repair"

# Port buffers
# Placement and stitching give every digital input its buffer; an input that still meets a cell
# other than a buffer here stops the round, since a port buffer belongs to the stage that owns the
# ports.
set direct_ports {}
foreach port [$block getBTerms] {
  set net [$port getNet]
  if {[$port getIoType] ne "INPUT" || $net eq "NULL" || [$net getSigType] ne "SIGNAL"} continue
  foreach iterm [$net getITerms] {
    if {![regexp {^(BUF|HB)} [[[$iterm getInst] getMaster] getName]]} {
      lappend direct_ports [$port getName]
      break
    }
  }
}
if {[llength $direct_ports]} {
  error "inputs without a port buffer: $direct_ports"
}

# Hold repair
repair_timing -hold -hold_margin 5 -max_iterations 500 -verbose

if {$eco_round == 1} {
  split_clock_leaves
}
global_connect

# Only new and resized cells move
set held {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {[dict exists $before $name] && [dict get $before $name] eq [drawing $inst]
      && [$inst getPlacementStatus] eq "PLACED"} {
    $inst setPlacementStatus LOCKED
    lappend held $inst
  }
}
detailed_placement
foreach inst $held {
  $inst setPlacementStatus PLACED
}
check_placement -verbose
report_slack "placed"

# New wiring for every net whose pins changed or whose cells moved or changed size
set changed_cells {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {![dict exists $before $name] || [dict get $before $name] ne [drawing $inst]} {
    dict set changed_cells $name 1
  }
}
set rewired {}
foreach net [$block getNets] {
  if {[$net isSpecial]} continue
  set name [$net getName]
  set touched [expr {![dict exists $connections $name] || [dict get $connections $name] ne [net_pins $net]}]
  foreach iterm [$net getITerms] {
    if {[dict exists $changed_cells [[$iterm getInst] getName]]} {
      set touched 1
    }
  }
  if {$touched} {
    if {[$net getWire] ne "NULL"} {
      odb::dbWire_destroy [$net getWire]
    }
    dict set rewired $name 1
  }
}
puts "ECO: [dict size $changed_cells] cells added, resized or moved, [dict size $rewired] nets to route again"
foreach name [dict keys $rewired] {
  set pins [llength [[$block findNet $name] getITerms]]
  if {$pins > 20} {
    puts "ECO: $name with $pins pins to route again"
  }
}

# Guides of the changed nets only
# The database keeps the route stage's guides for every net, and the router routes again every net
# that has guides. Only the changed nets keep theirs, so the rest keep their wires as they are.
foreach net [$block getNets] {
  if {![$net isSpecial] && ![dict exists $rewired [$net getName]]} {
    $net clearGuides
  }
}
write_stage ${eco_stage}_placed
