Run r18: release 1.2.1, the bench's model after a core reset
============================================================

Release 1.2.1 keeps the RTL, the ECO patches, the flows and the three
layouts of release 1.2 and changes the bench (commit 2a4a708). The bench
checked the second of two committed frames of one bunch that leave after a
core reset against the state from before the first frame, so it failed the
block's correct kicks (G-6 in ``doc/design_review.rst``). Run r18 gives the
directed case that shows it, the change, the runs at both periods with both
synchronizer models, a planted fault of frames after a core reset, and one
``make signoff`` on a new clone of commit 2a4a708.

The change
----------

In ``resolve_tx`` of ``tb/ibf_tb.sv``, a frame that came in before a core
reset (a ghost frame) and is resolved after it now leaves the next states it
matched as the candidates of the next ghost frame of its bunch (``end else
ghost_state[bunch] = match_states;``). Before, nothing was kept, so the next
ghost frame of the bunch was checked against the state from before the
reset. Frames received after the reset still read ``state_cand``, which the
reset cleared. Two comment lines state the rule.

The directed case is the new task ``test_reset_pair``. At ``rf_clk`` 42 MHz
and then 35 MHz it sends two frames of one random bunch back to back, waits
for the first one's first tx word, waits an offset of 100 to 250 ns in
steps of half a ``core_clk`` period, holds ``core_rst_n`` low for its
minimum, waits for the links, settles, restarts the core and sends one more
frame of the bunch. A monitor counts the complete tx frames of the bunch
after the reset; a hit is a reset after which both frames left. The task
fails if no reset was a hit. It runs alone as ``+test=reset_pair`` and at
the end of ``test_reset_min``, so that both ``reset_min`` runs of
``design.json`` carry it: sign-off's ``design`` check allows a bench at most
twelve runs, and the bench has twelve (a first try with a thirteenth run
failed that check). No check was loosened, no run shortened and no seed or
rate list narrowed; ``tests/cases/vectors/*`` did not change.
``eco/f1_bench.patch`` did not change and still applies, the last of its
five hunks 64 lines lower (the message of commit 2a4a708 says 63, counted
before its last comment line was added).

The directed case before and after
----------------------------------

``runs/r18_seeds.py`` makes the copies in ``build/r18``: ``old`` is the
bench with ``runs/r18_old_model.patch``, which takes the model change out
and keeps the directed case; ``new`` is the committed bench; ``probe`` is
``old`` with ``runs/r18_probe.patch``, which prints the states where the old
model fails. ``+test=reset_pair``, seed 1:

.. list-table::
   :header-rows: 1

   * - synchronizers
     - period
     - hits
     - old model
     - new model
   * - plain
     - 7.14 ns
     - 6 of 86
     - FAIL, 6 errors
     - PASS
   * - plain
     - 6.66 ns
     - 10 of 92
     - FAIL, 10 errors
     - PASS
   * - random
     - 7.14 ns
     - 5 of 86
     - FAIL, 5 errors
     - PASS
   * - random
     - 6.66 ns
     - 10 of 92
     - FAIL, 10 errors
     - PASS

In each run the old model's error count equals its hit count, and every
error reads ``tx frame at ... kicks differ from frame N``; at the first
error of each period, N is the second frame of the pair (probe, below).
Every first error lies in the 35 MHz half of the sweep: at 344 and 339 us
with plain synchronizers, where that half starts at 247 and 252 us (7.14
and 6.66 ns), and at 338 and 327 us with random ones, where it starts at
261 and 267 us, so none of the directed case's hits fell at 42 MHz. By the
clock periods, at 42 MHz the egress sends a frame in 190 ns, less than the
213 to 228 ns in which the core computes the next frame of the bunch, so
the second frame is computed only about when the first has left, and a
reset that finds it computed stops it before it starts. At 35 MHz a frame
takes 229 ns on tx and the window opens. A synchronizer that resolves a
cycle late can open it at 42 MHz too: that is how ``reset_min`` failed with
random synchronizers at 6.66 ns in runs r16 and r17 (seeds 1 and 7), and
both seeds pass on the new model (below).

The probe names the frames, the bunch and the two states of the first
error at each period (plain synchronizers):

.. list-table::
   :header-rows: 1

   * - period
     - bunch
     - first frame; core reset at
     - state before the first frame
     - state the first frame wrote
     - second frame
   * - 7.14 ns
     - 22
     - 198, 344,125.4 ns
     - ``0000...0000`` (128 bits)
     - ``ffc40074fff7ff61ffebff5cfff0ff96``
     - 199
   * - 6.66 ns
     - 28
     - 201, 338,388.3 ns
     - ``0000...0000``
     - ``0056fffa0010ffe0006cffa1005a000d``
     - 202

The old model checked frame 199 (202) against the zero state, the state
before frame 198 (201), and found no match. Checked against the state that
frame 198 (201) wrote, its kicks match one of the model's combinations
(``PROBE ... 1 of the model's combinations match``): the block's second
frame carries the kicks computed from the state that the first frame
wrote, which is the state that the block held when it computed them.

Seeds, rates and synchronizer models
------------------------------------

``reset_min`` runs at 42 MHz in the bench, so ``runs/r18_reset_min_35mhz.patch``
moves it to 35 MHz in the copies ``old35`` and ``new35``. Each cell is 40
runs, seeds 1 to 40 (``python3 runs/r18_seeds.py``, 2 runs side by side):

.. list-table::
   :header-rows: 1

   * - copy
     - synchronizers
     - 7.14 ns
     - 6.66 ns
   * - new (42 MHz)
     - plain
     - 40 of 40 pass
     - 40 of 40 pass
   * - new (42 MHz)
     - random
     - 40 of 40 pass
     - 40 of 40 pass
   * - new35 (35 MHz)
     - plain
     - 40 of 40 pass
     - **38 of 40 pass**: seeds 4 and 25 fail (G-7, below)
   * - new35 (35 MHz)
     - random
     - 40 of 40 pass
     - 40 of 40 pass
   * - old and old35
     - both
     - 0 of 40 pass
     - 0 of 40 pass

With the directed case inside ``reset_min``, every run of the old model
fails on its hits. The new model's runs made 4 to 17 hits each
(``build/r18/runs.csv``, column ``pair_hits``).

Listed miss, G-7. Seeds 4 and 25 of ``new35`` at 6.66 ns with plain
synchronizers fail with ``tx outputs not zero during rf reset``, once each.
``runs/r18_race_probe.patch`` (variant ``race35``) prints the times: in
both, the bench asserted ``rf_rst_n`` at the same picosecond as a falling
``rf_clk`` edge (707,295.768 ns and 1,958,037.334 ns), and the monitor, which
samples on that edge, ran while the block's rf reset still read 1. The
block's tx flops reset asynchronously in that same time step. This is a
race of the bench's monitor, not a fault of the block, and the locked
bench keeps it; the release's bench change holds only G-6. The two failing
runs stay in the record.

Releases 1.0.1 and 1.1 at 7.14 ns, in the main checkout at commit 2a4a708:

.. list-table::
   :header-rows: 1

   * - run
     - plain synchronizers
     - random synchronizers
   * - ``make bench`` / ``make bench-random-sync`` (release 1.0.1)
     - 12 of 12 passed
     - 12 of 12 passed
   * - ``make eco-bench`` (release 1.1)
     - 12 of 12 passed
     - 12 of 12 passed
   * - ``make eco-bench-frozen`` (F-1 trial on the frozen RTL)
     - 11 of 12 passed, ``sweep`` fails as F-1 predicts
     -

The planted fault
-----------------

``tests/faults/kick_flip_after_core_reset.patch`` flips the least
significant bit of the first kick in every tx word that leaves while the rf
side holds the link after a core reset, so every frame that leaves after a
core reset carries wrong kicks. In the ``fault`` copy (new bench) it fails
``reset_pair`` at both periods with both synchronizer models (29 to 46
errors), and ``reset_min`` at every seed of 1 to 40, at both periods, with
both models. It is a ``[[fault]]`` of ``signoff/ibf_faults.toml`` (release
1.0.1) and of ``signoff/ibf_g150.toml`` (release 1.2, built into the
grade's copy by ``make g150-src``), named to fail ``bench:run/test=reset_min``.
The old model fails these runs too, so the fault shows that the corrected
model still checks every kick of a frame that leaves after a core reset,
not that it is stricter than the old one there.

Sign-off from a new clone
-------------------------

A new clone of commit 2a4a708, with an empty build folder, ran ``make
signoff`` (19:55 to 23:29 UTC, 214 minutes; the 1.x build at the
flow's pinned 8 threads and the grade's at 6 beside it, with the runs of
this record beside them at 2 to 4 jobs for most of the first two hours).

.. list-table::
   :header-rows: 1

   * - part
     - result
   * - ``signoff run signoff/ibf.toml`` (release 1.0.1)
     - SIGNOFF FAIL ibf: 31 passed; failed: ``lock`` (``files``: 1 of
       10 locked files changed, ``tb/ibf_tb.sv``); not applicable:
       ``frozen``, ``levels``. ``drc`` ran 862 rules in 1687 s, ``lvs``
       compared 140,240 instances.
   * - ``signoff run signoff/ibf_eco1.toml`` (release 1.1)
     - SIGNOFF FAIL ibf-eco1: 31 passed; failed: ``lock`` (the same
       item); not applicable: ``levels``, ``faults``. ``frozen`` passed
       with 0 changes, and the goals with 13 cells added, 0 moved or
       removed and 40 nets rerouted. ``drc`` ran in 1911 s, ``lvs`` in
       649 s.
   * - ``signoff run signoff/ibf_g150.toml`` (release 1.2)
     - SIGNOFF FAIL ibf-g150: 31 passed; failed: ``lock`` (the same
       item); not applicable: ``frozen``, ``levels``. ``faults`` now
       applies and passed. ``drc`` ran 862 rules in 1769 s, ``lvs`` took
       594 s.
   * - ``make signoff-1x``
     - ``signoff-1x: FAIL: signoff-run eco-signoff``: both fail on their
       sign-off run's ``lock`` alone. The scan shift, the view checks, the
       LEF trial, the Liberty check, every own check and each bad input
       passed, and so did every other part of ``make eco-signoff``
   * - ``make signoff-g150``
     - ``signoff-g150: FAIL: g150-signoff-run``: every other part passed,
       ``g150-bench`` with both synchronizer models among them (12 of 12
       runs each), and ``g150-bench-bad`` (the frozen RTL fails the F-1
       trial at 6.66 ns, 11 of 12 runs)
   * - ``make signoff``
     - ``signoff: FAIL: signoff-1x signoff-g150``, exit 2, in 214 minutes.
       Every part passed but the three sign-off runs, which failed on
       ``lock`` alone

Sign-off accepts no pending row for ``lock``: a row ``ibf:lock:files``
(and the same for ``ibf-eco1`` and ``ibf-g150``) makes every run stop with
``SIGNOFF ERROR: signoff/pending: ibf:lock:files: the lock can't be left
open``, and ``early/ibf:lock:files`` does the same for the early run. The
lock is therefore listed only in the project's row ``signoff-lock``, which
sign-off does not read, and every run of the three configurations ends
SIGNOFF FAIL until the locked copy of the bench is renewed. Beside
``lock``, each run passed every check that it judged. The release runs
(``--release``) were not made: they would fail on ``lock`` as well.

Function checks against run r17, the same in all three configurations but
for the line counts of the patched copies:

.. list-table::
   :header-rows: 1

   * - check
     - r17
     - r18
   * - ``bench``
     - 12 runs pass
     - 12 runs pass, ``reset_pair`` inside both ``reset_min`` runs
   * - ``coverage``, lines
     - 99.654% (ibf), 99.655% (ibf-eco1, ibf-g150)
     - 99.654%, 99.655%, 99.655%
   * - ``coverage``, branches
     - 99.275%
     - 99.275%
   * - ``mutants``, all
     - 28 of 30 caught (93.3%)
     - 28 of 30 caught (93.3%), the same two survivors
   * - ``mutants``, control
     - 19 of 20 caught (95%)
     - 19 of 20 caught (95%), the same survivor
   * - ``faults``
     - ibf: 4 of 4; ibf-g150: not applicable
     - ibf: 5 of 5; ibf-g150: 1 of 1 (``kick_flip_after_core_reset``,
       caught by ``bench:run/test=reset_min``, 98 and 117 errors)

Every recorded figure equals r17's (``record`` passed in each run):
release 1.0.1 setup +0.369 ns, hold +0.070 ns, 75.48 mW, 789,023 um2 of
cells; release 1.2 setup +0.206 ns, hold +0.037 ns, 77.62 mW, 802,511 um2.
Release 1.1: setup +0.369 ns, hold +0.070 ns, 75.49 mW, 789,235 um2.

The final database, DEF and netlist of each layout equal r17's byte for
byte (SHA-256; r17's values are in ``runs/r17_release_1_2.rst``):

.. list-table::
   :header-rows: 1

   * - file
     - SHA-256 in r17 and r18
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
   * - ``build/eco1/final.odb``
     - ``6af8251f8bc8ad80b0ca9a9ff8fdba9c4b445637db0b9e5f0439acc9a0173ce1``
   * - ``build/eco1/final.def``
     - ``89113b4a54d525a3f7485da6c3a4be9f505be04def3f7f045f9249bff11baf8b``
   * - ``build/eco1/final.v``
     - ``182d8ac6a5646b74a6f7e7a5e042da97ae82e0d92c7613fb5dc3c2417c9a6998``

r17's record gives no hashes for ``build/eco1``; its values above were read
from r17's build folder, which was still on the machine.

The GDS files differ from r17's in their date records only (not compared
further here). The grade's views rebuilt in the clone equal the committed
ones (``rebuilt``, 9 of 9).

CI
--

``.ci/run`` on a clean clone of commit 2a4a708 passed: ``ci: 9 passed, 0
failed``. ``signoff-function`` there ran ``design``, ``bench``,
``coverage`` and ``mutants`` (28 of 30, 19 of 20); ``lock`` and
``signoff-early`` are out of CI until the locked copy is renewed, and
``ci-flow`` keeps the own constraint check of both modes on the placed
database.

What was not run
----------------

- The release runs (``--release``) of the three configurations: each would
  fail on ``lock``.
- The crossing and kick-drop proofs beyond CI's and ``make signoff``'s
  (``make formal-long-full``, ``make g150-formal-long``): the RTL did not
  change.
- ``reset_min`` at 35 MHz is a copy of the bench (the bench runs it at
  42 MHz only), and seeds beyond 40 were not run.
- The two ``new35`` seeds that fail (G-7) were not rerun on a corrected
  monitor; the monitor stays as the locked bench has it.
- No planted fault was added to ``signoff/ibf_eco1.toml``; release 1.1's
  configuration has none, as before.
