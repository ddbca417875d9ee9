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
the SDC of both modes are also committed in ``views/``, and sign-off checks
that the committed files equal the rebuilt ones.

.. list-table::
   :header-rows: 1

   * - view
     - file
     - committed
   * - abstract
     - ``ibf.lef``
     - yes
   * - timing, slow corner (1.08 V, 125 C)
     - ``ibf_slow.lib``
     - yes
   * - timing, fast corner (1.32 V, -40 C)
     - ``ibf_fast.lib``
     - yes
   * - constraints, functional and shift modes
     - ``ibf_func.sdc``, ``ibf_shift.sdc``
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

The SDC files source nothing else and name only ports and clocks. The
block's budgets count from the mean clock arrival at its port registers,
which moves with the corner, so each file holds the port delays of both
corners as plain numbers against the ideal edge at the clock pin. Set the
Tcl variable ``ibf_corner`` to ``slow`` or ``fast`` before you read a file,
and time each corner in a session of its own. ``make check-views`` reads
both files back on ``ibf.v`` with the kit's Liberty at both corners and
compares every budget with the source constraints.

The Liberty files are written without a driving cell on the ports, so the
top adds its own drivers once. ``make views-liberty`` times one input and
one output path through each Liberty file and through the layout with the
same drivers and budgets. The figures of the last run are under Port
budgets below.

The LEF obstructs Metal1 to Metal5 and TopMetal1 over the whole outline.
Pins are reached only at their own shapes on the die edge, and the supply
only from above TopMetal1.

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
stripe is a pin. The static drop of 0.13% measured at sign-off (run r10) assumes that
every TopMetal1 pin is fed. Connect each stripe from a TopMetal2 grid above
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
     - 2.08 to 2.61 ns
     - 0.88 to 1.24 ns
   * - ``rf_clk``
     - 23.8 ns
     - 40 ns
     - 1.14 to 1.55 ns
     - 0.47 to 0.65 ns
   * - ``pclk``
     - 20 ns
     - 40 ns
     - 1.03 to 1.25 ns
     - 0.44 to 0.55 ns

The three clocks are asynchronous to each other, and the block synchronizes
every crossing itself. Insertion is the late arrival at the flop and SRAM
clock pins with the 5% late derate. The Liberty files carry the block's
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

The Liberty files agree with the layout's own timing on one input and one
output path of each corner to within 0.06 ns, except the input hold at the
slow corner, where the model reads 0.14 ns more slack than the layout
(``make views-liberty``, run r10). The model carries no on-chip-variation
derate. Keep 0.15 ns of extra hold margin on the block's inputs at the slow
corner, or time the hold of the input paths with the netlist and SPEF.

.. list-table::
   :header-rows: 1

   * - corner
     - path
     - check
     - slack in the layout (ns)
     - slack through the Liberty (ns)
   * - slow
     - ``rx_data[0]`` in
     - setup, hold
     - 12.866, 1.228
     - 12.846, 1.369
   * - slow
     - ``tx_data[0]`` out
     - setup, hold
     - 11.885, 0.408
     - 11.941, 0.384
   * - fast
     - ``rx_data[0]`` in
     - setup, hold
     - 13.309, 1.037
     - 13.328, 1.070
   * - fast
     - ``tx_data[0]`` out
     - setup, hold
     - 12.191, 0.139
     - 12.183, 0.167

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
after the last reset is released. Software then sets ``CORE_RUN`` and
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

The block uses Metal1 to Metal5 for signals and TopMetal1 for its supply,
and its LEF obstructs those layers over the whole outline. TopMetal2 is
free over the block for the top's power grid. Keep other top-level wiring
off TopMetal1 and below inside the outline, and leave the pin tracks at the
edges clear for 2 um.
