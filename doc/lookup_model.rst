Lookup ordering models
======================

The ordering of the lookup path is checked in two Murphi models before its RTL is written. The partition model
(``model/murphi/partition.m``) follows one lookup partition cycle by cycle, from the input buffer through the bank
queues, the chain walker and the reorder buffer to ``res_*``. The message model (``model/murphi/system.m``) follows the
hop requests and responses between the partitions and the overflow arbiter, and the results between the partitions
and the collector. Both are explored exhaustively at the smallest size at which requests collide.

You run both with ``make model``. It translates each model with rumur (Debian package ``rumur``), compiles the verifier
with ``-O2 -mcx16``, runs it on four threads in ``build/model``, and keeps each log there. A run passes only when rumur
reports no error and every cover statement of the model was reached, and it fails after five minutes. The target then
builds each model again with a known fault (the ``FAULT`` constant) and fails unless the verifier finds it, so every
check is seen to fail once. The whole target takes about eleven minutes.

.. list-table::
   :header-rows: 1

   * - Run
     - States
     - Rules fired
     - Time (4 threads)
   * - ``partition``
     - 2,409,321
     - 5,872,407
     - 175 s
   * - ``partition_depth2``
     - 2,151,683
     - 5,472,473
     - 163 s
   * - ``system``
     - 2,056,038
     - 18,371,290
     - 66 s


Partition model
---------------

The model holds every register of the partition that takes part in ordering: the input buffer, P0 to P7, the bank
queues, the P5 and P6 lookups of each bank, the reorder buffer with its key store, the walk queue, the hop request
register and the queue of outstanding hops, and the recent-key cache. Each rule firing is one clock cycle. In every
cycle the environment chooses whether a group is offered on ``win_*``, the keys of the group that enters P3,
``res_ready``, ``ovf_req_ready``, and whether the top returns the oldest outstanding hop. Keys are chosen at P3
because P0 to P2 do not look at them, which keeps those stages small in the state.

.. list-table::
   :header-rows: 1

   * - Parameter
     - ``partition``
     - ``partition_depth2``
     - Design
   * - ``LANES``
     - 2
     - 2
     - 2
   * - banks
     - 2
     - 2
     - 4
   * - ``ROB_GROUPS``
     - 3
     - 3
     - 16
   * - ``BANK_QUEUE_DEPTH``
     - 3
     - 2
     - 4
   * - ``WALKS``
     - 2
     - 2
     - 8
   * - ``CACHE_ENTRIES``
     - 2
     - 1
     - 4
   * - ``HOP_LIMIT``
     - 2
     - 2
     - 16
   * - table images
     - both, with writes
     - second only
     - any

Both runs use three keys, two class entries and two overflow entries. Keys 0 and 1 share a home entry in bank 0 and
key 2 lives in bank 1, so different keys meet on one bank. A table write, allowed only while the partition is
drained, switches between two table images:

.. list-table::
   :header-rows: 1

   * - Key
     - First image
     - Second image
   * - 0
     - found at home
     - found after one hop
   * - 1
     - found after one hop
     - found at home
   * - 2
     - absent at home
     - hop-limited after two hops on a chain that points to itself

A lookup that the recent-key cache still served from the first image would return the wrong entry, so the data check
also covers the cache clear. The ``partition_depth2`` run exists because at three reorder-buffer slots a hold meets a
newly accepted group only when a single queued lookup starts the hold, which needs a queue depth of 2. It is the run
that puts groups through the input buffer.

The model checks these properties:

* Every result that leaves on ``res_*`` equals the table lookup of the interface (section Table entries and lookup)
  for the table in force, and groups leave in the order in which they were accepted.
* No bank queue, input buffer, walk queue, reorder buffer or outstanding-hop queue overflows, and ``win_ready`` is
  never high while the reorder buffer is full.
* A bank result arrives only for a lane that waits for the bank, and a hop response only for a lane that walks.
  Neither path has a stall, so the walker never waits for reorder-buffer space and the reorder buffer never waits for
  a bank.
* From every reachable state the partition drains within 64 cycles once the input stops and ``res_ready``,
  ``ovf_req_ready`` and the hop responses come without delay. This is the deadlock check. It shows one path to the
  drained state for every state, not that every environment reaches it.

Covers make sure that each run reaches a full bank queue, the hold, a full reorder buffer, ``WALKS`` outstanding
hops, an equal-key follower and a hop-limited result, and that the ``partition_depth2`` run uses the input buffer.

The partition model leaves out the following:

* Canonicalization, hashing and field select. A key is a number from 0 to 2, and a result is absent, hop-limited or
  the number of the matching entry. Orientation is not modelled, so the model does not show that each follower keeps
  its own orientation.
* Groups with empty lanes. At ``LANES`` = 2 every group is full.
* Table reads, ``tbl_flush`` without a write, and BIST.
* The hop latency. The top may answer a hop one cycle or any number of cycles after the request handshake, always in
  request order, which includes the fixed latency of the design.
* A full input buffer. At three slots ``win_ready`` falls before a second group can meet a hold, so the buffer holds
  at most one group in both runs, and the rule that keeps it from overflowing (decision 2) is argued in finding 1, not
  checked. A run with four slots passed 58 million states in 15 minutes without finishing and was stopped.

Decisions
~~~~~~~~~

The specification leaves these points open. The RTL must make the same choice as the model.

#. A group takes its reorder-buffer slot when it is accepted on ``win_*``, whether it goes straight into P0 or waits
   in the input buffer. The free-slot count for ``win_ready`` therefore counts every accepted group.
#. ``win_ready`` is loaded every cycle from values at the start of that cycle: it is high in the next cycle when at
   least two slots are free and the input buffer is empty. See finding 1.
#. While P0 to P3 hold, P3 passes nothing and the P4 register is cleared, so P4 works on an empty group in the next
   cycle. See finding 2. A held P3 completes its cache hits and writes the key store only in the cycle in which it
   passes to P4.
#. A follower lane completes in the same cycle as the lane that it follows, wherever that lane completes (P6 or the
   end of a walk). A group whose last lanes are followers of a P6 result therefore also uses the P6 bypass.
#. The oldest group moves to P7 when every lane was done at the start of the cycle or completes in P6 in this cycle.
   Cache hits and walk ends are written into the reorder buffer and retire one cycle later. The slot stays taken while
   its group is in P7 and is freed at the ``res_*`` handshake.
#. Up to ``BANKS`` + 1 lookups can complete in one cycle. All of them are written into the recent-key cache in the
   same cycle, the walk end first and then the banks in ascending order. A key that is already there, also from a
   write earlier in the same cycle, is not written again. Fewer write ports would change no result, only the hit rate.
#. In one cycle a walk that rejoins the walk queue after a response goes ahead of new walks from P6, which join in
   ascending bank order.
#. The walker counts a hop as outstanding from the cycle in which it enters the request register until its response
   is compared. It issues from the head of the walk queue when fewer than ``WALKS`` hops were outstanding at the start
   of the cycle and the request register is empty or hands its request over in this cycle.
#. The lookup rules of the interface are applied in their order after each hop: a match ends as found, a clear chain
   flag as absent, and only then a walk that has made ``HOP_LIMIT`` hops ends as hop-limited. An entry at hop 16 that
   does not match and has its chain flag clear is therefore absent, not hop-limited.


Message model
-------------

The message model contains two partitions with one lane each, the overflow arbiter with two macros, and the collector.
Each partition keeps a reorder buffer of two windows, a walk queue, the hop request register and up to two
outstanding hops, and an output register. The home read of each window completes in any cycle and in any order
between windows, which stands for the bank queues. The top keeps a request queue for each partition, one read
register for each macro and one response register for each partition. The collector keeps an input queue for each
partition. In every cycle the environment chooses whether a group is dealt, its keys, and which waiting home read
completes in each partition.

.. list-table::
   :header-rows: 1

   * - Parameter
     - Model
     - Design
   * - partitions
     - 2
     - 4
   * - lanes
     - 1
     - 2
   * - overflow macros
     - 2
     - 2
   * - reorder buffer
     - 2 windows
     - 16 groups
   * - ``WALKS``
     - 2
     - 8
   * - request queue and collector queue
     - 2 each
     - 2 each
   * - ``HOP_LIMIT``
     - 2
     - 16

Every window walks. Key 1 is found after one hop on overflow entry 0 (macro 0). Key 2 is found after two hops, on
entry 1 (macro 1) and then entry 2 (macro 0). Both partitions read the same overflow entries.

The model checks these properties:

* Every group that the collector sends holds, for each partition, the result of the window that the partition took
  in that group, and that result equals the table lookup. The collector takes a group only when every partition has
  a result.
* A hop response reaches a partition only when it has a request outstanding, it answers the oldest one (its pointer
  is checked), and it belongs to a window that walks. A partition never receives two responses in one cycle.
* No request queue, collector queue, walk queue or outstanding-hop queue overflows.
* The arbiter grants at most one request for each macro in a cycle, and a request at the head of its queue waits at
  most one cycle, as round robin over two partitions allows.
* No state is a deadlock, with rumur's stuttering check: in every reachable state some input changes the state.

Covers make sure that both partitions ask for one macro in the same cycle, both macros are read in one cycle, a
partition has two hops outstanding, a request queue is full, the collector waits for one partition, and a second hop
is issued.

The message model leaves out the following:

* The partition pipeline, which the partition model covers, and lanes: each partition takes one window a group.
* Home hits. Every key walks, so that the arbiter sees the most traffic. Absent and hop-limited walks are covered by
  the partition model.
* Output stalls on ``m_axis``. The collector sends a group in every cycle in which it has one. With stalls allowed the
  run did not finish in five minutes.
* The drain check of the partition model. It passed on this configuration in 829 s, which is too long for a normal
  run, so the ``DRAIN_CHECK`` constant turns it off and rumur's deadlock check stands in for it. The stuttering check
  finds a stuck state but not a cycle of states that never drains.
* Starvation under sustained load beyond the head-of-queue wait check above.

Decisions
~~~~~~~~~

#. The window former deals a group to every partition in the same cycle, and only when every partition can take it.
   The n-th result of every partition then belongs to the n-th group, which is what the collector relies on.
#. The top keeps a request queue of two entries for each partition. ``ovf_req_ready`` is a register, high in the next
   cycle when the queue holds fewer than two entries after this cycle's grant and arrival. Because the count includes
   this cycle's arrival, one free entry is enough; the interface's rule of room for two items is needed only when
   ready is taken from the count at the start of the cycle.
#. The arbiter looks only at the head of each request queue. A head that asks for a macro that another partition
   holds blocks the request behind it, even when that one asks for the free macro. Each macro keeps a round-robin
   pointer that moves to the partition after the one it granted.
#. A granted request is read in the macro in the next cycle and lands in the partition's response register in the
   cycle after that, where the partition compares it. Each partition has at most one grant a cycle, so it never gets
   two responses in one cycle.
#. The collector keeps a queue of two results for each partition. ``res_ready`` is a register, high in the next cycle
   when that queue holds fewer than two results. The collector takes a group when every queue has one.


Findings
--------

The findings below change the specification: the first three its section Lookup partition, the fourth its
description of the overflow arbiter. Each one names the directed test that reproduces it at the top level.

1. **The input buffer overflows when** ``win_ready`` **follows the reorder buffer alone.** With two lanes on one bank
   in every group and distinct keys, a bank queue reaches three entries and P0 to P3 hold for three cycles (start
   counts 3, 4 and 3). ``win_ready`` stays high because the reorder buffer has room, a group arrives in each held
   cycle, and the third one finds the two-entry input buffer full. After any hold the buffer also stays full, since
   one group leaves for P0 and one arrives each cycle. The fix is decision 2: ``win_ready`` also requires an empty
   input buffer at the start of the cycle. Then at most two groups arrive after the buffer was last empty. This
   counterexample needs at least six reorder-buffer slots, so it was found by working the case through, not by the
   model (see what the partition model leaves out).

   Test: send a raster whose windows give partition 0 two different keys homed in one bank, none of them in the
   recent-key cache, in at least six groups back to back, with ``m_axis_tready`` high. Every record must arrive, in
   order.

2. **P4 must not keep its group during a hold.** The specification holds P0 to P3. An early version of the model also
   left the P4 register unchanged in a held cycle, and ``partition`` then failed with a bank queue overflow at depth
   3 in about ten cycles: three groups with keys 1 and 0 (both in bank 0) entered P4 back to back, the queue reached 2,
   the hold began, and the group left in P4 joined the queue a second time. P4 must take an empty group while P3
   holds (decision 3).

   Test: the raster of finding 1, with a check that each window gives exactly one record and the unknown count
   matches ``counts.hex``.

3. **The hold acts one group late.** The hold is decided from the queue counts at the start of a cycle, but the group
   already in P4 in that cycle still adds up to ``LANES`` lookups. A queue that held ``BANK_QUEUE_DEPTH`` - ``LANES``
   entries can therefore reach (``BANK_QUEUE_DEPTH`` - ``LANES``) + 2 (``LANES`` - 1) entries. That is exactly
   ``BANK_QUEUE_DEPTH`` at ``LANES`` = 2, which both partition runs reach without overflow, and one more than
   ``BANK_QUEUE_DEPTH`` at ``LANES`` = 3. The reason given in the specification should say that the group in P4 adds
   ``LANES`` and removes one in two successive cycles. If ``LANES`` becomes 3, the hold must start above
   ``BANK_QUEUE_DEPTH`` - 2 ``LANES`` + 2 entries.

   Test: the raster of finding 1 run until a bank queue is full, with an assertion in the partition RTL that no queue
   exceeds ``BANK_QUEUE_DEPTH``.

4. **The arbiter must grant only the oldest request of each partition.** Responses return in request order only if no
   request of a partition passes an earlier one. With fault 2 of the message model, which lets the second request
   take a free macro while the head waits for the other, the run fails in a few cycles with a hop response out of
   request order. The specification should state decision 3 of the message model.

   Test: give partitions 0 and 1 keys whose chains start on the same overflow macro while partition 0 also has a
   walk on the other macro queued behind, and check every record and its entry number.

Each fault run in ``make model`` also stands for a directed test of the top-level testbench:

.. list-table::
   :header-rows: 1

   * - Fault
     - Failure
     - Directed test
   * - ``partition`` 1, cache kept over a table write
     - wrong result
     - look up a key, rewrite its entry with a new class, and look it up again: the record shows the new class
   * - ``partition`` 2, group retired before its last lane
     - output lane not done
     - a group whose lane 1 walks while lane 0 is found at home: the record of lane 1 leaves after the walk, in order
   * - ``partition`` 3, followers of a hop-limited lane dropped
     - no drain
     - two equal windows in one group whose key is on a chain of more than 16 hops: both are counted as hop-limited
   * - ``system`` 1, frozen round-robin pointer
     - request starved
     - all four partitions walk chains on one macro at full rate: every partition's records keep coming
   * - ``system`` 2, request passes the head of its queue
     - response out of request order
     - the test of finding 4
   * - ``system`` 3, group taken with a result missing
     - result missing
     - one partition walks long chains while the others find every key at home: records stay in window order
   * - ``system`` 4, last hop never issued
     - deadlock
     - a key found at the last hop before the limit: the record shows the overflow entry and the stream drains
