Integration notes
=================

Lysithea-RWW is handed to chip integration as one hard macro, ``lysithea_rww``,
3625.92 x 2590.56 um with its north-east corner cut out for the chip's process
and temperature monitor. The four placements of the partition ``rww_quad``
stand in a row along the south edge, and the top's logic and its two SRAMs
fill a strip along the north edge.

Views
-----

``make handoff`` (``flow/handoff.mk``) writes the hand-off views into
``build/handoff``. It reads the final databases of both levels and the
results of their sign-off runs, so ``make signoff`` must have run first. The
views are never committed. The commit and the sign-off runs that a released
set of views comes from are given in :doc:`release`, together with the items
that were still open when they were written.

.. list-table::
   :header-rows: 1

   * - view
     - content
     - use
   * - layout
     - GDS of the top with the routed partitions merged into it, both
       filled for density
     - stream-in at chip assembly
   * - abstract
     - LEF of the block, with its signal pins, every TopMetal1 supply strap
       that a feed point of the IR analysis lies on as a VDD or VSS pin, an
       obstruction over the rest of every layer up to TopMetal1, and the
       outline less the monitor corner as an ``OVERLAP`` shape
     - placement, routing and the power grid at the chip level
   * - netlist
     - final netlists of the top and of the partition, which the top
       instantiates four times
     - chip-level simulation and equivalence
   * - parasitics
     - SPEF of each level at the slow, typical and fast corners, with the
       metal filler taken as grounded
     - flat timing (annotate the partition's SPEF to each of ``u_quad0`` to
       ``u_quad3``)
   * - constraints
     - ``lysithea_rww.MODE.CORNER.chip.sdc``: a self-contained SDC for each
       mode (``func_full``, ``func_slow``, ``scan_shift``) at each corner,
       for the netlists read flat
     - chip-level timing of the block with its netlists and SPEF
   * - timing models
     - Liberty for each mode at each of the three corners, nine in all, each
       with the port budgets it was written from
       (``lysithea_rww.MODE.CORNER.model.sdc``)
     - chip-level timing without the block's netlist
   * - pin order
     - text file with the pin positions of the tables below
     - chip floorplan

The corners are slow (1.08 V, 125 C), typical (1.20 V, 25 C) and fast
(1.32 V, -40 C). Each timing model is written in a session that holds one
corner, from an SDC without a driving cell on the clock ports, because the
driver would otherwise be counted into every arc. The top's models are
written with both levels timed flat, the partitions from their netlists and
SPEF, so every placement of the partition is timed with its own slews. The
block's reference timing is the flat timing of the final netlists and
parasitics (``make flat-timing``).

Placement
---------

The block's frame has its origin at the south-west corner. The keep-out for
the monitor is the square from (3305.92, 2270.56) to (3625.92, 2590.56) um,
which is 300 x 300 um plus the 20 um halo. The block draws nothing in it on
any layer up to TopMetal1, and it draws nothing on TopMetal2 anywhere, so the
chip owns TopMetal2 over the whole block.

The abstract's size is the full rectangle, and its ``OVERLAP`` obstruction
gives the outline less the corner, so a tool that reads that layer lets the
monitor sit in the corner. The abstract obstructs Metal1 to TopMetal1 over
the rest of the block and leaves the corner free on every layer. OpenROAD
26Q2, the version on which the block was built, does not read ``OVERLAP``
when it cuts rows: in a trial chip floorplan its ``cut_rows`` left no site
in the corner with either abstract, so in an OpenROAD chip flow you still
free the corner yourself.

Nothing of the block is drawn outside its outline on any layer, which
``scripts/check_abstract.py`` checks on the top's GDS against the abstract's
size. Inside the block, the partitions' wells reach 0.24 um past their own
west and east edges into the channels.

Each input pin of the block has an ``sg13g2_antennanp`` diode beside it, and
so does each gate that an input pin drives (``flow/scripts/pin_diodes.tcl``,
``flow/scripts/gate_diodes.tcl``), so that a chip route into a pin on any
layer meets a diode from the first metal on. Inside the block the same holds
at each partition's pins and beside each SRAM input that logic drives. On
the filled GDS of run 40, with the partitions merged, sign-off's antenna
check and a stricter copy of the kit's antenna deck, which counts a diode or
driver only from the metal that joins it (``make antenna-strict``), read no
marker.

Signal pins lie on three edges:

* south, the detector inputs, each track's three pins under its own
  partition;
* west, along the top strip, the formatter inputs, the rewrite request, the
  clocks and ``chan_rst_n``;
* north, west of the keep-out, the AHB-Lite slave with ``hresetn``, then the
  scan pins.

The east edge has no pins. The pin positions are set by
``floorplan/lysithea_rww.py``, and the tables below are read back from the
final database. To renew them after a new layout, name its commit and run:

.. code-block:: sh

   openroad -python -no_splash -exit scripts/pin_table.py \
       --database build/lysithea_rww/results/ihp-sg13g2/lysithea_rww/base/6_final.odb \
       --layout "run 40, commit d6e6fc9" doc/integration.rst

Pin order
---------

.. begin pin tables

The tables below are generated by ``scripts/pin_table.py`` from the final
database of run 40, commit d6e6fc9. Positions are pin centres in um from the
block's south-west corner, on a die of 3625.92 x 2590.56 um. Each row is a run
of pins in order along the edge, either the bits of one bus in the order given
or the same bit of several ports, at one pitch. No pin lies on the east edge.

South edge
~~~~~~~~~~

48 pins from west to east, 0.28 x 0.56 um (along the edge x depth).

.. list-table::
   :header-rows: 1

   * - pins
     - count
     - first (um)
     - last (um)
     - pitch (um)
     - layer
   * - ``det_bit[0]``, ``det_valid[0]``, ``det_dropout[0]``
     - 3
     - 29.28
     - 56.16
     - 13.44
     - Metal4
   * - ``det_bit[1]``, ``det_valid[1]``, ``det_dropout[1]``
     - 3
     - 69.60
     - 96.48
     - 13.44
     - Metal4
   * - ``det_bit[2]``, ``det_valid[2]``, ``det_dropout[2]``
     - 3
     - 109.92
     - 136.80
     - 13.44
     - Metal4
   * - ``det_bit[3]``, ``det_valid[3]``, ``det_dropout[3]``
     - 3
     - 150.24
     - 177.12
     - 13.44
     - Metal4
   * - ``det_bit[4]``, ``det_valid[4]``, ``det_dropout[4]``
     - 3
     - 933.12
     - 960.00
     - 13.44
     - Metal4
   * - ``det_bit[5]``, ``det_valid[5]``, ``det_dropout[5]``
     - 3
     - 973.44
     - 1000.32
     - 13.44
     - Metal4
   * - ``det_bit[6]``, ``det_valid[6]``, ``det_dropout[6]``
     - 3
     - 1013.76
     - 1040.64
     - 13.44
     - Metal4
   * - ``det_bit[7]``, ``det_valid[7]``, ``det_dropout[7]``
     - 3
     - 1054.08
     - 1080.96
     - 13.44
     - Metal4
   * - ``det_bit[8]``, ``det_valid[8]``, ``det_dropout[8]``
     - 3
     - 1836.96
     - 1863.84
     - 13.44
     - Metal4
   * - ``det_bit[9]``, ``det_valid[9]``, ``det_dropout[9]``
     - 3
     - 1877.28
     - 1904.16
     - 13.44
     - Metal4
   * - ``det_bit[10]``, ``det_valid[10]``, ``det_dropout[10]``
     - 3
     - 1917.60
     - 1944.48
     - 13.44
     - Metal4
   * - ``det_bit[11]``, ``det_valid[11]``, ``det_dropout[11]``
     - 3
     - 1957.92
     - 1984.80
     - 13.44
     - Metal4
   * - ``det_bit[12]``, ``det_valid[12]``, ``det_dropout[12]``
     - 3
     - 2740.80
     - 2767.68
     - 13.44
     - Metal4
   * - ``det_bit[13]``, ``det_valid[13]``, ``det_dropout[13]``
     - 3
     - 2781.12
     - 2808.00
     - 13.44
     - Metal4
   * - ``det_bit[14]``, ``det_valid[14]``, ``det_dropout[14]``
     - 3
     - 2821.44
     - 2848.32
     - 13.44
     - Metal4
   * - ``det_bit[15]``, ``det_valid[15]``, ``det_dropout[15]``
     - 3
     - 2861.76
     - 2888.64
     - 13.44
     - Metal4

West edge
~~~~~~~~~

72 pins from south to north, 0.56 x 0.28 um (along the edge x depth).

.. list-table::
   :header-rows: 1

   * - pins
     - count
     - first (um)
     - last (um)
     - pitch (um)
     - layer
   * - ``rw_req_mask[15:0]``
     - 16
     - 2246.58
     - 2315.88
     - 4.62
     - Metal3
   * - ``rw_req_tag[15:0]``
     - 16
     - 2320.50
     - 2389.80
     - 4.62
     - Metal3
   * - ``rw_req_valid``
     - 1
     - 2394.42
     -
     -
     - Metal3
   * - ``rw_req_ready``
     - 1
     - 2399.04
     -
     -
     - Metal3
   * - ``chan_rst_n``
     - 1
     - 2403.66
     -
     -
     - Metal3
   * - ``hclk``
     - 1
     - 2408.28
     -
     -
     - Metal3
   * - ``scan_clk``
     - 1
     - 2412.90
     -
     -
     - Metal3
   * - ``clk_slow``
     - 1
     - 2417.52
     -
     -
     - Metal3
   * - ``clk_full``
     - 1
     - 2422.14
     -
     -
     - Metal3
   * - ``fmt_bit[15:0]``
     - 16
     - 2426.76
     - 2496.06
     - 4.62
     - Metal3
   * - ``fmt_tag[15:0]``
     - 16
     - 2500.68
     - 2569.98
     - 4.62
     - Metal3
   * - ``fmt_valid``
     - 1
     - 2574.60
     -
     -
     - Metal3

North edge
~~~~~~~~~~

157 pins from west to east, 0.28 x 0.56 um (along the edge x depth).

.. list-table::
   :header-rows: 1

   * - pins
     - count
     - first (um)
     - last (um)
     - pitch (um)
     - layer
   * - ``hresetn``
     - 1
     - 1319.04
     -
     -
     - Metal4
   * - ``ahb_hsel``
     - 1
     - 1334.88
     -
     -
     - Metal4
   * - ``ahb_htrans[0:1]``
     - 2
     - 1350.72
     - 1366.56
     - 15.84
     - Metal4
   * - ``ahb_hwrite``
     - 1
     - 1382.40
     -
     -
     - Metal4
   * - ``ahb_hsize[0:2]``
     - 3
     - 1398.24
     - 1429.92
     - 15.84
     - Metal4
   * - ``ahb_hburst[0:2]``
     - 3
     - 1445.76
     - 1477.44
     - 15.84
     - Metal4
   * - ``ahb_hprot[0:3]``
     - 4
     - 1493.28
     - 1540.80
     - 15.84
     - Metal4
   * - ``ahb_hmastlock``
     - 1
     - 1556.64
     -
     -
     - Metal4
   * - ``ahb_hready``
     - 1
     - 1572.48
     -
     -
     - Metal4
   * - ``ahb_haddr[0:31]``
     - 32
     - 1588.32
     - 2079.36
     - 15.84
     - Metal4
   * - ``ahb_hwdata[0:31]``
     - 32
     - 2095.20
     - 2586.24
     - 15.84
     - Metal4
   * - ``ahb_hrdata[0:31]``
     - 32
     - 2602.08
     - 3093.12
     - 15.84
     - Metal4
   * - ``ahb_hreadyout``
     - 1
     - 3108.96
     -
     -
     - Metal4
   * - ``ahb_hresp``
     - 1
     - 3124.80
     -
     -
     - Metal4
   * - ``scan_mode``
     - 1
     - 3186.24
     -
     -
     - Metal4
   * - ``scan_en``
     - 1
     - 3188.16
     -
     -
     - Metal4
   * - ``scan_in[0:19]``
     - 20
     - 3190.08
     - 3226.56
     - 1.92
     - Metal4
   * - ``scan_out[0:19]``
     - 20
     - 3228.48
     - 3264.96
     - 1.92
     - Metal4

.. end pin tables

Clocks
------

.. list-table::
   :header-rows: 1

   * - port
     - period
     - source
     - drives
   * - ``clk_full``
     - 8.680 ns (115.2 MHz)
     - synthesizer output A
     - ``clk_chan`` at full rate
   * - ``clk_slow``
     - 13.020 ns (76.8 MHz)
     - synthesizer output B, asynchronous to ``clk_full``
     - ``clk_chan`` at two-thirds rate
   * - ``hclk``
     - 10.0 ns
     - fabric clock, asynchronous to both rate clocks
     - the AHB-Lite slave and its side of the register bridge
   * - ``scan_clk``
     - 40 ns (25 MHz)
     - tester, shift only
     - both trees while ``scan_mode`` is high

The rate mux in the top strip selects ``clk_full`` or ``clk_slow`` for
``clk_chan``, which clocks both partitions and the channel side of the top.
``CTRL.rate_slow`` selects the source. Write it only while
``STATUS.wrap_busy`` is low. The mux stops the running source in its low
phase, waits until the stop is seen on the other source's clock, and then starts the
other source in its low phase, so ``clk_chan`` has no short phase. A switch
completes within 8 ``clk_slow`` cycles of the register write, during which
``clk_chan`` pauses, and ``STATUS.rate_active_slow`` then shows the new
source. Every high and low phase of ``clk_chan`` is at least 4.3 ns. On the
final netlist of run 40, the rate-switch simulation measured a shortest
phase of 4.332, 4.337 and 4.338 ns at the slow, typical and fast corners, and
a longest switch of 5.02 ``clk_slow`` cycles (``make switch-sim-netlist``).

Both rate clocks must run whenever ``chan_rst_n`` is low, because a channel
reset returns the mux to ``clk_full`` and the partitions' synchronous resets
need clock edges. Both must also run during a switch, from the write of
``CTRL.rate_slow`` until ``STATUS.rate_active_slow`` shows the new source, and
for 73 ns after ``chan_rst_n`` falls if the mux was then running on
``clk_slow``. At other times the source that is not selected may stop.

``hclk`` may stop between transfers. The channel domain runs on without it,
and a channel reset while it is stopped is taken as usual. The AHB side sees
such a reset only after ``hclk`` runs again, so place the first
channel-register access no earlier than the sixth ``hclk`` edge after the
restart, the bound that the register map (:doc:`interface`) gives. An
access started earlier can end with an error although its write was done,
and can pass stale read data to the access after it.

A test mux after the rate mux, and a second one on
``hclk``, select ``scan_clk`` while ``scan_mode`` is high.

Balancing
~~~~~~~~~

In ``func_full`` and ``func_slow`` the functional port budgets are
referenced to the edge of their clock at the block's own clock port:
``clk_full`` or ``clk_slow`` at its port for the rate interfaces, whichever
is selected, and ``hclk`` at its port for AHB-Lite. The block's insertion
delay is already inside those budgets. Balance each clock port of the block
with the chip's registers at the other end of its interfaces. These are the
read channel PHY's retiming registers and the write formatter, on the same
synthesizer output, and the AHB-Lite master on ``hclk``. Treat the clock
port as a sink of zero insertion delay. Do not balance to the block's
internal insertion delay, whether you take it from the tables below or from
the clock tree path arcs of a timing model, because the block's input
budgets would then lose about 3.5 ns. Any skew between the block's clock
port and the chip's registers comes out of the chip's side of the budget.

The scan ports in every mode, and every port in ``scan_shift``, take
budgets that count from the mean arrival of their clock at the block's
registers instead: ``clk_chan`` for ``scan_en``, ``scan_mode``,
``scan_in[0:17]`` and ``scan_out[0:17]``, and ``hclk`` for
``scan_in[18:19]`` and ``scan_out[18:19]`` in the rate modes, and
``scan_clk`` for every port in ``scan_shift``. The chip SDC gives each of
these budgets from the clock's port, with the arrival of the register
nearest that mean added to an input budget and taken off an output budget.
The arrivals, counted from the clock's port over the flat chip with the
filler, are below.

.. list-table:: Reference arrivals in ns, early and late, over the flat chip with the filler (the chip SDC of run 40)
   :header-rows: 1

   * - mode
     - clock
     - slow
     - typical
     - fast
   * - ``func_full``
     - ``clk_chan``
     - 3.537, 3.921
     - 2.296, 2.546
     - 1.587, 1.762
   * - ``func_full``, ``func_slow``
     - ``hclk``
     - 2.072, 2.291
     - 1.293, 1.429
     - 0.860, 0.951
   * - ``func_slow``
     - ``clk_chan``
     - 3.510, 3.895
     - 2.282, 2.533
     - 1.580, 1.755
   * - ``scan_shift``
     - ``scan_clk``
     - 3.392, 3.759
     - 2.217, 2.458
     - 1.545, 1.714

The early arrival is added to a minimum input budget and taken off a
minimum output budget, and the late one likewise for the maximum budgets.
In shift at the slow corner, for example, ``scan_in`` may change no earlier
than 0.4 + 3.392 ns after a rising ``scan_clk`` edge at the block's port and
must be settled by 10 + 3.759 ns after it, and each ``scan_out`` bit is
valid from 40 - 10 + 3.759 = 33.759 ns after the edge that launches it until
3.392 ns after the next edge.

A tester or the chip's scan logic that drives the block in shift must keep
to these windows at the corner it runs. A window that holds at every
corner takes the latest early arrival and the earliest late one.

Insertion delay and skew
~~~~~~~~~~~~~~~~~~~~~~~~

The tables give the earliest and latest arrival of each clock at every
register and SRAM clock pin, counted from the clock's port, in each mode at
the slow and fast corners, on the layouts of run 40. The flat chip's table
comes from ``make flat-timing``, which times both final netlists together
with their parasitics and filler. The tables of each level come from the
sign-off parasitics, which hold no filler. Each table is replaced as a whole
when the layouts change. The limits are 5.1 ns of insertion delay in every
mode, 0.7 ns of skew on ``clk_chan`` across the partitions and the top, and
0.6 ns on ``hclk``, and ``make measure`` fails where the flat chip breaks one
of them.

The flat chip is the figure that counts against the limits. The rate mux's
own flops are left out, and the ``clk_full`` and ``clk_slow`` rows of the
file are not shown, because they repeat the registers of ``clk_chan`` under
its master clock. In shift both trees run on ``scan_clk``, and each tree has
a row of its own. The row over both trees is for information.

.. csv-table:: Flat chip with the filler, ``build/flat_timing/clocks.txt``, run 40
   :header: mode, corner, clock, clock pins, earliest (ns), latest (ns), mean (ns), spread (ns)

   func_full, slow, hclk, 104, 1.969, 2.414, 2.309, 0.444
   func_full, slow, clk_chan, 25140, 3.449, 4.217, 3.921, 0.768
   func_full, fast, hclk, 104, 0.797, 0.995, 0.943, 0.198
   func_full, fast, clk_chan, 25140, 1.469, 1.936, 1.762, 0.468
   func_slow, slow, hclk, 104, 1.969, 2.414, 2.309, 0.444
   func_slow, slow, clk_chan, 25140, 3.423, 4.191, 3.895, 0.768
   func_slow, fast, hclk, 104, 0.797, 0.995, 0.943, 0.198
   func_slow, fast, clk_chan, 25140, 1.462, 1.930, 1.755, 0.468
   scan_shift, slow, scan_clk (channel tree), 25140, 3.287, 4.055, 3.759, 0.768
   scan_shift, slow, scan_clk (hclk tree), 104, 3.383, 3.827, 3.722, 0.444
   scan_shift, slow, scan_clk (both trees), 25244, 3.287, 4.055, 3.759, 0.768
   scan_shift, fast, scan_clk (channel tree), 25140, 1.421, 1.889, 1.715, 0.468
   scan_shift, fast, scan_clk (hclk tree), 104, 1.397, 1.595, 1.543, 0.198
   scan_shift, fast, scan_clk (both trees), 25244, 1.397, 1.889, 1.714, 0.492

``clk_chan`` spreads 0.768 ns at the slow corner (3.449 to 4.217 ns), over
its 0.7 ns, and 0.468 ns at the fast one; ``hclk`` spreads 0.444 and
0.198 ns, inside its 0.6 ns. The miss is open (``signoff/pending``): at the
slow corner in ``func_full`` the top's registers see ``clk_chan`` at 3.449
to 3.742 ns and the partitions' registers at 3.665 to 4.217 ns, the latest
in ``u_quad0`` (a session of ``scripts/flat_timing.tcl`` that also wrote
each register's arrival, run 40). In shift the channel tree keeps its
spread, since the test mux lies ahead of all its sinks. The top's rewrite
request registers, which set the output budget, see ``clk_chan`` at 3.613
to 3.623 ns at the slow corner in ``func_full`` (the same session), within
the 3.70 ns planned. Their outputs meet the budget over the flat chip in
function, by 0.119 ns at ``rw_req_mask[13]``. In shift the same registers
are clocked ahead of the chip's mean ``scan_clk`` arrival, and their outputs
carry padding ahead of their drivers, so that over the flat chip they meet
their hold at the fast corner by 0.005 ns at ``rw_req_mask[2]``. The top's
own sign-off, whose budgets count from the mean over the top's own
registers alone, reads that hold with more to spare.

Each level's own table comes from ``make clock-tables``, which reads that
level's final database alone. The top's table counts the partitions' clock
pins as sinks, and the ``clk_chan`` synchronizer of the rate mux, so its
spread is no skew. That synchronizer takes ``clk_chan`` ahead of the chip's
tree, and the partition pins, the top's registers and its SRAMs arrive
later, up to the latest arrival in the table.

.. csv-table:: Top level, ``build/clock_table/lysithea_rww.log``, run 40
   :header: mode, corner, clock, clock pins, earliest (ns), latest (ns), spread (ns)

   func_full, slow, hclk, 104, 1.951, 2.393, 0.442
   func_full, slow, clk_chan, 2670, 0.764, 3.775, 3.011
   func_full, fast, hclk, 104, 0.790, 0.987, 0.197
   func_full, fast, clk_chan, 2670, 0.332, 1.642, 1.309
   func_slow, slow, hclk, 104, 1.951, 2.393, 0.442
   func_slow, slow, clk_chan, 2670, 0.738, 3.749, 3.011
   func_slow, fast, hclk, 104, 0.790, 0.987, 0.197
   func_slow, fast, clk_chan, 2670, 0.325, 1.635, 1.309
   scan_shift, slow, scan_clk, 2772, 1.661, 3.808, 2.147
   scan_shift, fast, scan_clk, 2772, 0.734, 1.593, 0.859

The partition's table is counted from its own ``clk`` pin and is the same in
every mode, because the partition has one clock pin.

.. csv-table:: Partition, ``build/clock_table/rww_quad.log``, run 40
   :header: mode, corner, clock, clock pins, earliest (ns), latest (ns), spread (ns)

   func_full, slow, clk_chan, 5619, 1.881, 2.303, 0.422
   func_full, fast, clk_chan, 5619, 0.845, 1.083, 0.238
   func_slow, slow, clk_chan, 5619, 1.881, 2.303, 0.422
   func_slow, fast, clk_chan, 5619, 0.845, 1.083, 0.238
   scan_shift, slow, scan_clk, 5619, 1.881, 2.303, 0.422
   scan_shift, fast, scan_clk, 5619, 0.845, 1.083, 0.238

Resets
------

``chan_rst_n`` resets the channel domain and ``hresetn`` the AHB domain. Both
are asynchronous and asserted low, and each is released through the block's
own synchronizers, so you can drive them from any source without
synchronizing them first. A pulse of the minimum length below is never
missed. While ``scan_mode`` is high, both resets are held inactive.

.. list-table::
   :header-rows: 1

   * - reset
     - minimum low time
     - clears
     - first transfer after release
   * - ``chan_rst_n``
     - 8.68 ns
     - every channel register and counter, the rate select (back to full
       rate), the wrap state of every track, the mapper, the rewrite queue
       and its output register. The SRAMs keep their contents.
     - the fifth ``clk_chan`` edge after the rising edge is the first at which
       the channel ports take data
   * - ``hresetn``
     - 10 ns
     - the AHB-Lite slave and the AHB side of the register bridge
     - an address phase at the third ``hclk`` edge after the rising edge

Either reset may be asserted alone, in the middle of traffic.

* A reset of the AHB domain alone leaves the channel running with its last
  configuration. An access to a channel register then gets wait states until
  32 ``hclk`` cycles after the AHB side's reset synchronizer has released,
  and a channel-register write that ``hresetn`` cuts is done whole or not at
  all.
* A reset of the channel domain alone makes every AHB-Lite access to a
  channel register end with an error response, and never hangs the bus.
  ``BRIDGE.chan_in_reset`` reads 1 until the channel domain has left reset,
  and ``BRIDGE.error`` records that an access was refused.
* ``rw_req_valid`` is cleared asynchronously. It falls while ``chan_rst_n``
  is low, without a clock edge, because the reset reaches the output
  register's clear through the first stage of its synchronizer, and it stays
  low until the fifth ``clk_chan`` edge after ``chan_rst_n`` rises. A request
  that was valid when the reset fell is dropped.

The SDC bounds each reset from its port to its synchronizers by one period of
the fastest clock that takes it (8.680 ns for ``chan_rst_n``, 10.0 ns for
``hresetn``) and does not check hold on them.

Constraints
-----------

All three modes are timed on one layout, with a setup uncertainty of 3.5% of
each period, a hold uncertainty of 50 ps and 5% on-chip variation on cells and
nets. Setup is timed at the slow corner, and hold at every corner.

.. list-table::
   :header-rows: 1

   * - mode
     - ``clk_chan``
     - AHB tree
     - ``scan_mode``, ``scan_en``
   * - ``func_full``
     - ``clk_full``, 8.680 ns
     - ``hclk``, 10.0 ns
     - 0, 0
   * - ``func_slow``
     - ``clk_slow``, 13.020 ns
     - ``hclk``, 10.0 ns
     - 0, 0
   * - ``scan_shift``
     - ``scan_clk``, 40 ns
     - ``scan_clk``, 40 ns
     - 1, 1

``constraints/lysithea_rww.sdc`` selects the mode from ``SIGNOFF_MODE``. It
creates ``clk_chan`` as a generated clock on the rate mux output
(``u_rate_mux/u_out_nand/u_cell/Y``) from the selected source alone, and turns
off the other source's gate by case analysis. Paths between asynchronous
clocks (``clk_full``, ``clk_slow``, ``clk_chan`` and ``hclk``) end in
synchronizers or in data held by a handshake, so they are bounded by the
shorter of the two periods and have no hold check. The source file reads
procedures from the sign-off installation, so it does not stand alone.

To time the block in the chip, read the handed netlists flat (the
partition's under each of ``u_quad0`` to ``u_quad3``), annotate the handed
SPEF of the corner, and read ``lysithea_rww.MODE.CORNER.chip.sdc``. Each of
these files is self-contained: the source clocks, ``clk_chan`` at the rate
mux output, the mode's case analysis, every crossing bound and hold
exception with its reason, the reset exceptions, and the port budgets, with
each budget that counts from a mean register arrival resolved to ns at that
corner. Turn on your tool's recovery, removal and clock-gating checks, which
an SDC cannot. ``make handoff`` times the handed netlists and SPEF with
these files in every mode at the slow and fast corners, and checks the
worst setup and hold against ``make flat-timing`` (``scripts/check_chip_sdc.py``).
On run 40 they agree within 0.4 ps in every mode and corner but one:
``func_full`` at the slow corner reads +0.072 ns of setup with these files
where flat timing reads +0.119 ns, and the check fails. The path is
``scan_in[1]`` into ``u_quad0``, a budget that counts from the mean
``clk_chan`` arrival. Flat timing takes that budget from the reference
register's clock pin and removes the clock reconvergence pessimism between
that register and the capturing one (0.074 ns; the path reads +0.146 ns
there), while a budget resolved to ns carries the reference register's late
arrival with no common path to remove. The files are pessimistic by that
much on such paths, never optimistic; this is open.
The ``*.model.sdc`` files hold only the port budgets that each timing model
was written from. They are not meant for timing the netlists.

The chip must meet these budgets at the block's ports. They are the
specification's, given in ``signoff/lysithea_rww.limits.toml``, and are the
same in both rate modes. "Selected source" is ``clk_full`` in ``func_full``
and ``clk_slow`` in ``func_slow``, at the block's port.

.. list-table::
   :header-rows: 1

   * - ports
     - referenced to
     - input delay, max and min
     - output delay, max and min
   * - ``det_bit``, ``det_valid``, ``det_dropout``
     - selected source
     - 4.3 ns, 0.4 ns
     -
   * - ``fmt_bit``, ``fmt_valid``, ``fmt_tag``, ``rw_req_ready``
     - selected source
     - 3.5 ns, 0.4 ns
     -
   * - ``rw_req_valid``, ``rw_req_tag``, ``rw_req_mask``
     - selected source
     -
     - 3.9 ns, 0 ns
   * - ``ahb_*`` inputs and outputs
     - ``hclk``
     - 4.5 ns, 0 ns
     - 4.5 ns, 0 ns

Every input was timed with an ``sg13g2_buf_4`` as its driver and every output
with a load of 20 fF. Drive the inputs at least as strongly and load the
outputs no more. An output delay of 0 ns for hold means that the chip's
capturing register, with its clock skew against the block's port, may need no
more than 0 ns of hold.

In ``scan_shift`` every port is counted from the mean arrival of
``scan_clk`` at the block's registers, not from a port. The scan ports then
have 10 ns on each side of the 40 ns cycle (input delay 10 ns and 0.4 ns,
output delay 10 ns and 0 ns), and the other ports keep the values above.
These shift budgets are the block's own, not the specification's.

Power
-----

The block has one supply pair, VDD and VSS, brought out as upright
TopMetal1 straps, 2.2 um wide, on one grid over the whole block. VSS straps
are centred at x = 23.16 + 75.32\ *k* um and VDD straps 37.66 um east of each
VSS strap. Over the partitions they are the partitions' own straps
(*k* = 12\ *q* to 12\ *q*\ +11 for ``u_quad``\ *q*). The top's straps continue
them across the top strip to the north edge, west of the keep-out, and join
them to short straps along the south edge. The four pairs of ``u_quad3``
that lie under the keep-out end in short top straps at its south edge. One
more full-height pair stands in the west margin, in each channel and in the
east margin.

The block's IR figures assume that the chip's TopMetal2 straps run east to
west across the block, one VDD and one VSS strap every 100 um from y = 50 um
in the block's frame, and that every crossing with a TopMetal1 strap of the
same net carries a via down to TopMetal1. That gives 264 feed points a net in
each partition (12 straps by 22 rows) and 176 in the top strip (44 straps by 4
rows), and no feed point in the channels or margins. The feed points are
written by ``floorplan/power_sources.py`` into ``signoff/*.sources.toml``.
Each feed point is taken as an ideal source, so the figures hold for any strap
width and leave out the drop along the chip's straps. On these assumptions
the static drop is 0.102% (1.23 mV) in the partition and 0.066% (0.79 mV) in
the top, each against its share of 1.5% (sign-off ``ir`` in the release 1.0
run). A coarser grid, or
crossings without vias, raises the drop.

The abstract shows every TopMetal1 strap that carries a feed point as a pin
of its net, the partitions' straps included, and cuts each pin out of the
TopMetal1 obstruction with the layer's spacing of 1.64 um around it. Drop
your TopVia2 cuts at the crossings of your TopMetal2 straps with these pins.
They are 2.2 um wide, upright, and their left edges lie at the positions
below (in um, in the block's frame). ``scripts/check_abstract.py`` fails
where a feed point of either level has no pin of its net under it.

.. list-table::
   :header-rows: 1

   * - net
     - straps
     - left edge x
     - y extent
   * - VDD
     - 44
     - 59.72 + 75.32\ *k*, *k* = 0 to 43
     - 0 to 2590.56
   * - VDD
     - 4
     - 3373.80, 3449.12, 3524.44, 3599.76
     - 0 to 2268.92, below the keep-out
   * - VSS
     - 44
     - 22.06 + 75.32\ *k*, *k* = 0 to 43
     - 0 to 2590.56
   * - VSS
     - 4
     - 3336.14, 3411.46, 3486.78, 3562.10
     - 0 to 2268.92, below the keep-out

The IR figures assume your straps at y = 50 + 100\ *n* um. Those from
y = 50 to 2150 um cross the partitions, and those from 2250 to 2550 um cross
the top strip, where the top's feed points use the 44 western columns. The
margin and channel straps (VDD at x = 7.2, 910.08, 1815.24, 2718.12 and
3621.0 um, VSS 4.56 um west of each) are pins too, with no feed point
assumed on them, so vias there are allowed and not counted.

Keep 5 um between TopMetal2 lines where one of them is wider than 5 um and
they run side by side for more than 50 um (SG13G2 layout rules, section 5.25,
rule TM2.bR). A VDD and VSS strap pair runs side by side across the whole
block, about 3.6 mm, so the rule applies to every pair with a strap wider
than 5 um. The
block has nothing on TopMetal2 to check, so the rule was not measured at the
block level. The kit's KLayout deck checks TM2.bR unless it is run with
``--no_recommended``. Your straps may cross the monitor's keep-out on
TopMetal2, but the block has no TopMetal1 strap there to connect to.

Power figures
~~~~~~~~~~~~~

The tables below give the block's power in each mode at the typical corner,
split by kind, in mW and in mA, and its leakage at every corner. Switching
power comes from the sign-off parasitics, which hold no filler. The filler
adds about 5% to the partitions' net capacitance and 7% to the top's
(run 36), so the switching share of the clock network and the logic would
grow by up to that much. The static IR figures above rest on the current of
``func_full`` at the typical corner, which is the largest of the three modes
there. At the fast corner ``func_full`` draws more, and no IR figure covers
that.

.. include:: power_table.rst.inc

Fill
----

Both levels are filled for density, so keep your fill step out of the block
on every layer up to TopMetal1. The abstract obstructs those layers over the
whole block except the monitor corner, and a fill step that honours
obstructions leaves them alone. TopMetal2 is yours, with its fill, over the
whole block.

``flow/scripts/fill.py`` adds the filler to the GDS of each level after the
final step: the partition in its own layout, and the top around the
partitions. The filler lies on the kit's filler datatype (22) of Activ,
Metal1 to Metal5 and TopMetal1, and floats. The keep-out gets none below
TopMetal2, and no metal filler lies over the SRAMs below Metal5. Activ
filler lies only outside the cells and macros. The filler keeps 2 to 4 um
clear of the clock nets, and of the nets of every setup path within 0.3 ns
of its limit, on their own layer and less on the layers next to them, so
that it moves neither the clock arrivals nor the critical paths by much.

.. list-table::
   :header-rows: 1

   * - layer
     - space to drawn shapes
     - pieces
   * - Metal1, Metal4
     - 0.6 um
     - 1.0 to 5.0 um, 0.6 um apart
   * - Metal2
     - 0.42 um
     - 1.0 to 5.0 um, 0.42 um apart
   * - Metal3
     - 0.5 um
     - 1.0 to 5.0 um, 0.5 um apart
   * - Metal5
     - 1.0 um
     - 1.0 to 5.0 um, 1.2 um apart
   * - TopMetal1
     - 5.0 um
     - 5.0 to 10.0 um, 5.0 um apart
   * - Activ
     - 0.42 um to Activ, 1.1 um to GatPoly and contacts, 1.0 um to well edges
     - 1.0 to 5.0 um, 0.6 um apart

The kit's density deck reads these global densities on the filled layouts:
the partition's in its own sign-off of run 37, and the block's in the top's
sign-off of run 40, whose figures cover the whole block, the partitions
included. Since run 38 the partition's own sign-off leaves the deck to the
top's, which judges the same filled partition GDS inside the block.

.. list-table::
   :header-rows: 1

   * - layer
     - rule
     - partition, drawn
     - partition, filled
     - block, filled
   * - Activ
     - 35% to 55%
     - 33.7%
     - 41.3%
     - 40.5%
   * - GatPoly
     - at least 15%
     - 15.9%
     - 15.9%
     - 15.7%
   * - Metal1
     - 35% to 60%
     - 31.3%
     - 41.2%
     - 42.1%
   * - Metal2
     - 35% to 60%
     - 19.7%
     - 36.7%
     - 39.4%
   * - Metal3
     - 35% to 60%
     - 23.9%
     - 36.2%
     - 37.6%
   * - Metal4
     - 35% to 60%
     - 21.8%
     - 36.7%
     - 38.5%
   * - Metal5
     - 35% to 60%
     - 16.1%
     - 41.2%
     - 40.5%
   * - TopMetal1
     - 25% to 70%
     - 6.0%
     - 29.6%
     - 28.3%
   * - TopMetal2
     - 25% to 70%
     - 0%
     - 0%
     - 0%, yours

Every 800 x 800 um window of both layouts also meets the local rules
(AFil.g2, AFil.g3, MFil.h, MFil.k). The only density rule that the block
misses is TopMetal2's, since the block leaves that layer to you.

The hand-off SPEF holds the metal filler, taken as grounded, which is the
larger of its two possible loads. Sign-off's own extraction reads the
database, which holds no filler, so the block's timing with the filler is
the flat timing of ``make flat-timing``, which extracts both levels with it.

Scan
----

Twenty chains run from ``scan_in[n]`` to ``scan_out[n]``, none inverting.
Chains 0 to 17 are on the ``clk_chan`` tree and chains 18 and 19 on the
``hclk`` tree. Chain 4\ *q*\ +\ *c* is chain *c* of ``u_quad``\ *q*. The
lengths below were traced by ``make scan-sim`` in the final netlists of the
layouts of run 40, which also shifted patterns through every chain.

.. list-table::
   :header-rows: 1

   * - chains
     - place
     - tree
     - flops each
   * - 0, 4, 8, 12
     - chain 0 of each partition
     - ``clk_chan``
     - 1,403
   * - 1, 5, 9, 13
     - chain 1 of each partition
     - ``clk_chan``
     - 1,403
   * - 2, 6, 10, 14
     - chain 2 of each partition
     - ``clk_chan``
     - 1,403
   * - 3, 7, 11, 15
     - chain 3 of each partition
     - ``clk_chan``
     - 1,402
   * - 16
     - top
     - ``clk_chan``
     - 1,331
   * - 17
     - top
     - ``clk_chan``
     - 1,330
   * - 18
     - top
     - ``hclk``
     - 52
   * - 19
     - top
     - ``hclk``
     - 52

The chains hold all 25,209 scan flops. A load of the longest chain takes
1,403 shift cycles, 56.1 us at 25 MHz. The rate mux's own flops are not
scanned and keep running on ``clk_full`` and ``clk_slow``.

``scan_mode`` is a static test mode. When it is high, both test muxes select
``scan_clk`` and both resets are held inactive. ``scan_en`` high shifts the
chains and opens every clock gate. Shift is timed at 25 MHz in
``scan_shift``. Capture, with ``scan_mode`` high and ``scan_en`` low, is no
sign-off mode. Paths that cross between the ``clk_chan`` and ``hclk`` trees,
which the functional modes treat as asynchronous, are therefore not timed in
capture, so mask the registers at the end of those paths in your patterns.
In functional use, hold ``scan_mode`` and ``scan_en`` low and drive
``scan_in`` to a fixed level. ``scan_out`` then follows the last flop of each
chain.

SRAMs
-----

The block contains 18 SRAMs from the kit: a two-port 512x32
(``RM_IHPSG13_2P_512x32_c2_bm_bist``) for each of the 16 tracks, a
single-port 256x32 (``RM_IHPSG13_1P_256x32_c2_bm_bist``) for the status table
and a two-port 256x32 (``RM_IHPSG13_2P_256x32_c2_bm_bist``) for the rewrite
queue. Their BIST pins are not brought out.

.. list-table::
   :header-rows: 1

   * - pins
     - tied to
   * - ``*_BIST_EN``, ``*_BIST_CLK``, ``*_BIST_MEN``, ``*_BIST_WEN``,
       ``*_BIST_REN``
     - 0, so the functional pins are always selected
   * - ``*_BIST_ADDR``, ``*_BIST_DIN``, ``*_BIST_BM``
     - 0
   * - ``A_DLY``, ``B_DLY``
     - 1
   * - ``A_BM``, ``B_BM`` of the two-port SRAMs
     - all ones

With the BIST pins tied, the block has no memory test access. The chip cannot
run the SRAMs' BIST, and scan stops at their pins, so the SRAM arrays are
covered only by functional patterns.

What the block does not provide
-------------------------------

* Memory test. The SRAMs' BIST pins are tied off inside the block, so none
  of the 18 arrays can be tested from the chip, and scan stops at their
  pins. The arrays are exercised only by functional patterns.
* Scan capture timing and at-speed test. Capture, with ``scan_mode`` high
  and ``scan_en`` low, is no sign-off mode.
* TopMetal2 and its fill. The block draws nothing on TopMetal2, so its
  density over the block is the chip's (SG13G2 layout rules, section 5.25,
  rule TM2.c, a 25% global minimum).

Not checked at the block level
------------------------------

The following were not checked by the block's sign-off or by the project's
own scripts.

* The chip's IR drop above the block's TopMetal1 straps, dynamic IR drop and
  electromigration. The block's static figures rest on the assumed chip grid
  above, and on the current of ``func_full`` at the typical corner, which the
  power table shows is the largest of the three modes at that corner, while
  ``func_full`` at the fast corner draws more.
* TM2.bR and every other rule on the chip's TopMetal2 shapes.
* The kit's extra DRC rules (latch-up, NWell and Metal1 extras) over the
  whole filled block. Sign-off runs them on the partition, and at the top
  they need more memory than the machine has (``signoff/pending``).
* The insides of the SRAMs, which DRC took as black boxes, and at the top the
  partitions, which each passed DRC in their own run.
* Sign-off's own timing with the filler. Sign-off extracts from the database,
  which holds no filler, so only ``make flat-timing`` and the hand-off's SPEF
  carry it, taken as grounded.
* The block at the kit's process limits of wire resistance and capacitance.
  Sign-off and the hand-off time the nominal extraction with its capacitance
  scaled by 1.12 and 0.88. The 1.0 hand-off's SPEF, scaled by the limits of
  the process specification instead (resistance 1.58 and 0.641 times,
  capacitance 1.206 and 0.794 times), gave -0.473 ns of setup in
  ``func_full`` at the slow corner and -0.127 ns of hold in ``scan_shift``
  at the fast corner, on the layouts of commit e29afc8 that came before the
  release.
* Sign-off's ``lef`` check of the abstract, which cannot finish on this
  machine (``signoff/pending``). ``scripts/check_abstract.py`` stands in.
