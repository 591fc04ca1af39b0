Flow
====

The block is built by ``make`` from the repository root. Each stage reads
the database of the one before it from ``build/savannah_ser/``, writes its
own, and reruns when the text of one of its inputs changes.

===================================================== ============================================== ======================
Stage                                                 Script                                         Database
===================================================== ============================================== ======================
synthesis                                             ORFS, ``flow/config.mk``,                      ``1_synth.v``
                                                      ``flow/scripts/synth_names.tcl``
floorplan, banks and pins                             ``flow/scripts/floorplan.tcl``                 ``2_floorplan.odb``
power grid                                            ``flow/scripts/pdn.tcl``                       ``3_pdn.odb``
bump map and supply feed points                       ``flow/scripts/bumps.tcl``                     ``savannah_ser.bumps.toml``
scan flops                                            ``flow/scripts/scan.tcl``                      ``4_scan.odb``
placement, port buffers and repair                    ``flow/scripts/place.tcl``                     ``5_place.odb``
scan chains by location, scan input buffers           ``flow/scripts/stitch.tcl``                    ``5_stitch.odb``
clock tree, loop buses on one branch, port registers  ``flow/scripts/cts.tcl``,                      ``6_cts.odb``
to the mean, repair at SS and FF                      ``flow/scripts/port_registers.tcl``
global route, repair, detailed route                  ``flow/scripts/route.tcl``                     ``7_route.odb``
extraction, then the first ECO round on extracted     ``flow/scripts/extract.tcl``,                  ``8_eco_placed.odb``
wires: threshold voltages, useful skew, sizing, hold  ``flow/scripts/eco.tcl``
detailed route of the round's nets                    ``flow/scripts/eco_route.tcl``                 ``8_eco.odb``
second ECO round on the first round's extracted       ``flow/scripts/extract.tcl``,                  ``8_eco2_placed.odb``
wires (``ECO_ROUND=2``): slow clock leaves split,     ``flow/scripts/eco.tcl``
slew, setup and hold
detailed route of the second round's nets             ``flow/scripts/eco_route.tcl``                 ``8_eco2.odb``
third ECO round, threshold voltages only              ``flow/scripts/extract.tcl``,                  ``8_eco3.odb``
                                                      ``flow/scripts/eco_swap.tcl``
fourth ECO round (``ECO_ROUND=4``): new nets timed    ``flow/scripts/extract.tcl``,                  ``8_eco4_placed.odb``
from placement estimates under the SPEF, late port    ``flow/scripts/eco.tcl``
registers, setup and hold
detailed route of the fourth round's nets             ``flow/scripts/eco_route.tcl``                 ``8_eco4.odb``
fifth ECO round, threshold voltages only              ``flow/scripts/extract.tcl``,                  ``8_eco5.odb``
                                                      ``flow/scripts/eco_swap.tcl``
sixth ECO round: late launch registers on clock       ``flow/scripts/extract.tcl``,                  ``8_eco6_placed.odb``
buffers of their own, fed from the trunk              ``flow/scripts/eco_launch.tcl``
detailed route of the sixth round's nets              ``flow/scripts/eco_route.tcl``                 ``8_eco6.odb``
seventh ECO round, threshold voltages only            ``flow/scripts/extract.tcl``,                  ``8_eco7.odb``
                                                      ``flow/scripts/eco_swap.tcl``
fill, GDS, netlist, picture                           ``flow/scripts/finish.tcl``,                   ``final.odb``,
                                                      ``flow/scripts/layout_picture.py``             ``final.gds``
hand-off views                                        ``flow/scripts/views.tcl``                     ``views/``
===================================================== ============================================== ======================

Commands
--------

===================== =====================================================================
Command               What it does
===================== =====================================================================
``make -j2 test``     the CI run: the reference model's tests and sign-off's function
                      checks (``lock``, ``design``, ``bench``, ``coverage``,
                      ``mutants``) beside the flow through placement and scan
                      stitching, then ``signoff run --early`` on the stitched design
                      and the floorplan check
``make signoff``      every stage to GDS and the hand-off views, then the whole sign-off
                      run, which compares its figures with ``runs/signoff.csv``, and the
                      project's own checks (``scripts/``)
``make record``       a sign-off run that writes its figures to ``runs/signoff.csv``, after
                      a change that moves them (``RECORD_ONLY`` names the checks to renew)
``make views``        the hand-off views: GDS, LEF, Liberty, netlist, SPEF and SDC
``make commit-views`` copies the LEF and the two Liberty models into ``views/``, which
                      sign-off's ``rebuilt`` check compares with the rebuilt ones
``make model``        the Murphi protocol models (outside CI)
``make check-cases``  each of the project's own checks on its bad input from
                      ``tests/cases``, where it must fail (needs the final netlist)
===================== =====================================================================

``make integration-figures`` measures the clock insertion delay at SS and
FF and lists the pins by edge, for the integration notes.

The block is flat, so the flat timing across a hierarchy that the
specification asks of a partitioned design does not apply: sign-off times
the whole block at once.

Repository
----------

================= ================================================================
Folder            Contents
================= ================================================================
``rtl/``          SystemVerilog, one module per file; ``savannah_ser.sv`` is the top
``models/``       simulation model of the ``fakeregfile_128x64`` bank macro
``tb/``           self-checking top-level testbench
``model/``        cycle reference model (Python) and protocol models (Murphi)
``constraints/``  SDC for the ``func`` and ``shift`` modes
``flow/``         ORFS synthesis settings and our own Tcl stages
``scripts/``      the project's own checks beside sign-off
``signoff/``      sign-off configuration, locked limits and pending items
``doc/``          specification, interface, integration notes, design review, flow
``runs/``         run table, run records, layout picture and report excerpts
================= ================================================================
