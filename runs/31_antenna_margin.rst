Antenna margin on the cumulative ratio (run 40)
===============================================

Run 39 (``runs/30_antenna_diodes.rst``) left three gate pins that the
stricter antenna deck (``scripts/check_antenna_strict.sh``) read just over
the kit's cumulative ratio of 200: ``strip_b3_56/A`` at 200.5 and
``strip_b1_91/A`` at 200.1 in the partition (four placements each), and
``u_mapper/_3213_/C1`` at 200.4 at the top. This record covers the cause,
the mend in the ECO stage and run 40, both levels laid out again from the
partition's ECO stage on.

The cause
---------

The kit's technology LEF gives each metal layer only a cumulative rule
(``ANTENNACUMAREARATIO`` 200; no partial ratio), and each via layer a partial
ratio of 20. ``repair_antennas -ratio_margin`` scales the partial ratios
alone (OpenROAD's antenna checker applies the margin in its PAR and PSR
checks, not in the CAR and CSR ones), so the route stage's round with a 5%
margin (``flow/scripts/antenna_margin.tcl``) reaches the vias' rule and no
metal layer's. ``check_antennas`` read ``strip_b1_91/A`` at 199.54 on
Metal4 in run 39's partition, where the stricter deck, which also counts
the gate cell's own Metal1, read 200.1.

The mend
--------

``flow/scripts/eco.tcl`` (commit d6e6fc9) lowers every layer's cumulative
ratio in its session by ``ECO_ANTENNA_MARGIN`` (0.05 at both levels, set in
``flow/*/eco.mk``): 190 on Metal1 to TopMetal2 and 28.5 on Cont. The
stage's check, its gate sizing and the flow's diode repair in its rounds
then act on every gate pin over 190. The session gives the database the
kit's rule back whenever it writes one, so that later steps and sign-off
read the kit's 200. The stage's log names the lowered ratios on its first
line.

Run 40
------

The partition from its ECO stage on, on run 39's routed database
(``5_3_fillcell.odb``, whose stages' inputs are unchanged), and the top from
its synthesis on, since the partition's views were written again. Every
stage ran at 8 threads (``make NUM_CORES=8 top-final``, 148 minutes, then
``make NUM_CORES=8 quad-final`` for the partition's fill).

Partition ECO stage (``5_4_eco.txt``): 27 gate pins over 190 on the routed
database, at 1.00 to 1.05 times the lowered ratio. 25 strip repeaters went
from ``sg13g2_buf_4`` to ``sg13g2_buf_8`` and two buffers up one or two
drives (``place15128``, ``fanout16970``); legalisation moved the sized
repeaters 0 to 117 um, since the strip rows are full. The round's
``gate_diodes`` call added 82 diodes (below). After the round's routing one
net was still over 190, and the flow's repair in the round gave it a diode.
After one round no pin was over 190; setup went from +0.279 to +0.211 ns,
hold stayed at +0.055 ns.

Top: global route ended without overflow, detailed routing with 0
violations. The ECO stage's ``scan_shift`` session found 3 gate pins over
190 (``place6352/A``, ``hold8768/A``, ``u_channel_registers/place5123/A``):
two buffers were sized up, and ``hold8768`` (a ``sg13g2_dlygate4sd3_1``,
which has no larger drive) took a diode from the flow's repair in the
round. Its hold repair took the fast corner from -0.007 to +0.065 ns. The
flow-mode session padded the rewrite request outputs in two rounds to
+0.133 ns of setup (``rw_req_mask[13]``) and +0.053 ns of hold in that
session; its repair gave two diodes to the one net over 190 after the first
round's routing, and the stage ended with no pin over 190.

Stricter antenna deck (``make antenna-strict``, run 40's filled GDS, the
top with the partitions merged): **no marker at either level**. The
partition's run took 19 minutes on 2 threads, the top's 31 minutes.

Sign-off
--------

.. list-table::
   :header-rows: 1

   * - level
     - result
     - setup
     - hold
     - cell area
   * - ``rww_quad``
     - SIGNOFF PASS, 29 checks passed (``drc`` clean with the halo filler,
       where run 39's layout without it had 8 NW.b markers)
     - +0.211 ns
     - +0.045 ns
     - 817,962 um2
   * - ``lysithea_rww``
     - SIGNOFF OPEN, 29 checks passed, open only on ``drc`` ``rule/TM2.c``
       (TopMetal2's global density, a ``tool:`` row in ``signoff/pending``);
       ``lvs`` and ``levels`` take the partition as clean from its passing
       run
     - +0.133 ns (``u_mapper/report_count[79]``)
     - +0.065 ns
     - 370,384 um2

Own measurements
----------------

``make clock-tables``, ``make flat-timing`` with the filler's parasitics,
``make layout-checks``, ``make scan-sim`` and ``make switch-sim-netlist``
on run 40's sign-off netlists and parasitics:

* Flat timing met in every mode and corner: setup +0.119 ns in
  ``func_full`` at the slow corner (``rw_req_mask[13]``), +1.113 ns in
  ``func_slow``, +2.946 ns in shift; hold +0.055 ns in function at the fast
  corner (inside ``u_quad0``'s write packer), +0.005 ns in shift
  (``rw_req_mask[2]``).
* **Skew, a listed miss**: ``clk_chan`` spreads over 0.768 ns at the slow
  corner over the flat chip, against the 0.7 ns limit (run 38: 0.614 ns),
  so ``make clock-limits`` and with it ``make measure`` fail. At the fast
  corner the spread is 0.468 ns, and ``hclk`` is within its 0.6 ns (0.444 ns
  slow). A probe session of ``scripts/flat_timing.tcl`` that also wrote
  each register's arrival (``func_full``, slow corner) found the top's
  registers at 3.449 to 3.742 ns (``u_report_register/report_valid[14]``
  first) and the partitions' at 3.665 to 4.217 ns (``u_quad0``, the latest,
  3.794 to 4.217 ns): the top's tree, built anew from its synthesis on,
  brings its registers about 0.3 ns ahead of the partitions' mean, and the
  partition's own spread grew from 0.336 to 0.422 ns (its clock table,
  earliest pin 1.881 ns against 2.019 ns in run 38). The partition's tree
  is run 39's, which was built from an empty ``build/``, with the ECO
  stage's edits (a probe extraction of both databases, nominal capacitance
  at the slow corner, gave arrivals within 2.7 ps of each other at all
  5,619 clock pins), so the change came with run 39's rebuild and was not
  measured then. Not mended in this run.
* The rewrite request registers see ``clk_chan`` at 3.613 to 3.623 ns over
  the flat chip at the slow corner in ``func_full`` (the same probe),
  within the 3.70 ns planned (run 38: 3.743 to 3.759 ns).
* Layout checks: nothing on TopMetal2 at either level, the keep-out empty
  on 14 drawn layers, the floorplan checks passed.
* Scan: all 20 chains, 25,209 flops, flushed on the netlists (4 chains and
  5,611 flops in the partition alone).
* Rate switch: shortest phase 4.332, 4.337 and 4.338 ns at the slow,
  typical and fast corners, longest switch 5.02 ``clk_slow`` cycles.

Weakness found
--------------

``gate_diodes`` places a cell's diode at the gate for the legaliser, and
``block_pin_diodes`` at the pin. In the full rows at the partition's edge
and beside the SRAM halos the legaliser puts many of them 10 to 90 um away,
beyond the 10 um (cells), 30 um (SRAM pins) or 20 um (partition pins) that
a later call takes as cover, so each later call adds another diode to the
same nets: in run 40 the partition's ECO round added 82 (all 80 on signal
nets had one or more diodes already, at 4.7 to 86.8 um from the nearest
load; two went on SRAM clock nets), and the top's global-route step added
306 more partition-pin diodes after its repair to the first 548, and its ECO
rounds 21 to 25 gate diodes each. The stricter deck reads no marker, so the
gates are protected, but the extra diodes add load and wire, and a diode far
from its gate protects it only as far as the route joins it low. Not
mended: the step would need to count the diode that it placed for a gate as
that gate's cover.

Hand-off and power
------------------

``make power-table`` passed: 205.1 mW in ``func_full``, 137.0 mW in
``func_slow`` and 123.3 mW in shift at the typical corner, 251.8 mW in
``func_full`` at the fast corner, the top's sign-off power reproduced.

``make handoff`` wrote every view; the timing models are within 25 ps of the
layout at every port in 9 modes and corners, and the abstract check passed
(all 2,464 feed points on a supply pin). **The chip SDC check failed** on
one of 18 rows: in ``func_full`` at the slow corner the chip SDC reads
+0.072 ns of setup where ``make flat-timing`` reads +0.119 ns, 47 ps beyond
its 2 ps limit; the other rows agree within 0.4 ps. The chip SDC's worst
path is ``scan_in[1]`` into ``u_quad0/g_track[1].u_track/u_best_offset``,
whose budget counts from the mean ``clk_chan`` arrival: flat timing takes it
from the reference register's clock pin and removes 0.074 ns of clock
reconvergence pessimism between that register and the capturing one (the
path reads +0.146 ns there), while the chip SDC gives the budget in ns with
the reference register's late arrival. In run 38 the worst path of both was
an output, whose budget has no such common path, so the two agreed. Open.

Not done
--------

* The skew miss and the chip SDC's pessimism above are not mended.
* Sign-off's ``lef`` check and the top's extra DRC rules (``tool:`` rows)
  were not tried again on run 40.

