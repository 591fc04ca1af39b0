Savannah-SER design plan
========================

Savannah-SER is the ray-query sort and regroup unit of one streaming
multiprocessor. Threads of the reorder instruction arrive eight to a beat,
are grouped by hit-shader key into 16 buckets whose slots live in eight SRAM
banks, and leave as rebuilt warps of up to 32 threads, eight to a beat. The
chip carries 144 copies. This plan is the specification of the block: what
is seen at its ports is in the interface document, and this one covers the
pipeline, the clocks, the floorplan and the power grid, with the sizes and
margins derived.

Pipeline
--------

=========== ===================================== =================================
Stage       Modules                               Work
=========== ===================================== =================================
I           ``ser_ingress``                       two-entry queue, ``in_ready`` from a flop
M           ``ser_match``, ``ser_bucket_table``   key match, lane ranks, opening and eviction, key table
A           ``ser_assign``                        slot and bank per lane, holds, write pointer and count update
X           ``ser_crossbar``                      lane to bank selection into registered write ports
banks       ``ser_bank`` (eight)                  write on the edge after X
flush       ``ser_flush``                         read scheduling, full warps, eviction register, drain
egress      ``ser_egress``                        read data register, rotation, descriptor, output queue
registers   ``ser_regs``, ``ser_ahb``             limits, counters and status; AHB-Lite on ``hclk``
wrappers    ``ser_clock_gate``, ``ser_sync``      ICG and two-flop synchroniser
wrappers    ``ser_gated_register``                wide register behind eight ICGs
=========== ===================================== =================================

Slot ``p`` of bucket ``b`` lives in bank ``p mod 8`` at word ``{b, p[4:3]}``.
A warp reads eight consecutive ring slots a cycle, each bank at its own word,
so a warp of 32 reads in four cycles wherever its first slot lies, and the
egress rotates bank ``(s + i) mod 8`` to lane ``i``, where ``s`` is the
warp's first slot.

Bucket state
~~~~~~~~~~~~

Ownership is split by stage, so that every register has one writer.

============ ======== ============ ===================================================
Field        Bits     Owner        Meaning
============ ======== ============ ===================================================
key, valid   16 + 1   M            the bucket's key
wptr         5        A            next slot to write; bucket ``b`` resets to ``b``
count        5        A            threads placed since the last emission (32 is never held)
unread       6        A            slots written or placed and not yet read
hint         4        A            hint of the first thread placed while count was 0
full         1        flush        a full warp waits to be read
============ ======== ============ ===================================================

A emits a fill pulse and clears the count when a placement takes the count
to 32. The flush controller clears the count of a bucket that it drains, and
M clears the count of the bucket that it evicts, each while A holds no
thread of that bucket, so no two writers meet. Every emission starts at
``wptr - count``, so a warp's first slot needs no register of its own.

Match stage
~~~~~~~~~~~

Comparing eight keys against every bucket key, ranking the new keys and
opening buckets in one cycle measured about 1.15 ns before placement, so
the comparison is split from the allocation. The beat at the head of the
ingress buffer is compared with the key table, and its hits go into a hit
matrix that is registered with the beat as it enters M and corrected for the
keys written at that same edge. In M, every allocation decision comes from
registers. The lanes are compared with each other, the first lane of each
distinct new key is its representative, and the new keys are ranked by
their representatives' lane numbers. While the beat waits, its own openings
are added to its hit matrix, so a beat never leaves M with a stale match.
The buckets that the beat refers to are kept in a register of their own
rather than ORed from the hit matrix, and each new key's bucket is selected
one-hot from the list's entries, so the allocation path starts at a
register and ends in the hit matrix without a decoder.

The empty buckets and the eviction victim come from registers loaded one
cycle earlier, so that the priority searches stay out of M's own path:

- ``empty_list``: the indices, in index order, of the first eight buckets
  that are empty, below the limit and not held by the beat in A, with their
  number and a flag saying that more empty buckets existed.
- ``victim``: the bucket with the largest count of at least 1 below the
  limit that neither M's nor A's beat refers to, lowest index on a tie.

Both come from the registered state of cycle ``t`` and are used in cycle
``t+1``. Excluding A's buckets matters because A may place into such a
bucket at the end of cycle ``t``, so its count and unread figures in cycle
``t`` are stale. At use, M skips every listed bucket that its beat refers
to, or that was hit or written in cycle ``t``, and gives the ``k``-th new key
the ``k``-th usable entry. This also keeps a new key off an empty bucket
that another lane of the same beat hits.

A new key that finds no usable entry may evict the victim if evictions are
allowed (no drain requested or running, eviction register free), the list
was not cut short at eight (so no empty bucket is left), the beat does not
refer to the victim, and the victim's count is still at least 1. Because
the eviction register frees only when the flush controller takes its warp,
a beat that needs several evictions gets at most one every two cycles.
Every opening and eviction writes the key table at the end of the cycle.
The write goes into a register of its own first and reaches the key
register an edge later, while the table's outputs pass the registered write
through, so readers see the new key in the next cycle all the same.

After reset bucket ``b``'s ring starts at slot ``b`` (bank ``b mod 8``), and the empty
list hands out buckets in index order, so the eight buckets that a beat of
new keys opens after reset lie on eight different banks. With every ring
starting at slot 0 instead, such a beat took eight cycles in A and put the
completing beat behind it 18 cycles from ingress to egress. A ring keeps its
position when its bucket is emptied and reopened, so after a drain the new
keys of one beat can meet on a bank. That is bank contention, which the
latency requirement leaves out, and it costs a cycle for each collision.

A beat leaves M when every lane is resolved and no drain is requested or
running. A holds one further beat in an input buffer, so M and ingress never
wait on the result of the placement loop. Beats keep their order.

Assign stage
~~~~~~~~~~~~

A holds one beat until every lane is placed. For each waiting lane ``j`` of
bucket ``b``, ``r`` is the number of waiting lanes of ``b`` below ``j``:

- slot ``wptr[b] + r``, bank ``(wptr[b] + r) mod 8``;
- the lane waits for a live slot when ``unread[b] - rd[b] + r >= 32``, where
  ``rd[b]`` is the number of slots of ``b`` that the flush controller reads
  at the next edge;
- the lane waits for a bank when a lower waiting lane of another bucket has
  the same bank, even if that lane is itself waiting;
- a lane that waits holds every later lane of its bucket.

Placed lanes go to the X register with their bank, word and record, and
their buckets' ``wptr``, ``count`` and ``unread`` advance in the same cycle.
This is the single-cycle loop of the requirements: from those registers
through the slot adder, the bank comparison and the placed-lane count back to
them. It holds no allocation logic, and ``rd[b]`` comes from the flush
controller's registered state.

A slot counts as free when its previous thread is read at the next edge at
the latest. A lane placed in the cycle that ends at edge ``e`` is loaded into
the bank write registers at ``e+1`` and written at ``e+2``, while the read
that frees its slot samples the bank at ``e+1``, so the read always returns
the previous thread.

Flush controller
~~~~~~~~~~~~~~~~

The controller emits one warp at a time and reads eight consecutive slots a
cycle. Its read address registers drive the banks, so a read decided in the
cycle that ends at edge ``e`` samples the banks at ``e+1``. It decides from
registered state alone, which lets A count the read in the same cycle.

Sources, in order of priority:

1. the eviction register (bucket, old key, count, first slot), loaded by M in
   the cycle that evicts;
2. full buckets, lowest index first;
3. during a drain, once A and the X register are empty and nothing above
   waits, buckets with a count of at least 1 in ascending hint order, lowest
   index first among equal hints. Taking a bucket clears its count.

The eviction register is free again once its warp's first read is issued.
A drain ends when A and the X register are empty and no eviction, full
warp or bucket with a count of at least 1 is left to take, which can be
while the last warp is still being read. In the last read
of a warp, only the banks of the warp's remaining slots are read, because
the banks beyond them may be written in that cycle.

A read is issued only when the egress has a free entry for it, counted by
credits that return when a beat leaves the port. A read decided at edge
``e`` reaches the output register at ``e+3`` and leaves at ``e+4`` at the
earliest, and its credit is usable again in the cycle after that, so five
credits let a drained egress take one beat a cycle. Three would cut the rate
to 4.8 threads a cycle.

Per bucket, emissions are read in ring order. A full warp holds all 32 slots
until its reads start, so no later emission of its bucket can exist, and a
later eviction of a bucket waits behind the one being read. This is what lets
A free slots by counting alone.

Egress
~~~~~~

The read data of the eight banks is registered, rotated so that slot
``s + i`` of the read comes to lane ``i``, and written with the warp's key,
mask, beat number and last flag into an output queue whose head drives the
ports. The queue is deep enough for every credit.

Register crossing
~~~~~~~~~~~~~~~~~

``ser_ahb`` takes a transfer, holds its address, direction and write data in
flops without reset, raises ``req`` and holds ``hreadyout`` low until the
synchronised ``ack`` answers. ``ser_regs`` sees ``req`` through a
``ser_sync``, acts once on its rising edge, holds the read data in flops
without reset, and raises ``ack``. Both return to 0 before the next transfer.

The core keeps a reset flag, set by ``rst_n`` and cleared only when the core
has been out of reset for 15 cycles and sees ``req`` low. The core acts only
on a ``req`` that rises while the flag is clear: an ``armed`` flop records
that the synchronised ``req`` was seen low with the flag clear, and the
core's ``req`` synchroniser resets to 1. The flag crosses to ``hclk`` through
its own ``ser_sync``. While it reads 1, ``ser_ahb`` drops a raised ``req``
and ends the transfer with ERROR. ``ser_ahb`` raises a new ``req`` only when
its synchronised ``ack`` and flag both read 0, and both of those
synchronisers reset to 1.

The 15-cycle hold closes a race of short core resets. Without it, a reset of
one or two cycles could clear the flag before the bridge had seen it, the
core would take the pending write, and the bridge would then see the flag
and answer ERROR for a write that took effect. The worst case needs about
ten cycles at the nominal clocks, so 15 leaves margin for an ``hclk`` period
up to about 4.3 ns. A transfer waiting with ``req`` low is ended on the flag
only while the synchronised ``ack`` reads 0, because both synchronisers read
1 for two cycles after a fabric reset and the first access after it must be
served.

Clocks and modes
----------------

========= ========= ==================== =========== ===================================
Clock     Port      ``func``             ``shift``   Domain
========= ========= ==================== =========== ===================================
``clk``   ``clk``   1.0 ns               10 ns       everything but the AHB bridge, banks included
``hclk``  ``hclk``  2.5 ns, asynchronous 10 ns       AHB-Lite bridge
========= ========= ==================== =========== ===================================

The modes are ``func`` (``scan_en`` held at 0) and ``shift`` (``scan_en``
held at 1). Setup uncertainty is 30 ps on ``clk`` and 75 ps on ``hclk``, and
hold uncertainty 10 ps on both, in both modes. Timing is closed at SS
(0.63 V, 100 C) for setup and at SS and FF for hold, with 5% on-chip
variation on cells and wires.

Every core input has 400 ps and every core output 500 ps against the mean
clock arrival at our registers, driven by a ``BUFx4_ASAP7_75t_R`` and loaded
with 5 fF. AHB ports have 1.1 ns each way and 10 fF. In ``shift`` every port
has 2.0 ns. The crossings between ``clk`` and ``hclk`` carry only the
request, acknowledge and reset flag through two-flop synchronisers and the
held buses that those qualify. Each crossing path has a ``set_max_delay`` of
1.0 ns with ``-ignore_clock_latency`` and a hold false path.

Timing budget of the count-update loop
--------------------------------------

The loop from A's ``wptr``, ``count`` and ``unread`` registers back to
themselves must fit one cycle at SS:

=========================================== =========
Item                                        ps
=========================================== =========
period                                      1000
setup uncertainty                           -30
late derate of 5% on about 800 ps of path   -40
clock-to-output and setup of a scan flop    -80
left for logic and wire                     850
=========================================== =========

The path is a one-hot selection of the lane's bucket registers, the slot
adder, the bank comparison against the lower lanes and the live-slot
comparison in parallel, the hold of later lanes of the bucket, and the
selection of the last placed lane's values into the bucket registers. That
is about 20 gate levels, or some 35 ps a level with its wire at SS in LVT.
The placement runs report this path by name.

Latency
-------

The interface document counts 11 cycles from the accepting edge to the
egress transfer of a completing beat's last thread. Against the 16 allowed,
five cycles remain for any stage added later for timing. A beat of eight
new keys ahead of the completing beat adds no cycle after reset, because its
keys open eight buckets in one cycle in M and their rings start on eight
different banks.

Test and clock gating
---------------------

Scan uses ``scan_en`` and eight chains, 0 to 6 on ``clk`` and 7 on ``hclk``.
The scan ports stand in the RTL with the outputs tied low, and the flow
swaps every flop for its scan twin and stitches the chains by location. No
chain ends on a synchroniser's first stage. ASAP7's scan flop has only an
inverted output, so each chain inverts at every flop, and the shift test
predicts the parity.

Clock gates are ``ser_clock_gate`` instances around the kit's ICG, with
``SE`` on ``scan_en``. They gate the key table, the ingress entries, the
egress read data register and output queue entries, the egress head and each
counter.

The tree clocks a gate ahead of its registers by the gate's delay and its
own subtree, about 190 ps at SS on the first tree, so a gate's enable must
come early in the cycle. Every enable is therefore a port (``in_valid``,
``out_ready``, ``rst_n``) or a short function of flops. The match stage's
``beat_ready``, which depends on the eviction decision and arrives about
930 ps after the edge, reaches only the ingress read pointer and count: the
two ingress entries are written from the port alone and read through a
multiplexer. Key writes are registered before the key register's gate for
the same reason. The wide registers (the ingress entries, the egress queue
entries and the egress head) sit behind ``ser_gated_register``, which splits
each into eight groups with a gate each, so that each gate drives a small
subtree.

The tree is built from SLVT buffers (BUFx16f and BUFx12) on M5 to M7 with
twice the usual spacing. The banks' clock pins are taken off the
tree while it is built and then hung on it, each bank on a buffer of its
own beside its pins, fed two levels above the nearest register leaf. LVT
buffers gave 374.7 ps of insertion delay on the same placement, over the
350 ps cap, and SLVT buffers 323.8 ps. They add fewer than 1,000 cells to
the SLVT count.

After routing, the ECO stage moves some registers off their leaves. Key
registers of the bucket table that miss setup while their own paths out
keep 50 ps or more go behind a BUFx4f of their own, which gives them about
20 ps of useful skew. Port registers are never moved that way, since the
clock check holds them within 50 ps of their mean arrival. The event
counters of ``u_regs`` sit behind their own clock gates and reach their
registers about 64 ps early at SS, so their leaves go behind two buffers.

Floorplan
---------

The outline comes from the synthesised area at 52% utilisation and a
1.5:1 core. Commit 22e12c3 synthesises to 10,009 um2, of which the eight
banks take 2,247 um2 (8.36 x 33.6 um each), so the core is about
170 x 113 um, with a 1.08 um ring to the die edge. ``floorplan.tcl``
derives the figures again from every netlist.

The data flows west to east, so the ingress pins lie on the west edge, the
egress pins on the east edge, and the banks in the middle:

=============== ======= =====================================================
Edge            Pins    Ports
=============== ======= =====================================================
west            684     ``in_*``, ``in_ready``
east            565     ``out_*``, ``out_ready``
south           107     AHB-Lite, ``clk``, ``hclk``, ``rst_n``, ``hresetn``, scan
north           0
=============== ======= =====================================================

The west edge carries a pin every 0.165 um, alternating M4 and M6, and the
east edge one every 0.20 um.

The banks stand upright, 8.36 um wide and 33.6 um tall, in four facing
pairs spread from west to east, alternately against the south and the north
edge of the core and flush with it. The west bank of a pair is mirrored
(MY), so that both rows of pins face the channel between them, and each
channel opens onto the corridor between the two rows. A channel holds the
pins of two banks (146 signal pins each on M4), their write and read
registers and about five hold buffers on each input, some 250 um2 of cells,
so 12.1 um by 33.6 um gives about 60%. Global placement may fill a channel
to 55% only, which leaves tracks for the pins. The pairs are 11 um apart,
and the corridor between the rows is 35.5 um tall and carries the crossbar
and the read data. Rows keep 1.08 um from the pin edge of a bank and
0.54 um from its ends.

Over a bank only M5 to M7 are open to signals, and M6 is the only
horizontal layer there. With two columns of two pairs either side of the
centre, every north-south cut through a column crossed two banks, 67 um of
the 113 um height, and global route left 1,196 overflows over the east
column. Spread out and staggered, the pairs leave every cut at least
79.8 um of free height. The banks were also tried on their side, which
gave the west-east traffic room between short slabs, but their M4 pins
then lie broadside to the M4 tracks, and the detailed router found no
access to pins within 0.072 um (the wide-metal spacing) of the ends of the
bank's own M4 supply pins.

The flush controller's registers are placed in a region of the corridor
40 um wide, from 26 um west of the die centre to 14 um east of it. The
assign stage takes the controller's read choice in the same cycle (a slot
is live only until its read), and left free the placer drew the controller
60 um east towards the egress, so that the path from ``u_flush.full_q``
into ``u_assign.count_q`` and ``unread_q`` was the worst of the block. The
placer keeps every other cell out of a region, so the design is placed
twice. The first global placement puts the registers inside the region,
and the second places every other cell afresh around them, fixed where
they landed, without the region. A region cut to the registers' own size
made global placement diverge, and the region alone left the rest of the
core packed to 68%.

Power grid and drop
-------------------

The grid has M1 and M2 rails, M5 and M6 straps every 5.4 um, M7 every
10.8 um, and M9 straps every 8 um and M8 straps every 6 um under the
bumps. M8 and M9 have about 0.35 ohm a square, so M8 is at its largest
width of 2 um and M9 is 3 um wide, each with the 1 um that the deck asks
between wide straps. Each bank gets its own M5
straps every 1.08 um, which cross its M4 supply pins, M6 every 5.4 um and
M7 pairs every 3 um. Two additions follow from the drop estimates. The
corridor gets an M6 pair between every pair of the main M6 straps, and across the span of the banks an M5 pair
lies between every pair of the main M5 straps, so that no row in a pin
channel is more than 1.4 um from a strap.

The placement estimate of commit fa29486 (TT, every input toggling at 0.5)
gave 75 mW, with the banks at their Liberty power of about 5.5 mW each. At
the specification's 4 mW a bank that is about 63 mW, and 79 mW at 1.25
times. With M8 every 8 um and the bumps 25 um east of the centre, the
estimate read 1.87% of 0.7 V on VDD and 1.95% on VSS at 1x, against 2.4%
(3% at 1.25 times). The bump array can fall on the block at any phase, and
at the worst of eight half-pitch phases, with three pads of each rail over
the block, the estimate of the netlist of f3aa914 with each bank at its
Liberty power plus 4 mW reads 2.67% with M8 every 6 um
(``runs/bump_phases.rst``). The sign-off figure comes from the routed
design under the workload, at the worst phase of the routed layout.

RTL freeze
----------

The RTL is frozen at commit 22e12c3. From there, an RTL change needs a
reason from a report, a review or a failing test, and is recorded in
``runs/`` with it. On the frozen RTL the bench covers all 781 lines and 243
branches, and catches 30 of 30 drawn mutants and 20 of 20 in control logic
(one more proved equivalent).
