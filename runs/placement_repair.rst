Placement with setup repair
===========================

The first placement had no timing repair and missed the 5% mark by 53 ps.
Two changes followed. ``place.tcl`` now runs ``repair_timing -setup`` with
a 20 ps margin after the first legalisation, and the RTL (commit fa29486)
counts sent threads a cycle late in the flush controller, which took
``out_ready`` off the resident-count adder. The same commit split the wide
gated registers over eight clock gates each (74 ICGs in all), for the clock
tree that follows.

Both runs below went through synthesis, floorplan, power grid, scan flop
swap and placement with four threads, and were timed by
``flow/scripts/report.tcl`` (SS, ideal clocks, 5% derates, 30 ps
uncertainty).

Repair
------

On the RTL of 6bf3267 the repair started from 2,329 failing endpoints and
took 35 minutes::

    Iter | ... |    WNS   |   StTNS    |   EnTNS    |  Viol  |  Worst
       0*| ... | -105.205 |   -22663.3 |   -99474.5 |   2329 | u_flush.resident\[8\]$_SDFF_PN0_/D
    final| ... |   -0.114 |    -4700.1 |       -0.1 |    219 | u_bucket_table.largest_q\[1\]$_SDFF_PN0_/D
    Inserted 211 buffers, 2 to split loads.
    Resized 2084 instances: 469 up, 0 up match, 0 down, 1615 VT

The figures in the log include the 20 ps margin. On fa29486 it started from
2,416 endpoints and ended at -9.2 ps against the margin, with 396 buffers
and 3,312 resized cells.

Figures
-------

================================= ============== ==============
Item                              6bf3267        fa29486
================================= ============== ==============
cells after synthesis             55,901         55,542
ICGs                              16             74
area after placement (um2)        11,118         11,165
utilisation after placement       58%            58%
``func`` setup WNS at SS          +3.8 ps        -6.2 ps
``func`` setup TNS at SS          0              -22.1 ps
count-update loop, reg to reg     +15.9 ps       +1.1 ps
``hclk`` setup                    +782.9 ps      +806.6 ps
``shift`` setup WNS               not reported   +315.4 ps
================================= ============== ==============

Both meet the 5% mark (no worse than -50 ps). The worst path of the
fa29486 placement is in the count-update loop, from ``u_assign.wptr_q`` of
one bucket through the lane selection, the slot adder, the bank comparison,
the holds and the last-placed selection into ``u_assign.wptr_q`` of
another, 27 cells deep. The resident-count path is gone from the list.

Static drop estimate
--------------------

``make ir`` estimated the drop on the fa29486 placement (``ir.tcl``: TT,
every input toggling at 0.5, the banks at their Liberty power of about
5.5 mW each, which is above the specification's 4 mW, 75 mW in all). The
worst spot of both rails sat on the rows of the pin channel between banks 0
and 1, at (62.5, 47.3) um, beside the bank's pin edge::

    VDD [('rebuffer16067', 'M1', 62.532, 47.25, 0.0193), ...]

That channel had one core M5 pair 4 um from its west rows, and the rows
drew through their M1 and M2 rails. The grid now has an M5 pair between
every pair of the main M5 straps across the banks' span, and the bump map
takes the phase of the 50 um array that gives the lesser rail the most pad
area (12 bumps, 3,136 um2 on the lesser rail, against 9 bumps and 2,250 um2
for the array centred on the outline).

========================================== ======== ========
Grid and bumps (same placement)            VDD      VSS
========================================== ======== ========
first grid, array centred on the outline   2.59%    3.15%
first grid, array at the chosen phase      2.76%    2.54%
channel straps, array at the chosen phase  1.87%    1.95%
========================================== ======== ========

The limit is 2.4% at the workload's power (3% at 1.25 times). These are
estimates from a placed database with assumed activity; the sign-off figure
comes from the routed design under the workload.

Not yet done
------------

The clock tree was not built in these runs, so the margin of the loop
against skew is unknown here. Hold was not timed.
