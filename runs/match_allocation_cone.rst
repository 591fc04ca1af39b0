Allocation cone of the match stage
==================================

The netlist of f3aa914 placed at -24.4 ps where the old RTL placed at
+16.1 ps with the same scripts (``layout_f3aa914.rst``). The worst paths of
both start in the match stage's allocation cone, which every cycle runs
from the hit matrix through the usable-entry count and the bucket selection
back into the hit matrix, the beat-ready enable and the assign stage's
input registers. We tried three rewrites of that cone in scratch copies of
the tree, with the bench built by Verilator with assertions on, and
judged them at synthesis and at placement. The first two grew the netlist
past the starting utilisation that ``check-floorplan`` holds; the third
fits and is now the RTL.

Cause
-----

Three steps of the cone did work that registered state already had:

- ``beat_hits``, the buckets that the beat in M refers to, was the OR of
  the eight rows of the hit matrix, three levels at the start of the cone.
- A new key's bucket was selected as a 5-bit number from the list's
  one-hot entries, and the hit matrix then decoded it back into one-hot
  form, a 5-bit compare at the end of the cone.
- The head beat's next hit rows decoded the bucket of the matching new
  key the same way.

Rewrites
--------

Variant A keeps ``beat_hits`` in a register of its own (loaded with the
head beat's hits, and ORed with the key writes while the beat waits, with
an assertion that it equals the OR of the hit matrix), selects each new
key's bucket one-hot from the list's entries and the victim, and builds
the head beat's next rows and ``beat_hits`` from those one-hot buckets.
The binary selection stays for ``match_bucket``. Variant B is A with the
binary selection removed, ``match_bucket`` encoded from the one-hot
bucket. Variant C is B with the list's trim applied to the one-hot
selection: entry ``e`` of the list can only hold bucket ``e`` or a higher
one, as the key-write logic already assumed, so the lower buckets' terms
are left out. All three pass the twelve bench runs with assertions on
(among them that ``beat_hits`` equals the OR of the hit matrix and that a
resolved lane's one-hot bucket has exactly one bit), and A and C pass
sign-off's function checks (bench 16 of 16, coverage, mutants).

Figures
-------

Worst setup slack at SS straight after synthesis, without wires, and after
the placement stage's repair:

============ ========== ============ ================= =============
Netlist      Cells      Area (um2)   Synthesis slack   Placement
============ ========== ============ ================= =============
22e12c3      57,491                  +157.9 ps         +16.1 ps
f3aa914      57,938     10,035.6     +123.2 ps         -24.4 ps
variant A    59,046     10,195.8     +166.2 ps         +14.7 ps
variant B    58,705     10,148.2     +136.7 ps         not run
variant C    57,917     10,074.8     +153.6 ps         +21.2 ps
============ ========== ============ ================= =============

Variant A's placement met setup with no negative slack; its worst path runs
from ``u_flush.full_q[15]`` into ``u_assign.unread_q[7][4]``, the assign
stage's own loop. But the floorplan of A reads 53.1% against the 52%
within 0.5 that ``check-floorplan`` holds on the frozen outline::

    die 172.260 x 115.560 um, core 170.100 x 113.400 um, utilisation 53.1%
    CHECK FLOORPLAN FAIL: 1 targets missed

B saves a third of A's growth and gives back most of its slack. The
one-hot forms cost area because each of the eight lanes gets a 16-bit
AND-OR tree where the binary form had a 5-bit one, and the trim takes back
most of it. C reads 52.47% at the floorplan (10,120.4 um2 of cells and
banks on the frozen core), and ``check-floorplan`` passes. At synthesis
its worst paths are the assign stage's loop (``u_assign.waiting`` into the
write pointers and counts, +153.6 ps), and no match-stage path is among
the 40 worst. After the placement stage's repair it met setup with no
negative slack, the worst path from ``u_match.m_valid`` into the key
table's write register::

    worst slack max 21.2
    tns max 0.0

C is the RTL from commit f341160 on. Its layout then ran with the flow's
scripts unchanged through the tree stage and global route, and on to
sign-off (``layout_f341160.rst``):

=============================== ================== ==================
Figure                          f3aa914            f341160 (C)
=============================== ================== ==================
placement                       -24.4 ps, -0.70 ns +21.2 ps, 0
tree stage, after repair        -45.1 ps, -14.0 ns +4.3 ps, 0
``clk`` insertion at SS (tree)  353.2 ps           326.2 ps
global route, after repair      -57.1 ps, -49.7 ns -9.4 ps, -0.41 ns
hold after global route repair  -3.2 ps at FF      +5.1 ps at FF
overflow                        0                  0
=============================== ================== ==================

At global route C is also ahead of the old RTL of 22e12c3 (-18.6 ps,
-0.79 ns on flow eeaafce).
