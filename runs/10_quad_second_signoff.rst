Partition with the first sign-off's fixes
=========================================

``make quad-final`` (8 threads) rebuilt the partition from synthesis with the
fixes that run 09 called for: ``scan_in`` timed in the flow with the shift
minimum and the functional maximum, 0.10 ns of hold margin, 30% and 20% of
capacitance and slew margin, clock nets of more than 8 sinks split after the
tree, and Metal2 derated by 0.30 at the band ends. ``signoff run
signoff/rww_quad.toml --record`` judged it. Layout from commit 6da1953.

.. image:: images/rww_quad_routed.png
   :width: 300

Flow
----

.. list-table::
   :header-rows: 1

   * - stage
     - result
   * - clock tree
     - 16 buffers split clock nets of more than 8 sinks; 30 delay buffers
       ahead of the SRAM clocks; hold after repair -0.64 ns, from
       ``scan_in`` into the first scan flops
   * - global route
     - the first try with Metal2 at 0.45 at the band ends overflowed by 3
       (band 3, south-west corner); at 0.30, overflow 0; after repair setup
       +0.153 ns, hold -0.694 ns (``scan_in`` into the first scan flop, not
       padded within the functional setup budget)
   * - detailed route
     - 0 violations; antenna rounds found 23, 4, 2, 1 and 0 nets
   * - wire by layer (um)
     - Metal2 609,892, Metal3 896,159, Metal4 658,812, Metal5 632,503,
       TopMetal1 0; 359,044 vias

Sign-off
--------

Verdict OPEN: 26 checks passed, slack and electrical are open. DRC found no
marker, LVS matched, and structure, equivalence, gate-level simulation, the
grid, crossings, clocks and IR passed.

.. list-table::
   :header-rows: 1

   * - figure
     - run 09
     - run 10
   * - setup, slow corner
     - +0.242 ns
     - +0.159 ns
   * - hold in function, fast corner
     - -0.124 ns
     - -0.066 ns (5 endpoints)
   * - hold in shift, fast corner
     - -1.355 ns
     - -0.762 ns (9 endpoints, ``scan_in``)
   * - capacitance, slew and fanout misses
     - 17, 17 and 4 pins
     - 3, 0 and 0 pins
   * - ports without a buffer
     - 0
     - 1 (``scan_out[3]``)
   * - clock latency and skew (sign-off's figures)
     - 1.742 ns, 0.917 ns
     - 1.702 ns, 0.794 ns
   * - power, typical
     - 48.9 mW
     - 49.2 mW
   * - IR drop
     - 1.64 mV (0.137%)
     - 1.25 mV (0.104%)
   * - cell area, utilization
     - 802,007 um\ :sup:`2`, 72.7%
     - 809,691 um\ :sup:`2`, 73.1%

The clock table from the routed database with sign-off's parasitics
(``scripts/clock_table.py``) gives the same figures in every mode:

.. list-table::
   :header-rows: 1

   * - corner
     - clock pins
     - latency from the pin (ns)
     - spread (ns)
   * - slow
     - 5,619
     - 1.420 to 2.254
     - 0.834
   * - fast
     - 5,619
     - 0.663 to 1.056
     - 0.393

The spread at the slow corner includes the SRAM clock pins, which the flow
set within 0.6 ns of the latest register on its estimated parasitics, and is
over the 0.7 ns skew limit.

``scan_out[3]`` is now driven by the last scan flop directly: scan stitching
joins the chain ends after the port buffers are placed, and in run 09 a strip
repeater happened to stand between. The ``scan_in`` hold miss needs the first
flop of each chain near its pin, or padding that the functional maximum of
5 ns leaves room for; neither is done.
