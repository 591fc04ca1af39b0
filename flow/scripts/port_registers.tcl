# Registers on port paths and their clock arrival against the mean, as sign-off measures them
# Sign-off's clocks check ('signoff help timing') holds every register on a port path within 5% of the
# period (50 ps at 1.0 GHz) of the mean clock arrival of all the clock's registers, at every corner.
# Each register's arrival is the mean of its early and late latency, and the mean is taken over
# every register of the clock, both as the SDC helper's ::clock_arrival::measure gives them (the
# constraints source that helper). The scan ports are left out, since the scan enable reaches every
# flop and sign-off counts port registers in the functional mode.

set port_skew_limit 50.0

# Names of the registers on a path from a functional input or to a functional output
proc port_registers {} {
  set inputs {}
  foreach port [all_inputs -no_clocks] {
    if {![string match scan_* [get_full_name $port]]} {
      lappend inputs $port
    }
  }
  set outputs {}
  foreach port [all_outputs] {
    if {![string match scan_* [get_full_name $port]]} {
      lappend outputs $port
    }
  }
  set registers {}
  foreach cell [concat [get_fanout -from $inputs -endpoints_only -only_cells -flat] \
      [get_fanin -to $outputs -startpoints_only -only_cells -flat]] {
    # Clock gates are no sinks of the tree, and sign-off leaves them out
    if {[llength [get_pins -quiet [get_full_name $cell]/CLK]] && ![string match ICG* [get_property $cell ref_name]]} {
      dict set registers [get_full_name $cell] 1
    }
  }
  return $registers
}

# {clock {corner mean_ps}}: the mean clock arrival of each clock's registers at each loaded corner
proc clock_means {} {
  set means {}
  foreach clock [all_clocks] {
    if {[$clock is_virtual]} continue
    lassign [::clock_arrival::measure [get_full_name $clock]] name pins corners
    dict for {corner seconds} $corners {
      dict set means $name $corner [expr {$seconds * 1e12}]
    }
  }
  return $means
}

# {clock {corner arrival_ps}}: a register clock pin's arrival as sign-off takes it
proc pin_arrivals {pin} {
  set vertex [lindex [$pin vertices] 0]
  set arrivals {}
  dict for {clock corners} [::clock_arrival::at_vertex $vertex rise] {
    dict for {corner seconds} $corners {
      dict set arrivals $clock $corner [expr {$seconds * 1e12}]
    }
  }
  return $arrivals
}

# The largest offset from the mean over the given register clock pins that are port registers, at any
# corner, as {offset_ps pin corner}
proc worst_port_offset {pins registers means} {
  set worst [list 0.0 "" ""]
  foreach pin $pins {
    set register [get_full_name [lindex [get_cells -of_objects $pin] 0]]
    if {![dict exists $registers $register]} continue
    dict for {clock corners} [pin_arrivals $pin] {
      dict for {corner arrival} $corners {
        if {![dict exists $means $clock $corner]} continue
        set offset [expr {abs($arrival - [dict get $means $clock $corner])}]
        if {$offset > [lindex $worst 0]} {
          set worst [list $offset [get_full_name $pin] $corner]
        }
      }
    }
  }
  return $worst
}
