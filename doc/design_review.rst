Design review
=============

The plan was reviewed before the RTL was written, by reading it against the
requirements and recomputing its budgets from the kit's views. A second set of
cases came from a later reading of the plan. Each finding below was fixed in
the plan or in :doc:`specification`, and names the test or run that covers
it. Bench runs are named by their plusargs (for example ``+test=gaps``) and
are listed in :doc:`verification`. Model tests live in ``tests/model``.

First review
------------

.. list-table::
   :header-rows: 1
   :widths: 4 34 8 30 24

   * - #
     - failing case
     - severity
     - fix
     - covered by
   * - R1
     - Reports carried only the 8-bit set index, so a tag rebuilt from
       ``fmt_tag`` while a rewrite of an earlier set is written loses bits
       15:8. Set 0x02F8 completing during the rewrite of 0x02F6 was requested
       as 0x01F8.
     - high
     - The boundary FIFO keeps the full tag, every report carries it, and the
       request takes the completing report's tag.
     - bench ``+test=tags``
   * - R2
     - The rewrite output had no setup margin under OCV with a 3.6 ns tree.
     - high
     - Tree planned at 3.3 ns, output registers at most 3.70 ns of insertion
       counted with the port driver.
     - ``rw_req_*`` setup slack in ``func_full`` at the slow corner, after the
       tree and after routing: +0.036 ns at ``rw_req_valid`` in the top's
       sign-off and over the flat chip (release 1.0 run), with the output
       registers' clock at 3.73 to 3.77 ns over the flat chip, above the
       3.70 ns planned (open in ``signoff/pending``, row
       ``rewrite_insertion``)
   * - R3
     - With the verify side advancing only on ``det_valid``, a 40-cycle PHY gap
       left the track 40 bits behind and it reported dropout for the rest of
       the wrap.
     - high
     - Every cycle is a bit position. A low ``det_valid`` advances the position
       and marks the bit not usable.
     - bench ``+test=gaps``, ``tests/model``
   * - R4
     - A registered ``rw_req_ready`` dropped or duplicated requests.
     - high
     - A request moves at an edge where valid and ready are both high at the
       ports, and the output stage uses ready unregistered.
     - bench ``+test=ready``
   * - R5
     - A short ``hresetn`` left a stale acknowledge that completed the next
       read with the old register's data.
     - high
     - Each bridge side leaves reset in its waiting state, and the AHB side
       drains for 32 ``hclk`` cycles before its first request.
     - bench ``+test=ahb_reset``
   * - R6
     - The clock-tree budget did not fit the distances with the stock buffer
       spacing (4.3 to 4.5 ns of insertion).
     - high
     - Scripted trunks on Metal5 and TopMetal1 with large buffers every 600 to
       1,000 um, a spine per partition, a budget of 3.2 ns.
     - insertion and skew table per mode from the routed databases. Runs 10
       and 11: 2.94 to 4.06 ns on ``clk_chan`` over the flat chip at the slow
       corner and 1.13 ns of spread against 0.7 ns, with the trunks not on
       TopMetal1 (163 um of it in the whole top). Release 1.0 run
       (``make measure``, ``runs/26_release_1_0.rst``): 3.640 to 4.171 ns
       at the slow corner, 0.531 ns of spread (0.396 ns fast) in every mode,
       under 5.1 ns; ``hclk`` 0.462 ns; the trunks on Metal5 and TopMetal1
       with a non-default rule. The mean, 3.99 ns, stays above the planned
       3.3 ns
   * - R7
     - The TopMetal1 grid never reached the SRAM supply pins, which are upright
       Metal4 stripes under an obstruction.
     - high
     - Horizontal Metal5 straps over each SRAM in a macro grid, joined to its
       Metal4 pins and to TopMetal1, with ``VDDARRAY!`` on VDD.
     - CI flow check for unconnected supplies, grid check at both levels
   * - R8
     - Port B reads followed the verify count rather than the window, so after
       32 forward moves every offset scored at chance.
     - medium
     - Reads follow the window front (positions plus net moves), with two
       words of look-ahead.
     - bench ``+test=drift``, ``tests/model``
   * - R9
     - Restarting the scores after a move made about a quarter of them wrap to
       127.
     - medium
     - Scores shift with the window, and only the new edge offset starts from
       zero with its leaving updates masked.
     - RTL assertion that no score exceeds 64, in every bench run;
       ``tests/model``
   * - R10
     - At the ends of the delay range a move reached overwritten words or the
       word being written.
     - medium
     - Delay bounds that include the look-ahead, half the offsets and a drift
       allowance of 256 bits. A move past them is not made, and lock is lost
       once the alignment leaves the window.
     - bench ``+test=drift``, ``tests/model``
   * - R11
     - The partition was too narrow for its halos.
     - medium
     - Halos of 20 um on the pin edge and 10 um elsewhere, and width and height
       derived from the SRAM, its halos, the strip and the cell area.
     - floorplan check in CI
   * - R12
     - Input hold padding was short, 1.2 ns planned against about 1.8 ns
       needed at the fast corner.
     - medium
     - About 500 delay cells planned beside the input registers, with room kept
       for them.
     - hold slack on ``det_*``, ``fmt_*`` and ``rw_req_ready`` after routing:
       met at the top's ports in every mode and corner (run 11); inside the
       partition ``det_bit[3]`` missed by 0.066 ns at the fast corner (run
       10). Release 1.0 run: partition hold +0.050 ns and top hold +0.053 ns
       in every mode at the fast corner, flat chip +0.005 ns in shift

Second review
-------------

.. list-table::
   :header-rows: 1
   :widths: 4 34 8 30 24

   * - #
     - failing case
     - severity
     - fix
     - covered by
   * - S1
     - The last set of a wrap had no recorded end, so it was never classified,
       and the last partial word was never written.
     - high
     - The packer writes the partial word and pushes an end entry when
       ``fmt_valid`` falls. The verify side runs until it reaches that entry.
     - bench ``+test=edges``, ``tests/model``
   * - S2
     - A channel reset between two ``hclk`` edges left the AHB side waiting
       for an acknowledge forever, and a short ``hresetn`` let an old
       acknowledge complete a new access.
     - high
     - An AHB-domain flag set asynchronously by ``chan_rst_n`` abandons the
       waiting access with an error. After ``hresetn`` the AHB side drains for
       32 ``hclk`` cycles before its first request.
     - bench ``+test=chan_reset``, ``+test=ahb_reset``
   * - S3
     - Leaving-bit masking counted in valid bits, so a PHY gap after a move
       left a wrong offset with a score of about 31 and caused a false lock.
     - high
     - The mask lasts exactly 64 positions, valid or not.
     - bench ``+test=edges``, ``tests/model``
   * - S4
     - A jump of the compare position at acquisition could skip a set boundary
       or cross it twice, which broke the mapper's in-order completion.
     - high
     - Each track keeps a pointer to its next boundary and reports every set
       exactly once when its compare position reaches or passes the end.
     - bench ``+test=edges``, ``tests/model``
   * - S5
     - A codeword that was locked only at its end was reported clean although
       its first bits were never compared.
     - medium
     - Any bit processed while unlocked makes the codeword dropout, the first
       set of a wrap included.
     - bench ``+test=edges``, ``tests/model``
   * - S6
     - Each one-bit drift step added about 16 false errors to a clean
       codeword.
     - medium
     - Errors are counted along three alignments that may step into each other
       at a cost of 4, and the codeword is classified on the lowest count.
     - bench ``+test=drift``, ``tests/model``

Findings of the reference model
-------------------------------

Runs of the Python reference model against the first version of the
specification found four more faults. They were fixed in the specification
before the RTL was reviewed against it.

.. list-table::
   :header-rows: 1
   :widths: 4 34 8 30 24

   * - #
     - failing case
     - severity
     - fix
     - covered by
   * - M1
     - Rule 2 compared the locked offset alone. After a one-bit drift step it
       fired after about 48 positions while the follow needed about 36, so 3
       of 2,400 drift steps lost lock.
     - medium
     - Rule 2 and rule 3 take the best of the locked offset and its two
       neighbours, and rule 4 compares the neighbours directly rather than
       through the best offset.
     - bench ``+test=drift``, ``tests/model``
   * - M2
     - At a window bound, rule 5 lost lock, rule 1 locked again, and the loop
       counted a loss about every 10 positions (105 losses in one run).
     - medium
     - A move past a bound is not made. The track follows within the window
       and loses lock once, when the alignment leaves it.
     - bench ``+test=drift``, ``tests/model``
   * - M3
     - A forward jump of the compare position at lock or loss skipped up to 15
       bits of a set, which could still be reported clean.
     - medium
     - A set closed or opened by a jump is reported dropout.
     - bench ``+test=edges``, ``tests/model``
   * - M4
     - Offsets below the nominal one compared positions from before the wrap,
       whose buffer contents are stale.
     - low
     - A track becomes active only once its lowest offset reaches position 0.
     - ``tests/model``

Clock plan review
-----------------

The clock plan was changed to meet the skew limit over the whole chip (the
skew budget in :doc:`specification`). Before its layout runs, the changed plan
and the scripts that carry it out were read against the requirements, and the
partition's new tree was timed on its placed database. The findings and what
followed are below.

.. list-table::
   :header-rows: 1
   :widths: 4 34 8 30 24

   * - #
     - failing case
     - severity
     - fix
     - covered by
   * - C1
     - Balancing every subtree up to the latest group raised the partition's
       mean from 1.59 to 2.23 ns below its pin, against 1.3 ns planned. With
       the top's registers capped at 3.45 ns, the chip would spread over at
       least 1.12 ns.
     - high
     - The cap on the top's tree was dropped: the top stands 0.2 ns ahead of
       the partitions' mean. Before detailed routing, the partition's groups
       are balanced again on the global routes towards the mean of every
       sink, with stages taken out of late chains as well as added to early
       ones (0.325 ns of spread extracted, run 16). An early tree of their
       own for the rewrite request registers was tried and dropped: it took
       32 of them off their clock gate, which equivalence caught.
     - flat clock table in every mode at both corners (``make flat-timing``)
   * - C2
     - The delay meant for the scan input of the ``hclk`` test mux would have
       landed on its select pin, which shares ``scan_mode`` with the channel
       test mux.
     - high
     - The select pin is excluded by name, and the chain goes on the data pin
       that shares the scan clock's net.
     - top clock tree log; sign-off ``clocks`` in ``scan_shift``
   * - C3
     - The partition's ``det_*`` minimum of -1.5 ns covers its own padding
       only. Against the new partition latency, the chip-frame minimum is
       about -1.56 ns at the fast corner and -3.75 ns at the slow one.
     - high
     - The partition keeps its -1.5 ns, and the top pads the rest in the top's
       own route to the partition pin, where it times the partition's hold
       arcs and has the setup room of the partition's 3.0 ns input budget.
     - flat timing, hold on ``det_*`` at both corners
   * - C4
     - The partition's ``scan_in`` minimum of 0.0 ns holds only while the
       top's registers stand within about 0.3 ns of the partitions.
     - medium
     - As C3: the top pads ``scan_in`` paths against the partition's hold
       arcs, and the top's tree follows the partitions (C1).
     - flat timing, hold on ``scan_in`` in ``scan_shift``
   * - C5
     - Delay chains ahead of the SRAM clock pins were measured before
       legalization moved them out of the pin halo, so one pin ended 0.27 ns
       late.
     - medium
     - The balance after routing (C1) measures on the routed, extracted chains
       and takes stages out of late ones.
     - partition clock table (``make clock-tables``)
   * - C6
     - The partition's latest arrival rose by about 0.2 ns, which would take
       the shift insertion to about 4.98 ns against 5.1 ns.
     - medium
     - The scan clock's port buffer (``sg13g2_buf_1``, 0.66 ns) now stands in
       the trunk as a ``sg13g2_buf_16``.
     - flat clock table, ``scan_shift`` at the slow corner
   * - C7
     - The specification did not say whether a clock gate's own clock pin is
       a sink of the skew limit. The gates stand up to 1.1 ns ahead of their
       registers.
     - low
     - The skew budget says that a clock-gate sink is a register behind a
       gate, and that the gates' pins are held by the gating checks.
     - sign-off ``slack`` (gating) in every mode
   * - C8
     - The channel test mux was sized up to ``mux2_2``, against its wrapper's
       choice of ``mux2_1`` for a smaller rise and fall mismatch.
     - low
     - The test muxes keep ``mux2_1``.
     - rate-switch simulation at three corners (``make switch-sim-netlist``)
   * - C9
     - Taking the top's clock nets to Metal5 and TopMetal1 moves every leaf
       net too, not only the trunks and branches.
     - low
     - Kept, and judged at global routing by overflow and by the antenna
       count of the routed top.
     - top global route log, sign-off ``antenna``
   * - C10
     - The stages that match the partition pins were placed 75.6 um north of
       their branch buffers, because the offset grew with the stage's name
       index.
     - low
     - The offset takes the index modulo 100.
     - top clock tree log, partition pin arrivals in the flat clock table

Hand-off review of release 1.0
------------------------------

Release 1.0 (commit 6f2bdd4) was read as the chip's integrator would read
it: the integration notes, the release notes, the scripts and run records,
and the abstract and constraints that ``make handoff`` wrote from a clean
checkout. The findings below were fixed in the hand-off, the flow and the
notes, each with the test or run named.

.. list-table::
   :header-rows: 1
   :widths: 4 34 8 30 24

   * - #
     - failing case
     - severity
     - fix
     - covered by
   * - H1
     - The IR figures rest on feed points over the partitions' TopMetal1
       straps, but the abstract made only the top's own straps into pins
       (5 of 193 VDD rectangles ran through the partitions). A chip grid that
       drops its TopVia2 cuts only on pins would feed each partition from
       its north end alone, of the order of 30 mV.
     - high
     - The abstract makes every TopMetal1 strap under a feed point of either
       level a pin of its net, the partitions' 48 straps a net included, cut
       out of the obstruction with 1.64 um around it.
     - ``scripts/check_abstract.py`` in ``make handoff``: every one of the
       2,464 feed points of both levels on a pin of its net (run 36); it was
       seen to fail on an abstract with one partition's pins removed
   * - H2
     - The handed SDC files were port budgets for the timing models, without
       ``clk_chan``, the rate mux's case analysis or the crossing
       exceptions, while the notes offered them for chip timing. Timed flat
       with them, the block showed -7.2 ns of setup on 18,298 endpoints.
     - high
     - A self-contained SDC per mode and corner for the netlists read flat,
       with every budget that counts from a mean register arrival resolved in
       ns. The port-only files are named ``*.model.sdc``. The hand-off SPEF
       takes sign-off's corners.
     - ``scripts/check_chip_sdc.py`` in ``make handoff``: worst setup and hold
       of every mode at the slow and fast corners against ``make
       flat-timing`` within 2 ps (5 ps with the handed SPEF); it fails with
       one crossing's hold exception left out, and passed within 0.4 ps (run 36)
   * - H3
     - The integration notes' list of what was not checked named 13 antenna
       gates and unchecked timing models that the release run had checked,
       and described an abstract of an older commit.
     - medium
     - Every statement of the README, the release and integration notes, the
       specification and this table brought to the layouts that the notes
       name, each figure with its run.
     - the notes, against ``runs/27_fill_and_handoff.rst``
   * - H4
     - No hand-off document gave a power figure or its activity, so the chip
       would budget its supply, pads and own IR on a guess.
     - medium
     - A table per mode at the typical corner, with its activity source, the
       clock, register, logic, SRAM and leakage shares in mW and mA, and
       leakage at the slow and fast corners.
     - ``make power-table``, whose ``func_full`` figures must equal the
       sign-off power check's
   * - H5
     - No fill was drawn, and the abstract obstructs every layer up to
       TopMetal1, so the chip's fill step leaves the block empty and 9.3 mm2
       stand below the kit's minimum densities, or fill added later lands
       on paths with +0.036 ns of setup and +0.005 ns of hold that nobody
       times again.
     - high
     - Both levels are filled to the kit's density rules, clear of the clock
       nets and of the nets of every setup path within 0.3 ns. The density
       deck is on in sign-off, and flat timing extracts the filler.
     - sign-off's ``drc`` with the density deck (run 38: on the whole block
       in the top's sign-off, TM2.c alone, which the chip owns; the top
       without the kit's extra rules, which do not fit the machine's memory
       there), ``make flat-timing`` with the filler (run 38: every mode and
       corner met, hold in shift +0.007 ns; run 37 had missed it by
       0.067 ns at the ``rw_req_*`` outputs)
   * - H6
     - The abstract's size holds the monitor's corner, and the notes asked the
       integrator to keep the chip out of it by hand.
     - low
     - The abstract gives the outline less the corner as an ``OVERLAP``
       shape.
     - ``scripts/check_abstract.py``: the OVERLAP outline equals the die less
       the keep-out; it fails on an abstract without it
