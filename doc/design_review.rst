Design review
=============

The plan was reviewed twice before and during implementation, each time by
working concrete cases through it. Every finding below has a failing case, a
severity, the fix that the specification now carries (or the reason for
none), and the test or run that covers it. Bench runs are named by their
``+test`` value (``tb/ibf_tb.sv``). A run that does not yet pass is listed in
``tb/pending`` or ``signoff/pending`` with its figure.

First review
------------

.. list-table::
   :header-rows: 1
   :widths: 6 34 8 30 22

   * - id
     - failing case
     - severity
     - fix
     - covered by
   * - DR-1
     - 21 bunches in 5.5 us arrive every 36.7 core cycles, but a lone bunch
       held the array 39 cycles and a fixed issue grid added up to 24 more, so
       latency grew past 566 ns.
     - serious
     - Each group finishes output ``2g`` in steps 0 to 7 and ``2g+1`` in 8 to
       15, phase 2 takes the even ``x_c`` first and follows phase 1 without a
       gap, and the scheduler issues whenever the array is free.
     - ``workload`` (latency_ns), ``isolated``
   * - DR-2
     - A core reset drops the egress Gray pointer while the peer flag crosses
       separately, so rf sees 14 or 51 frames and sends stale kicks. The
       mirror case on rf reset runs phase 1 on a stale ingress frame.
     - serious
     - Each domain pair is joined by a link whose sides hold, wait for the
       peer to stop, clear synchronously and release in a fixed exchange.
       No raw reset reaches another domain.
     - ``resets``, ``reset_min``, link proof in ``formal/``
   * - DR-3
     - ``presetn`` alone flips the request toggle and clears the held
       address, so the core writes 0 to address 0. A core reset can make the
       acknowledge equal the request, so a lost write completes OKAY.
     - serious
     - Handshake toggles are cleared only through the link exchange, hold
       registers have no reset, and a transfer whose link stops ends with
       ``PSLVERR``.
     - ``resets``, ``reset_min``
   * - DR-4
     - An rf reset in mid-ramp returns the baselines to zero and traffic
       resumes with the full slice offset in every kick. Coefficients are
       unknown at power-up.
     - serious
     - ``CORE_RUN`` and ``RF_RUN``, cleared by their own reset and set only
       by software; ingress drops frames until both are set.
     - ``resets``, ``errors``
   * - DR-5
     - Yosys ``clockgate`` ties ``SCE`` of ``sg13g2_slgcp_1`` low, so in shift
       each inferred gate passes the clock only when its functional enable,
       taken from scan data, is 1.
     - serious
     - The flow connects every gate's ``SCE`` to ``scan_en`` after synthesis,
       and the floorplan check fails on a tied one.
     - floorplan and scan check (``make check-floorplan``), scan shift
       simulation
   * - DR-6
     - With the beam off all regional gates are closed and the coefficient
       SRAMs sit behind one of them, so an APB write never completes.
     - serious
     - The synchronized APB request reaches the ungated front end, which
       opens the coefficient-store gate. The wait is bounded (see R2-3).
     - ``apb``, ``idle``
   * - DR-7
     - Sixteen baselines take several APB writes, so frames in between used a
       mix of old and new values.
     - minor
     - Shadow registers and one commit applied between frames.
     - ``switch``
   * - DR-8
     - A set switch between the phases of one bunch gave ``x_c`` from one set
       and kicks from another.
     - minor
     - The set is latched at phase 1 and carried to phase 2.
     - ``switch``
   * - DR-9
     - Eight products of up to 2\ :sup:`30` reach 2\ :sup:`33`, and only phase 1
       saturated.
     - minor
     - Every output is rounded and saturated to 16 bits.
     - ``fullscale``
   * - DR-10
     - The latency table left out the gate wake-up and a second buffer read
       in phase 1.
     - minor
     - Step ``i`` needs only buffer word ``i``, and the ungated front end
       opens the gates. The budget is 50 core and 6 rf cycles.
     - ``isolated``
   * - DR-11
     - The SRAMs need 0.77 to 0.94 ns of hold on address, data and mask at
       the slow corner, against a flop's 0.4 ns clock-to-output.
     - minor
     - About one delay cell for each SRAM input is in the area budget, and
       hold is closed at both corners.
     - sign-off timing, hold at both corners
   * - DR-12
     - The kit's fast SRAM views are at -55 C, the cells' at -40 C.
     - minor
     - The views are paired, and figures at the fast corner that involve SRAM
       pins are marked as estimates.
     - sign-off corners
   * - DR-13
     - Over a 32-frame burst the throughput reads about 32.2 cycles, because
       the first and last bunches are unpaired.
     - minor
     - The figure is taken over the steady middle of a burst longer than the
       buffer.
     - ``workload`` (cycles_per_bunch)
   * - DR-14
     - A core reset could cut a tx frame short.
     - minor
     - tx framing is reset by ``rf_rst_n`` alone, and a started frame is sent
       to its end from its latched slot.
     - ``resets``

Second review
-------------

.. list-table::
   :header-rows: 1
   :widths: 6 34 8 30 22

   * - id
     - failing case
     - severity
     - fix
     - covered by
   * - R2-1
     - With the egress buffer empty at pointer 21, a core reset clears both
       pointers asynchronously. Their bits fall at different times, so tx
       framing, which runs on, can read "not empty" and send stale kicks.
       The sequencer is exposed in the same way to an rf reset, and the
       coefficient SRAM controls to ``presetn``.
     - serious
     - A foreign reset reaches a domain only as a synchronized hold request.
       The domain stops, confirms once quiet, and only then are both sides
       cleared synchronously. Hold registers keep their values through any
       reset.
     - ``resets``, ``reset_min``, link proof in ``formal/``
   * - R2-2
     - An rf reset during phase 1 of bunch 7 at slot 9 moved the core read
       pointer to 0, so the rest of phase 1 read another bunch's slot and the
       mixed state survived.
     - serious
     - Phase 1 and tx frames address the buffer with the slot latched at
       their start, and the core side clears only when no phase 1 is reading.
       Bunches in the array complete their state update and lose their
       kicks.
     - ``resets``
   * - R2-3
     - Under a 32-frame burst followed by paced traffic the array reads every
       cycle for about 2,300 cycles, and under continuous input forever, so
       an APB coefficient access never completes.
     - serious
     - After 512 cycles of waiting the next phase issue is delayed by one
       cycle for the access. The bound is 544 core cycles.
     - ``apb``
   * - R2-4
     - The plan gave no binary point or slice coding, so two correct readings
       differ by a factor of two in loop gain or in the sign of a slice.
     - serious
     - The specification fixes unsigned slice and baseline codes, 14
       fraction bits for coefficients, the round of ties toward plus
       infinity, and gives worked examples.
     - ``fullscale``, ``vectors``, model tests
   * - R2-5
     - A set switch was acknowledged while a bunch that had latched the old
       set had yet to read its phase 2 coefficients, so reloading the old
       set corrupted that bunch.
     - minor
     - A ``SET_SELECT`` write completes only when no bunch in flight uses
       the previous set.
     - ``switch``

Findings after RTL freeze
-------------------------

These were found by proofs and probes on the frozen design. F-1 broke a
stated rule of the interface and was fixed by ECO 1 on the released layout
(release 1.1). F-5 needed a change of the reset structure, so the RTL now
carries both fixes and is laid out anew as release 1.3.

.. list-table::
   :header-rows: 1
   :widths: 6 34 8 30 22

   * - id
     - case
     - severity
     - disposition
     - covered by
   * - F-1
     - Two phase 2 issues that follow each other at the phase end both see
       the egress buffer's free slot, because the first one's drain has not
       started. With exactly one free slot the second commit would be
       refused without a count in ``KICK_DROP_COUNT``, against the
       interface's rule that phase 2 waits for a free slot. While ``rf_clk``
       runs the buffer never fills that far, but it does when ``rf_clk``
       stops with 33 frames in the block. The refused bunch also overwrites
       the oldest unsent frame, so one frame is corrupted and one is lost.
     - major
     - open on the 1.0.x layout. Fixed in release 1.1 by ECO 1: the RTL
       patch ``eco/f1_rtl.patch`` (run r13) and 13 cells added to the
       released layout by ``eco/f1_eco.tcl``, signed off on
       ``signoff/ibf_eco1.toml`` (run r15)
     - ``make eco-bench-frozen`` fails the sweep run's rf-stop trial on the
       frozen RTL (``runs/r12_f1_at_the_ports.rst``), ``make
       eco-formal-frozen`` fails the commit proof on it, and ``make
       eco-bench`` and ``make eco-formal`` pass on the patched copy
   * - F-2
     - Three mutants survive the bench (``commit_guard_q`` stuck at 0,
       ``capture_first`` unreset, the link's ``!peer_hold_seen`` term).
     - minor
     - the first and last move an issue or an opening by one cycle that the
       specification leaves free, the second is equal at the ports
     - ``make formal-mutants``
   * - F-3
     - The Liberty views carry no on-chip-variation derate. At the slow
       corner the input hold of ``rx_data[0]`` reads 0.14 ns more slack in
       the model than in the layout, and over every port the model was up
       to 0.25 ns optimistic (2.0 ns on the reset recovery).
     - minor
     - closed in release 1.0.1 (run r11): each table is shifted to the
       layout's timing, with a max and a min file per corner
     - ``make views-liberty`` on all 345 port paths a corner, and
       ``views-liberty-bad``
   * - F-4
     - The flow's timing is more optimistic than sign-off's at some output
       ports, by up to 22 ps, because the port budgets' reference register
       is chosen once for both corners of a session.
     - minor
     - every such endpoint has at least 0.17 ns of sign-off slack, and the
       flow's repairs keep 20 ps of setup and 50 ps of hold margin
     - ``runs/r09_clean_rebuild.rst``
   * - F-5
     - Registers with an asynchronous reset drove the SRAM inputs, directly
       or through the coefficient grant and address logic, and the macros
       keep their clocks in reset. A reset falling between edges moved
       select, enables and address inside the macros' setup and hold
       window (0.3 to 0.85 ns each at the slow corner). The egress buffer
       could write a kick word into the frame on tx, and a coefficient
       write could land at a mixture of two addresses in any set.
     - serious
     - fixed in the RTL (commits 761d952 and 543465f) and in release
       1.3, laid out in run r20 (140 MHz signed off; the 150 MHz grade too). Registers
       take the reset on a clock edge, but for the link flags, the first
       synchronizer stages and the tx outputs; SRAM address, data and
       mask registers have no reset; synchronizer outputs and the links'
       traffic flag change only at edges; the coefficient write data and
       mask are held at zero unless a write request is pending; the APB side applies
       its reset through a register, so its hold, shadow and toggle
       registers load only on edge decisions. A register at an SRAM pin
       can still sample the falling local reset within its own aperture of
       a few tens of picoseconds; it then resolves to its old value or to
       the reset value, and the other pins hold values from before the
       reset, so the access is the planned one or none.
     - ``make bench-sram`` (every SRAM input changes only in the time
       step of a clock edge, all twelve runs) and ``make bench-sram-bad``

Review of the 150 MHz grade
---------------------------

Release 1.2 runs release 1.1's function with ``core_clk`` at 6.66 ns. The
grade's plan names the five cases G-1 to G-5, the grade's bench runs
added G-6, and the runs of its correction (r18) added G-7.

.. list-table::
   :header-rows: 1
   :widths: 6 34 8 30 22

   * - id
     - case
     - severity
     - disposition
     - covered by
   * - G-1
     - Every flow stage and own check reads ``constraints/ibf_func.sdc`` or
       the root ``design.json`` by a fixed path, so a grade SDC placed
       beside them would leave repair, the idle ratio and power at 7.14 ns.
     - serious
     - The grade is built in a copy (``make g150-src``) whose own SDC and
       design file give 6.66 ns. Every stage and own check prints the
       period that it read and stops unless it equals the design file's.
     - ``make g150-period-bad`` (a stage given the 7.14 ns SDC) and
       ``make check-period-bad`` (an own check) fail on the period line
   * - G-2
     - The ``func`` mode was declared with ``constraints/ibf_func.sdc`` in
       a file that every configuration includes, and an included file
       cannot be overridden.
     - serious
     - The mode tables moved into each design's configuration.
       ``signoff/ibf_g150.toml`` reads ``constraints/g150/ibf_func.sdc``.
     - sign-off's ``timing/func`` reports of runs r16 and r17 show ``core_clk`` at
       6.66 ns, and the ``record`` check holds the 1.x figures
   * - G-3
     - At 150 MHz a ``pclk`` period holds 2 to 4 ``core_clk`` edges, while
       the link proofs allowed 2 to 3.
     - serious
     - The bounds are derived by ``g150/formal_bounds.py`` from the range
       of real clock ratios, rounded outward (core-apb 2 to 4, core-rf 3
       to 5), and the proofs are rerun at them.
     - ``make g150-formal-bounds`` and its bad input, ``make g150-formal``
       and ``make g150-formal-long`` (run r16)
   * - G-4
     - ECO 1's rf-stop trial is tied to the core rate. At 6.66 ns the
       backlog grows more slowly, so the trial needs more frames against
       its cap of 400 and the sweep run ends later against its 400 us
       watchdog.
     - minor
     - The trial stops ``rf_clk`` with 33 frames held after 274 frames,
       and the sweep run ends at 264 us (plain) and 269 us (random
       synchronizers).
     - ``make g150-bench`` fails above 360 frames or 360 us
   * - G-5
     - The bench holds ``core_rst_n`` low for 28.6 ns, which is 4 cycles at
       7.14 ns but 4.3 cycles at 6.66 ns.
     - minor
     - The grade gives 28.6 ns as its core reset minimum, the length that
       the bench tests, and not a cycle count.
     - ``reset_min`` at 6.66 ns, ``doc/specification.rst``
   * - G-6
     - With random synchronizers at 6.66 ns, ``reset_min`` fails: a core
       reset falls after a frame's commit but before the bench resolves
       the previous frame of the same bunch. The bench keeps no next state
       from a frame resolved after the reset, so it checks the second
       frame against a stale state. The block sends that frame whole and
       with the right kicks, as the interface allows. At 7.14 ns the same
       case needs ``rf_clk`` near 35 MHz, which ``reset_min`` never runs.
     - minor
     - closed in run r18 (commit 2a4a708). A frame from before a core
       reset that the bench resolves after it leaves its next states to
       the next such frame of its bunch; frames received after the reset
       still start from the cleared state. The directed case
       ``reset_pair`` (a minimum core reset swept across two frames of one
       bunch in egress, at 42 and 35 MHz) fails on the old model at 7.14
       and 6.66 ns with both synchronizer models and passes on the new
       one. The bench's ``tb/ibf_tb.sv`` now differs from its locked copy
       until that copy is renewed.
     - ``reset_pair``, run alone and at the end of both ``reset_min``
       runs; ``reset_min`` over seeds 1 to 40 at both periods, both
       synchronizer models, 42 and 35 MHz (``runs/r18_seeds.py``); the
       planted fault ``kick_flip_after_core_reset``
   * - G-7
     - The bench's egress monitor samples the outputs at the falling
       ``rf_clk`` edge and fails if they are not zero while ``rf_rst_n``
       is low. When the bench asserts ``rf_rst_n`` in the same picosecond
       as that edge, the monitor can run before the block's asynchronous
       reset has acted, and fails although the outputs clear in that same
       time step. Found in run r18 with ``reset_min`` at 35 MHz, plain
       synchronizers, 6.66 ns, seeds 4 and 25 of 40: the reset fell on the
       edge to the picosecond and the block's rf reset still read 1 in the
       monitor.
     - minor
     - open: a race of the bench, not of the block. The bench is locked,
       and the release's bench change holds only G-6; the monitor needs to
       sample after the reset has settled (for example skip the edge at
       which ``rf_rst_n`` fell). Any rate can meet it by chance; the
       design's runs of ``reset_min`` at 42 MHz did not.
     - ``runs/r18_seeds.py`` variant ``race35`` (listed miss in run r18)
