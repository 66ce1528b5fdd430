Track bands in the partition
============================

Each track's logic is meant to lie in its band, directly above the pins of its
own SRAM. The first placement mixed the tracks: in the placed database track 1
had 88,000 um2 of its 137,000 um2 in band 0, and track 3 was spread over bands
1 to 3. Their nets then crossed SRAMs, where Metal2 and Metal4 have no tracks,
and global routing overflowed by 2,675 after the rebuild with the registered
``rst_n``. The runs below are from commit 25dceb2 with the working-tree
changes of this record, in ``build/rww_quad`` (8 threads, ``OR_SEED`` 7).

Why the fences diverged
-----------------------

A region's own placer counts every placement blockage of the core against the
region's area. The four SRAM halo blockages, which cover the SRAMs too, make
714,801 um2, more than any band, so each band was given a negative free area
and a negative target density, and Nesterov placement diverged::

    [INFO GPL-0015] Region area:                236776.598 um^2
    [INFO GPL-0017] Fixed instances area:       714801.024 um^2
    [INFO GPL-0019] Utilization:                   -30.899 %
    Automatically adjusting to uniform density -0.3000.
    [ERROR GPL-0305] RePlAce diverged during gradient descent calculation ...

A region of two boxes is measured by its bounding box, which gives a small
positive free area instead, and the utilization check stops the run
(GPL-0301). With the halo blockages opened to the placer (maximum density 100%)
for global placement only, the same fences converged in 16 s. The rows under
the SRAMs and their 10 um halos are cut, so only the 10 um pin-side strip of
each halo is open, and nothing fenced can reach it.

Why fences alone were not enough
--------------------------------

With every track fenced into its band, sized to the fill of the whole core,
the write packer (137,000 um2, shared by all tracks) was left with the side
strip and the west ends of the bands. It spread over 1.6 mm of the strip,
whose vertical tracks are the only route past the SRAMs, and global routing
got worse:

.. list-table::
   :header-rows: 1

   * - nets crossing
     - SRAM 1
     - SRAM 2
     - SRAM 3
   * - tracks fenced, packer in the strip
     - 203
     - 213
     - 344
   * - bands by content, packer in band 2
     - 208
     - 338
     - 301

The strip beside one SRAM offers about 415 vertical tracks after the layer
adjustments (23 gcells of 15 tracks, Metal2 at 35% and Metal4 at 85%), and
the packer's own wiring and pins took most of them.

Fix
---

The floorplan generator now sizes the bands by their logic, so that every band
is filled alike, and gives the write packer to band 2, which becomes about
twice as tall as the others. The strip beside SRAMs 1 to 3 is blocked for
cells and carries only routes. The band regions fence each track into its
band, the packer into the west end of band 2, and the partition's own
registers into band 3, and they are dropped again after global placement so
that repair and clock-tree buffers can go anywhere. The detector input
registers stay free, next to their pins in the strip beside SRAM 0.

.. list-table::
   :header-rows: 1

   * - band
     - logic
     - height (um)
     - filled at global placement
   * - 0
     - track 0
     - 237.8
     - 63.9%
   * - 1
     - track 1
     - 237.8
     - 64.0%
   * - 2
     - track 2 (east 437.5 um) and the write packer (west 434.7 um)
     - 464.6
     - 65.3%
   * - 3
     - track 3 and the north registers
     - 263.0
     - 65.6%

Results
-------

Placement at 8.680 ns, ideal clocks, global-route trial of ``make
quad-report`` (30 congestion iterations):

.. list-table::
   :header-rows: 1

   * - run
     - WNS (ns)
     - TNS (ns)
     - hold, fast (ns)
     - overflow (Metal2, Metal4)
     - usage
     - area (um2)
   * - no fences (rebuild of run 02)
     - -0.20
     - -0.26
     - -1.40
     - 2,675 (1,109, 1,562)
     - 33.2%
     - 716,940
   * - tracks fenced, packer in the strip
     - -3.42
     - -718.93
     - -1.38
     - 11,184 (3,861, 5,988)
     - 48.1%
     - not kept
   * - bands by content, strip blocked
     - +0.97
     - 0.00
     - -1.37
     - 341 (61, 279)
     - 35.1%
     - 716,247

The remaining overflow is on 11 nets that the router laid over SRAMs 2 and 3
(``loss_threshold``, two ``report_tag`` bits and eight repair buffers' nets),
31 gcells each. Hold fails only on the detector inputs, as planned before the
tree. The worst setup path moved from the detector and lock tracker of track 1
(-0.20 ns) to +0.97 ns. The path group of ``scan_en`` meets its 20 ns bound
with 14.26 ns to spare.

.. image:: images/rww_quad_placed.png
   :alt: placed partition with four bands, the tall band 2 and the blocked strip

Open points
-----------

The plan put the shared write logic in band 3. Band 3 cannot hold it with
track 3 (273,000 um2 against 263,000 um2 of band), and from band 2 the nets
past SRAMs 2 and 3 are balanced. The specification's floorplan section still
describes band 3. The fenced run with the packer in the strip was judged on
its global-route trial only. The 11 nets over the SRAMs were not traced
further.
