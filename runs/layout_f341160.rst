Layout of the RTL of f341160
============================

The RTL of f341160 (the match stage's allocation cone rewritten,
``runs/match_allocation_cone.rst``) was laid out with the flow's scripts
as committed at 9e4db64, which are those of 669d1c3 for every stage: the
frozen 170.10 x 113.40 um core, M8 pairs every 6 um, and the three ECO
rounds. Synthesis, floorplan, placement, the tree stage and global route
are recorded in ``runs/match_allocation_cone.rst``; this record takes the
layout from detailed routing on. ``make signoff`` ran on twelve routing
threads and eight sign-off threads.

Detailed route
--------------

Global route after repair read -9.4 ps and -0.41 ns at SS, with no
overflow. Detailed routing took 1 h 02 min on twelve threads and ended
with no marker and no antenna violation::

    [INFO DRT-0199]   Number of violations = 0.
    [INFO DRT-0267] cpu time = 11:27:51, elapsed time = 01:01:52, memory = 13713.53 (MB), peak = 16464.49 (MB)
    [INFO ANT-0002] Found 0 net violations.

First ECO round
---------------

Timed on the routed wires extracted (``8_eco.log``):

=============================== ================== ==================
Step                            Setup at SS        Hold at FF
=============================== ================== ==================
start                           -53.4 ps, -16.2 ns -2.5 ps, -12.3 ps
after 2,658 SLVT swaps          -18.5 ps, -0.70 ns -8.6 ps
after 179 RVT swaps for hold    -18.5 ps, -0.70 ns -0.6 ps
useful skew (4 leaves) and port -17.9 ps, -0.46 ns -14.5 ps
registers (8 leaves delayed)
after setup repair              +5.1 ps, 0         -14.5 ps
placed, after hold repair       +5.1 ps, 0         +5.0 ps
=============================== ================== ==================

On the f3aa914 layout the same round started at -100.6 ps and -85.1 ns.
It added, resized or moved 464 cells and routed 1,809 nets again in
28 min, with no marker left and no retry on pin access.

Second ECO round
----------------

=============================== ================== ==================
Step                            Setup at SS        Hold at FF
=============================== ================== ==================
start, on the first round's     -61.5 ps, -11.8 ns +1.2 ps
routed wires
after 1,084 SLVT swaps          -52.1 ps, -2.98 ns -3.3 ps
after 17 RVT swaps for hold     -52.1 ps, -2.98 ns -0.1 ps
placed, after repair            +3.9 ps, 0         +5.0 ps
=============================== ================== ==================

The round added, resized or moved 195 cells and routed 977 nets again
in about 25 min, with no marker left.

Third ECO round
---------------

Threshold voltages only, on the second round's routed wires extracted
(``8_eco3.log``, 1 h 08 min on four threads):

=============================== ========================= ============
Step                            Setup at SS               Hold at FF
=============================== ========================= ============
start                           -55.0 ps, 664 endpoints   +3.0 ps
after 527 data cells to SLVT,   -44.5 ps, 335 endpoints   +3.0 ps
52 clock buffers to LVT and a
second pass of 28
=============================== ========================= ============

The 52 clock buffer swaps each gained setup TNS at SS without loss of
worst slack; each evaluation took about 25 s, and 146 were evaluated.

Slew
----

From the first round on, one net breaks the kit's 320 ps slew limit at
most of its pins: ``net28496``, which a BUFx16f (``load_slew28497``)
drives into 69 loads with 24.7 fF of wire, 56 to 65 fF in all, read
380 ps at its far pins at SS on the second round's routed wires. The
net is among those that the first round changed and routed again (70
pins), so its wire was timed from the wire-load model when the round
sized it. The rounds' slew step only swaps a
driver's threshold voltage, and this driver is already SLVT, so the net
stays as it is.

Why the rounds lose their gain once routed
------------------------------------------

The first round's placed result read +5.1 ps, and the same design with
its new wires routed and extracted read -61.5 ps. The worst path of the
routed result (``u_assign.x_valid[1]`` into ``u_assign.unread_q[8][5]``)
was timed in two sessions of two threads each on the round's placed
database with the route stage's extraction, and on its routed database
with its own extraction. The clock arrivals are equal to 0.2 ps; the
87 ps lie in the data path, on the nets that the round created or routed
again:

============================== ============== ==============
Net driven by                  Placed (fF)    Routed (fF)
============================== ============== ==============
``split`` (new buffer)         2.6            9.0
``_098953_`` (OR4x2)           6.2            17.6
``place16689`` (BUFx6f)        15.8           19.6
``_077683_`` (AO21x2)          14.1           11.7
============================== ============== ==============

A net that the repair creates has no extracted wire, so the repair times
it from the wire-load model (the session's EST-0027 warning), which read
a third of the routed capacitance on the new buffer's net. Placement
estimates are closer but also low: over every twentieth signal net of the
first round's routed design (3,291 nets), the extracted wire capacitance
is 1.19 times the placement estimate in sum (1.24 for the 318 nets above
5 fF), and the whole design timed on placement estimates reads +20.5 ps
where its extraction reads -61.5 ps. In the same session, placement
estimates first and the extraction read after them keep the extracted
figure (-61.5 ps) for the nets that have wires, so a repair that starts
from that state would time its new nets from placement rather than from
the wire-load model. That change, with the placement estimate's wire
capacitance raised to match the extraction, was then run as the fourth
round (below).

Whole sign-off run after three rounds
-------------------------------------

After the third round, fill, the GDS and the views, sign-off ran with
``--record`` on ten threads (``signoff run ... --record``, 30 min), so
that ``runs/signoff.csv`` held this layout's figures until the run after
five rounds::

    SIGNOFF FAIL savannah_ser (not signed off): 25 passed; failed: clocks, record; open: ir, slack, electrical; not applicable: frozen, antenna, levels, faults
    fail setup/func/SS: -0.044549 ns (at least 0), u_match.last_written[13]$_SDFF_PN0_/QN to u_assign.lane_bucket[6][3]$_DFFE_PP_/D; 334 of 20260 endpoints miss, by 3.726 ns in all
    fail port_skew/func/SS/clk: 0.059412 ns (at most 0.05), u_assign.unread_q[2][0]$_SDFF_PN0_/CLK at 0.3154, mean 0.256; 9 of 2917 port registers over
    fail slew/func/SS: 25 pins over; worst _098707_/B 0.3476 ns (at most 0.32), _097002_/B 0.3475 ns (at most 0.32)
    fail slew/func/FF: 35 pins over; worst _098707_/B 0.382 ns (at most 0.32), _097002_/B 0.3819 ns (at most 0.32)
    fail drop/VDD: 2.6564 % (at most 2.4), 18.6 mV at clkbuf_u_bank_7_u_ram (149.85, 112.59)
    fail drop/VSS: 3.287 % (at most 2.4), 23 mV at place20017 (10.638, 2.7)
    fail pending/*: nothing fails under the pending row savannah_ser:record: remove the row
    figures: ... synth_cells=57909 die_area_um2=19906 core_area_um2=19289 cell_area_um2=9589.8 wire_length_um=6.1984e+05 power_mw=114.4 period_ns=1 setup_slack_ns=-0.044549 hold_slack_ns=0.003034 timed_endpoints=41734 ...

Hold met at every corner in both modes (+3.0 ps at FF), and the fabric
clock kept +787.0 ps at SS. DRC, LVS, routing, equivalence (2 of 31,467
compare points on 20,000 random cycles), the gate-level bench, power,
crossings, constraints and the committed views' ``rebuilt`` check passed.
The record row of the pending list is removed, since the run wrote its
figures.

The port registers' skew was not judged during the third round on
sign-off's terms: the round kept a clock buffer swap only where every port
register below it stayed within 50 ps of the mean on the flow's own
extraction, and the largest such offset it logged was 43.0 ps; on
sign-off's parasitics ``u_assign.unread_q[2][0]``, which the second round
had read 40.8 ps from the mean, lies 59.4 ps from it.

The project's own checks on the same layout, each in its own session
beside the sign-off run:

================================ ======================================
Check                            Result
================================ ======================================
``scripts/check_targets.tcl``    PASS: insertion 338.8 ps at SS on
                                 extracted wires (banks 286.1 ps), SLVT
                                 25.6% (16,890 of 66,066 cells), pins,
                                 layers, utilisation 52.47%
``scripts/check_views.tcl``      FAIL: clock-to-output of
                                 ``out_key[11]`` 3.11 ps at SS and
                                 3.46 ps at FF from the layout's, bound
                                 3.0 ps (``runs/views.rst``)
``scripts/scan_shift_sim``       PASS: eight chains on the final netlist
``scripts/x_check_sim``          PASS: 2,000 cycles after reset
``scripts/ir_map.py``            FAIL: 4.11% on VSS and 3.32% on VDD at
                                 1.25 times the workload, at 0 um east
                                 and 25 um north (``runs/bump_phases.rst``)
================================ ======================================

Fourth ECO round
----------------

``flow/scripts/eco.tcl`` with ``ECO_ROUND=4`` on the third round's
result, its wires extracted (``8_eco4.log``, twelve threads). Before its
repairs the round estimates every net from its placement, with the kit's
wire capacitance raised 1.19 times, reads the SPEF over the estimates,
and gives the 37 nets whose pins it had changed by then their estimates
back; the repairs then estimate every net that they create or change.
The first trial of this order, with the estimates read before the
threshold voltage swaps, stopped in the design repair (EST-0104: nets that
an edit outside a repair had marked for estimation), so the swaps, the
useful skew and the clock changes now come first.

=================================== ================== ============
Step                                Setup at SS        Hold at FF
=================================== ================== ============
start                               -44.5 ps, -3.75 ns +1.9 ps
after 33 SLVT and 2 RVT swaps       -44.5 ps, -3.70 ns 0.0 ps
useful skew, 19 buffers             -44.5 ps, -3.16 ns -5.1 ps
late port registers (below)         -44.5 ps, -3.23 ns -5.1 ps
placement estimates under the SPEF  -44.5 ps, -3.09 ns -11.5 ps
design repair (1 buffer, 3 nets)    -44.5 ps, -3.09 ns -11.5 ps
setup repair (44 buffers, 20 sized) +6.4 ps, 0         -11.5 ps
placed, after 190 hold buffers      +6.4 ps, 0         +5.0 ps
routed and extracted                -33.3 ps, -0.82 ns +0.2 ps
=================================== ================== ============

The design repair found three nets over the slew limit and added one
buffer. ``net28496``, the net that broke the slew limit, kept its driver
and its 69 loads, but was routed again, since cells on it changed; the
flow's final report on the routed result has no pin over the kit's limit
at either corner. The round routed 565 changed nets and 552 nets over the
changed cells again. Its first route attempt stopped on a pin without
access (DRT-1231, the SE pin of ``u_assign.lane_record[3][19]``); the
second, with that pin's net routed again, took 26 min 45 s and ended with
no marker.

The round lost 39.7 ps between its placed figure and its routed one,
against 66.5 ps in the first round and 58.9 ps in the second, and it is
the first round with cells whose routed result is better than its start
(by 11.2 ps, and TNS from -3.75 to -0.82 ns). The worst routed path, from
``u_assign.x_valid[1]`` into ``u_flush.full_q[7]``, is launched at
308.0 ps and captured at 253.1 ps, and runs through a BUFx2 at LVT that
the setup repair added: the repair may add buffers at any threshold
voltage.

Port registers. The nine port registers that sign-off read 59.4 ps late
lie below ``clkbuf_eco2_0``, a buffer that the second round split from
leaf buffer ``clkbuf_leaf_106_clk_regs`` for that leaf's distant
registers after its own port register reading (40.8 ps at worst), and that
adds 35 ps; the third round read only the registers below the buffers
that it swapped, and none of those lay above them. The fourth round's
port register reading, in its own session, equals sign-off's (59.3 ps at
``u_assign.unread_q[2][0]``), and the same figure came from scratch
sessions with one, two and three corners loaded (59.4 ps). The round fed
``clkbuf_eco2_0`` from the net above the leaf buffer, after which the
worst port register lay 40.8 ps from the mean.

Fifth ECO round
---------------

``flow/scripts/eco_swap.tcl`` with ``ECO_ROUND=5``: the third round's
threshold voltage swaps again, on the fourth round's routed wires
extracted (``8_eco5.log``, 18 min on four threads after a 6 min
extraction). No cell changes its drawing, so no wire changes:

=================================== ========================= ============
Step                                Setup at SS               Hold at FF
=================================== ========================= ============
start                               -33.3 ps, 98 endpoints    +0.2 ps
75 data cells to SLVT               -27.8 ps, 63 endpoints    +0.2 ps
3 swaps for hold, 10 clock buffers  -22.2 ps, 46 endpoints    +3.3 ps
to LVT (of 28 evaluated)
=================================== ========================= ============

A second pass found nothing more. In all, 39 cells went from LVT and 36
from RVT to SLVT, and three from SLVT to RVT.

Whole sign-off run after five rounds
------------------------------------

After the fifth round, fill, the GDS and the views (the flow's final
report read -22.2 ps and -0.32 ns at SS and +3.3 ps of hold at FF, no pin
over the slew limit, and no clock pin over 58 ps at SS), sign-off ran with
``--record`` on ten threads (32 min), so that ``runs/signoff.csv`` holds
this layout's figures::

    SIGNOFF FAIL savannah_ser (not signed off): 25 passed; failed: clocks, electrical; open: ir, slack; not applicable: frozen, antenna, levels, faults, record
    fail setup/func/SS: -0.022241 ns (at least 0), u_assign.x_valid[1]$_SDFF_PN0_/QN to u_flush.full_q[7]$_SDFF_PN0_/D; 46 of 20260 endpoints miss, by 0.3154 ns in all
    fail drop/VDD: 2.6566 % (at most 2.4), 18.6 mV at clkbuf_u_bank_7_u_ram (149.85, 112.59)
    fail drop/VSS: 3.2901 % (at most 2.4), 23 mV at place20017 (10.638, 2.7)
    fail pending/*: nothing fails under the pending row savannah_ser:electrical: remove the row
    fail pending/*: nothing fails under the pending row savannah_ser:clocks: remove the row
    figures: ... synth_cells=57909 die_area_um2=19906 core_area_um2=19289 cell_area_um2=9610.4 wire_length_um=6.2034e+05 power_mw=114.49 period_ns=1 setup_slack_ns=-0.022241 hold_slack_ns=0.0015 ...

``clocks`` and ``electrical`` failed only on their pending rows, which had
nothing left to cover; both rows are removed. The port registers lie
within 48.1 ps of the mean clock arrival (``port_skew_ns``), against
40.8 ps in the fourth round's placed reading. The fifth round kept a
clock buffer swap to LVT only where the port registers below that buffer
stayed within 50 ps, and the largest offset it logged for a kept swap was
40.5 ps; which register sign-off read at 48.1 ps, and why, was not
traced. Hold is met at every corner in both modes (+1.5 ps at FF,
+9.0 ps at TT, +16.6 ps at SS), the fabric clock keeps +786.9 ps at SS,
and DRC, LVS, routing, equivalence (1 of 31,467 compare points on 20,000
random cycles rather than a proof), the gate-level bench, power,
crossings, constraints and the committed views' ``rebuilt`` check pass.
The drop at each phase is in ``bump_phases.rst``.

The project's own checks on the same layout, each in its own session
beside the sign-off run:

================================ ======================================
Check                            Result
================================ ======================================
``scripts/check_targets.tcl``    PASS: insertion 332.3 ps at SS on
                                 extracted wires (banks 286.1 ps), SLVT
                                 25.6% (16,992 of 66,320 cells), pins,
                                 layers, utilisation 52.47%
``scripts/check_views.tcl``      FAIL: clock-to-output of
                                 ``out_key[11]`` 3.13 ps at SS and
                                 3.47 ps at FF from the layout's, bound 3.0 ps
                                 (``runs/views.rst``)
``scripts/scan_shift_sim``       PASS: eight chains on the final netlist
``scripts/x_check_sim``          PASS: 2,000 cycles after reset
``scripts/ir_map.py``            FAIL: 4.11% on VSS and 3.32% on VDD at
                                 1.25 times the workload, at 0 um east
                                 and 25 um north (``runs/bump_phases.rst``)
================================ ======================================

Trial: launch registers one buffer earlier (not kept)
-----------------------------------------------------

After the fifth round, 41 of the 46 failing endpoints start at one
register, ``u_assign.x_valid[1]``, a port register whose clock arrives at
308.0 ps at SS, 52 ps after the mean, while its own input keeps 170.7 ps
of setup slack (read in a scratch session on the final database). A trial
script, on the fifth round's database with its wires extracted, moved each
register that starts failing paths and keeps at least 60 ps at its input
from its leaf buffer's net to the net that feeds that leaf buffer, and
kept a move only where setup TNS gained, no setup WNS or hold WNS at FF
was lost, and a port register stayed within 45 ps of the mean. The two
nets of each move were timed from placement estimates scaled as in the
fourth round. Three registers moved (``x_valid[1]``, ``waiting[2]`` and
``last_written[1]``), and the trial read -8.2 ps and -25.0 ps of TNS at
SS, with hold unchanged; ``u_flush.full_q[13]`` and ``full_q[2]``, with 12.6
and 25.7 ps at their inputs, were left. Only the six clock nets were
routed again (six passes, no marker left).

Routed and extracted, the trial read -35.5 ps and -3.82 ns at SS, -18.4 ps
of hold at FF, and one register clock pin at 161.5 ps of slew at SS. The
leaf buffer ``clkbuf_leaf_103_clk_regs`` took 92.8 ps where it had taken
about 34 ps: the trunk net above it, routed again with ``x_valid[1]`` on
it, slowed every leaf buffer that it drives, which the placement estimate
of that net did not show. The trial was not kept: the flow and the layout
stay at the fifth round, whose final database, views and reports were
written again from the fifth round's result after the trial, and the trial's
script is not part of the tree. Clocking ``x_valid[1]`` earlier is still
the change with the most gain, but through a buffer of its own on the
trunk net rather than a bare pin on it, which the sixth round does.

Sixth ECO round
---------------

``flow/scripts/eco_launch.tcl`` on the fifth round's result with its wires
extracted (``8_eco6.log``, four threads, 8 min). Each register that starts
failing paths and keeps at least 60 ps of setup at its input is taken off
its leaf and driven by a BUFx4f of its own, whose input hangs on the trunk
net above the leaf buffer. A buffer stands where it gains at least 3 ps on
the register's own worst path and 0.5 ps of TNS, loses no WNS, keeps hold
at FF, and keeps a port register within 45 ps of the mean. The changed
nets are timed from placement estimates scaled as in the fourth round.

Why the buffer. In the trial above, the trunk net ``clknet_4_15`` with a
register pin on it was routed again on M2 to M4 (112 of its 122 um,
against 30 of 91 um before). A scratch global route of the round's placed
database gave that net the same guides with the constraints read and
without them, so reading the SDC in the route session does not keep a
changed trunk on M5 to M7. The buffer keeps the trunk a net of buffers,
and beside the leaf buffer it adds no branch to the trunk.

Two buffers stand, for ``u_assign.x_valid[1]`` (on ``clknet_4_15``) and
``u_assign.x_valid[2]`` (on ``clknet_4_13``). ``waiting[2]`` and
``last_written[1]`` were tried and undone (TNS lost, or gained by
0.2 ps only), and
``u_flush.full_q[2]`` and ``full_q[13]`` keep too little at their inputs.
After an undone trial the two nets stay on placement estimates, which read
about 60 ps of TNS worse than their extraction, so the later figures in
the log drift.

============================================ ========================= ============
Step                                         Setup at SS               Hold at FF
============================================ ========================= ============
start, fifth round extracted                 -22.2 ps, -0.32 ns        +5.9 ps
placed, two buffers (estimate)               -8.3 ps, -0.09 ns         +5.9 ps
routed and extracted                         -12.1 ps, 18 endpoints    +3.3 ps
============================================ ========================= ============

The route (``eco_route.tcl`` with ``ECO_ROUND=6``, twelve threads) routed
14 nets again, the six changed clock nets and eight over the new buffers,
in 28 min beside a sign-off run, and ended with no marker. ``clknet_4_15``
now lies 51 of its 96 um on M5 and M6, and ``clknet_4_13`` 24 of 75 um
(68 of 71 um before). On the routed wires the trunk driver's output to
``clkbuf_launch_0``'s output takes 38.8 ps at SS (late), and
``x_valid[1]`` is clocked at 301.6 ps, against 308.0 ps before: the trunk
wire to the buffer gives back most of the leaf buffer's delay that the
round set out to save. The rest of the gain is at the capture side.

A first run placed each buffer at its register. It routed the trunk
``clknet_4_15`` 81 of 103 um on M2 to M4, read -13.6 ps at 24 endpoints
routed, and a sign-off run of that layout (without ``--record``) failed
``clocks``: 39 port registers below the slowed leaves lay over 50 ps from
the mean, the worst 53.6 ps (``u_assign.wptr_q[3][2]``). The flow's port
register measure on the kept round reads 47.1 ps at worst
(``u_assign.unread_q[0][0]``).

Seventh ECO round
-----------------

``eco_swap.tcl`` with ``ECO_ROUND=7`` on the sixth round's route,
extracted (14 min on four threads after a 3 min extraction): five data
cells to SLVT and one clock leaf buffer (``clkbuf_leaf_103_clk_regs``) to
LVT, of 17 clock buffers evaluated. Setup at SS went from -12.1 ps at 18
endpoints to -11.9 ps at 17, and hold at FF stayed at +3.3 ps. The flow's
final report reads -11.9 ps and -88.1 ps of TNS at SS, +3.3 ps of hold at
FF, and no clock pin over 58 ps of slew (52.1 ps at worst).

Whole sign-off run after seven rounds
-------------------------------------

After the seventh round, fill, the GDS and the views, sign-off ran with
``--record`` on ten threads (36 min, beside the project's own checks), so
that ``runs/signoff.csv`` holds this layout's figures::

    SIGNOFF OPEN savannah_ser (not signed off): 27 passed; open: ir, slack; not applicable: frozen, antenna, levels, faults, record
    fail setup/func/SS: -0.011914 ns (at least 0), u_assign.x_valid[1]$_SDFF_PN0_/QN to u_flush.full_q[7]$_SDFF_PN0_/D; 17 of 20260 endpoints miss, by 0.08812 ns in all
    fail drop/VDD: 2.6567 % (at most 2.4), 18.6 mV at clkbuf_u_bank_7_u_ram (149.85, 112.59)
    fail drop/VSS: 3.2901 % (at most 2.4), 23 mV at place20017 (10.638, 2.7)
    figures: ... cell_area_um2=9610.6 wire_length_um=6.2035e+05 power_mw=114.5 period_ns=1 setup_slack_ns=-0.011914 hold_slack_ns=0.001553 ...

Setup at SS misses by 11.9 ps at 17 endpoints (-0.09 ns), against
22.2 ps at 46 after five rounds. The port registers lie within 47.0 ps
of the mean clock arrival (``port_skew_ns``), which the flow's own
measure read as 47.1 ps. Hold is met at every corner in both modes
(+1.6 ps at FF, +9.0 ps at TT, +16.6 ps at SS), and clocks, electrical,
DRC, LVS, routing, equivalence (1 of 31,467 compare points,
``u_flush.warp_bucket[4]``, on 20,000 random cycles rather than a proof),
the gate-level bench, power, crossings, constraints and the committed
views' ``rebuilt`` check pass. The drop is that of the five-round layout
to 0.01 point.

The project's own checks on the same layout:

================================ ======================================
Check                            Result
================================ ======================================
``scripts/check_targets.tcl``    PASS: insertion 332.3 ps at SS on
                                 extracted wires (banks 286.1 ps), SLVT
                                 25.6% (16,998 of 66,322 cells), pins,
                                 layers, utilisation 52.47%
``scripts/check_views.tcl``      FAIL: clock-to-output of
                                 ``out_key[11]`` 3.13 ps at SS and
                                 3.47 ps at FF from the layout's, bound
                                 3.0 ps (``runs/views.rst``)
``scripts/scan_shift_sim``       PASS: eight chains on the final netlist
``scripts/x_check_sim``          PASS: 2,000 cycles after reset
``scripts/ir_map.py``            FAIL: 4.11% on VSS and 3.32% on VDD at
                                 1.25 times the workload, at 0 um east
                                 and 25 um north (``runs/bump_phases.rst``)
================================ ======================================
