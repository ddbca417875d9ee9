Intra-bunch feedback processor
==============================

The processor is the observer and controller of one transverse plane of a
booster ring's wideband damper. For every bunch it receives sixteen slice
positions on ``rf_clk``, corrects the bunch's stored state with them, computes
sixteen kicks and the state for the next turn, and sends the kicks back out on
``rf_clk``. The arithmetic runs on ``core_clk`` at 140 MHz in a 12-lane
multiply-accumulate array. Coefficients and baselines are loaded over APB4 on
``pclk``.

The block is one flat level (``ibf``) on IHP SG13G2 with seven kit SRAMs, a
planned ``core_clk`` trunk with four regional clock gates and a separate
``rf_clk`` tree. Ports, registers and the outcome of colliding requests are
given in the interface specification (``doc/interface.rst``).

Function
--------

A frame carries one bunch. It holds sixteen slice measurements in eight words
of two slices each, with a 5-bit bunch number. For a bunch ``b`` with stored
state ``x_p`` (eight values) and measurements ``y`` (sixteen values), the
processor computes, with the coefficient set that is selected when the bunch
starts:

* phase 1, the corrected state: ``x_c = C * [x_p; y]``, eight outputs of 24
  terms;
* phase 2, the kicks ``u = K * x_c`` (sixteen outputs) and the next state
  ``x_n = A * x_c`` (eight outputs), 24 outputs of 8 terms.

``x_n`` replaces ``x_p`` of bunch ``b`` for its next turn, and ``u`` leaves on
the egress port as one frame. A bunch that has not been seen since
``core_rst_n`` reads its state as zero.

A coefficient set holds 384 coefficients: ``C`` (8 x 24), ``K`` (16 x 8) and
``A`` (8 x 8). Eight sets are stored, one for each ramp segment, and software
selects the active set.

Number formats
--------------

Every value is two's complement unless stated otherwise.

.. list-table::
   :header-rows: 1

   * - quantity
     - width
     - format
   * - slice (``rx_data`` field)
     - 12
     - unsigned ADC code
   * - baseline
     - 12
     - unsigned ADC code
   * - measurement ``y``
     - 13, stored as 16
     - signed integer, slice minus baseline, in ADC codes
   * - state ``x_p``, ``x_c``, ``x_n``, kick ``u``
     - 16
     - signed integer, in ADC codes
   * - coefficient
     - 16
     - signed, 14 fraction bits (range -2.0 to +1.99994)
   * - product
     - 32
     - signed, 14 fraction bits
   * - accumulator
     - 40
     - signed, 14 fraction bits

The measurement is ``y = slice - baseline`` computed on 13 bits, so it lies
between -4095 and +4095 and never wraps. It is sign-extended to 16 bits in
the ingress buffer.

Every output (``x_c``, ``u`` and ``x_n``) is formed from the exact 40-bit sum
of its terms and then rounded and saturated:

* round: ``r = floor((acc + 2**13) / 2**14)``, so a tie rounds toward plus
  infinity;
* saturate: ``r`` is clamped to -32768 and +32767.

The sum of 24 products never exceeds 24 x 2\ :sup:`30` in magnitude, which is
below 2\ :sup:`35`, so the 40-bit accumulator cannot overflow and the order
of the additions does not change the result.

Worked examples
~~~~~~~~~~~~~~~

These values are used as directed tests in the reference model and the
testbench.

.. list-table::
   :header-rows: 1

   * - case
     - inputs
     - result
   * - slice coding
     - slice 0x800, baseline 0x7FF
     - ``y`` = +1
   * - slice coding, negative
     - slice 0x000, baseline 0xFFF
     - ``y`` = -4095 (0xF001 in the buffer)
   * - phase 1, unit gain
     - ``C[0][0]`` = 0x4000 (1.0), ``x_p[0]`` = 0x0800, all other terms zero
     - sum 0x0200_0000, ``x_c[0]`` = 0x0800
   * - phase 1, measurement term
     - ``C[3][8+5]`` = 0x2000 (0.5), ``y[5]`` = -3, all other terms zero
     - sum -0x6000, ``x_c[3]`` = -1 (-1.5 rounds up to -1)
   * - phase 2, tie
     - ``K[1][2]`` = 0x0001, ``x_c[2]`` = 0x2000, others zero
     - sum 0x2000, ``u[1]`` = +1 (+0.5 rounds up)
   * - phase 2, negative tie
     - ``A[4][0]`` = 0xFFFF, ``x_c[0]`` = 0x2000, others zero
     - sum -0x2000, ``x_n[4]`` = 0 (-0.5 rounds up)
   * - phase 2, saturation
     - ``K[0][k]`` = 0x7FFF and ``x_c[k]`` = 0x7FFF for every ``k``
     - ``u[0]`` = +32767
   * - phase 2, negative saturation
     - ``K[15][k]`` = 0x8000 and ``x_c[k]`` = 0x7FFF for every ``k``
     - ``u[15]`` = -32768

Array organization
------------------

The twelve lanes form four groups of three. Group ``g`` (0 to 3) sits beside
coefficient SRAM ``g`` and its lanes are ``3g``, ``3g+1`` and ``3g+2``. A
phase takes sixteen issue cycles, called steps. In every step each lane
multiplies one operand by one coefficient and adds the product to its own
40-bit accumulator, and each coefficient SRAM delivers one 48-bit word that
holds the three coefficients of its group.

Phase 1
~~~~~~~

In step ``s`` (0 to 15), with ``i = s mod 8``, the operands are shared by all
groups:

.. list-table::
   :header-rows: 1

   * - lane in group
     - operand
   * - 0
     - ``x_p[i]`` (state SRAM word ``i``)
   * - 1
     - ``y[2i]`` (ingress buffer word ``i``, low half)
   * - 2
     - ``y[2i+1]`` (ingress buffer word ``i``, high half)

Group ``g`` works on output ``x_c[2g]`` in steps 0 to 7 and on ``x_c[2g+1]``
in steps 8 to 15, so every step needs exactly one buffer word and one state
word, and steps 8 to 15 read the same words again. At the end of each output
the group adds the three lanes' accumulators, rounds and saturates the sum,
and writes the result into the broadcast register bank of the bunch.

Phase 2
~~~~~~~

Phase 2 uses ``x_c`` from the broadcast bank as the shared operand of all
twelve lanes. Lane ``L`` (0 to 11) computes output ``2L`` in steps 0 to 7 and
output ``2L+1`` in steps 8 to 15. Outputs 0 to 15 are the kicks ``u[0..15]``
and outputs 16 to 23 are ``x_n[0..7]``, so lanes 0 to 7 produce kicks and
lanes 8 to 11 produce the next state. In step ``t`` the operand is
``x_c[k]`` with ``k`` taken from the order 0, 2, 4, 6, 1, 3, 5, 7 at
position ``t mod 8``. The even corrected states, which phase 1 finishes
first, are therefore used first, and phase 2 can start before the odd ones
are complete. Each lane output is rounded and saturated on its own.

Coefficient map
~~~~~~~~~~~~~~~

Word ``{set, step}`` (set in address bits 7:5, step in bits 4:0) of
coefficient SRAM ``g`` holds lane 0's coefficient of group ``g`` in bits
15:0, lane 1's in bits 31:16 and lane 2's in bits 47:32.

.. list-table::
   :header-rows: 1

   * - step
     - lane ``l`` of group ``g`` holds
   * - ``s`` = 0 to 15, ``j = 2g + s div 8``, ``i = s mod 8``
     - ``l`` = 0: ``C[j][i]``, ``l`` = 1: ``C[j][8+2i]``, ``l`` = 2: ``C[j][9+2i]``
   * - ``s`` = 16 to 31, ``t = s - 16``, ``o = 2(3g+l) + t div 8``, ``k`` = order[``t mod 8``]
     - ``K[o][k]`` for ``o`` below 16, else ``A[o-16][k]``

The reference model (``model/ibf_model.py``) contains this map as the
function that packs a set into SRAM words. Software should use the same
packing.

Lane pipeline
~~~~~~~~~~~~~

A lane registers its operand and coefficient, forms two registered 16 x 8
partial products, adds both partial products to its accumulator in one
cycle (carry-save into one carry-propagate adder), and copies the
accumulator into a dump register at the end of each output. Rounding and
saturation follow the dump register, in the group for phase 1 and in the lane
for phase 2. The first term of an output is added to 2\ :sup:`13` instead of
zero (in lane 0 of each group for phase 1, in every lane for phase 2), so
the rounding after the dump register is a plain truncation with the same
result as the formula above.

Schedule
--------

The sequencer issues a phase whenever the array is free, with no fixed slot
grid. When a phase ends it decides as follows:

1. If the oldest complete ingress frame is present, a broadcast bank is
   free, and the frame's bunch number matches no bunch in flight, it issues
   phase 1 of that frame. Frames are issued in arrival order.
2. Otherwise it issues phase 2 of the oldest bunch that has finished phase 1,
   once the egress buffer has a free slot for its kick frame. The even
   corrected states are in the broadcast bank by then, and the odd ones
   arrive before the step that needs them, so phase 2 can follow its own
   phase 1 without a gap.

A phase 2 that issues in the cycle in which another phase 2 ends issues
before the ending bunch's kick frame is committed, 14 cycles later. In the
frozen RTL of releases 1.0 and 1.0.1 it then sees the same free slot as the
ending bunch. With one slot left, which takes ``rf_clk`` stopping with 33
frames in the block, its commit is refused without a count and its words
overwrite the oldest unsent frame (finding F-1, ``runs/r12_f1_at_the_ports.rst``).

ECO 1 changes this rule for the layout of release 1.1. Such a phase 2 must
see two free slots, because the kick frame of the ending bunch takes one of
them. The crossing buffer shows this as ``egress_spare``, registered beside
``egress_free`` and set only when at least two slots are free and no frame is
committed in that cycle. Every other phase 2 issue still needs one free slot,
so back-to-back phase 2 issues lose no cycle while the buffer has room. If
``rf_clk`` stops with one slot left, the second bunch waits until tx frees a
slot, and no kick frame is overwritten or lost. The change is
``eco/f1_rtl.patch``.

A bunch holds a broadcast bank from its phase 1 issue to the end of its
phase 2, and is in flight until its last ``x_n`` word is written to the state
SRAM, about 13 cycles later. A frame whose bunch number matches a bunch in
flight waits until that bunch has written its state, so phase 1 always reads
the newest state. The coefficient set is the value of ``SET_SELECT`` in the
cycle before phase 1 issues. It is latched then and carried with the bunch
to phase 2. The state valid bit of a bunch is set by its first ``x_n``
write.

When the core-rf link is not running, phase 2 issues without waiting for
egress space, and the kicks of every bunch that was in flight while the link
was down are discarded.

Under saturation the schedule settles into phase 1 of bunch ``n+1`` followed
by phase 2 of bunch ``n``, two bunches in flight and two broadcast banks in
use, which is 32 core cycles a bunch. A lone bunch holds the array for 32
cycles, because each group adds, rounds and saturates its sum in one stage
from the dump registers into the bank.

APB access to a coefficient SRAM takes the first cycle in which the array
does not read that SRAM. When such an access has waited 512 core cycles, the
sequencer delays its next phase issue by one cycle and the access takes that
cycle. The wait is counted only while the coefficient-store gate is open,
which it is whenever an access is pending. An access therefore completes within 544 core cycles of reaching the
core, even under continuous input.

Derivation of the main figures
------------------------------

.. list-table::
   :header-rows: 1

   * - figure
     - derivation
     - value
   * - core cycles available a bunch
     - 5.5 us x 140 MHz / 21 bunches
     - 36.7
   * - core cycles used a bunch, saturated
     - 384 coefficients / 12 lanes
     - 32
   * - lone bunch in the array
     - 16 + 16
     - 32
   * - latency limit
     - 56 x 7.14 ns + 7 x 23.8 ns
     - 566.4 ns
   * - ingress and egress buffers
     - 32 frames of 8 words, one slot a bunch number
     - 256 x 32
   * - state SRAM
     - 32 bunches x 8 states
     - 256 x 16
   * - coefficient SRAMs
     - 8 sets x 32 steps, 3 coefficients a word
     - 4 x 256 x 48
   * - accumulator width
     - 32-bit products, 24 terms, 1 guard bit
     - 40 (37 needed)

Eight lanes would need 48 cycles a bunch, more than the 36.7 available, so
twelve lanes is the design point.

Latency budget
~~~~~~~~~~~~~~

Latency runs from the last ingress word sampled at the pins to the first
egress word launched at the pins, with the array idle when the frame
completes.

.. list-table::
   :header-rows: 1

   * - step
     - core_clk
     - rf_clk
   * - input register, subtract, buffer write, pointer update
     -
     - 1
   * - pointer synchronizer and frame ready
     - 3
     -
   * - regional gates opened, buffer and state read, operand register
     - 4
     -
   * - phase 1
     - 16
     -
   * - wait for the odd corrected states
     - 0
     -
   * - phase 2
     - 16
     -
   * - drain, round, egress buffer write, pointer update
     - 11
     -
   * - pointer synchronizer, buffer read, capture and output registers
     -
     - 5
   * - total (limit)
     - 50 (56)
     - 6 (7)

Memories
--------

.. list-table::
   :header-rows: 1

   * - instance
     - kit macro
     - port A
     - port B
   * - ``u_coef_sram0`` to ``u_coef_sram3``
     - RM_IHPSG13_1P_256x48_c2_bm_bist
     - core_clk: array read, APB write with bit mask, APB read
     -
   * - ``u_ingress_buf``
     - RM_IHPSG13_2P_256x32_c2_bm_bist
     - rf_clk write
     - core_clk read
   * - ``u_egress_buf``
     - RM_IHPSG13_2P_256x32_c2_bm_bist
     - core_clk write
     - rf_clk read
   * - ``u_state_sram``
     - RM_IHPSG13_2P_256x16_c2_bm_bist
     - core_clk read
     - core_clk write

Each SRAM sits behind a wrapper that ties the BIST inputs off and ``A_DLY``
and ``B_DLY`` to 1. Every read port is captured by a register beside the
macro pins with no logic in between, clocked from the same leaf as the
macro, because the kit's read data arrives 5.1 to 5.4 ns after the clock at
the slow corner.

.. list-table::
   :header-rows: 1

   * - memory
     - address
     - data
   * - ingress buffer
     - ``{slot[4:0], word[2:0]}``
     - ``{y[2w+1], y[2w]}``, each sign-extended to 16 bits
   * - egress buffer
     - ``{slot[4:0], word[2:0]}``
     - ``{u[2w+1], u[2w]}``
   * - state SRAM
     - ``{bunch[4:0], k[2:0]}``
     - ``x[k]``
   * - coefficient SRAM ``g``
     - ``{set[2:0], step[4:0]}``
     - three coefficients, lane 0 in bits 15:0

The two buffers are asynchronous FIFOs of whole frames, 32 slots each. The
bunch number of every slot is kept in a side register written by the
producing domain and read by the consuming domain once the slot's pointer has
crossed. A frame is addressed by the slot number latched when its reading
starts (phase 1 for ingress, the first word for egress), so a pointer change
during a reset never redirects a read that is under way.

The kit's fast SRAM view is characterized at fast_1p32V_m55C, not at -40 C,
so it is paired with the cells' fast_1p32V_m40C corner. Figures at the fast corner
that involve SRAM pins are therefore estimates.

Clocks and modes
----------------

.. list-table::
   :header-rows: 1

   * - clock
     - source
     - func period
     - shift period
   * - ``core_clk``
     - chip clock pad, pin at the north-west corner
     - 7.14 ns (140 MHz)
     - 40 ns
   * - ``rf_clk``
     - ring RF through the slice receiver, 35 to 42 MHz
     - 23.8 ns (42 MHz)
     - 40 ns
   * - ``pclk``
     - chip controller
     - 20 ns
     - 40 ns

The three clocks are asynchronous to each other. In ``func``, ``scan_en`` and
``scan_mode`` are 0. In ``shift`` both are 1, every clock gate is held open
through its test enable, and the reset synchronizers are bypassed so that the
reset ports drive the flops directly.

Clock plan
~~~~~~~~~~

``core_clk`` runs from its corner pin on a trunk of placed buffers to four
regional clock gates: the MAC array, the coefficient store, the sequencer and
state, and the crossing buffers. Each gate's enable register is placed beside
the gate on the same trunk net, so the enable path starts and ends on the
early clock. The enable is computed one cycle ahead by the ungated front end
of the sequencer. Finer gating below the regions is inferred by synthesis.
A register whose synchronous reset takes priority over its enable is gated
with the reset added to its gate enable, so that it is clocked in reset.
The tree builder makes only the subtrees below the gates. ``rf_clk`` has its
own balanced tree from the west edge.

.. list-table::
   :header-rows: 1

   * - budget (slow corner, extracted)
     - limit
     - plan
   * - insertion delay to every flop and SRAM clock pin
     - 2.7 ns
     - trunk 1.3, gate 0.25, subtree 1.0
   * - skew across all core_clk regions
     - 0.6 ns
     - 0.45
   * - rf_clk insertion, skew
     - 2.7 ns, 0.5 ns
     - own tree

The ungated flops (synchronizers, gate enables and the frame-ready front end)
are kept below 10% of all flops.

Subtrees
~~~~~~~~

A lane group's registers follow the coefficient memories of its three lanes,
so one fine gate's registers can span most of the array. Each fine gate
whose registers spread over more than 250 um is therefore cloned, one clone
for each patch of at most 250 um across or 16 registers, and no patch
spans a macro row. A clone takes the same ``GATE``, ``SCE`` and clock, and is placed at the
centroid of its patch like every other fine gate. The scan enable is
buffered after the cloning, so that each clone's ``SCE`` counts in the
fanout of its branch.

Every net below a gate driver, a fine gate or a leaf buffer then gets a tree
from ``flow/clock_tree.tcl``, built top-down with the fewest levels that the
kit's fanout limit of 8 allows (721 buffers). The sinks are cut into groups
by bisection along the wider side, and sinks on two sides of a macro row
part first. Levels above the last use every fanout slot. A buffer that
drives sinks sits at their centroid, and one that drives buffers sits
halfway from its driver to their centroid, so that no branch doubles back,
unless that point lies across a macro row from its whole group. On a net
that carries both fine gates and registers, each kind gets a tree of its
own, and the registers take the fewest slots that hold them three levels
deep, so the gates sit on the shallower branch. The MAC region's gate sits
halfway from its leaves' centroid to their west edge, nearer the clock
pin. A fine gate drives one
``sg13g2_buf_16`` beside it. The tree builder's binary branching had put
five buffer levels below a gate of 500 registers, where three suffice.

Balancing
~~~~~~~~~

The registers beside the fine gates come out up to 0.6 ns early. After the
trees, the flow walks each region from the top and puts a chain of delay
cells (``sg13g2_dlygate4sd3_1``, ``sg13g2_dlygate4sd1_1``, then an
``sg13g2_buf_4`` that drives the pins) in front of every subtree whose
leaves are all earlier than 0.45 ns below the latest leaf at the slow corner.
``rf_clk`` is balanced the same way to 0.35 ns. The enable registers are left
on the trunk. The ECO stage balances again on the extracted arrivals, and
the electrical ECO gives each leaf buffer with a slow register clock pin a
twin on the same input net (or the nearest one upstream with a free load)
for its farther half of the loads, in two passes.

Regional gate enables
~~~~~~~~~~~~~~~~~~~~~

.. list-table::
   :header-rows: 1

   * - region
     - open while
   * - MAC array
     - a phase is issued, its results are draining, or a bunch waits for
       egress space
   * - coefficient store
     - a phase is issued, a bunch waits for egress space, or an APB
       coefficient access is pending
   * - sequencer and state
     - a frame is waiting, a bunch is in flight, a set switch is pending, or
       for two cycles after an egress commit
   * - crossing buffers
     - a frame is waiting or being read, an egress frame is being written, or
       for two cycles after an egress commit

The core side of the APB handshake and the step counter with its read
addresses run on the ungated clock, so a core register access needs no gate
and step 0 can launch before the gated regions run.

With the beam off and no APB traffic, all four gates are closed.

Crossings
---------

.. list-table::
   :header-rows: 1

   * - crossing
     - scheme
   * - ingress and egress frame pointers, both directions
     - Gray code, two-flop synchronizer
   * - buffer words and bunch side registers
     - qualified by the synchronized pointer
   * - APB to core and APB to rf registers
     - request and acknowledge toggles through two-flop synchronizers, held
       address and data qualified by them
   * - read data and status back to pclk
     - held in the responding domain, qualified by the acknowledge
   * - baseline shadow registers to rf
     - held in pclk, qualified by the commit request
   * - link hold and clear flags
     - two-flop synchronizer
   * - core run bit into rf
     - two-flop synchronizer, used only at a frame start
   * - raw resets
     - reset synchronizers only

Resets
------

Each domain has its own active-low reset: ``core_rst_n``, ``rf_rst_n`` and
``presetn``. Each is asserted asynchronously and released through a reset
synchronizer of two flops on its own clock. All three clocks must run while
any reset is asserted.

A reset clears every flop of its domain except the hold registers of the
crossings and the baseline shadow registers, which have no reset so that the
consuming domain never sees them change during a reset. The pointers,
toggles and bunch side registers of the crossings are cleared by the link
exchange that the reset starts, not by the reset itself. SRAM contents are
not cleared.

Only the link flags, the first stage of each synchronizer and the tx
outputs are cleared at once. Every other register takes the reset on the
first clock edge of the reset, except the APB transfer and response
registers of the pclk domain, which take it on the second, because the APB
side applies its reset through a register so that the hold, shadow and
toggle registers load only on decisions made at a clock edge. The registers that drive SRAM address,
data and mask pins have no reset. So every SRAM input changes only at a
rising edge of its clock, also when a reset falls between edges, and at the
edge after a reset falls an SRAM performs either the access that was
planned before it or none.

Crossing links
~~~~~~~~~~~~~~

Each pair of domains (core and rf, core and pclk, rf and pclk) is joined by a
link. A link side has a hold flag and a clear flag, both visible to the other
side through synchronizers. No raw reset reaches the other domain. A side
passes traffic only while both sides are released and three cycles of its
own clock have passed since it saw the peer release, so that every
synchronized pointer has settled.

.. list-table::
   :header-rows: 1

   * - event on one side
     - action
   * - own reset asserted
     - hold set at once, clear reset on the first clock edge of the reset
   * - peer hold seen while running
     - stop new traffic, set hold
   * - holding, peer hold or peer clear seen, own logic quiet
     - clear this side's pointers and toggles synchronously, set clear
   * - holding and cleared, peer clear seen, own reset released
     - release hold
   * - released and settling, peer hold seen again
     - return to holding and cleared, without clearing again
   * - both released
     - reset clear, resume after the settling delay

Each step uses only peer flags sampled after the side's own last flag
change. A holding side also treats a peer that shows clear as stopped, so a
side that resets after its peer has released does not wait forever, and the
clear flag falls one edge after hold rises, so the peer never sees a false
release. These rules were found by the link proof in ``formal/``, which also
shows that each pair is running again within 20 cycles of its slower clock
after the later of its two resets is released.

A side is quiet when no transfer that reads the crossing is under way. For
the core side of the ingress buffer this is when no phase 1 is reading the
buffer, for the rf side of the egress buffer when no tx frame is being sent,
and for the core side of the APB link when no coefficient SRAM access has
been granted and not yet finished. Because a side clears its pointers only
after the peer has stopped, and a read that is under way uses its latched
slot, a reset of one domain never produces a false "not empty" in the other
and never redirects a read.

Reset of one domain alone
~~~~~~~~~~~~~~~~~~~~~~~~~

.. list-table::
   :header-rows: 1

   * - reset
     - effect
   * - ``rf_rst_n``
     - ingress drops any frame under way and both buffers are emptied. A
       phase 1 that is reading the ingress buffer finishes from its slot.
       Bunches in the array complete their state update, and their kicks
       are discarded. The baselines and ``rf_run`` are cleared. tx framing
       stops at once and starts no frame until the link is running again.
   * - ``core_rst_n``
     - bunches in the array are lost, their states are not written, and the
       state valid bits, ``core_run`` and the active set are cleared. Both
       buffers are emptied. A tx frame that has started is sent to its end
       from the buffer, and no new frame starts until the link is running
       again.
   * - ``presetn``
     - an APB transfer under way ends. A coefficient access that the core
       has already granted completes, and one not yet granted is dropped.
       Shadow registers and the set select keep their values. Pending
       commits are abandoned.

After a reset of one domain, traffic resumes with the next ``rx_first`` once
both links of the rf and core domains are running and both run bits are set
again.

Minimum reset length
~~~~~~~~~~~~~~~~~~~~

A reset must be held low for at least four cycles of its own clock at the
slowest rate of that clock (``core_rst_n`` 28.6 ns, ``rf_rst_n`` 114.3 ns,
``presetn`` 80 ns) with all three clocks running. This covers the
clock edges on which the domain's registers take the reset and the
two-stage reset synchronizer, and the link exchange then runs on its own after release. The
links are running again within 20 cycles of the slower clock of each pair
after the later of the pair's two resets is released.

Test and power
--------------

Eight scan chains are stitched after placement, each within one clock
domain: six on ``core_clk``, one on ``rf_clk`` and one on ``pclk``. No chain
ends on a synchronizer's first stage. Shift is timed at 25 MHz on every
clock.

Idle power (beam off, clocks running, regional gates closed) must stay at or
below 15% of full load in standard cells, and at least 90% of the flops are
behind a clock gate.

Floorplan
---------

The die is a rectangle of aspect 1.6:1, east to west, sized for 53%
utilization (standard cells and macros over the core) from the synthesized
netlist. It was fixed at RTL freeze to the outline below, and a later
netlist must fit in it.

.. list-table::
   :header-rows: 1

   * - outline
     - lower left (um)
     - upper right (um)
     - size (um)
   * - die
     - 0, 0
     - 1948.32, 1228.50
     - 1948.32 x 1228.50
   * - core
     - 10.08, 11.34
     - 1938.24, 1217.16
     - 1928.16 x 1205.82

::

   N  core_clk
   +-------------------------------------------------------------------+
   |ck| C0 (pins S)            | C1 (pins S)            | state (pins S)|
   |  |  lane group 0          | lane group 1           | sequencer     |
   |t |      MAC array, broadcast register along the middle            |
   |r |  lane group 2          | lane group 3           | egress write  |
   |u | C2 (pins N)            | C3 (pins N)            |               |
   |n | ingress rf logic | APB slave, registers | egress rf logic       |
   |rx| ingress buf (pins N) |  APB pins  | egress buf (pins N)      tx |
   +-------------------------------------------------------------------+
   S

Signals route on Metal1 to Metal5. Only Metal5 passes over the SRAMs, which
block Metal1 to Metal4. The power grid has Metal1 rails, Metal5 stripes
across the core and over each SRAM, and TopMetal1 stripes that carry the
block's supply pins. TopMetal2 is not used. Static IR drop is at most 2% on
each rail.

Electrical repair after routing
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The electrical ECO on the routed database repairs a pin from the limit that
sign-off applies to it, never from a figure of one layout. It judges the slow
corner only, because that corner has the largest capacitance (1.12 times
nominal) and the slowest cells, so a pin within its limit there is within it
at the typical and fast corners too. The flow extracts with the same rules
and corner scaling as sign-off. A reserve of 5%, the on-chip variation that
sign-off applies to delays, covers what remains between the two.

.. list-table::
   :header-rows: 1

   * - pin
     - sign-off limit
     - repaired above (slow corner)
     - repair
   * - SRAM output
     - max_capacitance of the SRAM Liberty, 64 fF
     - 64 / 1.05 = 61.0 fF
     - buffer beside the pin
   * - SRAM input
     - max_transition of the SRAM Liberty, 0.5952 ns at the slow corner
     - 0.5952 / 1.05 = 0.567 ns
     - buffer beside the pin
   * - register clock pin
     - 150 ps at the typical corner
     - 0.150 / 1.05 = 0.143 ns
     - larger leaf buffer, or a twin for the farther half of its loads
   * - any other cell input
     - default_max_transition of the cell Liberty, 2.5074 ns
     - 2.5074 / 1.15 = 2.180 ns
     - buffer beside the net's driver

The limits are read from the kit's Liberty files when the ECO runs, so
another netlist is judged by the same rule. Cell inputs keep 15% in hand,
because the antenna repair that ends each ECO pass can add a diode to a net
after it was judged.

150 MHz grade
-------------

The 150 MHz grade has the function of the 140 MHz design and the outline
and pins of release 1.1, and it is laid out with ``core_clk`` at 6.66 ns.
``rf_clk``, ``pclk``, the port budgets and the 25 MHz shift mode are
unchanged, and so is every cycle count in this specification. The table gives each figure of this
specification that changes with the ``core_clk`` period. A period is rounded
down to 10 ps as 7.14 ns is for 140 MHz, and a time keeps the precision and
rounding of its 140 MHz figure.

.. list-table::
   :header-rows: 1

   * - figure
     - 140 MHz
     - 150 MHz
     - derivation
   * - ``core_clk`` func period
     - 7.14 ns (140 MHz)
     - 6.66 ns (150 MHz)
     - 1000 / 150 = 6.667, rounded down
   * - core cycles available a bunch
     - 36.7
     - 39.3
     - 5.5 us x 150 MHz / 21 bunches = 39.29
   * - latency limit
     - 566.4 ns
     - 539.5 ns
     - 56 x 6.66 ns + 7 x 23.8 ns = 372.96 + 166.6 = 539.56, rounded down
   * - bunch time, saturated
     - 32 core cycles
     - 213.1 ns
     - 32 x 6.66 ns = 213.12 (228.48 at 7.14 ns)
   * - APB coefficient access under continuous input
     - 544 core cycles
     - about 3.6 us
     - 544 x 6.66 ns = 3623 ns (3884 ns at 7.14 ns)
   * - ``core_rst_n`` minimum low time
     - 28.6 ns (4 cycles)
     - 28.6 ns (4.3 cycles)
     - 28.6 / 6.66 = 4.29 cycles, the length that the testbench applies
   * - core-apb link proof, ``core_clk`` edges in a ``pclk`` period
     - 2 to 3
     - 2 to 4
     - 20 ns / 6.66 ns, 2.999 to 3.004 with 100 ppm on both clocks (2.80 at
       7.14 ns)
   * - core-rf link proof, ``core_clk`` edges in an ``rf_clk`` period
     - 3 to 5
     - 3 to 5
     - 23.8 ns / 6.67 ns = 3.57 to 28.57 ns / 6.66 ns = 4.29 (3.33 to 4.00
       at 7.14 ns)
   * - core-apb link running after the later of its two resets
     - 20 cycles of the slower clock
     - 20 ``pclk`` cycles (400 ns)
     - ``pclk`` is still the slower clock, 20 x 20 ns

Eight lanes would still need 48 cycles a bunch, more than are available, so
twelve lanes remain the design point.

Sign-off of release 1.2 compares the paced latency that the testbench
measures with the new limit. The testbench itself still checks the bound of
release 1.1.

The minimum for ``core_rst_n`` stays at the length that the testbench
applies. Four cycles at 6.66 ns (26.64 ns) would be shorter than any reset
that the testbench drives, so that length is not given as the minimum.

The link proof counts the ``core_clk`` edges that fall in one period of the
slower clock. A ``pclk`` period now holds about three edges, so the
core-apb bound widens by one edge, while the core-rf bound is unchanged. The
settling bound stays at 20 cycles of the slower clock of each pair. The
proof result at the new bounds is reported in the release 1.2 run record.
