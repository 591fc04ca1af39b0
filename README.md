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
`runs/match_allocation_cone.rst`) was laid out on the frozen outline with
M8 pairs every 6 um, routed, and closed by five ECO rounds
(`runs/layout_f341160.rst`, `runs/eco.rst`). Its whole sign-off run,
made with `--record` so that `runs/signoff.csv` holds its figures, ended
**SIGNOFF FAIL** with 25 checks passed; `slack` and `ir` are open, and
`clocks` and `electrical` failed only because their pending rows had
nothing left to cover: both now pass, and the rows are removed. Setup at
SS misses by 22.2 ps at 46 of 20,260 endpoints (-0.32 ns in all), against
44.5 ps at 334 endpoints after three rounds; the static drop at the worst
phase of the bump array misses (3.29% on VSS against 2.4%). Hold, slew,
the port registers' clock arrival (48.1 ps from the mean at worst, against
50 ps), DRC, LVS, routing, equivalence and the gate-level bench pass. The
project's own checks read 332.3 ps of clock insertion delay against
350 ps and 25.6% SLVT, and the scan shift and X check pass; the views' read-back misses its
bound on two clock-to-output figures.
The fourth ECO round times the nets that it creates from placement
estimates under the extracted wires; it met setup placed (+6.4 ps) and
still read -33.3 ps once routed (`runs/layout_f341160.rst`).

The figures below come from the runs named in the last column, and
`runs/` keeps a record of each (`runs/history.rst` for the earlier runs).
"The layout of f341160" is one build: the RTL of f341160 through the flow
scripts, constraints and sign-off configuration as committed here in
b6c17e9, signed off on the working tree of that commit before its run
records were written, with this layout's views in `views/`; the fourth
ECO round ran before a comment in `flow/scripts/eco.tcl` was reworded,
and only documents, comments, run records and the pending list changed
after the sign-off run. The picture is the routed layout of the RTL of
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
| cells | about 50,000 (limit 100,000) | 57,909 at synthesis and 66,320 in the routed design, fill and taps left out | sign-off figure `synth_cells` in the whole sign-off run of the layout of f341160; `scripts/check_targets.tcl` on that layout |
| outline | 1.5:1 at 52% starting utilisation | 170.10 x 113.40 um core, 52.47% | `scripts/check_floorplan.tcl` in CI and `scripts/check_targets.tcl` |
| die area (goal in the locked limits) | at most 19,907 um2 | 19,906 um2 (172.26 x 115.56 um) | sign-off figure `die_area_um2`, whole sign-off run of the layout of f341160 |
| pins | ingress west, egress east, AHB, clocks and scan south, M4 to M6 | all 1,356 as specified | whole sign-off run of the layout of f341160 and `scripts/check_targets.tcl` |
| SLVT share | at most 35% of cells | 25.6% (16,992 of 66,320 cells) in the routed design | `scripts/check_targets.tcl` on the layout of f341160 |
| core clock setup, SS, `func` | 1.0 GHz, 30 ps uncertainty, 5% OCV | -22.2 ps at 46 of 20,260 endpoints (-0.32 ns in all), from `u_assign.x_valid[1]` into `u_flush.full_q[7]`; **not met** (best so far -3.8 ps on 9bec7d5, RTL 22e12c3) | whole sign-off run of the layout of f341160, `runs/layout_f341160.rst` |
| fabric clock, SS, `func` | 400 MHz, 75 ps uncertainty | +786.9 ps | whole sign-off run of the layout of f341160, `timing/func/SS/setup.rpt` |
| hold, FF | 10 ps uncertainty | +1.5 ps, met at every corner in both modes | whole sign-off run of the layout of f341160 |
| core insertion delay | at most 350 ps at SS, every sink | 332.3 ps on extracted wires at `u_assign.lane_bucket[2][3]`, banks 286.1 ps | `scripts/check_targets.tcl` on the layout of f341160 |
| static IR drop | 2.4% at workload power (3% at 1.25 times) | at the worst of eight phases of the bump array (0 um east and 25 um north of the outline's centre): 3.29% on VSS and 2.66% on VDD at the workload, 4.11% and 3.32% at 1.25 times; **not met**, and four of the eight phases miss 2.4%. All estimates: banks at about 9.6 mW, Liberty clock-pin power plus 4 mW, so judged above the specification's power. Maps at 1.25 times at that phase: `runs/ir_estimate_VDD.png`, `runs/ir_estimate_VSS.png` | sign-off `ir` in the whole run and at the other seven phases, and `scripts/ir_map.py`, on the layout of f341160, `runs/bump_phases.rst` |
| slew, capacitance, fanout | the kit's limits | met at every corner in both modes | whole sign-off run of the layout of f341160 (`electrical`) |
| power under the workload | (feeds the drop) | 114.5 mW, estimate with each bank at its Liberty clock-pin power plus the specification's 4 mW (about 9.6 mW); about 69 mW at 4 mW a bank | whole sign-off run of the layout of f341160 (`power`) |
| signal layers | M1 to M7; M8 and M9 supply only | no signal above M7 | `scripts/check_targets.tcl` and sign-off `routing` on the layout of f341160 |
| routing, DRC, LVS | no overflow, no DRC, clean LVS | sign-off's routing, DRC and LVS pass; detailed routing and the three ECO routes ended with no router marker | whole sign-off run of the layout of f341160, `runs/layout_f341160.rst` |
| hand-off views | GDS, LEF, Liberty at SS and FF, netlist, SPEF, SDC | all eight written; LEF and models committed in `views/` and equal to the rebuilt ones; read-back fails on the clock-to-output of `out_key[11]` (3.13 ps at SS, 3.47 ps at FF, against 3.0) | `make views`, sign-off `rebuilt` in the whole run, `scripts/check_views.tcl` on the layout of f341160 |
| equivalence | final netlist equal to the RTL | final netlist equal to the synthesised one and to the RTL (1 of 31,467 compare points, `u_flush.warp_bucket[4]`, on 20,000 random cycles rather than a proof) | whole sign-off run of the layout of f341160 (`equiv`, `rtl`) |
| gate-level simulation | the bench on both netlists | passes on the synthesised and final netlists; scan shift through all eight chains passes on the final netlist | whole sign-off run of the layout of f341160 (`gatesim`), `scripts/scan_shift_sim` |
| port budgets, uncertainty, derates | as specified | sign-off's `sdc`, `constrained` and `exceptions` pass; the port registers' clock arrival lies within 48.1 ps of the mean against 50 ps (`clocks`) | whole sign-off run of the layout of f341160; `signoff --early` in CI |
| crossings, structure | every crossing listed; no unread input | pass | whole sign-off run of the layout of f341160 |

## What is open

- Setup at SS on the layout of f341160: -22.2 ps at 46 endpoints, from
  the assign stage's valid flags into the flush stage's full flags. The
  fourth ECO round times the nets that it creates or changes from
  placement estimates scaled to the extraction, under the SPEF of the
  rest; it met setup placed (+6.4 ps) and read -33.3 ps once routed, a
  loss of 39.7 ps against 66.5 ps and 58.9 ps in the first two rounds.
  The fifth round, threshold voltages only, took it to -22.2 ps
  (`runs/layout_f341160.rst`). 41 of the 46 endpoints start at
  `u_assign.x_valid[1]`, clocked 52 ps after the mean with 170.7 ps to
  spare at its input; a trial that hung it and two other registers on the
  net above their leaf buffers read -8.2 ps placed and -35.5 ps routed,
  since the rerouted trunk net slowed the leaf buffers below it, and was
  not kept. The pending list holds the item.
- Static drop at the worst phase of the bump array, on the layout of
  f341160: 3.29% on VSS at the workload's power against 2.4%, at 0 um east
  and 25 um north of the outline's centre, with M8 and M9 at the deck's
  width and spacing limits; four of the eight phases miss
  (`runs/bump_phases.rst`). The worst points lie in the south-west corner
  and beside bank 7's clock buffer, and need a grid change below M8. The
  pending list holds the item.
- Five ECO rounds stand after routing (`runs/eco.rst` gives the reason
  for each).
- The views' read-back (`scripts/check_views.tcl`) fails on the
  clock-to-output of `out_key[11]`: the models differ from the layout by
  3.13 ps at SS and 3.47 ps at FF, against a bound of 3.0 ps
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
