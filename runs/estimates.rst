Parasitic estimates against extraction
======================================

The old layout lost most of its setup slack between the clock tree stage
and the routed design (-64.5 ps after the clock tree, -129.2 ps on global
routes before repair, -141.9 ps extracted). These probes look for where
the figure moves. Each read a database with the flow's constraints in both
modes, propagated clocks and the kit's layer RC (``setRC.tcl``), on two
threads beside the routing of the new netlist.

Final database of 36e4213, setup at SS:

========================================= ============ =========== ===================
Parasitics                                WNS (ps)     TNS (ns)    failing endpoints
========================================= ============ =========== ===================
sign-off's extraction                     -141.9       -155.1      2,312
placement estimate on the same placement  -147.3       -45.1       1,726
========================================= ============ =========== ===================

On the same cells and places, the placement estimate finds the worst path
as bad as the extraction does, but misses two thirds of the total. Of the
300 worst extracted endpoints, the first ten read 40 to 51 ps worse on the
estimate.

Clock tree database of 3adfbbe (new netlist):

========================================= ============ ===========
Clock wire model                          setup WNS    hold WNS, FF
========================================= ============ ===========
M5 (``set_wire_rc -clock -layer M5``,     -1.0         +4.0
the clock tree stage's report)
kit's clock figure (``setRC.tcl``)        -5.3         -40.3
global route of the route stage           -60.6        -14.4
========================================= ============ ===========

The clock tree stage models the tree on M5, where the router puts it, and
the kit's default figure for clock wires is 2.7 times as resistive, which
moves hold at FF by 44 ps. The largest step is from the placement estimate
to global routes on the same database (about 55 ps of setup). These
probes do not say which nets carry it; that comparison, net by net, is the
next step before any change to the margins of the early stages.
