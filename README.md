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
north edges of the core. Flow commit 36e4213, which holds the flush
controller's registers in a region beside the assign stage, was taken to a
routed database and GDS: detailed routing ended with no violation after 17
passes (3 h 47 min on twelve threads), and the first whole sign-off run
read that layout (SIGNOFF FAIL, 23 checks passed). Setup at SS misses by
141.9 ps on extracted wires, hold at FF by 2.9 ps at two endpoints, and
111 pins break the slew limit at SS.
Commit c745fa4 places the design a second time around the flush
registers, without the region that had packed the rest of the core. That
placement meets the 20 ps repair margin, and reads -1.9 ps after the clock
tree and -36.6 ps on global routes after repair, against -64.5 ps and
-106.2 ps for 36e4213. It has not been routed yet.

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
| cells | about 50,000 (limit 100,000) | 57,469 at synthesis, 67,884 in the routed design without fill and taps | `scripts/check_targets.tcl` on 36e4213 |
| outline | 1.5:1 at 52% starting utilisation | 170.10 x 113.40 um core, 52.1% | `scripts/check_floorplan.tcl` in CI (c745fa4) |
| pins | ingress west, egress east, AHB, clocks and scan south, M4 to M6 | all 1,356 as specified | same, and `scripts/check_targets.tcl` on the routed design |
| SLVT share | at most 35% of cells | 20.7% in the routed design | `scripts/check_targets.tcl` on 36e4213 |
| core clock setup, SS, `func` | 1.0 GHz, 30 ps uncertainty, 5% OCV | routed: -141.9 ps, 2,345 endpoints (36e4213); second placement: +20.2 ps at placement (CI, c745fa4), -1.9 ps after the clock tree and -36.6 ps on global routes after repair (scratch, c745fa4); **not met** | `runs/signoff.rst`, `runs/flush_placement.rst` |
| fabric clock, SS, `func` | 400 MHz, 75 ps uncertainty | routed: +714.3 ps (36e4213) | sign-off `slack`, `timing/func/SS/setup.rpt` |
| hold, FF | 10 ps uncertainty | routed: -2.9 ps at two endpoints (36e4213); **not met** | `runs/signoff.rst` |
| core insertion delay | at most 350 ps at SS, every sink | 321.1 ps on extracted wires, banks 280.8 ps (36e4213) | `scripts/check_targets.tcl` |
| static IR drop | 2.4% at workload power (3% at 1.25 times) | 2.42% VDD and 2.32% VSS at 1.25 times the workload (estimate: banks at 4 mW) | sign-off `ir` and `scripts/ir_map.py` on 36e4213 |
| slew, capacitance, fanout | the kit's limits | slew over 0.32 ns at 111 pins at SS (worst 0.386 ns), clock slew 63.9 ps against 60 ps at 22 pins at TT; **not met** | `runs/signoff.rst` |
| power under the workload | (feeds the drop) | 116.08 mW, estimate with the banks at 4 mW | sign-off `power` on 36e4213 |
| signal layers | M1 to M7; M8 and M9 supply only | no signal above M7 | `scripts/check_targets.tcl` and sign-off `routing` on 36e4213 |
| routing, DRC, LVS | no overflow, no DRC, clean LVS | router clean after 17 passes; sign-off's DRC and LVS pass | `runs/routing.rst`, `runs/signoff.rst` |
| equivalence | final netlist equal to the RTL | final equal to synthesised netlist; the RTL comparison fails on 2,549 registers, most likely by their names; **open** | `runs/signoff.rst` |
| gate-level simulation | the bench on both netlists | passes on the synthesised and final netlists; scan shift through all eight chains passes on the final netlist | sign-off `gatesim`, `scripts/scan_shift_sim` on 36e4213 |
| port budgets, uncertainty, derates | as specified | constraints pass sign-off's early checks | `signoff --early` on the stitched placement, in CI (c745fa4) |
| crossings, structure | every crossing listed; no unread input | pass | whole sign-off run on 36e4213 |

## What is open

- Setup at SS. The routed design of 36e4213 misses by 141.9 ps on
  sign-off's extracted wires, at 2,345 endpoints, on the path from the
  flush controller's `full_q` into the assign stage's `count_q`. The flush
  region of that flow stood empty apart from the controller's registers,
  because the placer keeps other cells out of a region, and packed the
  rest of the core to 68%. Commit c745fa4 fixes the registers where the
  region put them and places the whole design again without it
  (`runs/flush_placement.rst`). On scratch runs of that script, setup reads
  -1.9 ps after the clock tree and -36.6 ps on global routes after repair,
  and CI's clean build meets the 20 ps margin at placement (+20.2 ps). The
  new placement has not been routed. The clock tree spreads its sinks over
  87 to 97 ps, and on the worst paths the launching register is clocked up
  to 68 ps after the capturing one, so the tree is the next place to look.
- Hold at FF misses by 2.9 ps at two endpoints of the routed design, and
  111 pins break the 0.32 ns slew limit at SS (worst 0.386 ns). The route
  stage repairs both on global routes only. The ECO stage now repairs slew
  too, but a first trial on this layout saw only 9 of the 111 pins and was
  stopped in its detailed route, so it has not yet produced a database.
- Sign-off's comparison of the final netlist with the RTL fails on 2,549
  of 8,702 registers. Synthesis names the bits of unpacked arrays by their
  place in the flattened array (`u_assign.count_q[0][30]`), so 1,270
  registers of the RTL find no partner by name, and the registers that
  they feed then differ. The comparison of the final netlist with the
  synthesised one and the bench on both netlists pass. The next synthesis
  must keep the registers' names before the check is run again.
- The first whole sign-off run read the routed layout of 36e4213 and
  ended in SIGNOFF FAIL: 23 checks passed, slack is open, and rtl,
  clocks (clock slew 63.9 ps at TT against 60 ps at 22 pins), electrical,
  record (no `runs/signoff.csv` yet) and routing (a stale pending row,
  since removed) failed. `runs/signoff.rst` keeps the detail, and every
  miss now stands in `signoff/pending`. The project's own checks passed on
  that layout: target check (insertion delay 321.1 ps at SS, SLVT 20.7%),
  scan shift through all eight chains, the IR map (2.42% at 1.25 times the
  workload) and the four-state check on the RTL. Until this run, the target check
  read the insertion delay without the extracted wires (231.7 ps on the
  same layout), which is now fixed (`runs/own_checks.rst`).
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
