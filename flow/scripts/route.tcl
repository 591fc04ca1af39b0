# Routing of savannah_ser
source [file join [file dirname [info script]] open.tcl]

read_stage 6_cts
set ::clock_tree_built 1
read_sdc constraints/func.sdc

# Both modes, as in the clock tree stage
unset_case_analysis [get_ports scan_en]
set_false_path -from [get_ports scan_en]
set_propagated_clock [all_clocks]
set_dont_use {*x1p*_ASAP7* *xp*_ASAP7* DFFHQx4_ASAP7*}
set reports $::env(DESIGN_BUILD)/reports
file mkdir $reports

proc report_slack {label} {
  foreach scene {slow fast} {
    puts [format "%s %s: setup WNS %.1f ps TNS %.1f ps, hold WNS %.1f ps TNS %.1f ps" $label $scene \
      [sta::worst_slack -max -scene $scene] [sta::total_negative_slack -max -scene $scene] \
      [sta::worst_slack -min -scene $scene] [sta::total_negative_slack -min -scene $scene]]
  }
}

# Layers
# Signals stop at M7, and M8 and M9 carry only supply. The tree keeps to M5 to M7 under its wiring rule.
set_routing_layers -signal M2-M7 -clock M5-M7

# Capacity held back for the detailed router
# The lower layers carry the cells' pins and keep more in reserve. A flat 0.25 left global route with
# 738 overflows, nearly all horizontal over the east column of banks, where M6 is the only layer open;
# these figures left 31 on the same placement.
foreach {layer adjustment} {M2 0.25 M3 0.2 M4 0.15 M5 0.15 M6 0.1 M7 0.1} {
  set_global_routing_layer_adjustment $layer $adjustment
}

# Global route
# The egress read registers sit in the south-east corner, so the read data of the four southern
# banks run east over the third pair of banks, where M6 is the only horizontal layer open. After
# two rounds of rerouting 347 overflows were left there, and detailed routing spent over an hour in
# one worker on its tenth pass. Five rounds leave none, for 42 ps of worst slack on the detours
# (-102.4 against -60.6 ps) and about the same total (-12.4 against -11.6 ns).
pin_access
global_route -congestion_iterations 5 -allow_congestion -congestion_report_file $reports/7_congestion.rpt -verbose
estimate_parasitics -global_routing
report_slack "global route"

# Repair on routed wires
# Slew and load are repaired to 80% and 90% of their limits: on the first routed layout, extracted
# wires broke the 320 ps slew limit at 111 pins (up to 386 ps on a 117 um net from a scan flop)
# that met it on global-route estimates.
repair_design -slew_margin 20 -cap_margin 10
global_route -start_incremental
detailed_placement
global_route -end_incremental -allow_congestion -congestion_report_file $reports/7_congestion_design.rpt
estimate_parasitics -global_routing
# Twenty iterations took the second placement from -73.1 ps to -41.3 ps on global routes, still
# gaining about 1 ps an iteration, so the repair gets sixty.
repair_timing -setup -setup_margin 10 -repair_tns 0 -max_iterations 60 -verbose
repair_timing -hold -hold_margin 5 -max_iterations 2000 -verbose
global_route -start_incremental
detailed_placement
global_route -end_incremental -allow_congestion -congestion_report_file $reports/7_congestion_timing.rpt
estimate_parasitics -global_routing
report_slack "repaired"

# Antennas
repair_antennas -iterations 5
check_placement -verbose

# Detailed route
# Forty passes bound the run. Past about twenty the router only circles a few stubborn markers,
# and those are left to the ECO stage.
detailed_route -output_drc $reports/7_route_drc.rpt -droute_end_iter 40 -verbose 1
check_antennas -report_file $reports/7_antennas.rpt
if {![design_is_routed]} {
  error "nets left unrouted"
}

write_stage 7_route
