Partition routes through the side strip
=======================================

The global route of run 06 overflowed by 729, all of it on vertical routes
laid over SRAMs 1 to 3. This run found why and cleared it. Every trial ran
``make quad-grt`` at 8 threads; the figures are the tool's final congestion
report (``GRT-0096``).

Diagnosis
---------

A count of the nets whose pins lie on both sides of an SRAM, taken from the
placed database, gave 242, 354 and 332 nets past SRAMs 1, 2 and 3. The
congestion report of run 06 showed that only about 20 of them overflowed, and
each of those had every pin well east of the strip: eight clock nets of the
stock H-tree and a dozen repair-buffer nets. The global router's detour
through the strip lies outside such a net's box, so the net was laid straight
over the SRAM instead::

    violation type: Vertical congestion
        srcs: net:clknet_7_52_0_clk_regs
        comment: capacity:0 usage:1 overflow:1

The vertical capacity beside a band, where cells stand, is 16 tracks a
7.2 um cell (Metal4 plus the Metal2 that pin access leaves), about 390 tracks
across the strip, against more than 330 nets.

Fixes
-----

* Clock spine (``flow/scripts/clock_spine.tcl``, before the tree). A root
  buffer at the clock pin drives a hub at the south end of band 2, the hub
  drives one branch buffer for each band, and each band's sinks hang on a
  buffer at the band's strip end. The tree builder only builds below those
  buffers and the clock gates.
* Strip repeaters (same script). A net with loads in a band other than its
  driver's gets a buffer in the strip at each such band, which takes that
  band's loads. 650 repeaters on 567 nets in the final trial. Buffer removal
  is switched off in timing repair, so that the repeaters stay.
* Track write registers (RTL, ``rww_track_write``). The packer's 32-bit word
  and boundary entry for each track, about 77 nets a track, became one
  written bit and the boundary pointer, plus 48 shared controls. The
  nets with loads in another band than their driver fell from 677 to 567.
* Routing capacity by region (``flow/scripts/strip_routing.tcl``). A first
  version set a second region over the band ends on top of the regions where
  cells stand, and the router's capacities did not move. Each rectangle now
  gets one region: Metal2 is derated by 0.15 in the strip, 0.45 in the 130 um
  of bands 2 and 3 next to the strip (0.30 from run 10), and 0.65 elsewhere with cells; Metal3 by
  0.35 at those band ends and 0.50 elsewhere.
* Repeaters spread over the whole band height instead of its first 40 um.

.. list-table::
   :header-rows: 1

   * - trial
     - overflow (Metal2, Metal3, Metal4, Metal5)
   * - run 06: stock tree, no repeaters
     - 729 (31, 5, 687, 6)
   * - spine and repeaters
     - 557 (25, 54, 329, 149)
   * - and track write registers
     - 32 (0, 6, 12, 14)
   * - and branch drivers at the hub, 60 congestion iterations
     - 32 (0, 3, 18, 11)
   * - and a second region at the band ends
     - 44 (4, 6, 18, 16)
   * - one region per rectangle, repeaters over the band height
     - 0

The last trials' overflow lay at the south-west corner of band 3, where the
routes from the strip turn into band 3 beside the repeaters and track 3's
detector.

Clock tree
----------

The stock tree's registers ranged from 0.57 ns (the SRAM clocks, on a
shorter tree of their own) to 1.52 ns in an estimate without the platform's
wire parasitics, which ``scripts/clock_table.tcl`` used at the time; the
table script now sources the platform's ``setRC.tcl`` for estimates. With the
spine, the SRAM clock pins get buffers until they are within 0.6 ns of the
latest register (38 buffers), and the registers' mean latency from the pin
at the slow corner is 2.06 to 2.15 ns. A single hub buffer driving all four
branches (1.7 mm of wire) took 0.69 ns, so each branch now has its own
driver at the hub. Buffers 400 um apart in the tree builder replaced the
stock 100 um, where five buffers stood in a row on the way across a band.

Timing after the tree, before global routing, at the slow corner: setup
+0.02 ns, hold +0.03 ns (``post_cts.tcl``).

Not reached in this run: detailed routing, fill, GDS.
