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
north edges of the core. Flow commit 36e4213 was taken to a routed
database and GDS, and the first whole sign-off run read that layout
(SIGNOFF FAIL, 23 checks passed). Setup at SS missed by 141.9 ps on
extracted wires, hold at FF by 2.9 ps, 111 pins broke the slew limit, 22
registers the clock slew limit at TT, and the comparison with the RTL
failed because synthesis had renamed the registers of unpacked arrays.
Commit 9b150a1 keeps those names (sign-off's RTL comparison now passes on
the new netlist) and makes the timing ECO a stage between routing and
fill. The new netlist, placed around the flush controller's fixed
registers (c745fa4), reads +16.2 ps after placement, -1.0 ps after the
clock tree and -19.9 ps on global routes after repair. Its detailed route
was still running when these figures were written, so no layout of it has
been signed off or measured yet.

The figures below come from the runs named in the last column, on the
commit given there, and `runs/` keeps a record of each. The picture is the
routed layout of 36e4213 (M2 to M7, with the supply straps on M5 to M7).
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
| cells | about 50,000 (limit 100,000) | 57,491 at synthesis (9b150a1); 67,884 in the routed design of 36e4213 without fill and taps | synthesis report; `scripts/check_targets.tcl` on 36e4213 |
| outline | 1.5:1 at 52% starting utilisation | 170.10 x 113.40 um core, 52.1% | `scripts/check_floorplan.tcl` in CI (c745fa4) |
| pins | ingress west, egress east, AHB, clocks and scan south, M4 to M6 | all 1,356 as specified | same, and `scripts/check_targets.tcl` on the routed design |
| SLVT share | at most 35% of cells | 20.7% in the routed design | `scripts/check_targets.tcl` on 36e4213 |
| core clock setup, SS, `func` | 1.0 GHz, 30 ps uncertainty, 5% OCV | routed: -141.9 ps, 2,345 endpoints (36e4213); new netlist: +16.2 ps at placement, -1.0 ps after the clock tree, -19.9 ps on global routes after repair (3adfbbe), not yet routed; **not met** | `runs/signoff.rst`, `runs/register_names.rst` |
| fabric clock, SS, `func` | 400 MHz, 75 ps uncertainty | routed: +714.3 ps (36e4213) | sign-off `slack`, `timing/func/SS/setup.rpt` |
| hold, FF | 10 ps uncertainty | routed: -2.9 ps at two endpoints (36e4213), +0.9 ps after the ECO stage's threshold-voltage swaps on that layout (scratch); **not met** in a sign-off run | `runs/signoff.rst`, `runs/eco.rst` |
| core insertion delay | at most 350 ps at SS, every sink | 321.1 ps on extracted wires, banks 280.8 ps (36e4213) | `scripts/check_targets.tcl` |
| static IR drop | 2.4% at workload power (3% at 1.25 times) | 2.42% VDD and 2.32% VSS at 1.25 times the workload (estimate: banks at 4 mW) | sign-off `ir` and `scripts/ir_map.py` on 36e4213 |
| slew, capacitance, fanout | the kit's limits | slew over 0.32 ns at 111 pins at SS (worst 0.386 ns), clock slew 63.9 ps against 60 ps at 22 pins at TT (36e4213); the ECO stage's swaps leave 67 pins on that layout (scratch); **not met** | `runs/signoff.rst`, `runs/eco.rst` |
| power under the workload | (feeds the drop) | 116.08 mW, estimate with the banks at 4 mW | sign-off `power` on 36e4213 |
| signal layers | M1 to M7; M8 and M9 supply only | no signal above M7 | `scripts/check_targets.tcl` and sign-off `routing` on 36e4213 |
| routing, DRC, LVS | no overflow, no DRC, clean LVS | router clean after 17 passes; sign-off's DRC and LVS pass | `runs/routing.rst`, `runs/signoff.rst` |
| equivalence | final netlist equal to the RTL | 36e4213: final equal to synthesised netlist, RTL comparison failed on 2,549 registers by their names; 9b150a1: RTL comparison passes on the floorplan database (328 s); **open** until a routed layout passes | `runs/signoff.rst`, `runs/register_names.rst` |
| gate-level simulation | the bench on both netlists | passes on the synthesised and final netlists; scan shift through all eight chains passes on the final netlist | sign-off `gatesim`, `scripts/scan_shift_sim` on 36e4213 |
| port budgets, uncertainty, derates | as specified | constraints pass sign-off's early checks | `signoff --early` on the stitched placement, in CI (c745fa4) |
| crossings, structure | every crossing listed; no unread input | pass | whole sign-off run on 36e4213 |

## What is open

- Setup at SS. The routed design of 36e4213 misses by 141.9 ps on
  sign-off's extracted wires, at 2,345 endpoints, on the path from the
  flush controller's `full_q` into the assign stage's `count_q`. Commit
  c745fa4 places the design again around the flush registers without the
  region that had packed the rest of the core (`runs/flush_placement.rst`),
  and on the new netlist that reads -19.9 ps on global routes after repair
  (`runs/register_names.rst`). The old layout lost another 36 ps between
  global and detailed routes. The ECO stage's SLVT swaps take TNS on the
  old layout from -155.1 ns to -75.0 ns but the worst path only to
  -129.1 ps, because it is limited by wires and clock skew: on the worst
  paths the launching register is clocked up to 68 ps after the capturing
  one, so the tree is the next place to look. On the new clock tree, the
  step from placement estimates to global routes on the same database is
  about 55 ps of setup (`runs/estimates.rst`). The worst path there is
  the carry of an event counter in `u_regs`, a chain of 15 OR gates that
  synthesis built against the full 1,000 ps period, and each gate loses a
  few picoseconds to the routed wires. A synthesis target that leaves
  room for wires, skew, setup and OCV is the next change.
- Hold at FF (-2.9 ps at two endpoints) and slew (111 pins over 0.32 ns)
  on the old layout. The route stage now repairs slew to 80% of the limit
  on global routes, and the ECO stage swaps threshold voltages on the
  routed database: on the old layout that fixed hold (+0.9 ps) and left 67
  pins over the slew limit (`runs/eco.rst`).
- Clock slew at TT (63.9 ps against 60 ps at 22 registers of the old
  layout, two flops 65 um from their leaf buffer). Fixing it, like the last
  slew violations, needs new wires. The detailed router, started again on
  a saved database, routes every net anew, and with the kept nets fixed it
  stopped on a pin without access (DRT-1231), so the ECO stage makes only
  changes that keep every cell's drawing. Repairs that need new wires must
  run in the routing session itself or before detailed routing.
- Sign-off's comparison of the final netlist with the RTL failed on the old
  layout, because synthesis had renamed the registers of unpacked arrays.
  Commit 9b150a1 keeps the names, and the comparison passes on the new
  netlist's floorplan database. It has yet to pass on a routed layout.
- The first whole sign-off run read the routed layout of 36e4213 and
  ended in SIGNOFF FAIL: 23 checks passed, slack is open, and rtl,
  clocks, electrical and record (no `runs/signoff.csv` yet) failed.
  `runs/signoff.rst` keeps the detail, and every miss stands in
  `signoff/pending`. The project's own checks passed on that layout:
  target check (insertion delay 321.1 ps at SS, SLVT 20.7%), scan shift
  through all eight chains, the IR map (2.42% at 1.25 times the workload)
  and the four-state check on the RTL.
- The detailed route of the new netlist spent over an hour of its tenth
  pass (a pass over guide tiles, with 100 violations left) in one worker
  on one thread, where the old layout's passes of that kind took seconds.
  Its global route had 347 overflows, 189 of 213 reported boxes in the
  south-east, where the read data of four banks run east along the edge.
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
| timing ECO on extracted wires | `flow/scripts/eco.tcl` | `8_eco.odb` |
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
