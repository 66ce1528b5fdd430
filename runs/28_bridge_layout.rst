Register bridge mend and the top's new layout
=============================================

Two faults of the AHB side of the register bridge needed an RTL change after
the freeze (commit bcc030b):

* A read of ``BRIDGE`` whose address phase lay in the data phase of a write
  of 1 to ``BRIDGE.error`` returned the error bit still set. The AHB slave
  registered the read data at the read's address phase from ``bridge_error``
  as it stood before that edge, while the write's clear took effect at the
  same edge. The read data now takes the pending clear. ID and
  ``chan_in_reset`` are read-only, so no other AHB-domain register has the
  ordering.
* ``hresetn`` cleared the AHB side's held copy of a channel-register access
  (``bridge_write``, ``bridge_address``, ``bridge_write_data``, 41 flops)
  asynchronously, while the channel side still saw the request high for two
  more ``clk_chan`` edges and captured the copy at one of them. A clear
  spread over that edge could give a mix of held and cleared bits, for
  example a write of ``CTRL`` with ``track_enable`` 0 in place of a write of
  ``DELAY[0]``. The held registers are loaded only with the request, so they
  now have no reset. The other held crossing, the channel registers' read
  data into ``ahb_hrdata``, already had none.

The bench's new pipelined register test in ``+test=chan_reset`` printed 40
failures (two a try) on the AHB slave before the mend and passes after it. A
zero-delay simulation cannot show the second fault, so
``scripts/check_crossing_sources.py`` checks the RTL instead: it fails on the
three captures of the held copy with ``tests/faults/bridge_held_reset.patch``
(the reset put back) and passes on the mended RTL.

Run 37
------

The machine had been replaced, so ``build/`` started empty. Both levels were
built in the project's checkout at 8 threads from the layout inputs of commit
3bdf554, each level's sign-off ran with 8 cores (the partition's with 6,
beside the top's flow), and then ``make measure``.

.. list-table::
   :header-rows: 1

   * - step
     - start
     - end
   * - ``make quad-final`` (synthesis to the filled GDS)
     - 12:11
     - 13:46
   * - ``signoff run signoff/rww_quad.toml -j 6``, beside the top's flow
     - 13:47
     - 14:26
   * - ``make top-final``, stopped in the ECO stage (below)
     - 13:47
     - 14:29
   * - the ECO stage and the final steps again, after the fix
     - 14:37
     - 14:58
   * - ``signoff run signoff/lysithea_rww.toml -j 8 --record``, stopped
       after two DRC decks were killed for memory (below)
     - 14:58
     - 15:29
   * - the same without the kit's extra rules
     - 15:30
     - 16:40
   * - ``make measure``'s parts, beside the top's sign-off
     - 15:32
     - 15:50
   * - ``signoff run signoff/rww_quad.toml -j 8`` again, on the partition's
       GDS as streamed again (below)
     - 16:41
     - 17:04
   * - ``make handoff``, beside it
     - 16:41
     - 17:04
   * - ``signoff run signoff/lysithea_rww.toml -j 8 --record`` again
     - 17:05
     - 18:04

The partition repeated release 1.0: its ECO stage read -0.147 ns on the
routed database and +0.073 ns after one round, as in run 20, and its
sign-off figures, wire length and cell area equal the recorded ones
(``record`` 18 of 18).

The ECO stage's crash
---------------------

The top's ECO stage runs one session in ``scan_shift`` and one in the flow's
mode. In the second, the routed database read -0.091 ns of setup at 12
outputs (``rw_req_mask[12]`` worst), and ``repair_timing`` stopped on an
error::

    [WARNING RSZ-0075] makeBufferedNet failed for driver u_rewrite_queue\/rw_req_mask\[12\]$_DFFE_PN0P_/Q
    [ERROR RSZ-0074] Failed to build tree from global routes for pin 'u_rewrite_queue\/rw_req_mask\[6\]$_DFFE_PN0P_/Q' and net 'net886' at grid (183600, 2322000): found route to 1 pins, expected 2
    eco: round 1: repair_timing stopped: RSZ-0074
    eco:   rw_req_mask[12]: clock_balance_296 ahead of u_rewrite_queue\/rw_req_mask\[12\]$_DFFE_PN0P_ taken out
    eco:   rw_req_tag[14]: clock_balance_133 ahead of u_rewrite_queue\/rw_req_tag\[14\]$_DFFE_PN0P_ taken out
    eco: round 1, after repair (extracted nets, estimates on changed ones): worst setup 0.136 ns, worst hold 0.088 ns
    Signal 11 received
     3# odb::dbNet::setNonDefaultRule(odb::dbTechNonDefaultRule*) in /usr/local/bin/openroad.bin

The stage's own fallback (one clock-balance stage taken out ahead of each
late output register) had mended the outputs, but OpenROAD then crashed when
the stage took the trunks' non-default rules off for the router. A probe on
the top's database showed the cause: ``repair_timing`` keeps an undo journal
and leaves it open when it stops on an error, and with a journal open
``setNonDefaultRule NULL`` crashes (with a journal opened by hand it crashed,
with the journal closed it did not). The stage now closes the journal after a
repair that stopped (``close_journal`` in ``flow/scripts/eco.tcl``). The
partition's stage never stops there, so its routed database came out the same
file as before the fix (md5 ``e10b1a4f...``).

After the fix the flow-mode session went on: the removed stages' nets and two
nets that the extraction found open (``scan_clk``, ``clk_slow_trunk_3_net``)
were routed again in a second round, and the stage ended at +0.116 ns of setup
and +0.088 ns of hold in the flow's mode. The ``scan_shift`` session had
nothing to mend (+0.040 ns of hold).

Global routing of the new top ended with no overflow (Metal2 33.7%, Metal3
41.1%, Metal5 24.6%, TopMetal1 3.3% used), after the router had taken the
non-default rule off eight trunk nets to clear congestion (GRT-0273 on
``clk_full_trunk_2_net``, ``clk_quad3_branch_net`` and six others). Detailed
routing ended with 0 violations.

The top's DRC and the kit's extra rules
---------------------------------------

The top's first sign-off of run 37 ran alone on the machine, yet at 15:26
and 15:28 the kernel stopped two of the kit's extra-rule DRC decks, each
past 18 GB, while the main decks, the density deck and sign-off itself held
the rest of the 47 GB::

    Out of memory: Killed process 11210 (klayout.bin) total-vm:30926360kB, anon-rss:18466532kB
    Out of memory: Killed process 11178 (klayout.bin) total-vm:20808028kB, anon-rss:19225860kB

Run 36 had lost three of them the same way (extra0 at 40.5 GB), then beside
other jobs. The extra decks (latch-up, NWell and Metal1 extras) read the
whole filled chip flat, four partitions of filler included, and the unfilled
top of release 1.0 had passed them. That run was stopped, and the top's
sign-off configuration now leaves the extra rules out
(``decks.extra_rules = false``), as sign-off's release bars do above 10,000
cells; its main and density decks still run. The partition's sign-off runs
the extra rules on the same cells and filler and passes. The pending row
``top_extra_rules`` keeps this open as a fault of the command on this
machine.

The partition's GDS streamed again
----------------------------------

The ECO fix changed ``flow/scripts/eco.tcl``, which both levels' ECO stages
read, so make ran the partition's stage and final steps again. Its database,
netlist, DEF and views came out the same files (md5), but the GDS files,
which carry the time they were written, did not. The top's sign-off then
failed ``levels`` and the ``inside/rww_quad`` item of ``lvs``::

    FAIL  levels       0 of 1 items passed, 0 s
            fail rww_quad: no run of its own has judged this GDS; see 'signoff help levels'

because the partition's sign-off had judged the earlier file. The partition
was signed off again on the GDS that the top holds (SIGNOFF OPEN, 29
passed, open only on TM2.c, the same figures), and then the top. That first
top run had also counted no power for the partitions (7.16 mW in place of
about 204 mW), so its figures were not kept.

The second top run showed the rest of the cause. ``levels`` now named the
partition's report and took it as listed (a pending row), but ``lvs`` still
stopped on the partition, as an error::

    ERROR lvs          12 of 13 items passed, 1005 s
            error inside/rww_quad: nothing shows that this macro is clean: give its SPICE as netlist, or give its gds and sign that off first
    SIGNOFF FAIL lysithea_rww (not signed off): 27 passed; failed: lvs; open: drc, levels; not applicable: frozen, rebuilt, faults, record

Sign-off takes a partition as clean only from a run that passed, and the
partition's run is OPEN on TopMetal2's density alone, which the chip owns. In
release 1.0 the partition passed, since the density deck was off. An error is
not held by the pending list, so the top's verdict is FAIL. Two ways out are
open: the partition's SPICE netlist as the macro's netlist, or the density
deck at the top alone, which sees the whole filled block. Both need new
sign-off runs of both levels and were not made in this session.

Results
-------

.. list-table::
   :header-rows: 1

   * - figure
     - release 1.0 (run 35's layouts)
     - run 37
   * - partition setup / hold (sign-off)
     - +0.073 / +0.050 ns
     - +0.073 / +0.050 ns
   * - top setup in ``func_full`` / ``func_slow`` / shift (sign-off)
     - +0.036 / +1.099 / +2.931 ns
     - +0.116 / +1.191 / +2.898 ns
   * - top hold in function / shift (sign-off)
     - +0.053 / +0.057 ns
     - +0.088 / +0.043 ns
   * - flat setup in ``func_full`` (with the filler from run 36 on)
     - +0.021 ns (run 36)
     - +0.052 ns, inside a partition
   * - flat hold in function / shift, fast corner
     - +0.064 / +0.003 ns (run 36)
     - +0.064 / **-0.067 ns** (33 endpoints, ``rw_req_*`` outputs worst)
   * - ``clk_chan`` insertion, slow corner, flat
     - 3.648 to 4.185 ns (run 36)
     - 3.576 to 4.194 ns
   * - ``clk_chan`` skew slow / fast, flat
     - 0.538 / 0.400 ns (run 36)
     - 0.617 / 0.422 ns
   * - ``hclk`` skew slow / fast, flat
     - 0.463 / 0.203 ns (run 36)
     - 0.411 / 0.175 ns
   * - rewrite output registers' ``clk_chan``, slow, flat
     - 3.73 to 3.77 ns
     - 3.649 to 3.742 ns
   * - top cell area
     - 356,303 um2
     - 358,770 um2
   * - top IR drop
     - 0.066%
     - 0.069% (0.83 mV)
   * - rate switch, shortest phase slow / typical / fast
     - 4.334 / 4.331 / 4.334 ns
     - 4.336 / 4.334 / 4.337 ns

The flat shift-hold miss comes from the output budgets. In shift they count
from the mean ``scan_clk`` arrival at the registers, which over the flat chip
is 1.782 ns at the fast corner and over the top's own registers 1.529 ns, so
the top's sign-off, which meets them (+0.043 ns), sees them 0.25 ns easier.
The top's ECO stage asks the outputs for 0.10 ns more hold in shift, set for
the 0.13 ns of e29afc8's layouts, and its ``scan_shift`` session found
+0.040 ns and changed nothing. More hold delay on these paths would come out
of their ``func_full`` setup at the top's sign-off (+0.116 ns), at about 1.8
times its fast-corner value, so the output registers' clock arrival has to
change instead. The miss is listed (``flat_shift_hold``).

``make measure`` stopped at flat timing, as it now must. Its other parts were
run one by one: the clock limits passed on the same table (the channel
tree's skew 0.617 ns against 0.7 ns), the scan shift passed (4 chains of
5,611 flops, 20 chains of 25,209 flops), the switch simulation passed at
every corner (longest switch 5.02 ``clk_slow`` cycles), and the layout checks
passed (nothing on TopMetal2, the keep-out empty on 14 layers, both
floorplans as planned).

``make power-table`` on the final sign-off runs gives 205.1 mW in
``func_full``, 137.0 mW in ``func_slow`` and 123.0 mW in shift at the typical
corner, and reproduces the top's sign-off power (205.1371 mW) exactly.
``make handoff`` passed on these layouts: the timing models within 25 ps of
the layout at every port in 9 modes and corners, the abstract with all 2,464
feed points on a supply pin, and the chip constraints within 0.4 ps of flat
timing. No script or patch of an earlier ECO became unused with the new
layout: the ECO stage and the filler run in this build. Not run on run 37's
layouts: sign-off's ``--release`` bars and the stricter antenna deck.
