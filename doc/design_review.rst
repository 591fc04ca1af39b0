Design review
=============

The plan was reviewed before design work began, by reading and arithmetic
only, and a second set of cases was worked through the plan later. Each row
gives the failing case, its severity, the fix now in the specification, and
the test or run that covers it. Bench runs are named by their plusargs
(``test=...``) and protocol models by their file under ``model/murphi``.

First review
------------

.. list-table::
   :header-rows: 1
   :widths: 5 34 8 30 23

   * - Id
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - R1
     - A stream of one key lost two cycles at every warp boundary, because
       the next beat saw slots 0 to 7 as live although their read came
       before its write. 5.3 threads a cycle against 8.
     - serious
     - A slot is free when its previous thread is read at the next edge at
       the latest. The flush controller starts a warp in the cycle after
       the fill.
     - ``test=one_key``; ``pipeline.m``
   * - R2
     - A beat waiting in M kept a match against a key that A had just
       replaced, and its thread left under the wrong key.
     - serious
     - M makes every key change and evaluates its beat again in every cycle
       it waits. No bypass into A.
     - ``test=evict``; ``pipeline.m``
   * - R3
     - An eviction snapshot taken when the victim's emission started read the
       new key's count, so the old threads were never sent and the unit
       deadlocked.
     - serious
     - Key, count and first slot go into an eviction register in the cycle
       of the eviction. A second eviction waits while it is full.
     - ``test=evict``; ``slot_protocol.m``
   * - R4
     - A new key took the empty bucket that another lane of the same beat
       hit, so two keys shared a bucket and two lanes one slot.
     - serious
     - A bucket that a waiting thread refers to is never opened for another
       key or evicted.
     - ``test=evict``; ``pipeline.m``
   * - R5
     - With a bucket limit of 4, a beat of five new keys pinned every bucket
       and stalled ingress for ever.
     - serious
     - ``BUCKET_LIMIT`` runs from 8 to ``BUCKETS``. Other writes end with
       ERROR and change nothing.
     - ``test=registers``
   * - R6
     - A core reset in the middle of the register handshake let a late
       acknowledge end the next read with stale data and OKAY.
     - serious
     - The core keeps a reset flag, cleared only when it sees the request
       low. The bridge starts a request only when the synchronised
       acknowledge and flag read 0, and both synchronisers reset to 1.
     - ``test=core_reset``
   * - R7
     - ``in_ready`` and ``out_valid`` come from flops, so they cannot drop in
       the cycle where ``rst_n`` first falls.
     - serious
     - The reset is specified in clock edges. A beat transferred at the edge
       where it takes effect is dropped, and a cut warp has no ``out_last``.
     - ``test=core_reset``
   * - R8
     - Opening one bucket a cycle put a completing beat behind eight new keys
       17 cycles from ingress to egress.
     - serious
     - Up to eight empty buckets open in one cycle in M. Only evictions go
       one a cycle.
     - ``test=latency``
   * - R9
     - Allocation inside the count-update loop gave about 31 gate levels,
       too slow for 1.0 ns at SS.
     - serious
     - The empty list and the victim are registered one cycle early, and the
       specification says that eviction uses the previous cycle's counts.
     - placement timing at SS, loop path in the run records
   * - R10
     - The power grid as first planned could not hold the drop limit, with
       the banks on the die edges away from the bumps.
     - serious
     - Banks in the middle beside bump sites, dense straps over them, M8 and
       M9 through every bump, each bump fed over its pad.
     - IR map at the first placement; sign-off ``ir``
   * - R11
     - Each rail on its own 50 um lattice put bumps 35 um apart.
     - serious
     - One 50 um array with VDD and VSS as a checkerboard. The drop is
       judged at the worst of eight half-pitch phases of the array against
       the outline on the routed layout: on the layouts of the RTL of
       f3aa914 and of f341160 that is 0 um east and 25 um north of the
       centre, where the layout of f341160 misses 2.4% (3.29% on VSS at
       1x).
     - ``signoff/bumps/`` from the bump script; ``make ir-phases``;
       ``runs/bump_phases.rst``
   * - R12
     - Pin channels were sized for 145 signals, against 210 pins a macro.
     - minor
     - ``wmask_in`` is tied high, leaving 146 pins, and each channel is sized
       for two macros and their hold buffers.
     - congestion at global route of the first placement
   * - R13
     - The workload's latency counted queueing behind other warps.
     - minor
     - The latency figure comes from a directed run with the controller
       idle.
     - ``test=latency``
   * - K1
     - Clock insertion delay estimated at about 345 ps against a 350 ps cap.
     - open risk
     - The tree is planned: M5 wiring, gates beside their flops, banks on the
       register tree.
     - insertion delay check after clock tree synthesis

Second review
-------------

.. list-table::
   :header-rows: 1
   :widths: 5 34 8 30 23

   * - Id
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - S1
     - The victim chosen a cycle early could be a bucket that had just
       filled, so its threads would leave twice. The early empty list had the
       same gap for a bucket whose first beat was in A.
     - serious
     - List and victim exclude every bucket that the M and A beats referred
       to when they were computed. A fill clears the count at its own edge,
       and the victim's count must still be at least 1 when it is used.
     - ``test=evict``; ``pipeline.m``
   * - S2
     - A slot could be reused on the strength of a read that egress
       back-pressure withdrew, losing four threads and sending four twice.
     - serious
     - The flush controller decides each read from registered state and
       registered egress credits, so a read counted by A always happens.
     - ``test=backpressure``; ``pipeline.m``
   * - S3
     - During a window-end drain the next window's beat could evict a
       bucket, breaking hint order or sending threads twice.
     - serious
     - No eviction from the drain request until the drain ends. A window
       end requests its drain from the edge at which its beat leaves the
       match stage, also while the beat then waits in the assign stage's
       input buffer, and ``STATUS.DRAIN`` and the window timer follow the
       request.
     - ``test=drain`` (opening cases: a window end behind a beat held for a
       bank, with a new key right behind it, and one behind a beat held for
       a live slot); ``pipeline.m``; model test of a window end waiting in
       the assign stage
   * - S4
     - A bucket reopened by eviction kept the old key's hint.
     - serious
     - The hint is loaded from the first thread placed while the count is 0.
     - ``test=drain``; ``pipeline.m``
   * - S5
     - A fabric reset could change the held AHB buses while the core was
       capturing them, giving a register a mixed value.
     - serious
     - The held address, direction and data flops have no reset and load
       only when a new transfer starts.
     - ``test=fabric_reset``
   * - S6
     - After a forced drain, the time-out was undefined, so late threads of
       the same window could wait for ever.
     - serious
     - The timer restarts at the first beat placed while it is stopped, and
       stops after each drain and while no thread is resident.
     - ``test=timeout``
