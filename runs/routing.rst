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

Detailed routing ran with eight threads on the 1,196 overflows above,
after antenna repair. Its first pass took 49 minutes and left 56,800
violations, most of them end-of-line keep-outs, shorts and spacing on M2 to
M4::

    [INFO DRT-0199]   Number of violations = 56800.
    Viol/Layer          M1     M2     V2     M3     V3     M4     V4     M5     V5     M6     V6     M7
    Short                0   5727    226   1919     70   1582     86    522     41    667      8     10
    eolKeepOut           0  11415      0   2804      0   3347      0    625      0    309      0     40

The second pass ran at about an hour a pass and had brought the count to
47,539 at 30% when it was stopped. A run of that kind does not converge in
any useful time, so there is no routed database, DRC count or sign-off run
of the upright floorplan.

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
empty. Commit 66b5235 takes this floorplan into the flow, with bank straps
that cross the turned supply pins (M6 every 2.7 um over the bank, stacked
vias down to M4; the power grid check passes), the clock buffer of each
bank in its channel, and the floorplan check rewritten for the turned
pairs. On the upright stitched placement the new check fails as it
should::

    FAIL 8 banks, 0 turned R270, each facing a bank turned R90 across a channel
    FAIL bank keep-outs clear (394 cells inside)

Placement of the turned floorplan
---------------------------------

``make place`` on commit 66b5235 (same RTL) and the same global-route probe
on its placement:

================================= =============== =================
Item                              Banks upright   Banks on their side
================================= =============== =================
commit of the flow                d1acaca         66b5235
area after placement (um2)        11,287          11,279
``func`` setup WNS at SS (ps)     -14.7           -44.5
``func`` setup TNS at SS (ns)     -0.67           -11.7
count-update loop, reg to reg     -14.7           -2.0
``hclk`` setup WNS at SS (ps)     +635.1          +737.8
``shift`` setup WNS at SS (ps)    +285.3          +371.5
global-route probe overflow       1,097           24
================================= =============== =================

``make ir`` on this placement (the same estimate as in
``placement_repair.rst``) read 2.32% on VDD and 2.33% on VSS at 1x, against
1.87% and 1.95% with the banks upright, still under 2.4%. The worst spots lie
just south of bank 4, at (112.9, 20.3) um, and in the south-west corner. The
die grew to 172.26 x 115.56 um with the frozen RTL's area, so the bump feed
points in ``signoff/savannah_ser.bumps.toml`` were generated again.

The overflow is gone in practice (16 of the 24 are vertical, on M5), and
M7 carries 11.4% of its capacity. Setup at placement got worse: the worst
path now runs from ``u_assign.x_valid`` into ``u_assign.wptr_q``, and more
endpoints fail, although the loop itself is at -2.0 ps. The placement still
meets the 5% mark (-50 ps). The clock tree, routing and a sign-off run of
this floorplan have not been made.

Clock tree of the turned floorplan
----------------------------------

``make cts`` on 66b5235 (four threads)::

    tree: clk insertion at SS 374.7 ps (worst sink u_match.match_record[143]$_DFFE_PP_/CLK), banks 326.8 ps, spread 104.0 ps
    tree slow: setup WNS -115.2 ps TNS -147911.0 ps, hold WNS -83.1 ps TNS -38600.2 ps
    tree fast: setup WNS 215.3 ps TNS 0.0 ps, hold WNS -66.9 ps TNS -38627.7 ps

After repair (20 setup moves, hold to its 3,000-move bound)::

    repaired slow: setup WNS -89.8 ps TNS -93433.6 ps, hold WNS 16.7 ps TNS 0.0 ps
    repaired fast: setup WNS 214.7 ps TNS 0.0 ps, hold WNS 4.5 ps TNS 0.0 ps

The design then held 69,178 cells and 11,941 um2.

The tree is 22 ps longer and 23 ps wider than with the banks upright
(352.3 ps, 81 ps), and setup before repair is 27 ps worse (-115.2 against
-88.0 ps). Routability was bought with timing, so the next runs must win
the skew back: the ungated registers still sit behind the delay buffers
that match the gated branches.

Routing of the turned floorplan
-------------------------------

``make route`` on f588374 (the turned floorplan's repaired tree, eight
threads) stopped in pin access, before global route::

    [ERROR DRT-0073] No access point for u_bank_1.u_ram/rdata_out[0] (fakeregfile_128x64).
    [ERROR DRT-0073] No access point for u_bank_0.u_ram/rdata_out[0] (fakeregfile_128x64).

The bank's signal pins are 24 nm squares on M4, 24 nm outside the ends of
its own M4 supply pins (0.096 um wide, so 0.072 um of wide-metal spacing
applies to them). Upright, a pin is reached along its M4 track, away from
the bank, and the supply pins play no part. On its side, the pin row runs
along the M4 tracks, so each pin must be reached by a V4 via on the pin,
whose M4 enclosure then lies 24 nm from a supply pin's end wherever the two
line up. The global-route probes that chose this floorplan never ran pin
access.

The banks stand upright again, and the pairs are spread instead:
alternately on the south and the north edge from west to east, so that any
north-south cut crosses one bank at most (79.8 um of free height against
46.2 um with two columns of two pairs). The pairs first stood 4.3 um in
from the core edge, and pdngen stopped on the slivers between::

    [WARNING PDN-0178] Remaining channel (1.8080, 1.0710) - (45.5520, 4.4080) on M7 for nets: VSS
    [ERROR PDN-0179] Unable to repair all channels.

so they now stand flush with it, and the south pins moved into the gaps
between the south pairs.

The floorplan check is back to facing pairs of MY and R0 banks. On the
turned placement it fails as it should::

    FAIL 8 banks, 0 mirrored, each mirrored bank facing an unmirrored one across a channel

Staggered pairs
---------------

``make stitch`` (eight threads) and ``cts.tcl`` with SLVT buffers (five
threads, on a copy of the stitched placement) on the staggered floorplan,
same RTL (22e12c3), with the global-route probe (pin access included) on the
stitched placement:

================================= =============== ============== ==============
Item                              Two columns     On their side  Staggered
================================= =============== ============== ==============
commit of the flow                d1acaca         66b5235        5f3be34
setup WNS at SS, placement (ps)   -14.7           -44.5          -74.0
setup TNS at SS, placement (ns)   -0.67           -11.7          -14.3
global-route probe overflow       1,097           24             127
pin access                        passed          failed         passed
clk insertion at SS (ps)          352.3           374.7          304.0
clk spread at SS (ps)             81              104            67.7
setup WNS after the tree (ps)     -48.3           -89.8          -74.4
================================= =============== ============== ==============

The tree of the staggered floorplan is built from SLVT buffers. On the
turned placement the same change took the insertion delay from 374.7 ps to
323.8 ps and the spread from 104 ps to 85.3 ps, and setup before repair from
-115.2 ps to -107.0 ps. Two other settings of the tree builder were tried
there and dropped: ``-no_insertion_delay`` gave 432.5 ps and 250 ps of
spread, and ``-delay_buffer_derate 0.5`` changed nothing.

The staggered placement is slower: its worst path runs from the flush
controller's ``full_q`` through the read choice into the assign stage's
``unread_q`` (25 levels, almost all SLVT), because the eight banks and their
read logic now span 148 um instead of 66 um. Global route overflows 127
times (6 at most in a horizontal edge), against 1,196 for two columns.

Flush controller held beside the assign stage
---------------------------------------------

On the staggered placement the worst paths zigzag between the flush
controller, whose registers the placer put at (114.5, 40.1) um on average,
near the egress, and the assign stage at (50.7, 64.7) um. The cells of the
worst path after the tree lie between x = 80.8 and 153.7 um. A scratch
placement with the controller's 221 registers in an inclusive region of the
corridor, (60, 36) to (100, 80) um, and nothing else changed (``place.tcl``
now derives (60.1, 36.0) to (100.1, 80.0) um from the die and the banks):

================================= ============== ==============
Placement                         Free           Region
================================= ============== ==============
setup WNS at SS before repair     -286.8 ps      -246.0 ps
setup WNS at SS after repair      -74.0 ps       -28.3 ps
setup TNS at SS after repair      -14.3 ns       -5.3 ns
failing endpoints after repair    2,134          1,389
================================= ============== ==============

The worst endpoint moved from ``u_assign.unread_q`` to
``u_assign.lane_onehot``, the match stage's input to the assign stage. The
region is now part of ``place.tcl``. CI's clean build of e17501f, whose
region lies 0.13 um further east, placed at -58.2 ps (TNS -6.8 ns, 2,070
failing endpoints, worst into ``u_assign.count_q``), so the gain is real
but the figure moves by some 30 ps with small changes of the region. Detailed routing of 5f3be34, started
before this, was left to run on the placement without the region.

Routing of the staggered floorplan
----------------------------------

``make route`` on 5f3be34 (eight threads), without the flush region::

    global route slow: setup WNS -222.0 ps TNS -238454.1 ps, hold WNS 7.3 ps TNS 0.0 ps
    Total          2842693       1302216           45.81%             5 /  0 / 82
    repaired slow: setup WNS -178.6 ps TNS -209336.8 ps, hold WNS 18.4 ps TNS 0.0 ps
    repaired fast: setup WNS 227.1 ps TNS 0.0 ps, hold WNS 2.9 ps TNS 0.0 ps
    [INFO DRT-0199]   Number of violations = 85102.
    [INFO DRT-0267] cpu time = 09:58:42, elapsed time = 01:16:40, memory = 14151.22 (MB), peak = 14880.27 (MB)

Pin access passed. The 82 global-route overflows lie mostly over the
banks, horizontal, where M6 is the only layer open (capacity 5 to 7 a
gcell edge). The first pass of detailed routing left 85,102 violations in
77 minutes, more than the 56,800 of two columns of upright pairs, and the
second pass was 20% through after 19 minutes when the run was stopped: at
that rate the router would not end within the session. No violation report
was written, because the router writes it only at its end.

The same stages on the scratch placement with the flush region (stitch,
``cts.tcl`` and the global-route half of ``route.tcl``):

================================= ============== ==============
Stage                             Free           Region
================================= ============== ==============
clk insertion at SS (ps)          304.0          328.8
clk spread at SS (ps)             67.7           54.5
setup WNS after the tree (ps)     -74.4          -54.0
setup TNS after the tree (ns)     -60.9          -26.7
global-route overflow             82             56
setup WNS on global routes (ps)   -222.0         -88.8
same, after repair (ps)           -178.6         -77.7
hold WNS after repair, SS/FF (ps) +18.4/+2.9     +21.8/+4.3
================================= ============== ==============

A first pass of detailed routing on the region's global routes, stopped
after that pass so that its violation report is written, is the next run.

The finish stage's fill, DEF, netlist and stream steps were run on an
unrouted copy of the 5f3be34 clock-tree database, with the routed-design
and antenna checks taken out, to try the stream before a routed database
exists. It placed 243,214 fillers and wrote the GDS with the banks as
empty cells::

    [WARNING] LEF Cell 'fakeregfile_128x64' ignored. Matches GDS_ALLOW_EMPTY.
    [INFO] No orphan cells in the final layout

Two passes of detailed routing with their report
------------------------------------------------

``detailed_route -droute_end_iter 1`` (twelve threads) on the global routes
of the scratch placement with the flush region, so that the router stops
after two passes and writes its report::

    [INFO DRT-0199]   Number of violations = 58409.
    [INFO DRT-0199]   Number of violations = 22053.
    [INFO DRT-0267] cpu time = 16:06:18, elapsed time = 01:24:29, memory = 11759.02 (MB), peak = 13828.63 (MB)

The router does converge here: the second pass took the first pass's
markers down by 62%. The 22,053 markers left, by kind and layer:

====================================== ======= ====================
Marker                                 Count   With a clock net
====================================== ======= ====================
Rect Only, M5                          5,478   5,478
EOL keep-out, M2                       3,348   21
Metal spacing, M3                      2,369   53
EOL keep-out, M4                       1,787   20
EOL keep-out, M3                       1,224   14
Short, M2                              1,123   18
Short, M3                              879     11
Short, M4                              815     3
all others                             5,030   561
====================================== ======= ====================

Every "Rect Only" marker lies on a clock net. M5 takes only rectangles, and
the clock wiring rule's double width on M5 meets vias of the usual width,
which makes L and T shapes. The rule now doubles only the spacing
(``cts.tcl``); it has not been routed yet.

The rest are signal markers on M2 to M4, and 90% of them lie outside the
pin channels and away from the banks, most densely from x = 110 to 150 um
and y = 30 to 60 um, east of the corridor's middle. A map of cell area in
10 um squares shows why: the flush region, (60, 36) to (100, 80) um, is
empty apart from the controller's 221 registers at its bottom edge. The
placer treats an inclusive region as a fence for every other cell, so the
40 um by 44 um of the region were taken from the rest of the core, whose
squares then hold 55% to 90% of their area in cells. The region must be cut
to what the controller's registers need, or replaced by a placement of its
own registers, before the next full route.

Global-route probes on the same tree with larger adjustments, to leave the
detailed router more room, overflowed over the banks, where M6 is the only
horizontal layer:

=================================================== =====================
Adjustments (M2, M3, M4, M5, M6, M7)                Congested gcells
=================================================== =====================
0.25, 0.2, 0.15, 0.15, 0.1, 0.1 (``route.tcl``)     37
0.5, 0.45, 0.3, 0.3, 0.1, 0.1                       540 (469 over banks)
0.5, 0.45, 0.3, 0.3, 0.2, 0.2                       1,092 (936 over banks)
0.5 on every layer                                  11,253
=================================================== =====================

A region cut to 12 um by 10 um, where the registers had gathered, made
global placement diverge on its first attempt::

    [ERROR GPL-0305] RePlAce diverged during gradient descent calculation, resulting in an invalid step length (Inf or NaN). This is often caused by numerical instability or high placement density. Consider reducing placement density to potentially resolve the issue.

The region's overflow stood at 1.18 from the start, so the flow keeps the
large region for now.

Full route of the region placement
----------------------------------

``make route`` ran to the end on commit 36e4213 (RTL 22e12c3; floorplan,
placement and clock tree as in a2e02c3, with the flush region and the
clock rule that doubles only the spacing), with twelve threads, from 02:41
to 06:52. Global route left 72 overflows (71 on M6 over the banks), and
timing on the global routes stood at::

    global route slow: setup WNS -129.2 ps TNS -143527.3 ps, hold WNS -1.8 ps TNS -4.5 ps
    repaired slow: setup WNS -106.2 ps TNS -119331.4 ps, hold WNS 25.1 ps TNS 0.0 ps
    repaired fast: setup WNS 199.1 ps TNS 0.0 ps, hold WNS 2.1 ps TNS 0.0 ps

Detailed routing took 3 h 47 min and ended clean after 17 passes, with no
antenna violation::

    [INFO DRT-0199]   Number of violations = 0.
    [INFO DRT-0267] cpu time = 35:53:43, elapsed time = 03:46:34, memory = 13622.37 (MB), peak = 16114.59 (MB)
    [INFO ANT-0002] Found 0 net violations.

===== ====================== ============ ==========
Pass  Kind                   Violations   Minutes
===== ====================== ============ ==========
0     optimization           50,753       35
1     optimization           16,406       46
2     optimization           14,769       42
3     optimization           2,029        29
4     optimization           693          11
5-10  optimization           337 to 42    37
11-13 guides tiles           33 to 29     7
14    stubborn tiles         4            14
15-16 guides, stubborn tiles 0            4
===== ====================== ============ ==========

The first three passes, on the densest part of the core, took two thirds of
the time. The last 29 markers, M2 to M4 shorts and end-of-line spacing,
cleared only in the stubborn-tile passes. The earlier runs of this file
were stopped in their second pass, where this one still had 16,406
markers, so their counts did not show that the router would converge.
