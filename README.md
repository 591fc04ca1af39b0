# Savannah-SER

Savannah-SER is the ray-query sort and regroup unit of a GPU streaming
multiprocessor. Threads of the reorder instruction arrive eight to a beat,
are grouped by their 16-bit hit-shader key into 16 buckets held in eight
128x64 SRAM banks, and leave as rebuilt warps of up to 32 threads, eight to
a beat. It is one flat ASAP7 block at 1.0 GHz, with its registers behind a
32-bit AHB-Lite port on a 400 MHz fabric clock.

![layout](runs/layout.png)

**Status: not signed off.** The RTL is frozen at commit 22e12c3. The best
whole `make signoff` run so far, on flow 9bec7d5, ended **SIGNOFF OPEN**
with 27 checks passed and only slack open: setup at SS misses by 3.8 ps
at 4 of 20,228 endpoints, and hold passes at every corner in both modes
(`runs/signoff.rst`). The project's own checks passed on that layout.
Flow 211d9f5 moves the work that the first ECO round did on the clock
tree into the clock tree stage, and buffers the scan inputs when the
chains are stitched. On its own global route, setup after repair is
-18.6 ps and -0.79 ns in all, against -26.6 ps and -2.3 ns on 9bec7d5,
with no overflow. Its first ECO round's route now reroutes the scan nets
near the changes, which cost the second round 40 ps of starting slack
(`runs/closure.rst`); its later rounds and sign-off run are not finished.

The figures below come from the runs named in the last column, on the
commit given there, and `runs/` keeps a record of each (`runs/history.rst`
for the earlier runs). The picture is the routed layout of 9bec7d5: banks
in orange, logic cells in blue, supply straps on M5 to M7 in red and on M8
and M9 in outline, and the pins on M4 to M6 in green along the edges.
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
| die area (goal in the locked limits) | at most 19,907 um2 | 19,906.4 um2 (172.26 x 115.56 um) | sign-off figure `die_area_um2` on 9bec7d5 |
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
  20,228 endpoints, from `u_match.m_hit[2][2]` into `u_match.m_hit[7][3]`,
  which lost 16.4 ps to the clock because the two registers sat on
  different branches of the tree. Flow 211d9f5 moves such registers at the
  clock tree stage (flow 211d9f5, `runs/closure.rst`); its whole run has not finished.
- The second round's route on 9bec7d5 leaves four router markers that
  sign-off's DRC (on 44 of 216 windows), LVS and routing checks pass all
  the same: three M4 end-of-line keep-outs at the B1 and B2 pins of one
  OA222 cell, `_097602_`, and an M6 short between `u_bank_0.rd_data[12]`
  and leaf 121 of `clk_regs` over `u_bank_5.u_ram`, 3 um from the split
  buffer `clkbuf_eco2_0`. Split buffers now keep 3 um off the banks; the
  marker count of the new flow's route is not known yet.
- Three ECO rounds still stand after routing. The clock tree stage now
  delays the early port registers and the stitching stage buffers the
  scan inputs, which the first round did before; useful skew, slew,
  splitting slow leaves and hold on rerouted nets remain in the rounds.
- The hand-off views, the IR map by rail and the integration notes are
  not yet made from a signed-off layout.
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
