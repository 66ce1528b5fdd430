Output hold in shift against the chip's mean arrival
====================================================

On run 37's layouts ``make flat-timing`` missed hold in ``scan_shift`` at the
fast corner at 33 endpoints, the ``rw_req_*`` outputs, by -0.067 ns at
``rw_req_mask[10]``, while the top's own sign-off met them. The layouts before
run 37 met the same check (+0.005 ns on release 1.0). This record covers run
38, which mends the cause in the top's ECO stage and lays the top out again
from its routed database.

The cause
---------

In ``scan_shift`` the constraints count every output budget from the mean
clock arrival at the registers (``at_mean_arrival``, which names the
register nearest the mean). Three things met at the rewrite request outputs:

* The top's own timing, in its flow and in its sign-off, sees only the top's
  own registers, since the partitions are timing views. Over the flat chip
  the mean takes in the 22,444 partition registers too, which lie later:
  1.782 ns against 1.529 ns at the fast corner on run 37.
* The top's ECO stage made up for that with a fixed figure
  (``ECO_OUTPUT_HOLD_EXTRA`` = 0.10 ns, set on the layouts of e29afc8,
  whose difference was 0.130 ns). On run 37 the difference was larger, and
  the stage's ``scan_shift`` session read +0.040 ns and changed nothing.
* The stage's second session, in the flow's mode, met two outputs' setup
  misses (``rw_req_mask[12]`` and ``rw_req_tag[14]``, -0.091 ns) after
  ``repair_timing`` had stopped on RSZ-0074, by taking out the clock stage
  ahead of each launching register. All 33 registers hang below one clock
  gate (``_1170_``) with two such stages ahead of it, and each of the two
  outputs took one of them: 0.23 ns at the slow corner, about 0.09 ns at the
  fast one, for the whole group. Before that session the outputs' hold over
  the flat chip read -0.005 ns at worst (a probe session with the chip's
  mean, below); after it, -0.067 ns.

The mend
--------

``flow/scripts/eco_chip_hold.tcl``, sourced by the ECO stage
(``flow/scripts/eco.tcl``) in the top's flow-mode session:

* The chip's mean arrival is worked out from the layout: the top's own
  registers, and below each partition pin the partition's mean register
  latency and its register count, which the partition's abstract step now
  writes (``rww_quad_latency_signoff_fast.txt``, ``rww_quad_registers.txt``).
  The latency is taken with sign-off's capacitance of the corner: with the
  extraction's nominal capacitance, which the views use, it read 1.037 ns at
  the fast corner against 0.995 ns with sign-off's 0.88 times, and only the
  second put the chip's mean where flat timing does.
* The ``rw_req_*`` outputs get a minimum output delay on ``clk_chan`` from the
  channel test mux's output, which asks them for the hold that flat timing
  asks in shift (the reference's early arrival), less 0.04 ns so that the
  stage's 0.05 ns hold margin leaves them 0.01 ns over the flat chip. The
  session times the flow's mode, in which ``clk_chan`` runs through the same
  tree below the test mux as ``scan_clk`` in shift, so that the outputs'
  setup in function is timed beside that hold. The estimate agreed with flat
  timing to the picosecond on one trial below (-0.005 ns at
  ``rw_req_mask[1]`` both ways) and within one on run 38 (+0.008 against
  +0.007 ns).
* Rounds of the session's own run ahead of the stage's rounds, each on
  extracted timing and each routed and extracted before the next. While an
  output misses setup and none has been padded, a round takes out one clock
  stage. Otherwise it pads each output still short of hold by one step, the
  smallest that covers what is missing among the driver taken one size down
  (to ``sg13g2_buf_2``, then ``sg13g2_buf_1``) and a stage of
  ``sg13g2_buf_1`` or ``sg13g2_buf_2`` right ahead of the driver, where the
  output's setup allows it. A padded output
  that ends below the 0.02 ns setup margin gets its last step taken back.
* ``ECO_OUTPUT_HOLD_EXTRA`` and its block in ``eco.tcl`` are gone; the
  partition's stage sets none of the new settings, and its databases came
  out the same as before (md5).

Trials
------

Each trial ran the flow-mode session of the top's ECO stage on run 37's
``5_4_eco_scan_shift.odb`` (the ``scan_shift`` session changes nothing
there), at 8 threads; probes ran on its input or output with 4 threads.

.. list-table::
   :header-rows: 1

   * - trial
     - what it showed
   * - the outputs' hold asked from a partition pin, with the partitions'
       latency at the nominal capacitance
     - the reference was taken at its late arrival less the common path's
       pessimism (0.44 ns), 0.025 ns off the early arrival; and the chain
       ends ``scan_out[*]`` lost 1.26 ns of setup, since OpenSTA keeps one set
       of delays a clock edge whatever the reference pin (they are left out)
   * - the same from the test mux's output, and ``repair_timing -hold``
     - ``repair_timing -hold`` inserted nothing: it takes a delay cell and
       inserts only where setup exceeds that cell's delay at the port's load
       (0.25 ns or more at the slow corner); with the delay cells barred it
       padded 15 outputs whose setup was over 0.27 ns and left the rest
   * - a setup repair first, with the outputs' nets routed again
     - ``repair_timing`` stopped on RSZ-0074 again (``net886``, the output net
       of ``rw_req_mask[6]``'s register), and held nets did not help it: it
       left the setup misses as they were
   * - padding on estimates of the new nets
     - -0.019 ns of setup before routing, -0.162 ns after it
   * - rounds on extracted timing, stages at the register allowed
     - a stage at the register, which then drives the 200 um net to the
       output's driver, cost 0.151 ns of setup where a probe had read
       0.053 ns; the stage's own rounds then took out the second clock
       stage
   * - rounds with stages at the driver and taking back
     - flat timing with the filler: hold in shift -0.005 ns at
       ``rw_req_mask[1]``, -0.004 ns at ``rw_req_mask[2]``, -0.001 ns at
       ``rw_req_tag[9]``; setup +0.013 ns at ``rw_req_mask[12]``
   * - the same with the driver taken down to ``sg13g2_buf_2`` as the
       smallest step, and taken back too
     - flat timing: hold in shift -0.000 ns at ``rw_req_mask[8]``, one
       endpoint; setup +0.011 ns
   * - the same, with the driver step, taking back both kinds of step and
       up to 10 rounds (run 38)
     - the rounds ended after 8 with the outputs at +0.021 ns of setup and
       +0.008 ns of hold over the flat chip as the session read them; flat
       timing read +0.005 ns and +0.007 ns

Each trial took 10 to 25 minutes. Every trial but the first ran through
``make top-final`` in the project's build; the last one is run 38. The
quick flat figures of the trials came from ``signoff run ... --only
parasitics`` into a folder of their own and ``make flat-timing`` on it.

Run 38
------

Commit ed2834e, built in the project's checkout on run 37's databases: the
partition's stages from its ECO on (``eco.tcl`` had changed) and its
abstract, the top's from its ECO stage on, at 8 threads.

.. list-table::
   :header-rows: 1

   * - step
     - start
     - end
   * - ``make quad-final quad-abstract``: the partition's ECO, final steps,
       filler and views, and the abstract again with its last script
     - 19:47
     - 20:00
   * - ``signoff run signoff/rww_quad.toml -j 7``, beside the top's trials
     - 20:01
     - 20:21
   * - ``make top-final``, the last trial (run 38)
     - 22:29
     - 22:52
   * - ``signoff run signoff/lysithea_rww.toml -j 8 --record``, beside a CI
       dry run from a clone of ba5f641 with an empty ``HOME``
     - 22:52
     - 23:40
   * - ``make measure``, beside ``make handoff``
     - 23:40
     - 23:55

The partition's ECO stage read its layout as in run 37 and changed the same
cells, and its ``5_route.odb``, ``6_final.odb``, netlist, DEF and timing
views came out the same files, byte for byte (md5). Its GDS was written
again. Its abstract step now also wrote::

    abstract: mean register latency 1.037 ns at fast
    abstract: 5611 registers on clk_chan
    abstract: mean register latency 0.995 ns at fast with sign-off's capacitance

The top's ECO stage, flow-mode session (``5_4_eco_flow.log``)::

    eco: chip hold: 2663 top registers on clk_chan, early at 1.494 ns on average, fast corner
    eco: chip hold: u_quad0/clk early at 0.742 ns, 5611 registers below it
    eco: chip hold: u_quad1/clk early at 0.691 ns, 5611 registers below it
    eco: chip hold: u_quad2/clk early at 0.686 ns, 5611 registers below it
    eco: chip hold: u_quad3/clk early at 0.725 ns, 5611 registers below it
    eco: chip hold: as flat timing would read it, worst output hold -0.005 ns at rw_req_valid
    eco: chip round: clock_balance_296 ahead of _1170_ taken out, for rw_req_mask[12]
    eco: chip round 1, extracted: worst setup 0.025 ns, worst hold 0.010 ns
    eco: chip round 2, extracted: worst setup -0.047 ns, worst hold 0.042 ns
    eco: chip round 3, extracted: worst setup 0.018 ns, worst hold 0.038 ns
    eco: chip round 4, extracted: worst setup -0.008 ns, worst hold 0.048 ns
    eco: chip round 5, extracted: worst setup 0.024 ns, worst hold 0.042 ns
    eco: chip round 8: nothing to do; outputs at setup 0.024 ns (rw_req_tag[15]), hold 0.048 ns (rw_req_mask[2]) in this session
    eco: ECO database: worst setup 0.021 ns, worst hold 0.048 ns

(the session's hold at these outputs is the flat chip's plus 0.04 ns). One
of the two clock stages ahead of the rewrite request registers' clock gate
went, and 22 stages of padding (3 ``sg13g2_buf_1``, 19 ``sg13g2_buf_2``)
and 13 smaller output drivers (8 ``sg13g2_buf_2``, 5 ``sg13g2_buf_1``)
stand on the outputs. The rewrite request registers see ``clk_chan`` at
3.743 to 3.759 ns over the flat chip at the slow corner in ``func_full``
(late arrival, a session of ``scripts/flat_timing.tcl``), against 3.70 ns
planned.

Results
-------

Sign-off, from the two reports (``report.json``):

* ``rww_quad``: SIGNOFF PASS, 30 checks passed; setup +0.073 ns, hold
  +0.050 ns, the record check 18 of 18 (the same figures as release 1.0);
  ``drc`` with the main and extra decks, the density deck left to the top.
* ``lysithea_rww``: SIGNOFF OPEN, 29 checks passed, open on one item,
  ``drc`` ``rule/TM2.c`` (TopMetal2's global density, a ``tool:`` row in
  ``signoff/pending``); every other density rule passed on the whole block
  (Activ 40.53%, GatPoly 15.63%, Metal1 to Metal5 42.10, 39.56, 37.49,
  38.54 and 40.32%, TopMetal1 28.29%). ``lvs`` passed 12 of 12 items, the
  partition taken as clean from its passing run, and ``levels`` passed. The
  kit's extra rules were left out (``decks.extra_rules = false``, a
  ``tool:`` row).

.. list-table::
   :header-rows: 1

   * - figure
     - run 37
     - run 38
   * - top setup, ``func_full`` / ``func_slow`` / ``scan_shift``, slow
     - +0.116 / +1.191 / +2.898 ns
     - +0.021 (``rw_req_tag[15]``) / +1.191 / +2.898 ns
   * - top hold, function / shift, fast
     - +0.088 / +0.043 ns
     - +0.088 / +0.043 ns
   * - flat setup, ``func_full`` / ``func_slow`` / ``scan_shift``, slow
     - +0.052 / +0.937 / +2.896 ns
     - +0.005 (``rw_req_mask[9]``) / +0.937 / +2.896 ns
   * - flat hold, function / shift, fast
     - +0.064 / **-0.067 ns** (33 endpoints)
     - +0.064 / +0.007 ns (``rw_req_mask[2]``)
   * - ``clk_chan`` over the flat chip, slow
     - 3.576 to 4.194 ns (0.617)
     - 3.577 to 4.190 ns (0.614)
   * - rewrite request registers' ``clk_chan``, slow, flat
     - 3.649 to 3.742 ns
     - 3.743 to 3.759 ns
   * - top cell area
     - 358,770 um2
     - 358,785 um2
   * - top power, sign-off
     - 205.14 mW
     - 205.14 mW
   * - top IR drop
     - 0.069% (0.83 mV)
     - 0.069% (0.83 mV)

The outputs' setup in function is where the trade is paid: the top's
sign-off reads +0.021 ns at ``rw_req_tag[15]`` where run 37 read +0.116 ns,
and flat timing +0.005 ns where it read +0.052 ns (then inside a
partition). Both are met.

``make measure`` passed (the lines its checks printed; the flat timing and
clock figures are in the table above)::

    check_flat_summary: PASS: setup and hold met in 6 of 6 modes and corners
    check_clock_limits: PASS: insertion delay within 5.1 ns, clk_chan skew within 0.7 ns and hclk skew within 0.6 ns, 6 of 6 modes and corners
    check_topmetal2: PASS: nothing on TopMetal2 in rww_quad
    check_topmetal2: PASS: nothing on TopMetal2 in lysithea_rww
    check_topmetal2: PASS: keep-out (3305.92, 2270.56) to (3625.92, 2590.56) empty on 14 drawn layers
    PASS: scan shift of rww_quad, 4 chains, 5611 flops, 1531 cycles
    PASS: scan shift of lysithea_rww, 20 chains, 25209 flops, 1531 cycles
    PASS: rate switch corners, 3 of 3 passed (shortest phase 4.336, 4.334, 4.337 ns; longest switch 5.02 clk_slow cycles)

``make handoff`` passed on these layouts, beside ``make measure`` (23:41 to
00:01)::

    check_timing_model: PASS: every port within 25 ps of the layout, 9 modes and corners
    check_abstract: PASS
    check_chip_sdc: every worst slack within its tolerance (the shift hold: 0.0070 ns against 0.007 ns)

CI (``bash .ci/run``) ran from a clone of commit ba5f641 with an empty
``HOME``, beside the top's sign-off: 24 steps passed, none failed, in about
15 minutes.

Not run on run 38's layouts: sign-off's ``--release`` bars, the stricter
antenna deck, and sign-off's ``lef`` check (a ``tool:`` row, not retried).
