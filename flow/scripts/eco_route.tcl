# Detailed route of the ECO's changed nets
source [file join [file dirname [info script]] open.tcl]

read_stage 8_eco_placed
set block [ord::get_db_block]
set reports $::env(DESIGN_BUILD)/reports

set_routing_layers -signal M2-M7 -clock M5-M7
foreach {layer adjustment} {M2 0.25 M3 0.2 M4 0.15 M5 0.15 M6 0.1 M7 0.1} {
  set_global_routing_layer_adjustment $layer $adjustment
}

# Nets that the changed nets hold
# The changed nets come with guides from the ECO stage. Two runs that routed only those stopped in
# the third pass on a scan enable pin that no changed net reaches (DRT-1231), when the router went
# to rip up that net's old wires beside new ones. Its wires are taken out here, and a new
# connection of one pin has global route give it guides.
set routed {}
foreach net [$block getNets] {
  if {![$net isSpecial] && [llength [$net getGuides]]} {
    dict set routed [$net getName] 1
  }
}
global_route -start_incremental
foreach name {{u_bucket_table.g_key\[8\].key_q\[12\]$_DFF_P_}} {
  set iterm [[$block findInst $name] findITerm SE]
  set net [$iterm getNet]
  if {[$net getWire] ne "NULL"} {
    odb::dbWire_destroy [$net getWire]
  }
  $iterm disconnect
  $iterm connect $net
  dict set routed [$net getName] 1
  puts "[$net getName]: [llength [$net getITerms]] pins routed again"
}
global_route -end_incremental -allow_congestion -congestion_report_file $reports/8_eco_route_congestion.rpt
foreach net [$block getNets] {
  if {![$net isSpecial] && ![dict exists $routed [$net getName]]} {
    $net clearGuides
  }
}
puts "ECO: [dict size $routed] nets to route"

detailed_route -output_drc $reports/8_eco_drc.rpt -droute_end_iter 20 -verbose 1
if {![design_is_routed]} {
  error "nets left unrouted"
}

# Extraction here would drop the router's patches from the database written below, so the
# extracted result is read by the next session.
if {[check_antennas -report_file $reports/8_eco_antennas.rpt] > 0} {
  error "antenna violations after the ECO's routing"
}
write_stage 8_eco
