First clock tree of the 16-bucket design
========================================

The clock tree stage (``cts.tcl``) ran on the stitched placement of commit
fa29486 with four threads. Its setup repair was stopped after the tree had
been timed, because the failures were of a kind that repair cannot mend,
and the tree alone was then rebuilt by the same script up to its repair
step, so that the paths could be read.

The tree
--------

::

    chain 0: 1347 flops on 132 clock leaves
    ...
    9510 flops restitched in leaf order
    tree: clk insertion at SS 354.4 ps (worst sink u_match.m_hit_any[0]$_SDFF_PN0_/CLK), banks 314.1 ps, spread 92.2 ps
    tree slow: setup WNS -201.9 ps TNS -79651.5 ps, hold WNS -63.1 ps TNS -26728.1 ps
    tree fast: setup WNS 216.5 ps TNS 0.0 ps, hold WNS -52.0 ps TNS -35639.7 ps

The tree builder clocks each ICG ahead of the registers that it gates, by
the gate's own delay and its subtree. The ungated registers hang on a tree
of six BUFx16f levels behind four delay buffers (345 ps at SS); the ICGs
hang on a branch of four levels (158 ps). Every gate's enable therefore has
about 190 ps less than a register's data input, and the worst enables failed:

========================================== ==========
Gate enables (worst of each group)         Slack (ps)
========================================== ==========
``u_ingress.u_spare``, eight gates         -201.9
``u_ingress.u_head``, eight gates          -193.5
``u_bucket_table.g_key``, 16 gates         -169.8
``u_regs.u_count_gate``                    -64.2
``u_egress`` queue entries, 32 gates       -12.7
``u_egress.u_head``, eight gates           +69.7
``u_egress.u_gate_read``                   +522.9
========================================== ==========

The ingress enables come from the match stage's ``beat_ready``, which
waits on the eviction decision, 930 ps after the edge::

    345.7 ^ u_match.m_hit[0][5]$_DFFE_PP_/CLK
    447.4 ^ u_match.m_hit[0][5]$_DFFE_PP_/QN
    ...
   1278.6 ^ u_ingress.u_spare.gen_group[5].u_gate.u_icg/ENA
   1157.8 ^ u_ingress.u_spare.gen_group[5].u_gate.u_icg/CLK
  -51.1 1076.7   library setup time
       -201.9   slack (VIOLATED)

The key table's gate enables come from the same decision. The counters'
single gate drove 300 flops, and its enable carries ``rst_n``, which has
400 ps of input delay. The same skew also broke hold on short paths from
the early, gated registers into late ones and from the ports into the gated
registers: 1,816 hold failures on D pins, against 146 on SI pins after the
chains were restitched in leaf order (8,840 before, on an earlier trial
without the restitching).

Fix
---

Commit 22e12c3 keeps every late signal off the gate enables. The ingress is
a two-entry queue whose entries are written from the port alone and read
through a multiplexer, so ``beat_ready`` reaches only its read pointer and
count (the head-to-match paths had 176 ps of slack at placement for the
multiplexer). Key writes are registered before the key register's gate and
passed through to the table's outputs, so every reader sees the same keys
in the same cycles. Each counter has a gate of its own. The bench and the
four-state check pass on the new RTL.

Two variants of the tree on the old placement changed nothing that
mattered: ``-balance_levels`` gave the same tree, and clusters of 40 flops
within 100 um gave 354.1 ps of insertion and a worse hold (-98.5 ps).
