Timing ECO on the routed database
=================================

The ECO stage (``flow/scripts/eco.tcl``) reads the routed database,
extracts it and repairs what the route stage could only estimate, by
changes that keep every cell's drawing. It runs between routing and fill,
so that every build from a clean checkout includes it.

Trials on the routed layout of 36e4213
--------------------------------------

These runs read the routed database of 36e4213 (the layout of the first
whole sign-off run) on three threads, beside the routing of the next
netlist. The first version of the stage also inserted buffers with
``repair_design`` and ``repair_timing`` and routed the changed nets again.

Extraction. With the kit's via resistances set on the technology's cut
layers, our own extraction gives the same setup figure as sign-off's
parasitics::

    start slow: setup WNS -141.9 ps TNS -155149.1 ps, hold WNS 21.5 ps
    start fast: setup WNS 199.4 ps TNS 0.0 ps, hold WNS -2.9 ps TNS -3.0 ps

Slew. On sign-off's parasitics, OpenSTA found the same 111 pins over
0.32 ns as sign-off, on nine nets, and ``repair_design`` left four pins
(the worst 0.332 ns). At 90% of the limit the first version buffered 34
nets on this layout. The worst net ran 117 um from a scan flop
of ``u_ingress`` with 28 fF of wire.

Clock slew. The two flops over 60 ps at TT sat 65 um from their leaf
buffer (``clkbuf_3_0_0_u_ingress.gen_entry[0].u_entry.gen_group[5].gated_clock``,
BUFx16f, ten sinks), while the rest of the leaf lay within a few microns.
The slew there comes from the wire, so it reads 67.3 ps at SS, close to the
63.9 ps at TT. The first version split a leaf whose registers see over
58 ps at SS, moving those 10 ps slower than the nearest one onto a buffer
halfway along the wire. It split four leaves here (2, 2, 13 and 15
registers).

Setup. Twenty iterations of ``repair_timing`` went from -141.9 ps to
-113.0 ps, with 682 cells resized, 677 of them by threshold voltage. An
iteration on extracted wires took about 20 s, and a run with a fifth of the
endpoints (``-repair_tns 20``) was still near -142 ps after 30 iterations.
Swapping every cell of the worst failing path to each endpoint to SLVT, in
three rounds, changed 4,838 cells in 190 s:

================== ========== ========== ========== ==========
Figure             start      round 1    round 2    round 3
================== ========== ========== ========== ==========
cells swapped                 4,198      444        196
setup WNS (ps)     -141.9     -140.0     -134.8     -129.1
setup TNS (ns)     -155.1     -92.6      -84.3      -75.0
hold WNS, FF (ps)  -2.9       -3.2       -3.2       -3.2
================== ========== ========== ========== ==========

The worst path hardly moves, because it is limited by its wires and by the
clock skew, not by its cells. The swap stays in the stage for the
endpoints behind it, below 33% SLVT.

Hold. At a 10 ps margin ``repair_timing`` inserted 651 buffers for two
failing endpoints, and at 5 ps it inserted 59.

Routing. The threshold-voltage swaps had sent about 2,000 nets back to
the router, although the cells of each threshold voltage share one
drawing. The detailed router, started on the database
in a session of its own, routed every net again from its guide on top of
the wires it already had::

    [INFO DRT-0157] Number of guides:     810936
    [INFO DRT-0195] Start 0th optimization iteration.
        Completing 30% with 1455682 violations.

That run was stopped. With the wires of every net that keeps them marked
fixed while the router runs, a probe that removed the wires of 34 nets
reached 70% of the first pass with 48 violations in 70 minutes on three
threads, and then stopped::

    [ERROR DRT-1231] Pin u_egress.u_head.q\[492\]$_DFF_P_/SE does not have access point

The stage therefore makes only changes that keep every cell's drawing,
until the router can be made to take a few nets (below).

Threshold voltage only
----------------------

The stage as committed, with its SLVT step left out, on the same layout
(three threads, about 6 minutes)::

    start fast: setup WNS 199.4 ps TNS 0.0 ps, hold WNS -2.9 ps TNS -3.0 ps
    hold round 1, 2 cells fast: setup WNS 199.4 ps TNS 0.0 ps, hold WNS 0.9 ps TNS 0.0 ps
    ECO: 9 drivers of nets over the slew limit, 9 swapped to SLVT
    after the ECO: clock slew at registers up to 67.3 ps, 30 over 58 ps

================================== ======= =======
Figure                             before  after
================================== ======= =======
hold WNS at FF (ps)                -2.9    +0.9
pins over the slew limit           117     67
registers over 58 ps of clock slew 30      30
================================== ======= =======

The clock slew and the slew of nets whose driver is already SLVT need new
wires, and stay open.

Routing a few nets into the routed database
-------------------------------------------

The routed database keeps the route stage's guides for every net (68,703
on 36e4213), and the detailed router routes every net that has a guide,
which is why the first version rerouted the whole design. A probe on the
same layout (three threads, beside the route of the new netlist) removed
the wires of 22 signal nets, ran ``global_route -start_incremental`` and
``-end_incremental``, and then cleared the guides of every net that kept
its wires. Track assignment then took only the changed nets, and the
first pass found nothing to mend::

    [INFO DRT-0184] Done with 87 vertical wires in 7 frboxes and 61 horizontal wires in 5 frboxes.
    [INFO DRT-0195] Start 0th optimization iteration.
        Completing 10% with 0 violations.
        Completing 20% with 0 violations.

The pass still visits every tile of the die, and it had reached 20% after
30 minutes on three threads of a loaded machine when the probe was
stopped to free the cores, so its full time and its end state are not
known. The stage with buffers for slew, hold and clock leaves, routed this
way, is the next trial on a routed layout of the new netlist.

On the routed layout of e383884
-------------------------------

The committed stage (threshold voltages only), run by ``make signoff``
with four threads in about 7 minutes::

    start slow: setup WNS -52.1 ps TNS -19114.6 ps, hold WNS 16.4 ps TNS 0.0 ps
    start fast: setup WNS 222.8 ps TNS 0.0 ps, hold WNS -0.1 ps TNS -0.1 ps
    ECO: 2257 cells swapped to SLVT on failing paths
    ECO: 2 cells swapped to RVT on failing hold paths
    ECO: 1 drivers of nets over the slew limit, 1 swapped to SLVT
    after the ECO slow: setup WNS -23.6 ps TNS -315.9 ps, hold WNS 16.4 ps TNS 0.0 ps
    after the ECO fast: setup WNS 222.8 ps TNS 0.0 ps, hold WNS 0.2 ps TNS 0.0 ps
    after the ECO: clock slew at registers up to 57.2 ps, 0 over 58 ps

================== ========== ========== ========== ==========
Figure             start      round 1    round 2    round 3
================== ========== ========== ========== ==========
cells swapped                 2,108      123        26
setup WNS (ps)     -52.1      -37.1      -27.1      -23.6
setup TNS (ns)     -19.1      -1.75      -0.57      -0.32
================== ========== ========== ========== ==========

The worst path left runs from ``u_match.m_hit[3][3]`` into the bucket
table's ``write_key_q``. Its last two cells are the smallest of their
kind on large loads: an OAI21x1 with 15 fanouts and 14.4 fF (160 ps of
slew) and an AO21x1 on a 16.2 fF wire (108 ps of delay). A swap of
threshold voltage cannot size them, and a larger cell needs new wires, so
they wait for the stage with buffers and sizing (above).

Cells and wires on the routed layout of e383884
-----------------------------------------------

The stage now keeps its threshold-voltage swaps and then adds the cells
that they cannot replace. A trial run on a copy of the route stage's
database, with the committed script on twelve threads as ``make`` runs it,
gave these lines after the swaps::

    ECO: 2971 registers on port paths
    clknet_skew_028061: 8 registers of clknet_leaf_121_clk_regs
    useful skew round 1, 7 leaves slow: setup WNS -21.2 ps TNS -138.3 ps, hold WNS 2.4 ps TNS 0.0 ps
    ECO: 8 skew buffers
    ECO: 2894 port registers on clk, mean clock arrival 267.1 ps at SS
    clknet_2_2__leaf_u_regs.g_counter[1].count_clk: 10 port registers behind two buffers
    ECO: port registers on clk now from 237.0 to 312.1 ps
    ECO: 12 leaves delayed
    after setup repair slow: setup WNS 2.9 ps TNS 0.0 ps, hold WNS -20.1 ps TNS -20.1 ps
    scan_in[6]: port buffer at (125.4, 1.1)
    [INFO RSZ-0032] Inserted 117 hold buffers.
    placed slow: setup WNS 2.9 ps TNS 0.0 ps, hold WNS 18.2 ps TNS 0.0 ps
    placed fast: setup WNS 217.7 ps TNS 0.0 ps, hold WNS 5.0 ps TNS 0.0 ps
    ECO: 182 cells added, resized or moved, 434 nets to route again

Useful skew. The key registers of the bucket table missed setup by up to
24 ps, yet their own paths out kept over 250 ps and their inputs over
120 ps of hold slack. On the worst path the key register's clock
arrives at 241 ps (early, with the derate) against 285 ps for the match
register that launches into it, so the path loses 44 ps to the tree
before the 30 ps of uncertainty. Eight leaves put the
failing registers of that kind behind a BUFx4f of their own, which moved
setup from -23.6 to -21.2 ps and the total from -316 to -138 ps. Port
registers are left out of this, since sign-off holds them to their mean.

Port registers. The constraint audit of 7a7bf3c (``signoff.rst``) failed
port skew on the event counters of ``u_regs``, whose clock gates give
them small trees that end 64 ps ahead of the mean. Twelve of their leaves
now go through two buffers, which brings every core port register within
30 ps below and 45 ps above the mean in the stage's own timing.

Setup and hold. ``repair_timing`` then sized 33 cells up and swapped 64
more to another threshold voltage for +2.9 ps, with every register held
at its size. A first trial that let it resize registers reached +5.0 ps,
but the detailed router stopped in its third pass on a scan-enable pin
without access::

    [ERROR DRT-1231] Pin u_bucket_table.g_key\[8\].key_q\[12\]$_DFF_P_/SE does not have access point

A resized flop takes its clock leaf and its scan-enable net, with
hundreds of pins, back to the router. That trial also counted a swap of
threshold voltage as a new drawing and routed 556 nets again. With
registers held and swaps kept in place, 434 nets remain, most of them
short, besides the nine clock leaves that gained a buffer and two nets
of 47 and 64 pins.

Detailed route of the ECO's nets. Both trials above stopped in the
router's third pass on the same pin, which belongs to a net that the ECO
never touched (``net24336``, a scan-enable branch of 60 pins, kept its
wires and had no guides)::

    [ERROR DRT-1231] Pin u_bucket_table.g_key\[8\].key_q\[12\]$_DFF_P_/SE does not have access point

No new cell lies within 2 um of that flop, so the router must have met the
net's old wires beside new ones and tried to rip them up. The stage is
therefore split: ``eco.tcl`` ends with the placed database
(``8_eco_placed.odb``), and ``eco_route.tcl`` takes out that net's wires,
has global route give it guides by a new connection of its pin, and
routes it with the 434 changed nets. The run from the saved database
passed the third pass where the others had stopped:

====== ========== ============
Pass   Markers    Time (min)
====== ========== ============
0      1,645      23.0
1      82         22.2
2      66         2.9
3      44         1.0
4      44         0.9
5      21         23.4
6      21         0.6
7      21         about 20
10     21         0.8
11     running
====== ========== ============

Passes 0, 1, 5, 7 and 11 (stubborn tiles) visit the whole die and take
most of the time, as in the probe above. The last 21 markers have not
moved since pass 5, and the run, bounded at 20 passes, was still going
when this record was written. It stopped in pass 11, still at 21
markers, and wrote no ``8_eco.odb``. The setup and hold figures above come from the ECO's own timer,
with the route stage's extracted wires on the old nets and wire-load
estimates on the new ones. The committed layout figures stay those of
7a7bf3c.

Guides for the ECO's nets
-------------------------

The next run of ``eco_route.tcl`` also took out the wires of every net
with wiring on M1, V1, M2 or V2 over one of the 182 new, moved or resized
cells (393 nets), and wrote a DRC report after each pass. It reached no
markers in its nineteenth pass, and then stopped::

    [INFO DRT-0199]   Number of violations = 0.
    Error: eco_route.tcl, 126 nets left unrouted

A probe of the placed database showed the cause. ``global_route
-start_incremental`` and ``-end_incremental`` in a session that reads a
database write no guides at all: a net whose wires were taken out and
whose pin was connected again had none afterwards, and the database held
guides only on the 434 changed nets, those of the route stage, drawn
for the old cells. The ECO's 149 new nets had none, and the router left
126 nets open. The incremental calls in ``eco.tcl`` give no guides
either.

``eco_route.tcl`` now runs a whole global route (five congestion rounds,
the route stage's layer adjustments) after taking out those wires, and
keeps the guides only on the 975 nets that have no wires. Every other net
is held as it is. From ``8_eco_placed.odb`` on twelve threads:

====== ========== ============
Pass   Markers    Time (min)
====== ========== ============
0      7,079      23.0
1      412        22.5
2      196        4.3
3      20         2.2
4      9          0.3
5      9          0.2
6      0          2.6
====== ========== ============

The whole stage took 59 minutes, with no antenna violations, and wrote
``8_eco.odb`` for extraction, fill and sign-off.

The whole sign-off run on this layout (``make signoff`` on d2b8132) passed
DRC, LVS, routing, the RTL comparison and the constraint audits, and now
passes port skew. It is open on three checks::

    fail setup/func/SS: -0.024458 ns, u_flush.full_q[8]$_SDFF_PN0_/QN to u_flush.full_q[5]$_SDFF_PN0_/D; 163 of 20228 endpoints miss, by 1.15 ns in all
    fail hold/func/FF: -0.013164 ns, u_bucket_table.g_key[0].write_key_q[9]$_DFF_P_/QN to u_crossbar.wr_data[320]$_DFF_P_/SI; 2 of 20228 endpoints miss
    fail slew/func/SS: 15 pins over; worst _073123_/A1 0.3377 ns (at most 0.32)
    fail slew/func/TT: 67.95 ps (at most 60), u_crossbar.wr_data[321]$_DFF_P_/CLK; 19 of 9757 pins over

=================== ============================= ==========================
Figure              7a7bf3c (swaps only)          d2b8132 (cells)
=================== ============================= ==========================
setup WNS at SS     -23.6 ps, 46 endpoints        -24.5 ps, 163 endpoints
setup TNS at SS     -0.316 ns                     -1.15 ns
hold WNS at FF      met                           -13.2 ps, 2 endpoints
data slew at SS     10 pins, worst 0.322 ns       15 pins, worst 0.338 ns
clock slew at TT    52.6 ps                       67.95 ps, 19 pins
port skew of clk    63.5 ps at SS                 passes
=================== ============================= ==========================

The hold miss and the clock slew sit on one leaf. The capture clock of
``u_crossbar.wr_data[320]`` leaves ``clkbuf_leaf_121_clk_regs`` at
182 ps at FF and arrives at 205 ps with a slew of 69 ps, so the rerouted
wire of that leaf, which gave eight registers to a skew buffer, is long.
The setup misses now lie on the flush controller's ``full_q`` paths,
which read near zero before the ECO, and so the ECO's own timer, with
wire-load estimates on its new nets, read 27 ps better than sign-off on
the routed result. These have not been read further in this run; the
next round should route the changed clock leaves on their own rule and
time the ECO on the router's wires before it is accepted.

Second round on the routed result
---------------------------------

The whole flow was rebuilt from a clean checkout on a new machine (flow
2a9f39a and after). Synthesis, placement, the tree, the route and the first
ECO round repeated the earlier run: the first round's route began with the
same 7,079 markers and ended clean. A second ECO round (``ECO_ROUND=2``)
now reads the first round's routed database, ``8_eco.odb``, with its own
wires extracted, and routes its nets against it.

On those wires OpenSTA gave the same figures as the whole sign-off run of
d2b8132, so the extraction and the flow's timer agree with sign-off on this
layout::

    ECO round 2: 8_eco to 8_eco2_placed
    start slow: setup WNS -24.5 ps TNS -1149.7 ps, hold WNS 3.0 ps TNS 0.0 ps
    start fast: setup WNS 215.7 ps TNS 0.0 ps, hold WNS -13.2 ps TNS -22.4 ps

The first trial (flow 2a9f39a) stopped in setup repair::

    [WARNING ODB-1211] InsertBufferBeforeLoads: Load pin 'u_assign.wptr_q\[2\]\[1\]$_SDFFCE_PN1P_/SI' is dont_touch. Cannot insert a buffer.
    [ERROR RSZ-3006] Failed to insert buffer before loads for net _001022_

The registers are kept at their size so that their clock leaves and scan
enable nets stay as routed; under a dont-touch the resizer cannot buffer
ahead of their pins. Round 2 therefore keeps them by dont-use on every
sequential cell and turns gate cloning off (018fa97). Round 1 keeps its
dont-touch, under which it ran through, so its result is unchanged.

Run on 018fa97, round 2 did the following, in this order:

- 48 cells to SLVT on failing setup paths (WNS stayed at -24.5 ps, TNS
  from -1.15 to -1.05 ns);
- 2 cells to RVT on the two failing hold paths (hold at FF from -13.2 to
  +0.6 ps);
- one slew driver to SLVT and one buffer from ``repair_design``;
- two clock leaves split, before the repairs:
  ``clknet_leaf_121_clk_regs`` (10 of 23 registers) and
  ``clknet_leaf_11_u_egress.read_clock`` (24 of 30);
- setup repair with a 10 ps margin: 118 cells resized, 4 buffers, WNS
  +4.7 ps on the estimates;
- 6 hold buffers.

45 cells were added, resized or moved. Their 199 nets, and 119 more with
wires over them, among them the leaves 4, 18 and 95 of ``clk_regs``,
were routed again. The route ended after pass 20 with four markers left
from pass 7 on: three end-of-line keep-outs on M4 between two held and
rerouted signal nets, and an M6 short between the held bank read net
``u_bank_0.rd_data[12]`` and the rerouted leaf 121. The router does not rip
up a net that it holds. The ECO route now takes the wires off every net
that a remaining marker names and routes them again, at most twice
(aed695b). On aed695b the route of round 2 repeated the first trial and
ended with the same four markers; the four nets were routed again, and
the same four markers came back at the same places. A read of the
database placed them: the three M4 keep-outs at (107.13, 107.62) um lie
between the B1 and B2 pins of one cell, ``_097602_`` (OA222x2, SLVT), whose
pins take ``net16880`` and ``net23057``, so they most likely come from that
cell's pin access rather than from the order of routing; the M6 short at
(113.53, 15.81) um lies over the bank ``u_bank_5.u_ram``, 3 um from the
split buffer ``clkbuf_eco2_0`` at (109.8, 14.9) um. Neither has been tried
further: moving that cell, and keeping split buffers off the banks'
edges, are the next steps.

The fill stage's own timing of the layout of aed695b (four markers left),
on extracted wires (018fa97's layout read the same, with TNS -67.7 ps)::

    router DRC markers: 4
    final slow: setup WNS -19.4 ps TNS -68.2 ps, hold WNS -3.6 ps TNS -3.6 ps
    final fast: setup WNS 215.5 ps TNS 0.0 ps, hold WNS -8.1 ps TNS -17.2 ps
    final: 0 clock pins over 58 ps at SS, worst 58.0 ps

and no slew or capacitance violator. The clock slew and data slew misses
of d2b8132 are gone on OpenSTA's reading, and setup TNS fell from -1.15 ns
to -68 ps, but round 2 makes misses of its own through its clock changes.
The worst hold path now ends at ``u_egress.read_data[42]/SI``, whose capture
clock goes through the new ``clkbuf_eco2_1`` (18.6 ps) and 13.5 ps of its
wire: the hold repair read that new net from estimates. The worst setup
path captures on leaf 18 of ``clk_regs``, one of the leaves routed again
because its wires lay over a changed cell.

Third round: threshold voltages only
------------------------------------

Each cell that round 2 added or resized cost a route, and that route moved
the clock wires that its repairs had counted on. The misses it left are
small, so round 3 (``flow/scripts/eco_swap.tcl``, 3f5d74d and c11cadb)
changes threshold voltages only. The three flavours share one drawing, so
no wire, pin or router marker changes, and the timing read on round 2's
extracted wires is the timing of the result. The stage checks that every
cell keeps its drawing and place, and stops if one does not.

A trial on the clock tree stage's database showed that OpenSTA's running
worst slack (``sta::worst_slack``) can go stale after ``replace_cell`` and
pin slack queries: it read -663 ps where every path kept over +100 ps.
The stage therefore takes its figures from ``find_timing_paths``.

Its run on the layout of aed695b (flow c11cadb), from the stage's log::

    start slow: setup WNS -19.4 ps at 8 endpoints, hold WNS -3.6 ps at 1 endpoints
    start fast: setup WNS 215.5 ps at 0 endpoints, hold WNS -8.1 ps at 3 endpoints
    start typical: setup WNS 147.2 ps at 0 endpoints, hold WNS -5.9 ps at 1 endpoints
    ECO: 25 cells to SLVT for setup, 4 swaps undone for hold
    ECO: 3 swaps for hold, 0 undone for setup
    ECO: 6 clock buffers to LVT
    end slow: setup WNS -4.5 ps at 6 endpoints, hold WNS 20.6 ps at 0 endpoints
    end fast: setup WNS 217.2 ps at 0 endpoints, hold WNS -0.1 ps at 1 endpoints
    end typical: setup WNS 150.3 ps at 0 endpoints, hold WNS 8.1 ps at 0 endpoints

- Setup: 25 cells on the failing paths went to SLVT (WNS -19.4 to -8.7
  ps). The worst path, ``u_match.m_hit[2][2]`` into
  ``u_match.m_hit_any[5]``, was then SLVT from end to end, and its capture
  clock arrived 45 ps before its launch clock.
- Hold: the launch register of the worst hold path,
  ``u_egress.gen_entry[2].u_entry.q[74]``, and two more cells went to RVT
  (FF -8.1 to -0.1 ps, TT -5.9 to +8.1 ps, SS -3.6 to +19.2 ps). What is
  left is a straight wire from that register's output to the scan input
  of ``u_egress.read_data[42]``, whose capture clock passes the split
  buffer ``clkbuf_eco2_1``.
- Clock buffers: the whole tree is SLVT (clock tree record). A buffer on a
  failing path's capture clock, its leaf or one of the two above it, went
  to LVT, the plan's flavour for the tree, where that gained setup TNS
  without loss of setup WNS or hold, with clock slew within 58 ps, insertion
  within 345 ps and port registers within 45 ps of their mean arrival at
  SS. Six of 36 trials were kept: the leaves 18, 94, 112 and 121 of
  ``clk_regs`` and the branch buffers ``clkbuf_3_6_0_clk_regs`` and
  ``clkbuf_4_10__f_clk_regs`` (setup -8.7 to -4.5 ps).

Weaknesses seen in this run and not mended:

- Data swaps run before clock swaps. On sign-off's report the worst setup
  path after the round starts at ``u_match.m_hit[3][3]``, an LVT register
  on leaf 18, which the clock swaps delayed; the rest of that path is SLVT.
  A second pass of data swaps after the clock swaps would reach it
  (mended in 9bec7d5, below).
- The launch side never ran. The stage looks for a clock pin among the
  hold paths' start points, but OpenSTA gives a register's output pin
  there, so no launch buffer was tried for the last hold miss. The fix is
  to take the clock pin of the start point's cell (mended in 9bec7d5,
  below).
- The port registers' spread that the stage computes is not sign-off's:
  it read up to 56 ps from the mean on leaves 105 and 107 of ``clk_regs``
  before any swap, on a layout whose port skew passes sign-off. Its 45 ps
  bound is therefore stricter than sign-off's on some leaves and has not
  been compared with it.

The fill stage read the same on its own extraction::

    router DRC markers: 4
    final slow: setup WNS -4.5 ps TNS -10.3 ps, hold WNS 20.6 ps TNS 0.0 ps
    final fast: setup WNS 215.3 ps TNS 0.0 ps, hold WNS -0.1 ps TNS -0.1 ps
    final: 0 clock pins over 58 ps at SS, worst 58.0 ps

Both weaknesses mended (9bec7d5)
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The launch side now takes the clock pin of the start point's cell, and a
second pass of data swaps follows the clock swaps. The first pass repeated
c11cadb. Among the clock swaps, two launch buffers of the last hold miss's
register went to LVT and were kept,
``clkbuf_3_5__f_u_egress.gen_entry[2].u_entry.gen_group[1].gated_clock``
and the ``clkbuf_0`` buffer above it (hold at FF to +2.5 ps), with the
same six capture buffers as before; 8 of 38 trials were kept. The second
pass took 16 more cells to SLVT and undid 3 for hold::

    end slow: setup WNS -3.8 ps at 4 endpoints, hold WNS 20.6 ps at 0 endpoints
    end fast: setup WNS 217.2 ps at 0 endpoints, hold WNS 2.5 ps at 0 endpoints
    end typical: setup WNS 150.3 ps at 0 endpoints, hold WNS 10.0 ps at 0 endpoints

The worst setup path left, ``u_match.m_hit[2][2]`` into
``u_match.m_hit[7][3]``, is SLVT from end to end, registers included, and
its launch clock arrives 41.8 ps after its capture clock at SS (291.5 ps on
leaf 109 against 249.7 ps on leaf 111, before the uncertainty and the
pessimism credit). Delaying leaf 111 gained 3.3 ps there but lost more on
the paths that it launches, and was undone. What remains needs new cells
or sizes, and so a route.

Why the rounds stand (flow 18e7afa on)
--------------------------------------

What earlier stages should do has moved back into them: the scan inputs'
port buffers into stitching, the early port registers' delay and the
loop buses' stragglers into the clock tree stage. The rounds of the 18e7afa
run did this, each for a reason that the stage before it cannot see:

- Round 1 works on the first extracted wires. Setup at SS reads about
  45 ps worse there than on the route stage's global routes (-44.8 ps
  against -18.6 ps after repair), the gap that ``estimates.rst`` measured.
  It swapped threshold voltages, put four bucket-table key registers on
  buffers of their own (useful skew), split one slow leaf, and resized or
  added 102 cells; it delayed no port register, since the tree stage had.
- Round 2 works on round 1's extracted route, whose new nets round 1 could
  only estimate: it started at -22.9 ps at SS and -10.3 ps of hold at FF,
  and ended its placement at +3.2 ps with hold met.
- Round 3 swaps threshold voltages only, so no wire changes: it took the
  extracted result of round 2 from -16.5 ps to -11.4 ps. A fourth round
  with cells would need another route.

On the layout of f341160 four more rounds follow (``layout_f341160.rst``):

- Round 4 (``eco.tcl`` with ``ECO_ROUND=4``) works on round 3's extracted
  result. It times the nets that it creates or changes from placement
  estimates scaled to the extraction, under the SPEF of the rest, where
  rounds 1 and 2 had the wire-load model; it takes useful skew again and
  feeds a split clock buffer of round 2, below which nine port registers
  lay 59.4 ps late, from above its leaf.
- Round 5 (``eco_swap.tcl`` with ``ECO_ROUND=5``) is round 3 again on
  round 4's extracted route: threshold voltages only.
- Round 6 (``eco_launch.tcl``) works on round 5's extracted route, where
  41 of the 46 failing endpoints started at one late register
  (``u_assign.x_valid[1]``). It gives such registers a clock buffer of
  their own on the trunk net above their leaf, so that they launch
  earlier, and routes only the changed clock nets.
- Round 7 (``eco_swap.tcl`` with ``ECO_ROUND=7``) swaps threshold
  voltages on round 6's extracted route.

The routes of rounds 4 and 6 also ended with no marker.

Each route now runs clean (0 markers in both rounds), each attempt in a
session of its own (``closure.rst``).
