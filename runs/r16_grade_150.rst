Run r16: the 150 MHz grade
==========================

Release 1.2 is a 150 MHz grade of release 1.1: the same function (the
frozen RTL with ECO 1's patch), outline and pins, with ``core_clk`` at
6.66 ns. ``make g150-src`` builds it in a copy (``build/g150/work``) whose
SDC and design file give 6.66 ns, and the copy's flow is the project's flow
with ``g150/flow.patch`` and ``g150/make.patch``. Layouts a1 to c3 were
built stage by stage in that copy at 6 threads, beside a clean rebuild of
releases 1.0.1 and 1.1 at 8 threads. Layout c3 was built again from a new
clone of commit 6bff103 by ``make signoff`` through its electrical ECO,
and layout c4 by ``make g150-final`` at commits e6776dd and 2b05617 in the
copy (the stages up to the electrical ECO at e6776dd, the clock ECO and
the final stage at 2b05617, whose scripts give the same earlier stages).
Timing is at the slow corner in ``func`` unless a table says otherwise.

Release 1.x unchanged
---------------------

A new clone of commit 78ca83b (the sign-off modes moved into each
configuration, and the own checks printing their period) ran ``make
signoff`` with an empty build folder. ``final.odb``, ``final.def`` and
``final.v`` are byte-identical to runs r10, r11 and r15, and ``signoff run
signoff/ibf.toml`` gave SIGNOFF PASS ibf, 32 passed, with the ``record``
check holding every figure of ``runs/signoff.csv``. ECO 1 on it gave
SIGNOFF PASS ibf-eco1, 32 passed, with the ECO's database, DEF and netlist
byte-identical to runs r14 and r15, and every own check and bad input
passed. The whole ``make signoff`` took 151 minutes. No 1.x script, rule or
source has changed since 78ca83b: later commits rename the 1.x target to
``make signoff-1x`` and add the grade's files. The new clone of 6bff103
rebuilt the 1.x layout through its first ECO stage before it was stopped,
to leave the cores to the grade's layouts, so no 1.x output of this clone
was compared.

Baseline at 6.66 ns
-------------------

Release 1.1's function through release 1.1's flow, with only the period
changed, reached placement with 0 failing endpoints (+0.238 ns in the
flow's timing, ideal clocks). The clock tree stage read +0.083 ns and
global routing, after repair, -0.026 ns. Those figures are in the flow's own
timing, which reads the kit's Liberty views. Their input pins carry a
capacitance range, and OpenSTA loads late paths with its top. Sign-off
reads views in which the range is one value.

The flow's timing against sign-off's
------------------------------------

``g150/liberty_nominal.py`` writes run-time copies of the kit's slow and
fast standard-cell views with each range set to the pin's rise or fall
capacitance. Read by the flow on release 1.0.1's final database, they give
exactly sign-off's figures:

.. list-table::
   :header-rows: 1

   * - views read by the flow
     - slow setup
     - slow hold
     - fast setup
     - fast hold
   * - kit views (release 1.x flow)
     - +0.1010
     - +0.1064
     - +4.1256
     - +0.0512
   * - nominal copies (grade's flow)
     - +0.3692
     - +0.1417
     - +4.2270
     - +0.0702
   * - sign-off, run r15
     - +0.3692
     - +0.1417
     - +4.2306
     - +0.0702

The range had worked as 0.27 ns of hidden setup margin in every repair of
the 1.x flow. Measured with the nominal copies, the baseline's clock tree
stage had +0.361 ns on the MAC lane paths, where attempt a1 below, with the
nominal copies and the 1.x margins, had +0.186 ns. Every setup margin of the
grade's flow is therefore 0.25 ns above release 1.1's (placement 0.55,
clock tree 0.35, global route 0.30, ECO rounds 0.10).

Attempts
--------

.. list-table::
   :header-rows: 1

   * - attempt
     - change
     - result
   * - a1
     - nominal views, ``sg13g2_buf_1`` kept out of repair
     - -0.112 ns at global route after repair, 6 failing, on the MAC lane
       path of release 1.0's worst path. Stopped there.
   * - c1
     - margins 0.25 ns higher
     - +0.084 ns at global route, no overflow. After routing -1.694 ns, 24
       failing. The ECO rounds reached +0.267 ns, but hold at the fast corner
       was -0.021 ns (2 endpoints), and the clock check read 2.915 ns of
       insertion and 0.653 ns of skew
   * - c2
     - ECO clock chains stop 0.1 ns short of the latest leaf, and closing
       ECO rounds after the electrical passes
     - sign-off setup +0.0615 ns and every slack item passed. Failed: the
       footprint (pins follow the placement), the port skew of a scan chain
       ending on ``u_gate_xbuf.enable_q``, one SRAM output at 64.55 fF
       against 64, and the clock check (2.801 ns insertion, 0.758 ns skew)
   * - c3
     - pins at release 1.1's positions, no chain ending on an enable
       register, and a last electrical pass without clock twins
     - flow setup +0.163 ns, hold +0.052 ns. Every sign-off check that
       finished passed (among them slack, clocks, electrical, ``lvs``,
       ``rebuilt`` and ``mutants``); the build folder was lost before the
       DRC deck finished, so c3 has no complete sign-off report. The
       footprint equals release 1.1's. The clock check fails: 3.031 ns of
       insertion and 0.800 ns of core_clk skew at the slow corner
   * - c4
     - the MAC region's tree built again (see below), and a clock ECO
       stage after the electrical ECO in place of the closing rounds
     - flow setup +0.212 ns, hold +0.024 ns. The own clock check passes:
       2.631 ns of insertion and 0.423 ns of core_clk skew at the slow
       corner. Sign-off as listed under Layouts c3 and c4

Routing costs the same paths as in release 1.1. After detailed routing of
c1, 23 of the 24 failing endpoints are the coefficient read from
``coef_address`` to ``coef_rdata`` under its one-period ``set_max_delay``,
where an ``a21oi_1`` drives 0.22 pF after routing. The first ECO round
buffers those nets. The MAC lane paths were at +0.138 ns there.

Setup slack by path class after routing (c1), endpoints under 1 ns:

.. list-table::
   :header-rows: 1

   * - class
     - worst (ns)
     - below 0
     - 0 to 0.1
     - 0.1 to 0.2
     - 0.2 to 0.3
     - 0.3 to 0.5
     - 0.5 to 1.0
   * - MAC lane (operand or coefficient to accumulator)
     - +0.138
     - 0
     - 0
     - 1
     - 4
     - 14
     - 125
   * - ``dumps`` to ``bank_q``
     - +0.292
     - 0
     - 0
     - 0
     - 2
     - 101
     - 100
   * - other MAC array
     - +0.349
     - 0
     - 0
     - 0
     - 0
     - 19
     - 160
   * - gate enables
     - +0.137
     - 0
     - 0
     - 1
     - 2
     - 1
     - 1
   * - SRAM paths
     - +0.354
     - 0
     - 0
     - 0
     - 0
     - 52
     - 191
   * - crossings
     - -1.694
     - 23
     - 1
     - 1
     - 1
     - 1
     - 3
   * - other
     - -0.409
     - 1
     - 0
     - 0
     - 0
     - 2
     - 18

Physical causes
---------------

Release 1.0's worst path began with two ``sg13g2_buf_1`` fanout buffers at
0.6 ns of slew after ``operand_q``. The grade keeps ``buf_1`` out of every
repair, and the same path now starts with a ``buf_8``. The lane itself is
spread: ``g_group[2]``, between the middle SRAM row and the crossing buffers,
stretches each lane's accumulator over up to 1,300 um, and its operand
registers sit up to 750 um from its accumulator. Timing-driven placement with
a net weight of up to 5 on 20% of the nets gave a byte-identical placement.
Its log shows one timing-driven iteration, at 63% overflow.

In attempt a1 the capture clock of the lane paths was 0.48 ns (``dumps`` to
``bank_q``, at the clock tree) to 0.71 ns (``operand_q`` to
``addend_high``, at global route) earlier than the launch clock. The launch
flop's fine gate clone hangs on a level-2 buffer that drives 0.29 pF over
long wires to eight clones, and the clone then drives 0.21 pF to its leaf
buffer. The
repair covers that spread at 6.66 ns, so no RTL change was made.

In c1 and c2 the ECO rounds moved the latest leaf. The ECO's balancing
put one ``buf_4`` in front of the whole ``ctree_86`` branch below
``gate_driver_mac``. Planned at under 0.12 ns, it came out 0.18 to 0.22 ns
after the reroute, and the branch's gated MAC coefficient flops became the
latest leaves (2.653 to 2.753 ns, then 2.958 ns after the electrical pass's
clock twins and another round). Stopping chains 0.1 ns short of the latest
leaf (c2) kept the latest leaf at 2.575 ns through the ECO rounds, but the
twins of the last electrical pass, which split slow register clock nets
onto upstream nets, moved it to 2.766 ns and broke 12 setup and 17 hold
endpoints, which the closing rounds then repaired.

The clock tree of the MAC region
--------------------------------

Layout c3 met every timing and electrical check but the clock check:
3.031 ns of insertion at the slow corner against 2.7, and 0.800 ns of
core_clk skew against 0.6. Release 1.1's flow builds the same tree at
7.14 ns, and there the latest leaf went from 2.681 ns at the tree stage
to 2.607 ns at the end. In the grade's clean rebuild of c3 (commit
6bff103) it went from 2.708 ns at the tree stage to 2.944 ns after
detailed routing, extracted, with 1.076 ns between the earliest and the
latest leaf. The ECO rounds then delay the early leaves toward the late
ones and cannot advance the late ones.

The latest leaves of c3, traced cell by cell at the tree stage and after
routing, show two causes:

- The MAC region's gate stood at the centroid of its 2,539 leaves
  (1,101 um, 698 um), 1,070 um east of the clock port. The clock of the
  leaves in the west half ran east along the trunk (0.88 ns to the gate's
  station) and back west through the region's subtree. The worst leaf's
  path ran about 2,880 um for a direct distance of 1,600 um.
- Clock nets crossing the middle SRAM row. The SRAMs block Metal1 to
  Metal4, and Metal5 runs east-west, so a north-south net crosses the row
  only at its 40 um channel or around its ends. A leaf buffer 170 um south
  of its clock gate's buffer was reached over 0.27 pF of wire (about nine
  times the length), and that stage alone took 0.34 ns. Clock gate clones
  were split by span or register count, not by the row, so one gate's
  registers could lie on both sides.

Trials, each a clock tree stage run in a copy of the grade's build on c3's
placement (placement parasitics), some carried through global routing
(global-route parasitics). The latest leaf is after the tree stage's
balancing, at the slow corner; the core_clk balancing window was 0.45 ns
in the first rows. Only c4's scripts are committed
(``g150/flow.patch``).

.. list-table::
   :header-rows: 1

   * - tree
     - latest leaf, tree stage (ns)
     - latest leaf / skew at global route (ns)
   * - c3 (gate at the centroid)
     - 2.708
     - 2.944 / 1.076 after detailed routing
   * - gate at x = 780, 450 or 300 um (die coordinates)
     - 2.546, 2.542, 2.646
     -
   * - gate halfway from the centroid to the leaves' west edge (x = 617 um)
     - 2.583
     -
   * - repeaters every 300 um on long tree branches, gate at the centroid
     - 2.917
     -
   * - same, every 400 um
     - 2.787
     -
   * - upper levels using every fanout slot, gate at the centroid
     - 2.634
     -
   * - gate at 617 um and full upper levels, core_clk window 0.35 ns
       (this row and below)
     - 2.472
     - 2.847 / 0.838
   * - the same with every level kept on one side of the macro rows
     - 2.767
     - 2.929 / 0.756
   * - the same, with that only at the last level
     - 2.595
     - 2.866 / 0.862
   * - every level on one side, and a buffer whose halfway point lies
       across the row from its whole group placed at the group (c4)
     - 2.801
     - 2.785 / 0.568

Placement parasitics draw a crossing net straight over the SRAMs, so the
tree stage's figure does not rank these trees: the c4 tree reads later
than most at the tree stage and earliest at global route. Repeaters on long branches
only add their own delay, since the slow stages were loaded by many long
branches, not by the resistance of one.

Routing left c4's latest leaves (2.771 ns, extracted, after detailed
routing) behind cells that the tree stage had sized on placement
parasitics: a ``dlygate4sd1_1`` and a ``buf_4`` chain in front of four MAC
subtrees, where the ``buf_4`` drove 0.42 ns of routed load. The clock ECO
stage (``flow/eco_clock.tcl``) makes each delay cell and weaker buffer on a
path later than 2.6 ns a ``sg13g2_buf_16``, where the earliest leaf below it
stays within 0.55 ns of that target, repairs setup and hold, and routes the
changes; one timing ECO round follows it. Tried once in a copy on c4's
routed database, it made 82 of 83 cells on late paths ``buf_16`` and gave,
after routing and extraction:

.. list-table::
   :header-rows: 1

   * - c4 routed database
     - core_clk leaves, slow (ns)
     - skew (ns)
     - setup (ns)
     - hold, fast (ns)
   * - before the clock ECO
     - 2.082 to 2.771
     - 0.689
     - -0.764 (14 failing)
     - -0.009 (2 failing)
   * - after it
     - 1.983 to 2.563
     - 0.580
     - +0.016
     - -0.007 (1 failing)

In the flow the stage runs after the electrical ECO, in place of release
1.2's closing rounds, whose repair it does.

Bench and proofs at 6.66 ns
---------------------------

.. list-table::
   :header-rows: 1

   * - run
     - plain synchronizers
     - random synchronizers
   * - bench runs (``make g150-bench``)
     - 12 of 12 passed
     - 11 of 12 passed, ``reset_min`` fails (G-6)
   * - rf-stop trial, 33 frames held (cap 400)
     - after 274 frames
     - after 274 frames
   * - sweep run's end (watchdog 400 us)
     - 264 us
     - 269 us
   * - workload, cycles a bunch
     - 31.979
     - 31.887
   * - workload, paced latency (goal 539.5 ns)
     - 452.2 ns
     - 499.8 ns

At 7.14 ns the same trial stops after 177 frames and the sweep ends at
232 us. The ``reset_min`` failure is the bench's own model: a core reset
falls after a frame's commit but before the bench resolves the previous
frame of the same bunch, and the bench keeps no next state from a frame it
resolves after the reset. The block sends the second frame whole and with
the right kicks. The same case fails at 7.14 ns with ``rf_clk`` near
35 MHz in a copy of the bench (seeds 21, 26 and 30 of 40), which the locked
bench never runs. The one-line model change passed seeds 1 to 40 in both
cases in a copy outside the repository.

The crossing proofs were run at the grade's bounds (``g150/formal``, made
by ``g150/formal_bounds.py``), in a copy with release 1.1's patches:

.. list-table::
   :header-rows: 1

   * - proof
     - result
   * - link safety, reach
     - pass
   * - link broken, full-length tight bound
     - fail, as they must
   * - core-apb (2 to 4 edges), rf-apb, core-rf settling within 20 cycles
     - pass
   * - core-rf at full transfer lengths
     - pass (12.5 to 50 minutes, depending on the machine's load)
   * - kick-drop prove and reach, commit
     - pass
   * - commit reach
     - fails, as it must

The settling bound of 20 cycles of the slower clock still proves for every
pair, so no bound in the documents changes.

Layouts c3 and c4
-----------------

Flow timing at each stage, worst slack and, in brackets, failing
endpoints. Both columns come from this run's builds: c3 from the new clone
of commit 6bff103, whose last stage completed there is the electrical ECO,
and c4 from commits e6776dd and 2b05617.

.. list-table::
   :header-rows: 1

   * - stage
     - mode
     - corner
     - c3 setup
     - c3 hold
     - c4 setup
     - c4 hold
   * - cts
     - func
     - slow
     - +0.176 (0)
     - +0.059 (0)
     - +0.122 (0)
     - +0.051 (0)
   * - cts
     - func
     - fast
     - +3.600 (0)
     - +0.050 (0)
     - +3.765 (0)
     - +0.051 (0)
   * - cts
     - shift
     - slow
     - +24.133 (0)
     - +0.059 (0)
     - +24.122 (0)
     - +0.051 (0)
   * - cts
     - shift
     - fast
     - +26.680 (0)
     - +0.050 (0)
     - +26.668 (0)
     - +0.051 (0)
   * - route
     - func
     - slow
     - -0.817 (13)
     - -0.094 (4)
     - -0.764 (14)
     - -0.065 (7)
   * - route
     - func
     - fast
     - +3.823 (0)
     - -0.018 (3)
     - +3.845 (0)
     - -0.009 (2)
   * - route
     - shift
     - slow
     - +23.901 (0)
     - -0.094 (4)
     - +23.908 (0)
     - -0.065 (7)
   * - route
     - shift
     - fast
     - +26.782 (0)
     - -0.018 (3)
     - +26.777 (0)
     - -0.009 (2)
   * - eco
     - func
     - slow
     - +0.099 (0)
     - +0.136 (0)
     - +0.152 (0)
     - +0.081 (0)
   * - eco
     - func
     - fast
     - +3.963 (0)
     - +0.003 (0)
     - +4.037 (0)
     - +0.056 (0)
   * - eco
     - shift
     - slow
     - +23.862 (0)
     - +0.136 (0)
     - +23.909 (0)
     - +0.081 (0)
   * - eco
     - shift
     - fast
     - +26.769 (0)
     - +0.003 (0)
     - +26.782 (0)
     - +0.056 (0)
   * - eco_fix
     - func
     - slow
     - +0.163 (0)
     - +0.081 (0)
     - +0.117 (0)
     - +0.081 (0)
   * - eco_fix
     - func
     - fast
     - +3.981 (0)
     - +0.026 (0)
     - +4.038 (0)
     - +0.056 (0)
   * - eco_fix
     - shift
     - slow
     - +23.864 (0)
     - +0.081 (0)
     - +23.909 (0)
     - +0.081 (0)
   * - eco_fix
     - shift
     - fast
     - +26.770 (0)
     - +0.026 (0)
     - +26.782 (0)
     - +0.056 (0)

c4's clock ECO stage (``eco_clock``) then read +0.212 ns of setup and
+0.081 ns of hold at the slow corner, +4.051 ns and +0.024 ns at the fast
one, and the shift mode +0.024 ns of hold at the fast corner, with no
failing endpoint.

The ``core_clk`` leaves at each stage, slow corner, from the flow's clock
report (enable registers aside):

.. list-table::
   :header-rows: 1

   * - stage
     - c3 core_clk, slow (ns)
     - c3 skew
     - c4 core_clk, slow (ns)
     - c4 skew
   * - cts
     - 2.091 to 2.708
     - 0.617
     - 2.340 to 2.801
     - 0.461
   * - route
     - 1.868 to 2.944
     - 1.076
     - 2.082 to 2.771
     - 0.689
   * - eco
     - 2.215 to 3.069
     - 0.854
     - 2.301 to 2.755
     - 0.454
   * - eco_fix
     - 2.214 to 2.996
     - 0.782
     - 2.301 to 2.821
     - 0.520
   * - eco_clock
     - 
     - 
     - 2.181 to 2.595
     - 0.413

Layout c4 at sign-off
~~~~~~~~~~~~~~~~~~~~~

``signoff run signoff/ibf_g150.toml`` on c4's final database, every group
but the decks (``--only timing,layout,logic,function,project``, 6 jobs),
gave SIGNOFF FAIL with 26 checks passed and three failed:

- ``electrical``: one pin over its slew limit in both modes at the slow
  corner, ``coef_rdata[9]$_DFF_P_/D`` at 2.508 ns against 2.507. The flow's
  own count of slew violations read none, and no ECO stage runs
  ``repair_design`` with a margin against sign-off's extraction.
- ``rebuilt``: c4's views had not been built when that run started. They
  were built next and are now in ``views/g150/``; the LEF is unchanged
  from c3's, and ``g150/footprint_check.py`` on it passes (186 pins with
  238 shapes equal to release 1.1's).
- ``record``: ``runs/signoff.csv`` had no row for ``ibf-g150``.

With c4's views committed, the same groups run again with ``--record``
(``build/signoff-runs/g150-c4r``, 8 jobs) passed 27 checks, ``rebuilt`` (9 of 9)
among them, and failed ``electrical`` alone, with the same pin. It wrote
the 20 figures of ``ibf-g150`` in ``runs/signoff.csv``.

The worst setup path of c4 is the read of coefficient SRAM 3 into
``u_coef_store.capture_q[3][9]`` (+0.212 ns), then ``dumps`` to ``bank_q``
in lane group 3 (+0.255 ns); the worst hold path is on ``core_clk`` at the
fast corner (+0.024 ns). ``runs/r16_timing.rst`` lists the five worst of
each mode and corner. The run's figures: setup +0.212 ns, hold +0.024 ns,
power 77.59 mW at the workload, 802,060 um2 of cells, 2.40 m of wire, 20,346 timed endpoints.
``slack`` (39 items), ``clocks`` (22), ``crossings``, ``equiv``, ``rtl``,
``gatesim``, ``ir``, ``power`` and ``mutants`` passed, with the three known
survivors, and the static drop was 0.115% on VDD and 0.136% on VSS.
``drc`` and ``lvs`` ran on their own (``--only decks``, 4 jobs): ``lvs``
passed (12 of 12 items) and ``drc`` passed (3 of 3 items, the deck's extra
rules included, 41 minutes).

The own checks on the same database (``make -C build/g150/work
signoff-own``), at 6.66 ns:

.. list-table::
   :header-rows: 1

   * - check
     - c4
     - limit
   * - insertion, slow / fast
     - 2.631 / 1.221 ns (MAC region)
     - 2.7 ns
   * - core_clk skew, slow / fast
     - 0.423 / 0.263 ns
     - 0.6 ns
   * - rf_clk skew, slow / fast
     - 0.415 / 0.195 ns
     - 0.5 ns
   * - flops behind a clock gate
     - 91.4% (3,902 of 4,271)
     - 90%
   * - idle power against full load
     - 6.6% (4.106 mW idle)
     - 15%
   * - four-state check
     - pass
     -
   * - floorplan check
     - pass
     -

Gating slack of c4's final layout (``g150/gate_slack.tcl`` run in the copy
on the final database and its extracted parasitics), worst of each kind,
in ns, setup slow / fast and hold slow / fast:

.. list-table::
   :header-rows: 1

   * - gates
     - ``func`` setup
     - ``func`` hold
     - ``shift`` setup
     - ``shift`` hold
   * - 4 regional enable registers
     - 0.976 / 4.382
     - 2.392 / 0.937
     - 34.316 / 37.722
     - 2.392 / 0.937
   * - 4 regional gates
     - 5.536 / 6.122
     - 0.554 / 0.177
     - 38.876 / 39.462
     - 0.554 / 0.177
   * - 300 fine gates and clones
     - 1.565 / 4.669
     - 0.760 / 0.217
     - 34.325 / 37.468
     - 0.760 / 0.217

Every gate enable closes in both modes with no exception. The regional
enable registers keep 0.976 ns of setup at the slow corner, 0.67 ns less
than in c3: the MAC region's enable register stands beside its gate, now
480 um further west of the sequencer that computes its input.
On c3, 91.4% of the flops are behind a clock gate
(3,902 of 4,271) and the idle power is 6.7% of full load in the standard
cells, against 6.4% for release 1.1. The four-state check and the floorplan
check pass.

Gating slack at the final layout, worst of each kind in ``func`` (ns):

.. list-table::
   :header-rows: 1

   * - gates
     - release 1.1 setup slow / fast
     - release 1.1 hold slow / fast
     - c3 setup slow / fast
     - c3 hold slow / fast
   * - 4 regional enable registers
     - 2.719 / 5.297
     - 2.292 / 0.898
     - 1.645 / 4.568
     - 2.581 / 1.029
   * - 4 regional gates
     - 6.081 / 6.620
     - 0.524 / 0.168
     - 5.561 / 6.130
     - 0.549 / 0.176
   * - fine gates and clones (283 and 278)
     - 1.652 / 4.961
     - 0.628 / 0.205
     - 1.724 / 4.720
     - 0.772 / 0.261

Every gate enable closes in both modes with no exception. The late-clocked
enable registers lose 1.1 ns at the slow corner against release 1.1 and
keep 1.6 ns. ``make g150-gate-slack`` writes every pin's row to
``final_gate_slack_MODE.tsv``.

What was not run
----------------

- No single sign-off run covered the grade: c4's checks ran in two runs
  on the same database, the decks apart, and c3's build folder was lost
  before its DRC run finished.
- ``make signoff`` of all three releases, ``make signoff-g150`` from a new
  clone, and ``signoff run signoff/ibf_g150.toml --release`` were not run
  to their end. The new clone of 6bff103 was stopped in its electrical ECO
  stages to give c4 the cores.
- c4's own checks, views, gating slack and sign-off runs were run on its
  final database in the copy, not by ``make signoff-g150``, whose first
  step (``make g150-src``) would have rewritten the copy under the running
  checks. ``g150-period-bad``, ``check-period-bad``, ``g150-bench-bad``,
  ``g150-footprint-bad``, ``g150-scan-shift``, ``g150-check-views``,
  ``g150-views-liberty`` and ``g150-lef-trial`` were not run on c4.
- c2 was built before the c3 changes of ``g150/flow.patch`` and
  ``g150/make.patch`` (pins, chain ends, the last electrical pass), so no
  commit holds its exact scripts. The tree trials other than c4 were run
  with edited scripts in copies, which no commit holds.
- No planted fault runs in the grade's configuration.

What to try next
----------------

Layout c4 meets the clock targets with 0.069 ns of insertion and 0.177 ns
of core_clk skew to spare at the slow corner, and its data paths close
with +0.212 ns. What stands between it and sign-off is one register D pin
1 ps over its slew limit: the clock ECO stage can run ``repair_design``
with a slew margin (5%, the reserve that the electrical ECO keeps on the
SRAM pins) before its timing repair. The whole ``make signoff-g150`` from
a new clone, with the decks, and the release run then follow. The release
run also needs ``signoff/pending`` empty, and the ``g150-bench`` row stays
while the locked bench's ``reset_min`` model fails with random
synchronizers.
