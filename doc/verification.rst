Verification
============

The design is verified against its specification at three levels: a Python
reference model, unit tests of the partition and the mapper against it, and a
self-checking testbench of the whole top. Sign-off runs the testbench on the
RTL and on the netlists through the ``signoff`` command.

Reference model
---------------

``model/rww_model.py`` follows :doc:`specification` position by position: the
write side and its boundary list, the correlator with literal 64-position
agreement histories, the search latency, the lock rules, the delay bounds, the
detector with its three path counts, the mapper, the rewrite queue and the
counters. With its checks on, it also fails a run when a score leaves 0 to 64,
when the window reads a word that is not written or already overwritten, or
when an input breaks a formatter rule. ``tests/model`` holds 48 pytest cases
for the review findings. Each was seen to fail on a copy of the model with the
matching rule reverted. ``model/make_cases.py`` writes the replay cases in
``tests/cases``.

Run them with ``python3 -m pytest tests/model -q``.

Unit tests
----------

.. list-table::
   :header-rows: 1

   * - test
     - what it compares
   * - ``tests/unit/run_quad.py``
     - every report and ``lock_lost`` pulse of ``rww_quad``, cycle by cycle,
       against the model, on the three model cases and two random scenarios,
       on each of the four partitions
   * - ``tests/unit/run_mapper.sh``
     - the report register, mapper, status table and rewrite queue with the
       kit's SRAM models: latency, order, disabled tracks, tags across 0x0200
       and overflow

Testbench
---------

``tb/lysithea_rww_tb.sv`` drives all 16 tracks from a head model (true delay,
acquisition offset, drift steps, bit errors, random bursts, flagged dropouts,
PHY gaps and planned slips at set boundaries) and a formatter model (lead-in
set, sets of at least 512 bits, rewrites of earlier tags, tags across 256
boundaries). Its scoreboard is a reference of the specification written in
SystemVerilog (``tb/rww_reference_pkg.sv``), and it checks every rewrite
request and every counter. The bench reads ``OFFSETS`` from the ``DELAY``
clamp bounds at start, because a bench may not read the design's parameters.

.. list-table::
   :header-rows: 1

   * - run
     - checks
   * - ``+test=workload``
     - sustained traffic on 16 tracks at ``clk_full``, every track must lock
       and no track may stall in the throughput window; prints
       ``FIGURE verify_gbps``, ``FIGURE verify_stall_cycles`` and
       ``FIGURE latency_max_cycles``
   * - ``+test=tags``
     - rewrites written while sets complete, tags across 0x7FFF to 0x8000 and
       0x02FF to 0x0300, every tag bit seen at both values, two tracks disabled
   * - ``+test=gaps``
     - PHY gaps of every length from 1 to 64 and dropouts up to 64 on locked
       tracks, which must stay locked with no loss counted
   * - ``+test=ready``
     - random ``rw_req_ready``, then 262 sets with ready low: 257 held, 5
       dropped and counted, ``STATUS.overflow`` set
   * - ``+test=drift``
     - a drift step stays clean while a 16-bit burst is burst; drift to each
       delay bound, then exactly one loss by rule 2; drift steps with
       ``FOLLOW_TH`` of 0, which are followed on a tie with no loss of lock
   * - ``+test=edges``
     - lock jumps of plus and minus 10 over a set boundary, lock exactly at and
       one position before it, 20 errors in the first 60 bits, 63 valid bits
       then a 64-position gap after a move, last-set latency; a follow that
       moves the compare position onto every other set boundary, with the
       head back at *x* - 1 from the next bit and ``BURST_TH`` of 2, so that
       only a count kept at *x* - 1 from the first bit of the set is clean;
       lock at offset 1, and at offset ``OFFSETS``-1 from 62 valid bits that
       start before the track is active and end in a gap up to set 1, which
       must then be a dropout; ``STATUS.wrap_busy`` read while only the track
       with the longest delay has reports left; lock at offset 20 with
       ``FOLLOW_TH`` of 0; gaps of 74 to 80 positions with ``FOLLOW_TH`` of
       0 and head steps inside them, with sets kept clean by thresholds of
       1023
   * - ``+test=chan_reset``
     - an 8.68 ns ``chan_rst_n`` pulse mid-traffic and in each cycle of a read
       or write, an access in the first cycle after, a long reset seen in
       ``BRIDGE``, a wrap starting at the fifth edge after release, and
       pipelined transfers (each address phase in the data phase of the one
       before) that read ``BRIDGE`` and ``ID`` right behind writes of them,
       during a held channel reset and after it
   * - ``+test=ahb_reset``
     - the register map, a 10 ns ``hresetn`` pulse in each cycle under a
       checked wrap, the stale-acknowledge sweep at ``clk_slow``, cut writes
   * - ``+test=both_resets``
     - each reset alone, both together and staggered, from random register
       contents, in each cycle of a transfer between clocks; both pulses in
       scan shift (``scan_mode`` high, ``scan_clk`` at 40 ns) and a return to
       functional mode on the third ``scan_clk`` edge after the release, after
       which every register, counter and ``BRIDGE.error`` keeps its value
   * - ``+test=slow_rate``
     - a wrap at full rate, a switch to ``clk_slow``, a wrap, a switch back and
       a wrap, with all checks
   * - ``+test=cases``
     - the three model cases, compared with their ``expect.hex``

The bench settles some points that the specification leaves open, and these
are its rules:

* Latency is judged on a set with no report of another set from 4 cycles before
  to 1 cycle after its completing report, whose previous request was taken
  before its last bit, with the output empty the cycle before and ready high
  throughout. For a set closed because a jump passed its end, latency counts
  from its real last bit.
* ``rw_req_valid`` must be low from 8 cycles after ``chan_rst_n`` falls until
  the fifth edge after it rises. This is looser than the RTL, which clears
  the output register asynchronously as soon as the reset reaches it, so a
  bench failure here would mean that the clear was lost.
* When a channel reset cuts an access, an error is required only if it falls
  in the first ``hclk`` cycle of the data phase. Later it may end with an error
  or with OKAY and correct read data, and each sweep must see at least one
  error.
* The head model sends no valid bit in the last 2 positions of a wrap.

Throughput figure
~~~~~~~~~~~~~~~~~

The workload run measures throughput over a fixed window of 16,384 channel
cycles that opens 2,048 cycles after the wrap starts. By then every track is
active and locked at the longest delay that the run programs, and the window
closes before the verify side reaches the end of the wrap. In each cycle of the
window, the position of each track is counted in one of three classes:

* compared, when the locked track compared a usable bit with the written bits;
* not usable, when ``det_valid`` is low or ``det_dropout`` is high at the port;
* stalled, when the bit was usable and the track did not compare it.

``FIGURE verify_gbps`` is the number of compared positions divided by the
window's time at the ``clk_full`` period of 8.680 ns. A track adds at most one
position per cycle, so the figure can never exceed 16 bits per cycle
(1.8433 Gb/s). ``FIGURE verify_stall_cycles`` is the number of window cycles in
which any track stalled, and the run fails when it is not zero. The PHY gaps
and flagged dropouts of the workload leave some positions unusable, which keeps
the figure a little below the maximum.

The ports show no compare, so the class of each position is taken from the
lock and set state of the bench's reference. That state stands for the design
because the scoreboard matches every request, counter and ``STATUS`` read of
the wrap against the reference, and the run prints how many sets of the window
were requested and matched at the ports. Note that a stall inside the design
which the reference does not share is not in the stall count. It is caught only
where it changes a request, a counter or ``STATUS``.

.. list-table::
   :header-rows: 1

   * - run
     - compared
     - not usable
     - stall cycles
     - ``verify_gbps``
   * - ``+test=workload``, commit dea29e2
     - 261,948 of 262,144
     - 196
     - 0
     - 1.8419

The stall check was seen to fail on a copy of the bench that inverts 64 bits of
track 5 in the middle of the window. The track lost lock in the reference and
in the design alike, the scoreboard passed, and the window counted 133 stall
cycles (1.8414 Gb/s). A copy that opens the window at the wrap start counted
1,083 stall cycles and gave 1.7580 Gb/s, below the specification's limit.

Own checks
----------

.. list-table::
   :header-rows: 1

   * - check
     - command
     - seen to fail on
   * - rate-switch simulation
     - ``bash tests/clock/run_switch_sim.sh``
     - ``--min-phase 4.4``, and the patch ``tests/faults/rate_mux_rising_enable.patch``
   * - four-state reset check
     - ``python3 tests/xcheck/run_xcheck.py``
     - a top whose ``ahb_hresp`` is driven X
   * - registers that another clock domain captures
     - ``python3 scripts/check_crossing_sources.py``
     - the patch ``tests/faults/bridge_held_reset.patch``, which gives the
       AHB side's held access registers the AHB reset again (CI runs both)
   * - rate-switch simulation on the final netlist
     - ``make switch-sim-netlist``
     - a missing SPEF, a renamed rate-mux cell, an SDF from another netlist,
       one mux net cut from the SPEF, ``--min-phase 4.335``
   * - scan shift through every chain
     - ``make scan-sim``
     - a cut chain link (SCD tied), a scan enable tied low in the partition
       and in the top
   * - flat timing of the chip
     - ``make flat-timing``
     - a missing SPEF, a renamed cell, a SPEF with nets cut or renamed
   * - flat timing summary
     - ``python3 scripts/check_flat_summary.py SUMMARY`` (in ``make flat-timing``)
     - the committed summaries with a negative setup and hold slack, and
       with a row not computed, a short row, a missing mode and corner and
       a row marked met with a violated endpoint
   * - insertion delay and skew of the flat chip
     - ``make clock-limits`` (in ``make measure``)
     - the committed clock tables with one insertion delay and two
       spreads over their limits, with a short row, a row not computed,
       missing modes, corners and trees and sinks on neither tree, and an
       empty table
   * - clock table per mode, each level alone
     - ``make clock-tables``
     - a missing database
   * - TopMetal2 and keep-out
     - ``make layout-checks``
     - a GDS with one TopMetal2 shape and one Metal1 shape in the keep-out
   * - IR feed points
     - ``python3 floorplan/power_sources.py ... --check``
     - a moved feed point
   * - nets open in an extraction (the ECO stage's)
     - ``python3 flow/scripts/spef_opens.py SPEF EXPECTED``
     - sign-off's SPEF of run 27, where it named ``scan_clk`` as sign-off's
       parasitics check did; a file that is no SPEF
   * - stricter antenna deck on the filled GDS of each level
     - ``make antenna-strict`` (in ``make measure``;
       ``scripts/check_antenna_strict.sh``)
     - the final GDS of both levels of commit 6da1953 (58 markers on 6 gate
       pins, ``runs/15_antenna_strict.rst``)
   * - antenna report reader (the ECO stage's)
     - ``antenna_gates`` in ``flow/scripts/eco.tcl``
     - a report with a garbled ratio line (run by hand with ``tclsh``, see
       ``runs/24_eco_stage.rst``)
   * - abstract against the GDS, supply pins under the feed points, outline
     - ``scripts/check_abstract.py`` (in ``make handoff``)
     - an abstract with ``u_quad1``'s 24 straps a net removed, one without
       its ``OVERLAP`` shapes, one whose ``OVERLAP`` is the full rectangle, a
       feed-point file that cannot be read
   * - chip constraints against flat timing
     - ``scripts/check_chip_sdc.py`` (in ``make handoff``)
     - a ``func_full`` fast file without the hold exception from ``hclk`` to
       ``clk_chan`` (-0.663 ns against +0.064 ns, run 36), a misspelled pin,
       a missing file, a garbled flat-timing summary
   * - filler's kept nets
     - ``flow/scripts/fill.py``
     - a list of net names that the DEF does not hold
   * - power table
     - ``make power-table``
     - the partition's VCD given for the chip's (every pin unannotated),
       sessions that did not finish

The crossing-source check reads the RTL with Yosys and finds each register's
clock domain from the clock ports behind its clock pin (``scan_clk`` counts
only where no other clock reaches it). It follows every register's output
through logic to the registers and SRAMs of other domains. A capture that is
not the first stage of a synchronizer must take only sources that have no
asynchronous reset, because its qualifier, the synchronized request or
acknowledge, lags the source domain's reset by two edges, and a clear spread
over the capture edge would give it a mix of held and cleared bits. The clock
switch's two select samplers are allowed, with their reason in the script.
On the current RTL it finds four held captures (the channel side's
``access_write``, ``access_address`` and ``access_write_data``, and
``ahb_hrdata`` from the channel registers' read data), six synchronizers and
the two allowed samplers.

Flat timing fails when a mode and corner has a negative worst slack or a
violated endpoint (setup at the slow corner, hold at both), and when a row
of its summary is missing or cannot be read. The judgement is
``scripts/check_flat_summary.py``, which you can also run on any
``build/flat_timing/summary.txt``.

The same sessions write ``build/flat_timing/clocks.txt``, with one row for
each clock and tree in each mode and corner: the clock pins of registers and
SRAMs, their earliest, latest and mean arrival from the clock's port, and
the spread. A sink's tree is found by tracing the clock network forward from
the output of its test mux (``u_chan_test_mux`` or ``u_hclk_test_mux``).
In ``scan_shift``, where both trees carry ``scan_clk``, each tree therefore
has its own row, and a row under the tree ``both`` gives the two together.
``make clock-limits`` holds the latest arrival of every row to the
specification's insertion delay limit and the spread of each tree's rows to
that tree's skew limit (:doc:`specification`, Clock tree and Skew budget).
The row over both trees is printed for information. The check prints each
row with its margins, and it fails on a row that cannot be read, a mode,
corner or tree without a row, sinks that neither test mux reaches, and an
empty or missing table. The tables of ``make clock-tables`` are printed for
each level alone and are not held to the limits, because the top's table
counts the partition pins and the rate mux's synchronizer as sinks.

In run 37 (``runs/28_bridge_layout.rst``, the layouts after the register
bridge's mend), ``make measure`` failed, as it should, on flat timing: hold
in ``scan_shift`` at the fast corner missed by 0.067 ns at 33 endpoints, the
``rw_req_*`` outputs. In run 38 (``runs/29_shift_hold_reference.rst``, the
top's ECO stage holding those outputs to the flat chip's hold) ``make
measure`` passed: flat timing met every mode and corner (hold in shift
+0.007 ns at ``rw_req_mask[2]``, setup +0.005 ns in ``func_full`` at
``rw_req_mask[9]``, +0.937 ns in ``func_slow``, +2.896 ns in shift, hold
+0.064 ns in function), the clock limits held (the channel tree's skew
0.614 ns at the slow corner against 0.7 ns), the switch simulation passed
(shortest phase 4.336, 4.334 and 4.337 ns at the slow, typical and fast
corners, longest switch 5.02 ``clk_slow`` cycles), every chain shifted (4
chains of 5,611 flops, 20 chains of 25,209 flops), and nothing lay on
TopMetal2 or in the keep-out. ``make handoff``'s checks passed on the same
layouts: the timing models within 25 ps at every port in 9 modes and
corners, the abstract, and the chip constraints within 0.2 ps of flat
timing in every mode at both corners.

In run 36 (the layouts of release 1.0 with the filler of commit 69b5826,
``runs/27_fill_and_handoff.rst``), flat timing with the filler met every
mode and corner (setup +0.021 ns in ``func_full``, hold +0.064 ns in
function and +0.003 ns in ``scan_shift`` at the fast corner), the layout
checks passed on the filled GDS, and ``make handoff``'s checks passed: the
timing models within 25 ps at every port, the abstract with all 2,464 feed
points on a pin, and the chip constraints within 0.4 ps of flat timing.

In the release 1.0 run (commit 6f2bdd4, from a clean clone,
``runs/26_release_1_0.rst``), ``make measure`` passed every check: flat
timing met every mode and corner (setup +0.036 ns in ``func_full``, hold
+0.053 ns in function and +0.005 ns in ``scan_shift`` at the fast corner),
the switch simulation passed at the slow, typical and fast corners (shortest
phase 4.334, 4.331 and 4.334 ns, longest switch 5.02 ``clk_slow`` cycles),
every chain shifted (4 chains of 5,611 flops in the partition, 20 chains of
25,209 flops in the chip), and nothing lay on TopMetal2 or in the keep-out.

On the final layouts of runs 30 and 31 (commit e29afc8), ``make measure``
passed the switch simulation at the slow, typical and fast corners
(shortest phase 4.334, 4.331 and 4.334 ns, longest switch 5.02 ``clk_slow``
cycles), shifted every chain (4 chains of 5,611 flops in the partition, 20
chains of 25,209 flops in the chip), and found nothing on TopMetal2 and
nothing in the keep-out. Flat timing met setup in every mode and hold in
function, and missed hold in ``scan_shift`` at the fast corner by 0.007 ns
at the output ``rw_req_valid``.

On the final layouts of runs 10 and 11, the switch simulation passed at the
slow and fast corners (min phase 4.332 and 4.337 ns, longest switch 5.02 and
5.01 ``clk_slow`` cycles), every chain shifted its patterns (4 chains of 5,611
flops in the partition, 20 chains of 25,209 flops in the chip), and both GDS
hold nothing on TopMetal2 and nothing in the keep-out. Flat timing met setup in
every mode and missed hold on one AHB-Lite path of the top; its figures are in
``runs/11_top_first_signoff.rst``. The clock table script was not shown to
fail on a bad input.

Continuous integration
----------------------

``bash .ci/run`` runs the model tests, the unit tests and the own
simulations, then the summary and clock-limit checks on the committed
inputs in ``tests/cases/flat_timing``. Each good input must pass, and each
bad one must exit with status 1 and print the lines that name its misses,
so that a crash does not count as a caught miss. The crossing-source check
runs on the RTL and on the RTL with ``tests/faults/bridge_held_reset.patch``,
where it must fail the same way. Next come ``signoff run
--only lock,design,bench,coverage,mutants`` on both levels, both levels
through global placement with the flow and floorplan checks, the IR feed
points, and early sign-off on both levels.

Mutants
-------

``signoff run signoff/lysithea_rww.toml --only coverage,mutants`` caught 29 of
30 mutants over all modules and 19 of 20 in control logic, with 99.1% of lines
and 98.6% of branches covered. Of the first five survivors, three are now
caught by bench phases written for them (``scan_mode`` holding the channel
reset in ``+test=both_resets``, a follow that opens a set in
``+test=edges``, and ``FOLLOW_TH`` of 0 in ``+test=drift``). Two change
nothing that the specification defines at the ports, which was shown by
miters in SymbiYosys (k-induction, z3) on copies of the modules. The miter
files were scratch files and are not kept.

* The slow-side reset synchronizer of the rate mux releasing one ``clk_slow``
  edge early only matters while ``CTRL.rate_slow`` is set within two
  ``clk_slow`` edges of a channel reset's release, which the register cannot
  be, because it is cleared by that reset and is written again at least four
  ``clk_chan`` edges and one bridge transfer later.
* The write packer's read turn leaving reset at 2 instead of 0 only changes in
  which cycle of four a track's copy of its boundary entry is refreshed. The
  copies are equal once the pointer and the entry have been unchanged for 6
  cycles, and the detector reads its copy more than 100 cycles after any such
  change.

The partition's own configuration draws its mutants inside ``rww_quad``.
``signoff run signoff/rww_quad.toml --only bench,mutants`` caught 28 of 30
mutants over all modules and 19 of 20 in control logic. Five of its eight
survivors are now caught by the last phase of ``+test=edges``.

.. list-table::
   :header-rows: 1

   * - mutant
     - what the ports show
   * - the comparator node of offsets 0 and 1 passes the lower score up
     - a track whose best offset is 1 never reaches ``LOCK_TH``, so all its
       sets are dropouts
   * - the lower bound of the near test of the last pair is stuck false
     - with ``FOLLOW_TH`` of 0, a track locked at offset 20 takes its own
       offset as far from *L*, so rule 3 drops every lock at once
   * - ``close_last`` is stuck at 1
     - the track's busy flag falls right after the wrap start, so
       ``STATUS.wrap_busy`` reads 0 while only this track, which has the
       longest delay, still has reports left
   * - bit 3 of the nominal position is stuck at 1
     - the track becomes active about *D*/2 positions early, locks on bits
       that arrive before *q* - *m* - *H* reaches 0, keeps lock through a gap
       and reports set 1 clean instead of dropout
   * - bit 0 of *E*\ :sub:`+1` after a follow to *L*\ +1 is stuck at 1
     - two follows with no bit compared between them, in a gap with
       ``FOLLOW_TH`` of 0, leave the counts one too high, and a later clean
       set adds one bit error too many

The other three change nothing at the top's ports.

* Bit 2 of the settle counter's decrement inverted makes the counter run
  4, 7, 2, 5, 0 instead of 4, 3, 2, 1, 0, and only its zero state is read.
  A miter of ``rww_lock_tracker`` against a copy with the change, with reset
  and wrap start in the first cycle and equal outputs asserted in every later
  cycle, was proven by SymbiYosys with ``abc pdr``. The same miter fails at
  step 4 when the decrement runs 4, 2, 0.
* The written flag of window bit 16 stuck at 1 only changes the leaving-bit
  update of offset 16, and only while that bit holds a position at or past the
  end of the wrap or a flag left from the previous wrap. The first happens at
  least 48 positions after the track has passed its end entry, when it makes
  no more decisions, and its scores are cleared at the next wrap start. The
  second needs a usable bit within 9 cycles of the wrap start, but a track
  becomes active no sooner than *D*\ :sub:`min` + *H* - 4 = 416 cycles after
  it.
* ``report_errors`` of a track loaded in every cycle, instead of with
  ``close_valid``, differs only in cycles without a report. The top's report
  register takes it only with ``rep_valid``, so no counter or request sees
  it. The change shows only at the partition's own ``rep_errors`` port.

After each track came to pack its own write word (``rww_track_write``),
``signoff run signoff/rww_quad.toml --only lock,design,bench,coverage,mutants``
on the new RTL caught 28 of 30 mutants over all modules (93.3%) and every
mutant in control logic, with 100% of lines and 99.5% of branches covered. One survivor is the settle counter above. The other, bit 31 of a
track's word register stuck at 0 where the register is copied into the write
word of a partial last word, changes only a bit past the end of the wrap. A
partial word is written only when the wrap stops with the bit position between
1 and 31, so its bit 31 never holds a written position, and the written flag
that the window keeps for each bit stops the correlator and the detector from
reading it. Three narrower miters in SymbiYosys support this, and none
covers the whole partition, whose legal inputs need about 900 cycles of depth:

* The packer with the original and the mutated track write module, from
  reset and with no assumption, writes the same value into every bit below the
  wrap's end, and a partial word comes only with the wrap's end, an end
  position between 1 and 31 and the end word's address (k-induction at depth
  4 with z3, and ``abc pdr``). Sticking bit 0 instead fails at step 3.
* ``rww_read_control`` never flags as written a position at or past the end,
  so bit 31 of the end word is never flagged (k-induction at depth 6 with z3).
  This holds only where the read front is at or behind the end when the wrap
  ends, which the delay bounds of the specification give but which was
  assumed, not proven.
* Two copies of the correlator and detector whose window bits differ only
  where the written flag is low keep every output and every register equal
  (k-induction at depth 3 with z3, 24 offsets). Dropping the flag from one
  error term of the detector gives a counterexample at step 4.

The top's mutant run on the same RTL (``signoff run signoff/lysithea_rww.toml``,
mutants check passed) left one new survivor of the same kind: a track's
``word_full`` stuck at 1, which makes the track take the written bit into bit
31 of every word it holds. A full word is written the same, and a partial last
word differs only in bit 31, which the argument and the miters above cover.

The miter files were scratch files and are not kept.
