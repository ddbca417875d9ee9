Run r20: release 1.3 laid out again, gated, and signed off
==========================================================

Run r19 laid out release 1.3 (commit 543465f) at 140 and 150 MHz. Its
140 MHz layout failed sign-off's ``electrical`` check on one net and the
project's clock and gating checks, and the grade had no sign-off run. Run
r20 lays out both again from commit fb4399d, which changes only the flow,
and makes the release runs.

Causes and fixes
----------------

.. list-table::
   :header-rows: 1

   * - miss in r19
     - cause
     - fix in commit fb4399d
   * - ``make check-gating``: 83.5% of the flops gated against 90%
     - Yosys ``clockgate`` gates a register only by its enable. A register
       whose synchronous reset takes priority over its enable
       (``$_SDFFE_``) must be clocked in reset whatever the enable, so 407
       of the 458 such registers stayed ungated. Release 1.3 has many more
       of them than release 1.1, because its resets act on clock edges.
     - ``flow/enable_map.v`` rewrites each such register ahead of
       ``clockgate`` as an enable register whose enable is the old enable
       OR the reset and whose D selects the reset value. Equal enables are
       merged, so registers of one enable and one reset share a gate.
   * - sign-off ``electrical``: 2.806 ns of slew against 2.507 ns on one
       net
     - An ``sg13g2_nand4_1`` drove the MAC gate's enable register over
       740 um. The electrical ECO judged only SRAM and clock pins, and the
       antenna repair at the end of each pass put a diode on the net.
     - ``flow/eco_fix.tcl`` judges every other cell input at the slow
       corner against the Liberty's 2.5074 ns, with 15% in hand for the
       diodes that follow, and buffers such a net beside its driver.
       Applied to r19's final database with the flow's extraction, the
       judgement finds exactly that net.
   * - ``make check-clock``: 2.751 ns of insertion against 2.7 ns
     - The MAC region's gate sat at its leaves' centroid, so the clock of
       the west leaves ran east along the trunk and back; clustering and
       buffer sites ignored the macro rows.
     - The grade's tree rules of release 1.2 move into the main flow: the
       MAC gate halfway to the leaves' west edge, every fanout slot used
       above the last level, and no patch or group across a macro row
       (``doc/clock_trunk.rst``). ``g150/flow.patch`` is regenerated
       against the new flow and gives the grade the same scripts as
       before, with the new ECO judgement.

The synthesized netlist of commit fb4399d has 151 fine gates (137 in r19)
and 3,943 of 4,278 flops behind a gate (92.2%). Of the 335 ungated flops,
176 are on ``rf_clk``, 88 on ``core_clk`` and 71 on ``pclk``.

The layouts
-----------

Both layouts were built in the project's build folder after a change of
``flow/synth.tcl``, so every stage ran again: the 140 MHz one at 8 threads
and the grade at 6 beside it.

.. list-table::
   :header-rows: 1

   * - stage (flow timing, slow corner)
     - 140 MHz setup / hold (ns)
     - 150 MHz setup / hold (ns)
   * - clock tree
     - +0.102 / +0.056
     - +0.236 / +0.054
   * - global route, after repair
     - -0.017 / +0.054
     - +0.039 / +0.053
   * - detailed route, extracted
     - -1.409 / -0.114
     - -0.594 / -0.117
   * - ECO rounds
     - +0.029 / +0.132 (fast corner +0.051)
     - +0.257 / +0.071 (fast corner +0.019)
   * - final (the grade after its clock ECO stage)
     - +0.029 / +0.051 (fast corner)
     - +0.288 / +0.054 (fast corner)

After detailed routing the 140 MHz layout's worst paths were again the
coefficient read from the APB address registers to ``coef_rdata`` under its
one-period ``set_max_delay``, through an ``sg13g2_a21oi_1`` on 0.25 pF,
which the ECO rounds repaired. The electrical ECO buffered two signal nets
beside their drivers in its first pass and found none in its second. The
140 MHz picture is ``runs/r20_routed.png`` (``flow/final_image.tcl``,
reduced to 1,400 pixels and 256 colours with ImageMagick), and the grade's
is ``runs/r20_g150_routed.png``.

Sign-off
--------

``signoff run signoff/ibf.toml -j 8 --only
bench,size,placement,routing,power,slack,constrained,exceptions --record``
on the 140 MHz final database wrote its 20 figures to ``runs/signoff.csv``
(commit 5550b0e). ``signoff run signoff/ibf.toml -j 8 --release`` then
ended SIGNOFF PASS with 32 checks passed; ``frozen`` and ``levels`` are not
applicable. A release run leaves out the DRC deck's extra rules on a block
of over 10,000 cells.

.. list-table::
   :header-rows: 1

   * - figure
     - r19 (commit 543465f)
     - r20 (commit fb4399d)
   * - synthesized cells
     - 43,332
     - 42,778
   * - fine clock gates
     - 137
     - 151
   * - setup, ``func``, slow corner
     - +0.216 ns
     - +0.282 ns
   * - hold, ``func``, fast corner
     - +0.040 ns
     - +0.076 ns
   * - ``electrical``
     - fail, 2.806 ns of slew on one net
     - pass, 19 of 19
   * - ``faults``
     - error on the scan fault
     - 5 of 5 caught
   * - ``rebuilt``, ``record``
     - could not run, fail
     - 9 of 9, 22 of 22
   * - standard-cell area
     - 785,790 um2
     - 772,856 um2
   * - wire
     - 2.376 m
     - 2.331 m
   * - power at the workload
     - 75.5 mW
     - 73.1 mW
   * - static IR drop
     - not in the record
     - 0.108% (1.3 mV)
   * - clock-pin slew, typical corner
     - not in the record
     - 95.9 ps worst

The views checks that ``make signoff-1x`` runs after the views were made on
the same layout: ``check-views``, ``lef-trial`` (0 violations, 184 of 184
pins, 54 of 54 supply shapes) and their bad inputs passed, and
``views-liberty`` failed. Forty output hold paths of the tx ports were
12.4 ps optimistic at the slow corner, against 5 ps. The fold timed the
layout in the session that wrote the model, where the port budgets were
placed before the port drivers were set, so the mean ``rf_clk`` arrival at
the port registers moved by 13 ps against the hand-off SDC. Commit c693845
times the layout in a session of its own with the hand-off SDC, and
``views-liberty`` then passed with no path optimistic and at most 1.0 ps
pessimistic at either corner; ``views-liberty-bad`` still fails the
unfolded model. Only the four Liberty files changed, and a second release
run on them, ``signoff run signoff/ibf.toml -j 8 --release`` (r20b), ended
SIGNOFF PASS with 32 checks passed.

The grade's ``--record`` run of its own wrote its 20 figures, and
``signoff run signoff/ibf_g150.toml -j 8 --release`` on its final database
ended SIGNOFF FAIL with 31 checks passed. ``electrical`` failed at the slow
corner in both modes on ``A_DIN[32]`` of ``u_coef_sram1`` (0.6599 ns) and
``u_coef_sram3`` (0.6535 ns), against the SRAM Liberty's 0.5952 ns. Every
other check passed: setup +0.288 ns (slow) and hold +0.055 ns (fast) in
``func``, 785,211 um2 of cells, 2.353 m of wire, 74.2 mW, a static drop of
0.116%, and ``rebuilt`` and ``record`` against that layout's views and
figures.

The grade's electrical passes found these pins within the trigger of
0.567 ns. After them the grade's clock ECO stage made two leaf drivers
``sg13g2_buf_16`` and rerouted 187 nets, and its timing round buffered six
long wires at their drivers and rerouted 69 more, with no electrical
judgement after it. ``g150/make.patch`` now adds a stage ``eco-pins`` that
runs ``flow/eco_fix.tcl`` once more on the clock ECO's database before the
final stage. On the grade's database it buffered four SRAM inputs beside
their pins, made one clock twin and rerouted 35 nets; flow timing stayed at
+0.288 ns setup and +0.054 ns hold (fast corner). ``signoff run
signoff/ibf_g150.toml -j 8 --release`` on that layout (r20c) ended SIGNOFF
PASS with 32 checks passed: setup +0.288 ns, hold +0.055 ns, 785,361 um2
of cells, 2.354 m of wire, 74.2 mW and a static drop of 0.116%. Its views
replace the first ones in ``views/g150/``, and ``runs/signoff.csv`` holds
the figures of a ``--record`` run on it.

Own checks
----------

``make signoff-own`` on each final database. The grade's column holds for
both of its layouts, which read the same figures.

.. list-table::
   :header-rows: 1

   * - check
     - 140 MHz
     - 150 MHz grade
   * - ``check-floorplan``
     - pass (utilization 0.522 at the floorplan, macros, pins)
     - pass (utilization 0.522 at the floorplan, macros, pins)
   * - ``check-clock``, slow corner
     - pass: insertion 2.675 ns (MAC region), core_clk skew 0.585 ns,
       rf_clk skew 0.431 ns
     - pass: insertion 2.587 ns (MAC region), core_clk skew 0.464 ns,
       rf_clk skew 0.456 ns
   * - ``check-clock``, fast corner
     - pass: insertion 1.162 ns, skews 0.260 and 0.187 ns
     - pass: insertion 1.185 ns, skews 0.274 and 0.222 ns
   * - ``check-gating``
     - pass: 3,943 of 4,278 flops gated (92.2%)
     - pass: 3,943 of 4,278 flops gated (92.2%)
   * - ``check-power``
     - pass: idle 6.6% of full load in standard cells
     - pass: idle 6.6% of full load in standard cells
   * - ``check-fourstate``
     - pass
     - pass

``make scan-shift-final`` shifted all eight chains of the 140 MHz final
netlist in order, and its bad input (a clock gate's test enable tied low)
failed as it must. The grade's final netlists passed the same shift and
bad input. In the grade's copy, on both layouts, ``check-views``, ``views-liberty`` (no path optimistic, at
most 1.0 ps pessimistic), ``lef-trial`` and ``g150/footprint_check.py``
against ``views/eco1/ibf.lef`` (outline, 186 pins with 238 shapes, layers
and positions equal) passed, and ``g150/gate_slack.tcl`` read positive
slack at every regional and fine gate in both modes (worst 0.847 ns setup
on a regional enable and 0.148 ns hold on a regional gate, func).

Open
----

- ``make formal-commit`` and ``make formal-mutants`` were not run in r20;
  both are open as in r19.
- The 140 MHz LEF puts 57 of the 184 signal pins (20 ``rx_*`` pins, 37
  ``tx_*`` pins) on other tracks of their edges' spans than release 1.1's
  LEF. ``place_pins`` assigns an interface's pins to the tracks of its span
  by the wire length to their logic, which moved with the netlist. The
  grade keeps release 1.1's pins.
- Not run in r20: ``make bench-f1`` (the RTL is that of r19, where it
  passed), the grade's bench, period and footprint bad inputs, and
  ``make formal-long-full``. ``make bench-sram`` ran in ``make ci`` on
  commit 5550b0e.
