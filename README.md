# Savannah-SER

Savannah-SER is the ray-query sort and regroup unit of a GPU streaming
multiprocessor. Threads of the reorder instruction arrive eight to a beat,
are grouped by their 16-bit hit-shader key into 16 buckets held in eight
128x64 SRAM banks, and leave as rebuilt warps of up to 32 threads, eight to
a beat. It is one flat ASAP7 block at 1.0 GHz, with its registers behind a
32-bit AHB-Lite port on a 400 MHz fabric clock.

![layout](runs/layout.png)

**Status: not signed off.** The RTL, testbench, reference and protocol models are
complete, and the whole flow has run on the frozen RTL through placement,
scan stitching, the clock tree and global routing. The design misses setup
at SS by 48 ps after the clock tree and by 119 ps on global routes, where
the columns of banks block the west-east data flow; the insertion delay is
2.3 ps over its cap. No whole sign-off run has been made yet, so DRC, LVS,
extracted timing, power and the sign-off drop are not measured.

The RTL is frozen at commit 22e12c3. The figures below come from the runs
named in the last column, on the commit given there, and `runs/` keeps a
record of each. The picture is the placement of d1acaca. Figures that rest on the bank macros' typical-only timing
view or on the specification's 4 mW a bank are estimates.

## Targets against results

| Target | Specification | Result | Run |
|---|---|---|---|
| throughput under the workload | 8 threads a cycle each way (locked goal 7.9) | 7.997 in, 7.968 out | `signoff --only bench` on 22e12c3, run `test=workload` |
| completing beat to egress | at most 16 cycles | 11 | same, run `test=latency` |
| one-key stream | 8 threads a cycle | 8.0 with warps on beat boundaries, 6.43 otherwise (stated in the interface) | same, run `test=one_key` |
| coverage | 90% of lines and branches | 100% (781 lines, 243 branches) | `signoff --only coverage` on 22e12c3 |
| mutants | 85% of 30, 70% of 20 in control | 30 of 30, 20 of 20 (one more equivalent) | `signoff --only mutants` on 22e12c3 |
| cells | about 50,000 (limit 100,000) | 57,469 at synthesis, 70,380 after the clock tree | `runs/clock_tree.rst` |
| outline | 1.5:1 at 52% starting utilisation | 170.10 x 113.40 um core, 52.1% | `scripts/check_floorplan.tcl` on d1acaca |
| pins | ingress west, egress east, AHB, clocks and scan south, M4 to M6 | all 1,356 as specified | same |
| SLVT share | at most 35% of cells | 24.1% at synthesis; not counted after repair | synthesis report |
| core clock setup, SS, `func` | 1.0 GHz, 30 ps uncertainty, 5% OCV | -14.7 ps at placement (ideal clocks), -48.3 ps after the clock tree, -119.3 ps on global routes; **not met** | `runs/clock_tree.rst`, `runs/routing.rst` |
| fabric clock, SS, `func` | 400 MHz, 75 ps uncertainty | +635 ps at placement | `runs/clock_tree.rst` |
| scan shift, SS | 100 MHz | +285 ps at placement | same |
| hold, FF | 10 ps uncertainty | +4.9 ps on global routes | `runs/routing.rst` |
| core insertion delay | at most 350 ps at SS, every sink | 352.3 ps (a gated key register); **not met** | `runs/clock_tree.rst` |
| static IR drop | 2.4% at workload power (3% at 1.25 times) | estimate at placement 1.87% VDD, 1.95% VSS; sign-off figure not measured | `runs/placement_repair.rst` |
| signal layers | M1 to M7; M8 and M9 supply only | router held to M2 to M7 | `scripts/check_floorplan.tcl` |
| routing | no overflow, no DRC | 1,196 global-route overflows; detailed routing not finished | `runs/routing.rst` |
| port budgets, uncertainty, derates | as specified | constraints pass sign-off's early checks | `signoff --early` on the stitched d1acaca placement |
| crossings, structure | every crossing listed | crossings pass; structure passes once `htrans[0]` is allowed | `signoff --only crossings,structure` on the stitched placement |

## What is open

- Setup at SS: -119.3 ps on global routes after repair, 2,379 failing
  endpoints (`signoff/pending`). The count-update loop and the wide
  registers that the loop's `take` and the match stage's `beat_ready` load
  (`u_assign.lane_record`, `u_match.match_record`) lose about 70 ps to the
  tree's 81 ps of skew, and more to the detours around the banks.
- Routing: 1,196 global-route overflows, nearly all horizontal over the
  inner columns of banks. The banks stand 33.6 um tall across the west-east
  data flow, and over a bank only M6 runs east-west. A trial with the
  banks turned on their side left 11 overflows where the committed
  floorplan leaves 1,097 on the same probe (`runs/routing.rst`); its
  power grid for the turned bank pins is still to be written, so it is not
  in the flow yet.
- The clock tree's insertion delay is 352.3 ps against 350 ps. Four delay
  buffers ahead of the ungated registers balance them with the gated
  branches.
- No whole sign-off run yet: DRC, LVS, extracted timing, power, the
  sign-off drop, gate-level simulation and equivalence of the final netlist
  are not measured, and the project's own final checks (scan shift, target
  check, IR map) have not run on a routed design. `scripts/x_check_sim`
  passes on the frozen RTL.
- The static drop is an estimate from a placed database with every input
  toggling at 0.5 and the banks at their Liberty power.
- In `shift` mode OpenSTA leaves the registers behind clock gates untimed,
  because an ICG with SE at 1 passes no rising edge there (2,718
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

## Commands

| Command | What it does |
|---|---|
| `make test` | the CI run: sign-off's function checks (`lock`, `design`, `bench`, `coverage`, `mutants`), the reference model's tests, the flow through placement and scan stitching, `signoff run --early` on the stitched design and the floorplan check |
| `make signoff` | every stage to GDS and the hand-off views, then the full sign-off run and the project's own checks (`scripts/`) |
| `make views` | the hand-off views: GDS, LEF, Liberty, netlist, SPEF and SDC |
| `make model` | the Murphi protocol models (outside CI) |

The test command is `make test`.

This block is flat, so the flat timing across a hierarchy that the
specification asks of a partitioned design does not apply: sign-off times
the whole block at once.
