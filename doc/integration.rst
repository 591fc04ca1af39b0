Integration notes
=================

These notes are for the chip team that places Savannah-SER 144 times, once
in each streaming multiprocessor. The block is flat, has one core clock and
one fabric clock, and draws its supply from the chip's bump array on its
own M9. Figures below come from the layout of flow 18e7afa and its whole
sign-off run (``runs/signoff.rst``), except the static drop, which comes
from the layout of the RTL of f341160, whose views are the ones committed
under ``views/``; figures that rest on the bank macros'
typical-only timing view or on the banks' power are marked as estimates.

Views
-----

``make views`` writes the hand-off views into ``build/savannah_ser/views``
from the final database, one OpenROAD session a view
(``flow/scripts/views.tcl``):

============================ ==================================================
View                         Contents and how it is made
============================ ==================================================
``savannah_ser.gds``         layout from the finishing stage (KLayout merge of
                             the DEF with the kit's cell GDS); the eight banks
                             are the kit's ``fakeregfile_128x64``, a black box
                             with no layout inside, which the chip's own GDS
                             merge must allow for
``savannah_ser.lef``         ``write_abstract_lef`` of the final database,
                             with signal pins on M4 to M6 at their placed
                             positions, supply pins on the M9 straps only
                             (where the bumps land), and obstructions over the
                             whole outline on M1 to M9
``savannah_ser_slow.lib``    ``write_timing_model`` of the ``func`` mode at SS
                             (0.63 V, 100 C), with only that corner loaded
``savannah_ser_fast.lib``    the same at FF, in a session of its own
``savannah_ser.v``           final netlist, without fill and tap cells
``savannah_ser_CORNER.spef`` extracted parasitics of the final layout, slow and
                             fast
``savannah_ser_func.sdc``,   constraints of the two modes, with the port
``savannah_ser_shift.sdc``   budgets at the layout's mean clock arrival
============================ ==================================================

The LEF and the two Liberty files are also committed under ``views/``, each
naming its generator in its first lines, and sign-off's ``rebuilt`` check
compares them with the views that a rebuild writes.

Each timing model is written in a session with only its own corner loaded,
from the constraints without ``set_driving_cell`` and ``set_load``, so its
arcs carry no port driver or load of ours. Its setup, hold and
clock-to-output figures include the clock insertion delay from the ``clk``
and ``hclk`` pins. A model carries only the latest clock-to-output, which a
hold check at the top takes too: the earliest output runs earlier than that
(on the layout of the RTL of f341160, whose views are committed, up to
25.1 ps at SS and 13.0 ps at FF, on ``out_beat[1]``; ``runs/views.rst``), so hold at the top must keep that margin.
Arcs through a bank rest on the bank's typical-only view and are estimates.
``scripts/check_views.tcl`` reads the LEF back in OpenROAD and each Liberty
model in OpenSTA, and compares the models' setup, hold and clock-to-output
with the layout's own timing at the same corner (``make check-views``).

Pins by edge
------------

All signal pins are on M4 to M6 (the layout of flow 18e7afa,
``make integration-figures``; positions in um from the outline's south-west corner, along the edge):

================== ====== ======== ==================
Edge and port      Pins   Layers   Position (um)
================== ====== ======== ==================
south              107
``rst_n``          1      M5       42.16
``hresetn``        1      M5       42.59
``hclk``           1      M5       43.02
``hsel``           1      M5       43.50
``hwrite``         1      M5       43.93
``hready``         1      M5       44.41
``htrans``         2      M5       44.84 to 45.32
``hsize``          3      M5       45.76 to 46.67
``haddr``          12     M5       47.10 to 52.09
``hwdata``         32     M5       52.52 to 66.54
``hreadyout``      1      M5       66.97
``hresp``          1      M5       67.45
``hrdata``         32     M5       67.88 to 81.90
``clk``            1      M5       86.12
``scan_en``        1      M5       121.64
``scan_in``        8      M5       122.17 to 125.92
``scan_out``       8      M5       126.44 to 130.14
west               684
``in_lane_valid``  8      M4,M6    2.08 to 99.79
``in_key``         128    M4,M6    2.26 to 102.42
``in_hint``        32     M4,M6    4.88 to 103.06
``in_record``      512    M4,M6    5.52 to 113.49
``in_valid``       1      M4       57.52
``in_ready``       1      M6       57.68
``in_last``        1      M4       57.85
``in_window_end``  1      M6       58.00
east               565
``out_record``     512    M4,M6    2.08 to 113.48
``out_valid``      1      M4       52.67
``out_ready``      1      M6       52.82
``out_last``       1      M4       53.05
``out_beat``       2      M4,M6    53.26 to 53.44
``out_key``        16     M4,M6    53.65 to 56.60
``out_mask``       32     M4,M6    56.78 to 62.89
================== ====== ======== ==================

No signal pin lies on the north edge. The supply pins are the M9 straps
(see Power and supply drop).

Port budgets and modes
----------------------

The block was signed against these budgets, counted from the mean clock
arrival at its own registers of the port's clock (sign-off's measure), with
a ``BUFx4_ASAP7_75t_R`` driver on every input and 5 fF on every output
(10 fF on the AHB outputs):

============== ========================== ====================================
Ports          Clock                      Budget in ``func``
============== ========================== ====================================
ingress        ``clk``, 1.0 ns, 30 ps     input 400 ps, ``in_ready`` 500 ps
egress         ``clk``                    output 500 ps, ``out_ready`` 400 ps
AHB-Lite       ``hclk``, 2.5 ns, 75 ps    1.1 ns each way
``rst_n``      ``clk``                    as an ingress input
``hresetn``    ``hclk``                   as an AHB input
scan           ``clk`` (chains 0 to 6),   as the core ports
               ``hclk`` (chain 7)
============== ========================== ====================================

The figures after each clock are its period and setup uncertainty; hold
uncertainty is 10 ps, and every corner derates cells and wires by 5% each
way (the banks by 10%).

Two modes are signed off. ``func`` holds ``scan_en`` at 0. ``shift``
holds ``scan_en`` at 1 and runs both clocks at 10 ns with 2.0 ns on every
port. The clocks are asynchronous to each other; every crossing has a
maximum delay of 1.0 ns without clock latency and no hold check, each with
its reason in ``constraints/savannah_ser.sdc``.

Clocks and insertion delay
--------------------------

``clk`` enters on the south edge at the middle, ``hclk`` on the south edge
west of it. The chip's tree balances our ``clk`` leaf against the reorder
staging and warp dispatch at a fixed delay, so the insertion delay of
``clk`` at every sink, banks included, is held at or under 350 ps at SS.
The port budgets count from the mean clock arrival at our registers, so the
chip must deliver our clock pin at the latency that it assumes for the
staging and dispatch registers less our mean insertion delay below.

Insertion delay from the clock pin to the sinks, on the final layout's
extracted wires, each corner in a session of its own (the layout of flow
18e7afa, ``make integration-figures``; each sink's figure is the mean of its early
and late latency, as sign-off measures it; ps):

======== ======== ========== ======= ======== ======== ========
Corner   Clock    Sinks      Count   Min      Mean     Max
======== ======== ========== ======= ======== ======== ========
SS       clk      registers  9680    188.6    249.9    295.0
SS       clk      banks      8       243.4    250.3    262.1
SS       hclk     registers  77      61.7     63.5     65.2
FF       clk      registers  9680    121.5    165.5    201.4
FF       clk      banks      8       159.6    164.9    173.8
FF       hclk     registers  77      38.2     40.2     42.1
======== ======== ========== ======= ======== ======== ========

The banks' clock pins are sinks of the register tree. Their figures rest on
the bank's typical-only view of its clock pin capacitance and are
estimates.

Resets
------

``rst_n`` and ``hresetn`` are active low and synchronous to their own
clocks, and are timed as inputs. Either can be asserted alone; the
interface description (section Clocks and resets) gives the whole
behaviour. In short:

- Core reset (``rst_n`` low) alone: the unit empties and drops every thread
  in flight. From the cycle after the edge that samples it low until it
  ends, ``in_ready`` and ``out_valid`` are 0, and an AHB transfer that the
  core has not taken ends with ERROR; ERROR answers go on for 15 ``clk``
  cycles and two ``hclk`` cycles after the reset ends. An address phase
  20 ns or more after the reset ends is served. The first warp after it
  starts with ``out_beat`` 0.
- Fabric reset (``hresetn`` low) alone: the AHB transfer in progress is
  aborted, ``hreadyout`` is 1 and ``hresp`` OKAY while it lasts, and the
  core runs on with its register values; a register write that the core had
  taken may or may not take effect, but never half.

Scan
----

Eight chains, stitched by location after placement, every flop a scan flop
(``SDFHx1``, which has only an inverted output, so each flop inverts the
shifted bit):

======= ======== ======== ================ ================ =========
Chain   Clock    Flops    Input            Output           Inverts
======= ======== ======== ================ ================ =========
0       ``clk``  1,382    ``scan_in[0]``    ``scan_out[0]``   no
1       ``clk``  1,383    ``scan_in[1]``    ``scan_out[1]``   yes
2       ``clk``  1,383    ``scan_in[2]``    ``scan_out[2]``   yes
3       ``clk``  1,383    ``scan_in[3]``    ``scan_out[3]``   yes
4       ``clk``  1,383    ``scan_in[4]``    ``scan_out[4]``   yes
5       ``clk``  1,383    ``scan_in[5]``    ``scan_out[5]``   yes
6       ``clk``  1,383    ``scan_in[6]``    ``scan_out[6]``   yes
7       ``hclk`` 77       ``scan_in[7]``    ``scan_out[7]``   yes
======= ======== ======== ================ ================ =========

``scan_en`` is 0 in functional operation and 1 while shifting; it opens
every clock gate. Shift is signed off in the ``shift`` mode at 100 MHz on
both clocks with 2.0 ns on the scan ports. ``scripts/scan_shift_sim``
traces each chain in the final netlist and shifts a pattern through all
eight (the layout of flow 18e7afa: 8 chains, 0 bits wrong). A chain inverts the shifted bit when it holds an odd number of flops. No chain crosses from one clock to the other, so the two clocks may shift
without a fixed phase between them.

Power and supply drop
---------------------

Under the workload (every lane valid, keys over all buckets, random
records, egress draining), at TT and 1.0 GHz, sign-off reads 114.2 mW
on the layout of flow 18e7afa: 76.9 mW in the banks, 7.7 mW in the clock
tree, and 1.32 mW of leakage, all at TT. The bank's Liberty carries
clock-pin power (1.345 pJ on each edge of ``rclk`` and ``wclk``), and
sign-off adds the specification's 4 mW a bank to it, so each bank counts
about 9.6 mW. Power and drop are therefore judged above the
specification's power. At the specification's 4 mW a bank the workload
draws about 69 mW (114.2 - 76.9 + 32), which is our estimate for the chip.
Every power and drop figure rests on the banks' figures and is an
estimate.

The bumps form one 50 um array over the chip with VDD and VSS alternating
as a checkerboard, and each landing pad is 25 um square on M9. The array
can fall on each copy of the block at any phase. ``flow/scripts/bumps.tcl``
writes the feed points of eight phases, shifts of 0, 25, 50 and 75 um east
and of 0 and 25 um north of the outline's centre, where each rail's pads
cross its M9 straps (``signoff/bumps/``). A different pitch or pad size
moves the feed points and needs a new drop analysis.

The static drop at the worst of the eight phases, 0 um east and 25 um
north of the outline's centre, at 1.25 times the workload's power, from
sign-off's own voltage files on the layout of the RTL of f341160
(``scripts/ir_map.py``; pictures ``runs/ir_estimate_VDD.png`` and
``runs/ir_estimate_VSS.png``; estimates):

===== ============================== =========================== =======
Rail  Worst drop                     Where (um from the outline) Mean
===== ============================== =========================== =======
VDD   23.2 mV, 3.32% of 0.7 V        (149.8, 112.6), the clock    6.5 mV
                                     buffer of bank 7
VSS   28.8 mV, 4.11% of 0.7 V        (10.6, 2.7), a buffer in the 6.8 mV
                                     south-west corner
===== ============================== =========================== =======

At the workload's power the same phase reads 2.66% on VDD and 3.29% on
VSS, against the specification's 2.4%, so the block misses its drop
budget; four of the eight phases miss 2.4% (``runs/bump_phases.rst``).

The limit of 3% of 0.7 V at 1.25 times the workload's power is taken here
as the whole budget, analysed from the bump pads down: the figures above
assume an ideal supply at the pads. The block's own drop at the worst
phase is already over 3% on both rails, so no margin is left for the
chip's bumps, package and M9 while the drop is a listed miss; the budget
must be split between the levels, and the block's figure brought under
its share, before it is judged again.

What is an estimate
-------------------

- Every arc and path through a bank: the bank's view is typical only, and
  the constraints derate its delays by 10% each way at every corner, in
  place of the 5% that the cells get.
- Power and supply drop: each bank counts its Liberty clock-pin power plus
  the specification's 4 mW, about 9.6 mW under the workload. The chip's
  estimate at 4 mW a bank is about 69 mW.
- The drop: an ideal supply at the bump pads, at the phase named with
  each figure.

What stays open
---------------

- The committed views are those of the layout of the RTL of f341160
  after seven ECO rounds, which is not signed off: setup at SS in
  ``func`` misses by 11.9 ps at 17 of 20,260 endpoints (from
  ``u_assign.x_valid[1]`` into ``u_flush.full_q[7]``), and the drop
  misses at four phases of the bump array. A new layout replaces the
  views.
- On that layout the models' clock-to-output of ``out_key[11]`` differs
  from the layout's by 3.13 ps at SS and 3.47 ps at FF, over the
  read-back's bound of 3.0 ps; every other compared figure is within its
  bound (``scripts/check_views.tcl``).
