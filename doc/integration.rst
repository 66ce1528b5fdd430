Integration notes
=================

Lysithea-RWW is handed to chip integration as one hard macro, ``lysithea_rww``,
with the four placements of the partition ``rww_quad`` already inside it. This
page says what you need to place it, clock it, power it and constrain the
paths around it.

Views
-----

The hand-off views of both levels are listed below. ``make handoff`` writes
them into ``build/handoff`` from the final layouts and from the sign-off run
of each level, which it needs first (``make signoff``). They are never
committed. Today the target stops at its first timing model, because the
sign-off parasitics name some hierarchical nets with plain slashes where the
database escapes them, and it does not write a view with nets left out.

.. list-table::
   :header-rows: 1

   * - view
     - file
     - use
   * - layout
     - ``lysithea_rww.gds``
     - stream-in at chip assembly
   * - abstract
     - ``lysithea_rww.lef``
     - placement and routing at the chip level
   * - netlist
     - ``lysithea_rww.v`` and ``rww_quad.v``
     - chip-level simulation and equivalence
   * - parasitics
     - ``lysithea_rww.*.spef`` and ``rww_quad.*.spef``
     - flat timing
   * - constraints
     - ``lysithea_rww.func_full.sdc``, ``func_slow``, ``scan_shift``
     - one per mode
   * - timing model
     - ``lysithea_rww.<mode>.<corner>.lib``
     - one per mode and corner, each written in a session with one corner

Each timing model is written from an SDC without a driving cell on the clock
ports, because the driver would otherwise be counted into every arc.

Placement
---------

The block is a rectangle with its north-east corner cut out for the chip's
process and temperature monitor (300 x 300 um, with a 20 um halo). The block
draws nothing in that corner on any layer up to TopMetal1. Pins lie on the
south edge (detector), the west edge (formatter, rewrite request, clocks and
channel reset) and the north edge west of the corner (AHB-Lite, ``hresetn``
and scan). The pin order is given by ``floorplan/lysithea_rww.py`` and written
into the abstract.

Clocks
------

``clk_full`` and ``clk_slow`` come from the two outputs of the channel
synthesizer and are asynchronous to each other and to ``hclk``. Both rate
clocks must run while ``chan_rst_n`` is low, because the rate mux runs
``clk_full`` through a reset. ``scan_clk`` reaches the channel and AHB
domains through test muxes when ``scan_mode`` is high. The rate select is a
channel register and is written only between wraps.

Port timing of the rate interfaces is referenced to the selected source clock
at its pin, so the block's insertion delay is inside its budgets. Drive the
rate inputs from registers on the same synthesizer output, with the input
delay of the interface table in :doc:`specification`.

Resets
------

``chan_rst_n`` and ``hresetn`` are asynchronous and active low, and each
domain has its own synchronizer. Their minimum lengths and what each clears
are given in :doc:`specification`. Either may be asserted alone.

Power
-----

The block has one supply pair, VDD and VSS, on full-height TopMetal1 straps.
The chip's TopMetal2 straps cross them, and every crossing must carry a via
stack to TopMetal2. The block draws nothing on TopMetal2. Its share of the
static drop is 3%, split as 1.5% in the partitions and 1.5% in the top.

The block's IR figures take the chip's TopMetal2 straps as horizontal, one
pair every 100 um from y = 50 um in the block's frame, and feed each level
only where those straps cross its TopMetal1 straps (in the top, only in the
top strip). A coarser chip grid raises the drop. The feed points are written
by ``floorplan/power_sources.py`` from the floorplan outlines into
``signoff/*.sources.toml``.

Scan
----

Twenty chains run from ``scan_in`` to ``scan_out``. Chains 0 to 15 lie in the
partitions (chain 4\ *q*\ +\ *c* is chain *c* of ``u_quad``\ *q*), chains 16
and 17 in the top's ``clk_chan`` domain and chains 18 and 19 in its ``hclk``
domain. Shift runs at 25 MHz with ``scan_mode`` and ``scan_en`` high.
