r06: second pass, clustered clock subtrees
==========================================

The RTL, synthesis and flow changes since r04 went through the whole flow
once more from synthesis, and the routed database had one whole sign-off run
in both modes (``signoff run signoff/ibf.toml -D layout=build/snapshot``).

Changes
-------

* The four lane groups' pipeline control and the regional gates' enable
  registers carry ``keep`` in synthesis (68 registers). Synthesis had merged
  them, so that one register set drove all twelve lanes and the
  crossing-buffer gate had no enable register of its own. 4,270 flops and
  147 clock gates (was 4,050 and 138).
* ``kick_drop`` also counts a commit that meets the link stopping
  (``make formal-kick``, which fails without the fix).
* The Metal5 straps are centred on rails of their own net, which removed the
  VDD to VSS short of r04.
* The route and ECO stages keep the technology LEF's via and layer values in
  the written databases (the kit flow's values had reached extraction).
* Every scan chain ends on a flop with a reset.
* Fine gates whose registers span more than 250 um are cloned per patch
  (140 clones), and the core_clk subtrees are built by clustering with the
  fewest levels the fanout limit allows (``doc/clock_trunk.rst``).

Results
-------

On placement parasitics at the clock-tree stage the latest core_clk pin came
from 3.22 ns to 2.68 ns at the slow corner. After detailed routing the
pclk to core_clk coefficient-window paths missed their 7.14 ns maximum delay
by up to 2.53 ns (33 endpoints), because an ``sg13g2_a22oi_1`` drove 0.31 pF
of extracted wire that the global-route estimate had put far lower. The
first ECO round buffered 193 such nets at their drivers, and the second
closed setup at +0.039 ns.

.. code-block:: text

   SIGNOFF FAIL ibf (not signed off): 24 passed; failed: routing, drc, lvs,
   record; open: clocks, electrical

.. list-table::
   :header-rows: 1

   * - check
     - r04
     - r06
   * - slack, setup and hold
     - -0.331 ns, +0.062 ns
     - +0.299 ns, +0.069 ns
   * - routing, lvs
     - one VDD to VSS short
     - clean (failed only on their stale pending rows)
   * - drc
     - pass
     - 2,240 TV1.a (TopVia1 width) where a rail's via stack and a strap
       via of the same net overlap
   * - electrical
     - 50 slew, 20 capacitance, 7 fanout
     - 2 SRAM input slews (0.687 ns against 0.595), 5 SRAM output loads
       (91.5 fF against 64)
   * - clocks
     - clock-pin slew 261 ps (typical)
     - 190 ps on 6 register clock pins (150 ps)
   * - own clock check
     - insertion 3.381 ns
     - insertion 2.642 ns, core_clk skew 0.570 ns, rf_clk 0.429 ns
   * - four-state, gating
     - scan_out unknown; 90.9%
     - pass; 91.4%

The strap offset that cured the short moved the straps onto rails of the
same net, which made the overlapping TopVia1 arrays. The electrical ECO
stage (``flow/eco_fix.tcl``, r07) drops the rail via under each strap via,
buffers the SRAM pins and gives the slow clock leaves a twin.

A variant with the regional gates a quarter of the way from the centroid to
the arm, the fine-gate clones made before the scan-enable buffering, and a
``repair_design`` in the ECO was routed beside this run. Its latest
core_clk pin came out at 2.72 ns after routing, against 2.70 here, so it
was not taken. Its scan-enable order is still the better one: after
cloning, 23 scan-enable nets of this run carry 9 to 27 loads. Sign-off does
not count them, since scan_en is constant in both modes.
