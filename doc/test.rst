Hippocampus-PCL test access
===========================

Hippocampus-PCL is tested in two parts. Full scan covers the standard cells in 32 chains, and memory BIST, written
as RTL, runs March C- on the 25 SRAM macros at the core clock. An IEEE 1149.1 TAP on the chip's TAP chain selects
either one. The ports and the instruction codes are given in Hippocampus-PCL interface, section Test access. This
document gives what you need beyond them to write the test program.


TAP
---

The instruction register has 4 bits. It shifts from ``tdi`` into bit 3 toward bit 0, and bit 0 leaves first on
``tdo``. Capture-IR loads 0001, and Test-Logic-Reset or ``trst_n`` selects IDCODE. A new instruction takes effect on
the falling edge of ``tck`` in Update-IR, and ``test_mode`` and ``bist_mode`` change at that edge. Codes that the
interface does not list select BYPASS, 0000 included. The TAP has no boundary-scan register, so EXTEST and
SAMPLE/PRELOAD are not implemented.

Every data register shifts in the same way as the instruction register, least significant bit first on ``tdo``.
``tdo`` and ``tdo_en`` change on the falling edge of ``tck``, and ``tdo_en`` is high in Shift-IR and Shift-DR.

.. list-table::
   :header-rows: 1

   * - Data register
     - Bits
     - Selected by
     - Capture-DR loads
   * - identification
     - 32
     - IDCODE
     - ``0x10c71001``: version 1 (bits 31:28), part number ``0x0c71`` (bits 27:12), manufacturer 0 (bits 11:1)
       and bit 0 set
   * - BIST status
     - 26
     - MBIST_STATUS
     - bit 0 done, bits 25:1 the fail bits (see `Reading the result`_)
   * - bypass
     - 1
     - BYPASS, SCAN_MODE, MBIST_RUN and every unlisted code
     - 0

None of the TAP's 101 flip-flops is in the scan chains. They are the 49 on ``trst_n``, which hold ``test_mode`` during
scan, and the 52 of its two-stage status synchronizer.


Memory BIST
-----------

Six March C- engines run at once at the ``clk`` frequency: one in each partition for its four bank macros, one in the
window former for the seven line buffers and one in the overflow table for its two macros. An engine drives the same
address and data to all its macros and keeps a sticky fail bit for each. It compares every word read with the
expected word in groups of 16 bits, and any difference sets the macro's fail bit.

Each operation takes one cycle. The elements below run once with a solid background and then once with a
checkerboard background.

.. list-table::
   :header-rows: 1

   * - Element
     - Address order
     - Operations
   * - 0
     - up
     - w0
   * - 1
     - up
     - r0, w1
   * - 2
     - up
     - r1, w0
   * - 3
     - down
     - r0, w1
   * - 4
     - down
     - r1, w0
   * - 5
     - up
     - r0

With the solid background, 0 is a word of zeros and 1 a word of ones. With the checkerboard, 0 is ``0xAAAA...``
(every odd bit set) at even addresses and ``0x5555...`` at odd addresses, and 1 is its inverse. The words are 128
bits wide in the bank and overflow macros and 64 bits in the line buffers.

Running BIST
~~~~~~~~~~~~

1. Load MBIST_RUN and go from Update-IR to Run-Test/Idle. ``bist_mode`` rises in Update-IR, and the entry into
   Run-Test/Idle starts BIST.
2. ``bist_mode`` is synchronized into ``clk`` and ``pclk``. It stops the stream as CTRL.LOAD does, table accesses
   return ``pslverr`` and STATUS.BIST is 1. The engines start when the block has drained, which on an idle block is
   at once. Keep ``m_axis_tready`` high so that records still in flight can leave.
3. Stay in Run-Test/Idle with ``tms`` low for at least 20,000 ``clk`` cycles after the drain, which is 941 ``tck``
   cycles at 50 MHz with ``clk`` at 1.0625 GHz.
4. Load MBIST_STATUS, then shift out its 26 bits. Bit 0 must be 1.
5. Load the tables again and write 1 to STATUS.RELOAD. The stream resumes at the next frame start.

.. list-table::
   :header-rows: 1

   * - BIST cycles
     - ``clk`` cycles
     - Source
   * - March C- on the 256-word macros, two backgrounds (256 x 10 x 2)
     - 5,120
     - RTL
   * - March C- on the 64-word line buffers, which then wait
     - 1,280
     - RTL
   * - from the entry into Run-Test/Idle on an idle block to a status load that reads done, to one ``tck`` cycle
     - 5,153
     - ``+test=bist`` in the partition's sign-off run, `runs/clean_2.rst <../runs/clean_2.rst>`_
   * - limit, and the wait that this procedure uses
     - 20,000
     - specification

``make bist-netlist`` also runs BIST on the final netlists, once clean and once each with a stuck bit in a bank, a
line buffer and an overflow macro, and passes on release 1.1's netlists
(`runs/clean_3.rst <../runs/clean_3.rst>`_). The 5,120 operations set the time, so it scales with the ``clk``
period. If you run ``clk`` slower, stretch step 3 in proportion.

MBIST_STATUS and ``bist_mode``
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

``bist_mode`` is high exactly while MBIST_RUN is the current instruction. Loading MBIST_STATUS therefore ends BIST
mode before the status can be captured, and the result is kept for that reason. The BIST control registers done and
the 25 fail bits in ``clk`` once all six engines have finished a run, so Capture-DR under MBIST_STATUS reads them
after ``bist_mode`` has fallen. They pass a two-stage synchronizer into ``tck`` and are stable once done is set.

Done cannot be polled without ending the run, which is why step 3 waits for the full limit. Note the following:

- Loading MBIST_RUN clears done and the fail bits, and so does every entry into Run-Test/Idle while MBIST_RUN is
  current, which starts BIST again. That includes Update-DR followed by Run-Test/Idle. The TAPs of a chain share
  ``tms``, so no data-register scan of the chain may end in Run-Test/Idle while this block runs BIST.
- Loading any other instruction, Test-Logic-Reset or ``trst_n`` before done ends the run at once, and so does any of
  them while the block still drains. Every engine stops, the memories go back to the stream part-way through the
  test, and the tables are lost already. MBIST_STATUS then reads 0, done and every fail bit, until a full run.
- ``rst_n`` clears the result and stops the engines.

The bench covers these rules in ``+test=bist`` and ``+test=bist_cancel``. ``+test=bist`` reads done and the fail bits
after ``bist_mode`` has fallen and checks STATUS then (BIST clear, RELOAD and RESYNC set). Its search for the
shortest run loads MBIST_STATUS before done as well and then starts again, and a ``trst_n`` in mid-run must leave
done at 0. ``+test=bist_cancel`` ends runs by ``trst_n`` just after the entry into Run-Test/Idle, while the block
drains and in mid-run, by Test-Logic-Reset and by another instruction, and checks that MBIST_STATUS reads 0 even
after traffic and table access, and that a full run afterwards passes.

Reading the result
~~~~~~~~~~~~~~~~~~

The fail bits follow the macro numbers of the interface. Bit 1 + n of MBIST_STATUS is the fail bit of macro n.

.. list-table::
   :header-rows: 1

   * - MBIST_STATUS bits
     - Macros
     - Instances
   * - 16:1
     - 0 to 15, bank b of partition p is macro 4p + b
     - ``u_part<p>.g_bank[<b>].u_bank.u_bank.u_macro``
   * - 23:17
     - 16 to 22, line buffers 0 to 6
     - ``u_window.g_line[<k>].u_line.u_macro``
   * - 25:24
     - 23 and 24, overflow macros 0 and 1
     - ``u_overflow.g_macro[<m>].u_bank.u_macro``

The overflow macro m holds the overflow entries whose number has bit 0 equal to m.

What BIST leaves behind
~~~~~~~~~~~~~~~~~~~~~~~

BIST overwrites every macro. After a full run each one holds the checkerboard background written by element 4,
``0xAAAA...`` at even addresses and ``0x5555...`` at odd ones. Read as table entries, every odd word has its valid
bit clear and its chain flag set, with a pointer to overflow entry 170, which is itself such a word. A lookup whose
home entry is odd would walk 16 hops and end hop-limited, so the tables must be loaded again before traffic resumes.
BIST sets STATUS.RELOAD before it overwrites the first word and holds it while MBIST_RUN is current. Write 1 to it
once the tables are loaded again.

The line buffers hold the backgrounds where the seven rows above the current row used to be. The start of BIST also
sets STATUS.RESYNC, and the stream discards beats until a frame start, as it does after ``rst_n``. The frame start
clears the count of valid rows, so the backgrounds are never read as pixels.


Scan
----

Entering scan
~~~~~~~~~~~~~

Load SCAN_MODE and leave the TAP in Run-Test/Idle. ``test_mode`` rises in Update-IR and stays high while SCAN_MODE
is the current instruction. It opens every clock gate, the root gates of the partitions included. You may stop
``tck`` once the TAP is in Run-Test/Idle. Keep ``trst_n`` high for the whole test, because it clears ``test_mode``.
``rst_n`` and ``presetn`` are ordinary inputs in scan. They enter their synchronizers like data, and the tester may
drive them in capture.

Chains
~~~~~~

.. list-table::
   :header-rows: 1

   * - Item
     - Value
   * - chains
     - 32, ``scan_in[i]`` to ``scan_out[i]``
   * - chain i
     - top segment i, a lockup latch, then segment i mod 8 of partition ``u_part<i / 8>``
   * - top segment
     - 117 or 118 flip-flops, its ``pclk`` flip-flops first
   * - partition segment
     - 901 or 902 flip-flops
   * - chain length
     - 1,018 to 1,020 flip-flops
   * - lockup latches
     - 40: one at each of the 32 partition entries and 8 where a top segment passes from ``pclk`` to ``clk``

The chain lengths were walked in release 1.1's databases by ``make check-chains-pcl_top`` and
``make check-floorplan-final`` (`runs/clean_3.rst <../runs/clean_3.rst>`_). Every scan flip-flop passes its
scan data from ``SI`` to ``QN``, so each one inverts it. The chain definitions give the inversion and
clock of every cell.

A lockup latch (``DLLx1_ASAP7_75t_R``, or ``DLLx2_ASAP7_75t_R`` where repair sized it up) is clocked by the
clock of the flip-flop before it and is transparent while that clock is low, so it passes the new data half a
shift cycle after the launching edge and adds no shift cycle.
A chain passes from ``pclk`` to ``clk`` at most once and never back. Port buffers stand at each ``scan_in`` and
``scan_out`` pin.

Shift
~~~~~

Shift with ``scan_en`` high and ``clk`` and ``pclk`` both at 100 MHz. The two clocks come from separate tester
channels, and their rising edges at the block's pins must stay within 150 ps of each other. The shift constraints add
these 150 ps to the setup and hold uncertainty of every path between the two clocks. A path from ``pclk`` into the
D pin of a ``clk`` flip-flop ends where no flip-flop samples while ``scan_en`` is high, since every ``clk``
flip-flop is a scan flip-flop, so the shift constraints check no hold on it. The scan shift simulation
(``make scan-shift``) shifts every chain with ``pclk`` 150 ps after and 150 ps before ``clk``, and it passes on
release 1.1's netlists (`runs/clean_3.rst <../runs/clean_3.rst>`_ for the top, `runs/clean_2.rst
<../runs/clean_2.rst>`_ for the partition).

The tester may use 3 ns of the 10 ns cycle on each scan input and output. The budget counts from the mean arrival of
the clock at the block's registers, which is the clock at the pin plus the insertion delay in Hippocampus-PCL
integration notes, section Clock arrival. A scan input counts from ``clk``, unless the first flip-flop of its chain
is clocked by ``pclk``. An input must not change before that arrival.

Capture
~~~~~~~

Capture with ``scan_en`` low, and pulse only one of ``clk`` and ``pclk`` in each capture cycle. A path between the
two clocks is then launched by one pulse and captured by the next pulse of the other, a tester cycle later. With
both clocks pulsed at one edge, the skew between the two tester channels decides the hold of those paths, and no
constraint on the block can close it. The capture constraints keep setup between the two clocks and leave out
their same-edge hold for this reason, so your ATPG setup must apply the rule. The 25 SRAM macros are not scanned,
and BIST covers them.

Chain definitions
~~~~~~~~~~~~~~~~~

The chains are handed over as ``build/handoff/pcl_top.chains``, a plain text file with one line for each scan cell,
flip-flops and lockup latches alike, in shift order from ``scan_in`` to ``scan_out``. The partitions' flip-flops
appear under their instance path (``u_part0`` to ``u_part3``). The exact columns, their names and their order are
those that ``make handoff`` writes on the file's first line. Each line carries the following:

.. list-table::
   :header-rows: 1

   * - Field
     - Meaning
   * - chain
     - chain number, 0 to 31
   * - scan input and output
     - the chain's ``scan_in`` and ``scan_out`` ports
   * - position
     - place of the cell in the chain, from 0 at the scan input
   * - instance
     - full instance name of the scan cell
   * - cell
     - library cell (``SDFHx1`` of one of the threshold voltages, or ``DLLx1_ASAP7_75t_R`` for a lockup latch)
   * - kind
     - flip-flop or lockup latch
   * - clock
     - ``clk`` or ``pclk``, the clock port that reaches the cell
   * - pins
     - the scan input and output pins of the cell (``SI`` and ``QN``, or ``D`` and ``Q``)
   * - inversion
     - 1 where the cell inverts its scan data
   * - segment and length
     - the top or partition segment that holds the cell, and that segment's length in flip-flops

The layout flow writes the same order as ``build/pcl_top/pcl_top.scandef`` and as
``build/pcl_top/scan_chains.tsv``, in which a partition segment is a single row with its length.

Known limits
~~~~~~~~~~~~

On release 1.1's top (`runs/clean_3.rst <../runs/clean_3.rst>`_), sign-off meets setup and hold in shift and
capture at SS, TT and FF: the worst hold is +35.0 ps at SS, from ``u_collect/in_data_q[1][1]_reg`` into the SI
pin of ``u_window/u_bist/fail[1]_reg``, and +10.7 ps at FF, and flat timing of the whole die meets hold in both
modes by +21.9 ps at SS and +5.7 ps at FF.
The scan inputs need no stability after the clock's mean arrival beyond the 0 that the constraints assume. The
hold misses of earlier builds on ``scan_in[20]`` and ``scan_in[14]`` are closed.
