Routing of the new netlist
==========================

The netlist that keeps its register names (9b150a1) was placed and given
its clock tree by the flow of 3adfbbe. This record covers its routing.

First route (3adfbbe)
---------------------

Global routing with two rounds of rerouting left 347 overflows, all
horizontal (231 on M4, 112 on M6). Of the 213 boxes in the congestion
report, 189 lie between x = 80 and 120 um and y = 0 and 40 um, over the
third pair of banks, and they name the read data of banks 0, 1, 4 and 5::

    violation type: Horizontal congestion
        srcs: net:_005742_ net:u_bank_0.rd_data\[27\] net:u_bank_0.rd_data\[41\] net:u_bank_4.rd_data\[32\] ...
        comment: capacity:8 usage:9 overflow:1
        bbox = (116.8500, 24.5100) - (117.4200, 25.0800) on Layer -

The egress read registers that take those nets were placed in the
south-east corner, for example::

    bank 0 rd_data12 -> u_egress.read_data\[12\]$_DFF_P_ SDFHx1_ASAP7_75t_L (148.0, 8.1)
    bank 4 rd_data12 -> u_egress.read_data\[268\]$_DFF_P_ SDFHx1_ASAP7_75t_L (142.3, 4.0)

So the read data of the four southern banks run east along the south
edge, and over the banks of the third pair only M6 runs east-west. The
detailed router took the first nine passes from 38,984 to 100 violations
in 2 h 26 min on twelve threads. Its tenth pass, the first over guide
tiles, then spent over two hours in one worker on one thread
(``FlexDRWorker::initMazeCost_fixedObj``), and the run was lost when the
session ended.

Global-route probes
-------------------

The router is deterministic, so the same inputs would stall again. These
probes ran global routing alone on the clock-tree database of 3adfbbe, on
three threads, with the route stage's layers and reserves:

============================ =========== ============ ============ =========
Rounds of rerouting          overflows   setup WNS    setup TNS    time
============================ =========== ============ ============ =========
2, without pin access        85          -65.2 ps     -33.4 ns     20 s
20, without pin access       0           -271.1 ps    -166.2 ns    277 s
5, after pin access          0           -102.4 ps    -12.4 ns     499 s
10, after pin access         0           -94.2 ps     -21.4 ns     487 s
2, after pin access (route)  347         -60.6 ps     -11.6 ns     23 s
============================ =========== ============ ============ =========

The last row is the route stage of 3adfbbe. Pin access changes the
result, so only the probes with it compare. Five rounds clear every
overflow, at 42 ps of worst slack on the detours and about the same
total, and twenty rounds without pin access sent so many nets round the
banks that the total grew fivefold. The route stage now runs five rounds
(e383884).

Second route (e383884)
----------------------

Same clock-tree database, make on twelve threads::

    global route slow: setup WNS -102.4 ps TNS -12439.3 ps, hold WNS 13.7 ps TNS 0.0 ps
    global route fast: setup WNS 184.0 ps TNS 0.0 ps, hold WNS -5.6 ps TNS -13.9 ps
    repaired slow: setup WNS -26.6 ps TNS -2288.6 ps, hold WNS 24.4 ps TNS 0.0 ps
    repaired fast: setup WNS 231.3 ps TNS 0.0 ps, hold WNS 5.0 ps TNS 0.0 ps

Repair on the global routes took setup from -102.4 ps to -26.6 ps, against
-19.9 ps from the 347-overflow routes of the first attempt, and global
routing after each repair reported no overflow. Detailed routing then took
2 h 13 min and ended clean after ten passes, with no antenna violation::

    [INFO DRT-0199]   Number of violations = 0.
    [INFO DRT-0267] cpu time = 24:24:56, elapsed time = 02:13:06, memory = 14099.48 (MB), peak = 16398.85 (MB)
    [INFO ANT-0002] Found 0 net violations.

===== ============================== ==============================
Pass  3adfbbe (347 overflows)        e383884 (no overflow)
===== ============================== ==============================
0     38,984                         39,422
1     9,475                          9,810
2     8,798                          8,897
3     724                            572
4     196                            33
5-8   135 to 100, optimization       8 to 1, guide tiles
9     guide tiles, stopped after     0, stubborn tiles
      over two hours in one worker
===== ============================== ==============================

The first three passes cost the same on both, so their markers come from
the density of the cells and pins, not from the overflows. The overflows
left about a hundred markers that the later passes could not clear, and
without them the router reached the guide-tile passes with 33 and
finished in minutes.

Placement of the read registers
-------------------------------

The plan puts the read registers beside the banks. A scratch variant of
``place.tcl`` holds each bank's 64 read registers in an array just beyond
the bank's inner end during global placement, so that the read data leave
each channel as register outputs.

========================================= ============ =====================
Figure                                    committed    read registers held
========================================= ============ =====================
setup WNS at SS after placement (ps)      +16.2        +20.2
cell area after placement (um2)           11,183       11,222
clock insertion at SS (ps)                307.8        319.5
insertion spread (ps)                     94.2         66.6
setup WNS after the clock tree (ps)       -1.0         +0.5
hold WNS at FF after the clock tree (ps)  +4.0         +3.6
global-route overflows, two rounds        347          70
setup WNS on those routes (ps)            -60.6        -55.4
setup TNS on those routes (ns)            -11.6        -35.4
========================================= ============ =====================

The variant ran the committed stitch and clock tree scripts and the
global-route probe above (two rounds, after pin access), on three threads.
It leaves a fifth of the overflows, which lie on M6 and M4 as before, and
a little better worst slack, but three times the total. A second probe
counted the 1,648 failing endpoints by register. None is in the egress:
they lie in the match and assign stages (``u_assign.lane_record`` 488,
``u_bucket_table.g_key`` 189, ``u_match.match_record`` 137,
``u_assign.lane_onehot`` 127, ``u_match.m_hit`` 123, then the key, slot and
count registers). So the read data did leave the south-east corner, but
the rest of the placement moved with them, and why the ingress side lost
slack has not been read yet. The variant is not committed.
