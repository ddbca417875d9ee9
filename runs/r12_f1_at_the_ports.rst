Run r12: the lost egress commit reproduced at the ports
=======================================================

Finding F-1 of the review table says that two phase 2 issues in a row both
see the egress buffer's last free slot, because ``egress_free`` is
registered from ``egress_full``, and that the second commit is then refused
without a count in ``KICK_DROP_COUNT``. This run settles whether input that
the interface allows reaches that case. It does, once ``rf_clk`` stops with
a backlog in the block, and the loss is worse than the finding says.

Sequence
--------

The egress buffer drains one frame per 8 ``rf_clk`` cycles and the core
completes at most one bunch per 32 ``core_clk`` cycles. At 35 MHz both take
228.6 ns, so the buffer cannot fill while ``rf_clk`` runs anywhere in its
35 to 42 MHz range. It fills only while the rf side stops draining and the
core side keeps producing:

1. Frames arrive back to back at 42 MHz, faster than one per 32 core cycles,
   which the interface allows. An ingress backlog builds up.
2. ``rf_clk`` stops, as it does when the slice receiver loses lock, at the
   moment that the block holds exactly 33 frames (ingress, the array and
   unsent egress slots together). The interface states no rule against a
   stop outside reset.
3. ``core_clk`` keeps running. The core turns the backlog into kick frames
   until the egress buffer has one free slot, and its last two phase 2
   issues follow each other because no phase 1 can issue between them.

The second commit finds ``egress_free`` low and ``commit_now`` low.
``kick_drop`` does not fire, because the link is still running. The refused
bunch has already written its eight words into the slot that
``egress_count`` points at, and with the buffer full that slot holds the
oldest frame not yet sent. So one frame's kicks are overwritten and the
next bunch's frame is lost, with neither counted.

Test
----

``eco/f1_bench.patch`` adds a pause to the bench's rf clock and a trial,
``rf_stop_trial``, at the end of the existing ``sweep`` run, so that the
bench keeps its twelve runs. The trial sends back-to-back frames at 23.8 ns,
stops ``rf_clk`` for 12 us once the block holds a given number of frames,
and runs once with 32 and once with 33 frames held. Every kick frame is
compared with the bench's model as in every other run, and a new port-level
check requires ``BUNCH_COUNT`` to equal the tx frames plus
``KICK_DROP_COUNT``. ``make eco-bench-frozen`` applies the patch to a copy
of the frozen RTL and bench in ``build/eco/frozen_bench`` and passes only if
the sweep run fails on that check and the other eleven runs pass.

With 32 frames held the trial passes. With 33 it fails:

.. code-block:: text

   +test=sweep                      FAIL   0.11 s
       ERROR 224814.2 ns: tx frame at 212635.7 ns, bunch 26: kicks differ from frame 570 (last rx word at 206590.5 ns)
       ERROR 230907.0 ns: tx frame at 230728.5 ns, bunch 27: expected frame 602 for bunch 26
       ERROR 264893.4 ns: frame 602 (bunch 26, last rx word at 212683.3 ns) never left tx, 2 outstanding
       ERROR 265119.5 ns: 604 bunches written, but 603 tx frames and 0 dropped kicks
       ERROR 265239.5 ns: after rf_clk stop with 33 frames held: BUNCH_COUNT 604, expected 601
   11 of 12 runs passed, 4.4 s in all

The same failure came on seeds 1 to 11 of the sweep run and with the
randomized synchronizer model on seeds 1 to 3.

Other sequences
---------------

A scratch copy of the bench with a probe on the egress occupancy, which is
not in the repository, gave these peaks over 400 back-to-back frames on the
frozen RTL:

.. list-table::
   :header-rows: 1

   * - ``rf_clk``
     - peak egress frames
     - peak ingress frames
   * - 35 MHz
     - 2
     - 1
   * - 42 MHz
     - 1
     - 31
   * - 42 MHz, then 35 MHz
     - 2
     - 31
   * - 42 MHz, then 34 MHz (below the range)
     - 8
     - 31
   * - 42 MHz, then 30 MHz (below the range)
     - 32
     - 31

A link stop and restart, a reset, or clearing ``RF_RUN`` or ``CORE_RUN``
empties the buffers or touches only the ingress side. A coefficient stall on
a phase 2 boundary idles the array for one cycle, so ``drain_busy_q`` holds
the next phase 2, which is the ``commit_guard_q`` case of run r08. The tx
port has no back-pressure. These were read from the RTL and the probe, not
from a committed test.

Outcome
-------

F-1 is reachable from the ports and is open on the layout of releases 1.0
and 1.0.1. The failing trial is the reason for the RTL change, which follows
as an ECO on the released layout. Bunch numbers that alternate and so
block phase 1 would make more back-to-back phase 2 pairs and widen the case
to any odd number of free slots. That was reasoned, not simulated.

Not run or not checked
----------------------

No RTL change was made or run in the repository. The trial depends on the
bench's count of held frames and on timing, so it is a directed test, not a
bound. The occupancy figures come from the scratch probe only.
