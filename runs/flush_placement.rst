Placement of the flush controller's registers
==============================================

The flow up to 363d4d7 held the flush controller's 221 registers in an
inclusive region of 40 um by 44 um in the corridor between the rows of
banks, beside the assign stage. That took the worst path, from
``u_flush.full_q`` into ``u_assign.count_q``, from -74.0 ps to -58.2 ps at
placement. The placer keeps every other cell out of a region, so the region
stood empty apart from the registers, and the rest of the core was placed at
a higher density than asked for::

    [INFO GPL-0015] Region area:                 19289.340 um^2
    [INFO GPL-0017] Fixed instances area:         5347.711 um^2
    [INFO GPL-0019] Utilization:                    67.241 %
    [WARNING GPL-0302] Target density 0.6500 is too low for the available free area.
    Automatically adjusting to uniform density 0.6800.

These runs were made on scratch copies of the scan database of 5f3be34's
floorplan (RTL 22e12c3), each with three threads while the routing of
``routing.rst`` used twelve. Each ended with a global-route probe on the
placement, at the flow's layer adjustments.

Smaller region
--------------

A region of 20 um by 16 um where the registers had gathered, at 25% of its
area in registers, made global placement diverge, as the 12 um by 10 um one
had (GPL-0305)::

    [ERROR GPL-0307] RePlAce divergence detected: Current overflow is low and increasing
    relative to minimum,and the HPWL has significantly worsened.

Incremental placement without the region
----------------------------------------

With the large region placed, the registers fixed and the region removed,
``global_placement -incremental`` moved only 75 other cells (7.5 um2) into
the 1,600 um2 that the region had kept free. The placement then read
-58.4 ps, the same as before, with 5 overflows on the probe.

Second placement around the fixed registers
-------------------------------------------

With the large region placed, every other cell was unplaced, the 221
registers were fixed where they had landed, the region was removed, and
global placement ran again from the start. 6,641 cells then stood in the
former region, and the setup repair after placement met its 20 ps margin:

================================== =============== ===============
Figure at placement                Region only     Second placement
================================== =============== ===============
setup WNS at SS (ps)               -57.3           +20.7
setup TNS at SS (ns)               -19.2           0
design area (um2)                  11,327          11,174
global-route wire length (um)      716,916         669,421
global-route overflows             11              45
10 um squares at 70% or more       4               0
================================== =============== ===============

The first column was read from the committed flow's placement of
a2e02c3 by the same probe. The second is the worst path of the run::

    Startpoint: u_flush.full_q[1]$_SDFF_PN0_
    Endpoint: u_assign.count_q[0][6]$_SDFFCE_PN0P_

The flow now places twice in this way (``flow/scripts/place.tcl``). The
overflows rose from 11 to 45, on M6 over the banks (24), M2 (13) and M4
(8), and are left to the detailed router.

The committed script, run the same way on 3 threads, gave the same design
area, passed the floorplan check and ``signoff run --early``, and was taken
on through scan stitching and the clock tree (``cts.tcl``)::

    repaired: clk insertion at SS 337.0 ps (worst sink u_bucket_table.g_key[4].key_q[7]$_DFF_P_/CLK), banks 291.1 ps, spread 97.2 ps
    repaired slow: setup WNS -1.9 ps TNS -6.5 ps, hold WNS 22.6 ps TNS 0.0 ps
    repaired fast: setup WNS 247.5 ps TNS 0.0 ps, hold WNS 3.6 ps TNS 0.0 ps

The global route and repair of ``route.tcl``, up to detailed routing, on
the same scratch copy::

    global route slow: setup WNS -73.1 ps TNS -66406.3 ps, hold WNS 21.8 ps TNS 0.0 ps
    repaired slow: setup WNS -36.6 ps TNS -15104.7 ps, hold WNS 24.8 ps TNS 0.0 ps
    repaired fast: setup WNS 237.6 ps TNS 0.0 ps, hold WNS 4.7 ps TNS 0.0 ps

Global route left 84 overflows. The region-only placement, in the routing
run of ``routing.rst``, had read -64.5 ps after the clock tree, and -129.2
ps, then -106.2 ps after repair, on its global routes (72 overflows).
Detailed routing of the new placement has not been run.

CI's clean build of c745fa4, on the flow's four threads, gave the same
design area (11,174 um2), and its setup repair after placement ended at
+20.2 ps; the floorplan check and ``signoff run --early`` passed there.
