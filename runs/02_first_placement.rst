First placement of both levels
==============================

Both levels were placed on their generated floorplans at 8.680 ns, with scan
stitched after global placement, from the RTL of commit 9f1485f and the flow of
commit c63974e (8 threads, ``OR_SEED`` 7).

Floorplan
---------

The partition is 872.16 x 2211.30 um: the SRAM width of 685.49 um, two 10 um
halos and a side strip of 166.64 um. The strip is the width that brings the
die closest to 1.4:1, above its 75 um minimum. The core height carries the
cell area after scan at 52% plus four SRAMs with their halos. Starting
utilization is 51.97%, and 58.8% after placement. The die is 3618.24 x
2583.0 um (1.401:1), with the partitions 30 um apart (29.76 um channels, one
strap pitch) and a top strip of 351.54 um, filled to 26.6%.

Timing at the slow corner, ideal clocks
---------------------------------------

.. list-table::
   :header-rows: 1

   * - level
     - WNS (ns)
     - TNS (ns)
     - fast-corner hold (ns)
     - global-route overflow
   * - ``rww_quad``
     - -0.11
     - -0.58
     - -1.41
     - 2,121
   * - ``lysithea_rww``
     - -1.36
     - -3.78
     - -0.41
     - 0

The five worst partition paths ran from ``rst_n`` into the detectors of track
2, with ``rst_n`` taken at the top's 5.0 ns budget and fanned out unregistered
to about 5,600 flops::

    Startpoint: rst_n (input port clocked by clk_chan)
    Endpoint: g_track[3].u_track/u_correlator/score[0][33]$_DFF_P_
                                 -0.19   slack (VIOLATED)   (before the last rebuild)

The partition now registers ``rst_n`` at its north edge, and the top's
pipeline has one stage less, so every track still leaves reset at the top's
edge.

The top's worst paths run from ``scan_en`` into the ``scan_en`` pins of the
four partitions (-1.36, -1.24, -0.90 and -0.29 ns). They exist only in the
flow's own mode, which leaves ``scan_en`` free so that shift paths get hold
repair. Every sign-off mode holds ``scan_en`` by case analysis or times it at
40 ns. The worst functional path of the top is ``track_enable[0]`` to
``u_mapper/completion_tag[11]`` at +0.16 ns.

Hold at the fast corner fails on the detector inputs before the tree, as
planned. Their minimum budget of -1.5 ns asks for the delay cells in the side
strip.

Congestion
----------

The partition's global-route trial overflowed by 2,121 (Metal4 1,440, Metal2
679), almost all over SRAMs, where the vertical layers have no capacity::

    violation type: Vertical congestion
        srcs: net:g_track\[1\].u_track/decide_move_backward
        comment: capacity:0 usage:1 overflow:1

Cells of one track were placed on both sides of an SRAM, and their nets then
have to cross it. Fences that keep each track in its band made the placer
diverge (GPL-0305, and GPL-0301 with two-box regions), so they were taken out
for this run. The fix is the next run's work. The top routed globally with no
overflow at 20.5% usage.
