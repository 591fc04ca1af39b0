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
leaves no overflow (e383884). Flow commit 7a7bf3c took that netlist to a
routed database, an ECO stage of threshold-voltage swaps and GDS with
`make signoff`. Its whole sign-off run ended in SIGNOFF FAIL with 21
checks passed: slack, electrical and clocks are open on their pending
rows, the constraint audits (sdc, constrained, exceptions) ran past
sign-off's 60-minute limit on the routed netlist and were not judged, and
rtl and record failed only on pending rows of the old layout that no
longer have a miss under them (both rows are now gone). Setup at SS misses by 23.6 ps at 46 endpoints, 10 pins exceed the slew
limit at SS by up to 2 ps (23 at FF by up to 15 ps), and one scan input
reaches its chain without a port buffer. A second run of the constraint
audits alone on the same layout, with more time allowed, passed sdc,
constrained and exceptions and failed the port skew of the core clock
(63.5 ps at SS against 50 ps). DRC, LVS, routing, the RTL comparison,
hold, IR drop and the function checks pass.

The ECO stage has since grown into one that adds cells (flow fefd871 and
the split into `eco.tcl` and `eco_route.tcl` after it): useful skew, two
buffers ahead of the early counter registers, sizing, a port buffer and
hold buffers. On the same routed database its own timer reads +2.9 ps
setup at SS and +5.0 ps hold at FF after placement. The detailed route of
its 435 nets was stuck at 21 markers from its sixth pass on when this was written, so
no layout of that stage has been extracted, filled or signed off yet
(`runs/eco.rst`).

The figures below come from the runs named in the last column, on the
commit given there, and `runs/` keeps a record of each. The picture is the
routed layout of 7a7bf3c (M2 to M7, with the supply straps on M5 to M7).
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
| SLVT share | at most 35% of cells | 22.9% in the routed design, after the ECO stage | `scripts/check_targets.tcl` on 7a7bf3c |
| core clock setup, SS, `func` | 1.0 GHz, 30 ps uncertainty, 5% OCV | -23.6 ps at 46 of 20,228 endpoints after the ECO stage (-52.1 ps before it); **not met** | whole sign-off run on 7a7bf3c, `runs/signoff.rst` |
| fabric clock, SS, `func` | 400 MHz, 75 ps uncertainty | +760.8 ps | whole sign-off run on 7a7bf3c, `timing/func/SS/setup.rpt` |
| hold, FF | 10 ps uncertainty | met in both modes (+0.2 ps in the flow's own report after the ECO stage) | whole sign-off run on 7a7bf3c |
| core insertion delay | at most 350 ps at SS, every sink | 307.6 ps on extracted wires, banks 276.0 ps | `scripts/check_targets.tcl` on 7a7bf3c |
| static IR drop | 2.4% at workload power (3% at 1.25 times) | 2.40% VDD and 2.34% VSS at 1.25 times the workload (estimate: banks at 4 mW) | sign-off `ir` and `scripts/ir_map.py` on 7a7bf3c |
| slew, capacitance, fanout | the kit's limits | slew over 0.32 ns at 10 pins at SS (worst 0.322 ns), 3 at TT, 23 at FF (worst 0.335 ns); capacitance met; **not met** | whole sign-off run on 7a7bf3c |
| power under the workload | (feeds the drop) | 114.1 mW, estimate with the banks at 4 mW | sign-off `power` on 7a7bf3c |
| signal layers | M1 to M7; M8 and M9 supply only | no signal above M7 | `scripts/check_targets.tcl` and sign-off `routing` on 7a7bf3c |
| routing, DRC, LVS | no overflow, no DRC, clean LVS | no global-route overflow; router clean after 10 passes; sign-off's routing, DRC and LVS pass | `runs/route_new_netlist.rst`, whole sign-off run on 7a7bf3c |
| equivalence | final netlist equal to the RTL | final netlist equal to the synthesised one and to the RTL (2 of 31,419 compare points on 20,000 random cycles) | whole sign-off run on 7a7bf3c (`equiv`, `rtl`) |
| gate-level simulation | the bench on both netlists | passes on the synthesised and final netlists; scan shift through all eight chains passes on the final netlist | sign-off `gatesim`, `scripts/scan_shift_sim` on 7a7bf3c |
| port budgets, uncertainty, derates | as specified | constraints pass sign-off's early checks | `signoff --early` on the stitched placement, in CI (c745fa4) |
| crossings, structure | every crossing listed; no unread input | pass | whole sign-off run on 7a7bf3c |

## What is open

- Setup at SS: -23.6 ps at 46 of 20,228 endpoints (-0.316 ns in all) on
  the routed design of 7a7bf3c, after the ECO stage's SLVT swaps took it
  from -52.1 ps (`runs/eco.rst`). The worst path runs from the match
  stage's hit register into a key register of the bucket table, whose
  clock arrives 44 ps before the match register's. The ECO stage with
  cells moves those key registers behind skew buffers and sizes the rest,
  for +2.9 ps in its own timer; its layout has not been routed to the end
  or signed off. Synthesis is not the lever: the logic alone leaves
  158 ps, the ABC period does not change the netlist, and the other ABC
  script gave slower logic (`runs/estimates.rst`).
- Slew: 10 pins over 0.32 ns at SS (worst 0.322 ns), 3 at TT and 23 at FF
  (worst 0.335 ns), all on one net driven by a BUFx10 (`net22520`). In
  the ECO stage with cells, `repair_design` found three nets over 90% of
  the limit and inserted one buffer, and `net22520` is among the nets it
  routes again; not yet seen by sign-off.
- `scan_in[6]` reaches the first flop of its chain with no port buffer.
  Stitching joins each scan input to its chain directly, and the hold
  repair after the clock tree put a buffer on the other seven. The ECO
  stage with cells adds a port buffer to every input that still meets a
  cell other than a buffer (only `scan_in[6]`); the stitching script
  should add them itself at the next rebuild from placement.
- Port skew of the core clock: 63.5 ps at SS and 50.8 ps at TT against
  50 ps on 7a7bf3c, at the event counters of `u_regs`, which sit behind
  their own clock gates. The ECO stage with cells puts two buffers ahead
  of twelve of their leaves, which brings the core's port registers to
  30 ps below and 45 ps above their mean in its own timer. The
  constraint audit takes about an hour in each mode on the routed
  netlist, and the configuration now gives sign-off `patience = 3`.
- The ECO's detailed route stopped twice on a scan-enable pin of a net it
  had not touched (DRT-1231). `eco_route.tcl` names that pin and routes
  its net again. Whether the route ends clean is not yet known.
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
