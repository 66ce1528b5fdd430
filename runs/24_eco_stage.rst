ECO stage on the routed database
================================

Runs 20 and 24 left each level open on a few endpoints that the flow's
estimates did not see: the partition's setup on one strip wire (-0.147 ns,
3 endpoints; the global routes had put the same path at +0.20 ns) and two
strip repeaters over the antenna ratio, and the top's hold in shift between
the hclk and channel trees (-0.069 ns at the fast corner, 32 endpoints),
which the flow's own mode does not time. The fix of these last misses is a
scripted stage on the routed database, ``flow/scripts/eco.tcl``, which make
runs between detailed routing and the final step of each level
(``5_3_fillcell.odb`` in, ``5_route.odb`` out; settings in
``flow/rww_quad/eco.mk`` and ``flow/lysithea_rww/eco.mk``).

What the stage does
-------------------

1. It extracts the routed database as sign-off extracts it, in a session
   of its own on a copy of the database (see run 25 below for why): OpenRCX with the
   kit's pattern rules (the platform's ``RCX_RULES`` is the same file as the
   kit's LibreLane rules) and the technology LEF's cut resistances, the slow
   corner read at 1.12 times the capacitance and the fast one at 0.88 times,
   as the ``C_UNIT`` of sign-off's SPEF files gives them. It times one mode:
   the flow's own for the partition, ``scan_shift`` for the top.
2. It reads ``check_antennas``' report (the same report format as sign-off's
   ``antenna`` check) and sizes each gate over the ratio up within its
   family until the gate area brings it under 0.8 of the ratio. The
   partition's offenders are strip repeaters (``sg13g2_buf_4``) reached only
   by a long strip wire on Metal2, whose diode the router joins on Metal3,
   above the layer that breaks the rule (``Required ratio: 375420`` on
   Metal3 in run 20's report).
3. It repairs setup below its margin and hold below its margin with
   ``repair_timing`` on the extracted parasitics, without buffer removal
   (the strip repeaters stay) and without gate cloning.
4. Changed cells are legalised with every other cell held, the wires of
   every net on a changed or moved cell are taken up, global routing runs
   incrementally, and detailed routing routes the taken-up nets in the same
   session. The flow's diode repair (``repair_antennas -ratio_margin 5``,
   at most two passes) follows, as in the route step.
5. It extracts again, and repeats from 2 (at most three rounds) until the
   extraction shows no setup or hold miss and no gate over the ratio. Fill
   cells go in last.

The antenna report reader was run on sign-off's report of run 20 (it read
``strip_b3_24/A`` at 2.24 times and ``strip_b3_28/A`` at 1.15 times the ratio,
448.87 and 230.50 against 200) and on a report with a garbled ratio line,
where it stopped with ``cannot read the antenna violation at line 5``.

Trials (commit 40d9289)
-----------------------

Both trials ran the stage's first version, which extracted in its own
session, in scratch work folders (``build/quad_eco_try``, 8 threads;
``build/top_eco_try``, 6 threads), on the routed databases of run 20
(partition) and run 24 (top). From the stage's log:

::

    rww_quad
    eco: routed database: worst setup -0.147 ns, worst hold 0.064 ns
    eco: routed: 2 gate pins over the antenna ratio
    eco:   strip_b3_24/A at 2.24 times its ratio
    eco:   strip_b3_28/A at 1.15 times its ratio
    eco:   strip_b3_24/A: sg13g2_buf_4 to sg13g2_buf_16, ratio to 0.49 times
    eco:   strip_b3_28/A: sg13g2_buf_4 to sg13g2_buf_8, ratio to 0.50 times
    eco: round 1, after repair (extracted nets, estimates on changed ones): worst setup 0.054 ns, ...
    eco:   g_track\[3\].u_track/u_detector/_2674_: sg13g2_inv_1 to sg13g2_inv_2, moved 27.4 um
    eco:   strip_b3_24: sg13g2_buf_4 to sg13g2_buf_16, moved 169.2 um
    eco:   strip_b3_28: sg13g2_buf_4 to sg13g2_buf_8, moved 58.6 um
    eco: detailed routing, attempt 1: 29 nets that the router cannot read, routed again
    [INFO GRT-0012] Found 37 antenna violations.
    [INFO GRT-0015] Inserted 49 diodes.
    [INFO GRT-0012] Found 4 antenna violations.
    [INFO GRT-0015] Inserted 4 diodes.
    eco: round 1, extracted: worst setup 0.301 ns, worst hold 0.054 ns
    eco:   strip_b0_1/A at 1.03 times its ratio
    eco:   strip_b0_1: sg13g2_buf_4 to sg13g2_buf_8, moved 30.1 um
    eco: round 2, extracted: worst setup 0.299 ns, worst hold 0.054 ns
    eco: round 2: 0 gate pins over the antenna ratio

    lysithea_rww (scan_shift)
    eco: routed database: worst setup 2.912 ns, worst hold -0.069 ns
    eco: routed: 0 gate pins over the antenna ratio
    eco: round 1, after repair (extracted nets, estimates on changed ones): worst setup 2.912 ns, worst hold 0.090 ns
    eco: 40 cells changed or added, 40 placed anew, 80 nets to route again
    eco: detailed routing, attempt 1: 24 nets that the router cannot read, routed again
    eco: round 1, extracted: worst setup 2.907 ns, worst hold 0.096 ns
    eco: round 1: 0 gate pins over the antenna ratio
    eco: round 2: nothing to mend

The stage's extraction of the routed databases gave sign-off's figures to
the picosecond (-0.147 ns and -0.069 ns, the same endpoints), so the stage
judges the misses as sign-off does. The top's 40 hold cells are
``sg13g2_dlygate4sd3_1`` at the D pins of the channel side's synchronizer
and capture registers. A separate session timed the top's ECO database in
the functional modes with the same extraction (``/tmp`` script, not kept):
``func_full`` setup +0.122 ns and hold +0.105 ns, ``func_slow`` setup
+1.133 ns, so the hold cells cost the functional modes nothing that shows.

In these trials detailed routing first stopped on DRT-1010 (a
non-orthogonal wire) on 29 nets of the partition and 24 of the top, all
at SRAM and port pins; the stage took up those nets' wires and routed
again, and the router then rerouted the whole block from the guides (about
20 minutes for the partition), which broke the antenna ratio at 38 gates
that the diode repair and one more sizing round mended. The cause showed in
run 25.

The partition's antenna fix moves the sized strip repeaters (up to 169 um,
along the strip end of their band, where the rows are full).

Run 25
------

The partition's ECO database of the trial (the committed script at the
same settings and thread count) was copied into the project's build as
``5_route.odb`` with the stage's stamp, and ``make quad-final
quad-abstract`` wrote its GDS and views. ``signoff run
signoff/rww_quad.toml -j 6 --record`` passed slack (45 items) and antenna,
electrical, clocks, LVS, IR drop and the rest, and failed ``routing``:

::

    FAIL  routing      5 of 10 items passed, 447 s
        fail rules/Metal_Spacing/Metal2: 14 in .../routing/violations.txt: g_track[0].u_track/u_correlator/net13761 at 122.388 350.467 um, ...
        fail rules/Min_Area/Metal2: 6898 in .../routing/violations.txt: _02_ at 48.000 1989.120 um, ...
        fail rules/Min_Area/Metal3: 1756 ...
        fail rules/Min_Area/Metal4: 813 ...
        fail rules/NS_Metal/Metal4: 1 in .../routing/violations.txt: rep_errors[6] at 467.950 2181.550 um
        note: no wire has a patch: extract_parasitics drops them, so write the database and the DEF before it

Its ``drc`` check failed in the same way (M2.d 42,335, M3.d 9,019 and M4.d
3,376 minimum-area markers; M2.b 5 and M4.a 2), and the run ended SIGNOFF
FAIL on ``routing`` and ``drc`` with 27 checks passed: setup +0.299 ns
(the stage's own extraction had read +0.299 ns), hold +0.053 ns.

``extract_parasitics`` in the stage's own session had dropped the router's
minimum-area patches from every net. The DRT-1010 stops and the
whole-block reroute of the trials did not recur once the extraction ran
apart (run 26), so they are taken to follow from the same edit of the
wires; this was not traced further. From commit a48034c the stage extracts in a session of
its own, on a copy of its database, and reads back only the SPEF. The top
was stopped in its ECO stage and not signed off in this run.

Run 26
------

``make quad-final quad-abstract`` (8 threads, commit a48034c) ran the stage
again on run 20's routed partition. Detailed routing now routed only the
six nets of the three changed cells, with no DRT-1010, and the whole stage
took about four minutes:

::

    eco: routed database: worst setup -0.147 ns, worst hold 0.064 ns
    eco: routed: 2 gate pins over the antenna ratio
    eco:   strip_b3_24/A: sg13g2_buf_4 to sg13g2_buf_16, ratio to 0.49 times
    eco:   strip_b3_28/A: sg13g2_buf_4 to sg13g2_buf_8, ratio to 0.50 times
    eco: round 1, after repair (extracted nets, estimates on changed ones): worst setup 0.054 ns, worst hold 0.064 ns
    eco: 3 cells changed or added, 3 placed anew, 6 nets to route again
    eco: round 1, extracted: worst setup 0.073 ns, worst hold 0.064 ns
    eco: round 1: 0 gate pins over the antenna ratio
    eco: round 2: nothing to mend

``make top-final`` then rebuilt the top from synthesis on the partition's
new views, its ECO stage included.

The partition's sign-off run (``signoff run signoff/rww_quad.toml -j 6
--record``, 1,436 s) ended **SIGNOFF PASS rww_quad: 29 passed**: setup
+0.073 ns at the slow corner, hold +0.050 ns at the fast corner, routing and
DRC clean, antenna passed, LVS matched, electrical clean, coverage, mutants
and IR drop passed. The pending rows of the partition's slack and antenna
were taken out before the run.

The top of run 26 (rebuilt from synthesis on the partition's new views;
its ECO stage added 21 ``sg13g2_dlygate4sd3_1`` and read hold in shift at
+0.060 ns) went into ``signoff run signoff/lysithea_rww.toml -j 10``, which
passed slack (78 items) and electrical and failed ``parasitics``::

    fail slow_1p08V_125C: 5 of 18732 loaded nets have no or partial parasitics (unrouted or open?):
        scan_clk, scan_clk_trunk_1_net, hclk_trunk_3_net, clk_chan_root_net, clk_top_trunk_net

These are the trunk nets with their wider rule. The stage's detailed
routing had found spacing markers on Metal5 next to them in its first pass
and rerouted parts of them; sign-off's SPEF shows a net whose resistor
network falls into pieces (``clk_top_trunk_net``: the driver's node joins
none of the load nodes). ``make handoff`` refused its views for the same
nets (``4 loaded drivers without parasitics, the first: clk_chan_root/X``).
That run was stopped.

Run 27
------

From commit 4e4892e the stage reads ``report_parasitic_annotation`` after
each extraction and routes again, whole, each loaded net that it names;
make rebuilds the top when the content of the partition's views changes
(``build/lysithea_rww/stamps/quad_views``), no longer when they are only
written again, and merges the top's GDS again when the partition's GDS is
new. The partition's stage gave the same database byte for byte (its GDS
differs in its header's date). The top's stage:

::

    eco: routed database: worst setup 2.931 ns, worst hold -0.065 ns
    eco: round 1, extracted: worst setup 2.928 ns, worst hold 0.060 ns
    eco: 4 loaded nets without whole parasitics
    eco:   clk_chan_root_net
    eco:   clk_top_trunk_net
    eco:   hclk_trunk_3_net
    eco:   scan_clk_trunk_1_net
    eco: round 2, extracted: worst setup 2.928 ns, worst hold 0.036 ns
    eco: 0 loaded nets without whole parasitics

Sign-off's parasitics check still failed on one net, ``scan_clk``, whose
SPEF entry joins its two loads but has no ``*P`` connection to the port;
the stage's annotation report had not named it. The run was stopped after
its first checks.

Run 28
------

From commit d058c02 the stage reads the extraction itself
(``flow/scripts/spef_opens.py``): a net is open when its resistor network
falls into pieces, or when its ``*CONN`` section lists fewer pins and ports
than the database gives the net. Names are compared without escapes, since
sign-off's SPEF writes ``u_rewrite_queue/write_ram`` where the database has
``u_rewrite_queue\/write_ram``. On sign-off's SPEF of run 27 it named
``scan_clk`` alone (1 of 18,732 nets), as sign-off did; on the partition's
SPEF of run 26 it named none (0 of 52,819); on a file that is no SPEF it
stopped with ``has no SPEF header or no net``.

In run 28 the stage found the 5 nets, as sign-off had, and routed them
again whole; sign-off's parasitics check then passed (3 of 3) and its slack
check failed on the top's outputs::

    fail output_setup/func_full/slow_1p08V_125C: -0.10315 ns (at least 0),
        u_rewrite_queue/rw_req_tag[15]$_DFFE_PN0P_/Q to rw_req_tag[15]; 32 of 87 endpoints miss

The rerouted trunks (``clk_top_trunk_net`` and ``clk_chan_root_net`` among
them) had made the rewrite registers' clock later (3.944 ns at the register
against about 3.75 ns before). The run was stopped.

The router's reading of the trunks was then tried alone: a detailed route
of the top's routed database of run 26 with nothing changed
(``-droute_end_iter 1``, 4 threads) found 92 spacing markers in its first
pass (Metal1 40, Metal2 17, Metal3 4, Metal5 30, TopMetal1 1, all at the
trunk nets and the partition clock pins, e.g. ``clk_slow_trunk_1_net`` on
Metal5), where the route step had ended with none, and 1 marker
(``clk_full_trunk_2_net`` on TopMetal1) with the nets' non-default rules
taken off. The stage now takes the rules off for the router's run and gives
them back after it (commit b98b58f), and the top's stage runs a second
session in the flow's own mode after the one in ``scan_shift``, so that it
sees what its routes do to the functional paths.

Run 29
------

With the rules off, the router reopened only ``scan_clk`` (routed again
whole in the next round), and the shift session ended at hold +0.057 ns.
The flow-mode session then read the ``rw_req_*`` outputs 6 ps short
(-0.006 ns, 4 endpoints), which ``repair_timing`` could not mend
(RSZ-0075 on the registers' outputs, RSZ-0062). The launching registers are
already ``sg13g2_sdfrbpq_2`` behind an ``sg13g2_buf_8`` port buffer; their
clock arrives through ``clock_balance_217`` (an ``sg13g2_buf_2`` balance
stage ahead of the rewrite queue's clock gate). From commit 258ad7b such a
miss takes the next drive on the last balance stage ahead of the launching
register, which moves that gate's group a little earlier, and the round's
extraction times it again, hold included. Run 29 was not signed off.

Run 30
------

Commit 258ad7b gave that stage the next drive up (``sg13g2_buf_4``) in the
flow-mode session. The outputs came out later, not earlier (-0.032 ns after
the round's extraction, 9 endpoints), and ``repair_timing`` in the next
round stopped on RSZ-0074 (no tree from the global routes for a net of the
rewrite queue). The partition's stage in this run again gave the same
database, and its sign-off run (``-j 5 --record``) was made on its GDS.

Run 31
------

From commit e29afc8 the stage takes that balance stage out instead, and a
stop of ``repair_timing`` is noted rather than fatal. The top's stage was
run by ``make top-final`` with the partition's views and GDS of run 30 held
(``-o`` on both: the partition's stage is unchanged in what it does, and
its database is the same byte for byte in runs 26 to 30). From the two
sessions' logs:

::

    scan_shift
    eco: routed database: worst setup 2.931 ns, worst hold -0.065 ns
    eco: round 1, after repair (extracted nets, estimates on changed ones): worst setup 2.931 ns, worst hold 0.054 ns
    eco: 21 cells changed or added, 21 placed anew, 42 nets to route again
    eco: round1: 1 of 18732 nets open in the extraction
    eco:   scan_clk
    eco: round 2, extracted: worst setup 2.931 ns, worst hold 0.057 ns
    eco: round2: 0 of 18732 nets open in the extraction

    flow (func_full with scan_en free)
    eco: routed database: worst setup -0.006 ns, worst hold 0.042 ns
    eco:   rw_req_tag[15]: clock_balance_217 ahead of u_rewrite_queue\/rw_req_tag\[15\]$_DFFE_PN0P_ taken out
    eco: round 1, after repair (extracted nets, estimates on changed ones): worst setup 0.127 ns, worst hold 0.053 ns
    eco: round1: 0 of 18731 nets open in the extraction
    eco: round 1, extracted: worst setup 0.105 ns, worst hold 0.053 ns
    eco: round 2: nothing to mend

``signoff run signoff/lysithea_rww.toml -j 10 --record`` on run 31's top
(5,164 s, most of it DRC) passed 29 checks: slack (78 items; setup
+0.105 ns, the worst the output ``rw_req_tag[15]``, hold +0.053 ns),
parasitics, electrical, antenna, clocks, DRC 0 markers, LVS matched, IR
drop 0.056%, coverage, mutants 96.7% and 90%, and failed ``levels``::

    FAIL  levels       0 of 1 items passed, 0 s
        fail rww_quad: no run of its own has judged this GDS; see 'signoff help levels'
    SIGNOFF FAIL lysithea_rww (not signed off): 29 passed; failed: levels

The top's run had started at 09:40, while the partition's run 30 on the
same GDS (SIGNOFF PASS, report written at 09:49) was still going. ``signoff
run signoff/lysithea_rww.toml --only levels --out build/signoff/top_levels31``
afterwards passed ``levels`` (1 of 1). A whole run on the same layout (run 32) was started at 11:11 and stopped
at 11:24: a ``make images`` meant to leave the layouts alone named the GDS
files to hold by a relative path, so make did not match them and ran the
partition's ECO stage again (its stamp had changed with commit e29afc8; the
database came out the same byte for byte), wrote the partition's GDS again
(a new header date, so a new hash) and merged the top's GDS again, under
the running sign-off. Run 33 signs off the partition's new GDS and then the
top, whole, and is recorded when it ends.

``make measure`` on the layouts of runs 30 and 31: flat ``clk_chan`` 3.640
to 4.171 ns at the slow corner (0.531 ns) and 0.396 ns at the fast one in
every mode, ``hclk`` 0.462 and 0.203 ns, ``scan_clk`` over both trees in
shift 0.718 ns; flat setup +0.073 ns (``func_full``), +1.099 ns
(``func_slow``), +2.931 ns (shift); flat hold +0.053 ns in function and
-0.007 ns in shift at the fast corner (the output ``rw_req_valid``, 1
endpoint). Scan shift through 20 chains and 25,209 flops passed, the rate
switch passed at three corners (4.334, 4.331 and 4.334 ns, 5.02 cycles), the
layout checks passed. ``make handoff`` wrote every view; its timing models
agree with the layout within 25 ps in 9 modes and corners and the abstract
check passed. The stricter antenna deck read 0 markers on the top's GDS.
``signoff run signoff/rww_quad.toml -j 4 --release --out
build/signoff/rww_quad_release`` ended SIGNOFF PASS rww_quad (30 passed).

.. list-table::
   :header-rows: 1

   * - figure
     - before (runs 20 and 24)
     - after (runs 30 and 31)
   * - partition setup, slow
     - -0.147 ns (3 endpoints)
     - +0.073 ns
   * - partition antenna (sign-off)
     - 2 nets
     - none
   * - top hold in shift, fast
     - -0.069 ns (32 endpoints)
     - met (sign-off's slack check, 78 of 78)
   * - top setup, slow
     - +0.114 ns
     - +0.105 ns
   * - flat ``clk_chan`` spread, slow / fast
     - 0.664 / 0.448 ns
     - 0.531 / 0.396 ns
   * - flat hold in shift, fast
     - -0.069 ns (37 endpoints)
     - -0.007 ns (1 endpoint)
   * - sign-off verdicts
     - partition FAIL (stale row; slack, antenna open); top OPEN
     - partition PASS (runs 26, 30, release run); top FAIL on ``levels`` only

Run 33
------

``signoff run signoff/rww_quad.toml -j 8 --record`` on the partition's GDS
as make had last written it ended SIGNOFF PASS rww_quad (29 passed) at
11:46; ``signoff run signoff/lysithea_rww.toml -j 12 --record`` then ended
**SIGNOFF PASS lysithea_rww: 30 passed** at 13:15 (DRC 5,297 s; ``levels`` passed on the partition's run of the same GDS). Both levels are signed off on these layouts.
