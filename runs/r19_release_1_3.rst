Run r19: release 1.3, SRAM inputs through a reset
=================================================

Release 1.3 changes the RTL so that a reset that falls between clock edges
never moves an input of the seven kit SRAMs (finding F-5 in
``doc/design_review.rst``), folds ECO 1 (finding F-1) into the RTL, and
lays the design out anew at 140 MHz and as the 150 MHz grade. The bench's
locked copy was renewed before it (commit 89a3e91), so sign-off's ``lock``
check runs again in every configuration.

The cause
---------

The kit macros sample select, enables, address, data and mask at the rising
edge of their clock, with setup and hold of 0.3 to 0.85 ns each at the slow
corner. Registers with an asynchronous reset drove these pins, directly or
through the coefficient grant and the address multiplexer, and the regional
gates keep the macro clocks running in reset. When ``core_rst_n`` fell a few
hundred picoseconds before an edge, ``egress_write_q`` and
``egress_address_q`` cleared inside the egress buffer's window, and a write
of the drain could land on the frame on tx. When ``coef_read_q`` and the
APB link's ``running`` flag cleared at slightly different times, the grant
pulsed and a coefficient write could land at a mixture of two addresses.
The same structure fed the state SRAM, both ports of the ingress buffer and
port B of the egress buffer.

The fix
-------

.. list-table::
   :header-rows: 1

   * - where
     - change
   * - every module
     - registers take their reset on a clock edge; only the reset
       synchronizers, the crossing link flags, the first stage of each
       synchronizer and the tx output registers clear at once
   * - ``ibf_sync``
     - the output stage has no reset and takes the cleared first stage on
       the next edge
   * - ``ibf_link``
     - new output ``passing``, equal to ``running`` at every edge but reset
       on the next edge; the traffic logic reads it, the link's own state
       and proof are unchanged
   * - ``ibf_sequencer``
     - the SRAM address registers have no reset; selects and enables reset
       on the edge
   * - ``ibf_coef_store``
     - write data and mask are zero unless a coefficient write request is
       pending (a first try zeroed them by the grant, see below)
   * - ``ibf_apb_regs``
     - the APB side applies ``presetn`` through a register
       (``apb_active = apb_rst_n | apb_reset_q``), so the load enables of
       the hold, shadow and toggle registers change only at edges, and the
       release is not delayed
   * - ``ibf_region_gate``
     - the enable register opens on the first edge of a reset, never near
       the gate latch's closing

ECO 1's RTL and proof patches are applied to ``rtl/`` and ``formal/``. The
ECO scripts, ``eco/eco.mk``, ``signoff/ibf_eco1.toml`` and ``views/eco1/``
stay in the tree and run at commit 89a3e91; ``views/eco1/ibf.lef`` is still
the grade's footprint reference.

The check
---------

``tb/ibf_sram_check.sv`` binds a checker to every port of the three kit
macro types. A select, and while it is high any other input, may change
only in a time step in which the port's clock rises, or its root clock
rises while a regional gate holds the port's clock low. ``make bench-sram``
builds the bench with it and makes the twelve runs of ``design.json``.
Sign-off rejects a listed bench that binds inside the design
(``bench/inside``), so the check is an own target, run by ``make ci`` and
``make signoff``.

.. list-table::
   :header-rows: 1

   * - RTL
     - period
     - runs passed
     - violations
   * - before (commit c818b4c)
     - 7.14 ns
     - 6 of 12
     - resets, reset_min x2 on all seven macros; apb, errors, switch on the
       coefficient data and mask, moving on pclk edges while the array
       reads
   * - before
     - 6.66 ns
     - 6 of 12
     - the same runs
   * - after (commit 543465f)
     - 7.14 ns
     - 12 of 12
     - 0
   * - after (commit 761d952)
     - 6.66 ns
     - 12 of 12
     - 0
   * - after, the bench's random synchronizer model
     - 7.14 ns
     - 9 of 12
     - resets 34, reset_min 396 and 384: the locked model clears its output
       stage at once, which ``rtl/ibf_sync.sv`` no longer does
   * - bad input (``tests/cases/egress_select_async.patch``)
     - 7.14 ns
     - resets fails
     - egress buffer port A, as it must

Other checks on the sources
---------------------------

- ``make bench`` and ``make bench-random-sync``: 12 of 12 each (commit
  761d952; the random model again 12 of 12 on commit 543465f).
- ``make bench-f1``: 12 of 12 with both synchronizer models;
  ``make bench-f1-bad`` fails the sweep run as it must (commit 761d952).
- ``make formal``, ``make formal-kick`` and ``make formal-kick-bad`` pass.
  The link proof's synchronizer model and ``kick_drop_props`` follow the
  new reset structure: a reset is held until ``core_clk`` and ``seq_clk``
  have risen twice in it.
- ``make formal-commit`` (release 1.1's kick commit proof, about 8 minutes
  on that RTL) had not finished after 200 minutes of PDR on release
  1.3's RTL when it was stopped; it is open.
- ``make formal-mutants``: the ``guard`` task fails at step 104; the first
  difference of the ``commit_guard_q`` mutant is not the one the miter
  claims. The task was written for the survivors of an earlier draw, and
  the failure was not analysed.
- Sign-off ``--only lock,design,bench,coverage,mutants`` with the extra
  bench ``tests/ibf_reset_edges_tb.sv``: all pass; 99.66% of lines, 99.31%
  of branches, 30 of 30 and 18 of 20 mutants (96.7% and 85.0% by the
  design's bench alone). The extra bench catches survivor 8
  (``egress_spare`` inverted, in ``rf_stop_full``) and survivor 97
  (``apb_reset_q`` stuck at 1, in ``apb_in_reset``). Survivors 101 (a lane
  group's load valid bit reset to 1) and 104 (the known early link opening)
  remain. In that run, on commit 543465f, no other mutant survived.
- ``make ci`` on clean clones of commits 379a322 and 543465f: 11 passed.

The layouts
-----------

A first try laid out commit 761d952. At 7.14 ns it read -1.793 ns after
detailed routing, 264 endpoints: the coefficient write data and mask were
zeroed by the grant, so ``busy_q`` and ``coef_read`` reached 384 SRAM pins
through the grant logic in one cycle. Commit 543465f zeroes them by the
pending write request instead. The grade's first try stopped at -0.789 ns
after the global-route repair (MAC dump to broadcast bank paths, a
fanout-1 net of an ``sg13g2_xnor2_1`` detoured to about 0.14 pF); a probe
with ``repair_design -max_wire_length 300`` reached -0.587 ns with 173
endpoints failing and was not taken, and the grade's stop was moved to
-1.0 ns (``g150/flow.patch``). On commit 543465f the grade read +0.152 ns
after that repair, so the stop did not act.

Both layouts of commit 543465f were built in a new clone with an empty
build folder, the 140 MHz one at 8 threads and the grade at 6 beside it.

.. list-table::
   :header-rows: 1

   * - stage (flow timing, slow corner)
     - 140 MHz setup / hold (ns)
     - 150 MHz setup / hold (ns)
   * - clock tree
     - +0.160 / +0.050
     - +0.112 / +0.056
   * - global route, after repair
     - -0.110 / +0.089
     - +0.152 / +0.059
   * - detailed route, extracted
     - -2.089 / -0.023
     - -1.586 / -0.116
   * - ECO rounds
     - +0.155 / +0.082
     - +0.315 / +0.048 (fast corner -0.025)
   * - final (after the electrical and clock ECO stages)
     - +0.078 / +0.018 (fast corner)
     - +0.323 / +0.052 (fast corner)

After routing, the worst paths of both were the coefficient read from the
APB hold registers to ``coef_rdata`` under its one-period
``set_max_delay``, which the ECO rounds repaired, as in earlier releases.
The 140 MHz layout has 43,369 synthesized cells, against 42,021 of
release 1.0. Its picture is ``runs/r19_routed.png`` (``flow/final_image.tcl``,
reduced to 1,400 pixels and 64 colours with ImageMagick).

Sign-off of the 140 MHz layout
------------------------------

``signoff run signoff/ibf.toml -j 10`` on the final database:

.. list-table::
   :header-rows: 1

   * - result
     - checks
   * - pass
     - lock, design, size, structure, antenna, placement, grid, equiv,
       bench, crossings, coverage, parasitics, slack, corners, macros,
       clocks, constrained, exceptions, sdc, routing, gatesim, rtl, power,
       mutants, ir, lvs, drc (with the deck's extra rules, 3,258 s), goals
   * - fail
     - electrical (2 of 19 items: slew in ``func`` and ``shift`` at the
       slow corner, 3 pins over on one net)
   * - could not run
     - rebuilt (the views were built beside the run and did not exist when
       it started)
   * - fail
     - record (synth_cells 43,332 against 42,021, timed_endpoints 19,171
       against 20,304, excepted_endpoints 4,730 against 4,912,
       setup_slack_ns 0.216 against 0.369: the recorded figures are
       release 1.0.1's)
   * - error
     - faults (4 of 5 caught; ``scan_enable_left_tied`` needs
       ``build/scan-final/ibf_scan.v``, which ``make signoff-1x`` writes
       before the sign-off run and this run did not have)
   * - not applicable
     - frozen, levels

The verdict was SIGNOFF FAIL, 28 checks passed. Its figures: 43,332
synthesized cells, 785,790 um2 of standard cells, 2.376 m of wire,
75.5 mW at the workload, setup +0.21564 ns, hold +0.040168 ns.

Worst slack from the run's reports:

.. list-table::
   :header-rows: 1

   * - mode
     - setup, slow corner (ns)
     - hold, fast corner (ns)
   * - func
     - +0.2156
     - +0.0402
   * - shift
     - +23.6085
     - +0.0402

``make signoff-own`` on the same database:

.. list-table::
   :header-rows: 1

   * - check
     - 140 MHz (final)
     - 150 MHz grade (final, check-clock and check-gating only)
   * - ``check-floorplan``
     - pass (outline, 0.529 utilization at the floorplan, macros, pins)
     - not run
   * - ``check-clock``, slow corner
     - **fail**: insertion 2.751 ns (trunk-gated sinks) against 2.7;
       core_clk skew 0.535 ns, rf_clk 0.372 ns
     - pass: insertion 2.631 ns (MAC region), core_clk skew 0.533 ns,
       rf_clk 0.282 ns
   * - ``check-clock``, fast corner
     - pass: insertion 1.283 ns, skews 0.315 and 0.143 ns
     - pass: insertion 1.183 ns, skews 0.304 and 0.139 ns
   * - ``check-gating``
     - **fail**: 3,574 of 4,278 flops gated (83.5%) against 90%
     - **fail**: 83.5%, the same netlist structure
   * - ``check-power``
     - pass: idle 8.7% of full load in standard cells (5.133 mW idle)
     - not run
   * - ``check-fourstate``
     - pass: no control output unknown after the resets
     - not run

Open
----

- ``electrical``: the net from ``_67279_`` (``sg13g2_nand4_1``, at 1,260
  by 314 um) to ``u_gate_mac.enable_q`` (at 1,093 by 888 um) carries
  2.806 ns of slew at the slow corner, against 2.507 ns, in both modes.
  The last antenna repair of the electrical ECO stage put a diode on it
  after that stage's slew repair.
- ``make check-clock``: 2.751 ns of insertion at the slow corner against
  2.7 ns; the latest sinks are ``ingress_address`` and
  ``state_read_address`` behind the fine gate ``_76342_``.
- ``make check-gating``: 83.5% of the flops gated against 90%. Of the
  registers with a synchronous reset over an enable (``$sdffe``), 407 of
  458 are not gated, because ``clockgate`` gates an enable only.
- ``rebuilt`` could not run (the views were built beside the run), and
  ``record`` fails against ``runs/signoff.csv``: the committed views and
  figures are those of releases 1.0.1 to 1.2, replaced once release 1.3 is
  signed off.
- ``faults`` erred on the scan fault for want of the scan shift's netlist.
- The 150 MHz grade's layout reached the GDS; only its clock and gating
  checks were run, and it has no sign-off run.
- ``views/`` keep the views of releases 1.0.1, 1.1 and 1.2; the 140 MHz
  layout of r19 moved some rx pins (``rx_bunch[1]`` to ``[3]``) against
  release 1.1's LEF.
