Antenna diodes beside the gates behind a hardened edge (run 39)
===============================================================

The top's filled GDS of commit 6d2fe50, read with the stricter antenna deck
(``scripts/check_antenna_strict.sh``), broke the rule on one net across the
partition's edge: ``u_quad3/cfg_drop_th[8]``, 320 on Metal4 against 200.
This record covers the mend and run 39, a build of both levels from an
empty ``build/`` on this machine.

The mend
--------

* ``flow/scripts/gate_diodes.tcl`` (commit c8f8796), ahead of global routing
  at both levels, again after the global-route repair, and in every round
  of the ECO stage: an ``sg13g2_antennanp`` beside each cell input on an
  input port's net, beside each cell input that a partition drives (at the
  top), and beside each SRAM input that logic drives. The SRAM pins' diodes
  stand FIRM in the macro's halo, 5 to 20 um from the pin edge, with the
  halo blockage cut round them. Legalised from the pin (the first trial),
  the diodes of the pins at SRAM 3's west corner landed up to 48 um away in
  the strip's turn into band 3, and the incremental global route after the
  repair stopped on overflow (GRT-0232). The second trial cut the blockages
  before ``strip_routing.tcl`` read them, which gave it wrong regions and
  22 overflows after 60 iterations; it now reads them first.
* ``flow/scripts/block_pin_diodes.tcl`` (top): a diode beside each input pin
  of each partition instance, again after the global-route repair.
* ``flow/scripts/halo_fill.tcl`` (final step of both levels): filler between
  the halo diodes. The partition's sign-off on the layout without it failed
  ``drc`` on NW.b (8 markers, diodes one site apart) and passed every other
  check.
* ``make antenna-strict`` runs the stricter deck on both filled GDS and is
  part of ``make measure``.

Run 39
------

Partition: 137 pin diodes, 345 gate diodes ahead of global routing (216 in
the SRAM halos), 112 more after the repair; global route without overflow
after 37 iterations; ECO stage setup +0.279 ns, hold +0.054 ns, nothing to
mend. Top: 190 pin diodes, 717 gate diodes (113 in the SRAM halos), 548
partition-pin diodes ahead of global routing, 62 and 246 more after the
repairs, 19 in the ECO rounds; detailed routing ended with 0 violations;
ECO setup +0.179 ns, hold +0.056 ns.

Stricter antenna deck, on the partition's filled GDS (before the halo
filler, which adds no metal to a signal net) and on the top's filled GDS
built on it (before its final step was run again with the filler):

.. list-table::
   :header-rows: 1

   * - gate pin
     - net and driver
     - ratio by layer
     - worst
   * - ``rww_quad`` (x4) ``strip_b3_56/A`` (``sg13g2_buf_4``)
     - ``report_errors[21]``, its register, joined on Metal5
     - M1 0.6, M2 0.5, M3 0.5, M4 199.0
     - 200.5
   * - ``rww_quad`` (x4) ``strip_b1_91/A`` (``sg13g2_buf_4``)
     - ``net15337``, ``place15337``, joined on Metal5
     - M1 0.6, M2 3.9, M3 2.6, M4 193.0
     - 200.1
   * - ``lysithea_rww`` ``u_mapper/_3213_/C1`` (``sg13g2_a221oi_1``)
     - ``u_mapper/net4968``, ``place4968``, joined on Metal5
     - M1 0.5, M2 35.9, M3 28.8, M4 135.1
     - 200.4

No marker lies on a net across the partition's edge or on an SRAM pin;
``u_quad3/cfg_drop_th[8]`` has none. The three pins are inside one level
each, over the limit of 200 by 0.05 to 0.25%, and the check fails on them
(listed misses). ``check_antennas`` reads them under 200, so neither the
flow's repair nor the ECO stage's sizing sees them.

Not done
--------

The final layouts of run 39 (with the halo filler; the top was rebuilt
from its synthesis on, since the partition's views were written again)
have not been signed off, measured, handed off or read with the stricter
deck: the session ended first. Every figure of the README other than the
antenna row is from run 38.
