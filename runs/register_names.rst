Register names after synthesis
==============================

The first whole sign-off run (routed design of 36e4213) failed its
comparison of the final netlist with the RTL, although the comparison with
the synthesised netlist and the gate-level bench passed::

    FAIL  rtl   2,549 of 8,702 registers' next states and 35 of 1,168 bank inputs differ
    only in the RTL: u_assign.count_q[6]        (5 bits, each of 16 words)
    only in the final netlist: u_assign.count_q[0][30]   (40 bits, words 0 and 1)

The check pairs registers by name first. Synthesis had read ``count_q``,
``hint_q``, ``wptr_q``, ``unread_q``, ``lane_record`` and the other unpacked
arrays as memories. Port sharing then merged the writes of eight
neighbouring words into one wide port, and the memory was widened to two
words of 40 bits before it was mapped to flops. The flops therefore carried
the index of the wide word, and 1,270 RTL and 1,207 netlist registers had no
partner. Every register that they feed then differed as well.

Fix
---

``flow/scripts/synth_names.tcl``, sourced by ORFS after elaboration
(``SYNTH_CANONICALIZE_TCL``), maps each array to flops one word per index
before any port sharing, as a reading of the RTL does. The synthesis stamp
now includes the script.

The netlist of 9b150a1 was checked on its floorplan database with
``signoff run --only rtl`` (a configuration copied from the project's, with
only the database path changed, not committed)::

    PASS  rtl   7 of 7 items passed, 328 s
        note: not a full proof: 2 of 31419 compare points rest on 20000 random cycles
        (u_assign.st_live_buckets[1], u_flush.warp_bucket[4])

======================== ============== ==============
Synthesis                22e12c3        9b150a1
======================== ============== ==============
flops                    9,768          9,757
cells                    57,469         57,491
area (um2)               10,009         10,025
rtl check                fail, 1,939 s  pass, 328 s
======================== ============== ==============

The flops and area come from the synthesis reports. The routed layout of
the new netlist has yet to pass the check in a whole run.

Layout of the new netlist
-------------------------

The flow of 3adfbbe took the new netlist through placement, the clock tree
and global routing (make, four threads, routing on twelve):

========================================= ============ ============
Figure                                    c745fa4      3adfbbe
========================================= ============ ============
setup WNS at SS after placement (ps)      +20.2        +16.2
setup WNS after the clock tree (ps)       -1.9         -1.0
clock insertion at SS, estimate (ps)      337.0        307.8
setup WNS on global routes (ps)           -73.1        -60.6
setup WNS after repair on them (ps)       -36.6        -19.9
hold WNS at FF after repair (ps)          +4.7         +5.0
global-route overflows                    84           347
========================================= ============ ============

The c745fa4 column comes from the old netlist: CI's clean build for
placement, a make run for the clock tree, and the scratch runs of
``flush_placement.rst`` for global routing, with 20 setup iterations
there against 60 here. The 347 overflows are all horizontal, and 189 of the 213 reported
boxes lie between x = 80 and 120 um and y = 0 and 40 um, where the read
data of banks 0, 1, 4 and 5 run east along the south edge.
