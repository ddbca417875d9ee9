Interface of the intra-bunch feedback processor
===============================================

The block has three functional interfaces, each on its own clock: slice
ingress and kick egress on ``rf_clk``, and an APB4 slave on ``pclk``.
``core_clk`` runs the arithmetic and is not visible at any data port. Every
output is driven from a register.

Ports
-----

.. list-table::
   :header-rows: 1

   * - port
     - dir
     - width
     - clock
     - edge
     - description
   * - ``core_clk``
     - in
     - 1
     -
     - north, west end
     - core clock, 140 MHz
   * - ``core_rst_n``
     - in
     - 1
     - async
     - north, west end
     - core reset, active low
   * - ``rf_clk``
     - in
     - 1
     -
     - west
     - ring RF clock, 35 to 42 MHz
   * - ``rf_rst_n``
     - in
     - 1
     - async
     - west
     - rf reset, active low
   * - ``rx_data``
     - in
     - 24
     - rf_clk
     - west
     - slice ``2w`` in bits 11:0, slice ``2w+1`` in bits 23:12
   * - ``rx_valid``
     - in
     - 1
     - rf_clk
     - west
     - word valid
   * - ``rx_first``
     - in
     - 1
     - rf_clk
     - west
     - first word of a frame
   * - ``rx_bunch``
     - in
     - 5
     - rf_clk
     - west
     - bunch number, read on the first word
   * - ``tx_data``
     - out
     - 32
     - rf_clk
     - east
     - kick ``2w`` in bits 15:0, kick ``2w+1`` in bits 31:16
   * - ``tx_valid``
     - out
     - 1
     - rf_clk
     - east
     - word valid
   * - ``tx_first``
     - out
     - 1
     - rf_clk
     - east
     - first word of a frame
   * - ``tx_bunch``
     - out
     - 5
     - rf_clk
     - east
     - bunch number, on every word of a frame
   * - ``pclk``
     - in
     - 1
     -
     - south
     - APB clock, 50 MHz
   * - ``presetn``
     - in
     - 1
     - async
     - south
     - APB reset, active low
   * - ``apb_psel``, ``apb_penable``, ``apb_pwrite``
     - in
     - 1 each
     - pclk
     - south
     - APB4 control
   * - ``apb_paddr``
     - in
     - 14
     - pclk
     - south
     - byte address, bits 1:0 ignored
   * - ``apb_pwdata``
     - in
     - 32
     - pclk
     - south
     - write data
   * - ``apb_pstrb``
     - in
     - 4
     - pclk
     - south
     - byte strobes, used in the coefficient window only
   * - ``apb_pprot``
     - in
     - 3
     - pclk
     - south
     - ignored
   * - ``apb_prdata``
     - out
     - 32
     - pclk
     - south
     - read data
   * - ``apb_pready``
     - out
     - 1
     - pclk
     - south
     - transfer done
   * - ``apb_pslverr``
     - out
     - 1
     - pclk
     - south
     - transfer failed
   * - ``scan_en``
     - in
     - 1
     -
     - south
     - scan shift enable, 0 in functional use
   * - ``scan_mode``
     - in
     - 1
     -
     - south
     - test mode, 0 in functional use
   * - ``scan_in``
     - in
     - 8
     -
     - south
     - scan chain inputs
   * - ``scan_out``
     - out
     - 8
     -
     - south
     - scan chain outputs, 0 until the chains are stitched

Port timing
~~~~~~~~~~~

.. list-table::
   :header-rows: 1

   * - ports
     - clock
     - budget
   * - ``rx_*``
     - rf_clk
     - valid 9.5 ns after the edge, held 1.0 ns after it
   * - ``tx_*``
     - rf_clk
     - 10.7 ns left to the receiver (output delay)
   * - ``apb_*``
     - pclk
     - inputs valid 11 ns after the edge, outputs needed 11 ns before the
       next edge

Budgets are taken against the mean clock arrival at the port registers.

Slice ingress
-------------

A frame is eight words with ``rx_valid`` high. The first carries
``rx_first`` and the bunch number on ``rx_bunch``. Cycles with ``rx_valid``
low may appear between the words and are ignored. Word ``w`` carries slices
``2w`` and ``2w+1``. Each slice has its baseline subtracted as it arrives, and
the frame enters the ingress buffer. It becomes visible to the core only
after its eighth word.

.. list-table::
   :header-rows: 1

   * - condition at a word with ``rx_valid`` high
     - outcome
   * - ``rx_first`` high, no frame open
     - a frame starts
   * - ``rx_first`` high inside a frame
     - the open frame is dropped, ``FRAMING_COUNT`` counts one, and a new
       frame starts with this word
   * - ``rx_first`` low, no frame open
     - the word is ignored and ``FRAMING_COUNT`` counts one
   * - frame start while ``RF_RUN`` or ``CORE_RUN`` is clear, the core link
       is not running, or the buffer is full
     - the whole frame is dropped and ``DROP_COUNT`` counts one. The frame
       stays open until its eighth word

Two frames for the same bunch number may be in the buffer together. They are
processed in arrival order, the second after the first has left the array.

Kick egress
-----------

A frame is eight words on consecutive ``rf_clk`` cycles with ``tx_valid``
high, ``tx_first`` high on the first, and the bunch number on ``tx_bunch`` in
every word. Between frames ``tx_valid``, ``tx_first``, ``tx_bunch`` and
``tx_data`` are zero. Frames leave in the order their bunches finished.

Latency and throughput
~~~~~~~~~~~~~~~~~~~~~~

From the last word of a frame sampled at ``rx_*`` to the first word of its
kicks launched on ``tx_*``, with the array idle when the frame completes, the
latency is at most 56 ``core_clk`` plus 7 ``rf_clk`` cycles (566.4 ns at
140 MHz and 42 MHz). With frames arriving faster than one per 32 core cycles
the block completes one bunch every 32 core cycles.

APB4 slave
----------

APB transfers follow AMBA APB4. ``PREADY``, ``PRDATA`` and ``PSLVERR`` come
from registers. Registers of the pclk domain answer without wait states. A
transfer whose setup phase is sampled at the first or second ``pclk`` edge
after ``presetn`` rises takes two or one wait states. Registers of the core
and rf domains, and the coefficient window, are reached through request and
acknowledge handshakes. A core register answers after at most 5 wait states
and an rf register after at most 9 (at 35 MHz). The coefficient window
answers after at most 6 wait states plus the wait for a free SRAM cycle, and
a ``SET_SELECT`` write waits as the set switch below describes. ``PSLVERR``
marks a failed transfer, which has no effect unless a core or rf reset ended
it.

Register map
~~~~~~~~~~~~

.. list-table::
   :header-rows: 1

   * - offset
     - name
     - domain
     - access
     - reset
     - fields
   * - 0x000
     - ``ID``
     - pclk
     - RO
     - 0x4942_4601
     - block identifier
   * - 0x004
     - ``STATUS``
     - pclk
     - RO
     - 0x0
     - bit 0 core link running, bit 1 rf link running, bit 2 baseline commit
       pending
   * - 0x040 to 0x07C
     - ``BASELINE0`` to ``BASELINE15``
     - pclk
     - RW
     - none
     - bits 11:0 baseline of slice ``n``, shadow value
   * - 0x080
     - ``BASELINE_COMMIT``
     - pclk
     - WO
     -
     - bit 0 written 1 starts a commit of all sixteen shadow baselines
   * - 0x100
     - ``CORE_CTRL``
     - core
     - RW
     - 0x0
     - bit 0 ``CORE_RUN``
   * - 0x104
     - ``SET_SELECT``
     - core
     - RW
     - 0x0
     - bits 2:0 active coefficient set
   * - 0x108
     - ``BUNCH_COUNT``
     - core
     - RO
     - 0x0
     - bunches whose state was written, modulo 2\ :sup:`32`
   * - 0x10C
     - ``KICK_DROP_COUNT``
     - core
     - RO
     - 0x0
     - bunches whose kicks were discarded, modulo 2\ :sup:`32`
   * - 0x200
     - ``RF_CTRL``
     - rf
     - RW
     - 0x0
     - bit 0 ``RF_RUN``
   * - 0x204
     - ``DROP_COUNT``
     - rf
     - RO
     - 0x0
     - frames dropped at ingress, modulo 2\ :sup:`32`
   * - 0x208
     - ``FRAMING_COUNT``
     - rf
     - RO
     - 0x0
     - framing errors, modulo 2\ :sup:`32`
   * - 0x2000 to 0x3FFF
     - coefficient window
     - core
     - RW
     - none
     - see below

Unused bits read as zero. A write to an unmapped address or to a read-only
register has no effect, and a read of an unmapped address returns zero. Both
end with ``PSLVERR`` without wait states. ``BASELINE_COMMIT`` reads as zero
without error.

``CORE_RUN`` and ``RF_RUN`` are cleared by their own domain's reset and set
only by software. Frames are dropped at ingress until both are set, so that
processing never runs on lost or unknown configuration. ``RF_RUN`` acts only
at frame starts. Clearing ``CORE_RUN`` also stops phase 1 issue, so frames
already in the ingress buffer wait and are processed when ``CORE_RUN`` is set
again. A run-bit write applies to every frame whose first word is sampled at
the third ``rf_clk`` edge after the write completes or later. A frame that
starts earlier may see either value. After power-up, load the coefficients
and baselines, commit the baselines, select the set, and then set both run
bits.

Coefficient window
~~~~~~~~~~~~~~~~~~

Address bits 12:11 select coefficient SRAM ``g``, bits 10:3 its word
``{set, step}``, and bit 2 the half. Half 0 is SRAM bits 31:0 (lane 0 in
``PWDATA[15:0]``, lane 1 in ``PWDATA[31:16]``). Half 1 is SRAM bits 47:32
(lane 2 in ``PWDATA[15:0]``), and ``PWDATA[31:16]`` is ignored there and
reads as zero. ``PSTRB`` selects the bytes written, through the SRAM's bit
mask, so a partial write needs no read first.

An access takes the first core cycle in which the array does not read that
SRAM. Under continuous input it completes within 544 core cycles of reaching
the core (about 3.9 us), because after 512 cycles of waiting the next phase
issue is delayed by one cycle to serve it.

Set switch
~~~~~~~~~~

A write to ``SET_SELECT`` applies to every bunch whose phase 1 issues after
the write reaches the core, while a bunch already in flight finishes with the
set it latched. The write completes (``PREADY``) only when no bunch that uses
the previous set is still in flight. From then on the previous set may be
rewritten safely. A write of the value that ``SET_SELECT`` already holds
completes without waiting for bunches in flight. Such a write, and any write
without bunches in flight, completes after at most 6 wait states. Under
traffic the bunches in flight finish their phases and drain first, so the
write completes after at most 33 wait states, plus any time that their
phase 2 waits for egress space.

Baseline commit
~~~~~~~~~~~~~~~

Writing 1 to ``BASELINE_COMMIT`` copies all sixteen shadow baselines to the
active baselines between two frames: within 4 ``rf_clk`` cycles after the
write completes if no frame is open at ingress, otherwise when the open frame
ends. A frame cut short by ``rx_first`` passes the wait to the frame that
replaces it. Every frame therefore uses one whole baseline set. ``STATUS``
bit 2 is set until the copy is done, and reads 0 in a transfer whose setup
phase is sampled at the fifth ``pclk`` edge after the copy or later. A write
to a ``BASELINE`` register or to ``BASELINE_COMMIT`` while a commit is
pending ends with ``PSLVERR`` and has no effect, and so does writing 1 to
``BASELINE_COMMIT`` while the rf link is not running. Writing 0 with no
commit pending has no effect and ends without error.
A commit is abandoned if the rf link stops, and the bit is then cleared once
the pclk side of the link has cleared.

Status and counters around a reset
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The link flags cross synchronizers, so ``STATUS`` can still show a link
running for up to 4 ``pclk`` cycles after the reset of the other domain is
asserted. In that time a core or rf register transfer can still be taken and
end with ``PSLVERR``, and a transfer that the core or rf side answered before
its reset ends without error if the answer reaches ``pclk`` within 5 cycles of
the reset.

After ``core_rst_n`` falls, a kick frame that was already complete in the
egress buffer can still start within 6 ``rf_clk`` cycles, and it is sent
whole. No frame that was not complete before the reset ever appears.

Ingress words that arrive while ``rf_rst_n`` is asserted, or in the two
cycles of its release, are ignored and not counted. The rest of such a frame
then counts as framing errors (one for each word without an open frame).

``KICK_DROP_COUNT`` counts bunches whose kicks the core discarded. Kick frames
that an rf reset empties from the egress buffer are not counted.

Outcome where requests meet
---------------------------

.. list-table::
   :header-rows: 1

   * - requests
     - outcome
   * - array and APB on one coefficient SRAM
     - the array wins, APB takes the first free cycle, with the 512-cycle
       bound above
   * - APB write and read of one coefficient word in one set, array using
       that set
     - allowed, and the array may read either the old or the new value, so
       rewrite only a set that is not selected
   * - state read of phase 1 and state write of phase 2
     - never the same bunch, because a frame waits while its bunch number is
       in flight, so the order is free
   * - ingress buffer full at a frame start
     - the frame is dropped and counted in ``DROP_COUNT``
   * - ingress buffer empty
     - the sequencer waits and the regional gates close
   * - egress buffer full
     - phase 2 waits for a free slot
   * - ``rf_clk`` stopped outside reset (ring RF between cycles, slice
       receiver out of lock)
     - allowed. Frames stay in both buffers, the core finishes the bunches
       that it holds while the egress buffer has room, and sending resumes
       on the restarted clock. The frozen RTL of releases 1.0 and 1.0.1
       loses a kick frame here when two phase 2 issues meet the last free
       slot (finding F-1). Release 1.1 waits as the row above says. The
       bench's rf-stop trial stops ``rf_clk`` for 12 us with 33 frames in
       the block. An access to an rf register, and a ``SET_SELECT`` write
       that waits for a bunch whose phase 2 waits for egress space, hold
       ``PREADY`` low until ``rf_clk`` runs again, so the APB bus waits too
   * - egress buffer empty
     - ``tx_valid`` stays low
   * - frame for a bunch number still in the array
     - the frame, and every frame behind it, waits until that bunch has
       written its state
   * - set switch under traffic
     - see Set switch
   * - baseline commit under traffic
     - see Baseline commit
   * - APB access to a core or rf register, or the coefficient window, while
       that domain's link is not running
     - ``PSLVERR`` at once, no effect
   * - ``presetn`` in mid-transfer
     - the transfer ends without a response; a coefficient write that the
       core has already granted completes, one not yet granted is dropped
   * - ``core_rst_n`` in mid-transfer to the core
     - the transfer ends with ``PSLVERR``; a write may or may not have taken
       effect
   * - ``rf_rst_n`` in mid-transfer to the rf domain
     - the transfer ends with ``PSLVERR``; a write may or may not have taken
       effect
   * - ``rf_rst_n``, or the core-rf link stopping, during an ingress frame
     - the frame is dropped without a count (only drops at a frame start are
       counted in ``DROP_COUNT``). After a link stop the rest of the frame is
       ignored without a count
   * - ``rf_rst_n`` during a tx frame
     - the frame stops at once, and ``tx_valid`` falls
   * - ``core_rst_n`` during a tx frame
     - the frame is sent to its end
   * - ``core_rst_n`` with bunches in the array
     - they are lost, and their states are not written
   * - ``rf_rst_n`` with bunches in the array
     - they complete their state update, their kicks are discarded and
       counted in ``KICK_DROP_COUNT``
   * - an access in the first cycle after a reset ends
     - a pclk register answers normally; a core or rf register answers
       ``PSLVERR`` until ``STATUS`` shows that its link is running (within 20
       cycles of the slower clock of the pair); a frame is dropped until both
       run bits are set again

150 MHz grade
-------------

In release 1.2, the 150 MHz grade of release 1.1, ``core_clk`` runs at
6.66 ns. The ports, their budgets, the register map and every cycle count in
this document are those of release 1.1. The table gives the figures that
change with the ``core_clk`` period. Times keep the precision and rounding of
the 140 MHz text.

.. list-table::
   :header-rows: 1

   * - figure
     - 140 MHz
     - 150 MHz
     - derivation
   * - ``core_clk`` rate
     - 140 MHz
     - 150 MHz (6.66 ns)
     - 1000 / 150 = 6.667 ns, rounded down
   * - latency, 56 ``core_clk`` plus 7 ``rf_clk`` cycles
     - 566.4 ns
     - 539.5 ns
     - 56 x 6.66 ns + 7 x 23.8 ns = 372.96 + 166.6 = 539.56, rounded down
   * - sustained throughput
     - one bunch every 32 core cycles
     - one bunch every 213.1 ns
     - 32 x 6.66 ns = 213.12 (228.48 at 7.14 ns)
   * - coefficient access under continuous input
     - about 3.9 us
     - about 3.6 us
     - 544 x 6.66 ns = 3623 ns
   * - core link running after a reset (``STATUS`` bit 0)
     - 20 cycles of the slower clock
     - 20 ``pclk`` cycles (400 ns)
     - ``pclk`` is still the slower clock, 20 x 20 ns

The settling bound of the core-apb link comes from the link proof, which
for this grade allows 2 to 4 ``core_clk`` edges in a ``pclk`` period instead
of 2 to 3. The proof result at these bounds is reported in the release 1.2
run record.
