Hand-off views of the 9bec7d5 layout
====================================

``flow/scripts/views.tcl`` ran on the final database of the layout of
9bec7d5, one OpenROAD session a view on two threads, in the order slow,
fast, func and shift (96, 87, 69 and 64 s). ``scripts/check_views.tcl``
then read the views back against the same database in 491 s. We also ran
the check on the views that the earlier script had written for this layout,
on a model with one arc edited, and on an empty views folder.

Supply pins
-----------

pdngen makes the M9 straps pins, but where the straps meet the outline it
adds slivers on M9 and M8. The earlier abstract carried them as 30 and 28
M8 pin shapes on VDD and VSS, so a top could have taken our supply on M8 at
the edge. The script now draws each supply pin from its rail's M9 straps
alone, and every feed point of ``signoff/savannah_ser.bumps.toml`` lies on a
strap of its own rail::

    PASS VDD pin: 21 shapes on M9 and 0 on other layers, 156 of 156 bump feed points on them
    PASS VSS pin: 21 shapes on M9 and 0 on other layers, 166 of 166 bump feed points on them

The model had VDD and VSS as signal inputs, which the netlist lacks. They
are now supply pins at the library's nominal voltage.

Clock-to-output
---------------

The earlier models put every output 10 to 27 ps later than the layout. The
SDC is read after the SPEF, and the mean-arrival measure in it times the
wires with the port loads on. ``write_timing_model`` then sets the loads
aside, but the model's own delays still carried them. For ``in_ready`` the
earlier table gives 383.2 ps at the net's own 3.75 fF, which is the
layout's figure with the 5 fF load, and the load on top of that gave
396.3 ps. The model session now leaves out ``set_load`` as it already
left out ``set_driving_cell``. What remains is the model's table of lumped
loads against the load at the far end of the extracted wire, which leaves
the model up to 2.4 ps early::

    PASS slow clock-to-output: 1214 figures of 607 ports, worst difference 2.40 ps (out_key[4] rise against clk rise), bound 3.0 ps, 0 wrong, 0 through a bank
    PASS fast clock-to-output: 1214 figures of 607 ports, worst difference 2.17 ps (out_key[4] fall against clk rise), bound 3.0 ps, 0 wrong, 0 through a bank

Setup and hold at the input registers were right before and did not move.
They equal the layout's to the digits that the Liberty file keeps::

    PASS slow setup: 1490 figures of 745 ports, worst difference 0.00 ps (hwdata[17] fall against hclk rise), bound 0.5 ps, 0 wrong, 0 through a bank
    PASS fast hold: 1490 figures of 745 ports, worst difference 0.00 ps (hwdata[22] fall against hclk rise), bound 0.5 ps, 0 wrong, 0 through a bank

Constraints
-----------

The func and shift SDC files took the register nearest the mean clock
arrival from SS alone, without wires. They now load both corners and the
SPEF. In func the ``clk`` reference moved from
``u_bucket_table.g_key[0].key_q[11]`` to
``u_ingress.gen_entry[1].u_entry.q[88]``, beside the ``q[116]`` that
sign-off's own run of 9bec7d5 took from SS, TT and FF, and the ``hclk``
reference moved from ``u_ahb.hrdata[13]`` to sign-off's
``u_ahb.req_wdata[0]``.

Figures
-------

Both columns are the check on the layout of 9bec7d5.

======================================== ======================== ========================
Item                                     earlier script           this script
======================================== ======================== ========================
supply pin shapes off M9 (VDD, VSS)      30, 28                   0, 0
supply pins of the model                 none (signal inputs)     VDD, VSS
worst clock-to-output difference, SS     27.44 ps (``hreadyout``) 2.40 ps
worst clock-to-output difference, FF     12.60 ps (``hreadyout``) 2.17 ps
clock-to-output figures over 3 ps        1214 at SS, 1214 at FF   0
worst setup or hold difference           0.00 ps                  0.00 ps
func reference register of ``clk``       ``g_key[0].key_q[11]``   ``gen_entry[1].u_entry.q[88]``
verdict                                  ``CHECK VIEWS FAIL: 6``  ``CHECK VIEWS PASS``
======================================== ======================== ========================

Bad inputs
----------

With the setup of a rising ``in_valid`` raised to 400 ps in the slow model
(``tests/cases/views_setup_arc.sed``)::

      in_valid rise against clk rise: model 400.00 ps, layout 152.08 ps
    FAIL slow setup: 1490 figures of 745 ports, worst difference 247.92 ps (in_valid rise against clk rise), bound 0.5 ps, 1 wrong, 0 through a bank
    CHECK VIEWS FAIL: 1 failed

An empty views folder ends at ``FAIL views and database present (8 missing)``.

Not checked
-----------

The model carries only the latest clock-to-output, and a hold check at the
top takes that one too. The layout's earliest is up to 29.1 ps earlier at
SS and 15.2 ps at FF (``out_beat[1]``), so such a check is optimistic by as
much. The header of each model says so.

No port path passes through a bank, so no figure rests on the banks'
typical-only view and none is an estimate. The same queries found 1,264
bank inputs behind registers and 512 registers behind bank outputs, but no
port on either side.

The check compares the model with the layout on our own extraction, not on
sign-off's. It leaves out the clock insertion figures of the model, port
capacitances, loads and input slews other than the SDC's, and ``clk``,
``hclk``, ``htrans[0]`` (unread) and ``scan_en`` (held in func), which have
no figure. The shift mode has no model, and the two SDC files were written
but not read back. No top has routed to the abstract yet, and the GDS copy
was not made in this trial.

Views of the 18e7afa layout
---------------------------

``make views`` ran within the whole run of 18e7afa, and
``scripts/check_views.tcl`` after it. The abstract, the supply pins and the
netlist passed as before, and setup and hold at the input registers equal
the layout's at both corners. One clock-to-output figure of the slow model
lies past the bound, so the check fails::

    FAIL slow clock-to-output: 1214 figures of 607 ports, worst difference 3.10 ps (out_beat[1] rise against clk rise), bound 3.0 ps, 1 wrong, 0 through a bank
      out_beat[1] rise against clk rise: model 439.82 ps, layout 442.92 ps
    PASS fast clock-to-output: 1214 figures of 607 ports, worst difference 2.68 ps (out_beat[1] fall against clk rise), bound 3.0 ps, 0 wrong, 0 through a bank
    NOT COMPARED slow: earliest clock-to-output, which the model does not carry; the layout's is up to 28.5 ps earlier (out_beat[1] fall)
    NOT COMPARED fast: earliest clock-to-output, which the model does not carry; the layout's is up to 14.4 ps earlier (out_beat[0] fall)

The model runs early, as the lumped-load table does against a load at the
far end of a long wire; the bound was set from the 9bec7d5 layout's 2.40 ps
and is left as it is. The miss is listed in the README. The LEF and both
models of this layout are committed under ``views/`` and sign-off's
``rebuilt`` check passed on them (3 of 3).


Views of the f341160 layout
---------------------------

``make views`` ran on the final database of the layout of the RTL of
f341160 (``runs/layout_f341160.rst``), and ``scripts/check_views.tcl``
after it, in a session of two threads beside the whole sign-off run. The
abstract, the supply pins (1,012 VDD and 1,058 VSS bump feed points of
the eight phases on the M9 pins) and the netlist pass, and setup and hold
at the input registers equal the layout's at both corners. Two
clock-to-output figures at each corner lie past the bound::

    FAIL slow clock-to-output: 1214 figures of 607 ports, worst difference 3.11 ps (out_key[11] rise against clk rise), bound 3.0 ps, 2 wrong, 0 through a bank
    FAIL fast clock-to-output: 1214 figures of 607 ports, worst difference 3.46 ps (out_key[11] fall against clk rise), bound 3.0 ps, 2 wrong, 0 through a bank
    NOT COMPARED slow: earliest clock-to-output, which the model does not carry; the layout's is up to 25.1 ps earlier (out_beat[1] fall)
    NOT COMPARED fast: earliest clock-to-output, which the model does not carry; the layout's is up to 13.0 ps earlier (out_beat[1] rise)

The LEF of this layout equals the one committed before; both models are
committed under ``views/``, and sign-off's ``rebuilt`` check passed on
them in the whole run (3 of 3).

Views of the f341160 layout after five ECO rounds
-------------------------------------------------

``flow/scripts/views.tcl`` ran again on the final database after the
fifth ECO round (one session a view, four threads), and
``scripts/check_views.tcl`` after it beside the whole sign-off run. The
abstract, supply pins, netlist, and setup and hold at the input registers
pass as before; the same two clock-to-output figures lie past the bound::

    FAIL slow clock-to-output: 1214 figures of 607 ports, worst difference 3.13 ps (out_key[11] rise against clk rise), bound 3.0 ps, 2 wrong, 0 through a bank
    FAIL fast clock-to-output: 1214 figures of 607 ports, worst difference 3.47 ps (out_key[11] fall against clk rise), bound 3.0 ps, 2 wrong, 0 through a bank
    NOT COMPARED slow: earliest clock-to-output, which the model does not carry; the layout's is up to 25.1 ps earlier (out_beat[1] fall)
    NOT COMPARED fast: earliest clock-to-output, which the model does not carry; the layout's is up to 12.9 ps earlier (out_record[44] rise)

The LEF equals the one committed before; both models are committed under
``views/``, and sign-off's ``rebuilt`` check passed on them in the whole
run (3 of 3).

Views of the f341160 layout after seven ECO rounds
--------------------------------------------------

``flow/scripts/views.tcl`` ran again on the final database after the
seventh ECO round (one session a view, four threads), and
``scripts/check_views.tcl`` after it beside the whole sign-off run. The
two launch buffers of the sixth round sit inside the block and change no
port path, and the read-back gives the same figures as after five rounds::

    FAIL slow clock-to-output: 1214 figures of 607 ports, worst difference 3.13 ps (out_key[11] rise against clk rise), bound 3.0 ps, 2 wrong, 0 through a bank
    FAIL fast clock-to-output: 1214 figures of 607 ports, worst difference 3.47 ps (out_key[11] fall against clk rise), bound 3.0 ps, 2 wrong, 0 through a bank
    NOT COMPARED slow: earliest clock-to-output, which the model does not carry; the layout's is up to 25.1 ps earlier (out_beat[1] fall)
    NOT COMPARED fast: earliest clock-to-output, which the model does not carry; the layout's is up to 12.9 ps earlier (out_record[44] rise)

The LEF equals the one committed before; both models are committed under
``views/``, and sign-off's ``rebuilt`` check passed on them in the whole
run (3 of 3).
