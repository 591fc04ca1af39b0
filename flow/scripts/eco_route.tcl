# Detailed route of the ECO's changed nets
# Round 1 (ECO_ROUND unset or 1) routes 8_eco_placed against 7_route and writes 8_eco; round 2
# (ECO_ROUND=2) routes 8_eco2_placed against 8_eco and writes 8_eco2; round 4 (ECO_ROUND=4) routes
# 8_eco4_placed against 8_eco3 and writes 8_eco4; round 6 (ECO_ROUND=6) routes 8_eco6_placed against
# 8_eco5 and writes 8_eco6.
source [file join [file dirname [info script]] open.tcl]

set eco_round [expr {[info exists ::env(ECO_ROUND)] ? $::env(ECO_ROUND) : 1}]
set eco_source [dict get {1 7_route 2 8_eco 4 8_eco3 6 8_eco5} $eco_round]
set eco_stage [dict get {1 8_eco 2 8_eco2 4 8_eco4 6 8_eco6} $eco_round]
set reports $::env(DESIGN_BUILD)/reports

# Sessions of the route
# The router can stop (DRT-1231) on a pin of a held net that it rips up beside the new wiring, as
# on the SE pin of u_match.match_record[169] in round 1 of e97bbf2, although pin_access finds an
# access point there. Such a net must route from scratch. A second detailed_route in the session
# that stopped starts from the router's stale state: in round 1 of 3dadd69, after three stops and
# retries in one session, it began with 8,117 markers and kept 4,598 from its sixth pass to its
# twentieth, shorts and end-of-line keep-outs all over the block; round 2 of 211d9f5 had kept 1,297
# after one such retry. So this session only starts the route, each attempt in a fresh session of
# its own, and after a stop adds the named pins to a list whose nets lose their wires in the next
# attempt, at most eight times (a stop comes two minutes into the first pass; round 1 of e97bbf2
# met three in turn).
set access_pins $reports/${eco_stage}_access_pins.txt
if {![info exists ::env(ECO_ROUTE_ATTEMPT)]} {
  close [open $access_pins w]
  for {set attempt 1} {1} {incr attempt} {
    set ::env(ECO_ROUTE_ATTEMPT) $attempt
    set transcript $reports/${eco_stage}_route_attempt$attempt.txt
    set failed [catch {exec openroad -no_init -no_splash -threads [ord::thread_count] -exit [info script] \
      > $transcript 2>@1}]
    set channel [open $transcript]
    set text [read $channel]
    close $channel
    puts $text
    if {!$failed} {
      exit 0
    }
    set pins [regexp -all -inline {Pin (\S+) does not have access point} $text]
    if {![llength $pins] || $attempt >= 9} {
      error "ECO route attempt $attempt failed (see $transcript)"
    }
    set channel [open $access_pins a]
    foreach {line pin} $pins {
      puts $channel $pin
      puts "ECO: $pin without access in attempt $attempt; its net is routed again in the next attempt"
    }
    close $channel
  }
}

read_stage ${eco_stage}_placed
set block [ord::get_db_block]

set_routing_layers -signal M2-M7 -clock M5-M7
foreach {layer adjustment} {M2 0.25 M3 0.2 M4 0.15 M5 0.15 M6 0.1 M7 0.1} {
  set_global_routing_layer_adjustment $layer $adjustment
}

# Nets that the changed nets hold
# Every net that keeps its wires is held as it is. Two runs that routed only the changed nets
# stopped in the third pass on a scan enable pin that no changed net reaches (DRT-1231), where the
# router went to rip up that net's old wires beside new ones. A third, with that net routed again,
# kept 21 shorts (20 on M2) from its sixth pass to its twelfth: held wires lay over the pins of new
# and resized cells. So every net with wiring on M1, V1, M2 or V2 over a cell that the ECO added,
# moved or resized loses its wires here as well.
proc drawing {master location} {
  regsub {_ASAP7_75t_(L|R|SL)$} [$master getName] {} base
  return [list $base $location]
}
set routed_db [odb::dbDatabase_create]
odb::read_db $routed_db $::env(DESIGN_BUILD)/$eco_source.odb
set before {}
foreach inst [[[$routed_db getChip] getBlock] getInsts] {
  dict set before [$inst getName] [drawing [$inst getMaster] [$inst getLocation]]
}
odb::dbDatabase_destroy $routed_db
set bin 2000
set cells {}
set changed 0
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {[dict exists $before $name] && [dict get $before $name] eq [drawing [$inst getMaster] [$inst getLocation]]} {
    continue
  }
  set box [$inst getBBox]
  set rect [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
  incr changed
  for {set gx [expr {[$box xMin] / $bin}]} {$gx <= [$box xMax] / $bin} {incr gx} {
    for {set gy [expr {[$box yMin] / $bin}]} {$gy <= [$box yMax] / $bin} {incr gy} {
      dict lappend cells $gx,$gy $rect
    }
  }
}
proc over_changed_cell {net} {
  global cells bin
  set wire [$net getWire]
  if {$wire eq "NULL"} {
    return 0
  }
  set paths [odb::dbWirePathItr]
  $paths begin $wire
  set path [odb::dbWirePath]
  set shape [odb::dbWirePathShape]
  while {[$paths getNextPath $path]} {
    while {[$paths getNextShape $shape]} {
      set layer [$shape cget -layer]
      if {$layer eq "NULL" || [$layer getName] ni {M1 V1 M2 V2}} {
        continue
      }
      set box [$shape cget -shape]
      set x0 [$box xMin]; set y0 [$box yMin]; set x1 [$box xMax]; set y1 [$box yMax]
      for {set gx [expr {$x0 / $bin}]} {$gx <= $x1 / $bin} {incr gx} {
        for {set gy [expr {$y0 / $bin}]} {$gy <= $y1 / $bin} {incr gy} {
          if {![dict exists $cells $gx,$gy]} {
            continue
          }
          foreach rect [dict get $cells $gx,$gy] {
            lassign $rect a0 b0 a1 b1
            if {$x0 < $a1 && $x1 > $a0 && $y0 < $b1 && $y1 > $b0} {
              return 1
            }
          }
        }
      }
    }
  }
  return 0
}
set again {}
foreach net [$block getNets] {
  if {![$net isSpecial] && [over_changed_cell $net]} {
    lappend again $net
  }
}

# Scan nets near the changes are held
# Round 1 of e97bbf2 stopped three times on a scan pin of a held net (DRT-1231), on the SE pins of
# u_match.match_record[169] and u_egress.gen_entry[2].u_entry.q[180] and on the SI pin of
# u_match.m_hit[6][0], 2.7, 1.4 and 8.4 um from a changed cell. Flow 211d9f5 routed from scratch
# every scan enable and scan input net with a pin within 10 um of a changed cell (7,585 nets in
# round 1, 7,107 in round 2): round 1 then began with 22,898 markers, round 2 with 25,711 and kept
# 1,297 from its second pass on, and the second round started 40 ps worse on the rerouted
# result. Those nets are held again, and a stop on a pin without access is met by a new attempt.
# Nets of the pins without access in earlier attempts
set channel [open $access_pins]
foreach pin [split [string trim [read $channel]] \n] {
  if {$pin eq ""} continue
  set slash [string last / $pin]
  set inst [$block findInst [string range $pin 0 $slash-1]]
  if {$inst eq "NULL"} {
    set inst [$block findInst [string map {\\ {}} [string range $pin 0 $slash-1]]]
  }
  if {$inst eq "NULL"} {
    error "instance of $pin not found"
  }
  set net [[$inst findITerm [string range $pin $slash+1 end]] getNet]
  if {[$net getWire] ne "NULL" && $net ni $again} {
    lappend again $net
    puts "ECO: [$net getName] routed again for $pin, without access in an earlier attempt"
  }
}
close $channel
foreach net $again {
  odb::dbWire_destroy [$net getWire]
  if {[$net getSigType] eq "CLOCK"} {
    puts "ECO: clock net [$net getName] routed again"
  }
}
puts "ECO: $changed cells added, moved or resized; [llength $again] other nets with wiring over them\
  or stopped on are routed again"

# Guides for the nets without wires
# Incremental global route in a session that read a database gives no guides: the ECO's new nets
# had none, and a route without them left 126 nets unrouted. A whole global route gives every net
# guides, and only the nets without wires keep theirs, so the router holds the rest as they are.
pin_access
global_route -congestion_iterations 5 -allow_congestion -congestion_report_file $reports/${eco_stage}_route_congestion.rpt
set open_nets 0
foreach net [$block getNets] {
  if {[$net isSpecial]} {
    continue
  }
  if {[$net getWire] ne "NULL"} {
    $net clearGuides
  } elseif {[llength [$net getITerms]] + [llength [$net getBTerms]] > 1} {
    incr open_nets
  }
}
puts "ECO: $open_nets nets to route"

detailed_route -output_drc $reports/${eco_stage}_drc.rpt -drc_report_iter_step 1 -droute_end_iter 20 -verbose 1

# Markers that the router leaves
# Round 2's route kept four markers from its seventh pass to its twentieth: three end-of-line
# keep-outs on M4 and an M6 short between a held bank read net and a rerouted clock leaf. The
# router does not rip up a net that it holds, so each net named in a marker loses its wires and is
# routed again, at most twice. The last report's markers are written to ${eco_stage}_drc_final.rpt.
proc marker_nets {report} {
  set nets {}
  set markers 0
  set file [open $report]
  foreach line [split [read $file] "\n"] {
    set line [string trim $line]
    if {[string match "violation type:*" $line]} {
      incr markers
    } elseif {[string match "srcs:*" $line]} {
      foreach source [regexp -all -inline {net:\S+} $line] {
        dict set nets [string range $source 4 end] 1
      }
    }
  }
  close $file
  return [list $markers [dict keys $nets]]
}
set report $reports/${eco_stage}_drc.rpt
for {set attempt 1} {$attempt <= 2} {incr attempt} {
  lassign [marker_nets $report] markers names
  puts "ECO: $markers router markers on [llength $names] nets"
  if {$markers == 0} break
  foreach name $names {
    set net [$block findNet $name]
    if {$net eq "NULL"} {
      set net [$block findNet [string map {\\ {}} $name]]
    }
    if {$net eq "NULL"} {
      error "marker net $name not found"
    }
    # A marker against a supply strap is cleared by routing the signal net beside it again
    if {[$net isSpecial]} {
      puts "ECO: $name is a supply net and keeps its wires"
      continue
    }
    if {[$net getWire] ne "NULL"} {
      odb::dbWire_destroy [$net getWire]
    }
    puts "ECO: $name routed again for its markers"
  }
  # A congestion report of its own, since without one the report went to a file of no set name
  global_route -congestion_iterations 5 -allow_congestion \
    -congestion_report_file $reports/${eco_stage}_route_congestion_repair$attempt.rpt
  foreach net [$block getNets] {
    if {![$net isSpecial] && [$net getWire] ne "NULL"} {
      $net clearGuides
    }
  }
  set report $reports/${eco_stage}_drc_repair$attempt.rpt
  detailed_route -output_drc $report -droute_end_iter 20 -verbose 1
}
file copy -force $report $reports/${eco_stage}_drc_final.rpt
lassign [marker_nets $report] markers names
puts "ECO: $markers router markers left"
if {![design_is_routed -verbose]} {
  write_stage ${eco_stage}_unrouted
  error "nets left unrouted"
}

# Extraction here would drop the router's patches from the database written below, so the
# extracted result is read by the next session.
if {[check_antennas -report_file $reports/${eco_stage}_antennas.rpt] > 0} {
  write_stage ${eco_stage}_antennas
  error "antenna violations after the ECO's routing"
}
write_stage $eco_stage
