Stricter antenna reading of the final layouts
=============================================

Sign-off's antenna check passed both levels of commit 6da1953. It runs
``check_antennas``, which takes a macro's pins from its LEF. The kit's own
antenna deck passes a gate as soon as its net reaches a diffusion on any
layer. ``scripts/check_antenna_strict.sh`` runs a copy of that deck in which
the metal of a layer counts against the gate until a diffusion joins it at or
below that layer. The script now also names the cell or macro instance, pin,
net and driver under every marker (``scripts/antenna_ratios.py``, from the GDS
and the final DEFs) and fails when it can't read the report or map a marker.

It was run on the final GDS and DEF of both levels from commit 6da1953, on one
thread each, at the same time::

    ANTENNA_THREADS=1 scripts/check_antenna_strict.sh rww_quad/6_final.gds rww_quad OUT rww_quad/6_final.def
    ANTENNA_THREADS=1 scripts/check_antenna_strict.sh lysithea_rww/6_final.gds lysithea_rww OUT \
        lysithea_rww/6_final.def rww_quad/6_final.def

The partition alone took 7 minutes and the top 14. The top printed::

    check_antenna_strict: deck done in 14 min
    antenna_ratios: 58 markers in .../antenna.lyrdb
    antenna_ratios: Ant.b_Metal3: 6
    antenna_ratios: Ant.b_Metal4: 13
    antenna_ratios: Ant.b_Metal5: 13
    antenna_ratios: Ant.b_TopMetal1: 13
    antenna_ratios: Ant.b_TopMetal2: 13
    antenna_ratios: 58 markers on 6 gate pins
    check_antenna_strict: FAIL: 58 antenna markers, listed by gate pin in .../antenna_gates.txt

A marker is one transistor gate, and a pin has two or three of them. The deck
repeats a gate at every layer above the first one where it is over. The 58
markers are 13 gates on 6 pins. Four of those pins are in the partition's cell
and stand for all four placements, so the chip has 18 such pins. The partition
alone gives the same 40 markers on the same 4 pins, so the top's routes add
none inside the partitions. No marker came from another rule.

Gate pins over the limit
------------------------

Ratios are the deck's. The ratio by layer is the metal of each layer on the
gate's part of the net before a diffusion joins it. ``check_antennas`` is its
own cumulative ratio at the layer of the worst ratio, from ``check_antennas
-net -verbose`` on the final databases. The macro's share is the SRAM pin's
``ANTENNAMAXAREACAR`` on Metal2 in its LEF.

.. list-table::
   :header-rows: 1

   * - gate pin
     - net and driver
     - ratio by layer
     - first over
     - worst
     - diffusion joins at
     - ``check_antennas``
     - macro's share
   * - ``rww_quad`` (x4) ``g_track[0]`` SRAM ``B_ADDR[1]``
     - ``u_ram/net15802``, ``sg13g2_buf_2``
     - M1 0.9, M2 63.9, M3 190.1
     - Metal3, 254.9
     - 254.9
     - Metal4
     - 198.44
     - 56.1
   * - ``rww_quad`` (x4) ``g_track[0]`` SRAM ``B_ADDR[7]``
     - ``u_ram/net15797``, ``sg13g2_buf_2``
     - M1 0.9, M2 83.2, M3 166.8
     - Metal3, 250.9
     - 250.9
     - Metal4
     - 168.14
     - 82.4
   * - ``rww_quad`` (x4) ``g_track[3]`` SRAM ``A_ADDR[4]``
     - ``strip_net_b3_130``, strip repeater ``strip_b3_130``
     - M1 0.9, M2 83.6, M3 57.7, M4 105.6
     - Metal4, 247.7
     - 247.7
     - Metal5
     - 173.12
     - 74.3
   * - ``lysithea_rww`` status table ``A_ADDR[7]``
     - ``u_status_table/net4741``, ``sg13g2_buf_4``
     - M1 0.9, M2 72.1, M3 128.4, M4 27.9
     - Metal3, 201.4
     - 229.3
     - Metal5
     - 166.20
     - 62.7
   * - ``lysithea_rww`` status table ``A_ADDR[6]``
     - ``u_status_table/net4747``, ``sg13g2_buf_8``
     - M1 0.9, M2 71.4, M3 118.4, M4 22.5
     - Metal4, 213.1
     - 213.1
     - Metal5
     - 157.33
     - 55.4
   * - ``rww_quad`` (x4) ``strip_b2_59/A`` (``sg13g2_buf_4``)
     - ``drop_threshold[4]``, its register
     - M1 0.6, M2 0.5, M3 0.8, M4 198.6
     - Metal4, 200.4
     - 200.4
     - Metal5
     - 199.85
     -

None of the six nets has a diode. ``pin_diodes.tcl`` serves the partition's
input ports, ``load_diodes.tcl`` the top's gates that a partition drives, and
``repair_antennas`` found nothing on these nets.

SRAM address inputs
~~~~~~~~~~~~~~~~~~~

Five of the six pins are SRAM address inputs. Each route reaches its pin on
Metal3, with 105 to 205 um of Metal3 on the net (``A_ADDR[4]`` also has 105 um
of Metal4), and meets its driver only on Metal4 or Metal5. Behind the pin, the
macro's own Metal2 leads to the gates of its address registers, 0.20
um\ :sup:`2` of gate under 11 to 16 um\ :sup:`2` of metal. The LEF states this
as an ``ANTENNAMAXAREACAR`` of up to 82 on the address pins (the BIST address
pins too) and of 24 or less on every other pin. ``check_antennas`` leaves that
share out. On all five pins, the deck's figure is ``check_antennas``'s ratio
plus the LEF's share plus 0.9 for the macro's Metal1, to within 0.6.
Sign-off's antenna check and the flow's ``repair_antennas`` therefore cannot
see this class.

Strip repeaters
~~~~~~~~~~~~~~~

``strip_b2_59`` takes ``drop_threshold[4]`` down the side strip on 529 um of
Metal4, and its register joins the net only through Metal5.
``check_antennas`` counts 199.85 and passes it, because it leaves the cell's
own Metal1 out (0.6 here). It is the worst of a larger group. In the
partition, 26 more pins of cells read between 190 and 200 on the deck, 20 of
them strip repeaters fed the same way, and ``check_antennas`` counts them all
under its 200.

Nets across the partition's edge
--------------------------------

No marker lies on a net across the edge. To see how close they come, the same
deck with its limit lowered to 150 (a scratch copy, not part of the check)
was run on the top's GDS. It found 195 gate pins at 150 or more, 29 of them on
nets across the edge:

.. list-table::
   :header-rows: 1

   * - gate pin (every placement)
     - net
     - ratio
     - diffusion joins at
   * - ``hold17607/A``
     - ``wr_tag[13]``
     - 185.8
     - Metal5
   * - ``hold17658/A``
     - ``wr_tag[5]``
     - 184.3
     - Metal5
   * - ``input6824/A``
     - ``wr_tag[10]``
     - 178.2
     - Metal5
   * - ``hold17569/A``
     - ``wr_tag[12]``
     - 177.9
     - Metal5
   * - ``hold17098/A``
     - ``scan_in[0]``
     - 177.3
     - Metal3
   * - ``hold17613/A``
     - ``cfg_delay[11]``
     - 169.3
     - Metal4
   * - ``input6836/A``
     - ``wr_tag[7]``
     - 153.9
     - Metal5
   * - top ``report_class[0]`` register ``D``
     - ``rep_class[0]``, from a partition output
     - 166.6
     - Metal5

Each partition input reads as it does in the partition alone. On
``wr_tag[13]`` the gate has 97 um of Metal4, and the pin diode and the top's
driver join it only through Metal5. The pin's own Metal4 stub meets the
gate's Metal4 on Metal5 too, so the top's route adds nothing to the gate.
The hazard is real in form: several pin and load diodes are joined above the
layer checked, and sign-off's check on the top says of these nets "not
checked, for want of ANTENNAGATEAREA in the LEF: the inputs of rww_quad".
In this layout they stay 7 to 23% under the limit.

The top's own input ports have no diode. ``hold7069/A`` on ``ahb_haddr[6]``
reads 187.6 with no diffusion on the net at all, and the chip's route into the
port will add to it.

The deck does follow a net across a cell's edge. A small layout with a buffer
inside a block cell, 500 um of Metal4 in the parent and the driver joined on
Metal5 failed with one pin at 555.8 on Metal4, named through the block
(``u_blk/u_buf``, ``A``). With the driver joined on Metal4 it passed.

Limit
-----

The check judges against 200, the limit of Ant.b in section 7.1 of the kit's
layout rules, as its deck states it. The kit's deck carries no tolerance on
it, and the stricter copy counts only metal that the gate sees before a
diffusion joins. Sign-off's
notes on the IHP kit let a ratio up to 220 stand for this deck. That allowance
is sign-off's, not the kit's, and the fixes below are cheap, so none is taken.
Under 220, ``A_ADDR[6]`` (213.1) and ``strip_b2_59/A`` (200.4) would stand and
the other four pins would still fail.

Fix
---

The flow is not changed yet. Three changes are proposed:

- A diode beside every SRAM address pin before global routing, at both
  levels. A trial on the clock-tree databases of commit 6da1953 put 72 in the
  partition, 31 to 83 um from their pins, and 24 in the top, 25 to 47 um
  away, with ``check_placement`` clean. A diode 83 um from its pin, joined on
  Metal2 or Metal3, leaves the macro's gate at most about 82 + 83 + 1 = 166.
- Antenna repair after detailed routing with a 5% margin at both levels, so
  that the cell's own Metal1 no longer tips a net over.
- The partition's pin diodes at the top's input ports as well.

.. list-table::
   :header-rows: 1

   * - figure
     - sign-off (``check_antennas``)
     - this check
   * - partition pins over 200
     - 0
     - 4 in each placement
   * - top pins over 200
     - 0
     - 2
   * - worst ratio
     - 199.85 (``strip_b2_59/A``)
     - 254.9 (``B_ADDR[1]``)

Not checked
-----------

- No layout was rebuilt with the fixes, so there is no figure after them.
  The diode beside an SRAM pin protects only if the router joins it before the
  route climbs. The check must be run again on the rebuilt layouts.
- ``repair_antennas -ratio_margin 5`` was tried in a fresh session on the
  final databases and found no net at all, so it did not show that the margin
  catches ``strip_b2_59``. The flow's own repair runs in the routing session.
- The chip's routes into the top's ports are not known.

The mapping was seen to fail on bad input. A truncated report, a report
without its Ant.h section and a marker moved off any gate each stopped it::

    antenna_ratios: FAIL: cannot read bad/truncated.lyrdb: XML parser error: no element found in line 590, column 11 in ReportDatabase.load
    antenna_ratios: FAIL: bad/no_section.lyrdb has no section for Ant.h
    antenna_ratios: FAIL: Ant.b_Metal3 in rww_quad at (5.74,180.78;5.87,181.34): no single instance pin under the marker

Run on the top's report without the partition's DEF, it stopped with
``FAIL: Ant.b_Metal3 in rww_quad: no DEF or GDS cell of that name``.

On the layouts after the ECO stage
----------------------------------

The partition's GDS alone was last read on the layout of run 25 (40
markers on 4 gate pins, ratios 200.0 to 202.8 on Metal4), the database
before the ECO stage, whose antenna sizing (``flow/scripts/eco.tcl``,
target 0.8 of the rule, on sign-off's extraction) runs from run 26 on. The
open row had named that reading as run 26's. The top's GDS, which merges
the partition as the ECO stage left it, read 0 markers in runs 26 and 31.
On the layouts of commit 6f2bdd4 (run 35), both read again on 2 threads
each::

    scripts/check_antenna_strict.sh rww_quad/6_final.gds rww_quad OUT rww_quad/6_final.def
    check_antenna_strict: deck done in 9 min
    antenna_ratios: 0 markers in .../antenna_strict_quad35/antenna.lyrdb
    check_antenna_strict: PASS: no antenna marker

    scripts/check_antenna_strict.sh lysithea_rww/6_final.gds lysithea_rww OUT \
        lysithea_rww/6_final.def rww_quad/6_final.def
    check_antenna_strict: deck done in 16 min
    antenna_ratios: 0 markers in .../antenna_strict_top35/antenna.lyrdb
    check_antenna_strict: PASS: no antenna marker

So the partition alone and the chip read no marker, and the difference
between the partition's reading and the top's was one of layouts, not of
the check.
