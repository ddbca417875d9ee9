Run r15: release 1.1, ECO 1 signed off
======================================

Release 1.1 is the routed layout of release 1.0.1 with ECO 1, which fixes
finding F-1. The run is one ``make signoff`` on a new clone of commit
8c52a58 with an empty build folder, pinned at 8 threads, followed by
``signoff run signoff/ibf_eco1.toml --release`` on the same build. The
``make signoff`` target rebuilds the frozen layout and signs it off on
``signoff/ibf.toml`` as before, then makes the patched copy, synthesizes it,
applies ``eco/f1_eco.tcl`` to ``build/flow/final.odb``, builds the ECO's
views and signs the ECO off on ``signoff/ibf_eco1.toml`` (``make
eco-signoff``).

Result
------

.. list-table::
   :header-rows: 1

   * - step
     - result
   * - ``make signoff``
     - ``signoff: PASS`` in 151 minutes (about 110 for the frozen design and 41 for the ECO)
   * - frozen design, ``signoff run signoff/ibf.toml``
     - SIGNOFF PASS ibf: 32 passed; not applicable: frozen, levels. The
       four planted faults are caught, and 9 of 9 views equal the committed
       ones
   * - frozen layout
     - ``final.odb``, ``final.def`` and ``final.v`` byte-identical to r10 and
       r11
   * - ECO layout (``eco-layout``)
     - 13 cells added, 0 removed, 0 moved, 0 resized; 34 nets ripped up;
       0 DRC and 0 antenna violations; ``final.odb``, ``final.def`` and
       ``final.v`` byte-identical to run r14
   * - ``eco-netlist-diff``
     - only the 13 cells and 2 rewired pins differ from the 1.0.1 netlist
   * - ``eco-scan-shift``, ``eco-scan-shift-bad``
     - 8 chains shift in order, chain 5 at 551 flops; the released chain
       lengths fail on chain 5
   * - ``eco-check-views``, ``eco-views-liberty``, ``eco-lef-trial``
     - SDC read back at each corner, LEF checked, no port path more than
       5 ps optimistic, trial top routed clean
   * - ECO, ``signoff run signoff/ibf_eco1.toml``
     - SIGNOFF PASS ibf-eco1: 32 passed; not applicable: levels, faults.
       Goals 10 of 10, record 22 of 22, ``equiv`` 6 of 6, ``frozen`` 7 of 7
   * - ECO own checks (``eco-signoff-own``)
     - clock, gating, idle power and four-state checks pass on
       ``build/eco1/final.odb``
   * - ``signoff run signoff/ibf_eco1.toml --release``
     - SIGNOFF PASS ibf-eco1: 32 passed; not applicable: levels, faults, in
       7.7 minutes, with ``signoff/pending`` empty

The sign-off checks of the ECO configuration: ``equiv`` proves the ECO's
final netlist equal to the synthesis of the patched RTL
(``build/eco/patched/build/flow/synth.v``), and ``rtl`` matches it to the
patched RTL. ``bench``, ``coverage``, ``mutants`` and ``gatesim`` run the
patched bench (twelve runs, with the rf-stop trial in the sweep run) on the
patched RTL and on both netlists. ``frozen`` compares the ECO database with
``build/flow/final.odb``: ports, pins, pin order, outline, clock tree and
placement are unchanged, except the new flop ``egress_spare$_DFF_PN0_`` on
the leaf clock net of ``egress_free``, which the configuration lists.

The own equivalence target of run r14 (``make eco-equiv``) is gone from
the repository, since sign-off's ``equiv`` now proves the same netlists.

Before and after
----------------

Release 1.0.1 (r10, repeated by r11 and by the frozen half of this run)
against release 1.1 (the ECO half of this run), each as sign-off gives it.

.. list-table::
   :header-rows: 1
   :widths: 24 16 16 44

   * - figure
     - 1.0.1 (r10)
     - 1.1 (r15)
     - cause of the difference
   * - cells_added, cells_removed, cells_moved, cells_resized
     - 
     - 13, 0, 0, 0
     - the fix's 13 cells; no start cell removed, moved or resized
   * - nets_rerouted
     - 
     - 40
     - the 34 nets that the script rips up, and 6 neighbours that the detailed router changed too (3 of them clock nets)
   * - placed_cells
     - 52,581
     - 52,594
     - +13, the added cells
   * - registers
     - 4,270
     - 4,271
     - ``egress_spare``
   * - synth_cells (``size``)
     - 42,021
     - 42,690
     - the reference netlist is a new synthesis of the patched RTL, which ABC maps anew as a whole; the layout keeps the 1.0.1 cells and adds 13
   * - cell_area_um2
     - 789,023
     - 789,235
     - +212, the added cells
   * - utilisation_pct
     - 56.880
     - 56.889
     - the added cells
   * - wire_length_um
     - 2,378,986
     - 2,379,507
     - +521 (Metal2 +206, Metal3 +292, Metal4 +23), the rerouted nets
   * - vias
     - 314,675
     - 314,788
     - +113, the rerouted nets
   * - setup_slack_ns (func, slow)
     - +0.369
     - +0.369
     - unchanged: the worst path, the lane multiply-add, is outside the ECO
   * - hold_slack_ns (fast)
     - +0.070
     - +0.070
     - unchanged, outside the ECO
   * - clock_latency_ns (core_clk, slow)
     - 2.10480
     - 2.10477
     - -0.02 ps, the new sink and the rerouted clock nets
   * - port_skew_ns
     - 0.24583
     - 0.24585
     - +0.02 ps, as above
   * - timed_endpoints, excepted_endpoints
     - 20,304, 4,912
     - 20,310, 4,914
     - +6 and +2, the pins of the new flop over the two modes; the split by pin was not traced
   * - power_mw (typical, workload)
     - 75.484
     - 75.492
     - +0.008 mW, mostly the new flop's internal power
   * - bench_cycles_per_bunch, bench_latency_ns
     - 31.966, 476
     - 31.966, 476
     - unchanged: the rf-stop trial is the only run that meets one free slot
   * - lines_percent (``coverage``)
     - 99.654
     - 99.655
     - the patched RTL's new lines are covered
   * - die_area_um2, core_area_um2
     - 2,393,511, 2,325,014
     - 2,393,511, 2,325,014
     - unchanged, the outline is frozen
   * - DRC, LVS, antenna
     - clean
     - clean
     - the kit's deck on the ECO's GDS, LVS against its database

The three mutants that survive are the same as on the frozen RTL (lines
349, 110 and 44 of the patched copy's sequencer, egress and link; the
sequencer line moved by 4 with the patch).

``runs/r15_timing.rst`` (``flow/timing_excerpt.py`` on
``build/signoff-runs/eco1``) lists the worst five setup and hold endpoints of
each mode and corner of the ECO's sign-off run. None of them is an ECO cell
or the new flop, and the worst setup path is the same lane multiply-add as
in r10 and r11.

Layout
------

``runs/eco1.png`` (``make eco-image``, ``eco/f1_image.tcl``) shows the ECO
region, 200 x 148 um around the added cells, with the 13 cells highlighted
and the routing left out. The cells sit between the crossing buffer's
pointer registers and the sequencer's phase 2 logic.

Not run or not checked
----------------------

- The ECO configuration has no planted faults of its own. The design's four
  faults are planted in the frozen configuration, which this run signed off
  with all four caught.
- The goals on added cells (13) and rerouted nets (40) equal the measured
  figures. The script is repeatable at 8 threads (byte-identical output in
  r14 and here), so a rerun meets them, but a change that needs a diode
  or a buffer would have to raise them with its reason.
- ``make eco-formal`` and ``make eco-formal-frozen`` were not rerun here;
  their results are r13's.
