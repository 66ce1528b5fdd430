Partition to GDS and its first whole sign-off
=============================================

``make quad-final`` (8 threads) took the partition from its clock tree to GDS
with the strip routes of run 07, and ``signoff run signoff/rww_quad.toml``
judged the result. Layout from commit b022dd8 with the held cells' supply pins
joined (commit 38866a0), whose final stage only renamed nets and connected
supply pins.

.. image:: images/rww_quad_routed.png
   :width: 300

Flow
----

.. list-table::
   :header-rows: 1

   * - stage
     - result
   * - global route
     - overflow 0; after repair setup +0.181 ns, hold +0.031 ns
   * - antenna repair on global routes
     - stopped: over 20 minutes of incremental maze routing after its first
       389 diodes, so antennas are repaired after detailed routing instead
   * - detailed route
     - 0 violations after the first pass (11,512 at its start, 5 iterations);
       antenna rounds found 280, 22, 7, 1 and 0 nets and routed again each
       time; 28 min at 8 threads
   * - wire by layer (um)
     - Metal2 600,111, Metal3 884,864, Metal4 656,277, Metal5 627,304,
       TopMetal1 0; 355,133 vias
   * - final
     - 7 port nets renamed to their ports, supply pins of 48 held cells joined

The first sign-off run of this layout found three combinational loops and
three nets with two drivers (``busy[0]``, ``rep_tag[14]``, ``rep_tag[15]``)
and 96 supply pins on no net. Both came from the flow's own scripts: a strip
repeater that took an output port left the port's name on the driver's net,
and ``global_connect`` skips cells marked dont_touch. The final stage now
fixes both (``flow/scripts/pre_final.tcl``); the second run below passed
structure, equivalence and the grid.

Sign-off
--------

Every check passed except those below, and those that failed only because
their pending rows from before the layout were still listed. DRC found no
marker (density not checked), LVS matched with the SRAM as a black box, and
the router's checker found none.

.. list-table::
   :header-rows: 1

   * - figure
     - value
   * - setup, slow corner, ``func_full``
     - +0.242 ns
   * - hold, ``func_full``, fast / slow / typical
     - -0.124 / +0.010 / +0.020 ns
   * - hold, ``scan_shift``, fast
     - -1.355 ns (5 endpoints)
   * - clock latency and skew, slow (sign-off's figures)
     - 1.742 ns, 0.917 ns
   * - clock slew
     - 70.8 ps
   * - power, typical
     - 48.9 mW (clock 21.6 mW)
   * - IR drop at the chip strap crossings
     - 1.64 mV (0.137%)
   * - utilization, final
     - 72.7%
   * - electrical
     - 17 pins over slew (worst 2.681 ns against 2.507 at a diode of a strip
       repeater's net), 17 over capacitance (worst 421 fF against 300 on
       ``report_tag`` registers of track 1), 4 clock buffers with a fanout of
       32 against 8

The hold miss in function is ``det_bit[3]`` to its input register, which
stands in band 3, 0.13 ns late on its band's tree against the reference
register of the port budget::

   -1.5000   -0.7112 v input external delay
    0.2377   -0.4711 v hold17170/X (sg13g2_dlygate4sd3_1)
    0.2542    0.7416 v strip_b3_189/X (sg13g2_buf_4)
              0.8692   data required time
             -0.1240   slack (VIOLATED)

The scan-shift misses are ``scan_in`` into the first scan flop: the flow timed
``scan_in`` with the functional hold budget of 0.1 ns, not the shift budget of
-1.5 ns. The capacitance and slew misses came after routing, when the antenna
rounds added diodes to nets that the repair on global routes had left at
their limits. The clock fanout misses are clock gates whose trees the tree
builder made of one buffer.

Follow-up
---------

The next partition run (run 10) times ``scan_in`` with the shift minimum and
the functional maximum in the flow, keeps 0.10 ns of hold margin, 30% of
capacitance and 20% of slew margin in repair, and splits clock nets of more
than 8 sinks after the tree. A first try of it took the shift maximum of
20 ns as well, which no 8.68 ns path can meet: the repair after the tree
stopped at a setup slack of -13.37 ns on ``scan_in`` and could not pad hold
(-1.34 ns), so it was stopped and the maximum set back to the functional 5 ns.
