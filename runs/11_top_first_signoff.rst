Top to GDS and its sign-off
===========================

``make top-final`` (8 threads) took the top from synthesis to GDS on the
timing views of the routed partition of run 10 (mean register latency from
its pin 1.63 ns at the slow corner), and merged the partition's GDS. The
whole sign-off run, ``signoff run signoff/lysithea_rww.toml --record``, then
judged it. Layout from commit 6da1953.

.. image:: images/lysithea_rww_routed.png
   :width: 600

A first routed top (the same flow without the fixes below) went through a
whole sign-off run as well. It found an early root for the ``rw_req_``
registers 0.99 ns ahead of the mean in extraction (port skew limit 0.5 ns,
and 0.29 ns of hold lost into the skid buffer), an ``hclk`` tree 1.64 ns
short of the channel tree in shift (limit 1.2 ns, and -1.02 ns of hold on the
bridge), a gate of the rate mux's handshake left 1.4 mm from its flops (3.1 ns
slew into a synchronizer), the partitions' supply pins not joined to the
top's grid (the flow's IR analysis stopped at PSM-0069), 30 unread AHB-Lite
inputs and one bridge data bit without a crossing entry. The flow now drops
the early root, delays the ``hclk`` tree to the channel registers (11 stages),
takes the handshake's gates along with the mux, bridges the straps to the
partitions (192 TopMetal1 pieces) and keeps larger repair margins; the
configuration lists the unread inputs and the bit.

Flow
----

.. list-table::
   :header-rows: 1

   * - stage
     - result
   * - clock tree
     - 49 cells gathered at the centroid (1459.9, 2275.0); 2 buffers split
       clock nets; 3 balance stages put the top's registers at 3.61 ns
       against the partitions' 3.56 ns (estimates at the slow corner)
   * - global route
     - overflow 0; 544 diodes beside the gates that the partitions drive, 86
       more by antenna repair; after repair setup +0.012 ns, hold -1.043 ns on
       one AHB path
   * - detailed route
     - 0 violations, 0 antenna violations
   * - wire by layer (um)
     - Metal2 262,483, Metal3 545,533, Metal4 142,012, Metal5 707,483,
       TopMetal1 163, TopMetal2 0

Sign-off
--------

In the whole run these checks passed: lock, design, size, equivalence,
crossings, antenna, placement, grid, parasitics, bench, corners, coverage,
macros, constrained, exceptions, SDC, routing, RTL, gate-level simulation,
power and IR. LVS matched with the partition taken as clean by its own run.
DRC found no marker in 94 minutes (density not checked). Structure failed on ``ahb_hwdata[15]`` (bit 15 is no writable field
of any register) not yet listed as unread, and clocks and LVS failed only on
pending rows kept from the first routed top; with the listing and the rows
mended, ``signoff run signoff/lysithea_rww.toml --only structure,clocks,lvs
--out build/signoff/top_recheck`` passed all three on the same layout. Open:

.. list-table::
   :header-rows: 1

   * - check
     - finding
   * - slack
     - hold -1.062 ns at the slow corner, -0.718 ns typical and -0.509 ns
       fast in ``func_full`` and ``func_slow``, ``ahb_haddr[9]`` into
       ``u_ahb_slave/channel_address[7]`` (one or two endpoints); every other
       hold and every setup check met, ``rw_req_*`` setup +0.310 ns with the
       output registers' clock at 3.385 ns
   * - electrical
     - one slew pin (0.652 ns against 0.595 at ``u_status_table``'s
       ``A_DIN[31]``), one capacitance pin (332 fF against 300 at an input
       buffer), and ``scan_out[16]``, ``scan_in[17]`` and ``scan_in[18]``
       without a port buffer
   * - levels
     - "rww_quad: no run of its own has judged this GDS"; the partition's own
       run is open on slack and electrical

Figures of the run: setup +0.120 ns, hold -1.062 ns, mean register clock
latency 3.978 ns and port skew 0.391 ns (sign-off's figures at the slow
corner), power 6.40 mW in the top with each partition's 49.2 mW of its own
run, IR drop 1.10 mV (0.092%), cell area 345,787 um\ :sup:`2`, coverage 99.1%
of lines and 98.6% of branches, mutants 96.7% (90% in control logic).

The first routed top's run had 12 hold items (down to 6 here, all on the one
path), 7 slew, 23 capacitance and one fanout pin, and 5 port-skew items.

Flat timing
-----------

``make flat-timing`` reads both final netlists and sign-off's parasitics of
both levels (each partition instance annotated from the partition's SPEF) and
times the chip flat, every mode at the slow and fast corners:

.. list-table::
   :header-rows: 1

   * - mode
     - corner
     - setup (ns)
     - hold (ns)
     - hold endpoints missed
   * - ``func_full``
     - slow
     - +0.067
     - -1.062
     - 1
   * - ``func_full``
     - fast
     -
     - -0.509
     - 2
   * - ``func_slow``
     - slow
     - +0.182
     - -1.062
     - 1
   * - ``func_slow``
     - fast
     -
     - -0.509
     - 2
   * - ``scan_shift``
     - slow
     - +2.991
     - +0.105
     - 0
   * - ``scan_shift``
     - fast
     -
     - -0.009
     - 1

Every loaded driver of the 229,619 instances was annotated. The worst setup
path in ``func_full`` is ``scan_in[2]`` into a scan input of ``u_quad0``, timed
against the channel clock there. The hold misses are the top's AHB-Lite path
of the sign-off run and, in shift at the fast corner, ``rw_req_valid`` at its
port.

Clocks
------

The arrival of each clock at every register and SRAM clock pin of the flat
chip, from the same sessions (``build/flat_timing/clocks.txt``; the rate mux's
own flops left out):

.. list-table::
   :header-rows: 1

   * - mode
     - corner
     - clock
     - clock pins
     - arrival (ns)
     - mean (ns)
     - spread (ns)
   * - ``func_full``
     - slow
     - ``clk_chan``
     - 25,140
     - 2.936 to 4.064
     - 3.527
     - 1.128
   * - ``func_full``
     - fast
     - ``clk_chan``
     - 25,140
     - 1.302 to 1.891
     - 1.625
     - 0.589
   * - ``func_full``
     - slow
     - ``hclk``
     - 104
     - 2.874 to 3.321
     - 3.226
     - 0.447
   * - ``func_slow``
     - slow
     - ``clk_chan``
     - 25,140
     - 2.895 to 4.023
     - 3.486
     - 1.128
   * - ``scan_shift``
     - slow
     - ``scan_clk``
     - 25,244
     - 3.640 to 4.768
     - 4.230
     - 1.128
   * - ``scan_shift``
     - fast
     - ``scan_clk``
     - 25,244
     - 1.525 to 2.113
     - 1.847
     - 0.589

Insertion stays under 5.1 ns in every mode (4.768 ns at most, in shift), but
the mean is 0.23 ns over the planned 3.3 ns and the spread on ``clk_chan`` is
1.128 ns against the 0.7 ns limit. ``hclk`` meets its 0.6 ns. The table also
lists ``clk_full`` and ``clk_slow`` with the same registers as ``clk_chan``,
because the query counts a generated clock's registers under its master.
``scripts/clock_table.py`` gives the same per level from the routed
databases (``build/clock_table``); the partition alone spreads 0.834 ns from
its pin at the slow corner (run 10).

Own checks on the final layouts
-------------------------------

.. list-table::
   :header-rows: 1

   * - check
     - result
   * - ``make switch-sim-netlist``
     - slow SDF: min phase 4.332 ns, longest switch 5.02 ``clk_slow`` cycles;
       fast SDF: 4.337 ns, 5.01 cycles; pass
   * - ``make scan-sim``
     - partition 4 chains, 5,611 flops; chip 20 chains, 25,209 flops (1,403,
       1,403, 1,403 and 1,402 a partition chain, 1,331 and 1,330 on
       ``clk_chan``, 52 and 52 on ``hclk``); every pattern out after exactly
       the chain's length; pass
   * - ``scripts/check_topmetal2.py``
     - no TopMetal2 shape in either GDS; keep-out empty on 14 drawn layers
   * - ``scripts/check_floorplan.tcl`` on the final databases
     - top passes (channels 29.76 um, keep-out free of cells, rows and supply
       shapes, 4 chains of 2,765 flops, nothing on TopMetal2); partition
       passes all but its placed-utilization bound, 65.9% against 62%
   * - ``scripts/check_antenna_strict.sh`` on the top's GDS
     - 58 markers of Ant.b: the same 13 gates at Metal4 and above (9 inside
       the partitions, 4 in the top), 6 at Metal3; 17 minutes
