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

**Release 1.0 is commit 6f2bdd4, signed off at both levels.** One build from
a clean clone with an empty `build/` ran `make signoff` and `make handoff`
([runs/26](runs/26_release_1_0.rst)): SIGNOFF PASS for `rww_quad` (29
checks) and for `lysithea_rww` (31 checks, `levels` included), in
`func_full`, `func_slow` and `scan_shift`, and SIGNOFF PASS again under
`--release` at both levels (30 and 31 checks). Every figure below comes
from that run unless its row names another; the layouts are the same,
byte for byte, as those of run 35 in the project's own build.

RTL freeze: the RTL under `rtl/` is frozen as of commit 6cf07fa. A later
change needs a reason from a sign-off report, a review finding or a failing
test. The outline that the frozen RTL gives at 52% starting utilization is
3625.92 x 2590.56 um (1.400:1), a bounding box of 9.393 mm2, 9.291 mm2 less
the monitor corner; its derivation is in
[doc/specification.rst](doc/specification.rst).

## Targets and results

Setup at the slow corner, hold at the fast corner unless named.

| target | specification | measured (release run, commit 6f2bdd4) | where |
|---|---|---|---|
| throughput, 16 tracks | at least 1.84 Gb/s | 1.8419 Gb/s over a fixed window of 16,384 cycles, 0 stall cycles | bench `+test=workload`, [runs/12](runs/12_throughput.rst) |
| rewrite latency | at most 12 cycles | 10 cycles | bench, every uncontended set |
| setup at 8.680 ns | met in every mode | partition +0.073 ns; top +0.036 ns (`rw_req_valid`), +1.099 ns in `func_slow`, +2.931 ns in shift; flat chip +0.036 ns in `func_full`, +1.099 ns in `func_slow`, +2.931 ns in shift | sign-off `slack`, `make flat-timing` |
| hold, every mode and corner | met | partition +0.050 ns; top +0.053 ns (+0.057 ns in shift); flat chip +0.053 ns in function, +0.005 ns in shift (`rw_req_tag[5]`; -0.007 ns before the fix of [runs/25](runs/25_shift_output_hold.rst)) | same |
| insertion delay | at most 5.1 ns, 3.3 ns planned | `clk_chan` 3.640 to 4.171 ns at the slow corner over the flat chip (mean 3.987), 4.060 ns at most in shift | `make flat-timing` (`clocks.txt`) |
| skew | 0.7 ns on `clk_chan`, 0.6 ns on `hclk` | `clk_chan` 0.531 ns slow and 0.396 ns fast in every mode over the flat chip; `hclk` 0.462 and 0.203 ns; in shift, both trees together on `scan_clk` 0.718 ns slow | same, [integration](doc/integration.rst) |
| rewrite output registers | at most 3.70 ns of insertion | 3.73 to 3.77 ns over the flat chip (run 35's layout, the same), **open**; their outputs meet the budget (+0.036 ns) | [runs/25](runs/25_shift_output_hold.rst) |
| rate switch | within 8 `clk_slow` cycles, phases of at least 4.3 ns | shortest phase 4.334, 4.331 and 4.334 ns at the slow, typical and fast corners; longest switch 5.02 cycles | `make switch-sim-netlist` |
| scan | 20 chains, every flop | 20 chains, 25,209 flops, each flushed (4 chains, 5,611 flops, in the partition alone) | `make scan-sim` |
| IR drop | 1.5% a level | partition 0.102% (1.23 mV), top 0.066% (0.79 mV) | sign-off `ir`, fed at the chip's strap crossings |
| DRC, LVS | clean | 0 markers and matched at both levels | sign-off |
| antenna | no miss | none in sign-off at either level; the stricter deck reads 0 markers on the partition's GDS alone and on the top's (run 35's layout) | sign-off, `scripts/check_antenna_strict.sh`, [runs/15](runs/15_antenna_strict.rst) |
| partition size | about 18,000 cells, `OFFSETS` 24 to 48 | 40,603 cells at `OFFSETS` = 24 | synthesis |
| outline | about 1.4:1, 52% starting utilization | 3625.92 x 2590.56 um (1.400:1), 9,393,163 um2; partition 874.08 x 2218.86 um, 51.98% at the start, 73.4% final | floorplan generators, [runs/14](runs/14_partition_utilization.rst) |
| channels between partitions | at most 30 um | 29.76 um | floorplan generator |
| nothing on TopMetal2, keep-out empty to TopMetal1 | required | no TopMetal2 shape in either GDS; keep-out empty on 14 drawn layers | `make layout-checks` |
| coverage | 90% of lines and branches | partition 100% and 99.5%, top 99.1% and 98.6% | sign-off `coverage` |
| mutants | 85% and 70% | partition 93.3% and 100%, top 96.7% and 90% | sign-off `mutants`, [verification](doc/verification.rst) |
| hand-off views | every view, models within 25 ps | every view written; timing models within 25 ps of the layout at every port group in 9 modes and corners; abstract check PASS | `make handoff` |

## Status

Closed with release 1.0:

- Both levels signed off in every mode from a clean clone, and under
  `--release` ([runs/26](runs/26_release_1_0.rst)).
- Flat timing in every mode and corner: the one miss of the layouts of
  e29afc8 (`rw_req_valid`, -0.007 ns in shift at the fast corner) came from
  the top's own reference for output budgets in shift lying 0.130 ns
  earlier than the chip's; the top's ECO stage now pads the outputs against
  the chip's ([runs/25](runs/25_shift_output_hold.rst)).
- The stricter antenna deck: 0 markers on the partition alone and on the
  chip; the partition's earlier 4 gates were read on the layout before the
  ECO stage ([runs/15](runs/15_antenna_strict.rst)).
- Earlier in the closure work: the scripted ECO stage on the routed
  database ([runs/24](runs/24_eco_stage.rst)), the chip's clock skew, port
  buffers on every scan port, the scan clock's trunk, `hclk` short in
  function, trunks on Metal5 and TopMetal1, the throughput figure over a
  fixed window, the rate-switch simulation at three corners, the floorplan
  check, pictures of both levels, the review of the clock plan, and `make
  handoff`.

Open:

- The rewrite request registers see `clk_chan` at 3.73 to 3.77 ns over the
  flat chip at the slow corner, against 3.70 ns planned. Their outputs meet
  the budget (+0.036 ns at `rw_req_valid`, +0.105 ns at the others). An
  earlier clock there would cost the same outputs' hold in shift over the
  flat chip (+0.005 ns), which now takes a hold buffer in `rw_req_valid`'s
  path.
- Sign-off's `lef` check of the hand-off abstract cannot finish on this
  machine (`tool:` row in `signoff/pending`: std::bad_alloc while flattening
  the top's layout, held to 32, 40 and 44 GB of the machine's 47), so `scripts/check_abstract.py`
  stands in.

## Using it

The project needs the `signoff` command installed on this machine, which is
the project's sign-off, together with OpenROAD-flow-scripts, Yosys, Verilator,
Icarus Verilog, KLayout and the IHP SG13G2 kit in `$PDK_ROOT`.

| command | what it does |
|---|---|
| `bash .ci/run` | the test command: model tests, unit tests, own simulations, bench and mutants at both levels, both levels through placement, flow and floorplan checks, IR feed points, early sign-off |
| `make signoff` | both levels from a clean checkout to GDS at 8 threads, the sign-off command on each (8 cores), then `make measure` (about 3.5 hours from empty) |
| `signoff run signoff/NAME.toml --release` | the release bars on a level, after `make signoff` |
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
- [doc/release.rst](doc/release.rst): release 1.0 notes
- [runs/index.rst](runs/index.rst): the runs and their records
