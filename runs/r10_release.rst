r10: release rebuild
====================

Commit 55c782f was cloned into a new folder with an empty build folder, and
``make signoff`` ran in one piece at the flow's pinned 8 threads. It rebuilt
the layout, wrote and read back the hand-off views, shifted every scan
chain of the final netlist, ran ``signoff run`` in both modes and every own
check with its bad input. ``signoff run signoff/ibf.toml --release`` then
ran on the same build. Its layout inputs are those of r09 (fb8a828), and
``runs/signoff.csv`` holds the figures that r09 recorded.

Results
-------

.. code-block:: text

   make signoff (12:39 to 14:30):
     SIGNOFF PASS ibf: 32 passed; not applicable: frozen, levels
     PASS  rebuilt      5 of 5 items passed
     PASS  faults       4 of 4 items passed, 269 s
     PASS  record       22 of 22 items passed
     SCAN SHIFT PASS, check-views: PASS, check-views-bad: rejected as expected
     signoff-own: PASS, signoff-own-bad: PASS
     signoff: PASS
   signoff run signoff/ibf.toml --release (14:30 to 14:43):
     note: the kit's extra rules were not run: this is a release of over 10,000 cells
     SIGNOFF PASS ibf: 32 passed; not applicable: frozen, levels

.. list-table::
   :header-rows: 1

   * - figure
     - r10
   * - setup, hold (sign-off, worst over modes and corners)
     - +0.369, +0.070 ns
   * - insertion, slow and fast
     - 2.607, 1.243 ns
   * - core_clk and rf_clk skew, slow
     - 0.529, 0.414 ns
   * - gated flops, idle power against full load
     - 91.4%, 6.4%
   * - power at the workload, static drop
     - 75.5 mW, 0.127% / 0.116%
   * - DRC with the extra rules, LVS
     - clean, clean
   * - cells, cell area
     - 42,021 synthesized, 52,581 placed, 789,023 um2

Every figure equals that of r09. The DRC of the ``make signoff`` run
included the kit's extra rules, and the release run left them out, as it
does above 10,000 cells. Neither checked density.

.. list-table::
   :header-rows: 1

   * - stage
     - time
   * - synthesis, netlist, floorplan
     - 44 s
   * - placement with scan stitching
     - 172 s
   * - clock tree
     - 172 s
   * - routing
     - 963 s
   * - two ECO rounds
     - 1196 s
   * - electrical ECO with its timing round
     - 1206 s
   * - final database, GDS, image
     - 25 s
   * - views
     - 101 s
   * - scan shift, view checks, Liberty comparison
     - 5 min
   * - sign-off run
     - 27 min
   * - own checks and their bad inputs
     - 14 min
   * - release run
     - 13 min

Repeatability
-------------

The final DEF and the final netlist of r10 are byte-identical to those of
r09, which ran two hours earlier from another commit with the same layout
inputs. The GDS files differ in 2,568 bytes, all inside the date fields of
the library and structure records. The flow's figures after every stage are
the same in both logs. The LEF, both Liberty files and both SDC files that
r10 built are byte-identical to the committed ones in ``views/``, which were
written from the final database of r09, and sign-off's ``rebuilt`` check
passed on them.

Hand-off views
--------------

.. code-block:: text

   func slow: 358 port delays read back, 358 in the layout's constraints, 0 mismatched
   (the same at func fast, shift slow and shift fast, each with 0 warnings
   while reading, check_setup clean and no unconstrained path)
   views-lef: PASS (size, 184 signal pins on their sides and layers,
   28 VDD and 26 VSS shapes on TopMetal1, obstructions inside the outline)
   check-views-bad: rejected as expected (a changed budget, a renamed port,
   a LEF without tx_valid and 1200 um high)

One input and one output path through each Liberty file against the
layout's own timing of the same path, with the same port drivers and
budgets (``make views-liberty``, slack in ns):

.. list-table::
   :header-rows: 1

   * - corner
     - path
     - check
     - layout
     - Liberty
     - difference
   * - slow
     - ``rx_data[0]``
     - setup
     - 12.866
     - 12.846
     - -0.021
   * - slow
     - ``rx_data[0]``
     - hold
     - 1.228
     - 1.369
     - +0.141
   * - slow
     - ``tx_data[0]``
     - setup
     - 11.885
     - 11.941
     - +0.056
   * - slow
     - ``tx_data[0]``
     - hold
     - 0.408
     - 0.384
     - -0.024
   * - fast
     - ``rx_data[0]``
     - setup
     - 13.309
     - 13.328
     - +0.020
   * - fast
     - ``rx_data[0]``
     - hold
     - 1.037
     - 1.070
     - +0.034
   * - fast
     - ``tx_data[0]``
     - setup
     - 12.191
     - 12.183
     - -0.008
   * - fast
     - ``tx_data[0]``
     - hold
     - 0.139
     - 0.167
     - +0.028

The model follows the layout to within 0.06 ns except the input hold at the
slow corner, where it reads 0.14 ns more slack. The timing model is written
without the on-chip-variation derate that the layout's timing applies, and
the input hold path at the slow corner is the longest one that the derate
moves. This explanation was not tested further. ``doc/integration.rst``
asks the top for 0.15 ns of extra hold margin there.

Sign-off timing
---------------

The worst five setup and hold endpoints of each mode and corner follow. The
worst setup path (func, slow,
+0.369 ns) is a lane's multiply-add from ``operand_q[10]`` into
``addend_high[27]``. Two ``sg13g2_buf_1`` fan-out buffers on ``operand_q``
take 1.18 ns at 0.6 ns slew, and the launch clock arrives 0.34 ns after the
capture clock through a different cloned gate. Upsizing or duplicating those
buffers, or moving the capture register to the launch register's gate
branch, would be tried next.

.. include:: r10_timing.rst

Not run or not checked
----------------------

The typical corner was compared with sign-off only through sign-off itself.
The planted faults run on copies of the project without the built files over
1 MB, except those that a fault names.
