Output hold in shift over the flat chip
=======================================

On the layouts of commit e29afc8 (runs 30, 31 and 33) flat timing missed one
endpoint: in ``scan_shift`` at the fast corner the output ``rw_req_valid``
missed its 0 ns minimum output delay by 0.007 ns, while the top's own
sign-off run timed it at +0.123 ns. This record covers runs 34 and 35, which
mend it in the top's ECO stage.

The cause
---------

In ``scan_shift`` the constraints count the output budgets from the mean
clock arrival at the registers (``at_mean_arrival scan_clk``, which names
the register clock pin nearest the mean as the reference pin). The two
timings choose different pins:

.. list-table::
   :header-rows: 1

   * - timing
     - registers seen
     - reference pin
     - ``rw_req_valid`` hold, fast
   * - top's sign-off (run 33)
     - the top's own (the partitions are timing views)
     - ``u_report_register/report_tag[250]``
     - +0.123 ns
   * - ``make flat-timing`` (runs 30, 31)
     - every register of the chip, 25,244 on ``scan_clk``
     - ``u_quad2/.../u_correlator/score[0][30]``, at 1.611 ns
     - -0.007 ns

The launch path is the same in both (``rw_req_valid``'s register clocked at
1.441 ns, data at the port at 1.654 ns); the chip's mean lies 0.130 ns later
than the top's own. The chip's figure is the one an integrator meets, so the
top's outputs need that much more hold than the top's own run asks for.

The fix
-------

``flow/scripts/eco.tcl`` takes ``ECO_OUTPUT_HOLD_EXTRA`` off the minimum
output delay of every output port in a ``scan_shift`` session, from the
reference pin that the constraints chose in that session, before hold
repair. ``flow/lysithea_rww/eco.mk`` sets it to 0.10 ns: with the 0.05 ns
hold margin an output then keeps about 0.02 ns over the flat chip. The
constraints that sign-off and the views read are unchanged.

Run 34 (working tree on commit 54ac008) first added +0.10 ns to the minimum
output delay, taken from a new ``at_mean_arrival`` call. It changed nothing:
a positive minimum output delay loosens hold, and the new call named another
pin (``report_tag[33]``) than the constraints had, so the constraint stood
beside the old one. A probe session on the top's routed database, with
estimated parasitics, read ``rw_req_valid``'s hold::

    as constrained                                  0.19 ns
    +0.10 ns from a new at_mean_arrival pin         0.17 ns
    +0.10 ns from the constraints' own pin          0.19 ns
    -0.10 ns from the constraints' own pin          0.09 ns

Run 35 (commit 6f2bdd4, ``make top-final``) took -0.10 ns from the
constraints' pin. The ``scan_shift`` session put 22 hold cells where run 31
put 21; the new one, ``hold8595`` (``sg13g2_dlygate4sd3_1``), went on
``rw_req_valid``. The flow's session then read the output's setup at
-0.576 ns, sized that cell to ``sg13g2_buf_8`` and took out the balance
stage ahead of ``rw_req_tag[15]``'s register, as in run 31::

    scan_shift
    eco: minimum output delay -0.100 ns on every output from u_bridge_channel/access_address[0]$_DFFE_PN0P_/CLK in this session
    eco: routed database: worst setup 2.931 ns, worst hold -0.065 ns
    eco: 22 cells changed or added, 22 placed anew, 44 nets to route again
    eco: round 1, extracted: worst setup 2.931 ns, worst hold 0.057 ns
    flow (func_full with scan_en free)
    eco: routed database: worst setup -0.576 ns, worst hold 0.040 ns
    eco:   rw_req_tag[15]: clock_balance_217 ahead of u_rewrite_queue\/rw_req_tag\[15\]$_DFFE_PN0P_ taken out
    eco:   hold8595: sg13g2_dlygate4sd3_1 to sg13g2_buf_8, moved 0.0 um
    eco: round 1, extracted: worst setup 0.036 ns, worst hold 0.053 ns

The partition's stage ran again (its script had changed) and wrote the same
database.

Results
-------

``signoff run signoff/lysithea_rww.toml --only parasitics,timing`` on run
35's top (``build/signoff/top_run35``): setup +0.036 ns (the output
``rw_req_valid``), hold +0.053 ns, 8 checks passed. ``make flat-timing`` on
that top with the partition of run 33 (same database):

.. list-table::
   :header-rows: 1

   * - mode, corner
     - runs 30 and 31 (setup / hold)
     - run 35 (setup / hold)
   * - ``func_full`` slow
     - +0.073 / +0.229
     - +0.036 / +0.229
   * - ``func_full`` fast
     - \- / +0.053
     - \- / +0.053
   * - ``func_slow`` slow
     - +1.099 / +0.229
     - +1.099 / +0.229
   * - ``func_slow`` fast
     - \- / +0.053
     - \- / +0.053
   * - ``scan_shift`` slow
     - +2.931 / +0.199
     - +2.931 / +0.199
   * - ``scan_shift`` fast
     - \- / -0.007 (``rw_req_valid``)
     - \- / +0.005 (``rw_req_tag[5]``)

Flat timing now meets every mode and corner. The price is the output setup
of ``rw_req_valid`` in function: +0.036 ns where it was +0.127 ns, since
the hold cell stays in its path. ``clk_chan`` over the flat chip is
unchanged (0.531 ns slow, 0.396 ns fast).

The rewrite request registers, planned at 3.70 ns of insertion, sit at 3.73
to 3.77 ns over the flat chip at the slow corner in ``func_full`` (the
latest is ``rw_req_valid``'s; an ``sta`` session of
``scripts/flat_timing.tcl`` with ``report_checks -from`` each register's
clock pin, run 35's top). That item stays open.

The release run (:doc:`26_release_1_0`) builds this commit from a clean
clone.
