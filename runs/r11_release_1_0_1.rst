Run r11: release 1.0.1, hand-off views
======================================

Release 1.0.1 changes only the hand-off views and their checks. The layout,
the RTL and the targets are those of release 1.0. The run is one
``make signoff`` on a new clone of commit 6d554a7 with an empty build
folder, pinned at 8 threads, followed by
``signoff run signoff/ibf.toml --release``.

Result
------

The final database, DEF and netlist are byte-identical to those of r10.
The GDS differs in 2,568 bytes, which are the date records of its cells.
``strmcmp`` finds no difference in its geometry. Every stage figure equals
r10's, so the sign-off figures of release 1.0 stand unchanged.

.. list-table::
   :header-rows: 1

   * - step
     - result
   * - ``make signoff``
     - ``signoff: PASS``, SIGNOFF PASS
   * - ``rebuilt``
     - 9 of 9 committed views equal the rebuilt ones
   * - ``check-views``, ``check-views-bad``
     - 4 SDC files read back at their own corners, LEF checked, each bad
       input rejected
   * - ``lef-trial``
     - PASS
   * - ``views-liberty``, ``views-liberty-bad``
     - PASS, and the unfolded model rejected
   * - ``signoff run --release``
     - SIGNOFF PASS, nothing pending

LEF
---

Release 1.0 obstructed Metal1 to TopMetal1 with one rectangle of the whole
outline, so every pin lay inside an obstruction of its own layer.
``flow/views_lef_obs.py`` now writes each layer's obstruction as the outline
less a keep-out around each pin shape. A signal pin keeps a corridor of
0.21 um on each side that runs from the die edge to 0.21 um past the pin. A
TopMetal1 stripe keeps 1.64 um clear. Metal2 then has 116 rectangles,
Metal3 75 and TopMetal1 72. ``flow/checks/views_lef.py`` fails on an
obstruction over a pin shape or its corridor and on a keep-out wider than
the layer's largest spacing. On the release 1.0 LEF it fails on 112 Metal2,
72 Metal3 and 54 TopMetal1 pin shapes.

``make lef-trial`` places the block from its LEF and Liberty in a top
196.8 um and 199.9 um larger on each side, on the top's tracks. It routes a
net from a top pin to each of the 184 signal pins and feeds the supply
stripes from a TopMetal2 grid of 4 um lines at a 40 um pitch. TM2.bR does
not apply, since no line is wider than 5 um. The same trial on both LEFs:

.. list-table::
   :header-rows: 1

   * - trial
     - release 1.0 LEF
     - release 1.0.1 LEF
   * - global route overflow
     - 0
     - 0
   * - detailed route violations
     - 0
     - 0
   * - block signal pins wired to their top pins
     - 184 of 184
     - 184 of 184
   * - supply pin shapes with a TopVia2
     - 54 of 54, 1,542 vias
     - 54 of 54, 1,542 vias
   * - pin access points (valid, none)
     - 737, 0
     - 737, 0
   * - top nets whose wires touch an obstruction of their layer
     - 184
     - 0

OpenROAD's router routes the release 1.0 LEF clean as well. It does not
read an obstruction that a pin lies in as a short, and it gave no warning
about the 184 wires that end flush against the whole-outline obstruction.
A router that takes an obstruction as another net's metal reads each of
them as a short, and the trial now fails on them. That difference is why
the new LEF is kept. The release 1.0 column comes from the same trial on the
LEF that ``views_lef_obs.py --whole`` writes, which equals the release 1.0
LEF byte for byte. ``make lef-trial-bad``, added after the release commit,
runs that trial and passes only if it fails on the 184 touching wires.

Liberty
-------

``write_timing_model`` gave byte-identical models with derates of
0.95/1.05, 1.0/1.0 and 0.8/1.2, so it ignores the on-chip-variation derate.
It also folds the clock latency into every check at zero slew on the clock
port, where the hand-off driver gives 0.31 ns, and it subtracts the clock
latency from the reset inputs' checks although their paths are bounded by
``set_max_delay -ignore_clock_latency``. A top derates the model's
clock-to-output arcs but not its checks. One clock-to-output table cannot
serve both setup and hold, because the layout's own spread between late and
early paths is 36 to 82 ps wider than the top's 5% derate at the slow corner.

``flow/views.tcl`` therefore writes the model, times every port path of the
layout and of the model in a top with the hand-off drivers and budgets, and
``flow/views_liberty_fold.py`` shifts each setup, hold and clock-to-output
table by the slack that the model gained, plus 1 ps. The clock-to-output
shift is divided by the derate that the top applies. The max file takes the
setup shifts and the min file the hold shifts. With ``LIBERTY_FOLD=off`` the
step writes the release 1.0 model, byte for byte.

``make views-liberty`` compares the 345 constrained functional-mode port
paths of each corner. Model slack minus layout slack, in ns, worst port in
parentheses:

.. list-table::
   :header-rows: 1

   * - corner
     - check
     - ports
     - release 1.0 model, optimism
     - release 1.0.1 max and min files
   * - slow
     - input setup
     - 90
     - 0.251 (``apb_paddr[3]``)
     - 0.001 pessimistic
   * - slow
     - input hold
     - 90
     - 0.234 (``scan_in[1]``)
     - 0.001 pessimistic
   * - slow
     - input recovery
     - 3
     - 2.010 (``core_rst_n``)
     - 0.001 pessimistic
   * - slow
     - output setup
     - 81
     - 0.057 (``tx_data[4]``)
     - 0.001 pessimistic
   * - slow
     - output hold
     - 81
     - 0.083 (``scan_out[3]``)
     - 0.001 pessimistic
   * - fast
     - input setup
     - 90
     - 0.098 (``apb_paddr[3]``)
     - 0.001 pessimistic
   * - fast
     - input hold
     - 90
     - 0.100 (``scan_in[1]``)
     - 0.001 pessimistic
   * - fast
     - input recovery
     - 3
     - 0.860 (``core_rst_n``)
     - 0.001 pessimistic
   * - fast
     - output setup
     - 81
     - none, 0.013 pessimistic
     - 0.001 pessimistic
   * - fast
     - output hold
     - 81
     - 0.053 (``scan_out[3]``)
     - 0.001 pessimistic

The release 1.0 model failed on 269 port paths at the slow corner and 264
at the fast one (``views-liberty-bad``). Its input hold of ``rx_data[0]``
at the slow corner read 0.141 ns optimistic, the figure of finding F-3.
Read with the max file alone, the output hold is up to 74.5 ps optimistic at
the slow corner and 45.5 ps at the fast one (``scan_out[3]``, both), so a
top must read both files. F-3 is closed with this run.

The comparison times the same two netlists that the fold was calibrated
on, so a pass shows that the written files carry the fold, not that the
model holds for other drivers or loads. The three reset assertion paths
end inside the block without a clock and have no arc. Shift-mode port paths
are not in the model, which is written in functional mode.

SDC
---

``flow/views_sdc_write.tcl`` writes ``ibf_func_slow.sdc``,
``ibf_func_fast.sdc``, ``ibf_shift_slow.sdc`` and ``ibf_shift_fast.sdc``.
Their port delays equal the branches of the release 1.0 files line for
line. ``flow/views_sdc_check.tcl`` rejects any statement that is not an SDC
command with literal values. Each file read back at its own corner with
0 warnings, a clean ``check_setup``, no unconstrained path and 358 of 358
port delays equal to the layout's budgets. The release 1.0 files fail the
plain-SDC check on their ``if`` and ``error`` lines, and a file with one
``set ibf_corner slow`` line fails it in ``check-views-bad``.

Density
-------

The kit's ``density.drc`` on the GDS of r10, whose geometry is that of this
release, gave global densities below the kit's minimum on every layer but
GatPoly (Activ 33.1%, Metal1 26.2%, Metal2 to Metal5 13.3 to 18.2%,
TopMetal1 5.7%, TopMetal2 0%). Twelve 800 x 800 um windows fail MFil.h on
each of Metal2 to Metal5. ``doc/integration.rst`` states that the block is
delivered without fill and what the top must do.

Sign-off timing
---------------

The worst setup path is the one of r10, since the layout is the same: a
lane's multiply-add from ``operand_q[10]`` into ``addend_high[27]`` at
+0.369 ns (func, slow). Two ``sg13g2_buf_1`` fan-out buffers on
``operand_q`` take 1.18 ns at 0.6 ns slew, and the launch clock arrives
0.34 ns after the capture clock. Upsizing or duplicating those buffers, or
hanging the capture register on the launch register's gate branch, would be
tried next.

.. include:: r11_timing.rst

Not run or not checked
----------------------

The trial top is uncongested and was routed by OpenROAD only. The Liberty
shift is calibrated with an ``sg13g2_buf_4`` on every input and 10 fF on
every output. The timing excerpt generator was seen failing once, on a
report whose slack lines were edited.
