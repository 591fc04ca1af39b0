Clock tree of the RTL without late gate enables
===============================================

``make cts`` ran on the stitched placement of commit d1acaca (RTL of
22e12c3), with four threads. The placement reached -14.7 ps at SS with
ideal clocks, all of it in the count-update loop (TNS -0.67 ns).

Tree
----

::

    9768 flops restitched in leaf order
    tree: clk insertion at SS 352.3 ps (worst sink u_bucket_table.g_key[11].key_q[9]$_DFF_P_/CLK), banks 303.7 ps, spread 80.8 ps
    tree slow: setup WNS -88.0 ps TNS -68311.7 ps, hold WNS -86.2 ps TNS -38742.4 ps
    tree fast: setup WNS 253.0 ps TNS 0.0 ps, hold WNS -62.8 ps TNS -43221.2 ps
    repaired: clk insertion at SS 352.3 ps (worst sink u_bucket_table.g_key[11].key_q[9]$_DFF_P_/CLK), banks 303.7 ps, spread 80.9 ps
    repaired slow: setup WNS -48.3 ps TNS -24014.7 ps, hold WNS 23.3 ps TNS 0.0 ps
    repaired fast: setup WNS 234.4 ps TNS 0.0 ps, hold WNS 4.1 ps TNS 0.0 ps

The gate enables that failed by up to 202 ps on the first tree
(``clock_tree_gates.rst``) are gone from the top of the list. What is left
is skew. The registers spread over 81 ps, and the tree puts four delay
buffers (about 90 ps) ahead of the ungated registers to match the gated
branches, which sets the insertion delay. The worst setup endpoints after the
tree, read from the same tree rebuilt without repair:

=========================================== ======= =====================================
Endpoints                                   Failing Note
=========================================== ======= =====================================
``u_assign.lane_record``                    512     loaded by the loop's ``take``
``u_match.match_record``                    401     loaded by ``beat_ready``
``u_bucket_table`` key write registers      165
``u_match.m_hit``                           128
``u_assign.lane_onehot``                    127
``u_assign`` ``unread_q``, ``wptr_q``,      256     worst -88.0 ps, the loop
``count_q``
egress queue entry gates                    12      worst -93.4 ps, from ``out_ready``
=========================================== ======= =====================================

The loop registers lost about 70 ps to skew between the leaves that launch
and capture them. The egress queue entry gates take ``out_ready`` through
424 ps of logic, 110 ps of it in one INVx1, against 331 ps left after the
gate's early clock; the repair sized that path.

Repair
------

Setup repair stops after 20 moves on the worst path and hold repair after
3,000 moves (5 ps over the 10 ps uncertainty). It took setup from -88.0 to
-48.3 ps and fixed every hold endpoint, with 3,961 hold buffers and 1,219
cells swapped to a faster threshold voltage. The design then held 70,380
cells and 11,963 um2.

============================ ============ ============
Item                         Tree         Repaired
============================ ============ ============
setup WNS at SS (ps)         -88.0        -48.3
setup TNS at SS (ns)         -68.3        -24.0
hold WNS at SS (ps)          -86.2        +23.3
hold WNS at FF (ps)          -62.8        +4.1
insertion delay at SS (ps)   352.3        352.3
============================ ============ ============

Not met
-------

The insertion delay misses the 350 ps cap by 2.3 ps, at a gated key
register, and setup misses by 48 ps. Both go to the routed design as they
are, and into ``signoff/pending`` with the routed figures.
