Release 1.0 notes (draft)
=========================

Both levels are signed off on the layouts of commit e29afc8 (run 33), and no release has been made yet.

The release run from a clean clone has not been made, so there is no
release 1.0 yet; these notes describe the layouts of commit e29afc8, built
by the project's own make in its build folder (partition run 30, top run 31;
the records in ``runs/24_eco_stage.rst`` say how each stage was run). The
partition ``rww_quad`` ended its whole sign-off run with SIGNOFF PASS (29
checks passed). The top ``lysithea_rww`` ended its whole run (run 31) with SIGNOFF FAIL on ``levels`` alone, judged before the partition's run of the same GDS had ended (29 checks passed; ``levels`` alone passes since); Run 33 repeated both whole runs on the same layouts and ended SIGNOFF PASS at both levels, the top's ``levels`` included. The README gives their figures, and
``signoff/pending`` the open items.

The commit of release 1.0 and its run are entered here when that run is made.

Contents
--------

Release 1.0 is the read-while-write verify channel ``lysithea_rww`` as one
hard macro on IHP SG13G2, 3625.92 x 2590.56 um less the monitor's corner of
320 x 320 um. It contains four placements of the partition ``rww_quad``, each
with four tracks and four track buffers, and a top with the codeword-set
mapper, the rewrite queue, the AHB-Lite registers and the clock muxes. The
RTL is frozen as of commit 6cf07fa. :doc:`integration` tells you how to place,
clock, constrain, power and test the block.

Making the views
----------------

Run these from a clean checkout with the installed tools and the kit in
``$PDK_ROOT``:

.. code-block:: sh

   make signoff
   make handoff
   signoff run signoff/rww_quad.toml --release
   signoff run signoff/lysithea_rww.toml --release

``make signoff`` builds both levels to GDS at 8 threads, runs sign-off on
each and then the project's own measurements (``make measure``). ``make
handoff`` writes the views into ``build/handoff``: the GDS with the
partitions merged, the LEF abstract, the final netlists of both levels, their
SPEF at the slow, typical and fast corners, an SDC for each of ``func_full``,
``func_slow`` and ``scan_shift``, a Liberty timing model for each mode and
corner, and the pin order. The two ``--release`` runs must end with SIGNOFF
PASS, with nothing left open, before the views are released.

Figures
-------

Every figure of the release stands in this table, which is updated as a
whole. Setup is taken at the slow corner, and hold at the corner named.

.. list-table::
   :header-rows: 1

   * - figure
     - target
     - today
     - source
     - status
   * - throughput, 16 tracks
     - at least 1.84 Gb/s
     - 1.8419 Gb/s over a fixed window, 0 stall cycles
     - bench ``+test=workload``
     - met
   * - rewrite latency
     - at most 12 cycles
     - 10 cycles
     - bench, every uncontended set
     - met
   * - setup, every mode
     - met
     - partition +0.073 ns, top +0.105 ns, flat chip +0.073 ns
     - runs 30 and 31, ``make flat-timing``
     - met
   * - hold, partition and top
     - met
     - partition +0.050 ns, top +0.053 ns
     - runs 30 and 31
     - met
   * - hold, flat chip
     - met
     - +0.053 ns fast in function; -0.007 ns fast in shift (``rw_req_valid``)
     - ``make flat-timing``
     - open
   * - insertion delay, every mode
     - at most 5.1 ns
     - 4.171 ns at most on ``clk_chan`` (slow), 4.060 ns in shift
     - ``make flat-timing``
     - met
   * - skew on ``clk_chan``
     - at most 0.7 ns
     - 0.531 ns slow, 0.396 ns fast over the flat chip, every mode
     - ``make flat-timing``
     - met
   * - skew on ``hclk``
     - at most 0.6 ns
     - 0.462 ns slow, 0.203 ns fast
     - ``make flat-timing``
     - met
   * - insertion at the rewrite request registers
     - at most 3.70 ns
     - 3.736 ns (``rw_req_tag[15]``), outputs +0.105 ns
     - run 31, ``func_full`` slow
     - open
   * - electrical
     - no miss
     - none at either level
     - runs 30 and 31
     - met
   * - static IR drop
     - at most 1.5% a level
     - partition 0.102% (1.23 mV), top 0.056% (0.67 mV), on the chip grid that
       :doc:`integration` assumes
     - runs 30 and 31
     - met
   * - DRC and LVS
     - clean
     - partition 0 markers and matched, top 0 markers and matched; density not
       checked
     - runs 30 and 31
     - met
   * - levels, top
     - the partition's own run passes on the same GDS
     - passed (run 33); failed in run 31, judged before the partition's run of the same GDS had ended
     - run 33
     - met
   * - antenna, sign-off
     - no miss
     - none at either level
     - runs 30 and 31
     - met
   * - stricter antenna deck
     - no marker
     - top with the partitions merged: 0 markers; partition alone: 4 gates
       at 200.0 to 202.8 against 200 on Metal4
     - ``scripts/check_antenna_strict.sh``
     - open
   * - starting utilization of the partition
     - 52%
     - 51.98% (73.4% final)
     - ``scripts/check_floorplan.tcl``, sign-off
     - met
   * - rate switch
     - within 8 ``clk_slow`` cycles, phases of at least 4.3 ns
     - 5.02 cycles; 4.334, 4.331 and 4.334 ns at the slow, typical and fast
       corners
     - ``make switch-sim-netlist``
     - met
   * - scan
     - 20 chains, every flop
     - 20 chains, 25,209 flops, each flushed
     - ``make scan-sim``
     - met
   * - die area
     - at most 9,394,000 um\ :sup:`2` (top), 1,940,000 um\ :sup:`2`
       (partition)
     - 9,393,163 um\ :sup:`2` and 1,939,461 um\ :sup:`2`
     - runs 30 and 31
     - met
   * - coverage, top and partition
     - 90% of lines and branches
     - 99.1% and 98.6%, 100% and 99.5%
     - sign-off ``coverage``
     - met
   * - mutants, top and partition
     - 85% overall, 70% in control logic
     - 96.7% and 90%, 93.3% and 100%
     - sign-off ``mutants``
     - met
   * - timing models against the layout
     - within 25 ps at every port group
     - every port within 25 ps, 9 modes and corners
     - ``make handoff`` (``scripts/check_timing_model.py``)
     - met

Open items
----------

* Flat timing in shift: ``rw_req_valid`` misses its 0 ns minimum output
  delay by 0.007 ns at the fast corner over the flat chip; the top's own
  sign-off run met it with the partitions timed by their views.
* The rewrite request registers see ``clk_chan`` at 3.736 ns against the
  3.70 ns planned; their outputs meet the budget by 0.105 ns.
* The stricter antenna deck reads 4 gates of the partition alone at ratios
  up to 202.8; in the top's GDS with the partitions merged it reads none,
  which was not traced.
* Sign-off's ``lef`` check of the abstract cannot run (std::bad_alloc), so
  ``scripts/check_abstract.py`` stands in (it passed on these layouts).
* The release run from a clean clone.

Not checked
-----------

Metal density, the chip's own IR drop, dynamic IR drop, electromigration, the
TopMetal2 spacing rule TM2.bR on the chip's straps, scan capture timing and any
test of the SRAM arrays were not checked at the block level. The block has no
memory test access, because the SRAMs' BIST pins are tied off. The timing
models are compared with the layout at every port group (within 25 ps),
and flat timing of the final netlists is the reference. :doc:`integration` gives the details.
