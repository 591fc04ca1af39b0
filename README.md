# Savannah-SER

Savannah-SER is the ray-query sort and regroup unit of a GPU streaming
multiprocessor. Threads of the reorder instruction arrive eight to a beat,
are grouped by their 16-bit hit-shader key into 16 buckets held in eight
128x64 SRAM banks, and leave as rebuilt warps of up to 32 threads, eight to
a beat. It is one flat ASAP7 block at 1.0 GHz, with its registers behind a
32-bit AHB-Lite port on a 400 MHz fabric clock.

![layout](runs/layout.png)

**Status: not signed off.** The RTL, testbench, reference and protocol models are
complete, and the RTL is frozen at commit 22e12c3. The floorplan spreads
four upright pairs of banks from west to east, alternately on the south and
north edges of the core. Synthesis keeps the RTL's register names
(9b150a1), placement holds the flush controller's registers beside the
assign stage (c745fa4), and global routing reroutes five rounds, which
leaves no overflow (e383884). Flow commit d2b8132 took that netlist through
an ECO stage that adds cells (useful skew, buffers ahead of early
counter registers, sizing, a port buffer and hold buffers) and a detailed
route of its nets, to GDS with `make signoff`. That whole sign-off run
reached a verdict on every check in both modes: setup at SS missed by
24.5 ps at 163 endpoints, hold at FF by 13.2 ps, and 15 pins the slew
limit and 19 clock pins the clock slew limit. Flow aed695b adds a second
ECO round on the routed and extracted result of the first, which cleared
the slew and clock slew misses (setup -19.4 ps, hold -8.1 ps). Flow
9bec7d5 adds a third round that changes threshold voltages only, so that
no wire moves: SLVT on the failing setup paths, RVT on the failing hold
paths and LVT for eight clock buffers as useful skew. Its whole `make
signoff` run (the stages before the third round as built from an empty
build folder for the run of c11cadb, `runs/signoff.rst`) reached a verdict on every check in both modes: **SIGNOFF
OPEN, 27 checks pass, slack open.** Setup at SS misses by 3.8 ps at 4 of
20,228 endpoints (-8.4 ps in all); hold passes at every corner in both
modes. DRC, LVS, routing, electrical, clocks, the RTL comparison,
equivalence, gate-level simulation, power, IR drop, crossings and the
constraint audits pass, as do the project's own checks (targets, scan
shift, four-state simulation, IR map).

The figures below come from the runs named in the last column, on the
commit given there, and `runs/` keeps a record of each. The picture is the
routed layout of 9bec7d5 (M2 to M7, with the supply straps on M5 to M7).
Figures that rest on the bank macros' typical-only timing view or on the
specification's 4 mW a bank are estimates.

## Targets against results

| Target | Specification | Result | Run |
|---|---|---|---|
| throughput under the workload | 8 threads a cycle each way (locked goal 7.9) | 7.997 in, 7.968 out | `signoff --only bench` on 22e12c3, run `test=workload` |
| completing beat to egress | at most 16 cycles | 11 | same, run `test=latency` |
| one-key stream | 8 threads a cycle | 8.0 with warps on beat boundaries, 6.43 otherwise (stated in the interface) | same, run `test=one_key` |
| coverage | 90% of lines and branches | 100% (781 lines, 243 branches) | `signoff --only coverage` on 22e12c3; passed again in the whole run |
| mutants | 85% of 30, 70% of 20 in control | 30 of 30, 20 of 20 (one more equivalent) | `signoff --only mutants` on 22e12c3; passed again in the whole run |
| cells | about 50,000 (limit 100,000) | 57,491 at synthesis (9b150a1); 65,085 in the routed design without fill and taps | synthesis report; `scripts/check_targets.tcl` on 7a7bf3c |
| outline | 1.5:1 at 52% starting utilisation | 170.10 x 113.40 um core, 52.1% | `scripts/check_floorplan.tcl` in CI (c745fa4) |
| pins | ingress west, egress east, AHB, clocks and scan south, M4 to M6 | all 1,356 as specified | same, and `scripts/check_targets.tcl` on the routed design |
| SLVT share | at most 35% of cells | 23.2% (15,136 of 65,249 cells) in the routed design | `scripts/check_targets.tcl` on 9bec7d5 |
| core clock setup, SS, `func` | 1.0 GHz, 30 ps uncertainty, 5% OCV | -3.8 ps at 4 of 20,228 endpoints (-8.4 ps in all); **not met** | whole sign-off run on 9bec7d5, `runs/signoff.rst` |
| fabric clock, SS, `func` | 400 MHz, 75 ps uncertainty | +760.8 ps | whole sign-off run on 7a7bf3c, `timing/func/SS/setup.rpt` |
| hold, FF | 10 ps uncertainty | met at FF, TT and SS in both modes | whole sign-off run on 9bec7d5 |
| core insertion delay | at most 350 ps at SS, every sink | 316.7 ps on extracted wires, banks 276.0 ps | `scripts/check_targets.tcl` on 9bec7d5 |
| static IR drop | 2.4% at workload power (3% at 1.25 times) | 2.40% at 1.25 times the workload (estimate: banks at 4 mW) | sign-off `ir` and `scripts/ir_map.py` on 9bec7d5 |
| slew, capacitance, fanout | the kit's limits | met, clock slew included (60 ps at TT) | whole sign-off run on 9bec7d5 (`electrical`, `clocks`) |
| power under the workload | (feeds the drop) | 114.2 mW, estimate with the banks at 4 mW | sign-off `power` on 9bec7d5 |
| signal layers | M1 to M7; M8 and M9 supply only | no signal above M7 | `scripts/check_targets.tcl` and sign-off `routing` on 7a7bf3c |
| routing, DRC, LVS | no overflow, no DRC, clean LVS | sign-off's routing, DRC and LVS pass; the second ECO round's route leaves four router markers (What is open) | whole sign-off run on 9bec7d5, `runs/eco.rst` |
| equivalence | final netlist equal to the RTL | final netlist equal to the synthesised one and to the RTL (2 of 31,419 compare points on 20,000 random cycles) | whole sign-off run on 7a7bf3c (`equiv`, `rtl`) |
| gate-level simulation | the bench on both netlists | passes on the synthesised and final netlists; scan shift through all eight chains passes on the final netlist | sign-off `gatesim`, `scripts/scan_shift_sim` on 7a7bf3c |
| port budgets, uncertainty, derates | as specified | constraints pass sign-off's early checks | `signoff --early` on the stitched placement, in CI (c745fa4) |
| crossings, structure | every crossing listed; no unread input | pass | whole sign-off run on 7a7bf3c |

## What is open

- Setup at SS, on the whole sign-off run of 9bec7d5: -3.8 ps at 4 of
  20,228 endpoints (-8.4 ps in all), from `u_match.m_hit[2][2]` into
  `u_match.m_hit[7][3]`. The path is SLVT from end to end, registers
  included, and is launched 41.8 ps after its capture at SS (leaf 109 of
  `clk_regs` against leaf 111). Threshold voltages are used up there:
  delaying leaf 111 gained 3.3 ps on it and lost more on the paths that it
  launches. What remains needs sizes or buffers, and so a route
  (`runs/eco.rst`).
- The third round bounds the port registers' spread at 45 ps from their
  mean at SS, which is not sign-off's measure: it read up to 56 ps on
  leaves whose port skew passes sign-off, so it may refuse swaps that
  sign-off would accept.
- The second round's route leaves four router markers that two reroutes of
  their nets did not clear: three M4 end-of-line keep-outs at the B1 and B2
  pins of one OA222 cell, `_097602_`, and an M6 short between
  `u_bank_0.rd_data[12]` and leaf 121 of `clk_regs` over the bank
  `u_bank_5.u_ram`, 3 um from the split buffer `clkbuf_eco2_0`. Sign-off's
  DRC (on 44 of 216 windows), LVS and routing checks pass on that layout
  all the same. Moving that cell, and keeping split buffers off the banks'
  edges, have not been tried.
- Earlier figures, for comparison: the third round's first version
  (c11cadb) left setup -4.5 ps at 6 endpoints and hold -0.056 ps at FF;
  the second round (aed695b) left setup -19.4 ps at 8 endpoints and hold
  -8.1 ps at FF; on d2b8132 setup missed by
  24.5 ps at 163 endpoints, worst on the flush controller's `full_q`
  registers, with the ECO's own timer 27 ps optimistic against the routed
  result; hold missed by 13.2 ps at FF, and 19 clock pins on the leaf that
  the ECO routed again exceeded the clock slew limit. Synthesis is not the
  lever: the logic alone leaves 158 ps (`runs/estimates.rst`).
- `scan_in[6]` now has a port buffer from the ECO stage; the stitching
  script should add port buffers itself at the next rebuild from
  placement.
- Incremental global route in a session that reads a database writes no
  guides. `eco_route.tcl` therefore runs a whole global route and keeps
  guides only on nets without wires (`runs/eco.rst`); the incremental
  calls left in `eco.tcl` have no effect.
- The read data of the four southern banks run east along the south edge
  to the egress read registers in the south-east corner. Five rounds of
  global rerouting clear the overflow there at some cost in setup on the
  detours (`runs/route_new_netlist.rst`). A placement that holds the read
  registers beside their banks, as the plan has it, left 70 overflows
  after two rounds instead of 347, but three times the setup TNS in the
  match and assign stages, and is not committed.
- The first `make signoff` of e383884 wrote the ECO stage's database after
  extraction, which drops the router's patches. Sign-off then failed DRC,
  LVS and routing on 19,819 M2 minimum-area and 12,791
  corner-spacing markers, and that run was stopped. Commit 7a7bf3c
  extracts in a session of its own, and DRC, LVS and routing pass.
- The banks were tried on their side (66b5235). Detailed routing then found
  no access to the banks' pins (`runs/routing.rst`), so they stand upright
  again.
- In `shift` mode OpenSTA leaves the registers behind clock gates untimed,
  because an ICG with SE at 1 passes no rising edge there (about 2,700
  unconstrained endpoints in the placement report); sign-off times them.
- A stream of one key whose warps do not start on beat boundaries runs at
  32 threads in five cycles, because the first read of a filled warp must
  come before the write that reuses its slots. The interface document says
  so.
- `make model` needs the Debian package `rumur`, which it installs; it is
  not part of CI.

## Layout of the repository

| Folder | Contents |
|---|---|
| `rtl/` | SystemVerilog, one module per file; `savannah_ser.sv` is the top |
| `models/` | simulation model of the `fakeregfile_128x64` bank macro |
| `tb/` | self-checking top-level testbench |
| `model/` | cycle reference model (Python) and protocol models (Murphi) |
| `constraints/` | SDC for the `func` and `shift` modes |
| `flow/` | ORFS synthesis settings and our own Tcl stages |
| `scripts/` | the project's own checks beside sign-off |
| `signoff/` | sign-off configuration, locked limits and pending items |
| `doc/` | specification, interface, integration notes, design review |
| `runs/` | run table, run records, layout picture and report excerpts |

## Tools

The project needs the installed `signoff` command, which is its sign-off,
OpenROAD with OpenROAD-flow-scripts in `$FLOW_HOME`, Yosys with
`read_slang`, Verilator, Icarus Verilog, KLayout and Python 3 with pytest.
`make model` also installs and uses the Debian package `rumur`.

## Flow

| Stage | Script | Database |
|---|---|---|
| synthesis | ORFS, with `flow/config.mk` and `flow/scripts/synth_names.tcl` | `1_synth.v` |
| floorplan, banks and pins | `flow/scripts/floorplan.tcl` | `2_floorplan.odb` |
| power grid | `flow/scripts/pdn.tcl` | `3_pdn.odb` |
| bump map and supply feed points | `flow/scripts/bumps.tcl` | `savannah_ser.bumps.toml` |
| scan flops | `flow/scripts/scan.tcl` | `4_scan.odb` |
| placement and repair | `flow/scripts/place.tcl` | `5_place.odb` |
| scan chains by location | `flow/scripts/stitch.tcl` | `5_stitch.odb` |
| clock tree and repair at SS and FF | `flow/scripts/cts.tcl` | `6_cts.odb` |
| global route, repair, detailed route | `flow/scripts/route.tcl` | `7_route.odb` |
| extraction, then the timing ECO on extracted wires: threshold voltages, skew, sizing, port and hold buffers | `flow/scripts/extract.tcl`, `flow/scripts/eco.tcl` | `8_eco_placed.odb` |
| detailed route of the ECO's nets | `flow/scripts/eco_route.tcl` | `8_eco.odb` |
| second ECO round on the first round's extracted wires: threshold voltages, slow clock leaves split, slew, setup and hold repair (`ECO_ROUND=2`) | `flow/scripts/extract.tcl`, `flow/scripts/eco.tcl` | `8_eco2_placed.odb` |
| detailed route of the second round's nets | `flow/scripts/eco_route.tcl` | `8_eco2.odb` |
| third ECO round on the second round's extracted wires: threshold voltages only, for setup at SS and hold at SS, TT and FF, with no cell moved or resized (`ECO_ROUND=3` for the extraction) | `flow/scripts/extract.tcl`, `flow/scripts/eco_swap.tcl` | `8_eco3.odb` |
| fill, GDS, netlist, picture | `flow/scripts/finish.tcl` | `final.odb`, `final.gds` |
| hand-off views | `flow/scripts/views.tcl` | `views/` |

Each stage reruns when the text of one of its inputs changes. The
databases are written under `build/savannah_ser/`.

## Commands

| Command | What it does |
|---|---|
| `make test` | the CI run: sign-off's function checks (`lock`, `design`, `bench`, `coverage`, `mutants`), the reference model's tests, the flow through placement and scan stitching, `signoff run --early` on the stitched design and the floorplan check |
| `make signoff` | every stage to GDS and the hand-off views, then the full sign-off run and the project's own checks (`scripts/`) |
| `make views` | the hand-off views: GDS, LEF, Liberty, netlist, SPEF and SDC |
| `make model` | the Murphi protocol models (outside CI) |
| `make check-cases` | each of the project's own checks on its bad input from `tests/cases`, where it must fail (needs the final netlist) |

The test command is `make test`.

This block is flat, so the flat timing across a hierarchy that the
specification asks of a partitioned design does not apply: sign-off times
the whole block at once.
