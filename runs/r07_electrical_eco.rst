r07: electrical ECO and sign-off
================================

The routed database of r06 went through the new electrical ECO stage
(``flow/eco_fix.tcl``), one more timing ECO round on its extracted
parasitics and a second electrical pass, then through ``finish.tcl``, the
GDS stream and the views. The
sign-off run was ``signoff run signoff/ibf.toml -D layout=build/snapshot
--record`` on a copy of the final database, GDS and synthesized netlist.

Fixes
-----

The strap offset of r06 put every Metal5 strap on a rail of its own net. At
each TopMetal1 crossing the rail's via stack and the strap's via then
overlapped, and their merged cuts broke TopVia1's fixed width (2,240 TV1.a).
The ECO drops the 1,120 rail vias that a strap via covers; the rail still
reaches TopMetal1 through the strap.

Twelve SRAM outputs carried more than 50 fF of routed wire (91.5 fF worst,
against the 64 fF that a DOUT pin may drive) and get an ``sg13g2_buf_4``
beside the pin. Twelve SRAM inputs slower than 0.5 ns get an ``sg13g2_buf_8``
beside the pin. Four leaf clock buffers with a register clock pin slower than
0.16 ns at the slow corner get a twin on their own input net for their
farther half of the loads. A first version put a buffer in series instead,
which pushed the latest core_clk pin to 2.72 ns and broke hold by 0.055 ns
at the fast corner, so it was dropped.

.. code-block:: text

   eco_fix: 1120 rail vias to TopMetal1 dropped under strap vias
   eco_fix: 12 SRAM outputs buffered at their pins
   eco_fix: 12 SRAM inputs driven from a buffer at the pin
   eco_fix: 4 clock nets with slow register pins, 0 buffers upsized, 4 twins
   eco: core_clk balance pass 1, 1 delay cells
   eco_fix: 1 SRAM inputs driven from a buffer at the pin          (second pass)
   eco_fix: 1 clock nets with slow register pins, 0 buffers upsized, 1 twins

Results
-------

.. code-block:: text

   SIGNOFF PASS ibf: 29 passed; not applicable: frozen, rebuilt, levels,
   faults, record

.. list-table::
   :header-rows: 1

   * - check
     - r06
     - r07
   * - slack, setup and hold
     - +0.299 ns, +0.069 ns
     - +0.315 ns, +0.071 ns
   * - drc
     - 2,240 TV1.a
     - pass (3 of 3 items)
   * - electrical
     - 2 slew, 5 capacitance misses at SRAM pins
     - pass (19 of 19 items)
   * - clocks
     - 190 ps on 6 register clock pins (typical)
     - pass, 112.2 ps worst
   * - routing, lvs
     - clean
     - pass
   * - own clock check, slow
     - insertion 2.642 ns, skew 0.570 and 0.429 ns
     - insertion 2.627 ns, skew 0.540 and 0.416 ns
   * - own gating, four-state, idle power
     - 91.4%, pass, not run
     - 91.4%, pass, 6.4% of full load

The own checks ran on the same final database: ``make check-clock``,
``check-gating``, ``check-fourstate``, ``check-power`` and
``check-floorplan`` with ``CHECK_DATABASE=build/snapshot/final.odb``, the
shift simulation of every chain (``make scan-shift scan-shift-bad
SCAN_ODB=build/snapshot/final.odb``), and every check's bad input
(``make signoff-own-bad``). All pass.

On the way, two intermediate databases had their own sign-off runs. After
the first electrical pass alone, sign-off failed only on stale pending rows
and on one register clock pin at 179.7 ps, and the own check read a core_clk
skew of 0.613 ns; the timing round's one delay cell brought it to
0.571 ns. With the timing round, sign-off was OPEN on one pin at 174.6 ps,
which the twin of the first pass had left between two far registers. The
second pass twinned that leaf again, and the run above followed with
``signoff/pending`` empty.

Not done: ``make signoff`` from a clean checkout in one piece. These stages
ran one by one from the committed scripts on the r06 database.
