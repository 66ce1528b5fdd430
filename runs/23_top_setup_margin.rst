Top setup margin on the global routes
=====================================

Run 21 (:doc:`21_top_closure_round`) left the top open on setup: the mapper's
paths (-0.492 ns, 4 endpoints) and 4 ``rw_req_*`` outputs (-0.023 ns), and
one capacitance pin (301.5 fF against 300). The flow repaired setup to 0 ns
on the global routes, where the mapper's paths read met with nothing to
spare, and extraction read them 0.49 ns slower.

Trial (run 23)
--------------

From run 21's clock tree database (commit aa7aa70), in a scratch work folder
(``build/top_try23``, 8 threads), the global-route step onwards with
``SETUP_SLACK_MARGIN`` 0.5 ns, on the partition of run 20. The repair reached
+0.32 ns on the global routes (RSZ-0062: it could not reach 0.5 ns on every
path). ``signoff run signoff/lysithea_rww.toml -D results=build/top_try23/...
--only slack,electrical,clocks,antenna`` (the other checks were not run on
this layout):

.. list-table::
   :header-rows: 1

   * - figure
     - run 21
     - run 23
   * - setup, slow corner, every mode
     - -0.492 ns (4 endpoints), outputs -0.023 ns (4)
     - +0.068 ns, outputs met
   * - hold, fast corner
     - -0.017 ns in shift (1 endpoint)
     - -0.010 ns in shift (the same endpoint)
   * - capacitance, slew
     - 1 pin, 0 pins
     - 0 pins, 0 pins
   * - antenna (sign-off), clocks
     - pass
     - pass

The margin went into the top's ``flow/lysithea_rww/route.mk`` (commit
c9985e4), and the top was rebuilt from the tree with it in the project's
own build (run 24 below), since the step after the tree repairs setup with
the same margin.

Run 24
------

``make top-final`` (8 threads) at commit c9985e4 rebuilt the top from the
tree on the partition of run 20; ``signoff run signoff/lysithea_rww.toml
--only slack,electrical,clocks,antenna --out build/signoff/top_run24`` and
``make flat-timing TOP_SIGNOFF=build/signoff/top_run24`` judged it. DRC,
LVS, IR drop and the other checks were not run in that pass; the whole run
``signoff run signoff/lysithea_rww.toml -j 8 --record`` followed. From the
flow's logs:

::

    worst slack max 0.12          (after the tree)
    post_grt: top tree +0.274 ns from its target, 2 stages added, 0 taken out, 0.026 ns left
    [WARNING RSZ-0062] Unable to repair all setup violations.
    clock_balance: global routes, after the second repair: sinks from 3.232 to 3.520 ns, spread 0.288 ns
    worst slack max 0.33

.. list-table::
   :header-rows: 1

   * - figure
     - run 21
     - run 24
   * - setup, slow corner, every mode (top)
     - -0.492 ns, outputs -0.023 ns
     - +0.114 ns (the worst is the output ``rw_req_tag[14]``)
   * - hold in shift, fast corner (top)
     - -0.017 ns (1 endpoint)
     - -0.069 ns (32 endpoints), -0.035 ns at the typical corner
   * - capacitance, slew, antenna, clocks
     - 1 pin over capacitance; the rest pass
     - all pass
   * - flat chip, ``clk_chan`` spread
     - 0.627 ns slow, 0.428 ns fast
     - 0.664 ns slow, 0.448 ns fast (3.511 to 4.175 ns)
   * - flat chip, ``hclk`` spread
     - 0.463 ns, 0.208 ns
     - 0.464 ns, 0.206 ns
   * - flat chip, ``scan_clk`` over both trees in shift
     - 0.756 ns slow
     - 0.889 ns slow (hclk registers from 3.179 ns)
   * - flat setup, ``func_full``
     - -0.492 ns (20 endpoints)
     - -0.147 ns (12 endpoints, the partition's ``verify_valid[3]`` path
       in each partition)
   * - flat hold in shift, fast corner
     - -0.072 ns (2 endpoints)
     - -0.069 ns (37 endpoints)

The top's own setup closed. The hold misses in shift grew: they lie between
the hclk tree and the channel tree, which only shift joins; the flow times
the functional modes, where those paths are crossings, so no repair sees
them, and their slack follows how each rebuild places the two trees against
each other (-0.010 ns in the trial, -0.069 ns here). A hold repair with the
shift mode's constraints loaded is the next step; it was not written in this
run. The rewrite request registers see ``clk_chan`` at about 3.75 ns
(``rw_req_tag[14]`` at 3.751 ns), over the 3.70 ns planned, while their
outputs meet the budget.

The whole sign-off run of run 24 (recorded) ended SIGNOFF OPEN on slack
(only the hold in shift above) and ``levels`` (the partition's own run 20 did
not pass); DRC 0 markers (4,994 s), LVS matched, electrical, clocks,
equivalence, structure, crossings, coverage 99.1% and 98.6%, mutants 96.7%
and 90%, IR drop 0.066%: 28 checks passed.
