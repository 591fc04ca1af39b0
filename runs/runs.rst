Runs
====

One row for each run that decided something. WNS and TNS are setup at SS in
``func`` from the flow's own report of that stage, hold is the worst hold
slack after the stage's repair, overflow is global route's total, and DRC
counts the detailed router's markers.

.. list-table::
   :header-rows: 1

   * - Run
     - RTL
     - Stage
     - WNS (ps)
     - TNS (ns)
     - Hold
     - Overflow
     - DRC
     - Area (um2)
     - Record
   * - trial, 32 buckets
     - first integration, uncommitted
     - synthesis
     - 
     - 
     - 
     - 
     - 
     - 11,358
     - ``trial_synthesis.rst``
   * - trial, 24 buckets
     - first integration, uncommitted
     - synthesis
     - 
     - 
     - 
     - 
     - 
     - 10,287
     - ``trial_synthesis.rst``
   * - trial, 16 buckets
     - first integration, uncommitted
     - synthesis
     - 
     - 
     - 
     - 
     - 
     - 9,189
     - ``trial_synthesis.rst``
   * - first placement, 32 buckets
     - uncommitted, before the pipeline rewrite
     - placement
     - -196
     - -340
     - 
     - 
     - 
     - 13,721
     - ``first_placement.rst``
   * - first placement, 16 buckets
     - 297a98d
     - placement and stitching
     - -103
     - -94.2
     - 
     - 
     - 
     - 9,885 at synthesis
     - ``first_placement.rst``
   * - placement with repair, 16 buckets
     - 6bf3267 RTL, repair from fa29486
     - placement
     - +3.8
     - 0
     - 
     - 
     - 
     - 11,118
     - ``placement_repair.rst``
   * - placement with repair, 16 buckets
     - fa29486
     - placement
     - -6.2
     - -0.02
     - 
     - 
     - 
     - 11,165
     - ``placement_repair.rst``
   * - first clock tree, 16 buckets
     - fa29486
     - clock tree, before repair (stopped)
     - -201.9
     - -79.7
     - -63.1 at SS
     - 
     - 
     - 
     - ``clock_tree_gates.rst``
   * - placement, RTL frozen
     - 22e12c3, flow d1acaca
     - placement
     - -14.7
     - -0.67
     - 
     - 
     - 
     - 11,287
     - ``clock_tree.rst``
   * - clock tree, RTL frozen
     - 22e12c3, flow d1acaca
     - clock tree and repair
     - -48.3
     - -24.0
     - +4.1 at FF
     - 
     - 
     - 11,963
     - ``clock_tree.rst``
   * - global route, RTL frozen
     - 22e12c3, flow after d1acaca
     - global route
     - 
     - 
     - 
     - 1,196
     - 
     - 
     - ``routing.rst``
   * - global-route probe, banks upright
     - 22e12c3, flow 63ded90
     - global route of the placement
     - 
     - 
     - 
     - 1,097
     - 
     - 11,287
     - ``routing.rst``
   * - global-route probe, banks on their side
     - 22e12c3, scratch floorplan variant
     - global route of the placement, no timing repair
     - 
     - 
     - 
     - 11
     - 
     - 11,223
     - ``routing.rst``
   * - detailed route, banks upright
     - 22e12c3, flow 63ded90
     - first pass of detailed routing (stopped in the second)
     - 
     - 
     - 
     - 1,196
     - 56,800
     - 
     - ``routing.rst``
   * - placement, banks on their side
     - 22e12c3, flow 66b5235
     - placement
     - -44.5
     - -11.7
     - 
     - 24 (probe)
     - 
     - 11,279
     - ``routing.rst``
   * - clock tree, banks on their side
     - 22e12c3, flow 66b5235
     - clock tree, before repair
     - -115.2
     - -147.9
     - -83.1 at SS
     - 
     - 
     - 
     - ``routing.rst``
   * - clock tree, banks on their side
     - 22e12c3, flow 66b5235
     - clock tree and repair
     - -89.8
     - -93.4
     - +4.5 at FF
     - 
     - 
     - 11,941
     - ``routing.rst``
   * - routing, banks on their side
     - 22e12c3, flow f588374
     - pin access (stopped, DRT-0073)
     - 
     - 
     - 
     - 
     - 
     - 
     - ``routing.rst``
   * - placement, staggered pairs
     - 22e12c3, flow 5f3be34
     - placement
     - -74.0
     - -14.3
     - 
     - 127 (probe)
     - 
     - 11,256
     - ``routing.rst``
   * - clock tree, staggered pairs, SLVT buffers
     - 22e12c3, flow 5f3be34
     - clock tree and repair
     - -74.4
     - -60.9
     - +4.2 at FF
     - 
     - 
     - 11,892
     - ``routing.rst``
   * - routing, staggered pairs
     - 22e12c3, flow 5f3be34
     - first pass of detailed routing (stopped in the second)
     - -178.6
     - -209.3
     - +2.9 at FF
     - 82
     - 85,102
     - 
     - ``routing.rst``
   * - placement, flush region (scratch)
     - 22e12c3, flow 5f3be34 with a scratch region (60, 36) to (100, 80) um
     - placement
     - -28.3
     - -5.3
     - 
     - 
     - 
     - 
     - ``routing.rst``
   * - global route, flush region (scratch)
     - 22e12c3, flow 5f3be34 with a scratch region (60, 36) to (100, 80) um
     - clock tree, global route and repair
     - -77.7
     - -80.4
     - +4.3 at FF
     - 56
     - 
     - 
     - ``routing.rst``
   * - detailed route, flush region (scratch)
     - 22e12c3, flow 5f3be34 with a scratch region (60, 36) to (100, 80) um
     - two passes of detailed routing, with their report
     - 
     - 
     - 
     - 56
     - 22,053
     - 
     - ``routing.rst``
   * - full route, flush region
     - 22e12c3, flow 36e4213
     - global and detailed route, finish, sign-off
     - -141.9
     - -155.9
     - -2.9 at FF
     - 72
     - 0
     - 12,077
     - ``routing.rst``
   * - second placement around the flush registers
     - 22e12c3, flow c745fa4
     - placement (CI's clean build)
     - +20.2
     - 
     - 
     - 
     - 
     - 11,174
     - ``flush_placement.rst``
   * - second placement, clock tree and global route (scratch)
     - 22e12c3, flow c745fa4, three threads
     - clock tree, global route and repair
     - -36.6
     - -15.1
     - +4.7 at FF
     - 84
     - 
     - 
     - ``flush_placement.rst``
   * - register names kept in synthesis
     - 22e12c3, flow 9b150a1
     - placement
     - +16.2
     - 0
     - 
     - 
     - 
     - 11,183
     - ``register_names.rst``
   * - register names kept in synthesis
     - 22e12c3, flow 3adfbbe
     - clock tree and repair
     - -1.0
     - -0.001
     - +4.0 at FF
     - 
     - 
     - 
     - ``register_names.rst``
   * - register names kept in synthesis
     - 22e12c3, flow 3adfbbe
     - global route and repair
     - -19.9
     - -1.0
     - +5.0 at FF
     - 347
     - 
     - 
     - ``register_names.rst``
   * - synthesis with a 700 ps ABC period (scratch)
     - 22e12c3, flow 8c1eb54 with ABC_CLOCK_PERIOD_IN_PS = 700
     - synthesis
     - 
     - 
     - 
     - 
     - 
     - 10,025 (netlist unchanged)
     - ``estimates.rst``
   * - synthesis with the ABC area script (scratch)
     - 22e12c3, flow 8c1eb54 with ABC_AREA = 1
     - synthesis
     - 
     - 
     - 
     - 
     - 
     - 10,326
     - ``estimates.rst``
   * - global-route probe, two rounds
     - 22e12c3, flow 3adfbbe
     - global route of the clock tree, no repair
     - -60.6
     - -11.6
     - 
     - 347
     - 
     - 
     - ``route_new_netlist.rst``
   * - global-route probe, five rounds
     - 22e12c3, flow 3adfbbe
     - global route of the clock tree, no repair
     - -102.4
     - -12.4
     - 
     - 0
     - 
     - 
     - ``route_new_netlist.rst``
   * - global-route probe, ten rounds
     - 22e12c3, flow 3adfbbe
     - global route of the clock tree, no repair
     - -94.2
     - -21.4
     - 
     - 0
     - 
     - 
     - ``route_new_netlist.rst``
   * - route with five rounds
     - 22e12c3, flow e383884
     - global route and repair
     - -26.6
     - -2.29
     - +5.0 at FF
     - 0
     - 
     - 
     - ``route_new_netlist.rst``
   * - read registers beside the banks (scratch)
     - 22e12c3, flow e383884 with a scratch placement
     - placement
     - +20.2
     - 
     - 
     - 
     - 
     - 11,222
     - ``route_new_netlist.rst``
   * - read registers beside the banks (scratch)
     - 22e12c3, flow e383884 with a scratch placement
     - clock tree and repair
     - +0.5
     - 0
     - +3.6 at FF
     - 
     - 
     - 
     - ``route_new_netlist.rst``
   * - read registers beside the banks (scratch)
     - 22e12c3, flow e383884 with a scratch placement
     - global route of the clock tree, two rounds, no repair
     - -55.4
     - -35.4
     - 
     - 70
     - 
     - 
     - ``route_new_netlist.rst``
   * - full route, five rounds, ECO by threshold voltage
     - 22e12c3, flow 7a7bf3c (route of e383884)
     - detailed route, ECO, finish, sign-off
     - -23.6
     - -0.32
     - +0.2 at FF
     - 0
     - 0
     - 11,831
     - ``route_new_netlist.rst``, ``eco.rst``, ``signoff.rst``
   * - ECO with cells, on the routed database of e383884 (trial)
     - 22e12c3, flow fefd871 and the split stage after it
     - ECO placement; detailed route of its nets not finished
     - +2.9
     - 0
     - +5.0 at FF
     - 
     - 21 from pass 5 to pass 10
     - 
     - ``eco.rst``
   * - ECO with cells and a whole global route for its nets, whole sign-off run
     - 22e12c3, flow d2b8132
     - GDS, sign-off OPEN (slack, electrical, clocks)
     - -24.5 (sign-off, 163 endpoints)
     - -1.15
     - -13.2 at FF (2 endpoints)
     - 
     - 0 after pass 6
     - 9,491
     - ``eco.rst``, ``signoff.rst``
   * - rebuild of the whole flow on a new machine, first ECO round
     - 22e12c3, flow 2a9f39a
     - synthesis to the first ECO round's route; same route markers as d2b8132
     - -24.5 (OpenSTA on extracted wires, as sign-off on d2b8132)
     - -1.15
     - -13.2 at FF
     - 
     - 0 after the ECO route
     - 
     - ``eco.rst``
   * - second ECO round on the first round's extracted wires
     - 22e12c3, flows 018fa97 and aed695b
     - second ECO round and its route, fill (fill stage's timing)
     - -19.4
     - -0.068
     - -8.1 at FF
     - 
     - 4, unchanged by two reroutes of their nets
     - 
     - ``eco.rst``
   * - whole sign-off run of the second ECO round's layout
     - 22e12c3, flow aed695b
     - GDS, sign-off FAIL (electrical and clocks on stale pending rows, no miss), slack open
     - -19.4 (sign-off, 8 endpoints)
     - -0.068
     - -8.1 at FF, -5.9 at TT, -3.6 at SS
     - 
     - 4 (router); sign-off DRC, LVS, routing pass
     - 9,494
     - ``signoff.rst``
   * - third ECO round, threshold voltages only, on the second round's extracted wires
     - 22e12c3, flow c11cadb
     - swaps of 28 cells and 6 clock buffers, fill (the stage's and the fill stage's timing)
     - -4.5 (6 endpoints)
     - -0.010
     - -0.1 at FF, +8.1 at TT, +20.6 at SS
     - 
     - 4, as round 2 (no wire changed)
     - 
     - ``eco.rst``
   * - whole sign-off run of the third ECO round's layout
     - 22e12c3, flow c11cadb
     - GDS, sign-off OPEN (slack only), 27 checks pass
     - -4.5 (sign-off, 6 endpoints)
     - -0.010
     - -0.056 at FF (1 endpoint); TT and SS met
     - 
     - 4 (router); sign-off DRC, LVS, routing pass
     - 9,494
     - ``signoff.rst``
   * - whole sign-off run of the third round with launch-side swaps and a second data pass
     - 22e12c3, flow 9bec7d5
     - third ECO round, fill, GDS, sign-off OPEN (slack only), 27 checks pass
     - -3.8 (sign-off, 4 endpoints)
     - -0.008
     - +2.5 at FF (sign-off), met at every corner
     - 
     - 4 (router); sign-off DRC, LVS, routing pass
     - 9,494
     - ``signoff.rst``, ``eco.rst``
   * - tree stage trial: loop buses moved without a timing test, port registers delayed at the tree
     - 22e12c3, flow uncommitted (before eeaafce)
     - route, stopped in detailed routing
     - -33.4 (global route, after repair)
     - -7.889
     - +19.5 at SS, +4.5 at FF
     - 110 (109 on M6)
     - 
     - 
     - ``closure.rst``
   * - tree stage with timed bus moves
     - 22e12c3, flow eeaafce
     - route
     - -18.6 (global route, after repair)
     - -0.793
     - +22.2 at SS, +1.0 at FF
     - 0
     - 0 after 8 passes
     - 
     - ``closure.rst``
   * - ECO route with retries in the stopped session (scan nets held)
     - 22e12c3, flow 3dadd69
     - first ECO round's route, stopped
     - 
     - 
     - 
     - 
     - 4,598 from the sixth pass to the twentieth (stale router state after three DRT-1231 retries)
     - 
     - ``closure.rst``
   * - whole sign-off run, each route attempt in a fresh session
     - 22e12c3, flow 18e7afa
     - both ECO routes, third round, fill, views, sign-off OPEN (slack only)
     - -11.4 (sign-off, 9 endpoints)
     - -0.026
     - -0.3 at FF (sign-off, 1 scan input endpoint)
     - 
     - 0 (router, both rounds and final)
     - 
     - ``closure.rst``, ``signoff.rst``
   * - quick placement for the drop at eight bump phases
     - f3aa914, flow 4ec16be
     - global placement without timing, drop estimate
     - 
     - 
     - 
     - 
     - 
     - 
     - ``bump_phases.rst``
   * - new RTL, outline from the netlist's area
     - f3aa914, flow 4ec16be
     - floorplan (die 173.07 x 116.10 um, over the locked area), stopped
     - 
     - 
     - 
     - 
     - 
     - 
     - ``layout_f3aa914.rst``
   * - new RTL, frozen outline, default step limit
     - f3aa914, flow 7c68ca0
     - placement, diverged (GPL-0307)
     - 
     - 
     - 
     - 
     - 
     - 
     - ``layout_f3aa914.rst``
   * - new RTL, step limit 1.03
     - f3aa914, flow 2dcc7e4
     - placement, tree, global route
     - -24.4 (placement); -57.1 (global route, after repair)
     - -0.70; -49.7
     - -3.2 at FF (global route)
     - 0
     - 
     - 11,325 (placement)
     - ``layout_f3aa914.rst``
   * - old RTL with the scripts of 2dcc7e4
     - 22e12c3, flow 2dcc7e4
     - placement (scratch)
     - +16.1
     - 
     - 
     - 
     - 
     - 
     - ``layout_f3aa914.rst``
   * - new RTL, detailed route and first ECO round
     - f3aa914, flow 2dcc7e4
     - route; first ECO round placed, its route stopped on a supply-net marker
     - -100.6 (route, extracted); -37.4 (ECO round 1, placed)
     - -85.1; -3.87
     - +5.0 at FF (ECO round 1, placed)
     - 0
     - 0 (route); 28 (ECO round 1, second attempt)
     - 
     - ``layout_f3aa914.rst``
   * - new RTL, first ECO round's route and second round
     - f3aa914, flow 669d1c3
     - first and second ECO rounds routed
     - -240.2 (round 1 routed, extracted); -55.1 (round 2, placed); -107.7 at 1,277 endpoints (round 2 routed, extracted)
     - -89.2; -7.40; -29.7 (after the third round's first swaps)
     - -0.2 at FF (round 2 routed, 2 endpoints)
     - 
     - 28 (round 1, after two marker repairs); 5 (round 2)
     - 
     - ``layout_f3aa914.rst``
   * - whole sign-off run of the third ECO round's layout
     - f3aa914, flow 669d1c3
     - third ECO round, fill, views, sign-off FAIL (25 checks pass; electrical, rebuilt, record fail; ir, slack open)
     - -105.7 (sign-off, 1,247 endpoints)
     - -27.35
     - +1.6 (sign-off)
     - 
     - 5 (router); sign-off DRC, LVS, routing pass
     - 9,724.5
     - ``layout_f3aa914.rst``
   * - match stage's allocation cone, variant A (scratch tree)
     - f3aa914 with ``ser_match`` rewritten, uncommitted
     - placement and stitching; tree stage stopped before its report, to free the cores
     - +14.7 (placement)
     - 0
     - 
     - 
     - 
     - 10,195.8 at synthesis (53.1% starting utilisation, over the floorplan check)
     - ``match_allocation_cone.rst``
   * - match stage's allocation cone, variant B (scratch tree)
     - f3aa914 with ``ser_match`` rewritten, uncommitted
     - synthesis
     - +136.7 (synthesis, no wires)
     - 
     - 
     - 
     - 
     - 10,148.2 at synthesis
     - ``match_allocation_cone.rst``
   * - match stage's allocation cone, variant C (scratch tree, then the RTL)
     - f3aa914 with ``ser_match`` rewritten and trimmed
     - placement and stitching
     - +21.2 (placement)
     - 0
     - 
     - 
     - 
     - 10,074.8 at synthesis (52.47% starting utilisation)
     - ``match_allocation_cone.rst``
   * - rewritten match stage, layout
     - f341160, flow 669d1c3 scripts
     - tree stage, global route; detailed route stopped at the session's end
     - +4.3 (tree stage); -9.4 (global route, after repair)
     - 0; -0.41
     - +5.1 at FF (global route)
     - 0
     - 
     - 
     - ``match_allocation_cone.rst``
   * - rewritten match stage, detailed route and first two ECO rounds
     - f341160, flow 669d1c3 scripts
     - route; first and second ECO rounds, each placed and routed
     - -53.4 (route, extracted); +5.1 (round 1, placed); -61.5 (round 1 routed, extracted); +3.9 (round 2, placed); -55.0 at 664 endpoints (round 2 routed, extracted)
     - -16.2; 0; -11.8; 0
     - +3.0 at FF (round 2 routed)
     - 0
     - 0 (route, both ECO routes)
     - 
     - ``layout_f341160.rst``
   * - whole sign-off run of the third ECO round's layout
     - f341160, flow 669d1c3 scripts
     - third ECO round, fill, views, sign-off with ``--record`` (FAIL, 25 checks pass; clocks and record fail; slack, ir, electrical open)
     - -44.5 (sign-off, 334 endpoints)
     - -3.73
     - +3.0 (sign-off)
     - 
     - sign-off DRC, LVS, routing pass
     - 9,589.8
     - ``layout_f341160.rst``
   * - fourth and fifth ECO rounds
     - f341160, flow of this record's commit
     - fourth ECO round (new nets on placement estimates under the SPEF), placed and routed; fifth, threshold voltages only
     - +6.4 (round 4, placed); -33.3 at 98 endpoints (round 4 routed, extracted); -22.2 at 46 endpoints (round 5)
     - 0; -0.82; -0.32
     - +3.3 at FF (round 5)
     - 
     - 0 (round 4 route)
     - 
     - ``layout_f341160.rst``
   * - whole sign-off run of the fifth ECO round's layout
     - f341160, flow of this record's commit
     - fill, views, sign-off with ``--record`` (FAIL, 25 checks pass; clocks and electrical fail only on their stale pending rows; slack and ir open)
     - -22.2 (sign-off, 46 endpoints)
     - -0.32
     - +1.5 (sign-off)
     - 
     - sign-off DRC, LVS, routing pass
     - 9,610.4
     - ``layout_f341160.rst``
   * - trial: launch registers one buffer earlier (not kept)
     - f341160, fifth ECO round's result
     - three registers moved from their leaf nets to the trunk nets above, six clock nets routed again
     - -8.2 (placed estimate); -35.5 (routed, extracted)
     - -0.03; -3.82
     - -18.4 at FF (routed)
     - 
     - 0
     - 
     - ``layout_f341160.rst``
   * - sixth ECO round, buffers at their registers (replaced)
     - f341160, fifth ECO round's result
     - two launch registers on clock buffers of their own at the registers, fed from the trunk; routed; threshold voltage round; sign-off without ``--record`` (clocks fail: port register 53.6 ps from the mean)
     - -7.0 (placed estimate); -13.6 at 24 endpoints (routed, extracted); -13.6 at 22 endpoints after a threshold voltage round (sign-off)
     - -0.08; -0.11
     - +3.3 at FF
     - 
     - 0
     - 
     - ``layout_f341160.rst``
   * - sixth and seventh ECO rounds
     - f341160, flow of this record's commit
     - sixth round (launch buffers beside the leaf buffers), placed and routed; seventh, threshold voltages only
     - -8.3 (round 6, placed estimate); -12.1 at 18 endpoints (round 6, routed, extracted); -11.9 at 17 endpoints (round 7)
     - -0.09; -0.09
     - +3.3 at FF (round 7)
     - 
     - 0 (round 6 route)
     - 
     - ``layout_f341160.rst``
   * - whole sign-off run of the seventh ECO round's layout
     - f341160, flow of this record's commit
     - fill, views, sign-off with ``--record`` (OPEN, 27 checks pass; slack and ir open)
     - -11.9 (sign-off, 17 endpoints)
     - -0.09
     - +1.6 (sign-off)
     - 
     - sign-off DRC, LVS, routing pass
     - 9,610.6
     - ``layout_f341160.rst``
