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

======================== ============ ============
Synthesis                22e12c3      9b150a1
======================== ============ ============
flops                    9,768        9,757
cells                    57,469       57,491
area (um2)               10,009       10,025
rtl check                fail, 1,939 s pass, 328 s
======================== ============ ============

The flops and area come from the synthesis reports. The routed layout of
the new netlist has yet to pass the check in a whole run.
