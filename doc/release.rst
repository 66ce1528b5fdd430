Release 1.0 notes
=================

Release 1.0 is commit 6f2bdd4. Both levels are signed off: one build from a
clean clone with an empty ``build/`` (``runs/26_release_1_0.rst``) gave
SIGNOFF PASS for ``rww_quad`` (29 checks passed) and for ``lysithea_rww``
(31 checks passed, ``levels`` included) in ``func_full``, ``func_slow``
and ``scan_shift``, and SIGNOFF PASS again under ``--release`` at both levels
(30 and 31 checks passed, the locked limits compared).
``make measure`` in the same run passed every own check: flat timing in every
mode and corner, the clock tables, scan shift through all 20 chains, the
rate-switch simulation at three corners and the layout checks. ``make
handoff`` wrote every view, and its checks of the timing models and the
abstract passed.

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

Run these from a clean checkout of commit 6f2bdd4 with the installed tools
and the kit in ``$PDK_ROOT``:

.. code-block:: sh

   make signoff
   make handoff
   signoff run signoff/rww_quad.toml --release --out build/signoff/rww_quad_release
   signoff run signoff/lysithea_rww.toml --release --out build/signoff/lysithea_rww_release

``make signoff`` builds both levels to GDS at 8 threads, runs sign-off on
each and then the project's own measurements (``make measure``). ``make
handoff`` writes the views into ``build/handoff``: the GDS with the
partitions merged, the LEF abstract, the final netlists of both levels, their
SPEF at the slow, typical and fast corners, an SDC for each of ``func_full``,
``func_slow`` and ``scan_shift``, a Liberty timing model for each mode and
corner, and the pin order. The stages run at a fixed thread count, so a
rebuild repeats the layout: the release run's databases are the same files,
byte for byte, as those of the project's own build of the same commit.

Figures
-------

Every figure of the release stands in this table, from the release run
unless the source names another. Setup is taken at the slow corner, and hold
at the corner named.

.. list-table::
   :header-rows: 1

   * - figure
     - target
     - release 1.0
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
     - partition +0.073 ns, top +0.036 ns (``rw_req_valid``), flat chip +0.036 ns
     - sign-off ``slack``, ``make flat-timing``
     - met
   * - hold, every mode and corner
     - met
     - partition +0.050 ns, top +0.053 ns, flat chip +0.053 ns in function and +0.005 ns in shift (fast)
     - sign-off ``slack``, ``make flat-timing``
     - met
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
     - 3.73 to 3.77 ns over the flat chip; outputs +0.036 ns
     - ``runs/25_shift_output_hold.rst`` (run 35, the same layout)
     - open
   * - electrical
     - no miss
     - none at either level
     - sign-off ``electrical``
     - met
   * - static IR drop
     - at most 1.5% a level
     - partition 0.102% (1.23 mV), top 0.066% (0.79 mV), on the chip grid that
       :doc:`integration` assumes
     - sign-off ``ir``
     - met
   * - DRC and LVS
     - clean
     - 0 markers and matched at both levels; density not checked
     - sign-off ``drc``, ``lvs``
     - met
   * - levels, top
     - the partition's own run passes on the same GDS
     - passed
     - sign-off ``levels``
     - met
   * - antenna, sign-off
     - no miss
     - none at either level
     - sign-off ``antenna``
     - met
   * - stricter antenna deck
     - no marker
     - 0 markers on the partition alone and on the top with the partitions
       merged
     - ``scripts/check_antenna_strict.sh`` (run 35, the same layout)
     - met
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
     - sign-off ``goals``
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
     - every port group within 25 ps, 9 modes and corners
     - ``make handoff`` (``scripts/check_timing_model.py``)
     - met
   * - abstract against the GDS
     - size, pins, keep-out, obstructions
     - PASS (279 pins, 664 pin shapes, keep-out free below TopMetal2)
     - ``make handoff`` (``scripts/check_abstract.py``)
     - met

Open items
----------

* The rewrite request registers see ``clk_chan`` at 3.73 to 3.77 ns against
  the 3.70 ns planned; their outputs meet the budget by 0.036 ns at
  ``rw_req_valid`` (which carries a hold buffer for the flat chip's shift
  hold) and by 0.105 ns at the others.
* Sign-off's ``lef`` check of the abstract cannot finish on this machine
  (std::bad_alloc while flattening the top's layout, held to 32, 40 and
  44 GB of the machine's 47), so ``scripts/check_abstract.py`` stands in.

Not checked
-----------

Metal density, the chip's own IR drop, dynamic IR drop, electromigration, the
TopMetal2 spacing rule TM2.bR on the chip's straps, scan capture timing and any
test of the SRAM arrays were not checked at the block level. The block has no
memory test access, because the SRAMs' BIST pins are tied off. The timing
models are compared with the layout at every port group (within 25 ps),
and flat timing of the final netlists is the reference. :doc:`integration` gives the details.

Changes since 1.0
-----------------

A reading of release 1.0 as the chip's integrator would read it found six
faults in its hand-off (H1 to H6 in :doc:`design_review`), which are fixed on
main (``runs/27_fill_and_handoff.rst``, run 36). Two faults of the register
bridge then changed the top's RTL after the freeze, so the top was laid out
anew, and both levels were built from an empty ``build/`` and run through
sign-off again in run 37 (``runs/28_bridge_layout.rst``). On that layout flat
timing missed hold in shift at the rewrite request outputs, which the top's
ECO stage now meets against the flat chip's mean clock arrival; run 38 laid
the top out again from its ECO stage on (``runs/29_shift_hold_reference.rst``):
the partition is SIGNOFF PASS, and the top SIGNOFF OPEN on TopMetal2's global density alone.
A stricter antenna deck then found a gate behind the partition's edge over
the antenna ratio in the top's GDS, which sign-off does not see; both levels
now have a diode beside every gate that a route from outside reaches, were
built anew from an empty ``build/`` in run 39 (``runs/30_antenna_diodes.rst``),
and were laid out again from the partition's ECO stage on in run 40
(``runs/31_antenna_margin.rst``): the partition is SIGNOFF PASS, and the top
TOP_RELEASE_VERDICT. On run 40's layouts the flat chip's ``clk_chan`` skew is
0.768 ns at the slow corner, over its 0.7 ns limit, which is open. These
changes are meant for release 1.1, which has not been made yet.

.. list-table::
   :header-rows: 1

   * - change
     - why
     - checked by
   * - The abstract shows every TopMetal1 strap under a feed point of either
       level as a VDD or VSS pin, the partitions' straps included.
     - A chip grid that places its vias only on pins would have fed each
       partition from one end.
     - ``scripts/check_abstract.py``: 2,464 of 2,464 feed points on a pin
       of their net (run 36)
   * - The abstract gives the outline less the monitor's corner as an
       ``OVERLAP`` shape.
     - The chip had to keep out of the corner by hand.
     - ``scripts/check_abstract.py``
   * - ``lysithea_rww.MODE.CORNER.chip.sdc``, self-contained, for the
       netlists read flat; the port-only files are the timing models'
       ``*.model.sdc``.
     - The handed SDC left out ``clk_chan``, the rate mux's case analysis and
       every crossing exception.
     - ``scripts/check_chip_sdc.py`` against ``make flat-timing``
   * - The hand-off SPEF takes sign-off's corners (capacitance times 1.12
       and 0.88) and the filler, instead of the process limits.
     - The chip timed the block on other parasitics than its sign-off.
     - the same check, with the handed SPEF
   * - A power table per mode with its activity (``make power-table``).
     - No document gave a power figure.
     - the table's own checks against the sign-off power figures
   * - Filler at both levels to the kit's density rules, clear of the clock
       and critical nets, with the density deck on in sign-off.
     - The block stood below the kit's minimum densities, and filler added
       later would have gone untimed.
     - sign-off's density deck on the whole block in the top's ``drc``
       (open on TopMetal2's global density alone), ``make flat-timing``
       with the filler
   * - A read of ``BRIDGE`` in the data phase of a write of ``BRIDGE``
       returns the register with that write applied.
     - It returned the error bit still set after a write of 1 to it.
     - the bench's pipelined register test in ``+test=chan_reset`` (40
       failures on the AHB slave before the change)
   * - The AHB side's held copy of a channel-register access has no reset.
     - ``hresetn`` during a channel-register write could let the channel
       side capture a mix of held and cleared bits, for example a write of
       ``CTRL`` with ``track_enable`` 0 in place of one of ``DELAY[0]``.
     - ``scripts/check_crossing_sources.py`` (fails with the reset put back)
   * - ``make flat-timing`` fails on a negative slack, and ``make measure``
       holds the flat chip's insertion delay and each tree's skew to the
       specification's limits.
     - Both only printed their figures.
     - committed good and bad inputs in CI
   * - The top's sign-off leaves out the kit's extra DRC rules
       (``decks.extra_rules = false``), as the release bars do above 10,000
       cells.
     - On the filled top two of their decks need more memory than the
       machine has (a ``tool:`` row in ``signoff/pending``).
     - the partition's sign-off, which runs them on the same cells and
       filler
   * - The top's ECO stage holds the rewrite request outputs to the hold
       that flat timing asks in shift, from the chip's mean clock arrival
       with the partitions' registers counted, and pads them on extracted
       timing; it takes out clock stages ahead of their clock gate one at a
       time.
     - Flat timing missed hold in shift at 33 outputs by up to 0.067 ns on
       run 37's top, which the top's own sign-off met.
     - ``make flat-timing`` (+0.007 ns in shift at the fast
       corner, run 38)
   * - The partition's sign-off leaves the kit's density rules to the top's,
       which judges them on the whole filled block.
     - On the partition alone the deck also judged TopMetal2's global
       density, which only the chip can meet, so that the partition could
       not pass and the top's ``lvs`` could not take it as clean.
     - the top's sign-off ``drc``, density deck
   * - CI runs coverage at both levels.
     - A dropped bench phase or an unreached branch passed CI.
     - CI
   * - The documents state the drain's outcome, the wait states of a
       channel-register access, when ``BRIDGE.chan_in_reset`` clears (also
       after a channel reset that came while ``hclk`` was stopped), when
       ``wrap_busy`` falls, when the unselected rate clock and ``hclk`` may
       stop, and eleven other cases.
     - They were false or silent there.
     - own simulations of each figure (listed in the commit)
   * - A diode beside each gate that a route from outside a level reaches
       (an input port's net, a partition's output, an SRAM input, a
       partition input pin), filler between the SRAM pin diodes, and the
       ECO stage's antenna check 5% under the kit's cumulative ratio.
     - The top's GDS of commit 6d2fe50 had ``u_quad3/cfg_drop_th[8]`` at
       320 against 200 on Metal4, counting the metal and gates inside the
       partition, which sign-off's antenna check does not see.
     - ``make antenna-strict``: no marker on either level's filled GDS
       (run 40)
