# Figures of the final layout for the integration notes: clock insertion delay at the sinks and
# the pins by edge and layer
# Run from the repository root with the flow's environment, after the views: make integration-figures.
# VIEWS and VIEW_SOURCE name other views and another database. The script runs itself again for
# each corner (slow, fast) in a session of its own, on the views' SPEF of that corner, as sign-off
# times each corner alone. It stops with an error on a missing file or a clock without sinks.
source flow/scripts/open.tcl

set name $::env(DESIGN_NAME)
set build $::env(DESIGN_BUILD)
set views [expr {[info exists ::env(VIEWS)] ? $::env(VIEWS) : "$build/views"}]
set database [expr {[info exists ::env(VIEW_SOURCE)] ? $::env(VIEW_SOURCE) : "$build/final.odb"}]
set work $build/integration
file mkdir $work

proc statistics {values} {
  set sorted [lsort -real $values]
  return [list [llength $values] [lindex $sorted 0] [expr {[tcl::mathop::+ {*}$values] / [llength $values]}] \
    [lindex $sorted end]]
}

# Insertion delay at one corner
# Each sink's figure is its active edge's latency midway between early and late, as sign-off's SDC
# helper takes it (::clock_arrival::latencies); registers and banks are counted apart. Clock gates
# are no sinks.
if {[info exists ::env(FIGURE_CORNER)]} {
  set corner $::env(FIGURE_CORNER)
  read_views $corner
  read_db $database
  source $::env(ASAP7_DIR)/setRC.tcl
  set ::clock_tree_built 1
  read_sdc constraints/func.sdc
  read_spef $views/${name}_$corner.spef
  set banks [::clock_arrival::macros]
  set found {}
  dict for {clock pins} [::clock_arrival::latencies] {
    dict for {pin corners} $pins {
      set kind [expr {[[[$pin instance] cell] name] in $banks ? "banks" : "registers"}]
      dict for {scene seconds} $corners {
        dict lappend found [list $clock $kind] [expr {$seconds * 1e12}]
      }
    }
  }
  set result [open $work/insertion_$corner.tcl w]
  puts $result [list [dict map {key values} $found {statistics $values}]]
  close $result
  exit
}

foreach file [list $database $views/${name}_slow.spef $views/${name}_fast.spef] {
  if {![file exists $file]} {
    error "integration figures: $file missing"
  }
}

read_db $database
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set die [$block getDieArea]

puts "Figures of $database"
puts ""
puts "Clock insertion delay at the sinks (ps; min, mean, max of each sink's mean early and late latency)"
foreach corner {slow fast} {
  set ::env(FIGURE_CORNER) $corner
  file delete $work/insertion_$corner.tcl
  if {[catch {exec openroad -no_init -no_splash -threads [ord::thread_count] -exit [info script] \
    > $work/insertion_$corner.log 2>@1}]} {
    error "integration figures: the $corner session failed (see $work/insertion_$corner.log)"
  }
  set channel [open $work/insertion_$corner.tcl]
  lassign [read $channel] figures
  close $channel
  foreach clock {clk hclk} {
    if {![dict exists $figures [list $clock registers]]} {
      error "integration figures: no register sinks of $clock at $corner"
    }
    foreach kind {registers banks} {
      if {![dict exists $figures [list $clock $kind]]} continue
      lassign [dict get $figures [list $clock $kind]] count low mean high
      puts [format "  %-4s %-4s %-9s %5d sinks: min %6.1f  mean %6.1f  max %6.1f" \
        $corner $clock $kind $count $low $mean $high]
    }
  }
}

# Pins by edge and layer
# A pin's edge is the outline edge nearest its shape. Buses are counted under their name.
puts ""
puts "Signal pins by edge (name: count, layers, span along the edge in um)"
set edges {}
foreach bterm [$block getBTerms] {
  if {[$bterm getSigType] in {POWER GROUND}} continue
  set box [[lindex [$bterm getBPins] 0] getBBox]
  set layer [[[lindex [[lindex [$bterm getBPins] 0] getBoxes] 0] getTechLayer] getName]
  set distances [dict create \
    west [expr {[$box xMin] - [$die xMin]}] east [expr {[$die xMax] - [$box xMax]}] \
    south [expr {[$box yMin] - [$die yMin]}] north [expr {[$die yMax] - [$box yMax]}]]
  set edge [lindex [lsort -stride 2 -index 1 -integer $distances] 0]
  set position [expr {$edge in {south north} ? ([$box xMin] + [$box xMax]) / 2.0 : ([$box yMin] + [$box yMax]) / 2.0}]
  regsub {\[\d+\]$} [$bterm getName] {} bus
  dict lappend edges $edge [list $bus $layer [expr {$position / $dbu}]]
}
foreach edge {south west north east} {
  if {![dict exists $edges $edge]} {
    puts "  $edge: none"
    continue
  }
  set groups {}
  foreach pin [dict get $edges $edge] {
    lassign $pin bus layer position
    dict lappend groups $bus [list $layer $position]
  }
  puts "  $edge: [llength [dict get $edges $edge]] pins"
  set ordered {}
  dict for {bus pins} $groups {
    set positions [lmap pin $pins {lindex $pin 1}]
    lappend ordered [list $bus [llength $pins] [lsort -unique [lmap pin $pins {lindex $pin 0}]] \
      [tcl::mathfunc::min {*}$positions] [tcl::mathfunc::max {*}$positions]]
  }
  foreach group [lsort -real -index 3 $ordered] {
    lassign $group bus count layers low high
    puts [format "    %-16s %4d  %-10s %7.2f to %7.2f" $bus $count [join $layers ,] $low $high]
  }
}
exit 0
