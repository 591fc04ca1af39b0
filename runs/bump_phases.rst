Static drop at every phase of the bump array
============================================

The chip's 50 um array of bumps, VDD and VSS alternating as a
checkerboard, can fall on each of the 144 copies of the block at another
phase. Until f3aa914 the bump script kept the one phase of four with the
most pad area on the weaker rail (12 pads, shifted 25 um east of the
outline's centre), and every drop figure, sign-off's included, held for
that phase alone. The script now writes the feed points of eight phases:
shifts of 0, 25, 50 and 75 um east and 0 and 25 um north of the centre
(50 um east swaps the rails), each in ``signoff/bumps/``. The phases with
a row of pads 25 um north of the centre put only six pads over the block,
three a rail.

Estimate at placement
---------------------

``flow/scripts/ir.tcl`` ran on a quick placement of the netlist of f3aa914
(global placement at 65% density without timing, then legalisation), at
TT with every input toggling at one half, 75.9 mW from Liberty, and each
bank counted at its Liberty power plus 4 mW, as sign-off counts it. At the
chosen phase the estimate read 1.58% on VDD and 1.86% on VSS, against 1.93%
and 1.87% from sign-off on the routed layout of 18e7afa. Worst drop at 1x,
in % of 0.7 V:

================= ============= ============= =============
Phase             Grid of       M8 pairs      Worst rail
(east, north)     18e7afa       every 6 um
================= ============= ============= =============
0, 0              2.30 (VSS)    2.10 (VSS)
0, 25             2.92 (VDD)    2.65 (VDD)    six pads
25, 0             1.86 (VSS)    1.70 (VSS)    the old choice
25, 25            2.37 (VDD)    2.15 (VDD)
50, 0             2.21 (VDD)    2.05 (VDD)
50, 25            2.97 (VSS)    2.67 (VSS)    six pads, worst
75, 0             1.71 (both)   1.66 (VDD)
75, 25            2.36 (VSS)    2.11 (VSS)
================= ============= ============= =============

The worst spots lie in the corners farthest from the three pads of their
rail: the egress head's clock gates at the north-east corner (17 mV against
4 mV at the old phase on VDD) and bank 0 with the ingress registers at the
south-west. Most of the drop is carried sideways on M8 and M9, which have
about 0.35 ohm a square.

Grid changes tried on the same placement, at the two worst phases:

====================================== ============ ==========================
Upper grid                             Worst        Kept
====================================== ============ ==========================
M8 2 um every 8 um, M9 3 um every 8 um 2.97%        no
M8 every 6 um                          2.67%        yes, in ``pdn.tcl``
M8 every 6 um, M9 7 um every 16 um     2.44% (of    no: the deck's M9 width
                                       three phases) check flags M9 over 4 um
M8 every 6 um, M9 3.9 um every 9.8 um  2.71%        no
M8 every 6 um, M7 pairs every 5.4 um   2.50%        no: twice the M7 tracks
                                                    for 0.17%, still a miss
====================================== ============ ==========================

M8 is at its largest width (2 um) and the deck's 1 um between wide straps,
and M9 at 3 um is within 0.5 um of the most that its width check allows at
an 8 um pitch. With three pads a rail, the estimate therefore misses the
specification's 2.4% at the worst phase by about 0.3% of 0.7 V, which is
2.1 mV. Whole sign-off judges the worst phase of this estimate
(``bump_phase`` in ``signoff/savannah_ser.toml``), and ``make ir-phases``
runs sign-off's power and drop at each of the eight. Neither has run yet on
a layout of this grid.

On the layout of f3aa914
------------------------

Sign-off's power and drop ran on the routed layout of flow 669d1c3 (RTL
f3aa914) at every phase: the judged phase in the whole sign-off run, the
other seven each in a run of its own (``--only power,ir`` with
``-D bump_phase``, one thread each). The worst drop of each rail, from
sign-off's voltage files, at the workload's power (115.2 mW) and at 1.25
times it:

=============== =============== =============== =====================
Phase           VDD             VSS             Worst point
=============== =============== =============== =====================
east0_north0    1.42%, 1.78%    2.40%, 3.00%    west clock leaf (VSS)
east0_north25   2.79%, 3.49%    3.24%, 4.04%    west clock leaf (VSS)
east25_north0   1.65%, 2.06%    1.66%, 2.07%
east25_north25  2.33%, 2.91%    1.39%, 1.74%
east50_north0   2.13%, 2.67%    1.42%, 1.78%
east50_north25  2.81%, 3.52%    2.68%, 3.35%    judged in the whole run
east75_north0   1.79%, 2.23%    2.05%, 2.56%
east75_north25  1.33%, 1.67%    2.60%, 3.25%
=============== =============== =============== =====================

The worst phase on the layout is 0 um east and 25 um north of the centre,
not the one that the placement estimate picked: 3.24% on VSS at the
workload against 2.4%, with its worst point at ``clkbuf_leaf_147_clk_regs``
(10.3, 13.0 um), a clock leaf buffer near the south-west corner. Four of
the eight phases miss 2.4% and four meet it. The sign-off configuration
now judges that phase.


``scripts/ir_map.py`` on the voltage files of that phase (sign-off's
``--only power,ir`` run with ``-D bump_phase=east0_north25``) reads, at
1.25 times the workload's power, 24.40 mV (3.49%) on VDD at (150.0,
112.6) um beside the clock buffer of bank 7 and 28.31 mV (4.04%) on VSS
at (10.3, 13.0) um, with means of 6.65 and 6.87 mV; ``runs/ir_estimate_VDD.png``
and ``runs/ir_estimate_VSS.png`` are its maps. The maps committed before
were drawn at 50 um east and 25 um north, the phase that the placement
estimate had picked.

On the layout of f341160
------------------------

The same runs on the routed layout of the RTL of f341160 after its five
ECO rounds: the worst phase in the whole sign-off run, the other seven
each in a run of its own (``--only power,ir`` with ``-D bump_phase``, one
thread each). The worst drop of each rail from sign-off's voltage files,
at the workload's power (114.5 mW) and at 1.25 times it:

=============== =============== =============== ==========================
Phase           VDD             VSS             Worst point
=============== =============== =============== ==========================
east0_north0    1.49%, 1.86%    2.44%, 3.05%    ``place20017`` (VSS)
east0_north25   2.66%, 3.32%    3.29%, 4.11%    ``place20017`` (VSS)
east25_north0   1.69%, 2.11%    1.68%, 2.10%
east25_north25  2.38%, 2.97%    1.42%, 1.77%
east50_north0   2.02%, 2.53%    1.55%, 1.93%
east50_north25  2.89%, 3.62%    2.68%, 3.35%    ingress clock gate's
                                                buffer (VDD)
east75_north0   1.68%, 2.10%    2.07%, 2.58%
east75_north25  1.23%, 1.53%    2.62%, 3.27%
=============== =============== =============== ==========================

The worst phase is again 0 um east and 25 um north of the centre, the one
the whole run judges: 3.29% on VSS at the workload against 2.4%, at
``place20017`` (10.6, 2.7 um), a buffer in the south-west corner, and
2.66% on VDD beside the clock buffer of bank 7 (149.8, 112.6 um). Four
phases miss 2.4% and four meet it. The figures differ from those of the
same layout after three ECO rounds by 0.01 point at most. ``scripts/ir_map.py``
on the whole run's voltage files reads 23.24 mV (3.32%) on VDD and
28.79 mV (4.11%) on VSS at 1.25 times, with means of 6.54 and 6.83 mV;
the maps in ``runs/`` are those of this layout at that phase.

After seven ECO rounds
----------------------

The sixth and seventh rounds added two clock buffers and changed six
cells' threshold voltage. The same eight runs on that layout (the worst
phase in the whole sign-off run, the other seven each in a run of their
own, one thread each) give every figure of the table above again to the
hundredth of a point: 3.29% on VSS and 2.66% on VDD at the worst phase at
the workload's power, 4.11% and 3.32% at 1.25 times, and four phases over
2.4%. ``scripts/ir_map.py`` reads the same worst points, and the maps in
``runs/`` are drawn again from this layout.
