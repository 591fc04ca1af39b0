# Fill and the final files of savannah_ser
source [file join [file dirname [info script]] open.tcl]

read_stage 8_eco7
set build $::env(DESIGN_BUILD)
set platform $::env(ASAP7_DIR)
set flow_home [file normalize $platform/../..]
set reports $build/reports
file mkdir $reports $build/objects

# Fill
# Each threshold voltage has its own implant, so a gap is filled with the flavour of its neighbours.
filler_placement {FILLER_ASAP7_75t_L FILLERxp5_ASAP7_75t_L FILLER_ASAP7_75t_R FILLERxp5_ASAP7_75t_R \
  FILLER_ASAP7_75t_SL FILLERxp5_ASAP7_75t_SL}
global_connect
check_placement -verbose

# Final checks
if {![design_is_routed -verbose]} {
  error "nets left unrouted"
}
check_antennas -report_file $reports/final_antennas.rpt
# Markers of the last detailed route, that of the sixth ECO round
set markers 0
set drc [open $reports/8_eco6_drc_final.rpt]
foreach line [split [read $drc] "\n"] {
  if {[string match "violation type:*" [string trim $line]]} {
    incr markers
  }
}
close $drc
puts "router DRC markers: $markers"

# Database, DEF and netlist
# The netlist leaves out fill and taps, which have no signal pins.
write_db $build/final.odb
write_def $build/final.def
write_verilog -remove_cells {FILLER* TAPCELL*} $build/final.v

# Stream
# KLayout finds the LEFs relative to the DEF, so the technology file is written for the DEF's folder.
# The bank macro has no GDS, and is left as an empty cell.
if {![info exists ::env(PYTHON_EXE)]} {
  error "PYTHON_EXE must name a Python that has the klayout module"
}
set lefs $::env(LEFS)
exec $::env(PYTHON_EXE) $flow_home/util/generate_klayout_tech.py --template $platform/KLayout/asap7.lyt \
  --output $build/objects/klayout.lyt --lef-files {*}$lefs --reference-dir $build --map-files
set cell_gds [glob $platform/gds/asap7sc7p5t_28_{L,R,SL}_220121a.gds]
exec env GDS_ALLOW_EMPTY=fake.* klayout -zz -rd design_name=$::env(DESIGN_NAME) -rd in_def=$build/final.def \
  -rd in_files=$cell_gds -rd seal_file= -rd out_file=$build/final.gds -rd tech_file=$build/objects/klayout.lyt \
  -rd layer_map= -r $flow_home/util/def2stream.py >@ stdout 2>@ stderr

# Layout picture
exec $::env(PYTHON_EXE) [file join [file dirname [info script]] layout_picture.py] $build/final.gds $build/final.png

# Timing on extracted wires, functional mode
set ::clock_tree_built 1
read_sdc constraints/func.sdc
set_propagated_clock [all_clocks]
extract_parasitics -ext_model_file $platform/rcx_patterns.rules
write_spef $build/objects/final.spef
read_spef -corner slow $build/objects/final.spef
read_spef -corner fast $build/objects/final.spef
foreach scene {slow fast} {
  puts [format "final %s: setup WNS %.1f ps TNS %.1f ps, hold WNS %.1f ps TNS %.1f ps" $scene \
    [sta::worst_slack -max -scene $scene] [sta::total_negative_slack -max -scene $scene] \
    [sta::worst_slack -min -scene $scene] [sta::total_negative_slack -min -scene $scene]]
}
report_checks -path_delay max -scenes slow -format full_clock_expanded -digits 1 > $reports/final_setup.rpt
report_checks -path_delay min -scenes fast -format full_clock_expanded -digits 1 > $reports/final_hold.rpt
report_check_types -max_slew -max_capacitance -violators -digits 1 > $reports/final_electrical.rpt
# Clock pins over 58 ps at SS, the limit that the ECO reads against sign-off's 60 ps at TT
set slow_clock_pins 0
set worst_clock_slew 0.0
foreach pin [get_pins -hierarchical */CLK] {
  set slew [expr {max([get_property $pin slew_max_rise], [get_property $pin slew_max_fall])}]
  set worst_clock_slew [expr {max($worst_clock_slew, $slew)}]
  if {$slew > 58.0} {
    incr slow_clock_pins
  }
}
puts [format "final: %d clock pins over 58 ps at SS, worst %.1f ps" $slow_clock_pins $worst_clock_slew]
report_design_area
report_cell_usage
