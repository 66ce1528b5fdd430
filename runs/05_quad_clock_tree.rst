Clock tree of the partition
===========================

The partition's tree was built by the stock tree builder on the placement of
run 03, from commit 25dceb2 with the working-tree changes of runs 03 and 04
(``make quad-cts``, 8 threads). The planned spine down the side strip is not
built yet. Settings:

.. list-table::
   :header-rows: 1

   * - setting
     - value
     - reason
   * - ``-sink_clustering_size``
     - 8
     - the kit's fanout limit of 8 holds on clock nets too
   * - ``-distance_between_buffers``
     - 100 um
     - buffers on the root's long runs
   * - ``-apply_ndr``
     - none
     - the clock's routes past the SRAMs share the strip with every other
       net, and global routing took the wider rule off the root nets one by
       one (GRT-0273) before it was turned off here
   * - ``SKIP_CTS_REPAIR_TIMING``
     - 1
     - timing is repaired in ``POST_CTS_TCL`` after the constraints are read
       again, so that the port budgets follow the built tree
   * - ``HOLD_SLACK_MARGIN``
     - 0.03 ns
     - both corners, ``CORNERS = slow fast``

The tree builder found 104 clock nets behind the 102 clock gates, with 110
sinks on the macro tree (SRAM clock pins and clock gates) and 2,930 on the
register tree::

    [INFO CTS-0011]  Clock net "clk" for macros has 110 sinks.
    [INFO CTS-0011]  Clock net "clk_regs" for registers has 2930 sinks.
    Took 11 seconds: clock_tree_synthesis -sink_clustering_enable -repair_clock_nets -distance_between_buffers 100 -sink_clustering_size 8
    [INFO RSZ-0046] Found 983 endpoints with hold violations.
    [INFO RSZ-0032] Inserted 994 hold buffers.

Results
-------

Placement parasitics, setup at the slow corner and hold at both corners
(``report_clock_latency`` and the repair's own figures):

.. list-table::
   :header-rows: 1

   * - figure
     - after placement (run 03)
     - after the tree and repair
   * - insertion delay, slow corner (ns)
     - ideal
     - 2.33 to 3.20
   * - insertion delay, fast corner (ns)
     - ideal
     - 1.18 to 1.72
   * - skew, slow and fast corner (ns)
     -
     - 0.87 and 0.54
   * - WNS and TNS (ns)
     - +0.97 and 0.00
     - 0.00 and 0.00
   * - worst hold (ns)
     - -1.37
     - -0.06 (``verify_dropout[3]``)
   * - clock buffers and delay cells
     -
     - 2,020 and 994
   * - standard-cell area (um2)
     - 716,247
     - 817,433

The worst setup path is now the detector input ``verify_valid[2]`` at 0.00 ns:
the hold delay on the detector inputs and their 3.0 ns maximum budget leave
no room between them once the tree is 0.9 ns deeper than planned. The other
hold repairs are the shift paths into SCD.

Open points
-----------

The stock tree takes 2.33 to 3.20 ns from the partition's clock pin at the slow
corner, against the 1.3 ns of the plan, and its skew of 0.87 ns is over the
0.7 ns limit. The spine down the side strip, with a branch into each band,
is still to be built by script, and the detector budgets then to be checked
again. The skew figure is the spread of all sink arrivals, clock gates and
SRAMs included, not the skew between the port registers that sign-off
measures.

Clock table
-----------

``scripts/clock_table.py rww_quad build/rww_quad/results/ihp-sg13g2/rww_quad/base/4_cts.odb``
timed the same tree in one session per mode and corner, with placement
parasitics, from the partition's clock pin to every register and SRAM clock
pin (the eight tied BIST clock pins of the SRAMs left out)::

    mode corner clock pins latency_min_ns latency_max_ns spread_ns
    func_full slow clk_chan 5619 1.212 2.224 1.012
    func_full fast clk_chan 5619 0.528 0.975 0.447
    func_slow slow clk_chan 5619 1.212 2.224 1.012
    func_slow fast clk_chan 5619 0.528 0.975 0.447
    scan_shift slow scan_clk 5619 1.212 2.224 1.012
    scan_shift fast scan_clk 5619 0.528 0.975 0.447

It counts from the clock port without the driving cell and with estimated
wires, so its figures sit below the tree builder's own report above. The
spread of 1.012 ns is over the 0.7 ns limit in every mode, and the spine down
the strip is the planned cure.
