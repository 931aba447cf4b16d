Hippocampus-PCL interface
=========================

Hippocampus-PCL takes a raster of 1-bit layout pixels on a 64-bit AXI4-Stream, forms the 8x8 window around every pixel,
and looks each window's canonical pattern up in a class table. For each window whose pattern is in the table with a
non-zero sensitivity code, it sends one 128-bit record on a second AXI4-Stream. Windows whose pattern is not in the table
are counted. Software loads the table over APB, and a TAP selects scan and memory BIST.

This document gives what you see at the ports and registers of ``pcl_top`` and of the lookup partition ``pcl_part``.
Every rule that a testbench needs is stated here once.


Top-level ports
---------------

All ports of the stream, results and scan interfaces are in the ``clk`` domain. APB ports are in ``pclk`` and TAP ports
in ``tck``. The three clocks are asynchronous.

.. list-table::
   :header-rows: 1

   * - Port
     - Dir
     - Width
     - Description
   * - ``clk``
     - in
     - 1
     - core clock, 1.0625 GHz (941 ps) in operation and BIST, 100 MHz in scan
   * - ``rst_n``
     - in
     - 1
     - core reset, active low, asynchronous assertion allowed, synchronized inside
   * - ``s_axis_tvalid``
     - in
     - 1
     - raster beat valid
   * - ``s_axis_tready``
     - out
     - 1
     - raster beat accepted when high together with ``s_axis_tvalid``
   * - ``s_axis_tdata``
     - in
     - 64
     - 64 pixels of one row, bit i is column 64b + i of beat b of the row
   * - ``s_axis_tuser``
     - in
     - 1
     - frame start, set on the first beat of a frame
   * - ``s_axis_tlast``
     - in
     - 1
     - row end, set on the last beat of a row
   * - ``m_axis_tvalid``
     - out
     - 1
     - record valid
   * - ``m_axis_tready``
     - in
     - 1
     - record taken when high together with ``m_axis_tvalid``
   * - ``m_axis_tdata``
     - out
     - 128
     - record, see `Records`_
   * - ``pclk``
     - in
     - 1
     - APB clock, 100 MHz
   * - ``presetn``
     - in
     - 1
     - APB reset, active low
   * - ``paddr``
     - in
     - 12
     - byte address, bits 1:0 ignored
   * - ``psel``, ``penable``, ``pwrite``
     - in
     - 1 each
     - APB3 control
   * - ``pwdata``
     - in
     - 32
     - write data
   * - ``prdata``
     - out
     - 32
     - read data, valid when ``pready`` is high in the access phase
   * - ``pready``
     - out
     - 1
     - access complete
   * - ``pslverr``
     - out
     - 1
     - access refused, valid with ``pready``
   * - ``tck``
     - in
     - 1
     - TAP clock, 50 MHz at most
   * - ``trst_n``
     - in
     - 1
     - TAP reset, asynchronous, active low
   * - ``tms``, ``tdi``
     - in
     - 1 each
     - TAP mode select and data in, sampled on the rising edge of ``tck``
   * - ``tdo``
     - out
     - 1
     - TAP data out, changes on the falling edge of ``tck``
   * - ``tdo_en``
     - out
     - 1
     - high in Shift-IR and Shift-DR, changing on the falling edge of ``tck``, as ``tdo`` does
   * - ``scan_en``
     - in
     - 1
     - scan shift enable, 0 in operation
   * - ``scan_in``
     - in
     - 32
     - scan chain inputs
   * - ``scan_out``
     - out
     - 32
     - scan chain outputs

Both AXI4-Stream ports follow the AXI4-Stream rules: a beat moves in a cycle in which ``tvalid`` and ``tready`` are
both high, and a source never withdraws ``tvalid`` or changes ``tdata`` before its beat moves.


Raster input
------------

A frame is a sequence of rows, and a row is a sequence of 1 to 64 beats of 64 pixels, so a row holds up to 4,096
pixels. Pixel value 1 is drawn layout. The beat that carries ``s_axis_tuser`` starts a frame and a row at row 0. The
beat that carries ``s_axis_tlast`` ends its row, and the next beat starts the next row. A row that reaches 64 beats
without ``s_axis_tlast`` ends there. A beat with ``s_axis_tuser`` that arrives in the middle of a row ends that row and
starts the new frame.

Pixel (x, y) is column x of row y in the current frame. A pixel outside the frame reads as 0. That includes rows above
row 0, columns left of column 0, and columns at or beyond the length of the row that holds them, so rows of a frame may
differ in length.

After ``rst_n`` and after memory BIST, the block accepts beats and discards them until a beat with ``s_axis_tuser``
arrives. ``STATUS.RESYNC`` is 1 while it waits. Beats are never discarded at other times.


Windows and keys
----------------

Every pixel (x, y) of the frame gives one window: the 8x8 pixels in rows y-7 to y and columns x-7 to x. The window is
numbered w = y * W + x in a frame whose rows are W pixels long, and in general windows are numbered in raster order.
Window bit 8r + c is pixel (x - 7 + c, y - 7 + r), for row r and column c from 0 to 7.

The window's key is the least of the eight images below, read as unsigned 64-bit numbers. Image bit 8r + c takes the
window bit given in the table. The orientation code is the number of the least image, the lowest number when several
are equal.

.. list-table::
   :header-rows: 1

   * - Code
     - Image
     - Source of image bit 8r + c
   * - 0
     - identity
     - 8r + c
   * - 1
     - rotation by 90 degrees
     - 8(7 - c) + r
   * - 2
     - rotation by 180 degrees
     - 8(7 - r) + (7 - c)
   * - 3
     - rotation by 270 degrees
     - 8c + (7 - r)
   * - 4
     - mirror about the vertical axis
     - 8r + (7 - c)
   * - 5
     - transpose
     - 8c + r
   * - 6
     - mirror about the horizontal axis
     - 8(7 - r) + c
   * - 7
     - anti-transpose
     - 8(7 - c) + (7 - r)

The key's home index h is 10 bits. Bit i of h is the parity (XOR of all bits) of the key ANDed with mask i:

.. list-table::
   :header-rows: 1

   * - Bit
     - Mask
     - Bit
     - Mask
   * - 0
     - ``370a0745847ae8af``
     - 5
     - ``b2c809253b1c7ee9``
   * - 1
     - ``851cd0e77a3806d6``
     - 6
     - ``d730e1a517e329cd``
   * - 2
     - ``26efe80b8ba901b9``
     - 7
     - ``195cbe97cd5ce40e``
   * - 3
     - ``d862699e18758a1d``
     - 8
     - ``eee884502ce5ec62``
   * - 4
     - ``9b05b220fd7c52ab``
     - 9
     - ``bbaf335a1e22649c``

The blank key (all zeros) has home index 0, and the solid key (all ones) has home index 612. Bits 9:8 of the home
index select the bank and bits 7:0 the word in that bank.


Table entries and lookup
------------------------

The class table has 1,024 entries, indexed by home index. Every partition holds an equal copy. The overflow table has
512 entries and is shared. An entry of either table is 128 bits:

.. list-table::
   :header-rows: 1

   * - Bits
     - Field
     - Meaning
   * - 63:0
     - key
     - canonical key
   * - 79:64
     - class
     - class ID
   * - 83:80
     - sens
     - sensitivity code, 0 is not sensitive
   * - 84
     - chain
     - the chain continues at overflow entry ptr
   * - 93:85
     - ptr
     - overflow entry index
   * - 126:94
     - reserved
     - stored and read back, otherwise unused
   * - 127
     - valid
     - the entry holds a key

Entries are numbered 0 to 1,023 for the class table and 1,024 + p for overflow entry p. The lookup of key K reads the
class entry at its home index first. Each later read follows the chain flag of the entry just read:

1. An entry matches when it is valid and its key equals K. The lookup then ends as found, with that entry's class,
   sens and number. It is in chain when the entry is in the overflow table.
2. Otherwise, if the chain flag is 0, the lookup ends as not found (absent).
3. Otherwise the next read is overflow entry ptr, one hop. The 16th hop is the last. If its entry neither matches nor
   ends the chain, the lookup ends as not found and hop-limited.

A lookup's result depends only on the table contents, never on timing, the recent-key cache or other windows.


Records
-------

A window whose lookup is found with a non-zero sensitivity code gives one record. Records leave in window order. A
window that is not found is counted in ``UNKNOWN_COUNT``, and one that is hop-limited also in ``HOPLIMIT_COUNT``. Found
windows with sensitivity 0 leave no trace.

.. list-table::
   :header-rows: 1

   * - Bits
     - Field
     - Meaning
   * - 11:0
     - x
     - column of the window's pixel
   * - 15:12
     - 0
     -
   * - 31:16
     - y
     - row of the window's pixel in its frame, wraps at 65,536
   * - 47:32
     - class
     - class ID of the matching entry
   * - 51:48
     - sens
     - sensitivity code, never 0
   * - 54:52
     - orient
     - orientation code of the window
   * - 55
     - chain
     - the matching entry is in the overflow table
   * - 66:56
     - entry
     - number of the matching entry, 0 to 1,535
   * - 79:67
     - 0
     -
   * - 95:80
     - frame
     - frames started since ``rst_n``, modulo 65,536, the first frame is 0
   * - 127:96
     - 0
     -


Throughput, dealing and latency
-------------------------------

The window former deals the 64 windows of a beat in eight groups of eight, one group a cycle. Deal slot k of beat b
holds the windows of columns 64b + 8k to 64b + 8k + 7. Within a group, window j goes to partition j / 2, lane j mod 2.
At ``LANES`` = 2 every group is full, because every beat holds 64 pixels. The partition ports still carry one valid bit
per lane.

With no bank conflict, chain or output wait, the block takes one beat every eight cycles, eight windows a cycle. On
random Manhattan layout with the class and overflow tables a third full, it sustains at least 6.5 windows a cycle,
with the keys drawn from the layout's patterns so that at most half of the lookups other than blank and solid hit,
and with sensitive windows few and scattered. More hits, or sensitive windows that come together, lower the rate: to
about 5.7 to 6.2 windows a cycle with the layout's common patterns in the table, and to 6.2 on some layouts with 5%
of the windows sensitive.

Cycles are counted on ``clk`` edges. A beat is accepted at the edge at which ``s_axis_tvalid`` and ``s_axis_tready``
are sampled high, and a record becomes valid at the edge after which ``m_axis_tvalid`` first shows it. The latency of a
window is the number of edges from the acceptance of the beat that holds its pixel to the edge at which its record
becomes valid, minus its deal slot. It is 12 for a window whose group has no bank conflict, no chain and no
sensitive window ahead of it, and each record still waiting ahead of it, in its group or an earlier one, adds one
cycle, so two give 14, the limit. These figures hold where no delay passes on to the window from earlier ones: a delay
of any cause, a full ``m_axis`` path included, passes to every later window for as long as beats arrive at the full
rate, because the block passes at most one group a cycle, and it drains only in cycles in which no group enters.


Registers
---------

The APB slave has no wait states except on the registers marked core, which are in the ``clk`` domain and take at most
eight ``pclk`` cycles from the setup phase to ``pready``, with ``clk`` at 941 ps and ``pclk`` at 10 ns. Unlisted
addresses read 0 and ignore writes without an error. Bits that the table does not list read 0 and ignore writes, and
TBL_CMD takes bits 1:0 only. ``pslverr`` is given only in the cases listed under `Table access`_ and `Resets`_.

.. list-table::
   :header-rows: 1

   * - Address
     - Name
     - Access
     - Bits
   * - 0x000
     - CTRL
     - RW
     - 0 LOAD: stop the stream and drain for table access
   * - 0x004
     - STATUS
     - RO, bit 2 W1C
     - 0 IDLE, 1 BIST, 2 RELOAD, 3 RESYNC, 4 CORE_RESET, 5 LOADED
   * - 0x008
     - ID
     - RO
     - ``0x50434c02``, block ID and version
   * - 0x010
     - TBL_INDEX
     - RW
     - 10:0 entry number, 17:16 partition copy that a read returns
   * - 0x014
     - TBL_CMD
     - WO, core
     - 0 WRITE, 1 READ; reads return 0
   * - 0x020 to 0x02C
     - TBL_WDATA0 to 3
     - RW
     - entry bits 31:0 to 127:96 for a write
   * - 0x030 to 0x03C
     - TBL_RDATA0 to 3
     - RO
     - entry bits 31:0 to 127:96 from the last read that returned OKAY
   * - 0x040
     - UNKNOWN_COUNT
     - RW, core
     - windows not found; any write clears it; saturates
   * - 0x044
     - HOPLIMIT_COUNT
     - RW, core
     - windows that reached the hop limit; any write clears it; saturates

STATUS bits, each synchronized into ``pclk``:

.. list-table::
   :header-rows: 1

   * - Bit
     - Name
     - Set when
   * - 0
     - IDLE
     - no window, lookup or record is in flight and no beat is held
   * - 1
     - BIST
     - ``bist_mode`` is set
   * - 2
     - RELOAD
     - memory BIST has started since the last write of 1 to this bit or ``presetn``, so the table contents are lost.
       From a start until MBIST_RUN is no longer current, the bit stays 1 and a write of 1 has no effect
   * - 3
     - RESYNC
     - the stream waits for a frame start, after ``rst_n`` or BIST
   * - 4
     - CORE_RESET
     - the ``clk`` domain is in reset
   * - 5
     - LOADED
     - LOAD is in effect in ``clk``, ``s_axis_tready`` is low and the block is drained, including the records on ``m_axis``, so
       table access is allowed


Table access
------------

You load the tables with the stream stopped:

1. Write CTRL.LOAD = 1. The block stops accepting beats and lets the windows in flight drain.
2. Poll STATUS until LOADED is 1.
3. For each entry, write TBL_WDATA0 to 3, TBL_INDEX and then TBL_CMD = 1. A class entry is written to the same
   address of all four partition copies, an overflow entry to the shared table.
4. To read, write TBL_INDEX with the copy number and TBL_CMD = 2, then read TBL_RDATA0 to 3.
5. Write CTRL.LOAD = 0. The stream resumes.

The TBL_CMD write completes when the access has been done in ``clk``. It is decided there, at the time the request
arrives: it is done only if LOAD is in effect in ``clk``, ``s_axis_tready`` has been low since LOAD took effect, no
window or record is in flight, ``bist_mode`` is clear and the ``clk`` domain is out of reset. Otherwise ``pslverr`` is
returned and nothing is written. ``s_axis_tready`` stays low until every access has completed and LOAD is cleared. A
TBL_CMD write with both bits set, with neither bit set, or with an entry number above 1,535 also returns ``pslverr``.

Every accepted write, to a class entry or an overflow entry, clears the recent-key cache of every partition. A read
changes nothing. Place the blank and solid keys at their home entries, so that the long blank and solid stretches of
layout never walk a chain.


Ordering where requests meet
----------------------------

.. list-table::
   :header-rows: 1

   * - Requests
     - Outcome
   * - two lookups of one partition on one bank in a cycle, different keys
     - both accepted; one reads now and the other waits in the bank queue; results leave in window order
   * - two lanes with equal keys in a cycle
     - one bank read serves both; each lane keeps its own orientation
   * - a key that repeats in a later cycle
     - may be served by the recent-key cache; the result is the same as a table read
   * - two partitions on one overflow macro in a cycle
     - one is granted, round robin over the partitions; the other retries; each partition receives its responses in
       its own request order; the order between partitions is free and never visible at the ports
   * - two or more partitions asking for one overflow entry in a cycle
     - one read serves all of them
   * - a table write against traffic
     - never meet: the write is accepted only after the drain, and the stream stays stopped until LOAD is cleared
   * - a chain walk against a table write
     - never meet, for the same reason
   * - a table access during BIST
     - refused with ``pslverr``
   * - a counter write while windows are counted
     - a window whose beat was accepted before the write completes counts before or after the clear, a later one after
       it; reads between clears never go back
   * - BIST against traffic
     - ``bist_mode`` stops the stream as LOAD does; the engines start when the block has drained
   * - ``m_axis_tready`` held low
     - records wait in order; the stream stops once the buffers are full; nothing is lost


Resets
------

Each reset clears only its own domain. The clocks must run during every reset.

.. list-table::
   :header-rows: 1

   * - Reset
     - Minimum length
     - Effect
   * - ``rst_n``
     - 64 ``clk`` cycles
     - clears the stream, window former, partitions, collector, counters, BIST engines and the BIST result;
       ``s_axis_tready`` and ``m_axis_tvalid`` are gated by ``rst_n`` itself, so they are low while ``rst_n`` is low
       and until the reset has been released inside; an APB access to a core register while ``clk`` is in reset
       returns ``pslverr``, except a TBL_CMD write already sent to the tables, which completes and returns OKAY;
       afterwards the stream waits for a frame start
   * - ``presetn``
     - 4 ``pclk`` cycles
     - clears CTRL, TBL_INDEX, TBL_WDATA and TBL_RDATA and the ``pclk`` side of the handshake; ``pready`` is low while
       ``presetn`` is low and for the first three rising ``pclk`` edges after ``presetn`` rises; a core-register access
       started afterwards waits until the ``clk`` side has finished any access that the reset cut short
   * - ``trst_n``
     - 2 ``tck`` cycles
     - puts the TAP in Test-Logic-Reset with IDCODE selected, clears ``test_mode`` and ``bist_mode``, so a running BIST
       stops, done reads 0 and STATUS.RELOAD stays set

With ``pclk`` at 100 MHz, the 64 cycles of ``rst_n`` cover five ``pclk`` cycles, in which the ``pclk`` side sees
CORE_RESET and refuses a new core access, and three ``clk`` cycles in which a request raised just before is answered in
``clk`` while the reset still holds. The minimum of ``presetn`` covers its own two-stage synchronizer.

At power-up, assert ``presetn`` no later than ``rst_n`` is released. The stream's ``s_axis_tready`` follows CTRL.LOAD,
which only ``presetn`` clears, so until then it reflects whatever LOAD held at power-up (unknown in a four-state
simulation).

Any input may change in the first cycle after a reset is released: a beat offered then is accepted when
``s_axis_tready`` rises. An APB access is answered normally, except that a core register returns ``pslverr`` until
CORE_RESET has cleared in ``pclk``, about three ``pclk`` cycles after ``rst_n`` is released.


Test access
-----------

The TAP follows IEEE 1149.1 with a 4-bit instruction register. Capture-IR loads 0001.

.. list-table::
   :header-rows: 1

   * - Code
     - Instruction
     - Data register
   * - 0001
     - IDCODE
     - 32 bits, ``0x10c71001``
   * - 0010
     - SCAN_MODE
     - bypass; sets ``test_mode`` while it is the current instruction
   * - 0011
     - MBIST_RUN
     - bypass; sets ``bist_mode`` while it is the current instruction, and starts BIST each time the TAP enters
       Run-Test/Idle; loading it clears done and the fail bits
   * - 0100
     - MBIST_STATUS
     - 26 bits, read only: bit 0 done, bits 25:1 fail of macros 0 to 24
   * - 1111 and all others
     - BYPASS
     - 1 bit

Memory BIST runs March C- with a solid and a checkerboard background on all 25 macros at once, at the core clock, and
finishes within 20,000 cycles. MBIST_STATUS shows done and the fail bits of the last run that finished. Loading
MBIST_RUN, each start and ``rst_n`` clear them, and a run that ends before done leaves them clear.

.. list-table::
   :header-rows: 1

   * - Fail bits
     - Macros
   * - 3:0, 7:4, 11:8, 15:12
     - banks 0 to 3 of partitions 0, 1, 2 and 3
   * - 22:16
     - line buffers 0 to 6
   * - 24:23
     - overflow macros 0 and 1

BIST done can be read only through MBIST_STATUS, and loading that instruction clears ``bist_mode``. Start BIST, wait
at least 20,000 ``clk`` cycles in Run-Test/Idle, then load MBIST_STATUS. A pass through Run-Test/Idle under MBIST_RUN
starts BIST again.

Scan has 32 chains, from ``scan_in[i]`` to ``scan_out[i]``, shifted with ``scan_en`` high under SCAN_MODE. In
capture, the tester pulses only one of ``clk`` and ``pclk`` in each capture cycle, and in shift it keeps the two
clocks within 150 ps of each other. Every chain crossing between ``clk`` and ``pclk`` flip-flops, in either direction,
has a lockup latch.


Lookup partition ports
----------------------

``pcl_part`` is placed four times as ``u_part0`` to ``u_part3``. All its ports are in ``clk``, and every output comes
straight from a register. A partition port leaves 60% of the period to the top and 40% to the partition. Each
valid/ready pair moves one item in a cycle in which both are high. Ready comes from a register on its own side, so the
receiver raises it only while it can take an item in this cycle and one more in the next.

.. list-table::
   :header-rows: 1

   * - Port
     - Dir
     - Width
     - Description
   * - ``clk``
     - in
     - 1
     - partition clock, from the top's root clock gate
   * - ``rst_n``
     - in
     - 1
     - synchronized core reset, as data; the partition registers it again
   * - ``idle``
     - out
     - 1
     - nothing in flight and no result held
   * - ``win_valid``
     - in
     - ``LANES``
     - one bit per lane; a group moves when any bit is set and ``win_ready`` is high
   * - ``win_ready``
     - out
     - 1
     - the partition can take a group
   * - ``win_key``
     - in
     - 64 x ``LANES``
     - windows, lane l in bits 64l + 63 to 64l (window bits, not yet canonical)
   * - ``res_valid``
     - out
     - ``LANES``
     - the lanes of the oldest group, in group order; a group moves when any bit is set and ``res_ready`` is high
   * - ``res_ready``
     - in
     - 1
     - the collector can take a group
   * - ``res_data``
     - out
     - 37 x ``LANES``
     - results, lane l in bits 37l + 36 to 37l: 10:0 entry, 26:11 class, 30:27 sens, 33:31 orient, 34 chain,
       35 found, 36 hop-limited
   * - ``ovf_req_valid``
     - out
     - 1
     - an overflow read request
   * - ``ovf_req_ready``
     - in
     - 1
     - the top takes the request
   * - ``ovf_req_ptr``
     - out
     - 9
     - overflow entry; bit 0 selects the macro
   * - ``ovf_rsp_valid``
     - in
     - 1
     - the entry of the oldest outstanding request; responses come back in request order
   * - ``ovf_rsp_entry``
     - in
     - 128
     - the entry read
   * - ``tbl_valid``
     - in
     - 1
     - a table access, one cycle
   * - ``tbl_write``
     - in
     - 1
     - 1 to write, 0 to read
   * - ``tbl_addr``
     - in
     - 10
     - class entry number
   * - ``tbl_wdata``
     - in
     - 128
     - entry to write
   * - ``tbl_flush``
     - in
     - 1
     - clears the recent-key cache, pulsed for every accepted write
   * - ``tbl_rvalid``
     - out
     - 1
     - read data valid, three cycles after ``tbl_valid``
   * - ``tbl_rdata``
     - out
     - 128
     - entry read
   * - ``bist_mode``
     - in
     - 1
     - synchronized ``bist_mode``; the BIST engine owns the banks
   * - ``bist_start``
     - in
     - 1
     - one-cycle start of March C-
   * - ``bist_done``
     - out
     - 1
     - the last run has finished
   * - ``bist_fail``
     - out
     - 4
     - sticky fail bit for each bank
   * - ``test_mode``, ``scan_en``
     - in
     - 1 each
     - test enables of the leaf clock gates
   * - ``scan_in``, ``scan_out``
     - in, out
     - 8 each
     - chain segments, stitched after placement

Result fields that do not apply are 0: a result that is not found has class, sens, entry and chain 0.
