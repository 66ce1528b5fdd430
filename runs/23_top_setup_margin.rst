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
RUN24COMMIT), and the top was rebuilt from the tree with it in the project's
own build (run 24 below), since the step after the tree repairs setup with
the same margin.

Run 24
------

RUN24TEXT
