# Timing ECO on the final database of savannah_ser
# The result is written as the routed stage of the ECO variant, which the finish script then fills
# and streams like the base flow.
source [file join [file dirname [info script]] open.tcl]

read_views
read_db $::env(ECO_START)
source $::env(ASAP7_DIR)/setRC.tcl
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

# Parasitics per corner
# Sign-off's own files when ECO_SPEF_DIR names them, else our extraction of the same wires.
set spef_dir [expr {[info exists ::env(ECO_SPEF_DIR)] ? $::env(ECO_SPEF_DIR) : ""}]
if {$spef_dir ne "" && [file exists $spef_dir/SS.spef] && [file exists $spef_dir/FF.spef]} {
  read_spef -corner slow $spef_dir/SS.spef
  read_spef -corner fast $spef_dir/FF.spef
} else {
  extract_parasitics -ext_model_file $::env(ASAP7_DIR)/rcx_patterns.rules
  write_spef $build/objects/eco_start.spef
  read_spef -corner slow $build/objects/eco_start.spef
  read_spef -corner fast $build/objects/eco_start.spef
}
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

# Repair
# Slew is repaired here as well: the route stage fixes it on global-route estimates only, and the
# first routed layout broke the limit at 111 pins on extracted wires.
remove_fillers
global_route -start_incremental
repair_design
repair_timing -setup -setup_margin 5 -repair_tns 0 -max_iterations 20 -verbose
repair_timing -hold -hold_margin 10 -verbose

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
set changed_cells {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {![dict exists $before $name] || [dict get $before $name] ne [list [[$inst getMaster] getName] [$inst getLocation]]} {
    dict set changed_cells $name 1
  }
}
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
global_route -end_incremental -allow_congestion -congestion_report_file $reports/9_eco_congestion.rpt

# Route
detailed_route -output_drc $reports/7_route_drc.rpt -verbose 1
check_antennas -report_file $reports/9_eco_antennas.rpt
if {![design_is_routed]} {
  error "nets left unrouted"
}

write_stage 7_route
