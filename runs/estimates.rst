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

Worst path of the new clock tree
--------------------------------

The worst path is the same on both estimates of the clock tree database,
from ``u_regs.clear_follow`` into ``u_regs.counter[127]``, bit 31 of
counter 3, and the clock arrivals at its two ends differ by at most 8 ps
between the estimates. The data path is a chain of 15 OR3 and OR4 gates, the
carry of ``counter + increment``, about 40 ps a gate::

    placement estimate    1126.9 data arrival, -1.0 slack
    global route          1188.9 data arrival, -60.6 slack

Each gate of the chain loses 1 to 4 ps to the routed wires, which adds up
to 62 ps over the path. Synthesis maps the adders with ABC against the
full 1,000 ps period (``ABC_CLOCK_PERIOD_IN_PS``), with no allowance for
wires, clock skew, setup time or OCV, so a ripple carry of about 830 ps
meets its target there.

Synthesis target
----------------

Two scratch syntheses of the frozen RTL tested that idea, each with the
committed ``flow/config.mk`` and one setting changed on make's command
line. Slack is from OpenSTA on the synthesised netlist at SS with the
functional constraints and no wires, so it shows only the logic:

=================================== ========== ========= ================
Synthesis                           cells      area      worst slack
=================================== ========== ========= ================
committed (speed script, 1,000 ps)  57,491     10,025    +157.9 ps
``ABC_CLOCK_PERIOD_IN_PS = 700``    57,491     10,025    (same netlist)
``ABC_AREA = 1``, 700 ps            64,009     10,326    +53.3 ps
=================================== ========== ========= ================

The flow's speed script (``&if -g``, ``&nf`` and ``&syn2`` rounds, then
``buffer``, ``upsize`` and ``dnsize``) does not use the period, and the
700 ps run wrote a netlist identical byte for byte. The other ABC script
maps against the period but gave slower logic with 11% more cells. The
committed synthesis therefore stays. The logic alone leaves 158 ps, so the
setup misses come from the wires and the clock tree, and the counter
carry is left to repair and threshold voltages.
