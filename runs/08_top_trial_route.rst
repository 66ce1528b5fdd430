Top clock tree and routing on trial views
=========================================

The top was taken through its clock tree, global and detailed routing on
timing views written from the partition's clock-tree database (``make
top-route`` with ``QUAD_ABSTRACT_SOURCE`` set to that database, 4 threads),
before the partition itself was routed. Its purpose was to find the top's own
problems early. The figures rest on those trial views, which have no routed
parasitics, and are estimates.

Clock tree
----------

``flow/scripts/top_clock.tcl`` gathers the rate mux, both test muxes and the
clock port loads at the centroid of the four partition clock pins, builds a
trunk of three ``sg13g2_buf_16`` from each west clock port (at the port,
halfway and at the muxes), a root after the channel test mux, and a branch of
two buffers to each partition pin. The tree builder makes only the trees of
the top's own registers, their clock gates and ``hclk``.
``flow/scripts/top_post_cts.tcl`` then adds delay stages ahead of the top's
tree until its registers meet the partitions' mean register latency (the pin
arrival plus the partition's own mean latency of its views), and sets the
``rw_req_`` registers, on a root of their own, 0.2 ns ahead of the others.

The first tree, with the tree builder's buffers 100 um apart, had five
buffers in a row on the way from the centroid to the west end (0.126 ns each)
and put the top's registers at 3.83 ns and the partitions' at 4.20 ns at the
slow corner. Setup after the tree was -0.623 ns at ``rw_req_tag[6]``, whose
clock took 4.37 ns::

    0.325    0.786 ^ clk_full_trunk_3/X (sg13g2_buf_16)
    0.286    1.321 ^ u_chan_test_mux/u_mux/u_cell/X (sg13g2_mux2_1)
    0.126    2.715 ^ clkbuf_1_0_3_clk_top_root/X (sg13g2_buf_16)
    0.126    2.842 ^ clkbuf_1_0_4_clk_top_root/X (sg13g2_buf_16)
    0.217    3.958 ^ _1196_/GCLK (sg13g2_slgcp_1)
   -0.623           slack (VIOLATED)

With buffers 400 um apart at both levels, the partitions' registers came to
3.98 ns, the top's to 3.18 ns before six balance stages and 3.95 ns after,
and the ``rw_req_`` registers to 3.61 ns after three stages of their own.
Setup after the tree was -0.13 ns.

Routing
-------

.. list-table::
   :header-rows: 1

   * - stage
     - result
   * - global route
     - overflow 0; 544 diodes beside the gates that the partitions drive
   * - repair on the global routes
     - setup +0.037 ns, hold +0.017 ns (within the 0.03 ns margin, not below
       0)
   * - detailed route
     - 0 violations after 8 iterations, 11 min 52 s at 4 threads; 0 antenna
       violations
   * - wire by layer (um)
     - Metal2 261,491, Metal3 563,144, Metal4 143,749, Metal5 712,053,
       TopMetal1 135, TopMetal2 0

The stage report of the global route did not end: its ``report_checks -from``
never returns where a test mux selects the clock ahead of the reference pin of
the port budgets, so both levels now set ``SKIP_REPORT_METRICS``.
