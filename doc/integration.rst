Integration notes
=================

These notes are for the chip team that places Savannah-SER in each
streaming multiprocessor. The block is flat, has one core clock and one
fabric clock, and draws its supply from the chip's bump array on M9.

Views
-----

``make views`` writes the hand-off views into ``build/savannah_ser/views``:

============================ ==================================================
View                         Contents
============================ ==================================================
``savannah_ser.gds``         layout; the banks are black boxes
``savannah_ser.lef``         abstract with signal pins on M4 to M6, supply pins
                             on the M9 straps only, and obstructions over the
                             whole outline on M1 to M9
``savannah_ser_slow.lib``    timing model at SS, 0.63 V, 100 C
``savannah_ser_fast.lib``    timing model at FF
``savannah_ser.v``           final netlist
``savannah_ser_CORNER.spef`` parasitics of the final layout, one file a corner
``savannah_ser_func.sdc``,   constraints by mode
``savannah_ser_shift.sdc``
============================ ==================================================

Each timing model is written in a session with only its own corner loaded.
Its setup, hold and clock-to-output figures include the clock insertion
delay and leave out the port drivers and loads. A model carries only the
latest clock-to-output, which a hold check at the top takes too: on the
layout of 9bec7d5 the earliest output ran up to 29.1 ps earlier at SS and
15.2 ps at FF (``runs/views.rst``), so hold at the top must keep that
margin. ``scripts/check_views.tcl`` reads every view back against the
final layout.
The bank macros have a typical timing view only and no power view, so every
figure that depends on them is an estimate. Their power is counted as 4 mW
a bank under the workload, as the specification sets.

Clocks
------

``clk`` enters on the south edge at the middle. ``hclk``, the resets and the
AHB-Lite pins lie on the south edge west of it, between the first and the
third pair of banks, and the scan pins lie east of the third pair.
The chip's tree balances our leaf against the reorder staging and warp
dispatch at a fixed delay, so the insertion delay of ``clk`` at every sink,
banks included, is held at or under 350 ps at SS. The port budgets count from
the mean clock arrival at our registers, so the chip must deliver our clock
pin at the latency that it assumes for the staging and dispatch registers
less our insertion delay.

``scan_en`` is 0 in functional operation and 1 while shifting. Chains 0 to 6
run on ``clk`` and chain 7 on ``hclk``, at 100 MHz in shift.

Supply
------

The bumps form one 50 um array over the chip with VDD and VSS alternating
as a checkerboard, and each landing pad is 25 um square. The chip must
place the block so that a bump centre falls 25 um east of the centre of our
outline, level with it, and so that the bump there is VDD. That phase puts
12 pads over the block, six a rail, where the array centred on the outline
gives nine (four VSS). ``flow/scripts/bumps.tcl`` picks the phase, and
sign-off feeds each rail at the points where its pads cross its M9 straps.
A different phase moves the feed points and needs a new drop analysis.

The static drop limit of 3% of 0.7 V at 1.25 times the workload power is
the whole budget of this block, analysed from the bumps down. If the chip's
own bump and package drop is counted against the same 3%, the budget must
be shared out between the levels, since the drops add.

Resets
------

``rst_n`` and ``hresetn`` are synchronous to their own clocks and timed as
inputs. Either can be asserted alone. A core reset drops every thread in the
unit, and the first warp after it starts with ``out_beat`` 0. A fabric reset
leaves the core running with its register values.
