Routing of the frozen RTL
=========================

``make route`` ran on the clock tree database of ``clock_tree.rst`` (RTL
22e12c3, flow scripts as committed after d1acaca), with eight threads.

Global route
------------

The first attempt kept the five rounds of rerouting of the earlier script.
After 20 minutes it was still rerouting in the first global route, and was
stopped. The router now stops after two rounds and leaves the rest to the
detailed router (``route.tcl``). The second attempt finished global routing
in about 5 minutes::

    Layer         Resource        Demand        Usage (%)    Max H / Max V / Total Overflow
    M2              429013        258558           60.27%             4 /  0 / 170
    M3              615064        350354           56.96%             0 /  1 /  1
    M4              519838        220875           42.49%             4 /  0 / 382
    M5              508784        132624           26.07%             0 /  1 /  1
    M6              421463        154823           36.73%             4 /  0 / 641
    M7              406765         11588            2.85%             0 /  1 /  1
    Total          2900927       1128822           38.91%            12 /  3 / 1196

The overflows are almost all horizontal, on M2, M4 and M6, and lie over the
two inner columns of banks and below them (x from 70 to 100 um, y from 0
to 60 um). The same probe on the first tree's database had put them over
the east column. A bank stands 33.6 um tall and 8.4 um wide with its pins
on a long edge, so every column of banks is a wall to the west-east data
flow: over a bank only M6 runs east-west, while M7 is nearly empty (2.9%).

Timing on the global routes fell well below the clock tree's figures,
because the detours through the congested columns lengthen the nets
of the loop and of the wide records::

    global route slow: setup WNS -165.3 ps TNS -167598.5 ps, hold WNS 14.3 ps TNS 0.0 ps
    global route fast: setup WNS 214.7 ps TNS 0.0 ps, hold WNS -6.4 ps TNS -81.1 ps
    repaired slow: setup WNS -119.3 ps TNS -138130.9 ps, hold WNS 17.5 ps TNS 0.0 ps
    repaired fast: setup WNS 214.6 ps TNS 0.0 ps, hold WNS 4.9 ps TNS 0.0 ps

Repair took setup to -119.3 ps (2,379 failing endpoints) and fixed hold with
146 buffers.

Detailed route
--------------

Detailed routing started at 16:21 with eight threads on the 1,196
overflows above, after antenna repair. It had not finished when this record
was written, 50 minutes later, so its DRC count and the routed timing are
not known, and no sign-off run has been made on this design.

Trial of banks on their side
----------------------------

A scratch variant of ``floorplan.tcl`` turned the banks on their side, so
that each stands 33.6 um wide and 8.4 um tall. Each pair is now a lower
bank (R270, pins on its top edge) and an upper bank (R90, pins on its
bottom edge) across the same 12.1 um channel, and the four pairs stand in
two columns of two, either side of the centre, with the 14.3 um band
between the rows of pairs. Rows keep 1.08 um from every bank edge. The
variant then ran the committed power grid (without its final grid check,
since the banks' M4 supply pins now run north-south and were not checked
against the bank straps), scan swap and placement without the timing
repair, and the same global-route probe as the committed route stage
(per-layer reserves, two rounds). The same probe on the committed
floorplan's placement (with its timing repair, before the clock tree) gave
the first column:

========= ================== ====================
Layer     Banks upright      Banks on their side
========= ================== ====================
M2        153                0
M4        722                9
M5        3                  1
M6        216                1
M7        3                  0
total     1,097              11
M7 usage  2.85%              10.51%
========= ================== ====================

With the banks on their side the west-east traffic passes between short
slabs, and the crossings over the banks move to M7, which was nearly
empty. The variant is not in the repository yet: its power grid needs bank
straps that cross the turned supply pins (M6 over the bank, with vias down
to M4), and its timing has not been looked at. It is the next floorplan.
