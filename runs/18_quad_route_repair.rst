Partition repair after the route balance, and the estimates' error
==================================================================

Run 16 left the partition open on hold (-0.233 ns at the fast corner on the
``det_*`` inputs), capacitance (``report_tag[0]`` of track 0 at 384 fF
against 300) and one antenna net (``report_tag[43]``, 235 against 200).

Causes read
-----------

- Hold: ``flow/scripts/route_balance.tcl`` moved the clock groups ahead of
  detailed routing, after the flow's hold repair on the global routes, and
  the resizer refused to repair again in that session with EST-0104
  (inconsistent parasitics state). The estimator's source
  (``EstimateParasitics.cpp``, ``IncrementalParasiticsGuard``) raises it
  while nets edited outside the resizer stay marked stale, and only an
  estimate on placement clears the marks; an estimate on the global routes
  does not. The balance edits its chains in the database directly.
- Capacitance: the register of ``report_tag[0]`` stands in band 0 and drives
  the strip repeater of band 2, 1.4 mm away. A script read every net of run
  16 and run 17 both ways: the global routes' estimate of the flow, on each
  level's ``5_1_grt.odb``, against sign-off's slow-corner SPEF (which scales
  capacitance by 1.12, its ``C_UNIT``; the fast SPEF by 0.88). On 3,000 nets
  drawn at random:

  .. list-table::
     :header-rows: 1

     * - estimated wire capacitance
       - partition nets
       - extracted / estimated (sum, median)
       - top nets
       - extracted / estimated (sum, median)
     * - under 10 fF
       - 2,291
       - 0.67, 0.59
       - 1,871
       - 0.66, 0.61
     * - 10 to 30 fF
       - 532
       - 1.00, 0.89
       - 785
       - 0.92, 0.82
     * - 30 to 100 fF
       - 149
       - 1.33, 1.13
       - 272
       - 1.50, 1.18
     * - over 100 fF
       - 27
       - 1.36, 1.35
       - 71
       - 1.25, 1.19

  Long nets read 1.13 to 1.35 times their estimate in the median and up to 3
  times at the tail (``report_tag[0]``: 194 fF estimated, 377 fF extracted),
  so the repair's capacitance margin of 30% left them over the limit.

Fix (commits 0a9d8e1 to 4f277d7)
------------------------------

- The balance runs in the global-route step's own session
  (``POST_GLOBAL_ROUTE_TCL``), the step's repair is held back
  (``SKIP_INCREMENTAL_REPAIR``) and made after the balance, with a placement
  estimate ahead of the global routes' one to clear the stale marks.
- Capacitance margin 50% and slew margin 60% (1.0 ns at the slow corner).
- Diodes beside the SRAMs' memory, write and read enables as well as the
  address pins (the stricter deck read ``A_MEN`` 211 and ``A_WEN`` 207).

Run
---

``make quad-abstract`` (8 threads) at commit 4f277d7 rebuilt the partition
from the tree; ``signoff run signoff/rww_quad.toml`` judged it. Lines from the
flow's global-route log:

::

    clock_balance: global routes, before: sinks from 1.718 to 2.306 ns, spread 0.588 ns
    route_balance: groups to 2.056 ns, 14 stages added, 50 taken out
    clock_balance: global routes, after: sinks from 1.880 to 2.117 ns, spread 0.237 ns
    [INFO RSZ-0034] Found 169 slew violations.
    [INFO RSZ-0036] Found 22 capacitance violations.
    [INFO RSZ-0038] Inserted 65 buffers in 106 nets.
    [INFO RSZ-0046] Found 101 endpoints with hold violations.
    worst slack max 0.03
    worst slack min 0.03

Sign-off (SIGNOFF FAIL only because the pending rows of antenna and
electrical no longer fail and the recorded setup figure moved; the verdict on
the design is open on slack):

.. list-table::
   :header-rows: 1

   * - figure
     - run 16
     - run 18
   * - setup, slow corner
     - +0.198 ns
     - -0.043 ns (2 endpoints, ``verify_dropout[3]`` into the correlator of
       track 3, 1.7 mm across the strip)
   * - hold, fast corner
     - -0.233 ns (11 endpoints)
     - -0.143 ns (7 endpoints, ``det_bit[3]`` into ``verify_bit[3]``)
   * - capacitance
     - 2 pins (384 fF)
     - 0 pins (worst an SRAM output at 63 fF against 64)
   * - slew
     - 0 pins (2.435 ns against 2.507)
     - 0 pins (worst an SRAM address pin, 0.385 ns against 0.595)
   * - antenna (sign-off)
     - 1 net
     - 0 nets
   * - DRC, LVS, IR drop
     - 0, matched, 0.111%
     - 0 (1,173 s), matched, 0.113%

What is still open, and why
---------------------------

Both misses are long nets across the strip that the global routes read
fast enough: the hold path of ``det_bit[3]`` is 0.17 ns faster extracted at
the fast corner than estimated, and the setup path 0.07 ns slower at the
slow corner. The flow gives every corner the platform's nominal
capacitance, while sign-off extracts 1.12 times it at the slow corner and
0.88 times at the fast one.

A first rebuild with the corners' capacitance in the flow's estimates
(commit 38dc323, stopped in detailed routing) showed the second cause: the
repair on the global routes stopped at -0.061 ns of hold on
``verify_bit[3]`` ("Unable to repair all hold checks within margin",
RSZ-0064) with no setup room left on that path. The ``det_*`` max budget of
3.0 ns in ``constraints/rww_quad.sdc`` had been derived from the top's tree
to the partition pin alone, while the budget counts from a reference register
below the partition's own tree (1.93 ns at the slow corner); the correct
derivation gives 1.25 ns, and the budget is now 1.5 ns
(:doc:`20_quad_extraction_corners`).
