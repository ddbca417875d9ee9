Runs
====

Each row is a run that decided something. Timing is at the slow corner
(slow_1p08V_125C) in the ``func`` mode unless the record says otherwise.
Area is standard-cell area without the SRAMs.

.. list-table::
   :header-rows: 1

   * - run
     - stage reached
     - core_clk WNS (ns)
     - TNS (ns)
     - hold WNS (ns)
     - overflow
     - DRC
     - area (um2)
   * - `r01 <r01_first_synthesis.rst>`_
     - synthesis
     -
     -
     -
     -
     -
     - 587,637
   * - `r02 <r02_first_placement.rst>`_
     - detailed placement
     - +0.343
     - 0
     - -0.558
     -
     -
     - 679,000 (after scan and ties)
   * - `r03 <r03_first_route.rst>`_
     - detailed routing and ECO
     - -0.546
     - -1.358
     - +0.049 (fast)
     - 0
     - 0 (router)
     -
   * - `r04 <r04_first_signoff.rst>`_
     - sign-off, both modes
     - -0.331
     -
     - +0.062
     - 0
     - 0 (kit deck), 1 short
     - 785,927
   * - `r06 <r06_second_pass.rst>`_
     - sign-off, both modes
     - +0.299
     -
     - +0.069
     - 0
     - 2,240 TV1.a
     - 788,179
   * - `r07 <r07_electrical_eco.rst>`_
     - electrical ECO, SIGNOFF PASS
     - +0.315
     -
     - +0.071
     - 0
     - 0 (kit deck), LVS clean
     - 789,104
   * - `r08 <r08_mutant_tests.rst>`_
     - proofs of the surviving mutants and of the core-rf bound at full length
     -
     -
     -
     -
     -
     -
   * - `r09 <r09_clean_rebuild.rst>`_
     - clean ``make signoff`` of fb8a828, SIGNOFF FAIL on ``record`` only
     - +0.369
     -
     - +0.070
     - 0
     - 0 (kit deck), LVS clean
     - 789,023
   * - `r10 <r10_release.rst>`_
     - clean ``make signoff`` of 55c782f and the release run, SIGNOFF PASS
     - +0.369
     -
     - +0.070
     - 0
     - 0 (kit deck), LVS clean
     - 789,023
   * - `r11 <r11_release_1_0_1.rst>`_
     - clean ``make signoff`` of 6d554a7 and the release run, release 1.0.1 views, SIGNOFF PASS
     - +0.369
     -
     - +0.070
     - 0
     - 0 (kit deck), LVS clean
     - 789,023
   * - `r12 <r12_f1_at_the_ports.rst>`_
     - finding F-1 reproduced at the ports by a bench trial that stops ``rf_clk``
     -
     -
     -
     -
     -
     -
   * - `r13 <r13_eco1_rtl.rst>`_
     - ECO 1 RTL fix on a copy: bench, coverage, mutants and proofs
     -
     -
     -
     -
     -
     -
   * - `r14 <r14_eco1_layout.rst>`_
     - ECO 1 on the released layout, 13 cells added, none moved
     - +0.101 (flow)
     -
     - +0.051 (flow)
     - 0
     - 0 (router)
     -
   * - `r15 <r15_release_1_1.rst>`_
     - release 1.1: one ``make signoff`` of the frozen design and of ECO 1
     - +0.369
     - 0
     - +0.070
     - 0
     - 0 (kit deck), LVS clean
     - 789,235
   * - `r16 <r16_grade_150.rst>`_
     - release 1.2, the 150 MHz grade: layouts a1 to c4; c4 through
       sign-off in two runs, failing on one slew pin (not signed off)
     - +0.212
     - 0
     - +0.024
     - 0
     - 0 (kit deck), LVS clean
     - 802,060
   * - `r17 <r17_release_1_2.rst>`_
     - release 1.2, layout c5: one ``make signoff`` of the three releases
       from a new clone, SIGNOFF PASS on each; release run open
       (``g150-bench`` pending)
     - +0.206
     - 0
     - +0.037
     - 0
     - 0 (kit deck), LVS clean
     - 802,511
   * - `r18 <r18_release_1_2_1.rst>`_
     - release 1.2.1, the bench's model after a core reset (G-6): one
       ``make signoff`` of the three releases from a new clone, layouts
       equal to r17's byte for byte; every check passes but ``lock``
       (bench changed, locked copy not yet renewed)
     - +0.206
     - 0
     - +0.037
     - 0
     - 0 (kit deck), LVS clean
     - 802,511
   * - `r19 <r19_release_1_3.rst>`_
     - release 1.3 (F-5 fixed, ECO 1 folded into the RTL): the 140 MHz
       layout to the GDS and SIGNOFF FAIL (28 passed; ``electrical`` on one
       net, ``rebuilt``, ``faults`` and ``record``); own clock and gating
       checks fail;
       the grade reached the GDS, without sign-off
     - +0.216
     - 0
     - +0.040
     - 0
     - 0 (kit deck), LVS clean
     - 785,790
   * - `r20 <r20_release_1_3.rst>`_
     - release 1.3 laid out again with the synchronous-reset registers
       gated, the slew judgement of every cell input and the grade's tree
       rules: the 140 MHz layout SIGNOFF PASS in a release run (32 passed),
       own checks pass; the grade SIGNOFF FAIL on ``electrical`` (two SRAM data pins), then SIGNOFF PASS after a further electrical pass (r20c)
     - +0.282
     - 0
     - +0.076
     - 0
     - 0 (kit deck), LVS clean
     - 772,856
