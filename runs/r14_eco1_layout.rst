Run r14: ECO 1 on the released layout
=====================================

ECO 1 (run r13) fixes finding F-1 in RTL. This run adds the same logic to
the routed database of release 1.0.1 by script, without a new synthesis,
placement or clock tree of the layout. ``eco/f1_eco.tcl`` reads
``build/flow/final.odb`` and writes ``build/eco1``. The RTL patch is
synthesized separately with ``flow/synth.tcl`` in the patched copy
(``make eco-synth``, 42,697 cells), and that netlist is what the ECO's
netlist must equal. The figures below are from ``make eco-equiv
eco-netlist-diff eco-scan-shift-bad`` at commit 741fa7d on the build of
run r11, which took 13 minutes, except where a paragraph names the
configuration trial.

The cells
---------

The frozen netlist already forms most of ``egress_next_gray`` for the
commit leg of ``egress_after``. The script taps those nets, checks each
tap's driver pin by name and stops on any other start database. Bit 0 is
taken from the hold buffer of ``egress_slot[1]``, because that net already
drives 8 loads.

.. list-table::
   :header-rows: 1

   * - cells
     - masters
     - function
   * - ``eco1_next_gray_2``
     - ``sg13g2_nor2b_1``
     - joins the two halves of bit 2 of ``egress_next_gray``
   * - ``eco1_match_0`` to ``eco1_match_5``
     - 3 ``xor2``, 3 ``xnor2``
     - each bit against the full mark
   * - ``eco1_match_low``, ``eco1_last``
     - ``and4``, ``nand3``
     - not ``egress_last``
   * - ``eco1_spare_next``
     - ``and3``
     - D of ``egress_spare``
   * - ``egress_spare$_DFF_PN0_``
     - ``sg13g2_sdfrbpq_1``
     - on the leaf clock net of ``egress_free``, after it in scan chain 5
   * - ``eco1_spare_or``, ``eco1_space``
     - ``nand2b``, ``nand2``
     - the sequencer's new term, into ``_62747_/A1``

That makes 13 cells. Two pins of start cells are rewired, ``_62747_/A1`` and
the scan input of ``u_xbuf.egress_count[5]``. Every net that a new cell
touches has at most 8 loads, and the script stops if one has more.

Results
-------

.. list-table::
   :header-rows: 1

   * - item
     - result
   * - cells
     - 13 added, 0 removed, 0 moved, 0 resized
   * - fill
     - 197 fill cells removed around the new cells, 190 placed back
   * - routing
     - 34 nets ripped up and rerouted, 0 violations after detailed
       routing, 0 antenna violations
   * - equivalence with the patched synthesis
     - proven in 255 s (Yosys miter, ABC, latch correspondence and 1-step
       induction)
   * - netlist against the released one
     - only the 13 cells and the 2 rewired pins differ
   * - scan shift
     - passes, chain 5 at 551 flops; with the released chain lengths it
       fails on chain 5
   * - repeatability
     - ``final.odb``, ``final.def`` and ``final.v`` byte-identical over
       four runs at 4 threads, three of them in development

Timing with the flow's report, before (released parasitics) and after (the
ECO's own extraction), is the same in every mode and corner: setup 0.101
and 4.126 ns and hold 0.106 and 0.051 ns in func at the slow and fast
corners, with 0 failing endpoints. The new flop's D has 3.442 ns of setup
slack at the slow corner and 0.351 ns of hold slack at the fast one, and
the setup slack of ``step_phase2`` falls from 2.807 to 2.647 ns.

Sign-off configuration
----------------------

A sign-off configuration cannot override what it includes, so the ECO's
cannot include ``signoff/ibf.toml`` and set its own files. A split was tried
on a clone: the design part of ``ibf.toml`` in ``ibf_block.toml``, with
``ibf.toml`` and ``ibf_eco1.toml`` including it and giving their own files,
``[frozen]`` and goals. With the RTL patch applied to that clone's ``rtl``,
``signoff run signoff/ibf_eco1.toml --only logic`` passed size, structure,
crossings, equiv, frozen and rtl, with ``cells_added=13 cells_moved=0
nets_rerouted=40``. The frozen check counts 40 nets, the 34 of the script
and 6 neighbours that the router changed as well, three of them clock nets,
whose clock arrivals moved by at most 1 ps. Without its ``except`` entry it
failed on the new clock sink alone:

.. code-block:: text

   FAIL  frozen       5 of 6 items passed, 40 s
           fail clock_tree: 1 changes: egress_spare$_DFF_PN0_ (added)

``--only timing`` passed with 0.369 ns of setup and 0.070 ns of hold slack,
equal to release 1.0.1. With ``files.synth`` set to the frozen synthesis,
``equiv`` failed as it must: 10 of 4,273 registers' next states differ and
``egress_spare`` has no partner. That configuration is not in the
repository yet, because its design must point at the patched RTL without
changing ``rtl/``.

Not run or not checked
----------------------

The ECO's function, layout and deck checks (DRC and LVS of its GDS), its
views and its planted faults were not run. ``make eco-equiv-bad`` proves
nothing against the frozen synthesis only by running out of its 900 s,
because the netlists part only once a phase 2 issue meets one free slot.
Sign-off's ``equiv`` gives the clear failure. The goals on rerouted nets and
added cells equal this run's figures and leave no room for a diode on a
rerun.
