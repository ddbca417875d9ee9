Integrating the processor
=========================

The processor is one flat hard block, ``ibf``, of 1948.32 x 1228.50 um on
IHP SG13G2. It contains seven kit SRAMs, routes its signals on Metal1 to
Metal5, and carries its supply on TopMetal1. This page lists what the chip
must give the block and what the block gives the chip. Port functions and
the register map are in ``doc/interface.rst``.

Hand-off views
--------------

``make views`` writes every view into ``build/flow/views`` from the final
database, one timing session for each corner. The LEF, the Liberty files and
the SDC files are also committed in ``views/``, and sign-off checks that the
committed files equal the rebuilt ones.

Those are the views of release 1.3 at 140 MHz. Release 1.3 has the
outline, the supply stripes and the pin tracks of releases 1.0.1 and 1.1,
but 57 of the 184 signal pins (20 ``rx_*`` pins on the west edge and 37
``tx_*`` pins on the east edge) sit on other tracks of the same span, so a
top planned on release 1.1 must reconnect those pins. The LEF of release
1.1 stays in ``views/eco1/``, and the views of releases 1.0.1 and 1.1 are
rebuilt at commit 89a3e91. A top is timed with the files of the release
that it instantiates.

.. list-table::
   :header-rows: 1

   * - view
     - file
     - committed
   * - abstract
     - ``ibf.lef``
     - yes
   * - timing, slow corner (1.08 V, 125 C), max and min analysis
     - ``ibf_slow.lib``, ``ibf_slow_min.lib``
     - yes
   * - timing, fast corner (1.32 V, -40 C), max and min analysis
     - ``ibf_fast.lib``, ``ibf_fast_min.lib``
     - yes
   * - constraints, functional mode, per corner
     - ``ibf_func_slow.sdc``, ``ibf_func_fast.sdc``
     - yes
   * - constraints, shift mode, per corner
     - ``ibf_shift_slow.sdc``, ``ibf_shift_fast.sdc``
     - yes
   * - netlist
     - ``ibf.v``
     - no, built by ``make views``
   * - layout
     - ``ibf.gds``
     - no
   * - parasitics
     - ``ibf_slow.spef``, ``ibf_fast.spef``
     - no

Each SDC file is plain SDC for one mode at one corner, with no variable,
condition or procedure, and names only ports and clocks. The block's budgets
count from the mean clock arrival at its port registers, which moves with the
corner, so each file holds that corner's port delays as plain numbers against
the ideal edge at the clock pin. Read the file of the corner that you time.
``make check-views`` reads each file back on ``ibf.v`` with the kit's Liberty
of its own corner, rejects any statement that is not a literal SDC command,
and compares every budget with the source constraints.

Each corner has two Liberty files. Read ``ibf_CORNER.lib`` for max analysis
and ``ibf_CORNER_min.lib`` for min analysis (``read_liberty -max`` and
``read_liberty -min`` in OpenSTA), because one clock-to-output table cannot
be both as late and as early as the layout. ``write_timing_model`` sets the
on-chip-variation derate aside and folds the clock latency, taken at zero
slew on the clock port, into every check, so its model alone is optimistic.
The views step therefore times every port path of the layout and of that
model with the hand-off drivers and budgets, and shifts each setup, hold and
clock-to-output table by the slack that the model gained, plus 1 ps. The
files carry no driving cell on the ports, so the top adds its own drivers
once. Because the shift is calibrated with an ``sg13g2_buf_4`` on every
input and 10 fF on every output, it is exact only near that drive and load.

The LEF obstructs Metal1 to Metal5 and TopMetal1 over the outline except
around the pins. Each signal pin has a corridor free of obstruction that
runs from the die edge along the pin's track, as wide as the pin plus
0.21 um on each side and 0.21 um deeper than the pin. A pin can be reached
only straight along its track from outside the outline. Each TopMetal1
supply stripe is a pin and is kept 1.64 um clear, so the top's TopMetal2
grid can drop vias anywhere along it. ``make lef-trial`` places the block
from its LEF and Liberty in a trial top 200 um larger on each side, routes a
net from a top pin to every signal pin and feeds every stripe from a
TopMetal2 grid of 4 um lines. It fails on any overflow, routing violation,
unconnected pin, unfed stripe, or top wire that touches an obstruction of
its own layer.

Pins
----

Signal pins sit on the die edge on the routing tracks. Pins on the north and
south edges are on Metal2, pins on the west and east edges on Metal3.

.. list-table::
   :header-rows: 1

   * - edge
     - layer
     - pins
     - position (um)
   * - north
     - Metal2
     - ``core_clk``, ``core_rst_n``
     - x = 30.0 and 49.4
   * - west
     - Metal3
     - ``rf_clk``, ``rf_rst_n``, ``rx_*``
     - y = 169.7 to 236.9
   * - east
     - Metal3
     - ``tx_*``
     - y = 169.7 to 249.5
   * - south
     - Metal2
     - ``scan_*``, then ``pclk``, ``presetn`` and ``apb_*``
     - x = 793.4 to 1076.6

Place the rf front end to the west and the kick receiver to the east of the
block, so that the 9.5 ns and 10.7 ns port budgets hold with short wires.

Supply
------

``VDD`` and ``VSS`` are TopMetal1 stripes, 2.2 um wide, that run north to
south over the whole core at a pitch of 75.6 um per net (28 ``VDD`` and 26
``VSS`` pin shapes, one of ``VDD`` shortened around the clock pin). Each
stripe is a pin. The static drop of 0.11% measured at sign-off (run r20)
assumes that every TopMetal1 pin is fed. Connect each stripe from a TopMetal2 grid above
it, with at least one via array on every stripe. A top grid that feeds only
some stripes raises the drop inside the block, and that figure was not
measured.

Clocks
------

.. list-table::
   :header-rows: 1

   * - clock
     - period in func
     - period in shift
     - insertion, slow corner
     - insertion, fast corner
   * - ``core_clk``
     - 7.14 ns
     - 40 ns
     - 2.09 to 2.68 ns
     - 0.90 to 1.17 ns
   * - ``rf_clk``
     - 23.8 ns
     - 40 ns
     - 1.15 to 1.58 ns
     - 0.47 to 0.66 ns
   * - ``pclk``
     - 20 ns
     - 40 ns
     - 1.09 to 1.25 ns
     - 0.46 to 0.53 ns

The three clocks are asynchronous to each other, and the block synchronizes
every crossing itself. Insertion is the late arrival at the flop and SRAM
clock pins with the 5% late derate, on the 140 MHz layout of release 1.3
(run r20), and leaves out the four regional gate enable registers, which
are clocked from the trunk at 0.46 to 0.88 ns (slow). The Liberty files carry the block's
clock-to-output and setup figures with this latency included, so balance the
top's clock to the block's pins, not to its registers.

Port budgets
------------

Budgets count from the clock edge at the block's pin, with the mean
insertion to the port registers of that interface already spent inside the
block.

.. list-table::
   :header-rows: 1

   * - ports
     - clock
     - the top must give or leave
   * - ``rx_*``
     - ``rf_clk``
     - data valid at most 9.5 ns after the edge and held at least 1.0 ns
       after it
   * - ``tx_*``
     - ``rf_clk``
     - 10.7 ns from the block's output to the receiver's capture edge
   * - ``apb_*`` inputs
     - ``pclk``
     - valid at most 11 ns after the edge
   * - ``apb_*`` outputs
     - ``pclk``
     - 11 ns from the block's output to the next edge

The block was signed off with an ``sg13g2_buf_4`` driving every input and
10 fF on every output.

``make views-liberty`` compares all 345 constrained functional-mode port
paths at both corners, setup and hold, through the Liberty files and through
the layout's own timing, and fails where the model is more than 5 ps
optimistic. In run r11 no path was optimistic and the model was at most
1.1 ps pessimistic. The model as ``write_timing_model`` writes it, without
the shift, was up to 0.25 ns optimistic in input setup, 0.23 ns in input
hold and 2.0 ns in the recovery of the reset inputs at the slow corner
(``make views-liberty-bad``). If you read the max file alone, output hold
is up to 74 ps optimistic (``scan_out[3]``, slow corner). The reset
assertion paths of ``core_rst_n``, ``presetn`` and ``rf_rst_n`` end inside
the block without a clock and have no arc, so the top does not time them.
Shift-mode port paths are not in the Liberty files, which are written in
functional mode.

Resets
------

Each domain has an active-low reset, asserted asynchronously and released
through a two-flop synchronizer inside the block. The three resets may come
in any order and need not overlap. All three clocks must run while any
reset is low.

.. list-table::
   :header-rows: 1

   * - reset
     - minimum low time
   * - ``core_rst_n``
     - 4 ``core_clk`` cycles (28.6 ns)
   * - ``rf_rst_n``
     - 4 ``rf_clk`` cycles at 35 MHz (114.3 ns)
   * - ``presetn``
     - 4 ``pclk`` cycles (80 ns)

Each pair of domains is running again within 20 cycles of its slower clock
after the later of the pair's two resets is released. Software then sets ``CORE_RUN`` and
``RF_RUN``, as ``doc/interface.rst`` describes.

Test
----

In functional use tie ``scan_en`` and ``scan_mode`` low. For shift, set both
high: every clock gate opens through its test enable and the reset
synchronizers pass the reset ports straight to the flops. Shift runs at
25 MHz (40 ns) on all three clocks. The chain ports take a quarter of the
shift period for their budgets.

.. list-table::
   :header-rows: 1

   * - chain
     - clock
     - flops
   * - 0 to 5
     - ``core_clk``
     - 550 or 551 each
   * - 6
     - ``rf_clk``
     - 654
   * - 7
     - ``pclk``
     - 313

Chain ``n`` runs from ``scan_in[n]`` to ``scan_out[n]``. Every chain ends on
a flop with a reset, and none ends on a synchronizer's first stage. Hold
the resets high while shifting.

Keep-outs and routing over the block
------------------------------------

The block uses Metal1 to Metal5 for signals and TopMetal1 for its supply.
TopMetal2 is free over the block for the top's power grid. Keep other
top-level wiring off TopMetal1 and below inside the outline, and reach each
signal pin only along its corridor.

Metal fill and density
----------------------

The block is delivered without metal fill, and sign-off does not check the
kit's density rules on it. Measured with the kit's ``density.drc`` on the
block's GDS alone (run r10), every global density is below the kit's
minimum, and the Metal2 to Metal5 windows of 800 x 800 um fail the
coverage rule.

.. list-table::
   :header-rows: 1

   * - layer
     - block density
     - kit rule
   * - Activ
     - 33.1%
     - 35 to 55% (AFil.g, AFil.g1)
   * - GatPoly
     - 21.7%
     - at least 15% (GFil.g)
   * - Metal1
     - 26.2%
     - 35 to 60% (M1.j, M1.k)
   * - Metal2 to Metal5
     - 13.3 to 18.2%
     - 35 to 60% (Mn.j, Mn.k), 25 to 75% in any 800 x 800 um window (MnFil.h, MnFil.k)
   * - TopMetal1
     - 5.7%
     - 25 to 70% (TM1.c, TM1.d)
   * - TopMetal2
     - 0%
     - 25 to 70% (TM2.c, TM2.d)

Run the kit's fill over the whole chip, the block's outline included, before
the chip's density check. Fill inside the outline must keep the spacing of
each layer to the block's shapes, so read the block's GDS, not its LEF,
when you fill. Fill shapes in the block's outline on Metal1 to Metal5 add
coupling to its signal nets that its sign-off did not include. Keep fill
there floating and at the kit's default spacing, and time the block's
ports again with the filled parasitics if your margin is small.

150 MHz grade
-------------

The 150 MHz grade of release 1.3 has the function of the 140 MHz design
and the outline and pins of release 1.1, and it is laid out with
``core_clk`` at 6.66 ns. ``rf_clk``, ``pclk``, the port budgets and the
25 MHz shift mode are unchanged. Take the views of the release that your top
instantiates.

.. list-table::
   :header-rows: 1

   * - folder
     - release
     - ``core_clk``
     - views
   * - ``views/``
     - 1.3
     - 140 MHz (7.14 ns)
     - as listed in Hand-off views
   * - ``views/eco1/``
     - 1.1
     - 140 MHz (7.14 ns)
     - the views of the ECO 1 layout, built at commit 89a3e91
   * - ``views/g150/``
     - 1.3, 150 MHz grade
     - 150 MHz (6.66 ns)
     - LEF with the footprint of release 1.1, Liberty and SDC of the grade

The grade's views are built by ``make g150-views`` from its layout with the
same scripts. Its LEF has the outline and pins of release 1.1, so a top
planned on release 1.1 keeps its floorplan. Its Liberty files carry the
clock latency of that layout, and its functional SDC files constrain
``core_clk`` at 6.66 ns. The insertion ranges under Clocks and the static
drop under Supply belong to the 140 MHz layout. For the grade's layout of
run r20 the latest register clock pin is reached 2.587 ns after
``core_clk`` at the slow corner and 1.185 ns at the fast one, with
0.464 ns and 0.274 ns of ``core_clk`` skew, and the
static drop is 0.116%. Sign-off holds the static drop of each rail to 2%.

.. list-table::
   :header-rows: 1

   * - figure
     - 140 MHz
     - 150 MHz
     - derivation
   * - ``core_clk`` period in func
     - 7.14 ns
     - 6.66 ns
     - 1000 / 150 = 6.667, rounded down
   * - ``core_rst_n`` minimum low time
     - 4 ``core_clk`` cycles (28.6 ns)
     - 28.6 ns (4.3 ``core_clk`` cycles)
     - 28.6 / 6.66 = 4.29, the length that the testbench applies
   * - core and pclk domains running again after the later of their resets
     - 20 cycles of the slower clock
     - 20 ``pclk`` cycles (400 ns)
     - ``pclk`` is still the slower clock, 20 x 20 ns

Hold ``core_rst_n`` low for at least 28.6 ns. That is the reset length that
the testbench applies, and four cycles at 6.66 ns (26.64 ns) would be
shorter than any reset that it drives. The settling bound of the core and
pclk domains comes from the link proof, which for this grade allows 2 to 4
``core_clk`` edges in a ``pclk`` period instead of 2 to 3. The proof result
at these bounds is reported in the release 1.2 run record.
