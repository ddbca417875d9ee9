Run r17: release 1.2, layout c5, from a new clone
=================================================

Layout c5 is layout c4 (run r16) with one change in the grade's clock ECO
stage: ``flow/eco_clock.tcl``, as ``g150/flow.patch`` gives it, runs
``repair_design -slew_margin 5 -cap_margin 5`` before its timing repair
(commit 665f382). On c4 the flow read no slew violation while sign-off read
one register D pin 1 ps over its limit; the 5% margin is the reserve that
the electrical ECO already keeps on the SRAM pins. The grade's views in
``views/g150/`` were then rebuilt from c5 (commit f4a73fb).

A new clone of commit f4a73fb, with an empty build folder, ran ``make
signoff``: releases 1.0.1 and 1.1 at the flow's pinned 8 threads, and
``make signoff-g150`` beside them at the grade's 6 threads. Timing is at
the slow corner in ``func`` unless a table says otherwise. Every figure
below comes from that clone's build unless it names another run.

Verdicts
--------

.. list-table::
   :header-rows: 1

   * - part
     - result
   * - ``signoff run signoff/ibf.toml`` (release 1.0.1)
     - SIGNOFF PASS ibf, 32 passed
   * - ``signoff run signoff/ibf_eco1.toml`` (release 1.1)
     - SIGNOFF PASS ibf-eco1, 32 passed
   * - ``signoff run signoff/ibf_g150.toml`` (release 1.2)
     - SIGNOFF PASS ibf-g150, 31 passed; not applicable: ``frozen``,
       ``levels``, ``faults``. ``drc`` ran 862 rules of the kit's deck in
       1765 s, ``lvs`` took 589 s.
   * - ``make signoff-1x`` (scan shift, view checks, LEF trial, Liberty
       check, own checks and their bad inputs, ECO 1 and its sign-off)
     - every part passed
   * - ``make signoff-g150``
     - OPEN: every part passed but ``g150-bench``, which
       ``signoff/pending`` lists (below)
   * - ``make signoff``
     - ``signoff: OPEN, see signoff/pending``, exit 0, in 197 minutes
       (15:37 to 18:55 UTC); the grade's part ended after 162 minutes,
       its final database after 106

``signoff run signoff/ibf_g150.toml --release`` on the same build then
gave SIGNOFF PASS (section Release run), but ``signoff/pending`` was not
empty: its ``g150-bench`` row stays.

The three sign-off runs compared their figures with ``runs/signoff.csv``
and passed ``record``: the grade's rows then held c4's figures, which c5's
lie within 2% of. A separate run of the grade's groups without the decks
(``--only timing,layout,logic,function,project --record``, 6 jobs, on the
same build) passed 28 checks and wrote c5's rows, which replace c4's in
``runs/signoff.csv``: setup +0.2063 ns, hold +0.0368 ns, cell area
802,511 um2, 2.412 m of wire, 77.62 mW.

Release 1.x
-----------

Releases 1.0.1 and 1.1 were rebuilt by the same 1.x scripts as in runs r15
and r16. Their sign-off figures equal run r15's: setup +0.369 ns, hold
+0.070 ns, 75.49 mW, and each ``[[rebuilt]]`` view equals its committed
copy. No earlier build is on this machine, so their final database, DEF
and netlist were not compared byte for byte with r15's. Their SHA-256, for
the next run to compare:

.. list-table::
   :header-rows: 1

   * - file
     - SHA-256
   * - ``build/flow/final.odb``
     - ``7a33d262cd69bb0d0f21b1b92d7744c04e830a1221d56927f554a7d0b18331b6``
   * - ``build/flow/final.def``
     - ``6f279c8f0dd34c17ce9cec93925451928db7491d3d1ce2044b30532c6f945d6e``
   * - ``build/flow/final.v``
     - ``cac057ea90db38b533d5308aed5c2fb4ca7c92a4c632f28af8dfb2284714d10a``
   * - ``build/g150/work/build/flow/final.odb``
     - ``8dd9a6485f4914fbcd24d36498cf18a2eca633f681c8ac1ad0b030b1b6ff71c4``
   * - ``build/g150/work/build/flow/final.def``
     - ``6881ae13316c231ff093b6a8e5cd866f9c2554736e6a36a22b6e21dc1595b9fd``
   * - ``build/g150/work/build/flow/final.v``
     - ``c5e42779abadcf702e2a3533ec0e15af5531e5eb1fdb61635651a39d6f6ef138``

The grade's views built in the clone equal those committed at f4a73fb from
the first build of c5 in another checkout (``rebuilt``, 9 of 9), and its
stage figures equal that build's at every stage, so c5 repeats at 6
threads as far as its views and stage reports show.

Stage timing against release 1.1
--------------------------------

Flow timing at each stage, worst slack and, in brackets, failing
endpoints. The 1.x column is the layout of releases 1.0.1 and 1.1 at
7.14 ns, timed by the 1.x flow with the kit's Liberty views, which read
about 0.27 ns less setup slack than sign-off (run r16); the c5 column is at
6.66 ns with the nominal copies, which read as sign-off does. The last row
(``last ECO``) is the 1.x electrical ECO and c5's clock ECO. ECO 1 on the 1.x layout then
read +0.101 ns and +0.106 ns of setup and hold at the slow corner and
+4.126 ns and +0.051 ns at the fast one. The table was written by
``g150/stage_table.py`` from the two builds' stage reports.

.. list-table::
   :header-rows: 1

   * - stage
     - mode
     - corner
     - 1.x at 7.14 ns setup
     - 1.x at 7.14 ns hold
     - c5 at 6.66 ns setup
     - c5 at 6.66 ns hold
   * - cts
     - func
     - slow
     - +0.188 (0)
     - +0.074 (0)
     - +0.122 (0)
     - +0.051 (0)
   * - cts
     - func
     - fast
     - +3.971 (0)
     - +0.050 (0)
     - +3.765 (0)
     - +0.051 (0)
   * - cts
     - shift
     - slow
     - +23.230 (0)
     - +0.074 (0)
     - +24.122 (0)
     - +0.051 (0)
   * - cts
     - shift
     - fast
     - +26.310 (0)
     - +0.050 (0)
     - +26.668 (0)
     - +0.051 (0)
   * - route
     - func
     - slow
     - -2.175 (37)
     - +0.078 (0)
     - -0.764 (14)
     - -0.065 (7)
   * - route
     - func
     - fast
     - +3.973 (0)
     - +0.021 (0)
     - +3.845 (0)
     - -0.009 (2)
   * - route
     - shift
     - slow
     - +22.557 (0)
     - +0.078 (0)
     - +23.908 (0)
     - -0.065 (7)
   * - route
     - shift
     - fast
     - +26.237 (0)
     - +0.021 (0)
     - +26.777 (0)
     - -0.009 (2)
   * - eco
     - func
     - slow
     - +0.100 (0)
     - +0.132 (0)
     - +0.152 (0)
     - +0.081 (0)
   * - eco
     - func
     - fast
     - +4.124 (0)
     - +0.051 (0)
     - +4.037 (0)
     - +0.056 (0)
   * - eco
     - shift
     - slow
     - +22.517 (0)
     - +0.132 (0)
     - +23.909 (0)
     - +0.081 (0)
   * - eco
     - shift
     - fast
     - +26.226 (0)
     - +0.051 (0)
     - +26.782 (0)
     - +0.056 (0)
   * - eco_fix
     - func
     - slow
     - +0.101 (0)
     - +0.106 (0)
     - +0.117 (0)
     - +0.081 (0)
   * - eco_fix
     - func
     - fast
     - +4.126 (0)
     - +0.051 (0)
     - +4.038 (0)
     - +0.056 (0)
   * - eco_fix
     - shift
     - slow
     - +22.517 (0)
     - +0.106 (0)
     - +23.909 (0)
     - +0.081 (0)
   * - eco_fix
     - shift
     - fast
     - +26.226 (0)
     - +0.051 (0)
     - +26.782 (0)
     - +0.056 (0)
   * - last ECO
     - func
     - slow
     - +0.101 (0)
     - +0.106 (0)
     - +0.206 (0)
     - +0.081 (0)
   * - last ECO
     - func
     - fast
     - +4.126 (0)
     - +0.051 (0)
     - +4.048 (0)
     - +0.037 (0)
   * - last ECO
     - shift
     - slow
     - +22.517 (0)
     - +0.106 (0)
     - +23.908 (0)
     - +0.081 (0)
   * - last ECO
     - shift
     - fast
     - +26.226 (0)
     - +0.051 (0)
     - +26.782 (0)
     - +0.037 (0)

Setup slack by path class at each stage of c5 (``make g150-stage-classes``
on the clone's build), worst slack in ns and failing endpoints; an empty
cell has no endpoint of that class within 1.0 ns of failing. Every class
has 1.0 ns or more at the fast corner at every stage.

.. list-table::
   :header-rows: 1

   * - stage
     - MAC lane
     - ``dumps`` to ``bank_q``
     - other MAC
     - gate enables
     - SRAM paths
     - crossings
     - other
   * - placed
     - +0.487
     - +0.524
     - +0.571
     -
     - +0.388
     -
     -
   * - cts
     - +0.355
     - +0.397
     - +0.351
     - +0.541
     - +0.122
     -
     -
   * - route
     - +0.131
     - +0.282
     - -0.037 (1)
     - +0.225
     - +0.181
     - -0.764 (13)
     - +0.094
   * - eco
     - +0.152
     - +0.274
     - +0.423
     - +0.992
     - +0.198
     - +0.742
     - +0.651
   * - eco_fix
     - +0.117
     - +0.273
     - +0.366
     - +0.998
     - +0.213
     - +0.777
     - +0.645
   * - eco_clock, final
     - +0.317
     - +0.264
     - +0.585
     - +0.982
     - +0.206
     - +0.681
     - +0.818

A crossing is a path whose launch and capture clocks differ. The 13
crossing endpoints and the one MAC endpoint that fail after detailed
routing pass after the first ECO round.

The clock ECO stage
-------------------

c5's ``eco_clock`` found 646 ``core_clk`` leaves later than 2.60 ns
(2.301 to 2.821 ns at the slow corner) and made 81 cells on their paths
``sg13g2_buf_16``. Its ``repair_design`` with the 5% margins then found 6
slew and 14 fanout violations, the latter on nets that carry the antenna
diodes, resized 2 cells and inserted 27 buffers in 18 nets; hold repair
inserted 47 buffers, 859 nets were rerouted and 17 diodes inserted. The
ECO round after it (``flow/eco.tcl``) saw 6 slew violations at zero
margin, buffered 9 long wires, added 2 delay cells and 1 hold buffer, and
rerouted 89 nets. The stage ended with +0.206 ns and +0.081 ns of setup and
hold at the slow corner, +4.048 ns and +0.037 ns at the fast one, and the
flow's count of slew violations at zero. ``electrical`` passed at sign-off
(19 of 19), where c4 had failed on one pin.

Clock tree at sign-off
----------------------

Late arrival at every flop and SRAM clock pin, from the own clock check on
each final database (``make signoff-own`` and ``make eco-signoff-own``),
in ns, min to max and skew:

.. list-table::
   :header-rows: 1

   * - group
     - pins
     - release 1.1, slow
     - c5, slow
     - release 1.1, fast
     - c5, fast
   * - MAC region
     - 2539
     - 2.077 to 2.607, 0.529
     - 2.122 to **2.646**, 0.523
     - 0.883 to 1.243, 0.360
     - 0.902 to 1.217, 0.316
   * - coefficient region
     - 242
     - 2.165 to 2.548, 0.383
     - 2.224 to 2.501, 0.277
     - 0.920 to 1.138, 0.217
     - 0.966 to 1.130, 0.164
   * - sequencer region
     - 89
     - 2.119 to 2.460, 0.341
     - 2.337 to 2.531, 0.194
     - 0.918 to 1.075, 0.158
     - 1.002 to 1.090, 0.087
   * - crossing-buffer region
     - 34
     - 2.164 to 2.243, 0.079
     - 2.414 to 2.486, 0.072
     - 0.927 to 0.971, 0.044
     - 1.039 to 1.085, 0.047
   * - trunk, fine gates
     - 299
     - 2.172 to 2.561, 0.388
     - 2.367 to 2.583, 0.216
     - 0.949 to 1.115, 0.166
     - 1.036 to 1.126, 0.090
   * - trunk, ungated
     - 105
     - 2.107 to 2.233, 0.126
     - 2.338 to 2.415, 0.076
     - 0.919 to 0.961, 0.042
     - 0.998 to 1.055, 0.057
   * - regional enable registers
     - 4
     - 0.510 to 0.853
     - 0.605 to 1.042
     - 0.232 to 0.382
     - 0.268 to 0.467
   * - ``core_clk``, all regions
     - 3308
     - skew 0.529
     - skew 0.523
     - skew 0.360
     - skew 0.316
   * - ``rf_clk``
     - 656
     - 1.141 to 1.554, 0.414
     - 1.080 to 1.495, 0.415
     - 0.473 to 0.648, 0.175
     - 0.435 to 0.630, 0.195
   * - ``pclk``
     - 313
     - 1.029 to 1.247, 0.218
     - 0.678 to 1.149, 0.471
     - 0.442 to 0.548, 0.106
     - 0.290 to 0.486, 0.196

Limits: insertion 2.7 ns, ``core_clk`` skew 0.6 ns, ``rf_clk`` skew 0.5 ns.
c5 keeps 0.054 ns of insertion margin in the MAC region, 15 ps less than
c4 (2.631 ns); sign-off's ``clocks`` check read the same 2.646 ns and
0.523 ns. The clock-pin slew at the typical corner is 100.8 ps (limit
150 ps), against 92.5 ps in release 1.1.

Gating slack
------------

Gating slack of every regional and fine gate on c5's final database
(``make g150-gate-slack``, part of ``make signoff-g150``), worst of each
kind, in ns, slow / fast. Release 1.1's figures are run r16's on the same
1.x layout.

.. list-table::
   :header-rows: 1

   * - gates
     - release 1.1 ``func`` setup
     - release 1.1 ``func`` hold
     - c5 ``func`` setup
     - c5 ``func`` hold
     - c5 ``shift`` setup
     - c5 ``shift`` hold
   * - 4 regional enable registers
     - 2.719 / 5.297
     - 2.292 / 0.898
     - 0.982 / 4.387
     - 2.377 / 0.930
     - 34.322 / 37.727
     - 2.376 / 0.930
   * - 4 regional gates
     - 6.081 / 6.620
     - 0.524 / 0.168
     - 5.536 / 6.122
     - 0.554 / 0.177
     - 38.876 / 39.462
     - 0.554 / 0.177
   * - 300 fine gates and clones
     - 1.652 / 4.961
     - 0.628 / 0.205
     - 1.565 / 4.668
     - 0.679 / 0.221
     - 34.326 / 37.468
     - 0.679 / 0.221

Every gate enable closes in both modes with no timing exception. The
regional enable registers, clocked early on the trunk, keep 0.982 ns of
setup at the slow corner, 1.74 ns less than in release 1.1: 0.48 ns from
the shorter period and the rest from the MAC region's enable register,
which stands beside its gate 480 um west of the sequencer that computes
its input.

Figures against release 1.1
---------------------------

.. list-table::
   :header-rows: 1

   * - figure
     - release 1.1
     - release 1.2, c5
     - target
   * - ``core_clk`` period
     - 7.14 ns
     - 6.66 ns
     - 6.66 ns
   * - setup, slow corner (sign-off)
     - +0.369 ns
     - +0.206 ns
     - 0
   * - hold, worst corner (sign-off, fast)
     - +0.070 ns
     - +0.037 ns
     - 0
   * - failing endpoints, every mode and corner
     - 0
     - 0
     - 0
   * - insertion, slow / fast
     - 2.607 / 1.243 ns
     - 2.646 / 1.217 ns
     - 2.7 ns
   * - ``core_clk`` skew, slow / fast
     - 0.529 / 0.360 ns
     - 0.523 / 0.316 ns
     - 0.6 ns
   * - ``rf_clk`` skew, slow / fast
     - 0.414 / 0.175 ns
     - 0.415 / 0.195 ns
     - 0.5 ns
   * - flops behind a clock gate
     - 91.4% (3,902 of 4,271)
     - 91.4% (3,902 of 4,271)
     - 90%
   * - idle power against full load (standard cells)
     - 6.4%
     - 6.6% (4.111 mW idle, 62.310 mW at the workload)
     - 15%
   * - power at the workload, typical corner
     - 75.49 mW
     - 77.62 mW (16.52 mW in the SRAMs, 17.33 mW in the clock)
     -
   * - static drop, VDD / VSS
     - 0.127% / 0.116%
     - 0.117% / 0.137%
     - 2%
   * - latency, paced (bench)
     - 476.0 ns
     - 452.2 ns
     - 539.5 ns (the grade's goal)
   * - cycles a bunch
     - 31.966
     - 31.979
     - 32 (goal 32.5)
   * - cells after synthesis / placed
     - 42,690 / 52,594
     - 42,690 / 53,277
     - 62,000
   * - standard-cell area without SRAMs
     - 789,235 um2
     - 802,511 um2
     -
   * - utilization (sign-off)
     - 56.9%
     - 57.5%
     -
   * - wire / vias
     - 2.380 m / 314,788
     - 2.412 m / 320,229
     -
   * - DRC (kit deck), LVS
     - clean, clean
     - clean, clean
     - clean
   * - footprint against release 1.1's LEF
     -
     - equal: 186 pins with 238 shapes
     - equal

Release 1.1's figures are its sign-off run in this clone and its own
checks, and equal run r15's.

Bench at 6.66 ns
----------------

``make g150-bench`` runs release 1.1's patched bench, all twelve runs, on
the grade's copy at ``+period_ns=6.66`` with each synchronizer model:

.. list-table::
   :header-rows: 1

   * - figure
     - plain synchronizers
     - random synchronizers
     - bound
   * - runs passed
     - 12 of 12
     - 11 of 12: ``reset_min`` fails
     -
   * - rf-stop trial, 32 frames held
     - after 265 frames
     - after 265 frames
     - cap 400, check at most 360
   * - rf-stop trial, 33 frames held
     - after 274 frames
     - after 274 frames
     - cap 400, check at most 360
   * - sweep run ends at
     - 264 us
     - 269 us
     - watchdog 400 us, check at most 360 us
   * - cycles a bunch, workload
     - 31.979
     - 31.887
     - 32
   * - paced latency
     - 452.2 ns
     - 499.8 ns
     - 539.5 ns (goal), 566.4 ns (bench bound)

``reset_min`` with random synchronizers fails on the bench's own model
(``kicks differ from frame 971``, bunch 10), as in run r16 (finding G-6 of
``doc/design_review.rst``): the bench keeps no next state from a frame
that it resolves after a core reset. ``tb/`` is locked, so the failure
stays, listed in ``signoff/pending``. ``make g150-bench-bad`` (the patched
bench on the frozen RTL) failed as it must: the sweep run lost one kick
frame uncounted.

Release run
-----------

After ``make signoff`` ended, ``signoff run signoff/ibf_g150.toml
--release -j 8 --out build/signoff-runs/g150-release`` ran on the clone's
build from 18:56 to 19:12 UTC and gave SIGNOFF PASS ibf-g150, 31 passed, with the release
flag set in its report. As a release of over 10,000 cells, its ``drc``
left out the kit's extra rules (635 s); the ``make signoff`` run before it
ran them and passed. ``record`` passed 22 of 22 against c4's rows, which
were then in the clone.

``signoff/pending`` held one row, ``g150-bench``. It has no sign-off key
(``NAME:CHECK``), so sign-off leaves it to the project and its release run
does not read it. The grade's own exit asks for the release run with
``signoff/pending`` empty, and that is not met while the row stays.

Worst path and what limits the grade
------------------------------------

The worst setup path of c5 is the read of coefficient SRAM 3 into
``u_coef_store.capture_q[3][9]`` (+0.206 ns), as in c4. Its SRAM clock pin
is reached 2.474 ns after ``core_clk`` and the capture register's 2.063 ns
after it (0.41 ns earlier, 0.18 ns of it given back as reconvergence
pessimism), and the SRAM's clock-to-output is 5.669 ns at the slow corner
with the 5% derate. Next come three more bits of the same read and then
``dumps`` to ``bank_q`` in lane group 3 (+0.264 ns). ``runs/r17_timing.rst``
lists the five worst endpoints of each mode and corner.

The SRAM read takes 5.67 ns of the 6.66 ns period, with 0.34 ns of setup
and 0.20 ns of uncertainty, so a faster grade is limited first by the
coefficient SRAMs' access time. What to try for it: clock the coefficient
SRAMs earlier than their capture registers (useful skew on that region's
tree, which the insertion limit allows only within 0.05 ns in the MAC
region but more in the coefficient region, 2.224 to 2.501 ns), move the
capture registers beside the SRAM pins, and, past that, an RTL change that
gives the coefficient read two cycles, which the specification's coefficient
schedule would have to allow and a proof would have to cover. The MAC lane
and ``dumps`` to ``bank_q`` paths keep +0.26 to +0.32 ns; the regional
enable registers keep 0.98 ns, and would be the next to watch.

The layout picture is ``runs/g150_c5.png``: the flow's
``build/g150/work/build/flow/reports/final.png`` of this clone, scaled to
800 pixels wide by ImageMagick's ``convert -resize 800x``.

What was not run
----------------

- ``signoff run --release`` with ``signoff/pending`` empty: the
  ``g150-bench`` row stays while the locked bench's ``reset_min`` model
  fails with random synchronizers.
- No planted fault runs in the grade's configuration
  (``signoff/ibf_g150.toml`` has no ``[[fault]]``): ``faults`` is not
  applicable there. The four planted faults run on release 1.0.1.
- The crossing proofs at the grade's bounds and the settling bound were
  run in r16 and not again here; ``make signoff-g150`` checks only that
  their generated files equal the generator's output
  (``g150-formal-bounds`` and its bad input).
- The 1.x outputs were not compared byte for byte with r15's (no earlier
  build on this machine); their hashes are above.
