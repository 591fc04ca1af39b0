# Savannah-SER

Savannah-SER is the ray-query sort and regroup unit of a GPU streaming
multiprocessor. Threads of the reorder instruction arrive eight to a beat,
are grouped by their 16-bit hit-shader key into 16 buckets held in eight
128x64 SRAM banks, and leave as rebuilt warps of up to 32 threads, eight to
a beat. It is one flat ASAP7 block at 1.0 GHz, with its registers behind a
32-bit AHB-Lite port on a 400 MHz fabric clock.

![layout](runs/layout.png)

**Status: not signed off.** The RTL of commit f341160 (the window-end
request from the edge at which its beat leaves the match stage, of
f3aa914, and the match stage's allocation cone selected one-hot,
`runs/match_allocation_cone.rst`) was laid out with the flow's scripts as
they stand since 669d1c3: the frozen outline, M8 pairs every 6 um and
three ECO rounds (`runs/layout_f341160.rst`). Its whole sign-off run,
made with `--record` so that `runs/signoff.csv` holds its figures, ended
**SIGNOFF FAIL** with 25 checks passed; `clocks` and `record` failed,
and `slack`, `ir` and `electrical` are open. Setup at SS misses by
44.5 ps at 334 of 20,260 endpoints (-3.73 ns in all), against 105.7 ps at
1,247 endpoints on the layout of f3aa914; the static drop at the worst
phase of the bump array misses (3.29% on VSS against 2.4%); 25 pins of
one net miss the slew limit at SS, by up to 27.6 ps. Hold, DRC,
LVS, routing, equivalence and the gate-level bench pass. In `clocks`,
nine port registers lie more than the specification's 50 ps from the mean
clock arrival (59.4 ps at worst). `record` failed only because its pending
row, which named the old figures of 18e7afa, had nothing left to cover:
the run wrote its own figures, and the row is removed. The project's own
checks read 338.8 ps of clock insertion delay against 350 ps and 25.6%
SLVT, and the scan shift and X check pass; the views' read-back misses its
bound on two clock-to-output figures. The ECO rounds regain their slack
on placement estimates and lose it once routed, because their new nets
are timed from the wire-load model (`runs/layout_f341160.rst`).

The figures below come from the runs named in the last column, and
`runs/` keeps a record of each (`runs/history.rst` for the earlier runs).
"The layout of f341160" is one build: the RTL of f341160 through the flow
scripts, constraints and sign-off configuration as committed here (the
flow scripts unchanged since 669d1c3), signed off on the checkout of
abe7ae6 with this layout's views in `views/`; only documents, comments, run
records and the pending list changed after that run. The picture is the routed layout of the RTL of
f341160: banks in orange, logic cells in blue, supply straps on M5
to M7 in red and on M8 and M9 in outline, and the pins on M4 to M6 in
green along the edges. `doc/integration.rst` holds the notes for the chip
team. Figures that rest on the bank macros' typical-only timing view or on
the banks' power are estimates.

## Targets against results

| Target | Specification | Result | Run |
|---|---|---|---|
| throughput under the workload | 8 threads a cycle each way (locked goal 7.9) | 7.997 in, 7.968 out | whole sign-off run of the layout of f341160, `bench`, run `test=workload` |
| completing beat to egress | at most 16 cycles | 11 | same, run `test=latency` |
| one-key stream | 8 threads a cycle | 8.0 with warps on beat boundaries, 6.43 otherwise (stated in the interface) | same, run `test=one_key` |
| coverage | 90% of lines and branches | 100% of lines and branches | whole sign-off run of the layout of f341160 (`coverage`) |
| mutants | 85% of 30, 70% of 20 in control | 100% in all and in control | whole sign-off run of the layout of f341160 (`mutants`) |
| cells | about 50,000 (limit 100,000) | 57,909 at synthesis and 66,066 in the routed design with fill and taps | sign-off figure `synth_cells` in the whole sign-off run of the layout of f341160; `scripts/check_targets.tcl` on that layout |
| outline | 1.5:1 at 52% starting utilisation | 170.10 x 113.40 um core, 52.47% | `scripts/check_floorplan.tcl` in CI and `scripts/check_targets.tcl` |
| die area (goal in the locked limits) | at most 19,907 um2 | 19,906 um2 (172.26 x 115.56 um) | sign-off figure `die_area_um2`, whole sign-off run of the layout of f341160 |
| pins | ingress west, egress east, AHB, clocks and scan south, M4 to M6 | all 1,356 as specified | whole sign-off run of the layout of f341160 and `scripts/check_targets.tcl` |
| SLVT share | at most 35% of cells | 25.6% (16,890 of 66,066 cells) in the routed design | `scripts/check_targets.tcl` on the layout of f341160 |
| core clock setup, SS, `func` | 1.0 GHz, 30 ps uncertainty, 5% OCV | -44.5 ps at 334 of 20,260 endpoints (-3.73 ns in all), from `u_match.last_written[13]` into `u_assign.lane_bucket[6][3]`; **not met** (best so far -3.8 ps on 9bec7d5, RTL 22e12c3) | whole sign-off run of the layout of f341160, `runs/layout_f341160.rst` |
| fabric clock, SS, `func` | 400 MHz, 75 ps uncertainty | +787.0 ps | whole sign-off run of the layout of f341160, `timing/func/SS/setup.rpt` |
| hold, FF | 10 ps uncertainty | +3.0 ps, met at every corner in both modes | whole sign-off run of the layout of f341160 |
| core insertion delay | at most 350 ps at SS, every sink | 338.8 ps on extracted wires at `u_assign.unread_q[2][0]`, banks 286.1 ps | `scripts/check_targets.tcl` on the layout of f341160 |
| static IR drop | 2.4% at workload power (3% at 1.25 times) | at the worst of eight phases of the bump array (0 um east and 25 um north of the outline's centre): 3.29% on VSS and 2.66% on VDD at the workload, 4.11% and 3.32% at 1.25 times; **not met**, and four of the eight phases miss 2.4%. All estimates: banks at about 9.6 mW, Liberty clock-pin power plus 4 mW, so judged above the specification's power. Maps at 1.25 times at that phase: `runs/ir_estimate_VDD.png`, `runs/ir_estimate_VSS.png` | sign-off `ir` in the whole run and at the other seven phases, and `scripts/ir_map.py`, on the layout of f341160, `runs/bump_phases.rst` |
| slew, capacitance, fanout | the kit's limits | slew **not met** at the pins of one net (`net28496`, 69 loads), 25 pins at SS up to 347.6 ps and 35 at FF up to 382.0 ps against 320 ps, in both modes; capacitance and fanout met | whole sign-off run of the layout of f341160 (`electrical`) |
| power under the workload | (feeds the drop) | 114.4 mW, estimate with each bank at its Liberty clock-pin power plus the specification's 4 mW (about 9.6 mW); about 69 mW at 4 mW a bank | whole sign-off run of the layout of f341160 (`power`) |
| signal layers | M1 to M7; M8 and M9 supply only | no signal above M7 | `scripts/check_targets.tcl` and sign-off `routing` on the layout of f341160 |
| routing, DRC, LVS | no overflow, no DRC, clean LVS | sign-off's routing, DRC and LVS pass; detailed routing and both ECO routes ended with no router marker | whole sign-off run of the layout of f341160, `runs/layout_f341160.rst` |
| hand-off views | GDS, LEF, Liberty at SS and FF, netlist, SPEF, SDC | all eight written; LEF and models committed in `views/` and equal to the rebuilt ones; read-back fails on the clock-to-output of `out_key[11]` (3.11 ps at SS, 3.46 ps at FF, against 3.0) | `make views`, sign-off `rebuilt` in the whole run, `scripts/check_views.tcl` on the layout of f341160 |
| equivalence | final netlist equal to the RTL | final netlist equal to the synthesised one and to the RTL (2 of 31,467 compare points on 20,000 random cycles) | whole sign-off run of the layout of f341160 (`equiv`, `rtl`) |
| gate-level simulation | the bench on both netlists | passes on the synthesised and final netlists; scan shift through all eight chains passes on the final netlist | whole sign-off run of the layout of f341160 (`gatesim`), `scripts/scan_shift_sim` |
| port budgets, uncertainty, derates | as specified | sign-off's `sdc`, `constrained` and `exceptions` pass; the port registers' clock arrival **misses** at 9 of 2,917 registers, worst `u_assign.unread_q[2][0]` 59.4 ps from the mean against 50 ps (`clocks`) | whole sign-off run of the layout of f341160; `signoff --early` in CI |
| crossings, structure | every crossing listed; no unread input | pass | whole sign-off run of the layout of f341160 |

## What is open

- Setup at SS on the layout of f341160: -44.5 ps at 334 endpoints, from
  the match stage's write tracking into the assign stage's lane buckets.
  Each ECO round met setup on its estimates (+5.1 ps and +3.9 ps placed)
  and lost it once routed (-61.5 ps and -55.0 ps extracted), because the
  nets that a round creates are timed from the wire-load model, which read
  a third of the routed capacitance on the worst path's new buffer
  (`runs/layout_f341160.rst`). Timing those nets from placement estimates
  scaled to the extraction is the next change to the ECO stage; it has not
  been run. The pending list holds the item.
- Static drop at the worst phase of the bump array, on the layout of
  f341160: 3.29% on VSS at the workload's power against 2.4%, at 0 um east
  and 25 um north of the outline's centre, with M8 and M9 at the deck's
  width and spacing limits; four of the eight phases miss
  (`runs/bump_phases.rst`). The worst points lie in the south-west corner
  and beside bank 7's clock buffer, and need a grid change below M8. The
  pending list holds the item.
- Slew: the pins of one net that the first ECO round changed reach
  347.6 ps at SS and 382.0 ps at FF against the kit's 320 ps; the rounds'
  slew step only swaps threshold voltages. The pending list holds the
  item.
- Port register skew (`clocks`): nine port registers at SS lie up to
  59.4 ps from the mean clock arrival against 50 ps, worst
  `u_assign.unread_q[2][0]`. The third ECO round's clock buffer swaps to
  LVT kept each register within 50 ps on the flow's own extraction
  (43.0 ps at most) but not on sign-off's. The pending list holds the
  item.
- Three ECO rounds still stand after routing (`runs/eco.rst` gives the
  reason for each).
- The views' read-back (`scripts/check_views.tcl`) fails on the
  clock-to-output of `out_key[11]`: the models differ from the layout by
  3.11 ps at SS and 3.46 ps at FF, against a bound of 3.0 ps
  (`runs/views.rst`).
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
