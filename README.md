# Savannah-SER

Savannah-SER is the ray-query sort and regroup unit of a GPU streaming
multiprocessor. Threads of the reorder instruction arrive eight to a beat,
are grouped by their 16-bit hit-shader key into 16 buckets held in eight
128x64 SRAM banks, and leave as rebuilt warps of up to 32 threads, eight to
a beat. It is one flat ASAP7 block at 1.0 GHz, with its registers behind a
32-bit AHB-Lite port on a 400 MHz fabric clock.

![layout](runs/layout.png)

**Status: not signed off.** The RTL changed at commit f3aa914: a window
end now requests its drain from the edge at which its beat leaves the match
stage, so no bucket is evicted and `STATUS.DRAIN` reads 1 while the beat
waits in the assign stage (`runs/window_end_request.rst`). Sign-off's
function checks pass on it. Its layout, with the frozen outline, M8 pairs
every 6 um and the drop judged at the worst of eight phases of the bump
array, has been built through the second ECO round's route (flow 669d1c3)
but has not been through sign-off. Its netlist maps the match stage's
allocation cone 35 ps slower than that of 22e12c3 and places at -24.4 ps,
and the ECO rounds do not converge on it: on the routed and extracted
wires setup at SS stood at -100.6 ps after the detailed route, -240.2 ps
after the first round and -107.7 ps at 1,277 endpoints after the second,
which left 5 router markers (`runs/layout_f3aa914.rst`). A rewrite of the
match stage's allocation cone places at +14.7 ps but grows the netlist
past the floorplan's starting utilisation, so it is not in the tree yet
(`runs/match_allocation_cone.rst`).

The last whole `make signoff` run, on flow 18e7afa with the RTL of
22e12c3, ended **SIGNOFF OPEN** with 28 checks passed and only slack open:
setup at SS missed by 11.4 ps at 9 of 20,228 endpoints, and hold at FF by
0.3 ps at one scan input (`runs/signoff.rst`). Its final route had no
router marker, and the hand-off views committed under `views/` are those of
that layout. Its drop was measured at one phase of the bump array only. At
the worst phase the placement estimate of the current grid reads 2.67%
against 2.4% (`runs/bump_phases.rst`).

The figures below come from the runs named in the last column, on the
commit given there, and `runs/` keeps a record of each (`runs/history.rst`
for the earlier runs). The picture is the routed layout of 18e7afa: banks
in orange, logic cells in blue, supply straps on M5 to M7 in red and on M8
and M9 in outline, and the pins on M4 to M6 in green along the edges.
`doc/integration.rst` holds the notes for the chip team.
Figures that rest on the bank macros' typical-only timing view or on the
banks' power are estimates.

## Targets against results

| Target | Specification | Result | Run |
|---|---|---|---|
| throughput under the workload | 8 threads a cycle each way (locked goal 7.9) | 7.997 in, 7.968 out | `signoff --only bench` on f3aa914, run `test=workload` |
| completing beat to egress | at most 16 cycles | 11 | same, run `test=latency` |
| one-key stream | 8 threads a cycle | 8.0 with warps on beat boundaries, 6.43 otherwise (stated in the interface) | same, run `test=one_key` |
| coverage | 90% of lines and branches | 100% of lines and branches | `signoff --only coverage` on f3aa914 |
| mutants | 85% of 30, 70% of 20 in control | 100% in all and in control | `signoff --only mutants` on f3aa914 |
| cells | about 50,000 (limit 100,000) | 57,938 at synthesis (f3aa914); 65,085 in the routed design without fill and taps (7a7bf3c) | synthesis report; `scripts/check_targets.tcl` on 7a7bf3c |
| outline | 1.5:1 at 52% starting utilisation | 170.10 x 113.40 um core, 52.1% | `scripts/check_floorplan.tcl` in CI (c745fa4) |
| die area (goal in the locked limits) | at most 19,907 um2 | 19,906.4 um2 (172.26 x 115.56 um) | sign-off figure `die_area_um2` on 18e7afa |
| pins | ingress west, egress east, AHB, clocks and scan south, M4 to M6 | all 1,356 as specified | same, and `scripts/check_targets.tcl` on the routed design |
| SLVT share | at most 35% of cells | 23.2% (15,143 of 65,254 cells) in the routed design | `scripts/check_targets.tcl` on 18e7afa |
| core clock setup, SS, `func` | 1.0 GHz, 30 ps uncertainty, 5% OCV | -11.4 ps at 9 of 20,228 endpoints (-26.3 ps in all); **not met** (best so far -3.8 ps on 9bec7d5) | whole sign-off run on 18e7afa, `runs/signoff.rst` |
| fabric clock, SS, `func` | 400 MHz, 75 ps uncertainty | +760.8 ps | whole sign-off run on 7a7bf3c, `timing/func/SS/setup.rpt` |
| hold, FF | 10 ps uncertainty | -0.3 ps at FF at one scan input in both modes; **not met**; met at TT and SS | whole sign-off run on 18e7afa |
| core insertion delay | at most 350 ps at SS, every sink | 317.8 ps on extracted wires, banks 280.7 ps; mean 249.9 ps | `scripts/check_targets.tcl`, `make integration-figures` on 18e7afa |
| static IR drop | 2.4% at workload power (3% at 1.25 times) | 1.93% at the workload, 2.41% at 1.25 times, at one phase of the bump array only (25 um east of the centre, six pads a rail); at the worst of eight phases (50 um east, 25 um north, three pads a rail) the placement estimate of the current grid reads 2.67% at the workload, **not met**. All estimates: banks at about 9.6 mW, Liberty clock-pin power plus 4 mW, so judged above the specification's power. Maps `runs/ir_estimate_VDD.png`, `runs/ir_estimate_VSS.png` (18e7afa, the one phase) | sign-off `ir` and `scripts/ir_map.py` on 18e7afa; `flow/scripts/ir.tcl` at placement on f3aa914 (`runs/bump_phases.rst`) |
| slew, capacitance, fanout | the kit's limits | met; clock slew 48.0 ps against 60 ps at TT | whole sign-off run on 18e7afa (`electrical`, `clocks`) |
| power under the workload | (feeds the drop) | 114.2 mW, estimate with each bank at its Liberty clock-pin power plus the specification's 4 mW (about 9.6 mW); about 69 mW at 4 mW a bank | sign-off `power` on 18e7afa |
| signal layers | M1 to M7; M8 and M9 supply only | no signal above M7 | `scripts/check_targets.tcl` and sign-off `routing` on 7a7bf3c |
| routing, DRC, LVS | no overflow, no DRC, clean LVS | sign-off's routing, DRC and LVS pass; no router marker in the final route | whole sign-off run on 18e7afa, `runs/closure.rst` |
| hand-off views | GDS, LEF, Liberty at SS and FF, netlist, SPEF, SDC | all eight written; LEF and models committed in `views/` and equal to the rebuilt ones; read-back fails on one slow clock-to-output figure (3.10 ps against 3.0) | `make views`, `signoff --only rebuilt`, `scripts/check_views.tcl` on 18e7afa |
| equivalence | final netlist equal to the RTL | final netlist equal to the synthesised one and to the RTL (2 of 31,419 compare points on 20,000 random cycles) | whole sign-off run on 7a7bf3c (`equiv`, `rtl`) |
| gate-level simulation | the bench on both netlists | passes on the synthesised and final netlists; scan shift through all eight chains passes on the final netlist | sign-off `gatesim`, `scripts/scan_shift_sim` on 7a7bf3c |
| port budgets, uncertainty, derates | as specified | constraints pass sign-off's early checks | `signoff --early` on the stitched placement, in CI (c745fa4) |
| crossings, structure | every crossing listed; no unread input | pass | whole sign-off run on 7a7bf3c |

## What is open

- No layout of the RTL of f3aa914 has reached sign-off, and the figures in
  the table that come from a layout are those of 18e7afa on the RTL of
  22e12c3. The new netlist places at -24.4 ps where the old one places at
  +16.1 ps with the same scripts, because ABC maps the match stage's
  allocation cone differently (123 against 158 ps of logic slack). Each
  ECO round repairs on placement estimates and loses more once its
  buffers are routed, so after two rounds setup at SS reads -107.7 ps on
  extracted wires. The next layout needs a faster allocation cone within
  the frozen outline's area: the one-hot rewrite of
  `runs/match_allocation_cone.rst` gains the 40 ps at placement but
  reads 53.1% starting utilisation against 52% within 0.5. The clock
  insertion delay at the tree stage read 353.2 ps, over the 350 ps limit.
- Static drop at the worst phase of the bump array (50 um east and 25 um
  north of the outline's centre, three pads a rail): 2.67% of 0.7 V at the
  workload's power in the placement estimate, against 2.4%, with M8 and M9
  at the deck's width and spacing limits (`runs/bump_phases.rst`). The
  pending list holds the item.
- Setup at SS, on the whole sign-off run of 18e7afa: -11.4 ps at 9 of
  20,228 endpoints, from `u_flush.full_q[11]` into `u_flush.full_q[5]`,
  a path of 24 SLVT cells; hold at FF misses by 0.3 ps at the scan input
  of `u_egress.read_data[42]`. The cell-changing ECO rounds ended with
  setup met on their own estimates (+3.2 ps); the routed and extracted
  result of the second round brought these paths back, and the third
  round changes threshold voltages only (`runs/signoff.rst`,
  `runs/eco.rst`). The pending list holds the item.
- Three ECO rounds still stand after routing (`runs/eco.rst` gives the
  reason for each).
- The views' read-back (`scripts/check_views.tcl`) fails on one figure:
  the slow model's clock-to-output of `out_beat[1]` is 3.10 ps earlier
  than the layout's, against a bound of 3.0 ps (`runs/views.rst`).
- The committed drop maps of 18e7afa carry no legend or estimate mark
  inside the picture; `scripts/ir_map.py` now draws the scale, the worst
  drop and the estimate mark under each map, and the maps of the next
  layout will carry them.
- Release 1.0 waits for SIGNOFF PASS: no release run from a clean
  checkout has been made.
- In `shift` mode OpenSTA leaves the registers behind clock gates untimed,
  because an ICG with SE at 1 passes no rising edge there (about 2,700
  unconstrained endpoints in the placement report); sign-off times them.
- A stream of one key whose warps do not start on beat boundaries runs at
  32 threads in five cycles, because the first read of a filled warp must
  come before the write that reuses its slots. The interface document says
  so.
- `make model` needs the Debian package `rumur`, which it installs; it is
  not part of CI.

## Tools

The project needs the installed `signoff` command, which is its sign-off,
OpenROAD with OpenROAD-flow-scripts in `$FLOW_HOME`, Yosys with
`read_slang`, Verilator, Icarus Verilog, KLayout and Python 3 with pytest.
`make model` also installs and uses the Debian package `rumur`.

## Test command

The test command is `make -j2 test`; `doc/flow.rst` lists the stages and
the other commands. `make signoff` builds every stage from a clean
checkout and runs the whole sign-off and the project's own checks.
