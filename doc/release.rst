Release 1.0 notes (draft)
=========================

Neither level is signed off, and the release run from a clean clone has not
been made. The partition ``rww_quad`` ended its last whole sign-off run (run
20, layout of commit aa7aa70) with SIGNOFF FAIL on a stale pending row and
slack and antenna open (setup -0.147 ns, two antenna nets). The top
``lysithea_rww`` (run 21, the same commit) ended with SIGNOFF OPEN on slack
(setup -0.492 ns), electrical (one pin at 301.5 fF) and ``levels``, which
waits for the partition. The top rebuilt with a setup margin (run 24, commit
c9985e4) ended its whole run SIGNOFF OPEN on slack (hold in shift,
-0.069 ns) and ``levels``, with setup and electrical met, DRC 0 markers and
LVS matched. The README gives their
figures, and ``signoff/pending`` the open items.

The commit of release 1.0 and its run are entered here when that run is made.

The figures table below still comes from the layouts of commit 6da1953 and
is replaced as a whole at release. The
open items stand with their figures in ``signoff/pending``, and the verdicts
are those of the sign-off reports under ``build/signoff``.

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
     - 1.8436 Gb/s
     - bench ``+test=workload``
     - met
   * - rewrite latency
     - at most 12 cycles
     - 10 cycles
     - bench, every uncontended set
     - met
   * - setup, every mode
     - met
     - partition +0.159 ns, top +0.120 ns, flat chip +0.067 ns
     - runs 10 and 11, ``make flat-timing``
     - met
   * - hold, partition
     - met
     - -0.066 ns fast in function (``det_bit[3]``, 5 endpoints), -0.762 ns
       fast in shift (``scan_in``, 9 endpoints)
     - run 10
     - open
   * - hold, top
     - met
     - -1.062 ns slow, -0.718 ns typical, -0.509 ns fast
       (``ahb_haddr[9]``, 2 endpoints)
     - run 11
     - open
   * - hold, flat chip
     - met
     - -1.062 ns slow and -0.509 ns fast in function (the top's AHB-Lite
       path), -0.009 ns fast in shift (``rw_req_valid``)
     - ``make flat-timing``
     - open
   * - insertion delay, every mode
     - at most 5.1 ns
     - 4.768 ns at most (``scan_shift``, slow), 4.064 ns on ``clk_chan``
     - ``make flat-timing``
     - met
   * - skew on ``clk_chan``
     - at most 0.7 ns
     - 1.128 ns over the flat chip, 0.834 ns inside the partition
     - ``make flat-timing``, ``make clock-tables``
     - open
   * - skew on ``hclk``
     - at most 0.6 ns
     - 0.447 ns
     - ``make flat-timing``
     - met
   * - insertion at the rewrite request registers
     - at most 3.70 ns
     - 3.385 ns
     - run 11, ``func_full`` slow
     - met
   * - electrical, partition
     - no miss
     - 3 pins over capacitance (336 fF against 300), ``scan_out[3]``
       without a port buffer
     - run 10
     - open
   * - electrical, top
     - no miss
     - 1 pin over slew (0.652 ns against 0.595), 1 over capacitance (332 fF
       against 300), ``scan_out[16]``, ``scan_in[17]`` and ``scan_in[18]``
       without a port buffer
     - run 11
     - open
   * - static IR drop
     - at most 1.5% a level
     - partition 0.104% (1.25 mV), top 0.092% (1.10 mV), on the chip grid
       that :doc:`integration` assumes
     - runs 10 and 11
     - met
   * - DRC and LVS
     - clean
     - 0 markers and matched at both levels, density not checked
     - runs 10 and 11
     - met
   * - levels, top
     - the partition's own run passes on the same GDS
     - the partition's run 10 is open
     - run 11
     - open
   * - stricter antenna deck
     - no marker
     - 13 gates over the ratio on the top's GDS (9 in the partitions, 4 in
       the top), 58 markers
     - ``scripts/check_antenna_strict.sh``
     - open
   * - placed utilization of the partition
     - at most 62%
     - 65.9%
     - ``scripts/check_floorplan.tcl``
     - open
   * - rate switch
     - within 8 ``clk_slow`` cycles, phases of at least 4.3 ns
     - 5.02 cycles, 4.332 ns (slow), 5.01 cycles, 4.337 ns (fast)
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
     - runs 10 and 11, which came before the goal
     - met, not yet judged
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
   * - timing models with arcs on the rate ports
     - all 115 rate ports
     - none (``func_full`` slow model)
     - ``build/handoff``
     - open

Open items
----------

Each item below is a row marked open in the table above.

* Hold at the partition's inputs. The hold delay on ``det_bit[3]`` falls
  0.066 ns short at the fast corner, and repair did not pad ``scan_in`` into
  the first flop of each chain in shift within the functional setup budget.
* Hold in the top. One AHB-Lite address path into
  ``u_ahb_slave/channel_address[7]`` was not padded by repair on the global
  routes.
* Hold over the flat chip. Besides the top's AHB-Lite path, ``rw_req_valid``
  misses by 0.009 ns in shift at the fast corner.
* Skew on ``clk_chan``. The flat chip spreads 1.128 ns against 0.7 ns, of
  which the partition alone spreads 0.834 ns from its pin with the SRAM clock
  pins included.
* Electrical. Scan stitching joins the chain ends after the port buffers are
  placed, so four scan ports, one of the partition and three of the top, have
  none. The slew and capacitance misses are
  single pins.
* The top's ``levels`` check, which needs a whole run of the partition that
  passes on the same GDS.
* The stricter antenna deck, whose 13 gates have not been read out.
* The partition's utilization after the clock tree, 650 strip repeaters, hold
  buffers and diodes.
* The views. ``make handoff`` stops at its first timing model, because the
  sign-off parasitics name some nets of the top's hierarchy with plain
  slashes where the database escapes them
  (``u_rewrite_queue/u_rewrite_ram/hold7392``). A ``func_full`` slow model
  written from the layout of commit 6da1953 before that stop was added, with
  188 drivers left unannotated, has no timing arc on any ``det_``, ``fmt_``
  or ``rw_req_`` port. It gives ``clk_full`` a clock tree path of 0.56 ns,
  which reaches only the rate mux's own flops and not the 3.5 ns tree behind
  ``clk_chan``. The abstract of the same layout shows the partitions'
  TopMetal1 straps as obstruction rather than as supply pins, so the chip's
  grid cannot place the vias over the partitions that the IR figures assume.
  It is also a full rectangle over the monitor's corner.

Not checked
-----------

Metal density, the chip's own IR drop, dynamic IR drop, electromigration, the
TopMetal2 spacing rule TM2.bR on the chip's straps, scan capture timing and any
test of the SRAM arrays were not checked at the block level. The block has no
memory test access, because the SRAMs' BIST pins are tied off. The timing
models are not compared with the layout, and flat timing of the final
netlists is the reference. :doc:`integration` gives the details.
