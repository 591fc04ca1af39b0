Layout of the RTL of f3aa914
============================

The window-end fix of f3aa914 changed the RTL, so the layout is built
again from synthesis with the scripts of 2dcc7e4: the outline held at the
frozen 170.10 x 113.40 um core, M8 pairs every 6 um, and the flush
region's global placement at a smaller step limit. This record covers the
stages run so far.

Outline
-------

The floorplan sized the core from the synthesised area at 52%. The new
netlist (57,938 cells, 10,081 um2 with the banks, against 57,491 cells on
22e12c3) gave a die of 173.07 x 116.10 um, over the locked die area of
19,907 um2. The core is now fixed at 210 rows by 3,150 sites, 52.3% at the
start (``check-floorplan`` in CI: 52.26%).

Global placement
----------------

The first global placement, with the flush controller's region, diverged
at the default step limit::

    [ERROR GPL-0307] RePlAce divergence detected: Current overflow is low and increasing
    relative to minimum,and the HPWL has significantly worsened. Consider re-running with
    a smaller max_phi_cof value.

With ``-max_phi_coef 1.03`` the region finished at iteration 364 and the
placement went on (2dcc7e4). A trial at 1.0 also converged.

Timing at placement
-------------------

Setup at SS after the placement stage's repair, with the 20 ps margin that
the repair aims for:

========================================= ========== ==========
Netlist and step limit                    WNS (ps)   Run
========================================= ========== ==========
22e12c3, scripts of 2dcc7e4, 1.03         +16.1      scratch
f3aa914, 1.03                             -24.4      flow
f3aa914, 1.0                              -14.0      scratch
========================================= ========== ==========

The placement scripts are the same in the first two rows, so the 40 ps
come from the netlist. Timed at SS without wires, straight after
synthesis, the worst path of each netlist had this slack:

=============================================== ===========
Netlist                                         Worst slack
=============================================== ===========
22e12c3                                         +157.9 ps
f3aa914                                         +123.2 ps
f3aa914 with the hold in one register           +116.4 ps
only the flush controller's part of the fix     +149.5 ps
only the assign stage's part of the fix         +50.4 ps
=============================================== ===========

The worst paths all run through the match stage's loop (``m_hit`` into
``m_hit`` or ``lane_onehot``), 22 to 23 cells deep in each netlist. The
fix adds one term from registers to the eviction enable, off the critical
path, yet the mapped depth of the loop moves by up to 100 ps between these
equivalent or nearly equivalent netlists. ABC's mapping of the flat design
decides it, not the RTL's structure at the change. The ABC period
(``ABC_CLOCK_PERIOD_IN_PS`` at 800 instead of 1000, set in a copy of the
synthesis settings) gave the same netlists bit for bit. The flow went on
with the netlist of f3aa914 as synthesised.

Clock tree and global route
---------------------------

=============================== ================= =================
Figure                          f3aa914           22e12c3 (eeaafce)
=============================== ================= =================
tree stage, after repair        -45.1 ps, -14.0 ns
``clk`` insertion at SS         353.2 ps (banks
                                316.4 ps)
global route, before repair     -78.1 ps, -81.9 ns
global route, after repair      -57.1 ps, -49.7 ns -18.6 ps, -0.79 ns
hold at FF after repair         -3.2 ps           +1.0 ps
overflow                        0                 0
=============================== ================= =================

The insertion delay at the tree stage is over the specification's 350 ps
at one counter register behind its clock gate.

Detailed route and first ECO round
----------------------------------

Detailed routing took 1 h 02 min on twelve threads and ended with no
marker and no antenna violation::

    [INFO DRT-0199]   Number of violations = 0.
    [INFO DRT-0267] cpu time = 09:50:28, elapsed time = 01:01:47, memory = 13603.62 (MB), peak = 16337.58 (MB)

The first ECO round, timed on the routed wires extracted:

============================== ================ =================
Step                           Setup at SS      Hold
============================== ================ =================
start                          -100.6 ps,       +10.0 ps at SS
                               -85.1 ns
after the threshold swaps      -76.2 ps, -29.8 ns
after setup repair             -37.4 ps, -3.87 ns
placed, after hold repair      -37.4 ps, -3.87 ns +14.1 ps at SS,
                                                +5.0 ps at FF
============================== ================ =================

Its route stopped once on the pin access of ``u_match.m_key[5][6]``'s SE
pin (DRT-1231), and the second attempt ended its 20 passes with 28
markers on 18 nets. The marker repair that follows then stopped on a
marker against VSS::

    Error: eco_route.tcl, 242 marker net VSS not found among the signal nets

A supply net cannot be routed again, and the signal net beside it clears
the marker, so the repair now leaves supply nets as they are and routes the
signal nets of each marker again. The stage was restarted from its placed
database with that change: the first attempt stopped on the same pin
again, the second ended with the same 28 markers, and two passes of the
marker repair, now past the VSS marker, left all 28 (1 h 29 min for the
stage on ten threads)::

    ECO: 28 router markers on 18 nets
    ECO: 28 router markers left

Second ECO round
----------------

Timed on the first round's routed wires, the design had lost what the
first round's repair had gained, and more:

============================== ================ =================
Step                           Setup at SS      Hold
============================== ================ =================
start                          -240.2 ps,       +0.3 ps at SS,
                               -89.2 ns         -8.5 ps at FF
after the threshold swaps      -193.5 ps, -46.6 ns
placed, after repair           -55.1 ps, -7.40 ns +14.1 ps at SS,
                                                +5.0 ps at FF
============================== ================ =================

The worst paths start at ``u_flush.drain_next_q[1]`` and end in the
assign stage's write pointers and counts. They run through the buffers
that the first round's repair split the loads with (``split31527``,
``split31524``), whose routed wires carry 14 to 23 fF, so a 48 ps gate
stage placed became a 139 ps slew routed. Each round repairs on placement
estimates and loses more than it gained once the wires are routed, so the
rounds do not converge on this netlist.

The second round's route ended with 5 markers on 2 nets that two passes
of the marker repair left (1 h 19 min on ten threads). On its extracted
wires the third round, which swaps threshold voltages only, started at::

    start slow: setup WNS -107.7 ps at 1277 endpoints, hold WNS 14.1 ps at 0 endpoints
    start fast: setup WNS 198.9 ps at 0 endpoints, hold WNS -0.2 ps at 2 endpoints

Its swaps are sized for a few picoseconds at a few endpoints, and here
they moved the worst setup slack by 2 ps in 50 minutes::

    end slow: setup WNS -105.7 ps at 1247 endpoints, hold WNS 14.1 ps at 0 endpoints

Sign-off
--------

The layout went on through fill, the views and a whole sign-off run
(``make signoff``, eight threads, 28 minutes), which ended::

    SIGNOFF FAIL savannah_ser (not signed off): 25 passed; failed: electrical, rebuilt, record; open: ir, slack; not applicable: frozen, antenna, levels, faults

============================ ======================================
Check                        Result
============================ ======================================
``slack``                    setup at SS in func -105.7 ps at 1,247
                             of 20,228 endpoints, -27.35 ns; hold
                             +1.6 ps
``ir``                       2.81% on VDD and 2.68% on VSS at the
                             worst bump phase, against 2.4%
``electrical``               six data pins at up to 324.6 ps of slew
                             against 320 ps
``rebuilt``                  the committed views were those of
                             18e7afa; with this layout's views
                             committed, ``--only rebuilt`` passes
``record``                   cell area and setup slack differ from
                             the figures of 18e7afa
drc, lvs, routing, clocks,   pass
equiv, rtl, gatesim, power
============================ ======================================

Of the project's own checks, ``check-targets`` fails on the clock
insertion delay (367.3 ps at ``u_assign.hint_q[6][0]`` on extracted wires,
against 350 ps) and passes SLVT share (28.7%), pins and layers;
``ir-map`` fails at 1.25 times the workload (3.52% on VDD, 3.35% on VSS,
against 3%); ``x-check`` was run on the RTL of f341160 and passes. The make run
was stopped during the scan shift simulation, and the rest was run on its
own: the scan shift passes through all eight chains, and the views'
read-back fails on the clock-to-output of ``out_beat[1]`` (4.03 ps at SS
and 3.93 ps at FF against 3.0 ps).
