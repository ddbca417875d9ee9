r08: the surviving mutants and the full-length link proof
=========================================================

The mutant check of r05 left three survivors. Each was read against the specification and applied by hand to a scratch copy of the
RTL, and the twelve bench runs were repeated on that copy with every port
traced. None of the three changes a behaviour that the specification
states, so no bench run was added. Each is held instead by a formal check in
``formal/mutants.sby``, which ``make formal-mutants`` runs on mutated copies
that it writes under ``build/formal/mutants``. The same session proved the
core-rf settling bound with transfers of full length
(``make formal-long-full``).

On every mutant all twelve runs pass, and the port traces are identical to
those of the real RTL. A trace holds every change of ``tx_*`` at the falling
``rf_clk`` edge and of ``apb_pready``, ``apb_pslverr`` and ``apb_prdata`` at
the falling ``pclk`` edge.

Commit guard
------------

``commit_guard_q`` (``rtl/ibf_sequencer.sv``) keeps the egress hold, and the
sequencer and crossing-buffer gates, on for one cycle after
``egress_commit_q``. The crossing buffer registers ``egress_free`` from the
write pointer after the commit, so the free-slot flag is already correct one
edge after the commit, and the guard cycle is margin.

The hold matters only when the sequencer reaches a boundary while the
previous bunch drains. A phase 2 that follows another at the phase end issues
before that drain has started, so the guard binds only when the array went
idle in between, which happens when the coefficient-access stall lands on
the boundary between two phase 2s. None of the twelve runs does that. A
scratch run that sweeps a forced coefficient slot over the end of a burst
reaches it 12 times, and the real sequencer then starts the second phase 2
16 cycles after the stalled boundary, the mutant after 15. The
specification asks only that the previous kick frame has been committed,
which holds in both cases, so the one difference is an issue cycle that the
specification leaves free. Note that the same sentence of the
specification says the commit binds when two phase 2 issues follow each
other, which is exactly the case that the hold does not cover.

.. list-table::
   :header-rows: 1

   * - test or proof
     - real RTL
     - mutant
   * - twelve bench runs
     - pass
     - pass, same port traces
   * - forced coefficient slot swept over the end of a 24-frame burst, 96
       trials (scratch run)
     - pass, 12 stalls between two phase 2s, next phase 2 16 cycles later
     - pass, next phase 2 15 cycles later, same port trace
   * - ``guard``: miter of the two sequencers, each with its own regional
       gate, all outputs but the two gate enables
     - reference copy
     - pass in 9 min 32 s, so the first output that differs is always a
       phase 2 that the mutant starts two cycles after a commit
   * - ``guard_reach``: the same miter claiming equal outputs
     - reference copy
     - fail at step 128, as it must
   * - ``guard_stuck``: the guard stuck at 1 instead
     - reference copy
     - fail at step 34, as it must

The crossing-buffer gate enable is outside the miter. In the guard cycle it
has no read or write to clock. The rf clock of the bench is exactly 10/3 of
``core_clk``, so every trial of the sweep met the same clock phase, and the
one-cycle shift never moved a tx frame by an ``rf_clk`` edge there.

Link opening
------------

``open_now`` (``rtl/ibf_link.sv``) ends the clear state of a released side.
Its ``!peer_hold_seen`` term waits until the peer has released as well, the
"both released" row of the link table. In the mutant the rf side of the
core-rf link drops its clear flag while it still sees the core hold.
``back_now`` raises the flag again on the next edge, and the flag toggles
until the core releases, so the rf side can open one ``rf_clk`` cycle early.
Once it sees the core hold it stops through ``back_now`` or ``stop_now`` as
before.

The difference needs a core side that holds after the rf side has released.
The bench never reaches it: the rises of ``link_running`` on both sides are
at the same times for the mutant in all twelve runs. A cover on the link
pair, with a real rf side beside the mutant on the same inputs, reaches the
mutant running one ``rf_clk`` cycle before the real side would open, when
the core is reset a few cycles after a restart. In that cycle a kick frame
already complete in the egress buffer could start, which the interface allows
within 6 ``rf_clk`` cycles of ``core_rst_n``.

.. list-table::
   :header-rows: 1

   * - test or proof
     - real RTL
     - mutant
   * - twelve bench runs
     - pass
     - pass, same port traces and link times
   * - ``open_safety``: link safety with the rf side mutated
     - pass (``make formal``)
     - pass in 6 s
   * - core-rf settling bound of 20 ``rf_clk`` cycles, core transfers of 8
       cycles
     - pass (``make formal-long``)
     - pass in 32 min 9 s
   * - the same bound, core transfers of 20 cycles (``open_core_rf``)
     - pass in 18 min 36 s
     - pass in 31 min 37 s
   * - cover, real rf side beside the mutant (scratch run, 80 steps)
     - reference copy
     - mutant running early reached at step 72, running late not reached

Capture of the first word
-------------------------

``capture_first`` (``rtl/ibf_egress.sv``) carries the frame-start flag from
the fetch stage to the output register, and its reset clears a start that is
in flight when ``rf_rst_n`` asserts. The mutated register is still clocked,
and on its first ``rf_clk`` edge it loads ``fetch_first``, which its own
reset holds at 0. The rf reset synchronizer keeps the local reset low until
the second ``rf_clk`` edge after ``rf_rst_n`` rises, so the register loads 0
at least once while ``tx_first`` is still held in reset. The two versions
are therefore equal at every egress output in functional mode. In shift mode the
synchronizer is bypassed.

.. list-table::
   :header-rows: 1

   * - test or proof
     - real RTL
     - mutant
   * - twelve bench runs
     - pass
     - pass, same port traces
   * - ``capture``: miter of the two egress units behind one reset
       synchronizer, from zeros, all inputs free
     - reference copy
     - pass in 5 s, every output equal
   * - ``capture_bare``: the same with the synchronizer bypassed
     - reference copy
     - fail at step 11 on ``tx_first``, as it must
   * - ``capture_reach``
     - reference copy
     - tx frame reached at step 29

Core-rf settling bound at full lengths
--------------------------------------

``make formal-long`` proves the core-rf bound with core transfers of at most
8 cycles. A phase 1 keeps the core side of the link busy for 17 core cycles
from the take (``frame_take`` and ``core_quiet``), so ``formal/link_full.sby``
allows 20, with tx frames of 8 ``rf_clk`` cycles as before. Plain ``abc pdr``
proves it, and no strengthening invariant was needed. A bound of 10 cycles
fails, and so does 13, so the worst case lies between 14 and 20 ``rf_clk``
cycles.

.. list-table::
   :header-rows: 1

   * - run
     - core transfer
     - bound
     - engine
     - result
   * - ``core_rf`` of ``formal-long``
     - 8
     - 20
     - abc pdr
     - not repeated here, stopped after 5 minutes to free a thread
   * - full lengths, scratch copy of the task
     - 20
     - 20
     - abc pdr
     - pass in 23 min 33 s, with three other proofs running
   * - ``make formal-long-full``, ``core_rf``
     - 20
     - 20
     - abc pdr
     - pass in 18 min 36 s
   * - ``make formal-long-full``, ``tight``
     - 20
     - 10
     - abc bmc3
     - fail at step 60 in 4 s, as it must
   * - scratch
     - 20
     - 13
     - abc bmc3
     - fail at step 122 in 13 min 20 s

Commands
--------

.. code-block:: text

   python3 tb/run_bench.py --jobs 1            (in each scratch copy)
   make formal-mutants FORMAL_OUT=...          (11 min 40 s)
   make formal-long-full FORMAL_OUT=...        (18 min 40 s)
   sby -f mutants.sby open_core_rf             (in the copy that formal-mutants sets up)
   sby -f m2cover.sby                          (the cover, scratch only)
   signoff run signoff/ibf.toml --only bench,mutants -j 3 --out ...

The sign-off run on the unchanged bench gives the counts of r05 and the same
three survivors:

.. code-block:: text

   PASS  bench        17 of 17 items passed, 56 s
   PASS  mutants      2 of 2 items passed, 209 s
           note: survivor 19 (all): rtl/ibf_sequencer.sv:345: u_sequencer.commit_guard_q stuck at 0
           note: survivor 21 (all): rtl/ibf_egress.sv:110: u_egress.capture_first is never reset
           note: survivor 104 (control): rtl/ibf_link.sv:44: '!peer_hold_seen' stuck at 1, in the logic of u_egress.u_link.open_now

.. list-table::
   :header-rows: 1

   * - draw
     - caught
     - replaced as equivalent
     - survived
   * - all modules
     - 28 of 30
     - 1
     - 2
   * - control logic
     - 19 of 20
     - 1
     - 1

Not checked
-----------

The bench and the sign-off mutant draw were not changed, so the three
mutants stay survivors of the sign-off check. The early opening of the link
was reached only by the formal cover, not by a bench run, and a late opening
was not reached within 80 steps. ``open_core_rf`` is not in the default
task list of ``make formal-mutants`` because of its run time.
