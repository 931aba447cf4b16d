Lookup ordering models
======================

The ordering of the lookup path is checked in two Murphi models before its RTL is written. The partition model
(``model/murphi/partition.m``) follows one lookup partition cycle by cycle, from the input buffer through the bank
queues, the chain walker and the reorder buffer to ``res_*``. The message model (``model/murphi/system.m``) follows the
requests and responses between the partitions, the overflow arbiter and the collector. Both are explored exhaustively
at the smallest size at which requests collide.

You run both with ``make model``. It translates each model with rumur (Debian package ``rumur``), compiles the verifier
with ``-O2 -mcx16`` on four threads, and works in ``build/model``. A model passes only when rumur reports no error and
every cover statement of the model was reached. The target then builds each model again with a known fault and
fails unless the verifier finds it, so every check is seen to fail once. A run that takes more than five minutes
fails.


Partition model
---------------

The model holds every register of the partition that takes part in ordering: the input buffer, P0 to P7, the bank
queues, the P5 and P6 lookups of each bank, the reorder buffer with its key store, the walk queue, the hop request
register and the queue of outstanding hops, and the recent-key cache. Each rule firing is one clock cycle. The
environment chooses, in every cycle, whether a group is offered on ``win_*``, the keys of the group that enters P3,
``res_ready``, ``ovf_req_ready``, and whether the top returns the oldest outstanding hop. Keys are chosen at P3
because P0 to P2 do not look at them, which keeps those stages small in the state.

.. list-table::
   :header-rows: 1

   * - Parameter
     - Model
     - Design
   * - ``LANES``
     - 2
     - 2
   * - banks
     - 2
     - 4
   * - ``ROB_GROUPS``
     - 3
     - 16
   * - ``BANK_QUEUE_DEPTH``
     - 3
     - 4
   * - ``WALKS``
     - 2
     - 8
   * - ``CACHE_ENTRIES``
     - 2
     - 4
   * - ``HOP_LIMIT``
     - 2
     - 16
   * - keys, class entries, overflow entries
     - 3, 2, 2
     - any, 1,024, 512

Keys 0 and 1 share a home entry in bank 0, and key 2 lives in bank 1, so different keys meet on one bank. A table
write (allowed only while the partition is drained) switches between two table images:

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
also covers the cache clear.

The model checks these properties:

* Every result that leaves on ``res_*`` equals the table lookup of the interface (section Table entries and lookup)
  for the table in force, and groups leave in the order in which they were accepted.
* No bank queue, input buffer, walk queue, reorder buffer or outstanding-hop queue overflows, and ``win_ready`` is
  never high while the reorder buffer is full.
* A bank result or a hop response arrives only for a lane that waits for it (a bank result for a lane in the bank
  state, a hop response for a lane that walks), so neither the walker nor the bank path ever waits for reorder-buffer
  space.
* From every reachable state the partition drains within 64 cycles once the input stops and ``res_ready``,
  ``ovf_req_ready`` and the hop responses come without delay. This is the deadlock check. It shows one path to the
  drained state, not that every environment reaches it.

Covers make sure that the run reaches a full bank queue, the hold, a full reorder buffer, ``WALKS`` outstanding hops,
an equal-key follower and a hop-limited result.

.. list-table::
   :header-rows: 1

   * - Run
     - States
     - Rules fired
     - Time (4 threads)
   * - partition
     - 2,409,321
     - 5,872,407
     - 145 s

The partition model leaves out the following:

* Canonicalization, hashing and field select. A key is a number from 0 to 2, and a result is absent, hop-limited or
  the number of the matching entry. Orientation is not modelled, so the model does not show that each follower keeps
  its own orientation.
* Groups with empty lanes. At ``LANES`` = 2 every group is full.
* Table reads, ``tbl_flush`` without a write, and BIST.
* The hop latency. The top may answer a hop one cycle or any number of cycles after the request handshake, always in
  request order, which includes the fixed latency of the design.
* The input buffer is never used at three reorder-buffer slots, because ``win_ready`` is low before a hold can meet
  a new group. The buffer rule below is therefore argued, not checked, at this size. A run with four slots exceeded
  58 million states in 15 minutes and was stopped.

Decisions
~~~~~~~~~

The specification leaves these points open. The model and the RTL must follow the same choice.

#. A group takes its reorder-buffer slot when it is accepted on ``win_*``, whether it goes straight into P0 or waits
   in the input buffer. The free-slot count for ``win_ready`` therefore counts every accepted group.
#. ``win_ready`` is loaded every cycle from values at the start of that cycle: it is high in the next cycle when at
   least two slots are free and the input buffer is empty. See finding 1.
#. While P0 to P3 hold, P3 passes nothing, so P4 works on an empty group in the next cycle. A held P3 completes its
   cache hits and writes the key store only in the cycle in which it passes to P4.
#. A follower lane completes in the same cycle as the lane that it follows, wherever that lane completes (P6 or the
   end of a walk). A group whose last lanes are followers of a P6 result therefore also uses the P6 bypass.
#. The oldest group moves to P7 when every lane was done at the start of the cycle or completes in P6 in this cycle.
   Cache hits and walk ends are written in the reorder buffer and retire one cycle later. The slot stays taken while
   its group is in P7 and is freed at the ``res_*`` handshake.
#. Up to ``BANKS`` + 1 lookups can complete in one cycle. All of them are written into the recent-key cache in the
   same cycle, the walk end first and then the banks in ascending order. A key that is already there, also from a
   write earlier in the same cycle, is not written again.
#. In one cycle a walk that rejoins the walk queue after a response goes ahead of new walks from P6, which join in
   ascending bank order.
#. The walker counts a hop as outstanding from the cycle in which it enters the request register until its response
   is compared. It issues from the head of the walk queue when fewer than ``WALKS`` hops were outstanding at the start
   of the cycle and the request register is empty or hands its request over in this cycle.
#. The lookup rules of the interface are applied in their order after each hop: a match ends as found, a clear chain
   flag as absent, and only then a walk that has made ``HOP_LIMIT`` hops ends as hop-limited. An entry at hop 16 that
   does not match and has its chain flag clear is therefore absent, not hop-limited.

Findings
~~~~~~~~

The findings below change the specification (section Lookup partition). Each one gives a directed test for the
top-level testbench.

1. **The input buffer overflows when** ``win_ready`` **follows the reorder buffer alone.** With two lanes on one bank
   in every group and distinct keys, a bank queue reaches three entries and P0 to P3 hold for three cycles (start
   counts 3, 4 and 3). ``win_ready`` stays high because the reorder buffer has room, a group arrives in each held
   cycle, and the third one finds the two-entry input buffer full. After any hold the buffer also stays full, since
   one group leaves for P0 and one arrives each cycle. The fix is decision 2: ``win_ready`` also requires an empty
   input buffer at the start of the cycle. Then at most two groups arrive after the buffer was last empty, and the
   buffer never overflows.

   Test: send a raster whose windows give partition 0 two different keys homed in one bank, not in the recent-key
   cache, in at least six groups back to back, with ``m_axis_tready`` high. Every record must arrive, in order.

2. **The hold acts one group late.** The hold is decided from the queue counts at the start of a cycle, but the group
   that is already in P4 in that cycle still adds up to ``LANES`` lookups. A queue that held ``DEPTH`` - ``LANES``
   entries can therefore reach (``DEPTH`` - ``LANES``) + 2 (``LANES`` - 1) entries, which is exactly ``DEPTH`` at
   ``LANES`` = 2 and one more than ``DEPTH`` at ``LANES`` = 3. The specification's bound is right for two lanes but
   has no margin, and its reason should say that the group in P4 adds ``LANES`` and removes one in two successive
   cycles. For ``LANES`` = 3 the hold must start above ``DEPTH`` - 2 ``LANES`` + 2 entries. The model reaches a full
   queue at ``DEPTH`` = 3 and never overflows it.

   Test: the raster of test 1, run until a bank queue is full, with a check in the partition bench (or an assertion
   in the RTL) that no queue exceeds ``BANK_QUEUE_DEPTH``.

3. **The cache may take several writes in one cycle.** The specification writes every completed lookup into the
   cache, and up to five complete in one cycle. Decision 6 keeps that rule. If the RTL writes fewer, it must say
   which are dropped, and the result is unchanged because the cache changes only the cycle in which a result is known.

   Test: after a table write, look up in one group a key that the cache held before the write and whose entry the
   write changed. The record must show the new entry.
