Hippocampus-PCL specification
=============================

Hippocampus-PCL tags each window of a layout raster with the class and care-area sensitivity of its pattern. A
64-bit AXI4-Stream of 1-bit pixels enters on the west edge. The top keeps the seven previous rows in line buffers,
forms the 8x8 window around each pixel and deals the windows to four identical lookup partitions, two lanes each.
A partition reduces each window to its canonical key, hashes the key and reads its home entry in a private copy of
the class table. Colliding keys continue along a chain in an overflow table common to the four partitions. The
collector restores raster order and emits one 128-bit record on the east edge for each sensitive window.

Hippocampus-PCL is implemented in ASAP7 at 1.0625 GHz (941 ps). The lookup partition ``pcl_part`` is hardened once and
placed four times in the top ``pcl_top``. What you see at the ports and registers is defined in the document
Hippocampus-PCL interface, and this document does not repeat it. Sizes come from the package ``pcl_pkg``, with
``LANES`` = 2.


Top level
---------

The top contains the units below. SRAMs, clock gates and synchronizers sit behind the wrappers ``pcl_sram_*``,
``pcl_clock_gate`` and ``pcl_sync``.

.. list-table::
   :header-rows: 1

   * - Unit
     - Job
     - Place
   * - raster input buffer
     - takes beats from ``s_axis`` into the input register, one beat at a time
     - spine end of the west channel
   * - window former
     - forms the eight windows of a group from the current beat and seven line-buffer words
     - middle of the spine
   * - line buffers
     - seven ``fakeregfile_64x64`` macros, one row of 4,096 pixels each
     - middle of the spine, west side
   * - overflow table and arbiter
     - two ``fakeram_256x128`` macros, entry ``ptr[0]`` selects the macro, one grant per macro a cycle
     - spine, north and south of the middle
   * - collector
     - joins the four partitions' results, sends records and counts unknown windows
     - middle of the spine, east side
   * - output stage
     - ``m_axis`` output register and its skid register
     - east channel at the east edge
   * - APB slave
     - registers, table-load path and the ``pclk``/``clk`` handshake
     - spine, south end
   * - TAP
     - IEEE 1149.1 controller, instruction decode, ``test_mode`` and ``bist_mode``
     - spine, south end
   * - BIST control
     - top March C- engines for the line buffers and for the overflow macros, start and done of the partition engines
     - spine, beside the macros it tests
   * - clock gates and reset synchronizers
     - root gates beside each partition's clock pin, unit gates, two-stage synchronizers
     - spine

Raster input and window former
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The input register at the spine end of the west channel samples the port every cycle, with no logic in front of it.
``s_axis_tready`` comes from a register beside it and is offered for one beat at a time, when the window former can
issue that beat's first group in the next cycle. The window former holds the beat that it deals and one more behind
it, so the rasterizer can deliver the next beat while the current one is dealt.

Window (x, y) needs columns x - 7 to x of rows y - 7 to y. Row y is the current beat, and the seven rows above come
from the line buffers, one 64-bit word each. The window former also keeps the last seven columns of the previous beat
of each of the eight rows, so the first windows of a beat see across the beat boundary. It issues one group of eight
windows a cycle, deal slot 0 to 7, into the window issue register.

The line-buffer words are read ahead. The position of the next beat is always known (the next beat of the row, or beat
0 of the next row after ``s_axis_tlast`` or after the 64th beat), so its seven words are read while the previous beat
is dealt and are waiting in registers when the beat arrives. A beat with ``s_axis_tuser`` that breaks this guess starts
a frame, and its rows above read as 0 anyway. Without the read-ahead, the macro read (218 ps clock to data) would add a
cycle between the input register and the issue register.

The current row is written into the line buffer that holds row y - 7, at the word of the current beat, after that
word was read ahead. A buffer is therefore never read and written at one address in the same cycle. The window former
keeps the length of each stored row and a count of the rows that belong to the current frame, and masks the rest to 0.
This gives the 0 pixels of the interface above row 0 and beyond the end of a shorter row.

Dealing
~~~~~~~

Deal slot k of a beat carries columns 8k to 8k + 7 of that beat. Window j of the group goes to partition j / 2, lane
j mod 2, which is partition (w mod 8) / 2 and lane w mod 2 for window number w. A group goes to all four partitions in
one cycle, and the window former holds it while any ``win_ready`` is low. At ``LANES`` = 2 every group is full,
because a beat holds 64 pixels. At ``LANES`` = 3 a group that ends early can hold no window for a partition (a group
of five windows reaches partitions 0 and 1 only), and that partition takes no group, since a group moves only when
one of its lane bits is set. The window former then gives the collector the number of windows in each group, and
the collector takes the group only from the partitions that hold its windows. For each beat the window former also
pushes a descriptor (frame start, row end and beat index) into an 8-entry queue that the collector reads. At most
22 groups are between the issue register and the collector (one in the issue register, two in a partition's input
buffer, 16 in its reorder buffer and three in the collector), which touch at most four beats, so the queue has room
to spare.

Overflow table and arbiter
~~~~~~~~~~~~~~~~~~~~~~~~~~

The overflow table holds 512 entries in two macros, even entries in macro 0 and odd ones in macro 1. Each macro has
one arbiter that grants one request a cycle, round robin over the four partitions. The top returns each partition's
responses in its request order on ``ovf_rsp_*``, which have no ready because the chain walker never waits. A hop takes
six cycles: request register in the partition, the top's request register, arbiter grant, overflow read, response register and compare. One read serves every partition that asks for the same entry in a cycle.

Collector
~~~~~~~~~

The collector takes one group of eight results when all four partitions show one on ``res_*``. It keeps the window
position itself from the beat descriptors, advancing x by 8 for each group. Behind its input register it buffers two
groups of each partition, and it sends the sensitive windows of the oldest group, one record a cycle, in window
order. Unknown and hop-limited windows increment ``UNKNOWN_COUNT`` and ``HOPLIMIT_COUNT``, which saturate.

The output register at the east edge has a skid register beside it, so ``m_axis_tready`` is registered there before
it reaches the collector 150 um away. When ``m_axis_tready`` stays low, the output stage, the collector and then the
reorder buffers fill, and ``win_ready`` and ``s_axis_tready`` fall in turn. No record is lost.

APB slave and table-load path
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

CTRL, STATUS, ID, TBL_INDEX, TBL_WDATA and TBL_RDATA are ``pclk`` registers. TBL_CMD and the two counters are core
registers, reached through a four-phase request and acknowledge handshake with a two-stage synchronizer each way. The
``pclk`` side holds the address, command and write data stable from the request until the acknowledge, so the
multi-bit values cross without their own synchronizers. The ``clk`` side answers every request once and holds the
acknowledge, the read data and the error flag stable until the request falls. ``rst_n`` does not clear the answer. It
answers a request itself, with OKAY for a table write that has already gone out to the tables, which complete it in
reset, and with an error for anything else not yet answered. The ``pclk`` side therefore waits for the answer of every
raised request and never ends one on CORE_RESET, so a response always says what the ``clk`` side did.

.. list-table::
   :header-rows: 1

   * - Step of a core access
     - ``pclk`` cycles
   * - APB setup phase
     - 1
   * - request registered in ``pclk``
     - 1
   * - request synchronized in ``clk`` and the access done (two stages and up to six ``clk`` cycles, under 8 ns)
     - 1
   * - acknowledge synchronized in ``pclk``
     - 2
   * - ``pready`` registered
     - 1
   * - request and acknowledge back to 0 before the next access
     - 2
   * - total
     - about 8

A class-table write drives ``tbl_valid``, ``tbl_write``, ``tbl_addr``, ``tbl_wdata`` and ``tbl_flush`` of all four
partitions in one cycle. An overflow write goes to the overflow macro through its arbiter port, which is free because
the block has drained, and pulses ``tbl_flush`` as well. A read sends ``tbl_valid`` to the copy that TBL_INDEX
selects and takes ``tbl_rdata`` three cycles later.

TAP and BIST control
~~~~~~~~~~~~~~~~~~~~

The TAP decodes SCAN_MODE into ``test_mode`` and MBIST_RUN into ``bist_mode``, both from registers of its update
stage in ``tck``. A start register is high while the TAP is in Run-Test/Idle under MBIST_RUN, and each of its rises,
synchronized into ``clk``, starts a run. ``trst_n`` can only lower it, so a TAP reset never reads as a start.
``bist_mode`` is synchronized into ``clk`` and ``pclk`` before it acts. In ``clk`` it drains the stream as LOAD does.
When the block is idle, the BIST control raises ``bist_runs``, waits until ``pclk`` has returned it, and then raises
``bist_own`` and pulses ``bist_start`` to the four partition engines and to its own two, one for the line buffers and
one for the overflow macros. ``bist_runs`` sets STATUS.RELOAD in ``pclk`` and stays high until ``bist_own`` has fallen
and ``pclk`` has seen it, so RELOAD is set before the first word is overwritten, and neither a clear nor ``presetn``
during the run leaves it clear. ``bist_own`` falls when ``bist_mode`` does, and every engine leaves its run at once.

The BIST control drops its result when MBIST_RUN is loaded and at every start, and takes ``done`` and the 25 fail bits
again only when all six engines have finished a run started after that. A run called off before then, in any way,
reads as not done with no fail bit. The result is registered in ``clk``, and MBIST_STATUS captures it through a
synchronizer into ``tck``. It is stable once ``done`` is set.


Pipeline and latency
--------------------

Every stage is one register. Edges count from the acceptance of the beat, for a window in deal slot 0.

.. list-table::
   :header-rows: 1

   * - Edge
     - Stage
     - Place
   * - 0
     - beat taken into the input register
     - top, spine end of the west channel
   * - 1
     - window issue register, rows above from the words read ahead
     - top, middle of the spine
   * - 2
     - partition input register (P0), reorder-buffer slot taken
     - partition, pin edge
   * - 3
     - minimum of the eight images, first level, 8 to 4 (P1)
     - partition
   * - 4
     - minimum, second and third levels, 4 to 1, key and orientation (P2)
     - partition
   * - 5
     - hash, bank select, equal-key merge, recent-key lookup (P3)
     - partition
   * - 6
     - bank grant and queue update (P4)
     - partition
   * - 7
     - bank macro read and key compare (P5)
     - partition, beside the macros
   * - 8
     - field select, result to the output when its group is next (P6)
     - partition
   * - 9
     - partition output register on ``res_*`` (P7)
     - partition, pin edge
   * - 10
     - collector input register
     - top, middle of the spine
   * - 11
     - collector select of the first sensitive result
     - top, middle of the spine
   * - 12
     - output register, record shown on ``m_axis``
     - top, east channel at the east edge

A window in deal slot k is issued at edge 1 + k and its record is valid at edge 12 + k. The interface subtracts the
deal slot, so the latency is 12 for all slots. The output register takes one record a cycle, so each record still
waiting ahead of it adds one cycle. Two such waits give 14, the limit. The waiting records need not be in the same
group, so a group with four sensitive windows delays the first record of the next group by three cycles, to a latency
of 15. A bank conflict adds at least one cycle and a chain six a hop. At most one group passes a cycle, so a delay of
any cause stays in every later window while beats arrive at the full rate, and it drains only in cycles in which no
group enters. The limit therefore holds in the reach that the interface states (Hippocampus-PCL interface, section
Throughput, dealing and latency).

The read-ahead and the single-cycle bank grant are what make 12. Without either, a window with two output waits would
take 15.


Lookup partition
----------------

The partition takes at most one group of ``LANES`` windows a cycle and returns one group of results a cycle, in the
order in which it took the groups. Its stages P0 to P7 are edges 2 to 9 of the pipeline table. The registers that
carry a group or a lookup are these.

.. list-table::
   :header-rows: 1

   * - Register
     - Edge
     - Contents
   * - P0 and the spare entry
     - 2
     - an accepted group and its reorder-buffer slot
   * - P1, P2
     - 3, 4
     - canonicalizer stages, P2 with the key and orientation of each lane
   * - P3
     - 5
     - key, home entry, cache hit and its outcome, and the lane followed, for each lane
   * - bank queue
     - 6
     - up to ``BANK_QUEUE_DEPTH`` - 1 = 3 lookups for each bank, each with slot, lane, bank word and key
   * - P4
     - 6
     - the granted lookup of each bank during its macro read
   * - P5
     - 7
     - the compare result of each bank: match, chain flag, pointer, class and sensitivity
   * - reorder buffer (P6)
     - 8
     - ``ROB_GROUPS`` = 16 slots, each lane with done, waiting for a hop, the lane followed, and its outcome or
       next pointer and hop count
   * - key store
     - 5
     - the canonical key of every lane of every slot
   * - P7
     - 9
     - the output register on ``res_*``

Input and reorder buffer
~~~~~~~~~~~~~~~~~~~~~~~~

A group is accepted when ``win_ready`` is high and any bit of ``win_valid`` is set. It takes the next slot of the
reorder buffer in acceptance order, and the slot stays taken until the group leaves P7 on ``res_*``. The accepted
group goes into P0 if P0 is empty or moves on in that cycle, and otherwise into the spare entry. The spare entry moves
into P0 ahead of any new group.

``win_ready`` is a register. It is loaded with 1 when both of the following hold at the start of the cycle, and with
0 otherwise or while ``bist_mode`` is set:

* at most ``ROB_GROUPS`` - 2 = 14 slots are taken, and
* the full entries of P0 and the spare, plus 1 if ``win_ready`` is high, less 1 if P0 moves on, come to at most 1.

The second rule counts a group that may arrive in the current cycle, so the group that arrives in the cycle after
``win_ready`` falls always finds a slot and a free input entry. The spare entry is used only when a hold meets a full
P0. The chain walker and the bank queues never wait for the reorder buffer, because each lookup owns its slot.

The key store is written when a group moves from P2 to P3. The reorder-buffer slot is filled when the group moves on
from P3, and a cache hit completes its lane at that point.

Bank queues and grant
~~~~~~~~~~~~~~~~~~~~~

Each lane of P3 that is neither a cache hit nor a follower is a new lookup for bank ``home[9:8]``. In the cycle in which
P3 moves on, each bank grants one lookup: the head of its queue if the queue is not empty, else the new lookup of the
lowest lane. Every other new lookup for that bank joins the tail of its queue, lowest lane first. The grant reads P3
directly and addresses the macro in the same cycle, so grant and queue update take one cycle. P5 compares the entry
read with the key held in P4, which came from P3 or the queue entry.

Lane l follows the lowest lane j < l with an equal key in the same group, and it completes with the outcome of j in the
same reorder-buffer write. Lanes with an equal key either all hit the cache or all miss it.

Stall
~~~~~

P0 to P3 hold for a cycle when any bank queue held more than ``BANK_QUEUE_DEPTH`` - ``LANES`` = 2 lookups at the start
of that cycle. The condition comes from a register, loaded from the counts that the grant leaves for the next cycle.
While they hold, P3 issues nothing and P0 to P2 keep their groups, so an arriving group goes into P0 only if P0 is
empty, and into the spare entry otherwise. No other stall exists inside the partition.

A queue that holds at most 2 when P3 moves on gains at most ``LANES`` lookups and loses one to the grant, or keeps one
of ``LANES`` new lookups when it is empty. It therefore never holds more than ``BANK_QUEUE_DEPTH`` - 1 = 3 lookups, for
any ``LANES``, and only three entries are built. In a held cycle the queue loses one and gains none, so every hold
lasts exactly one cycle. This relies on a grant in every cycle, which is why table access and BIST use the bank ports
only while the partition is idle.

Chain walker
~~~~~~~~~~~~

A bank compare that neither matches nor finds the chain flag clear marks its lane as waiting for a hop, with the
entry's pointer and a hop count of 0. In each cycle the walker picks the lowest waiting lane of the oldest group,
searching the slots from the reorder buffer's head on. It issues the pick into the request register on ``ovf_req_*``
while fewer than ``WALKS`` = 8 hops are outstanding and the request register is empty or hands its request over in
this cycle. A hop is outstanding from its issue until its response is compared. The slot, lane, pointer and hop count
of the outstanding hops are kept in request order, because the top returns responses in that order.

``ovf_rsp_*`` is registered in the partition and compared in the next cycle with the key register. That register is
loaded every cycle from the key store, for the oldest hop that is not yet compared, looking past a hop whose response
is compared in that cycle. The compare applies the lookup rules of the interface in their order: a match ends as
found at the overflow entry, a clear chain flag as absent, and only then the 16th hop (hop count 15) as hop-limited.
Otherwise the lane waits again with the entry's pointer and one more hop.

A hop takes six cycles from one issue to the next issue of the same walk. The request register, the top's request
queue, the overflow read, the top's response register and the partition's response register take one each, and the
compare writes the reorder buffer in the sixth.

Recent-key cache
~~~~~~~~~~~~~~~~

The cache holds ``CACHE_ENTRIES`` = 4 keys with their outcomes, without orientation. Each lane's key in P2 is compared
with every entry, and the hit is registered in P3.

The cache takes one write a cycle. It is offered a walk that ends in this cycle, and only walks: a lookup that ends at
its bank is not cached. A repeat of a key that ended at its bank costs one more bank read, which the reorder buffer
hides, while a repeat of a walked key walks its chain again. Offered every bank lookup as well, the four entries lost
the walks' results to the banks' lookups, and the sustained-workload run's least case (seed 1103) reached 6.377 windows
a cycle against 6.615 with walks alone. The offer is registered and written in the next cycle into the entry after
the last one written, unless its key is already there.
A P2 lookup therefore sees a result two cycles after the cycle in which it is written into the reorder buffer.
``tbl_flush`` and every ``tbl_valid`` with ``tbl_write`` clear all entries and the registered offer. The cache changes
no result, only the cycle in which it is known.

Retirement and output
~~~~~~~~~~~~~~~~~~~~~

The banks and the walker write the reorder buffer through ``BANKS`` + 1 ports. A write that ends a lookup reaches the
lane written and every lane that follows it. A write that starts or continues a walk reaches only its own lane.

The oldest group moves into P7 when its slot was filled from P3, every lane was done at the start of the cycle, and P7
is empty or its group leaves in this cycle. There is no bypass: a result written at edge 8 retires at edge 9, which
gives the timing of the pipeline table because the grant reads P3. P7 keeps its group until ``res_ready`` is high.
``idle`` is high in the cycle after one in which no group was accepted and no slot stays taken.

Table access and BIST
~~~~~~~~~~~~~~~~~~~~~

A ``tbl_valid`` cycle reads or writes bank ``tbl_addr[9:8]`` at word ``tbl_addr[7:0]``. The top sends it only when
the partition is idle, and the access takes the bank port ahead of any lookup. While ``bist_mode`` is set, the
partition's BIST engine owns all four banks, and ``win_ready`` is low.


Throughput
----------

Four partitions of two lanes take 8 windows a cycle, one beat every eight cycles, which is 8.5 Gwindows/s at
1.0625 GHz. The target is 6.5 windows a cycle on random Manhattan layout with the class and overflow tables a third
full. At 6.5 a group of eight windows may take 8 / 6.5 = 1.23 cycles, so the stalls of all causes together must stay
below 0.23 cycles a group. Half of this margin is given to chain walks. The other half covers bank-queue stalls,
arbiter waits and output waits.

Hops on a third-full table
~~~~~~~~~~~~~~~~~~~~~~~~~~

A third of the 1,536 entries is 512 keys. Hashed over 1,024 home slots they average 0.5 keys a slot, so about
1,024 (1 - e\ :sup:`-0.5`) = 403 slots are used and the other 109 keys sit in the overflow table. An absent key walks
the whole chain of its home slot, one hop fewer than the keys there, which averages 0.5 - 0.393 = 0.11 hops. A present
key sits at a random place in its chain, which averages half the other keys in its slot, 0.25 hops.

.. list-table::
   :header-rows: 1

   * - Hops of one lookup
     - Absent key
     - Present key
   * - mean
     - 0.11
     - 0.25
   * - 1 or more
     - 9.0%
     - 21.3%
   * - 2 or more
     - 1.44%
     - 3.27%
   * - 3 or more
     - 0.175%
     - 0.388%

At 6.5 windows a cycle, a partition with a new key in each window makes 0.17 hop requests a cycle when all keys are
absent and 0.41 when all are present. The four partitions together make 0.69 to 1.63 a cycle, against the two grants
a cycle of the overflow arbiters, which is 35% to 81% of their capacity.

Walks in flight
~~~~~~~~~~~~~~~

The walker issues one hop request a cycle and a hop takes six cycles, so six hops in flight keep it at its full rate.
A request can wait up to three more cycles for its turn when the other three partitions ask for the same macro, and
``WALKS`` = 8 covers that wait. On average a partition has only 0.41 x 5 = 2 hops in flight even with all keys
present, so the eight places serve bursts, such as a group whose two lanes both walk behind earlier walks.

Reorder-buffer depth
~~~~~~~~~~~~~~~~~~~~

The collector takes a group only when all four partitions have it, so each partition's reorder buffer holds a group
until the slowest partition has finished it. What counts is therefore the longest walk among the eight windows of a
group.

A group with no walk holds its slot for 8 cycles, from P0 to the move to the collector. At 6.5 windows a cycle each
partition takes 0.8125 groups a cycle. Of the 16 slots, 15 can be used, because the registered ``win_ready`` gives
one away. 15 slots hold a group for 15 / 0.8125 = 18.5 cycles without stopping the input, which leaves 10.5 cycles
for the slowest partition's walk. That is two hops of five cycles. Counted the other way, a two-hop walk holds a group
18 cycles, in which 0.8125 x 18 = 14.6 groups arrive, and one slot more for the registered ready gives 15.6, so 16.

A group whose slowest window walks h hops, three or more, stops the input for about 5h - 10.5 cycles, which averages
5.0 cycles over the three- and four-hop walks. The share of such groups grows with the share of table hits among the
lookups, f.

.. list-table::
   :header-rows: 1

   * - Share of hits f
     - Groups with a walk of 3 hops or more
     - Input stall a group (cycles)
   * - 0
     - 1.39%
     - 0.070
   * - 0.5
     - 2.23%
     - 0.112
   * - 1
     - 3.06%
     - 0.155

The walks' half of the margin is 0.115 cycles a group. With the stall at 0.070 + 0.085 f, this holds up to f = 0.54.
``ROB_GROUPS`` = 16 is therefore sized for half of the lookups being table hits.

Note that the bench offers beats at the full rate, so between stalls groups enter at one a cycle, not at 0.8125. At
that rate 15 slots cover only 7 cycles beyond the 8 of a group, which is one hop, and a two-hop walk stops the input
for about three cycles as well. Two-hop walks are common (1.44% of absent and 3.27% of present lookups), so 6.5 is
reached only because the equal-key merge and the recent-key cache keep most windows of blank, solid and edge areas
away from the banks and repeated keys away from the chains, and the blank and solid keys are loaded at home. The
sustained-workload run (``+test=workload``) measures the figure over nine cases and decides whether 16 stays. With
the cache offered walks alone its least case is 6.615 windows a cycle, so 16 stays. Depths of 32 slots, or 16 cache
entries with the bank lookups still offered, reach 7.744 and 6.666 in the same run, but the first adds 2,566 um2 (22%)
to the partition's synthesized area.

Bank queues
~~~~~~~~~~~

With a new key in both lanes, a partition sends 2 lookups a cycle over four banks, half a lookup a bank, and the two
lanes meet on one bank in one group out of four. The loser waits one cycle, which the reorder buffer hides. A queue
above 2 entries needs several such meetings in a row on one bank, so the P0 to P3 hold is rare. The depth of 4 is
the least that the hold allows, as derived under `Stall`_.

Output
~~~~~~

The output sends one record a cycle, so at 6.5 windows a cycle no more than one window in 6.5 (15%) can be sensitive
on average. Records that come together cost the rate much sooner, because a sensitive pattern repeats along an edge.
On some layouts 5% of the windows sensitive already hold it to 6.2 windows a cycle. Denser stretches slow the stream
through ``res_ready`` and ``win_ready``, with no loss.


Table access
------------

You load the tables over APB with the stream stopped, as the interface describes. The acceptance of TBL_CMD is decided
in ``clk`` when the request arrives there, never from the synchronized STATUS bits in ``pclk``, which are two or three
cycles old. The ``clk`` side accepts a write or read only while LOAD is in effect in ``clk``, ``s_axis_tready`` has
been low since LOAD took effect, the block is drained, ``bist_mode`` is clear and ``clk`` is out of reset.
``s_axis_tready`` then stays low until LOAD is cleared, and the root clock gates are held open for the access.

This closes two hazards.

Write against traffic
  If a write could be accepted while the stream is free to start, for example on a stale IDLE while LOAD is being
  cleared, a beat could enter in the same cycle. Its windows would see the new entry in some partitions and the old one
  in others, or a walk would read an overflow entry that changes under it, and the result would depend on timing.
  Deciding in ``clk``, with LOAD in effect and the block drained, leaves no window in flight and none arriving.

Stale cache after an overflow write
  The recent-key cache holds results that came from chains. A write to the overflow table alone does not touch the
  partitions' banks, so a cache cleared only by bank writes would keep serving the old result of a key whose chain
  entry has changed. The top therefore pulses ``tbl_flush`` to all partitions for each accepted write, class or
  overflow.


Clocks and modes
----------------

.. list-table::
   :header-rows: 1

   * - Clock
     - ``func``, ``bist``
     - ``shift``, ``capture``
     - Domain
   * - ``clk``
     - 941 ps
     - 10 ns
     - everything except APB and TAP
   * - ``pclk``
     - 10 ns
     - 10 ns
     - APB slave registers
   * - ``tck``
     - 20 ns
     - 20 ns
     - TAP controller and its registers

The three clocks are asynchronous in ``func`` and ``bist``. Every crossing goes through a ``pcl_sync`` of two stages,
or is held stable by the APB handshake. In ``shift`` and ``capture`` the tester drives ``clk`` and ``pclk`` at
100 MHz from two pins. Setup uncertainty is 28 ps and hold uncertainty 8 ps on all clocks in all modes, and the
derates are 5% early and late.

.. list-table::
   :header-rows: 1

   * - Mode
     - ``test_mode``
     - ``bist_mode``
     - ``scan_en``
     - Use
   * - ``func``
     - 0
     - 0
     - 0
     - normal operation
   * - ``shift``
     - 1
     - 0
     - 1
     - scan load and unload at 100 MHz
   * - ``capture``
     - 1
     - 0
     - 0
     - scan capture at 100 MHz
   * - ``bist``
     - 0
     - 1
     - 0
     - memory BIST at 941 ps

``test_mode`` and ``bist_mode`` are driven by registers of the TAP instruction decode, and the SDC sets their case
analysis on the outputs of those registers. In ``bist`` the case analysis of ``bist_mode`` is set on the output of its
``clk`` synchronizer, which stops the stream and refuses table access. The memories are switched by the BIST
control's own register behind it (``bist_own``), which no case analysis fixes, so ``func`` and ``bist`` both time the
memory multiplexer paths. ``scan_en`` is a top port.

Scan capture and shift across ``clk`` and ``pclk``
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

In each capture cycle the tester pulses exactly one of ``clk`` and ``pclk``. A path from a ``clk`` flip-flop to a
``pclk`` flip-flop, or back, is then launched by one pulse and captured by the other clock's next pulse, a tester
cycle later. The capture SDC keeps the setup checks between the two clocks and removes the same-edge hold checks
between them, with this rule as the written reason. The ATPG setup must follow the same rule.

The reason is a hold race. The two clocks come from separate tester pins, and their edges at the flip-flops differ by
the tester's channel skew plus the difference between the deep ``clk`` tree, with its root gates, and the short
``pclk`` tree. No tree balancing on the die controls the tester part. With both clocks pulsed at one edge, a launching
flip-flop whose clock arrives early can change the data before the capturing flip-flop has sampled it.

Shift pulses both clocks, and the chains cross between the domains, so every scan crossing has a lockup latch. A
chain passes from ``pclk`` to ``clk`` at most once and never back, and it enters each partition through one more
latch. The latch is transparent while the launching clock is
low, so the data changes half a shift cycle (5 ns) after the launching edge. The shift SDC adds a tester skew of
150 ps between the ``clk`` and ``pclk`` pins to the uncertainty of the paths between them, and you must keep the
tester within it. The 5 ns half cycle covers the 150 ps and the difference in insertion delay of the two trees many
times over.


Clock gating
------------

The clock arrives at the south edge and climbs the spine. A root gate for each partition stops that partition's
whole tree when it has nothing in flight and nothing arriving. The gate is placed in the spine beside the partition's
clock pin, and a top register next to it drives the enable. That register gives the partition's ``idle`` output and
the window former's plan a full cycle each. The window former asserts its share of the enable a cycle
ahead of the issue, which opens the gate in time, and the gate closes no more than a cycle after the partition goes
idle.

Each root gate is held open in three cases:

- While ``rst_n`` is in effect and for 16 cycles after its release. The release takes three edges to reach the
  partition registers and the first ``idle`` after it two more, so a partition always sees its reset release.
- During a table access, because ``tbl_*`` are ordinary clocked ports of an idle partition.
- While the synchronized ``bist_mode`` is set, because the BIST engines need their clocks with no traffic.

The window former, the line buffers and the collector have gates of their own, which close when they hold no beat,
no read or no group. Synthesis adds leaf gates on register groups that hold data only while valid. The test enable
of each gate is ``scan_en`` or ``test_mode``, so all gates are open in ``shift`` and ``capture``.

The root gates are needed for the idle limit. With the stream stalled, standard-cell power must stay within 15% of its
full-load value, because the inspector stalls between swaths and its cooling is designed for average power. Leaf gates
alone leave the trunk and the partition trees above them switching, and that misses the limit. The partitions hold about
85% of the instances (4 x 24,000 of 113,000), and the root gates stop their trees entirely. What remains at idle is the
top's trunk up to the root gates, the registers that stay clocked (synchronizers, gate enables, control and counters),
the ``pclk`` and ``tck`` domains, and leakage.

.. list-table::
   :header-rows: 1

   * - Idle power, share of full-load standard-cell power
     - TT
     - SS
   * - top trunk and spine tree up to the root gates
     - 1.70%
     - 1.61%
   * - always-clocked top registers
     - 1.42%
     - 1.40%
   * - ``pclk`` and ``tck`` domains
     - 0.22%
     - 0.21%
   * - leakage
     - 0.48%
     - 5.40%
   * - gated top trees and registers, other top logic, partitions
     - 0.11%
     - 0.11%
   * - total, limit 15%
     - 3.93%
     - 8.73%

The figures come from ``make idle-power`` on the databases after the clock tree, with estimated parasitics and
switching activity from gate-level runs of the bench's idle and workload tests (Top level, scan, clock tree and
first routing, in the runs folder). Full load is 47.0 mW at TT and 39.5 mW at SS. They are estimates until the
routed layout replaces them.

Clock trees as built
~~~~~~~~~~~~~~~~~~~~

The tree builder balances the branches behind clock gates only coarsely, and left whole gated groups
40 to 50 ps ahead of the other registers. After the tree is built, each gate or leaf whose registers
arrive on average more than 25 ps ahead of the mean register arrival at SS gets a buffer ahead of it,
for up to four rounds. This keeps the port registers within the port skew limit of 5% of the period.

At the top, the four root gates hang on a trunk of their own from the clock port, so that the
partitions' deeper trees see the clock early. A chain of buffers at the port then delays the top's
register trunk by the difference between the partitions' mean register arrival and the top's, at SS,
each register's arrival taken midway between its early and late latency as the port budgets take it.
The partitions' mean is their clock pin's arrival plus the partition's own mean insertion at the edge
that the pin sees, which the partition's abstract stage measures at edges from 0 to 120 ps. The
timing views give only the shortest and longest clock paths; the release's tree stage added their
midpoint (340.4 ps) to the pins' late arrival and set the top's late arrival against it, while the
partition's registers' mean late arrival is 361.0 ps at a step edge. Whole stages set the delay to within half a stage, and then the chain's buffers move one
threshold voltage at a time (RVT, LVT, SLVT) while that brings the two means closer. The repair stage
after routing runs the same trim on the extracted routes, both ways, since the one long wire from
the chain to the main tree's root moved the top's registers by 16 to 19 ps between two builds of equal
placement. A threshold voltage swap keeps the cell's footprint, so no route changes. With the two
means equal, the flat reading of the die, whose mean the partitions' registers set, and the
hierarchical reading, whose mean is the top's registers' alone, count the port budgets from registers
of nearly the same arrival. The SRAMs' clock pins are left off while
the tree is built, because the tree builder otherwise gives them a shorter tree of their own and
clocks them ahead of the registers that drive their addresses. Each SRAM then gets a clock buffer of
its own at its clock pins, driven from the input of the nearest leaf buffer of its own gate's tree,
so that it is clocked with that leaf's registers. Where that leaf stands more than 10 um away, a feed
buffer beside the leaf drives the wire to the SRAM's buffer, so that neither the shared net nor the
SRAM's pins (25 fF each) see the long wire. Hanging the SRAM pins on the leaf itself gave the leaf's
registers a 390 ps clock edge at SS. The SRAMs then take part in the balance of gates and leaves like
the registers: left out, they kept the arrival of the leaf inputs, up to 200 ps ahead of the
registers that drive their addresses once those had been delayed. Tree buffers whose loads see an
edge slower than 45 ps at SS on estimated wires are made the largest size before the balance.

At the top, a leaf whose registers spread over more than 60 um (half perimeter) gets a copy of its
driver for half of them, fed from the same net, so that both halves keep their depth in the tree. The
root gates' trunk has a repeater every 100 um.

Clock nets keep the default width at both levels. A rule of twice the width and spacing on the nets
above the leaves was tried in the partition, and detailed routing could not clear the M4 and M5 shapes
that it made (942 "Rect Only" violations still left after five rounds), since the kit allows only set
widths on those layers.

Hold repair
~~~~~~~~~~~

The clock tree stage and global routing repair hold against the flow's own constraints. These are the
``func`` constraints with ``scan_en`` and ``test_mode`` left free, so that shift paths are timed at core
speed and repaired too. After routing, hold is judged mode by mode. Each of ``func``, ``shift``,
``capture`` and ``bist`` is read at FF and TT as sign-off reads it, one mode and corner to a session,
on the extracted routes, and setup is read the same way at SS. Every endpoint whose worst hold over
the modes is under 10 ps gets a chain of delay cells, grown one cell or one size at a time. Each step
is timed in the repair session, and a step is kept only while the worst mode's setup, less what the
step costs, stays above the setup margin.

Two kinds of endpoint are judged otherwise at the top. In ``shift`` and ``capture`` the clock gates' test
enable is held at 1, and the sessions' timer (OpenSTA) then passes no clock edge through a gate, so the
registers behind the gates are untimed there while sign-off times them: an endpoint that no mode session
times for hold, in practice a scan input of such a register, is judged in the repair session's own
reading, with the test pins free. And an endpoint whose worst hold path starts at an input port is held
to the 10 ps margin plus 25 ps. Each port's budget counts from the register nearest the mean clock
arrival, the top's own in the hierarchical reading and the die's in the flat one; the register trunk
makes the two agree at SS, where the port setup paths bind, and at FF the flat reading's reference then
lies about 22 ps earlier, because the trunk's long wires do not speed up with the cells.


Resets
------

``rst_n`` resets the ``clk`` domain, ``presetn`` the APB registers and ``trst_n`` the TAP. The ASAP7 library offers no
scan flip-flop with an asynchronous reset, so all flip-flops except those of the TAP take a synchronous reset, driven by
a two-stage synchronizer in their clock domain. The clocks must run during reset. Each partition gets the
synchronized ``rst_n`` as a data input and registers it again. The minimum lengths are those of the interface
(Hippocampus-PCL interface, section Resets). Below is why they suffice.

.. list-table::
   :header-rows: 1

   * - Reset
     - Minimum
     - What the length covers
   * - ``rst_n``
     - 64 ``clk``
     - 2 synchronizer stages and the CORE_RESET register (3 ``clk``), then 5 ``pclk`` cycles (53.1 ``clk``) in which
       the ``pclk`` side sees CORE_RESET and refuses a new core access (one cycle of phase, two synchronizer stages,
       one to end the access with ``pslverr``, one spare), then 3 ``clk`` cycles in which a request raised just before
       is synchronized and answered in ``clk`` while the reset still holds. 3 + 53.1 + 3 = 59.1, so 64 leaves 4.9
       cycles. A request raised earlier is answered in ``clk`` whatever the reset's length.
   * - ``presetn``
     - 4 ``pclk``
     - one cycle of phase, two synchronizer stages and one edge to clear the registers
   * - ``trst_n``
     - 2 ``tck``
     - The TAP is reset at once. The 40 ns let the cleared ``bist_mode`` reach ``pclk`` (at most three cycles,
       30 ns) and ``clk`` before the TAP can leave Test-Logic-Reset.

The ``rst_n`` minimum assumes ``pclk`` at 100 MHz. With a slower ``pclk``, hold ``rst_n`` for five ``pclk`` cycles
and five ``clk`` cycles. The root gates need no extra length, because they are held open from the first cycle of the
synchronized reset.

Each reset alone does the following.

``rst_n``
  Clears the stream, window former, partitions, collector, counters, BIST engines and BIST result. The ``clk`` side of
  the handshake answers a raised request, as described under `APB slave and table-load path`_. The tables keep their
  contents, and the recent-key caches are cleared. ``s_axis_tready`` and
  ``m_axis_tvalid`` must be low from the first edge that samples ``rst_n`` low, which is two edges before the
  synchronized reset acts, so both are also gated by ``rst_n`` itself after their output registers. The raw pin
  enters no register there, so its assertion cannot leave one metastable. These two paths are asynchronous, and the
  SDC bounds them to a period with that reason. An APB access to a core register ends with ``pslverr`` while the
  ``clk`` domain is in reset, except a table write already sent to the tables, which ends OKAY. Afterwards the stream
  waits for a frame start.

``presetn``
  Clears CTRL, TBL_INDEX, TBL_WDATA, TBL_RDATA and the ``pclk`` side of the handshake. Clearing LOAD lets the stream
  resume. An access cut short in ``clk`` finishes there, and the next access waits until its acknowledge has returned
  to 0.

``trst_n``
  Puts the TAP in Test-Logic-Reset with IDCODE and clears ``test_mode`` and ``bist_mode``. A running BIST stops, done
  reads 0, and STATUS.RELOAD stays set.

No port accepts a transfer in reset. ``s_axis_tready`` and ``m_axis_tvalid`` are low, core APB accesses not yet
taken in ``clk`` are refused with ``pslverr``, ``pready`` is low during ``presetn`` and at the first three rising edges
after, and the partitions' ``win_ready``, ``res_valid`` and ``ovf_req_valid`` and the top's ``ovf_req_ready`` and
``ovf_rsp_valid`` are low.


Memory BIST and resynchronization
---------------------------------

BIST writes March backgrounds into all macros, the line buffers included. When it ends, the line buffers hold
solid and checkerboard words where the seven rows above the current row used to be, and the tables are gone
(STATUS.RELOAD).

The stream therefore waits for a frame start after BIST (STATUS.RESYNC), as after ``rst_n``. If it resumed in the
middle of a frame, the window former would count seven valid rows above the next beat and read the BIST backgrounds
as those rows. Every window of the next seven rows would get a wrong key and could leave as a false sensitive record.
A frame start resets the count of valid rows to 0, so each row is read only after the stream has written it again.


Test
----

Scan chains
~~~~~~~~~~~

There are 32 chains. Each partition has eight segments (``scan_in[7:0]``, ``scan_out[7:0]``), whose lengths differ
by one flip-flop at most. The flip-flops of the top form 32 segments in placement order. Chain i enters at
``scan_in[i]``, passes top segment i and a lockup latch, continues through segment i mod 8 of partition i / 8 and
leaves at ``scan_out[i]``. The layout flow writes the chains as a SCANDEF and as a table with one row for each
element.

Lockup latches sit at each partition boundary and wherever a top segment passes from ``pclk`` to ``clk``
flip-flops. Within a top segment the ``pclk`` flip-flops come first, so each segment crosses once at most. No run of
one clock ends on the first stage of a synchronizer, because that stage would then drive a lockup latch as well as
its second stage. A segment whose run would consist of first stages alone takes one more flip-flop of that clock
from its neighbour. The TAP registers are not scanned, since they hold the test mode during scan.

.. list-table::
   :header-rows: 1

   * - Chain length
     - Value
   * - partition segment, 7,215 flip-flops / 8
     - 901 or 902
   * - top segment, 3,764 flip-flops / 32, the TAP's aside
     - 117 or 118
   * - chain, sum of the two
     - 1,018 to 1,020 (0.2% apart)
   * - lockup latches at the top
     - 40 (32 partition entries and 8 crossings from ``pclk`` to ``clk``)

TAP
~~~

The TAP has a 4-bit instruction register with BYPASS, IDCODE, SCAN_MODE, MBIST_RUN and MBIST_STATUS, with codes and
data registers as in the interface. SCAN_MODE sets ``test_mode``, and you then shift with ``scan_en`` high. MBIST_RUN
sets ``bist_mode`` and starts BIST on each entry into Run-Test/Idle.

BIST timing
~~~~~~~~~~~

March C- makes 10 operations a word (w0, r0 w1, r1 w0, r0 w1, r1 w0, r0), and it runs with a solid and a checkerboard
background on all 25 macros at once.

.. list-table::
   :header-rows: 1

   * - Macro
     - Words
     - Cycles, 2 backgrounds
   * - bank and overflow (``fakeram_256x128``)
     - 256
     - 256 x 10 x 2 = 5,120
   * - line buffer (``fakeregfile_64x64``)
     - 64
     - 64 x 10 x 2 = 1,280
   * - start, drain, element turn-arounds and done
     -
     - about 80, estimated
   * - total, limit 20,000
     -
     - about 5,200

The 256-word macros set the time, about a quarter of the limit. The bench prints the measured figure as
``bist_cycles``.


Floorplan
---------

The outline is 1.4 times as wide as it is tall. The top's macros and logic occupy a vertical spine down the middle,
with two partitions on each side: ``u_part0`` north-west, ``u_part1`` south-west, ``u_part2`` north-east and
``u_part3`` south-east. The two partitions of a side are stacked with a horizontal channel between them. No channel
is wider than 12 um, and that includes the gaps between the partitions and the spine. The east copies are flipped
about the vertical axis so that the pins of all four partitions face the spine.

Pins
~~~~

.. list-table::
   :header-rows: 1

   * - Pins
     - Side
   * - raster input (68)
     - west edge, at the mouth of the west channel
   * - results (130)
     - east edge, at the mouth of the east channel
   * - APB, TAP, ``clk``, ``rst_n``, scan (156)
     - south edge, at the spine
   * - partition ports (646 a partition)
     - the partition edge that faces the spine

A channel mouth of 12 um offers 125 M4 and 93 M6 pin places at every second track, 218 in all, enough for the 130
result pins. A partition edge of 115 um offers 599 M4 and 449 M6 places at every fourth track, 1,048 in all, for 646
pins.

The raster wires run buffered along the west channel to the input register at its spine end, about 150 um. After the
380 ps outside, 941 - 380 = 561 ps remain, about 510 ps after uncertainty and setup. The output register stands at the
east edge, so the 470 ps outside meets only a short wire, and the path from the collector to it is an internal one of
a whole cycle.

Spine
~~~~~

The spine is as wide as its three columns. The seven line buffers stand in one column on the west side, mirrored so
their pins face east, 7 x 28 = 196 um tall and centred on the middle. The window former, arbiter and collector fill a
column of about 25 um beside them. The two overflow macros stand in the east column, north and south of the middle,
with the arbiter between them and the collector at the middle of the east side. 8.36 + 25 + 16.72 gives a spine of
about 50 um. The macros block only M1 to M4, so the partition signals cross them on M5 to M7.

As built, the line buffers stand in two columns of four and three on either side of the window former, and
every macro column stands 4 um off the partitions' pin edges. Closer than that, the macros' obstructions close
the M2 to M4 routing to the partition pins. The two overflow macros stand at the north and south ends of the
spine's east side, 12 um inside the core, with the arbiter and the collector between them. The wires from the
partition pins to the middle of the spine are fewest at its ends, so the macros' obstructions cost the least
vertical tracks there. Standing beside the middle, they left the spine's east half with 555 overflow in global
routing, most of it on M3, M5 and M7 between the overflow macros and the collector.

Inside a partition
~~~~~~~~~~~~~~~~~~

Data enters at the pin edge, travels inward to the macros and comes back. The four bank macros sit on the side away
from the pins, as two mirrored pairs.
Their signal pins are on one long edge, on M4, so in each pair one macro is mirrored and the two pin edges face one
channel of 12 um between them. That channel holds the two banks' comparators and their hold buffers. A pair is
16.72 + 12 + 16.72 = 45.4 um wide and 84 um tall. Side by side with a 2 um gap, the two pairs take 93 um of a
140 um partition, against its outer edge, and leave 47 um at the pin edge and a strip of 31 um along the channel for
the logic. The canonicalizers, hashes and bank queues are placed between the pins and the macros, and the reorder
buffer and output registers back at the pin edge.

First sizes
~~~~~~~~~~~

The partition is sized from its flip-flop and macro area at 54% utilization, which counts cells and macros over the
core. The plan's estimate is about 2,800 flip-flops. The key store and the reorder buffer add about
16 x 2 x (64 + 37) = 3,232 more if they are built of flip-flops, so the implementation holds more. The clock tree and
repair add 8% to 24% of cell area in ASAP7.

.. list-table::
   :header-rows: 1

   * - Partition
     - Plan
     - Implementation
   * - flip-flops
     - 2,800
     - 7,286
   * - flip-flop area (``SDFHx1``, 0.3645 um2)
     - 1,020 um2
     - 2,656 um2
   * - cell area, with the bank hold buffers
     - 2,500 um2
     - 6,653 um2 (scan netlist)
   * - cell area after tree and repair (x 1.24)
     - 3,100 um2
     - 7,148 um2 at sign-off of the released partition
   * - macro area, 4 x 16.72 x 84
     - 5,620 um2
     - 5,620 um2
   * - core at 54%, (cells + macros) / 0.54
     - 16,100 um2, for example 140 x 115 um
     - 24,620 um2, built as 175.0 x 140.7 um

With partitions of 140 x 115 um, a spine of 50 um, a 12 um channel between the stacked partitions and 2 um at each
die edge, the die is 2 x 115 + 12 + 4 = 246 um tall. At 1.4:1 it is 344 um wide, and 344 - 2 x 140 - 50 - 4 leaves
5.2 um between each partition and the spine. The measured partition is larger, so the die is derived again in the same order
from the placed partition of 177.7 x 141.8 um: 415.4 x 296.7 um at 1.400:1, with a spine of 58.9 um and
channels of 11.85 um (first placement, recorded in the runs folder).

.. list-table::
   :header-rows: 1

   * - Top
     - Value
   * - macro area, 7 x 8.36 x 28 + 2 x 16.72 x 84
     - 4,450 um2
   * - top flip-flops
     - 3,764 scan flip-flops and the TAP's 101
   * - top cell area
     - about 2,700 um2 (7,145 um2 with the macros)
   * - spine utilization, (cells + macros) / (50 x 246)
     - 41% over a spine of 58.9 x 296.7 um


Power grid and IR drop
----------------------

Partitions use M1 to M6. Their rails are on M1 and M2, their straps on M5 and M6, and their supply pins on the M6
straps. The M5 and M6 straps run over the bank macros, which block only M1 to M4, and drop vias onto the macros' M4
supply pins. Top signals use M1 to M7. M7 straps of the top land on the partitions' M6 pins, and M8 and M9 carry
only power.

The bumps sit on a 50 um grid over the whole block, VDD and VSS alternating like a checkerboard, so bumps of one rail
are 70.7 um apart along the diagonal. Inside the array no point is farther than 50 um from a bump of each rail. Under
each 20 x 20 um pad the bump connects to the M9 straps, and the top's IR analysis uses these connections as its
sources.

The requirement allows 3% of static drop on each rail with the full-rate workload scaled by 1.25. Static drop is
proportional to current, so this is 3 / 1.25 = 2.4% at the workload itself, for both levels together. A partition's grid
is short and dense, and it gets 0.5%. The top carries the whole block's current from the bumps to the partition pins and
its own cells, and it gets 1.9%.

.. list-table::
   :header-rows: 1

   * - Power at the workload
     - Each
     - Count
     - Total
   * - ``fakeram_256x128``, banks and overflow
     - 1.4 mW
     - 18
     - 25.2 mW
   * - ``fakeregfile_64x64``, line buffers
     - 0.5 mW
     - 7
     - 3.5 mW
   * - standard cells, partition
     -
     - 4
     - to be measured by the workload run
   * - standard cells, top
     -
     - 1
     - to be measured by the workload run

A partition's macros take 5.6 mW and the spine's 6.3 mW.


Budgets
-------

.. list-table::
   :header-rows: 1

   * - Item
     - Budget
     - Measured by
   * - instances
     - 24,000 a partition and 17,000 at the top, under a locked ceiling of twice that
     - cell count at first synthesis
   * - throughput
     - 8 windows a cycle peak, at least 6.5 sustained
     - ``+test=workload``, ``sustained_windows_per_cycle``
   * - latency
     - at most 14 cycles at the ports
     - ``+test=latency``, ``latency_cycles``
   * - BIST
     - at most 20,000 cycles, about 5,200 planned
     - ``+test=bist``, ``bist_cycles``
   * - timing
     - setup at 941 ps in SS 0.63 V 100 C, with 5% OCV and 28 ps uncertainty, and hold at FF with 8 ps, in all
       modes
     - sign-off
   * - SLVT share
     - at most 28% of instances
     - project script on the final netlist
   * - idle power
     - at most 15% of full-load standard-cell power
     - project script on the ``+test=idle`` activity
   * - IR drop
     - 2.4% at the workload, of which 0.5% partition and 1.9% top
     - sign-off
   * - layers
     - partitions M1 to M6, top signals M1 to M7, M8 and M9 for power alone
     - sign-off and the floorplan check
   * - utilization
     - 54% in each partition, channels at most 12 um
     - floorplan check after placement and routing
   * - scan chains
     - 32 chains, lengths within 3% of each other
     - floorplan check and the scan shift simulation
