Runs
====

Every run that decided something has a record beside this page. Figures are at
the slow corner (setup) and the fast corner (hold), in ns. Area is standard-cell
area after placement or routing, without the macros.

.. list-table::
   :header-rows: 1

   * - run
     - level
     - stage reached
     - WNS
     - TNS
     - hold
     - overflow
     - DRC
     - area (um2)
   * - :doc:`01_first_synthesis` (``OFFSETS`` 32)
     - ``rww_quad``
     - synthesis
     -
     -
     -
     -
     -
     - 682,527
   * - :doc:`01_first_synthesis` (``OFFSETS`` 24)
     - ``rww_quad``
     - synthesis
     -
     -
     -
     -
     -
     - 632,606
   * - :doc:`02_first_placement`
     - ``rww_quad``
     - placement
     - -0.11
     - -0.58
     - -1.41
     - 2,121
     -
     - 715,705
   * - :doc:`02_first_placement`
     - ``lysithea_rww``
     - placement
     - -1.36
     - -3.78
     - -0.41
     - 0
     -
     - 286,848
   * - :doc:`03_quad_band_regions` (no fences)
     - ``rww_quad``
     - placement
     - -0.20
     - -0.26
     - -1.40
     - 2,675
     -
     - 716,940
   * - :doc:`03_quad_band_regions` (bands by content)
     - ``rww_quad``
     - placement
     - +0.97
     - 0.00
     - -1.37
     - 341
     -
     - 716,247
   * - :doc:`04_scan_enable_bound`
     - ``lysithea_rww``
     - placement
     - +0.16
     - 0.00
     -
     -
     -
     -
   * - :doc:`05_quad_clock_tree`
     - ``rww_quad``
     - clock tree
     - 0.00
     - 0.00
     - -0.06
     -
     -
     - 817,433
   * - :doc:`06_quad_global_route`
     - ``rww_quad``
     - global route
     - -0.13
     - -1.06
     - -0.40
     - 729
     -
     -
   * - :doc:`07_quad_strip_routes`
     - ``rww_quad``
     - global route
     - +0.18
     - 0.00
     - +0.03
     - 0
     -
     -
   * - :doc:`08_top_trial_route` (trial views)
     - ``lysithea_rww``
     - detailed route
     - +0.04
     - 0.00
     - +0.02
     - 0
     - 0 (router)
     -
   * - :doc:`09_quad_first_signoff`
     - ``rww_quad``
     - GDS, sign-off
     - +0.24
     - 0.00
     - -1.36
     - 0
     - 0
     - 802,007
   * - :doc:`10_quad_second_signoff`
     - ``rww_quad``
     - GDS, sign-off
     - +0.16
     - 0.00
     - -0.76
     - 0
     - 0
     - 809,691
   * - :doc:`11_top_first_signoff`
     - ``lysithea_rww``
     - GDS, sign-off
     - +0.31
     - 0.00
     - -1.06
     - 0
     - 0
     - 345,787
   * - :doc:`16_quad_clock_balance`
     - ``rww_quad``
     - GDS, sign-off
     - +0.20
     - 0.00
     - -0.23
     - 0
     - 0
     - 811,525
   * - :doc:`17_top_clock_rebuild`
     - ``lysithea_rww``
     - GDS, sign-off
     - -1.18
     - -60.90
     - -0.08
     - 0
     - 0
     - 348,918
   * - :doc:`18_quad_route_repair`
     - ``rww_quad``
     - GDS, sign-off
     - -0.04
     - -0.08
     - -0.14
     - 0
     - 0
     - 812,500
   * - :doc:`19_top_group_balance`
     - ``lysithea_rww``
     - GDS, timing checks only
     - -0.30
     - -0.83
     - -0.07
     - 0
     -
     -
   * - :doc:`20_quad_extraction_corners`
     - ``rww_quad``
     - GDS, sign-off
     - -0.15
     - -0.37
     - +0.05
     - 0
     - 0
     - 815,980
   * - :doc:`21_top_closure_round`
     - ``lysithea_rww``
     - GDS, sign-off
     - -0.49
     - -0.94
     - -0.02
     - 0
     - 0
     - 357,961
   * - :doc:`22_quad_wire_length` (two trials)
     - ``rww_quad``
     - global route
     -
     -
     -
     -
     -
     -
   * - :doc:`23_top_setup_margin` (trial)
     - ``lysithea_rww``
     - GDS, timing checks only
     - +0.07
     - 0.00
     - -0.01
     - 0
     -
     -
   * - :doc:`23_top_setup_margin` (run 24)
     - ``lysithea_rww``
     - GDS, sign-off
     - +0.11
     - 0.00
     - -0.07
     - 0
     - 0
     - 359,295
   * - :doc:`24_eco_stage` (trial)
     - ``rww_quad``
     - ECO database, the stage's extraction
     - +0.30
     -
     - +0.05
     -
     -
     -
   * - :doc:`24_eco_stage` (run 25)
     - ``rww_quad``
     - GDS, sign-off
     - +0.30
     - 0.00
     - +0.05
     - 0
     - 54,737
     - 816,322
   * - :doc:`24_eco_stage` (run 26)
     - ``rww_quad``
     - GDS, sign-off (PASS)
     - +0.07
     - 0.00
     - +0.05
     - 0
     - 0
     - 816,025
   * - :doc:`24_eco_stage` (run 28)
     - ``lysithea_rww``
     - GDS, sign-off (stopped)
     - -0.10
     -
     - 
     - 0
     -
     -
   * - :doc:`24_eco_stage` (run 30)
     - ``rww_quad``
     - GDS, sign-off (PASS)
     - +0.07
     - 0.00
     - +0.05
     - 0
     - 0
     - 816,025
   * - :doc:`24_eco_stage` (run 31)
     - ``lysithea_rww``
     - GDS, sign-off (FAIL on levels only)
     - +0.10
     - 0.00
     - +0.05
     - 0
     - 0
     - 356,279
   * - :doc:`24_eco_stage` (run 33)
     - both levels
     - GDS, sign-off (PASS at both)
     - +0.07 / +0.10
     - 0.00
     - +0.05 / +0.05
     - 0
     - 0 / 0
     -
   * - :doc:`25_shift_output_hold` (run 35)
     - ``lysithea_rww``
     - GDS, sign-off timing only
     - +0.04
     - 0.00
     - +0.05
     - 0
     -
     -
   * - :doc:`26_release_1_0` (release 1.0, commit 6f2bdd4)
     - both levels
     - GDS from a clean clone, sign-off and release runs (PASS at both)
     - +0.07 / +0.04
     - 0.00
     - +0.05 / +0.05
     - 0
     - 0 / 0
     - 816,025 / 356,303
   * - :doc:`27_fill_and_handoff` (run 36)
     - both levels
     - release 1.0's routed databases with density filler, sign-off with the
       density deck (partition OPEN on TopMetal2's density alone; the top's
       extra-rule DRC decks killed for memory, not finished)
     - +0.07 / +0.04
     - 0.00
     - +0.05 / +0.05
     - 0
     - 0 / open, TM2.c open
     - 816,025 / 356,303
   * - :doc:`28_bridge_layout` (run 37)
     - both levels
     - the partition rebuilt as release 1.0, the top laid out anew after the
       register bridge's mend, sign-off with the density deck (partition
       OPEN on TM2.c; top without the kit's extra rules, FAIL on ``lvs``
       ``inside/rww_quad`` since the partition is OPEN), ``make measure``
       (flat shift hold -0.067 ns, listed)
     - +0.07 / +0.12
     - 0.00
     - +0.05 / +0.04
     - 0
     - TM2.c open / TM2.c open
     - 816,025 / 358,770
   * - :doc:`29_shift_hold_reference` (run 38)
     - both levels
     - the partition's ECO and views again (the same databases), the top from
       its ECO stage on with the outputs held to the flat chip's shift hold,
       sign-off (partition PASS with density judged at the top; top
       OPEN on TM2.c), ``make measure`` (flat shift hold +0.007 ns)
     - +0.07 / +0.02
     - 0.00
     - +0.05 / +0.04
     - 0
     - 0 / TM2.c open
     - 816,025 / 358,785
   * - :doc:`30_antenna_diodes` (run 39)
     - both levels
     - rebuilt from empty with diodes beside every gate behind a hardened
       edge or an SRAM pin, and filler between the halo diodes; partition
       sign-off (before the filler) FAIL on NW.b only; final layouts not
       signed off
     - +0.28 / +0.18 (ECO stage)
     -
     - +0.05 / +0.06 (ECO stage)
     - 0
     - NW.b 8 / not run
     -
   * - :doc:`31_antenna_margin` (run 40)
     - both levels
     - partition from its ECO stage, top from synthesis, with the antenna
       rule checked 5% under the kit's in the ECO stage; partition SIGNOFF
       PASS, top SIGNOFF OPEN on TM2.c alone; stricter antenna deck clean
       at both levels; flat ``clk_chan`` skew 0.768 ns over its 0.7 ns;
       the chip SDC 47 ps pessimistic against flat timing
     - +0.21 / +0.13
     - 0.00
     - +0.05 / +0.07
     - 0
     - 0 / TM2.c open
     - 817,962 / 370,384

Records of measurements and checks on those layouts, with no layout run of
their own:

- :doc:`12_throughput`: the workload's throughput over a fixed window,
  1.8419 Gb/s with no stall cycle
- :doc:`13_rate_switch_corners`: the rate-switch simulation on the final
  netlist at the slow, typical and fast corners
- :doc:`14_partition_utilization`: the partition's starting utilization on
  the placed database and where the 14 points to the final layout go
- :doc:`15_antenna_strict`: the stricter antenna deck on both final layouts,
  read out by gate pin, net and driver
