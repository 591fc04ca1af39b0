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
M8 pairs every 6 um, routed, and closed by seven ECO rounds
(`runs/layout_f341160.rst`, `runs/eco.rst`). Its whole sign-off run,
made with `--record` so that `runs/signoff.csv` holds its figures, ended
**SIGNOFF OPEN** with 27 checks passed and `slack` and `ir` open. Setup at
SS misses by 11.9 ps at 17 of 20,260 endpoints (-0.09 ns in all), against
22.2 ps at 46 endpoints after five rounds; the static drop at the worst
phase of the bump array misses (3.29% on VSS against 2.4%). Hold, slew,
the port registers' clock arrival (47.0 ps from the mean at worst, against
50 ps), DRC, LVS, routing, equivalence and the gate-level bench pass. The
project's own checks read 332.3 ps of clock insertion delay against
350 ps and 25.6% SLVT, and the scan shift and X check pass; the views'
read-back misses its bound on two clock-to-output figures. The sixth
round clocks the register that starts most failing paths
(`u_assign.x_valid[1]`) from a buffer of its own on the trunk net, and
the seventh swaps threshold voltages.

The figures below come from the runs named in the last column, and
`runs/` keeps a record of each (`runs/history.rst` for the earlier runs).
"The layout of f341160" is one build: the RTL of f341160 through the flow
scripts, constraints and sign-off configuration as committed here in
31829a7, signed off on the working tree of that commit before its run
records were written, with this layout's views in `views/`; only
documents, a comment in `flow/backend.mk`, run records and the pending
list changed after the sign-off run. The picture is the routed layout of the RTL of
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
| cells | about 50,000 (limit 100,000) | 57,909 at synthesis and 66,322 in the routed design, fill and taps left out | sign-off figure `synth_cells` in the whole sign-off run of the layout of f341160; `scripts/check_targets.tcl` on that layout |
| outline | 1.5:1 at 52% starting utilisation | 170.10 x 113.40 um core, 52.47% | `scripts/check_floorplan.tcl` in CI and `scripts/check_targets.tcl` |
| die area (goal in the locked limits) | at most 19,907 um2 | 19,906 um2 (172.26 x 115.56 um) | sign-off figure `die_area_um2`, whole sign-off run of the layout of f341160 |
| pins | ingress west, egress east, AHB, clocks and scan south, M4 to M6 | all 1,356 as specified | whole sign-off run of the layout of f341160 and `scripts/check_targets.tcl` |
| SLVT share | at most 35% of cells | 25.6% (16,998 of 66,322 cells) in the routed design | `scripts/check_targets.tcl` on the layout of f341160 |
| core clock setup, SS, `func` | 1.0 GHz, 30 ps uncertainty, 5% OCV | -11.9 ps at 17 of 20,260 endpoints (-0.09 ns in all), from `u_assign.x_valid[1]` into `u_flush.full_q[7]`; **not met** (best so far -3.8 ps on 9bec7d5, RTL 22e12c3) | whole sign-off run of the layout of f341160, `runs/layout_f341160.rst` |
| fabric clock, SS, `func` | 400 MHz, 75 ps uncertainty | +786.9 ps | whole sign-off run of the layout of f341160, `timing/func/SS/setup.rpt` |
| hold, FF | 10 ps uncertainty | +1.6 ps, met at every corner in both modes | whole sign-off run of the layout of f341160 |
| core insertion delay | at most 350 ps at SS, every sink | 332.3 ps on extracted wires at `u_assign.lane_bucket[2][3]`, banks 286.1 ps | `scripts/check_targets.tcl` on the layout of f341160 |
| static IR drop | 2.4% at workload power (3% at 1.25 times) | at the worst of eight phases of the bump array (0 um east and 25 um north of the outline's centre): 3.29% on VSS and 2.66% on VDD at the workload, 4.11% and 3.32% at 1.25 times; **not met**, and four of the eight phases miss 2.4%. All estimates: banks at about 9.6 mW, Liberty clock-pin power plus 4 mW, so judged above the specification's power. Maps at 1.25 times at that phase: `runs/ir_estimate_VDD.png`, `runs/ir_estimate_VSS.png` | sign-off `ir` in the whole run and at the other seven phases, and `scripts/ir_map.py`, on the layout of f341160, `runs/bump_phases.rst` |
| slew, capacitance, fanout | the kit's limits | met at every corner in both modes | whole sign-off run of the layout of f341160 (`electrical`) |
| power under the workload | (feeds the drop) | 114.5 mW, estimate with each bank at its Liberty clock-pin power plus the specification's 4 mW (about 9.6 mW); about 69 mW at 4 mW a bank | whole sign-off run of the layout of f341160 (`power`) |
| signal layers | M1 to M7; M8 and M9 supply only | no signal above M7 | `scripts/check_targets.tcl` and sign-off `routing` on the layout of f341160 |
| routing, DRC, LVS | no overflow, no DRC, clean LVS | sign-off's routing, DRC and LVS pass; detailed routing and the four ECO routes ended with no router marker | whole sign-off run of the layout of f341160, `runs/layout_f341160.rst` |
| hand-off views | GDS, LEF, Liberty at SS and FF, netlist, SPEF, SDC | all eight written; LEF and models committed in `views/` and equal to the rebuilt ones; read-back fails on the clock-to-output of `out_key[11]` (3.13 ps at SS, 3.47 ps at FF, against 3.0) | `make views`, sign-off `rebuilt` in the whole run, `scripts/check_views.tcl` on the layout of f341160 |
| equivalence | final netlist equal to the RTL | final netlist equal to the synthesised one and to the RTL (1 of 31,467 compare points, `u_flush.warp_bucket[4]`, on 20,000 random cycles rather than a proof) | whole sign-off run of the layout of f341160 (`equiv`, `rtl`) |
| gate-level simulation | the bench on both netlists | passes on the synthesised and final netlists; scan shift through all eight chains passes on the final netlist | whole sign-off run of the layout of f341160 (`gatesim`), `scripts/scan_shift_sim` |
| port budgets, uncertainty, derates | as specified | sign-off's `sdc`, `constrained` and `exceptions` pass; the port registers' clock arrival lies within 47.0 ps of the mean against 50 ps (`clocks`) | whole sign-off run of the layout of f341160; `signoff --early` in CI |
| crossings, structure | every crossing listed; no unread input | pass | whole sign-off run of the layout of f341160 |

## What is open

- Setup at SS on the layout of f341160: -11.9 ps at 17 endpoints, from
  the assign stage's valid flags into the flush stage's full flags. The
  sixth ECO round gave `u_assign.x_valid[1]`, which started 41 of the 46
  failing paths after five rounds, a clock buffer of its own on the trunk
  net above its leaf. A trial that hung the register on that net directly
  had the trunk routed again on M2 to M4, and the leaf buffers below it
  slowed; with the buffer the trunk keeps half its length on M5 and M6,
  but the wire from the trunk driver to the new buffer still takes most
  of the leaf delay that was to be saved (launch at 301.6 ps at SS,
  against 308.0 ps). The seventh round, threshold voltages only, found
  little more (`runs/layout_f341160.rst`). The pending list holds the
  item.
- Static drop at the worst phase of the bump array, on the layout of
  f341160: 3.29% on VSS at the workload's power against 2.4%, at 0 um east
  and 25 um north of the outline's centre, with M8 and M9 at the deck's
  width and spacing limits; four of the eight phases miss
  (`runs/bump_phases.rst`). The worst points lie in the south-west corner
  and beside bank 7's clock buffer, and need a grid change below M8. The
  pending list holds the item.
- Seven ECO rounds stand after routing (`runs/eco.rst` gives the reason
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
