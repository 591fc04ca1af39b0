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
waits in the assign stage (`runs/window_end_request.rst`). Its layout (flow
669d1c3, the frozen outline, M8 pairs every 6 um) went through all three
ECO rounds and a whole `make signoff` run, which ended **SIGNOFF FAIL**
with 25 checks passed: setup at SS misses by 105.7 ps at 1,247 of 20,228
endpoints, the static drop at the worst phase of the bump array misses
(2.81% on VDD against 2.4%), six pins miss the slew limit by 4.6 ps, and
the recorded figures of `runs/signoff.csv` (18e7afa) no longer match. The
project's own check reads 367.3 ps of clock insertion delay against
350 ps.
Hold, clocks, DRC, LVS, routing, equivalence and the gate-level bench
pass. Its netlist mapped the match stage's allocation cone 35 ps slower
than that of 22e12c3, and the ECO rounds diverged on it
(`runs/layout_f3aa914.rst`).

Commit f341160 rewrites that cone: the buckets that the beat refers to sit
in a register of their own, and each new key's bucket is selected one-hot,
so the netlist places at +21.2 ps with no negative slack, at 52.47%
starting utilisation (`runs/match_allocation_cone.rst`). Sign-off's
function checks pass on it. Its layout reached global route at -9.4 ps
with 0.41 ns of negative slack in all and no overflow, and 326.2 ps of
clock insertion at the tree stage; it has not been routed in detail, so
the figures below that come from a layout are those of the RTL of
f3aa914.

The figures below come from the runs named in the last column, on the
commit given there, and `runs/` keeps a record of each (`runs/history.rst`
for the earlier runs). The picture is the routed layout of flow 669d1c3
(RTL f3aa914): banks in orange, logic cells in blue, supply straps on M5
to M7 in red and on M8 and M9 in outline, and the pins on M4 to M6 in
green along the edges. `doc/integration.rst` holds the notes for the chip
team. Figures that rest on the bank macros' typical-only timing view or on
the banks' power are estimates.

## Targets against results

| Target | Specification | Result | Run |
|---|---|---|---|
| throughput under the workload | 8 threads a cycle each way (locked goal 7.9) | 7.997 in, 7.968 out | `signoff --only bench` on f3aa914 and f341160, run `test=workload` |
| completing beat to egress | at most 16 cycles | 11 | same, run `test=latency` |
| one-key stream | 8 threads a cycle | 8.0 with warps on beat boundaries, 6.43 otherwise (stated in the interface) | same, run `test=one_key` |
| coverage | 90% of lines and branches | 100% of lines and branches | `signoff --only coverage` on f3aa914 and f341160 |
| mutants | 85% of 30, 70% of 20 in control | 100% in all and in control | `signoff --only mutants` on f3aa914 and f341160 |
| cells | about 50,000 (limit 100,000) | 57,917 at synthesis (f341160); 57,930 at synthesis and 67,817 in the routed design with fill and taps (f3aa914) | synthesis report; sign-off `size` and `scripts/check_targets.tcl` on 669d1c3 |
| outline | 1.5:1 at 52% starting utilisation | 170.10 x 113.40 um core, 52.47% on f341160 | `scripts/check_floorplan.tcl` in CI |
| die area (goal in the locked limits) | at most 19,907 um2 | 19,906 um2 (172.26 x 115.56 um) | sign-off figure `die_area_um2`, whole sign-off run on 669d1c3 (RTL f3aa914) |
| pins | ingress west, egress east, AHB, clocks and scan south, M4 to M6 | all 1,356 as specified | same, and `scripts/check_targets.tcl` on the routed design |
| SLVT share | at most 35% of cells | 28.7% (19,463 of 67,817 cells) in the routed design | `scripts/check_targets.tcl` on 669d1c3 |
| core clock setup, SS, `func` | 1.0 GHz, 30 ps uncertainty, 5% OCV | -105.7 ps at 1,247 of 20,228 endpoints (-27.35 ns in all), from `u_flush.full_q[4]` into `u_assign.unread_q[1][2]`; **not met** (best so far -3.8 ps on 9bec7d5, RTL 22e12c3) | whole sign-off run on 669d1c3 (RTL f3aa914), `runs/layout_f3aa914.rst` |
| fabric clock, SS, `func` | 400 MHz, 75 ps uncertainty | +804.2 ps | whole sign-off run on 669d1c3 (RTL f3aa914), `timing/func/SS/setup.rpt` |
| hold, FF | 10 ps uncertainty | +1.6 ps, met at every corner in both modes | whole sign-off run on 669d1c3 (RTL f3aa914) |
| core insertion delay | at most 350 ps at SS, every sink | 367.3 ps on extracted wires at `u_assign.hint_q[6][0]`, banks 309.1 ps; **not met** | `scripts/check_targets.tcl` on 669d1c3 (RTL f3aa914) |
| static IR drop | 2.4% at workload power (3% at 1.25 times) | at the worst of eight phases of the bump array on the layout (0 um east and 25 um north of the outline's centre): 3.24% on VSS and 2.79% on VDD at the workload, 4.04% and 3.49% at 1.25 times; **not met**, and four of the eight phases miss 2.4%. All estimates: banks at about 9.6 mW, Liberty clock-pin power plus 4 mW, so judged above the specification's power. Maps at 1.25 times at that phase: `runs/ir_estimate_VDD.png`, `runs/ir_estimate_VSS.png` | sign-off `ir` at every phase and `scripts/ir_map.py` on 669d1c3 (RTL f3aa914), `runs/bump_phases.rst` |
| slew, capacitance, fanout | the kit's limits | slew **not met** at 6 data pins in both modes, worst 324.6 ps against 320 ps (`_096136_/B2`); capacitance met | whole sign-off run on 669d1c3 (RTL f3aa914) (`electrical`) |
| power under the workload | (feeds the drop) | 115.2 mW, estimate with each bank at its Liberty clock-pin power plus the specification's 4 mW (about 9.6 mW); about 69 mW at 4 mW a bank | sign-off `power` on 669d1c3 |
| signal layers | M1 to M7; M8 and M9 supply only | no signal above M7 | `scripts/check_targets.tcl` and sign-off `routing` on 669d1c3 |
| routing, DRC, LVS | no overflow, no DRC, clean LVS | sign-off's routing, DRC and LVS pass; the last ECO route left 5 router markers on 2 nets | whole sign-off run on 669d1c3 (RTL f3aa914), `runs/layout_f3aa914.rst` |
| hand-off views | GDS, LEF, Liberty at SS and FF, netlist, SPEF, SDC | all eight written; LEF and models committed in `views/` and equal to the rebuilt ones; read-back fails on the clock-to-output of `out_beat[1]` (4.03 ps against 3.0) | `make views`, `signoff --only rebuilt`, `scripts/check_views.tcl` on 669d1c3 |
| equivalence | final netlist equal to the RTL | final netlist equal to the synthesised one and to the RTL (2 of 31,419 compare points on 20,000 random cycles) | whole sign-off run on 669d1c3 (RTL f3aa914) (`equiv`, `rtl`) |
| gate-level simulation | the bench on both netlists | passes on the synthesised and final netlists; scan shift through all eight chains passes on the final netlist | whole sign-off run on 669d1c3 (RTL f3aa914) (`gatesim`), `scripts/scan_shift_sim` |
| port budgets, uncertainty, derates | as specified | constraints pass sign-off's early checks | `signoff --early` on the stitched placement, in CI on f341160 |
| crossings, structure | every crossing listed; no unread input | pass | whole sign-off run on 669d1c3 (RTL f3aa914) |

## What is open

- The RTL of f341160 has been laid out only through global route. Its
  layout must be run to sign-off, with `make record` renewing `runs/signoff.csv`, whose
  figures are still those of 18e7afa (sign-off's `record` check fails on
  them until then).
- Setup at SS on the layout of f3aa914: -105.7 ps at 1,247 endpoints, from
  the flush controller's full queue into the assign stage's unread counts.
  That netlist placed at -24.4 ps, and each ECO round lost more on routing
  than it gained (`runs/layout_f3aa914.rst`). The pending list holds the
  item.
- Static drop at the worst phase of the bump array, on the layout of
  f3aa914: 3.24% on VSS at the workload's power against 2.4%, at 0 um east
  and 25 um north of the outline's centre, with M8 and M9 at the deck's
  width and spacing limits; four of the eight phases miss
  (`runs/bump_phases.rst`). The worst points are clock buffers beside the
  south-west pins and beside bank 7. The sign-off configuration now judges
  that phase. The pending list holds the item.
- Slew at SS: six data pins reach 324.6 ps against the kit's 320 ps on the
  layout of f3aa914. The pending list holds the item.
- Clock insertion delay at SS on the layout of f3aa914: 367.3 ps on
  extracted wires against 350 ps (`scripts/check_targets.tcl`); the tree
  stage had read 353.2 ps on estimated wires, at a counter register behind
  its clock gate. How much of the rest the ECO rounds' clock-buffer swaps
  added was not measured. The pending list holds the item.
- Three ECO rounds still stand after routing (`runs/eco.rst` gives the
  reason for each).
- The views' read-back (`scripts/check_views.tcl`) fails on the
  clock-to-output of `out_beat[1]`: the models differ from the layout by
  4.03 ps at SS and 3.93 ps at FF, against a bound of 3.0 ps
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
