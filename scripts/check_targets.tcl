# Targets of savannah_ser that sign-off does not measure, on the floorplan and the final layout
# Run from the repository root with the flow's environment: make check-targets
source flow/scripts/open.tcl

set failures 0
proc verdict {ok text} {
  global failures
  if {$ok} {
    puts "PASS $text"
  } else {
    puts "FAIL $text"
    incr failures
  }
}
proc finish {} {
  global failures
  if {$failures} {
    puts "CHECK TARGETS FAIL: $failures targets missed"
    exit 1
  }
  puts "CHECK TARGETS PASS"
  exit 0
}

set build $::env(DESIGN_BUILD)
foreach file [list $build/2_floorplan.odb $build/final.odb $build/final.def] {
  if {![file exists $file]} {
    verdict 0 "$file exists"
    finish
  }
}

# Starting utilisation and outline
set floorplan [odb::dbDatabase_create]
odb::read_db $floorplan $build/2_floorplan.odb
set block [[$floorplan getChip] getBlock]
set dbu [$block getDbUnitsPerMicron]
set core [$block getCoreArea]
set core_width [expr {double([$core dx]) / $dbu}]
set core_height [expr {double([$core dy]) / $dbu}]
set area 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[string match TAPCELL* [$master getName]]} continue
  set area [expr {$area + double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
}
set utilisation [expr {100.0 * $area / ($core_width * $core_height)}]
verdict [expr {abs($utilisation - 52.0) <= 0.5}] [format "starting utilisation %.2f%% (52%% within 0.5)" $utilisation]
set aspect [expr {$core_width / $core_height}]
verdict [expr {abs($aspect - 1.5) <= 0.015}] [format "core %.2f x %.2f um, aspect %.3f (1.5:1 within 1%%)" \
  $core_width $core_height $aspect]
odb::dbDatabase_destroy $floorplan

# Final layout at the slow corner, on extracted wires
read_stage final slow
set block [ord::get_db_block]
set tech [ord::get_db_tech]
set die [$block getDieArea]

# Threshold voltages
set cells 0
set slvt 0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set name [$master getName]
  if {[$master isBlock] || [regexp {^(FILLER|TAPCELL|DECAP)} $name]} continue
  incr cells
  if {[string match *_ASAP7_75t_SL $name]} {
    incr slvt
  }
}
set share [expr {100.0 * $slvt / max($cells, 1)}]
verdict [expr {$cells > 0 && $share <= 35.0}] [format "SLVT %d of %d cells, %.1f%% (at most 35%%)" $slvt $cells $share]

# Pin sides and layers
set misplaced {}
foreach bterm [$block getBTerms] {
  if {[$bterm getSigType] in {POWER GROUND}} continue
  set name [$bterm getName]
  if {[string match in_* $name]} {
    set side west
  } elseif {[string match out_* $name]} {
    set side east
  } else {
    set side south
  }
  set pins [$bterm getBPins]
  if {![llength $pins]} {
    lappend misplaced "$name unplaced"
    continue
  }
  foreach pin $pins {
    foreach box [$pin getBoxes] {
      set layer [[$box getTechLayer] getName]
      set edge_ok [switch $side {
        west {expr {[$box xMin] == [$die xMin]}}
        east {expr {[$box xMax] == [$die xMax]}}
        south {expr {[$box yMin] == [$die yMin]}}
      }]
      if {$layer ni {M4 M5 M6} || !$edge_ok} {
        lappend misplaced "$name ($layer, not on the $side edge or not on M4 to M6)"
      }
    }
  }
}
foreach line [lrange $misplaced 0 9] {
  puts "  $line"
}
verdict [expr {![llength $misplaced]}] "pins: ingress west, egress east, the rest south, all on M4 to M6 ([llength $misplaced] misplaced)"

# Signal wiring layers, from the final DEF's routed nets
set allowed {M1 M2 M3 M4 M5 M6 M7}
set high_nets {}
set vias {}
set def [open $build/final.def]
set in_nets 0
set net ""
set flagged 0
while {[gets $def line] >= 0} {
  if {!$in_nets} {
    set in_nets [string match "NETS *" $line]
    continue
  }
  if {[string match "END NETS*" $line]} break
  if {[regexp {^\s*- (\S+)} $line -> name]} {
    set net $name
    set flagged 0
  }
  foreach {match layer} [regexp -all -inline {(?:ROUTED|NEW) (\S+)} $line] {
    if {$layer ni $allowed && !$flagged} {
      lappend high_nets "$net on $layer"
      set flagged 1
    }
  }
  if {[regexp {\) ([A-Za-z]\w*)\s*;?\s*$} $line -> via] && $via ne "RECT"} {
    dict set vias $via $net
  }
}
close $def
foreach via [dict keys $vias] {
  set found [$tech findVia $via]
  if {$found eq "NULL"} {
    set found [$block findVia $via]
  }
  set top [expr {$found eq "NULL" ? "an unknown layer" : [[$found getTopLayer] getName]}]
  if {$top ni $allowed} {
    lappend high_nets "[dict get $vias $via] through $via to $top"
  }
}
foreach line [lrange $high_nets 0 9] {
  puts "  $line"
}
verdict [expr {$in_nets && ![llength $high_nets]}] "signal and clock wiring on M1 to M7 only ([llength $high_nets] nets above)"

# Core clock insertion at SS
set ::clock_tree_built 1
read_sdc constraints/func.sdc
set_propagated_clock [all_clocks]
# The timer takes extracted wires only once they are read back as SPEF.
extract_parasitics -ext_model_file $::env(ASAP7_DIR)/rcx_patterns.rules
file mkdir $build/objects
write_spef $build/objects/check_targets.spef
read_spef $build/objects/check_targets.spef
sta::worst_slack -max
set sinks [lsort -unique [concat [all_registers -clock clk -clock_pins] [get_pins {*/rclk */wclk}]]]
set worst 0.0
set worst_pin ""
set banks 0.0
set unclocked 0
foreach pin $sinks {
  set arrival ""
  set paths [[lindex [$pin vertices] 0] path_iterator rise max]
  while {[$paths has_next]} {
    set path [$paths next]
    if {[regexp {^\S+ slow \S+ clk \^ \(clock prop\)} [$path tag]] && ($arrival eq "" || [$path arrival] > $arrival)} {
      set arrival [$path arrival]
    }
  }
  $paths finish
  if {$arrival eq ""} {
    incr unclocked
    continue
  }
  set arrival [expr {$arrival * 1e12}]
  if {$arrival > $worst} {
    set worst $arrival
    set worst_pin [get_full_name $pin]
  }
  if {[string match */?clk [get_full_name $pin]]} {
    set banks [expr {max($banks, $arrival)}]
  }
}
verdict [expr {$unclocked == 0 && [llength $sinks] > 0 && $worst <= 350.0}] [format \
  "clk insertion at SS %.1f ps at %s, banks %.1f ps, over %d sinks (at most 350 ps, %d without arrival)" \
  $worst $worst_pin $banks [llength $sinks] $unclocked]

finish
