Global route of the partition
=============================

The partition was routed globally after the tree of run 05 (``make
quad-grt``, 8 threads, 30 congestion iterations), from commit 25dceb2 with the
working-tree changes of runs 03 to 05. Every overflow left is a vertical
route laid over an SRAM, where Metal2 and Metal4 have no tracks, so the
routes past the SRAMs are what decides.

Runs
----

.. list-table::
   :header-rows: 1

   * - run
     - overflow (Metal2, Metal4)
     - usage
     - outcome
   * - placement trial (run 03)
     - 341 (61, 279)
     - 35.1%
     - 11 nets over SRAMs 2 and 3
   * - tree with the wider clock rule
     - not reached
     -
     - stopped after 9 minutes of taking the rule off one clock net a round
       (GRT-0273)
   * - no wider clock rule, Metal2 derated by 0.45 in the strip
     - 1,177 (142, 1,019)
     - 41.3%
     - GRT-0116, about 37 nets over SRAMs, clock nets among them
   * - Metal2 derated by 0.15 in the strip
     - 729 (31, 687)
     - 40.7%
     - GRT-0116, about 23 nets over SRAMs 1 to 3

The strip beside SRAMs 1 to 3 holds no cells, so the platform's Metal2 derate
of 0.65 for pin access only takes tracks from the one route past the SRAMs.
``flow/scripts/strip_routing.tcl`` derates Metal2 by 0.15 there, like Metal4,
and keeps 0.65 wherever cells stand by region adjustments. A first version
put a region over SRAM 0, whose zero capacity then wrapped::

    [WARNING GRT-0114] Underflow in reduce: cap, reducedCap: 0, 65526

The regions now leave out every SRAM and its halos.

The tree adds 1,871 clock nets. The stock tree builder lays an H-tree over
the whole partition, so its branches cross the SRAMs like any other net,
while clock nets route only on Metal3 to Metal5 and have one vertical layer.

A last trial derated Metal4 by 0.05 in the strip in the same way, and global
routing got worse (5,584, with Metal2 at 1,597 and Metal3 at 315), so that
change was taken back.

Timing on the global routes
---------------------------

``make quad-grt`` stops on any overflow: the stage's first route can be given
``-allow_congestion``, but the incremental routes after repair cannot
(GRT-0116). The figures below come from a separate session on ``4_cts.odb``
that ran the same global route with ``-allow_congestion`` and no repair, and
saved ``5_1_grt-overflow.odb``:

.. list-table::
   :header-rows: 1

   * - figure
     - after the tree (run 05)
     - on the global routes
   * - overflow
     -
     - 729
   * - WNS and TNS, slow corner (ns)
     - 0.00 and 0.00
     - -0.13 and -1.06
   * - worst hold, fast and slow corner (ns)
     - -0.06
     - -0.24 and -0.40
   * - TNS of hold (ns)
     - -0.06
     - -12.10
   * - antenna violations before repair
     -
     - 194 nets, 204 pins

The worst setup paths are the detector inputs (``verify_bit[0]``, -0.13 ns) and
one detector register of track 3. The hold misses are shift paths into SCD,
whose skew grows with the routed clock wires. Setup is within 2% of the
period, but the overflow is not gone, so detailed routing was not started,
and there is no routed DRC count, fill or GDS yet.

Open points
-----------

About 23 nets still cross SRAMs 1 to 3 on Metal4. The spine down the strip
would take the clock's vertical runs out of the H-tree, and the crossing nets
of report tags, boundary fields and thresholds could be registered once in
band 2 to share the strip better. Antennas were counted on global routes only,
and not repaired.
