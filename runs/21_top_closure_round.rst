Top on the partition of run 20: the chip's clock within its budget
==================================================================

The top of run 19 (:doc:`19_top_group_balance`) rebuilt on the partition of
run 20 (:doc:`20_quad_extraction_corners`), with two more changes: the
flow's estimates at sign-off's extraction corners, TopMetal1 included
(``flow/lysithea_rww/top_rc.tcl``, commit 38dc323), and the hclk tree's
shift delay matched again on the global routes (commit aaa9d69).

Run
---

``make top-final`` (8 threads) at commit aa7aa70; ``signoff run
signoff/lysithea_rww.toml -j 8 --record``; ``make clock-tables`` and ``make
flat-timing`` on both levels' sign-off parasitics. From the flow's logs:

::

    corner_rc: 28 settings, capacitance scaled by slow 1.12 fast 0.88
    clock_balance: before: sinks from 2.539 to 3.398 ns, spread 0.859 ns
    clock_balance: after: sinks from 3.099 to 3.513 ns, spread 0.414 ns
    clock_balance: global routes, after: sinks from 2.975 to 3.249 ns, spread 0.274 ns
    post_grt: partition pins at 1.472 1.606 1.606 1.475 ns, 2 stages added
    post_grt: top tree +0.266 ns from its target, 2 stages added, 0 taken out, 0.014 ns left
    post_grt: trees 2.468 and 0.851 ns below the test muxes, 12 stages ahead of the hclk scan input (were 12)
    clock_balance: global routes, after the second repair: sinks from 3.239 to 3.513 ns, spread 0.274 ns

Clock arrivals over the flat chip (``build/flat_timing/clocks.txt``, both
netlists with sign-off's SPEF of each level, propagated clocks; the rate
mux's own registers left out):

.. list-table::
   :header-rows: 1

   * - mode
     - corner
     - clock
     - pins
     - min (ns)
     - max (ns)
     - spread (ns)
   * - ``func_full``
     - slow
     - ``clk_chan``
     - 25,140
     - 3.512
     - 4.138
     - 0.627
   * - ``func_full``
     - fast
     - ``clk_chan``
     - 25,140
     - 1.508
     - 1.936
     - 0.428
   * - ``func_full``
     - slow
     - ``hclk``
     - 104
     - 1.594
     - 2.058
     - 0.463
   * - ``func_full``
     - fast
     - ``hclk``
     - 104
     - 0.692
     - 0.900
     - 0.208
   * - ``func_slow``
     - slow
     - ``clk_chan``
     - 25,140
     - 3.499
     - 4.126
     - 0.627
   * - ``scan_shift``
     - slow
     - the channel tree
     - 25,140
     - 3.390
     - 4.017
     - 0.627
   * - ``scan_shift``
     - slow
     - ``scan_clk``, both trees
     - 25,244
     - 3.261
     - 4.017
     - 0.756
   * - ``scan_shift``
     - fast
     - ``scan_clk``, both trees
     - 25,244
     - 1.382
     - 1.884
     - 0.502

``clk_chan`` stands within 0.7 ns and ``hclk`` within 0.6 ns in every mode at
both corners, and the largest insertion is 4.138 ns (5.1 ns allowed). In
shift, where both trees run on ``scan_clk``, the two together spread
0.756 ns at the slow corner: the hclk registers arrive from 3.261 ns.

Flat timing (``build/flat_timing/summary.txt``):

.. list-table::
   :header-rows: 1

   * - mode
     - slow setup (ns)
     - slow hold (ns)
     - fast hold (ns)
   * - ``func_full``
     - -0.492 (20 endpoints)
     - +0.229
     - +0.007
   * - ``func_slow``
     - +1.030
     - +0.229
     - +0.007
   * - ``scan_shift``
     - +2.932
     - +0.132
     - -0.072 (2 endpoints)

Sign-off of the top, against run 17:

.. list-table::
   :header-rows: 1

   * - figure
     - run 17
     - run 21
   * - setup, slow corner
     - -1.176 ns (117 endpoints)
     - -0.492 ns (4 endpoints, ``u_report_register/report_valid[1]`` into
       ``u_mapper/completion_tag[14]``); output setup -0.023 ns on
       ``rw_req_mask[0]`` and 3 more ``rw_req_*`` outputs
   * - hold
     - -0.007 ns in shift
     - -0.017 ns in shift, fast (1 endpoint, ``bridge_request`` into the
       first stage of its synchronizer)
   * - slew, capacitance
     - 15 and 4 pins
     - 0 pins and 1 pin (``fanout8395/X``, 301.5 fF against 300)
   * - DRC, LVS, IR drop
     - 0 markers, matched, 0.194%
     - 0 markers (4,684 s), matched, 0.066%
   * - verdict
     - OPEN (slack, electrical, levels)
     - OPEN (slack, electrical, levels), 27 checks passed

What is still open, and why
---------------------------

- Setup: the mapper path runs 7.6 ns of logic at the slow corner through
  placement buffers of the smallest size (``sg13g2_buf_1`` into 180 fF and
  105 fF). The global routes read the path met with no margin left (the
  flow repairs setup to 0 ns), and extraction then read it 0.49 ns slower.
- Output setup on ``rw_req_*``: the top's tree now stands 0.2 ns ahead of
  the partitions' mean, which with run 20's partition (its registers 2.01 ns
  below its pin, 1.93 ns in run 18) puts the rewrite request registers a
  few tens of ps past their output budget.
- Hold in shift between the hclk and channel trees: the flow times the
  functional modes, in which that path is a crossing, and no repair sees it.
