Clock trunk
===========

``core_clk`` enters at the north-west corner and reaches the four regional
gates over a trunk of placed ``sg13g2_buf_16`` buffers. Below each gate, and
below the leaf buffers of the ungated registers, the flow builds its own
clustered subtrees; the tree builder makes only the ``rf_clk`` and ``pclk``
trees. ``flow/cts.tcl`` finds every site by query of the placed database, so
you can rerun it after any change of the netlist or the floorplan. It writes
the sites to ``build/flow/reports/clock_sites.txt``. The positions below are
read from the final database of the run under `Measured insertion and skew`_.

Regions
-------

A region is everything behind one gate of ``ibf_region_gate``. The leaves
are the flop and SRAM clock pins below the gate, through the fine gates that
synthesis inferred. Centroids are those of the placed leaves.

.. list-table::
   :header-rows: 1

   * - region
     - gate
     - leaves
     - centroid (um)
     - arm
   * - MAC array
     - ``u_gate_mac``
     - 2539
     - 1104, 713
     - east
   * - coefficient store
     - ``u_gate_coef``
     - 242
     - 789, 723
     - east
   * - sequencer and state
     - ``u_gate_seq``
     - 89
     - 1574, 739
     - east
   * - crossing buffers
     - ``u_gate_xbuf``
     - 34
     - 599, 185
     - south
   * - ungated
     - 9 leaf buffers
     - 403
     - along both arms
     - both

The ungated leaves are the synchronizers, the sequencer's front end, the link
logic and the core side of the APB handshakes. Synthesis keeps a separate
enable register for each regional gate and a separate copy of the pipeline
control in each lane group, because merged they would serve gates and lanes
across the die.

Trunk route
-----------

The root buffer sits under the pin. The east arm runs two rows below the
halo of the north macro row (y = 1047.1 um), and the south arm runs down the
middle of the west channel (x = 24 um) to the middle of the band between
the buffer SRAMs and the south coefficient row (y = 279.7 um), then east.
A station buffer is placed on the arm at every tap and at most 600 um after
the previous one. Each station drives the next one and its taps.

.. list-table::
   :header-rows: 1

   * - buffer
     - x (um)
     - y (um)
     - driven by
   * - ``trunk_root``
     - 24.0
     - 1213.4
     - ``core_clk`` pin
   * - ``trunk_east_1`` to ``_4``
     - 320.6, 782.9, 1098.2, 1568.2
     - 1047.1
     - the previous station
   * - ``trunk_south_1``, ``_2``
     - 24.0, 24.0
     - 771.1, 332.6
     - the previous station
   * - ``trunk_south_3`` to ``_12``
     - 411.4, 471.4, 593.3, 803.5, 912.5, 1143.4, 1261.9, 1405.0, 1569.1,
       1646.9
     - 279.7
     - the previous station

Gate sites
----------

A region taps the arm with the smallest trunk length plus twice the spur to
its centroid, because the spur is an unbuffered branch. Its gate sits halfway
between the centroid and the nearest point of that arm. The enable register
and the inverter in front of ``GATE`` stand beside the gate on the same
station net, so the gate enable path starts and ends on the early clock. A
``sg13g2_buf_16`` (``gate_driver_*``) beside each gate drives the region, so
that the weak gate output never sees the subtree's wire.

.. list-table::
   :header-rows: 1

   * - gate
     - x (um)
     - y (um)
     - enable register x, y (um)
     - station net
   * - ``u_gate_mac``
     - 1100.2
     - 880.7
     - 1081.9, 880.7
     - ``clock_east_3``
   * - ``u_gate_coef``
     - 784.8
     - 884.5
     - 766.6, 884.5
     - ``clock_east_2``
   * - ``u_gate_seq``
     - 1570.1
     - 892.1
     - 1551.8, 892.1
     - ``clock_east_4``
   * - ``u_gate_xbuf``
     - 595.2
     - 230.6
     - 577.0, 230.6
     - ``clock_south_5``

Measured insertion and skew
---------------------------

Insertion is the late arrival of the rising edge, with the 5% late derate, at
every flop and SRAM clock pin, from ``make check-clock`` on the final
database with parasitics extracted by the kit's rules and scaled 12% up at
the slow corner and down at the fast one, in mode ``func``. Mode ``shift``
gives the same figures, because its case analysis does not touch the tree.

.. list-table::
   :header-rows: 1

   * - group
     - pins
     - slow insertion (ns)
     - slow skew (ns)
     - fast insertion (ns)
     - fast skew (ns)
   * - MAC array
     - 2539
     - 2.08 to 2.61
     - 0.53
     - 0.88 to 1.24
     - 0.36
   * - coefficient store
     - 242
     - 2.17 to 2.55
     - 0.38
     - 0.92 to 1.14
     - 0.22
   * - sequencer and state
     - 89
     - 2.12 to 2.46
     - 0.34
     - 0.92 to 1.08
     - 0.16
   * - crossing buffers
     - 34
     - 2.16 to 2.24
     - 0.08
     - 0.93 to 0.97
     - 0.04
   * - behind fine gates only
     - 299
     - 2.17 to 2.56
     - 0.39
     - 0.95 to 1.12
     - 0.17
   * - ungated
     - 104
     - 2.11 to 2.23
     - 0.13
     - 0.92 to 0.96
     - 0.04
   * - all of ``core_clk``
     - 3307
     - 2.08 to 2.61
     - 0.53
     - 0.88 to 1.24
     - 0.36
   * - ``rf_clk``
     - 656
     - 1.14 to 1.55
     - 0.41
     - 0.47 to 0.65
     - 0.18
   * - ``pclk``
     - 313
     - 1.03 to 1.25
     - 0.22
     - 0.44 to 0.55
     - 0.11

The figures are from the clean rebuild of run r09
(``runs/r09_clean_rebuild.rst``), which the release rebuild r10 repeated.
Insertion meets its 2.7 ns target with 0.09 ns to spare, and skew meets
0.6 ns on ``core_clk`` and 0.5 ns on ``rf_clk``. The four enable registers
are clocked at 0.51 to 0.85 ns (slow) from the trunk and are not part of
the region skew. The latest pins sit below two gating levels in the
south-west of the array, about 1,000 um from their gate.

Every register clock pin stays within the 150 ps of slew that sign-off
allows at the typical corner (92.5 ps worst in r09). The subtrees below the
gates and their balancing are described in the clocking section of the
specification.

Release 1.3
-----------

Release 1.3 builds the tree with three rules that release 1.2 first used in
the grade's copy. They are part of ``flow/clock_tree.tcl`` and
``flow/cts.tcl`` now, so both frequencies use them.

- The MAC region's gate goes halfway from its leaves' centroid to their
  west edge, on the same row. The region's leaves span the core's width and
  ``core_clk`` enters at the west, so from a gate at the centroid the clock
  of the west leaves ran east along the trunk and back.
- Subtree levels above the last use every fanout slot, so that each buffer
  drives fewer and nearer buffers. Where a gate's net also drives
  registers, the registers take the fewest slots that hold them three
  levels deep.
- No clock gate clone and no subtree group spans a macro row. The SRAMs
  block Metal1 to Metal4 and Metal5 runs east-west, so a net from one side
  of the middle row to the other crosses only at its 40 um channel or
  around its ends. A group buffer whose halfway point lies across a row
  from its whole group stands at the group's centre.

Release 1.3 also has 151 fine gates where release 1.1 had 137, because the
registers with a synchronous reset over an enable are gated too
(``flow/enable_map.v``). ``make check-clock`` on the 140 MHz layout of run
r20 reads the following.

.. list-table::
   :header-rows: 1

   * - group
     - slow insertion (ns)
     - slow skew (ns)
     - fast insertion (ns)
     - fast skew (ns)
   * - MAC array
     - 2.675
     - 0.52
     - 1.162
     - 0.26
   * - coefficient store
     - 2.547
     - 0.43
     - 1.117
     - 0.17
   * - sequencer and state
     - 2.448
     - 0.28
     - 1.078
     - 0.15
   * - crossing buffers
     - 2.184
     - 0.07
     - 0.951
     - 0.04
   * - behind fine gates only
     - 2.460
     - 0.37
     - 1.063
     - 0.15
   * - ungated
     - 2.206
     - 0.11
     - 0.953
     - 0.04
   * - all of ``core_clk``
     - 2.675
     - 0.585
     - 1.162
     - 0.26
   * - ``rf_clk``
     - 1.577
     - 0.43
     - 0.659
     - 0.19
   * - ``pclk``
     - 1.245
     - 0.16
     - 0.531
     - 0.07

Insertion is the latest arrival of each group. The 140 MHz layout of run
r19, built before these rules, read 2.751 ns in the MAC region and failed
the 2.7 ns target.

150 MHz grade
-------------

The grade builds the trunk, the gates and the subtrees as above, with two
changes in its copy's scripts (``g150/flow.patch``).

- The ``core_clk`` balancing window is 0.35 ns instead of 0.45 ns.
- A clock ECO stage (``flow/eco_clock.tcl``) after the electrical ECO makes
  each delay cell and weaker buffer above a leaf later than 2.6 ns a
  ``sg13g2_buf_16``, where the earliest leaf below it stays within 0.55 ns
  of that target. It then repairs slew and capacitance with a 5% margin
  against the limits, before its timing repair.

The grade's insertion and skew are in its run records
(``runs/r16_grade_150.rst`` for layouts c3 and c4,
``runs/r17_release_1_2.rst`` for layout c5, ``runs/r20_release_1_3.rst``
for release 1.3).
