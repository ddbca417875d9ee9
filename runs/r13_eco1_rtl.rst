Run r13: the RTL fix of ECO 1 on a copy
=======================================

Finding F-1 (run r12) shows that a phase 2 issuing in the cycle in which
another phase 2 ends sees the same last free egress slot as the ending
bunch. ECO 1 fixes it at the cause: the second issue must see a second free
slot. The frozen RTL, bench and proofs stay as they are. Every change is a
patch in ``eco/`` that ``make eco-rtl`` applies to a copy in
``build/eco/patched``. This run is a new clone of commit e8403f5.

The change
----------

``eco/f1_rtl.patch`` touches three files. ``ibf_xbuf`` registers
``egress_spare`` beside ``egress_free``. It compares the existing
``egress_next_gray`` with the full mark to find the last free slot, and the
flag is set only when the buffer is neither full nor at its last slot and no
frame is committed in that cycle, so it never counts the slot that a commit
is taking. ``ibf_sequencer`` requires ``egress_spare`` for a phase 2 that
issues while another phase 2 ends, and ``ibf.sv`` connects the port. A
discarded context or a stopped link still skips the egress test, because
such a bunch never commits. A first form that added two to the write count
and converted the sum to Gray code passed the same proof, but needs an
adder and a Gray conversion more.

The proof
---------

``eco/f1_formal.patch`` adds ``formal/kick_commit_props.sv``: the real
sequencer and crossing buffer with their link and synchronizers, on
``core_clk`` with the regional gates open, and an rf side of a real link and
a read pointer that reads a frame only while a free input is high, so that
``rf_clk`` can stop. Two assertions state the interface rule: every commit
finds space or raises ``kick_drop``, and kick words are written only into a
free slot while the link runs.

.. list-table::
   :header-rows: 1

   * - task
     - RTL
     - engine
     - result
   * - ``commit``
     - patched
     - abc pdr
     - PASS
   * - ``commit_reach``
     - patched
     - abc bmc3
     - FAIL as required: a phase 2 ends at one free slot with the next
       bunch waiting, so the case is reached
   * - ``commit_bmc``
     - frozen, with an unread ``egress_spare`` port
     - abc bmc3, depth 150
     - FAIL at ``kick_commit_props.sv:233`` step 99: the second bunch
       writes into the oldest unsent frame's slot
   * - ``commit_lost``
     - frozen, with an unread ``egress_spare`` port
     - abc bmc3, depth 150, the slot check off
     - FAIL at ``kick_commit_props.sv:228`` step 107: the commit is refused
       without ``kick_drop``

.. code-block:: text

   SBY 21:21:16 [../build/formal/kick_commit] DONE (PASS, rc=0)
   SBY 21:21:55 [../build/formal/kick_commit_reach] DONE (FAIL, rc=0)
   SBY 21:25:41 [../commit_bmc] summary:   failed assertion ... at kick_commit_props.sv:233.9-233.30 step 99
   SBY 21:55:44 [../commit_lost] summary:   failed assertion ... at kick_commit_props.sv:228.9-228.43 step 107
   eco-formal-frozen: the frozen RTL overwrites a frame and loses a commit, as finding F-1 predicts

``make eco-formal-frozen`` took 47 minutes. The frozen tasks are bounded. The failures lie about 100 steps deep, and a
multiclock form of the harness did not finish in useful time, so the
existing multiclock kick-drop proof still covers the dropped-kick rule with
free gating.

Bench, coverage and mutants
---------------------------

``make eco-bench`` runs the twelve runs with the F-1 trial on the patched
copy, with the plain and with the randomized synchronizer model: 12 of 12
each. The trial now gives ``BUNCH_COUNT 604, KICK_DROP_COUNT 0, 604 tx
frames`` after the stop with 33 frames held. ``make eco-function`` runs
sign-off's bench, coverage and mutant checks on the copy.

.. list-table::
   :header-rows: 1

   * - figure
     - frozen (r11)
     - ECO 1 copy (r13)
   * - bench runs
     - 12 of 12, 11 of 12 with the F-1 trial
     - 12 of 12
   * - cycles per bunch, latency
     - 31.966, 476 ns
     - 31.966, 476 ns
   * - lines covered
     - 99.6%
     - 99.655%, 578 of 580
   * - branches covered
     - 99.3%
     - 99.275%, 274 of 276
   * - mutants killed, all and control logic
     - 93.3%, 95.0%
     - 93.3%, 95.0%
   * - survivors
     - ``commit_guard_q`` stuck at 0, ``capture_first`` unreset,
       ``!peer_hold_seen`` stuck at 1
     - the same three

No new survivor appeared, so no bench change was added beyond the trial.
The sign-off draw holds no mutant of the new lines, which only the proof and
the trial cover.

``make eco-formal`` then runs the frozen design's proofs on the copy:
``formal`` (safety PASS, broken FAIL as it must, reach PASS), ``formal-kick``
(prove and reach PASS), ``formal-kick-bad`` (rejected as expected) and
``formal-mutants`` (guard PASS in 9 minutes, capture, capture_reach and
open_safety PASS, and guard_stuck, guard_reach and capture_bare FAIL as
they must). The whole of ``eco-bench-frozen``, ``eco-bench``,
``eco-function`` and ``eco-formal`` took 25.5 minutes.

Not run or not checked
----------------------

The patched RTL has not been synthesized into the layout. The functional
ECO of the routed database, its sign-off configuration and its views are
still to come, as is release 1.1. That the ``!commit_now`` term costs no
throughput is reasoned from the 14 cycles between a phase end and its
commit, and matches the bench's unchanged figures, but is not proven.
