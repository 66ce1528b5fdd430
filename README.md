# Lysithea-RWW

Lysithea-RWW is the read-while-write verify channel of a 16-track linear tape
drive controller, built on IHP SG13G2 at 115.2 MHz. While a wrap is written it
keeps the last 16,384 written bits of every track, aligns each track's verify
stream with them, follows that alignment through drift, classifies every
codeword as clean, burst or dropout, and asks the write formatter to rewrite
every codeword set with a bad track. It is one partition, `rww_quad` (four
tracks, four two-port 512x32 SRAMs), placed four times, and a top,
`lysithea_rww` (mapper, rewrite queue, AHB-Lite registers, clock muxes and two
more SRAMs).

![Routed top: the four partitions with their cells by track, the write packer and the side strips; the top strip with its units and SRAMs; the clock trunks, partition branches and partition spines in red](runs/images/lysithea_rww_routed.png)

**Release 1.0 is commit 6f2bdd4, signed off at both levels** from a clean
clone ([runs/26](runs/26_release_1_0.rst)). Since then the hand-off has been
made fit for chip integration and both levels have been filled for density
([runs/27](runs/27_fill_and_handoff.rst)), two faults of the register bridge
have been mended in the top's RTL, which gave the top a new layout
([runs/28](runs/28_bridge_layout.rst)), the top's ECO stage now holds
the rewrite request outputs to the flat chip's hold in shift
([runs/29](runs/29_shift_hold_reference.rst)), and every gate that a route
from outside a level reaches now has an antenna diode beside it
([runs/30](runs/30_antenna_diodes.rst), [runs/31](runs/31_antenna_margin.rst)).
Figures below are from run 40 unless the row names another: both levels laid
out at commit d6e6fc9, the partition from its ECO stage on (on the routed
database of run 39, which built it from an empty `build/`), the top from its
synthesis on. The partition is SIGNOFF PASS, with the kit's density rules
judged on the whole block in the top's sign-off. The top is SIGNOFF OPEN, open
only on TopMetal2's global density, which the chip owns (a `tool:` row in
`signoff/pending`), and its sign-off leaves out the kit's extra DRC rules
for lack of memory.
`make measure` fails on one check: `clk_chan` spreads 0.768 ns over the flat
chip at the slow corner, against its 0.7 ns skew limit (listed in
`signoff/pending`). `make handoff` writes every view and fails on one check:
the chip SDC reads 47 ps less setup than flat timing in `func_full` at the
slow corner, on the pessimistic side. Release 1.1 has not been made.

RTL freeze: the RTL under `rtl/` is frozen as of commit 6cf07fa. A later
change needs a reason from a sign-off report, a review finding or a failing
test. The one such change, commit bcc030b, mends the register bridge (a
`BRIDGE` read right behind a clearing write, and the held copy of a
channel-register access that `hresetn` cleared). The outline that the RTL
gives at 52% starting utilization is 3625.92 x 2590.56 um (1.400:1), a
bounding box of 9.393 mm2, 9.291 mm2 less the monitor corner; its derivation
is in [doc/specification.rst](doc/specification.rst).

## Targets and results

Setup at the slow corner, hold at the fast corner unless named.

| target | specification | measured (run 40 unless named) | where |
|---|---|---|---|
| throughput, 16 tracks | at least 1.84 Gb/s | 1.8419 Gb/s over a fixed window of 16,384 cycles, 0 stall cycles | bench `+test=workload`, [runs/12](runs/12_throughput.rst) |
| rewrite latency | at most 12 cycles | 10 cycles | bench, every uncontended set |
| setup at 8.680 ns | met in every mode | partition +0.211 ns; top +0.133 ns (`u_mapper/report_count[79]`), +1.226 ns in `func_slow`, +2.946 ns in shift; flat chip with the filler +0.119 ns in `func_full` (`rw_req_mask[13]`), +1.113 ns in `func_slow`, +2.946 ns in shift | sign-off `slack`, `make flat-timing` |
| hold, every mode and corner | met | partition +0.045 ns; top +0.065 ns (+0.066 ns in shift); flat chip with the filler +0.055 ns in function, +0.005 ns in shift (`rw_req_mask[2]`) | same |
| insertion delay | at most 5.1 ns, 3.3 ns planned | `clk_chan` 3.449 to 4.217 ns at the slow corner over the flat chip with the filler, 4.055 ns at most in shift | `make clock-limits` (`clocks.txt`) |
| skew | 0.7 ns on `clk_chan`, 0.6 ns on `hclk` | **`clk_chan` 0.768 ns at the slow corner over the flat chip with the filler, over its limit, open** (the top's registers at 3.449 to 3.742 ns, the partitions' at 3.665 to 4.217 ns); 0.468 ns at the fast corner; `hclk` 0.444 and 0.198 ns; in shift each tree keeps its spread (channel tree 0.768 ns, `hclk` tree 0.444 ns) | same, [integration](doc/integration.rst), `signoff/pending` |
| rewrite output registers | at most 3.70 ns of insertion | 3.613 to 3.623 ns over the flat chip at the slow corner (a session of `scripts/flat_timing.tcl` that wrote each register's arrival); their outputs meet the budget in function (+0.119 ns flat) and their hold in shift (+0.005 ns flat) | [runs/31](runs/31_antenna_margin.rst) |
| rate switch | within 8 `clk_slow` cycles, phases of at least 4.3 ns | shortest phase 4.332, 4.337 and 4.338 ns at the slow, typical and fast corners; longest switch 5.02 cycles | `make switch-sim-netlist` |
| scan | 20 chains, every flop | 20 chains, 25,209 flops, each flushed (4 chains, 5,611 flops, in the partition alone) | `make scan-sim` |
| IR drop | 1.5% a level | partition 0.102% (1.23 mV), top 0.066% (0.79 mV) | sign-off `ir`, fed at the chip's strap crossings |
| DRC, LVS | clean | 0 markers at both levels but TopMetal2's global density (TM2.c) on the whole filled block in the top's sign-off, which the chip owns (`signoff/pending`); the partition with the kit's extra rules, the top without them, as they do not fit the machine's memory there; LVS matched at both levels, the top taking the partition as clean from its passing run | sign-off |
| density | the kit's rules, section 5 of the layout rules | block, partitions included: Activ 40.5%, GatPoly 15.7%, Metal1 to Metal5 42.1, 39.4, 37.6, 38.5 and 40.5%, TopMetal1 28.3%; TopMetal2 0%, left to the chip; the partition alone, in its run 37 sign-off: Activ 41.3%, GatPoly 15.9%, Metal1 to Metal5 41.2, 36.7, 36.2, 36.7 and 41.2%, TopMetal1 29.6% | sign-off `drc` density deck of the top |
| power | stated per mode | 205.1 mW (170.9 mA) in `func_full`, 137.0 mW in `func_slow`, 123.3 mW in shift at the typical corner, without the filler's capacitance; 251.8 mW in `func_full` at the fast corner | `make power-table`, [integration](doc/integration.rst) |
| antenna | no miss | none in sign-off at either level; the stricter antenna deck, which counts a diode or driver only from the metal that joins it, reads no marker on either level's filled GDS, the top with the partitions merged (commit 6d2fe50's top had `u_quad3/cfg_drop_th[8]` at 320, run 39 three gate pins at 200.1 to 200.5) | sign-off `antenna`, `make antenna-strict`, [runs/31](runs/31_antenna_margin.rst) |
| partition size | about 18,000 cells, `OFFSETS` 24 to 48 | 40,603 cells at `OFFSETS` = 24 | synthesis |
| outline | about 1.4:1, 52% starting utilization | 3625.92 x 2590.56 um (1.400:1), 9,393,163 um2; partition 874.08 x 2218.86 um, 51.98% at the start, 73.5% final | floorplan generators, [runs/14](runs/14_partition_utilization.rst) |
| channels between partitions | at most 30 um | 29.76 um | floorplan generator |
| nothing on TopMetal2, keep-out empty to TopMetal1 | required | no TopMetal2 shape in either GDS; keep-out empty on 14 drawn layers | `make layout-checks` |
| coverage | 90% of lines and branches | partition 100% and 99.5%, top 99.1% and 98.6% | sign-off `coverage`, also in CI |
| mutants | 85% and 70% | partition 93.3% and 100%, top 96.7% and 90% | sign-off `mutants`, [verification](doc/verification.rst) |
| hand-off views | every view, models within 25 ps | every view written; timing models within 25 ps of the layout at every port in 9 modes and corners; abstract check PASS with all 2,464 feed points on a supply pin and the `OVERLAP` outline; chip SDC within 0.4 ps of flat timing in every mode and corner but `func_full` at the slow corner, **where it reads setup +0.072 ns against +0.119 ns flat, so `make handoff` fails** (open, below) | `make handoff` |

## Status

Closed since release 1.0 (hand-off review H1 to H6 in
[doc/design_review.rst](doc/design_review.rst), [runs/27](runs/27_fill_and_handoff.rst)):

- Supply pins: the abstract shows every TopMetal1 strap under a feed point of
  either level as a pin, the partitions' straps included, and
  `scripts/check_abstract.py` fails where a feed point has no pin of its net.
- Chip constraints: a self-contained SDC per mode and corner
  (`lysithea_rww.MODE.CORNER.chip.sdc`) reproduces `make flat-timing`, checked
  by `scripts/check_chip_sdc.py` in `make handoff`; the port-only files are
  the timing models' `*.model.sdc`; the hand-off SPEF takes sign-off's
  corners and the filler.
- Power: a table per mode with its activity in the integration notes
  (`make power-table`).
- Fill: both levels filled to the kit's density rules, clear of the clock
  nets and the critical nets, with sign-off's density deck on; flat timing
  extracts the filler.
- The monitor's corner is an `OVERLAP` shape of the abstract.
- The notes brought to the layouts they name.

Closed since, with the layout of run 37 ([runs/28](runs/28_bridge_layout.rst)):

- Register bridge: a `BRIDGE` read in the data phase of a write of `BRIDGE`
  returns the register with the write applied (bench test in
  `+test=chan_reset`, seen to fail on the RTL before); the AHB side's held
  copy of a channel-register access has no reset, so a write that `hresetn`
  cuts lands whole or not at all (`scripts/check_crossing_sources.py`, seen
  to fail with the reset put back).
- Checks that can fail: `make flat-timing` fails on a negative slack, and
  `make measure` fails where the flat chip's insertion delay is over 5.1 ns
  or a tree's spread is over its skew limit (each seen to fail on committed
  bad inputs, which CI runs); CI runs coverage at both levels.
- The documents: the drain's outcome, wait states, when
  `BRIDGE.chan_in_reset` clears, when `wrap_busy` falls, lock rules after
  the last report, and when the unselected rate clock and `hclk` may stop.
- The ECO stage closes the undo journal that a failed `repair_timing`
  leaves open, which crashed OpenROAD on run 37's top.

Closed since, with the layout of run 38 ([runs/29](runs/29_shift_hold_reference.rst)):

- Hold in shift over the flat chip at the rewrite request outputs: met,
  +0.007 ns at `rw_req_mask[2]` over the flat chip with the filler (run 37:
  -0.067 ns at 33 outputs). The top's ECO stage works out the chip's mean
  `scan_clk` arrival from the layout (the top's registers, and the
  partitions' registers below their pins by the latency and count that the
  partition's abstract step writes), asks the outputs for the hold that
  flat timing asks, and pads them on extracted timing, taking out clock
  stages ahead of their clock gate one at a time, where it took out both
  for two outputs' setup in run 37. The fixed 0.10 ns that
  the stage asked for before (`ECO_OUTPUT_HOLD_EXTRA` in
  `flow/scripts/eco.tcl`) is no longer in the tree; it runs at commit
  6c13501, whose layout inputs are run 37's.
- The partition's sign-off passes: the kit's density rules are judged on the
  whole filled block in the top's sign-off, which holds the partition's GDS
  as it stands, so the partition's own run no longer judges TopMetal2's
  global density, which only the chip can meet. The top's `lvs` and
  `levels` then take the partition as clean from its passing run (12 of 12
  and 1 of 1 items), where run 37's top failed on `lvs`.
- The interface states when `BRIDGE.chan_in_reset` reads 0 after a channel
  reset that came while `hclk` was stopped (the sixth `hclk` edge after the
  restart).

Closed since, with the layouts of run 40 ([runs/30](runs/30_antenna_diodes.rst),
[runs/31](runs/31_antenna_margin.rst)):

- Antenna faults that sign-off does not see, behind a partition's edge or an
  SRAM pin (commit 6d2fe50's top had `u_quad3/cfg_drop_th[8]` at 320 on
  Metal4 against 200): an `sg13g2_antennanp` stands beside each cell input
  on an input port's net, each cell input that a partition drives, each SRAM
  input that logic drives (in the SRAM's halo, with filler between the
  diodes) and each partition input pin at the top
  (`flow/scripts/gate_diodes.tcl`, `block_pin_diodes.tcl`, `halo_fill.tcl`).
  The ECO stage checks the antenna rule 5% under the kit's cumulative ratio,
  which `repair_antennas`' margin does not reach, and so mended the three
  gate pins that run 39 left at 200.1 to 200.5. The stricter antenna deck
  reads no marker on either level's filled GDS (`make antenna-strict`).
- The rewrite request registers see `clk_chan` at 3.613 to 3.623 ns over the
  flat chip at the slow corner, within the 3.70 ns planned (run 38: 3.743 to
  3.759 ns).

Open:

- Skew over the flat chip: `clk_chan` spreads 0.768 ns at the slow corner
  with the filler, against 0.7 ns (run 38: 0.614 ns), so `make measure`
  fails on `make clock-limits`. The top's registers see `clk_chan` at 3.449
  to 3.742 ns and the partitions' at 3.665 to 4.217 ns; the partition's own
  spread is 0.422 ns (run 38: 0.336 ns). The partition's tree is the one of
  run 39, built from an empty `build/`, and the top was built on its views
  from synthesis on; neither tree was measured in run 39. Not mended
  (`signoff/pending`).
- The chip SDC against flat timing: `func_full` at the slow corner reads
  +0.072 ns of setup with `lysithea_rww.func_full.slow.chip.sdc` where
  `make flat-timing` reads +0.119 ns, beyond the check's 2 ps, so `make
  handoff` fails. The path is `scan_in[1]` into `u_quad0`, whose budget
  counts from the mean `clk_chan` arrival: flat timing takes it from the
  reference register's pin and removes 0.074 ns of clock reconvergence
  pessimism (+0.146 ns there), which a budget resolved to ns cannot carry.
  The files are pessimistic on such paths, never optimistic. Run 38's worst
  path was an output, where both agreed.
- Repeated diodes: `gate_diodes.tcl` and `block_pin_diodes.tcl` leave each
  diode at its gate or pin for the legaliser, which in full rows puts many
  of them beyond the distance that a later call takes as cover, so each
  later call adds another diode on the same nets (run 40: 82 in the
  partition's ECO round, 306 partition-pin diodes at the top after the
  global-route repair, 21 to 25 in each of the top's ECO rounds). The
  stricter deck reads no marker, but the extra diodes add load and wire.
- TopMetal2's global density (TM2.c) in the top's sign-off: the block
  leaves TopMetal2 to the chip's straps and fill, and sign-off's density
  deck cannot be told so (a `tool:` row in `signoff/pending`). Sign-off of
  the top is therefore OPEN at best, not PASS, on the filled layout.
- Release 1.1 has not been made: it needs `signoff run --release` at both
  levels from a clean clone, and the release bars allow nothing open, while
  TopMetal2's density is open at the top.
- Sign-off's extraction skips fill, so its timing has no filler (`tool:`
  row, retried on run 37's partition with the same result); `make
  flat-timing` with the filler stands in.
- The partition's timing views take the extraction's nominal capacitance at
  every corner, while sign-off scales it by 1.12 and 0.88; its fast view's
  clock latency reads 0.04 ns later than with sign-off's capacitance (1.037
  against 0.995 ns). The top's tree is balanced against the nominal figure;
  flat timing, which reads each level's own parasitics, is the reference.
  Found with run 38 (the figures are run 38's), not mended (the views
  feed the top from its synthesis on).
- `hclk` may stop between transfers, but after a channel reset that came
  and went while it was stopped, a channel-register access in the first
  five `hclk` edges after the restart can end with an error although its
  write was done, and pass stale read data to the access after it (own
  simulation). The interface and the integration notes forbid such an
  access; the design does not prevent it.
- The top's sign-off leaves out the kit's extra DRC rules, two of whose decks
  need more memory than the machine has on the filled top (`tool:` row
  `top_extra_rules`); the partition's sign-off runs them.
- Sign-off's `lef` check of the abstract cannot finish on this machine
  (`tool:` row: std::bad_alloc while flattening the top's layout, held to
  32, 40 and 44 GB of the machine's 47); `scripts/check_abstract.py`
  stands in. Not tried again on run 40.
- Not timed: the block at the kit's process limits of wire resistance and
  capacitance, which the 1.0 hand-off's SPEF used (-0.473 ns of setup on the
  layouts of e29afc8); sign-off times ±12% of capacitance.

## Using it

The project needs the `signoff` command installed on this machine, which is
the project's sign-off, together with OpenROAD-flow-scripts, Yosys, Verilator,
Icarus Verilog, KLayout and the IHP SG13G2 kit in `$PDK_ROOT`.

| command | what it does |
|---|---|
| `bash .ci/run` | the test command: model tests, unit tests, own simulations, the crossing-source check, the flat-timing and clock-limit checks on committed inputs, bench, coverage and mutants at both levels, both levels through placement, flow and floorplan checks, IR feed points, early sign-off |
| `make signoff` | both levels from a clean checkout to GDS at 8 threads, the sign-off command on each (8 cores), then `make measure` (about 4.5 hours from empty) |
| `signoff run signoff/NAME.toml --release` | the release bars on a level, after `make signoff` |
| `make measure` | clock tables, layout checks, flat timing (fails on a negative slack), the flat chip's insertion delay and skew against their limits, scan shift simulation and the rate-switch simulation on the final netlist |
| `make handoff` | GDS, abstract, netlists, parasitics, chip constraints, timing models and their budgets into `build/handoff`, with their checks |
| `make power-table` | power per mode and corner with its activity, into `doc/power_table.rst.inc` |
| `make quad-final`, `make top-final` | one level to GDS, into `build/` |
| `python3 -m pytest tests/model -q` | reference model tests |

Stages are rebuilt when the content of their inputs changes. `build/` is never
committed.

## Documents

- [doc/specification.rst](doc/specification.rst): function, pipeline, memories, clocks, resets, floorplan, outline and RTL freeze
- [doc/interface.rst](doc/interface.rst): ports, registers and the outcome where requests meet
- [doc/design_review.rst](doc/design_review.rst): review findings and the test or run for each
- [doc/verification.rst](doc/verification.rst): model, unit tests, bench runs, mutants and own checks
- [doc/integration.rst](doc/integration.rst): notes for chip integration
- [doc/release.rst](doc/release.rst): release 1.0 notes and the changes since
- [runs/index.rst](runs/index.rst): the runs and their records
