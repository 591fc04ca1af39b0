Own checks on bad inputs
========================

Each of the project's own checks was run once on an input that must fail
it, from ``tests/cases``. ``make check-cases`` repeats them.

``scripts/x_check_sim`` on the RTL with ``out_last``'s reset taken out
(``x_check_out_last_without_reset.sed``)::

    X-CHECK: core control output unknown at 18000 ps: in_ready=1 out_valid=0 out_last=x
    X-CHECK FAIL: see /work/main/build/x_check/x_check.log

``scripts/scan_shift_sim`` on the clock-tree netlist of 5f3be34 with one
scan input tied low (``scan_shift_cut_chain.sed``)::

    SCAN SHIFT FAIL: chain 7 breaks at net 1'b0

The same netlist unchanged passes, in 9 minutes::

    chain 7 on hclk: 77 flops, parity 1, 1373 bits checked, 0 wrong
    SCAN SHIFT PASS: 8 chains

``scripts/ir_map.py`` on two hand-written voltage files
(``ir_map_over_limit``) with a 20 mV drop on VDD::

    VDD: worst 25.00 mV (3.57% of 0.7 V) at (20.0, 10.0) um, mean 15.62 mV over 2 pins
    IR MAP FAIL: worst 3.57% against 3.0%

``scripts/check_targets.tcl`` with no final database fails on the missing
file before it measures anything. None of its measurements has been seen
to fail.

Its first run on a routed design (36e4213) read 231.7 ps of insertion
delay, although the finish stage's own report showed 298 ps at one flush
register. The script extracted the wiring but never read it back, so the
timer saw no wire at all. It now writes the SPEF and reads it, and on the
same layout reads::

    PASS SLVT 14058 of 67884 cells, 20.7% (at most 35%)
    PASS clk insertion at SS 321.1 ps at u_regs.counter[74]$_SDFFE_PP0N_/CLK, banks 280.8 ps, over 9707 sinks (at most 350 ps, 0 without arrival)
    CHECK TARGETS PASS

``scripts/scan_shift_sim`` passes on that layout's final netlist
(``SCAN SHIFT PASS: 8 chains``), and ``scripts/x_check_sim`` on the RTL
(``X-CHECK PASS: 2000 cycles after reset, no control output unknown``).

``scripts/check_floorplan.tcl`` fails on the turned placement of 66b5235
(``routing.rst``).
