Closure at the clock tree stage
===============================

The whole sign-off run of 9bec7d5 left setup at SS open by 3.8 ps, on a
path from ``u_match.m_hit[2][2]`` into ``u_match.m_hit[7][3]``. Read with
sign-off's own parasitics, the path lost 16.4 ps to the clock: it was
launched 41.8 ps after its capture, and path pessimism removal gave back
25.4 ps of that, because the two registers part below ``clkbuf_2_3_0``.
The launch ran through ``clkbuf_4_14__f`` and leaf 109, the capture
through ``clkbuf_4_12__f`` and leaf 111. Of the 128 hit registers, 118 sat
below ``clkbuf_4_12__f`` already, and the tree builder had put the other
ten on leaves of neighbouring branches because it clusters sinks by place
alone. The hit vector feeds itself, so each of those ten pays the 5%
derate on both branches.

These runs move that work, and the rest that the first ECO round did on
the tree, into the clock tree stage, ahead of routing:

- registers of a bus that feeds itself are moved onto the branch that
  holds most of the bus (``cts.tcl``, loop buses on one branch);
- port registers left more than 35 ps early by the counters' clock gates
  get two delay buffers on their leaf, measured against the mean arrival
  of all registers as sign-off measures it (``port_registers.tcl``);
- the scan inputs get their port buffers when the chains are stitched
  (``stitch.tcl``), so the ECO adds none and now stops if one is missing.

Database figures come from the flow's own reports: placement estimates at
the tree stage, global-route estimates in the route stage.

First trial: every straggler moved
----------------------------------

All 18 stragglers that the rule found were moved, with no timing test.
Among them were the ten hit registers, four ``hint_q`` registers and two
``wptr_q`` registers of the assign stage. The port register step delayed
the same twelve counter leaves that the first ECO round of 9bec7d5 had
delayed, and left the worst port register 27.4 ps from the mean at SS.

The tree stage itself looked better, but global route did not::

   repaired slow: setup WNS 1.9 ps TNS 0.0 ps, hold WNS 19.2 ps TNS 0.0 ps
   global route slow: setup WNS -107.2 ps TNS -16210.3 ps, hold WNS 9.0 ps TNS 0.0 ps
   Total          2842655       1041528           36.64%             3 /  0 / 110
   repaired slow: setup WNS -33.4 ps TNS -7889.1 ps, hold WNS 19.5 ps TNS 0.0 ps

============================== =============== ===============
Figure                         9bec7d5         first trial
============================== =============== ===============
tree stage setup WNS, SS       -1.0 ps         +1.9 ps
global route setup WNS / TNS   -102.4 / -12.4  -107.2 / -16.2
global route overflow          0               110 (109 on M6)
after repair at global route   -26.6 / -2.3    -33.4 / -7.9
============================== =============== ===============

A global route of each tree stage database in a session of its own, with
the failing endpoints grouped by bus, showed where the loss came from:
``u_assign.wptr_q`` into ``u_assign.lane_record`` failed at 391 endpoints
for -4.27 ns (129 endpoints and -0.83 ns before), and into
``u_assign.count_q`` for -1.50 ns (-0.44 ns before). Two ``wptr_q``
registers had been moved, and the second trial's timing test shows one of
them, ``wptr_q[14][0]``, losing 10.5 ps of its own worst slack by the
move. The run was stopped in detailed routing.

Second trial: a move stands only where it gains
-----------------------------------------------

Each move is now timed at SS on placement estimates, and it stands only
where the register's worst setup slack, into and out of it, gains a
picosecond or more. Twelve of the 18 stood; ``wptr_q[14][0]`` (-12.9 to
-23.4 ps), ``count_q[5][3]`` (11.4 to 1.3 ps) and two hit registers that
would have lost slack went back to their leaves. Each test re-estimates
the parasitics of the whole design, which added about 18 minutes to the
tree stage.

Global route now leaves no overflow, and the repair at global route ends
8 ps and 1.5 ns better than on 9bec7d5::

   global route slow: setup WNS -49.7 ps TNS -17170.1 ps, hold WNS 10.9 ps TNS 0.0 ps
   Total          2842655       1027504           36.15%             0 /  0 /  0
   repaired slow: setup WNS -18.6 ps TNS -793.2 ps, hold WNS 22.2 ps TNS 0.0 ps
   repaired fast: setup WNS 238.8 ps TNS 0.0 ps, hold WNS 1.0 ps TNS 0.0 ps

============================== =============== =============== ===============
Figure                         9bec7d5         first trial     second trial
============================== =============== =============== ===============
tree stage setup WNS, SS       -1.0 ps         +1.9 ps         +1.9 ps
global route setup WNS / TNS   -102.4 / -12.4  -107.2 / -16.2  -49.7 / -17.2
global route overflow          0               110 (109 on M6) 0
after repair at global route   -26.6 / -2.3    -33.4 / -7.9    -18.6 / -0.79
============================== =============== =============== ===============

WNS in ps and TNS in ns, setup at SS.

Routing and the first ECO round
-------------------------------

Detailed routing of the second trial ended with no violation after its
eighth pass (38,958 at the first, as on 9bec7d5). On the routed and
extracted wires the first ECO round starts 7 ps and 4.9 ns better than on
9bec7d5, and ends its threshold-voltage swaps 6 ps better::

   start slow: setup WNS -44.8 ps TNS -14171.1 ps, hold WNS 17.9 ps TNS 0.0 ps
   after the swaps slow: setup WNS -17.6 ps TNS -268.6 ps, hold WNS 15.3 ps TNS 0.0 ps

It no longer delays any port register leaf (the clock tree stage did, and
the worst port register reads 41.9 ps from the mean on the routed wires,
against the bound of 50 ps), and it needs four useful-skew buffers instead
of eight. Its setup repair first stopped on a dont-touch that round 1 had
set on the registers::

   [WARNING ODB-1211] InsertBufferBeforeLoads: Load pin 'u_flush.warp_count\[1\]$_DFFE_PP_/SI' is dont_touch. Cannot insert a buffer.
   [ERROR RSZ-3006] Failed to insert buffer before loads for net _000152_

Round 2 of 9bec7d5 had met the same stop and kept the registers' size by
dont-use on the sequential cells instead; both rounds now do that. The
round then placed 102 new or changed cells, against 182 on 9bec7d5::

   placed slow: setup WNS 1.3 ps TNS 0.0 ps, hold WNS 18.7 ps TNS 0.0 ps
   placed fast: setup WNS 228.4 ps TNS 0.0 ps, hold WNS 5.0 ps TNS 0.0 ps

The trials also showed the new checks at work. On the routed database of
9bec7d5, whose scan input 6 had no port buffer before the first round,
round 1 now stops::

   Error: eco.tcl, 427 inputs without a port buffer: {scan_in[6]}

On that database's second round, the split buffer of leaf 121 went to
(122.0, 16.9) um, clear of ``u_bank_5``, where it had stood at (115.4,
15.0) um, 3 um from the bank, with the M6 short beside it.

The first round's route and pins without access
-----------------------------------------------

The route of round 1 on e97bbf2 stopped two minutes into its first pass::

   [ERROR DRT-1231] Pin u_match.match_record\[169\]$_DFFE_PP_/SE does not have access point

The stage had met the same stop on 9bec7d5 at another scan enable pin, and
had routed that one net from scratch by name. ``pin_access`` in a session
of its own finds an access point on this pin, so the stop comes when the
router rips up the held scan enable net beside the new wiring. Routing the
named pin's net again and running the route once more, three times over,
moved the stop to two other scan pins, 1.4 and 8.4 um from a changed cell::

   ECO: net24307 routed again for u_match.match_record\[169\]$_DFFE_PP_/SE, without access in attempt 1
   ECO: net24459 routed again for u_egress.gen_entry\[2\].u_entry.q\[180\]$_DFF_P_/SE, without access in attempt 2
   ECO: _001394_ routed again for u_match.m_hit\[6\]\[0\]$_DFFE_PP_/SI, without access in attempt 3

That run was stopped in its fourth attempt. The stage now routes from
scratch every scan enable and scan input net with a pin within 10 um of a
changed cell (7,585 nets, nearly all two-pin chain links, beside the 220
that lie over changed cells), and keeps the retry for a stop that remains.
Both kinds are static in the functional mode. Their hold in the shift mode
is repaired again by round 2, on the extracted result.

With that rule the route of round 1 ran through and left 4 router markers
after two reroutes of their nets. The rerouted scan nets cost timing: the
second round started from setup -65.0 ps and -22.3 ns on the extracted
result, against -24.5 ps and -1.15 ns on 9bec7d5, and ended its placement
at +1.2 ps on its own estimates. Its route stopped once more on a scan
input pin and retried (``u_crossbar.wr_data[451]`` SI). The second round's
route, the third round, fill and sign-off of this flow had not finished
when this record was written. The 10 um halo routes far more nets than the
stops need, so a smaller rule (the named pins' nets and their neighbours
only) is the next thing to try.

Routing attempts in sessions of their own (3dadd69, 18e7afa)
--------------------------------------------------------------

The 10 um scan rule of 211d9f5 was dropped in 3dadd69: the scan nets near
the changes are held again, and a stop on a pin without access routes that
pin's net again. In 3dadd69 the retry ran in the session that had stopped.
Round 1 stopped on the same three scan pins in turn, and the fourth route
in that session began with 8,117 markers and kept 4,598 from its sixth pass
to its twentieth, shorts and end-of-line keep-outs on 1,419 nets all over
the block (2,058 shorts, 1,648 M4 and M5 keep-outs; 1,896 markers on M2)::

   [INFO DRT-0199]   Number of violations = 8117.
   [INFO DRT-0199]   Number of violations = 4800.
   ...
   ECO: 4598 router markers on 1419 nets

Round 2 of 211d9f5 had met the same after one retry (1,297 markers kept
from its second pass on). A second ``detailed_route`` in the session that
stopped starts from the router's stale state. The route stage now starts
each attempt in a fresh OpenROAD session, and after a stop adds the named
pin's net to those that lose their wires in the next attempt. Round 1 then
stopped three times, as before, and routed clean in its fourth attempt::

   ECO: u_match.match_record\[169\]$_DFFE_PP_/SE without access in attempt 1; its net is routed again in the next attempt
   ECO: u_egress.gen_entry\[2\].u_entry.q\[180\]$_DFF_P_/SE without access in attempt 2; ...
   ECO: u_match.m_hit\[6\]\[0\]$_DFFE_PP_/SI without access in attempt 3; ...
   [INFO DRT-0199]   Number of violations = 3519.
   [INFO DRT-0199]   Number of violations = 202.
   [INFO DRT-0199]   Number of violations = 80.
   [INFO DRT-0199]   Number of violations = 30.
   [INFO DRT-0199]   Number of violations = 30.
   [INFO DRT-0199]   Number of violations = 1.
   [INFO DRT-0199]   Number of violations = 0.
   ECO: 0 router markers left

Each stopped attempt took about six minutes (database, global route and
the first two minutes of the detailed route); the clean one took 25.

Round 2 on the clean route (18e7afa)
------------------------------------

With the scan nets held, round 2 started from the extracted round-1 route
at -22.9 ps and -0.65 ns at SS (211d9f5: -65.0 ps and -22.3 ns; 9bec7d5:
-24.5 ps and -1.15 ns), with hold -10.3 ps at FF on the rerouted nets::

   start slow: setup WNS -22.9 ps TNS -648.1 ps, hold WNS 7.6 ps TNS 0.0 ps
   start fast: setup WNS 228.6 ps TNS 0.0 ps, hold WNS -10.3 ps TNS -22.8 ps
   ECO: 41 cells swapped to SLVT on failing paths
   ECO: 3 cells swapped to RVT on failing hold paths
   ECO: worst port register 41.8 ps from the mean (u_assign.wptr_q[8][0]$_SDFFCE_PN0P_/CLK at slow)
   ECO: 1 clock leaves split
   placed slow: setup WNS 3.2 ps TNS 0.0 ps, hold WNS 19.7 ps TNS 0.0 ps
   placed fast: setup WNS 228.6 ps TNS 0.0 ps, hold WNS 5.0 ps TNS 0.0 ps

Its route (274 nets) ran in one attempt, with no stop, and ended clean::

   [INFO DRT-0199]   Number of violations = 2700.
   ...
   [INFO DRT-0199]   Number of violations = 0.
   ECO: 0 router markers left
