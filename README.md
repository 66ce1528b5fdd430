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

Both levels are **signed off** on the layouts of commit e29afc8: SIGNOFF PASS for `rww_quad` and for `lysithea_rww` in their whole runs of run 33 (the top with `levels`, on the partition's run of the same GDS), in all three modes. Release 1.0 from a clean clone is not yet made.

Both levels are routed to GDS at full size with the ECO stage, and each has
been through a whole sign-off run in all three modes.
The partition (`rww_quad`) is **signed off**: SIGNOFF PASS in run 26 and
again in run 30 on the same database (29 checks passed; setup +0.073 ns,
hold +0.050 ns, DRC 0 markers, LVS matched, IR drop 0.102%).
The top (`lysithea_rww`, run 31) passed 29 checks: setup +0.105 ns and hold +0.053 ns in every mode, electrical, parasitics and antenna clean, DRC 0 markers, LVS matched, IR drop 0.056%; it failed only `levels`, judged before the partition's own run of the same GDS had ended; run 33 repeated both whole runs and ended SIGNOFF PASS at both levels.
Over the flat chip `clk_chan` spreads 0.531 ns at the slow corner and
0.396 ns at the fast one, within its 0.7 ns (run 31). The figures come from
the layouts of commit e29afc8 (partition run 30, top run 31); see
[runs/](runs/index.rst) and [runs/24](runs/24_eco_stage.rst).

RTL freeze: the RTL under `rtl/` is frozen as of commit 6cf07fa. A later
change needs a reason from a sign-off report, a review finding or a failing
test. The outline that the frozen RTL gives at 52% starting utilization is
3625.92 x 2590.56 um (1.400:1), a bounding box of 9.393 mm2, 9.291 mm2 less
the monitor corner; its derivation is in
[doc/specification.rst](doc/specification.rst).

## Targets and results

| target | specification | measured | where |
|---|---|---|---|
| throughput, 16 tracks | at least 1.84 Gb/s | 1.8419 Gb/s over a fixed window of 16,384 cycles, 0 stall cycles | bench `+test=workload`, [runs/12](runs/12_throughput.rst) |
| rewrite latency | at most 12 cycles | 10 cycles | bench, every uncontended set |
| setup at 8.680 ns, slow corner | met in every mode | partition +0.073 ns (run 30; -0.147 ns in run 20 before the ECO stage); top +0.105 ns in every mode (run 31); flat chip +0.073 ns in `func_full`, +1.099 ns in `func_slow`, +2.931 ns in shift | runs 30 and 31, `make flat-timing` |
| hold, every mode and corner | met | partition +0.050 ns (run 30); top +0.053 ns (run 31; -0.069 ns in shift in run 24); flat chip +0.053 ns fast in function, -0.007 ns fast in shift at one output (`rw_req_valid`), open | runs 30 and 31, `make flat-timing` |
| insertion delay | at most 5.1 ns, 3.3 ns planned | `clk_chan` 3.64 to 4.17 ns at the slow corner over the flat chip (mean 3.99), 4.06 ns at most in shift | `build/flat_timing/clocks.txt`, run 31 |
| skew | 0.7 ns on `clk_chan`, 0.6 ns on `hclk` | `clk_chan` 0.531 ns slow and 0.396 ns fast in every mode over the flat chip (0.664 ns in run 24, 1.084 ns in run 17); `hclk` 0.462 and 0.203 ns; in shift, both trees together on `scan_clk` 0.718 ns slow | same, [integration](doc/integration.rst) |
| rewrite output registers | at most 3.70 ns of insertion | 3.736 ns at the register of `rw_req_tag[15]`, the worst output path, open; the outputs meet their budget (+0.105 ns, run 31) | sign-off `func_full` slow report |
| rate switch | within 8 `clk_slow` cycles, phases of 4.3 ns | slow, typical and fast corners on the final netlist | `make switch-sim-netlist`, [runs/13](runs/13_rate_switch_corners.rst) |
| scan | 20 chains, every flop | 20 chains, 25,209 flops, each flushed (`scan-sim` on the final netlists of runs 30 and 31) | `make scan-sim` |
| IR drop | 1.5% a level | partition 0.102% (1.23 mV, run 30), top 0.056% (0.67 mV) (run 31) | sign-off `ir`, fed at the chip's strap crossings |
| DRC, LVS | clean | partition 0 markers and matched (run 30); top 0 markers and matched (run 31) | sign-off |
| partition size | about 18,000 cells, `OFFSETS` 24 to 48 | 40,603 cells at `OFFSETS` = 24 | synthesis |
| outline | about 1.4:1, 52% starting utilization | 3625.92 x 2590.56 um (1.400:1); partition 51.98% on the placed database, 73.4% final (run 30) | floorplan generators, [runs/14](runs/14_partition_utilization.rst) |
| channels between partitions | at most 30 um | 29.76 um | floorplan generator |
| nothing on TopMetal2, keep-out empty to TopMetal1 | required | no TopMetal2 shape in either GDS; keep-out empty | `make layout-checks` |
| coverage | 90% of lines and branches | partition 100% and 99.5%, top 99.1% and 98.6% | `signoff --only coverage` |
| mutants | 85% and 70% | partition 93.3% and 100% (run 30), top 96.7% and 90% | `signoff --only mutants`, [verification](doc/verification.rst) |

## Status

Closed in this round (issue of closure):

- The last misses of both levels are mended by a scripted ECO stage on the
  routed database (`flow/scripts/eco.tcl`, run by make between detailed
  routing and the final step): it extracts the database as sign-off does,
  sizes gates over the antenna ratio, repairs setup and hold, routes the
  changed nets in the same session, finds nets that the extraction reads
  as open (`flow/scripts/spef_opens.py`) and routes them again, and repeats
  until the extraction shows no miss ([runs/24](runs/24_eco_stage.rst)).
  The partition's strip-wire setup (-0.147 ns) and its two strip antennas
  closed there (setup +0.073 ns, SIGNOFF PASS in runs 26 and 30); the top
  runs it in `scan_shift` (hold between the hclk and channel trees,
  -0.069 ns in run 24) and then in the flow's mode.
- The chip's clock skew: `clk_chan` 0.531 ns slow and 0.396 ns fast over
  the flat chip in run 31 (0.664 ns in run 24, 1.084 ns before), `hclk`
  0.462 ns, insertion at most 4.17 ns
  ([runs/19](runs/19_top_group_balance.rst),
  [runs/21](runs/21_top_closure_round.rst), [runs/24](runs/24_eco_stage.rst)).
- `make handoff` on the final layouts: every view written, the timing
  models within 25 ps of the layout in 9 modes and corners, the abstract
  check passed; `signoff run signoff/rww_quad.toml --release` ended SIGNOFF
  PASS (30 passed). CI dry run from a fresh clone with an empty HOME at
  a670277: 15 passed, 0 failed.
- Capacitance and slew at both levels, partition hold, the top's setup
  ([runs/18](runs/18_quad_route_repair.rst),
  [runs/20](runs/20_quad_extraction_corners.rst),
  [runs/23](runs/23_top_setup_margin.rst)).
- Earlier in this issue: port buffers on every scan port, the scan clock's
  trunk, `hclk` short in function, trunks on Metal5 and TopMetal1, the
  throughput figure over a fixed window, the rate-switch simulation at three
  corners, the floorplan check, the stricter antenna check, pictures of both
  levels, the review of the clock plan, and `make handoff`.

Open (the sign-off and own-check items also in `signoff/pending`, with their figures):

- Flat timing in `scan_shift` at the fast corner: the output `rw_req_valid`
  misses its 0 ns minimum output delay by 0.007 ns over the flat chip, where
  the top's own sign-off run, timing the partitions by their views, met it
  (run 31).
- The rewrite request registers at 3.736 ns against 3.70 planned (their
  outputs meet the budget by 0.105 ns).
- Stricter antenna deck: the partition's GDS alone reads 4 gates at ratios
  200.0 to 202.8 against 200 on Metal4; the top's GDS with the partitions
  merged read none (runs 26 and 31), which was not traced.
- Sign-off's `lef` check of the hand-off abstract cannot run (`tool:` row,
  std::bad_alloc), so `scripts/check_abstract.py` stands in.
- Release 1.0 from a clean clone (`make signoff` then `make handoff`) is
  not run; the figures here come from the project's own build, whose stages
  were rerun as their inputs changed (the record of each run says how).

## Using it

The project needs the `signoff` command installed on this machine, which is
the project's sign-off, together with OpenROAD-flow-scripts, Yosys, Verilator,
Icarus Verilog, KLayout and the IHP SG13G2 kit in `$PDK_ROOT`.

| command | what it does |
|---|---|
| `bash .ci/run` | the test command: model tests, unit tests, own simulations, bench and mutants at both levels, both levels through placement, flow and floorplan checks, IR feed points, early sign-off |
| `make signoff` | both levels from a clean checkout to GDS at 8 threads, the sign-off command on each, then `make measure` |
| `make measure` | clock tables, layout checks, flat timing, scan shift simulation and the rate-switch simulation on the final netlist |
| `make handoff` | GDS, abstract, netlists, parasitics, constraints and timing models into `build/handoff`, with their checks |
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
- [runs/index.rst](runs/index.rst): the runs and their records
