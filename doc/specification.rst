Hippocampus-PCL specification
=============================

Hippocampus-PCL classifies layout windows for the image computer of a design-based wafer inspector. The ports, registers,
formats and ordering rules are in the interface document (Hippocampus-PCL interface). This document describes how the
block is built: its units and pipeline, the lookup partition, clocks, resets, test, floorplan and budgets.


Lookup partition
----------------

The partition takes one group of ``LANES`` windows a cycle and returns one group of results a cycle, in the order in
which it took the groups. Cycle numbers below count from the acceptance of the raster beat, as in the interface's
latency definition, for a window in deal slot 0.

.. list-table::
   :header-rows: 1

   * - Cycle
     - Stage
     - Work
   * - 2
     - P0, input
     - the group is taken from ``win_*`` into the input register and given the next reorder-buffer slot
   * - 3
     - P1
     - eight images of each window; first level of minimum (8 to 4)
   * - 4
     - P2
     - second and third levels (4 to 1); key and orientation code
   * - 5
     - P3
     - hash and bank; equal-key merge; recent-key cache lookup; key written to the key store
   * - 6
     - P4
     - bank grant and queue update, one cycle; the granted address is registered in the macro
   * - 7
     - P5
     - bank macro read and key compare beside the macro
   * - 8
     - P6
     - field select; the result is written to the reorder buffer, or goes straight to the output when its group is next
   * - 9
     - P7
     - output register (``res_*``)

Reorder buffer
~~~~~~~~~~~~~~

The reorder buffer holds ``ROB_GROUPS`` = 16 groups. A slot is taken at P0 and freed when its group moves out on
``res_*``. Each lane of a slot holds its state (empty, waiting for the bank, walking, done), its result, and its
canonical key in the key store. ``win_ready`` is high while at least two slots are free, because ``win_ready`` is a
register and a group may arrive in the cycle after it falls. A full reorder buffer stops only the input. The chain
walker and the bank queues never wait for it, since every lookup already owns its slot.

A group retires when every valid lane is done. If the oldest group's last result comes from P6, it goes to the output
register in the same cycle.

Bank queues and grant
~~~~~~~~~~~~~~~~~~~~~

Each of the four banks has a queue of ``BANK_QUEUE_DEPTH`` = 4 lookups. An entry holds the slot, lane and bank word.
In P4, each bank grants one lookup: the queue head if the queue is not empty, else the new lookup of the lowest lane.
Every new lookup for that bank that is not granted joins the tail of the queue, lowest lane first. A granted lookup reads
the macro in P5, which compares the entry's key with the key from the key store.

A lookup that the recent-key cache serves, or that follows an equal key of a lower lane in the same group, never goes to
a bank. Lane l follows the lowest lane j < l with an equal key, and takes j's result when j completes.

Stall
~~~~~

P0 to P3 hold their contents for a cycle when any bank queue held more than ``BANK_QUEUE_DEPTH`` - ``LANES`` entries at
the start of that cycle. The condition comes from a register, so the hold reaches its registers early in the cycle. With
a queue at most 2 entries full at the start of a cycle, P4 adds at most ``LANES`` and removes one, so a queue never
overflows. A held P0 keeps its group, and the input keeps a second group that arrives in the cycle after ``win_ready``
falls in a two-entry input buffer. No other stall exists inside the partition.

Chain walker
~~~~~~~~~~~~

A home entry that does not match and has its chain flag set starts a walk. Walks wait in a queue of up to 32 (one for
each lane of the reorder buffer), each with its slot, lane, next pointer and hop count. The walker issues at most one
hop request a cycle, from the head of that queue, while fewer than ``WALKS`` = 8 hops are outstanding. Responses come
back in request order, so a queue of the outstanding hops' slots and lanes matches each response to its walk. The
response is compared with the key from the key store. The walk then ends as found, absent or hop-limited, or rejoins the
walk queue with the entry's pointer and one more hop. A hop costs five cycles: request register, arbiter grant,
overflow read, response register and compare.

Recent-key cache
~~~~~~~~~~~~~~~~

The cache holds ``CACHE_ENTRIES`` = 4 keys with their results, without orientation. Every lookup that completes at a bank
or at the end of a walk is written into it, replacing entries in turn, unless its key is already there. P3 compares each
lane's key with the four entries, and a hit completes the lane there. ``tbl_flush`` and every ``tbl_valid`` with
``tbl_write`` clear all entries. The cache changes no result, only the cycle in which it is known.

Table access and BIST
~~~~~~~~~~~~~~~~~~~~~

A ``tbl_valid`` cycle reads or writes bank ``tbl_addr[9:8]`` at word ``tbl_addr[7:0]``. The top sends it only when the
partition is idle, and the access takes the bank port ahead of any lookup. While ``bist_mode`` is set, the partition's
BIST engine owns all four banks, and ``win_ready`` is low.
