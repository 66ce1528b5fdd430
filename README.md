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

The design is **not signed off**. Both levels are routed to GDS at full size
and have been through whole sign-off runs in all three modes; what is still
open is listed below and, with its figures, in `signoff/pending`.
The partition's layout and figures come from run 20 (its content that of
commit 879b363): its whole sign-off run was OPEN on slack (setup -0.147 ns,
3 endpoints) and antenna (2 nets); DRC 0 markers, LVS matched, 26 checks
passed. The top, rebuilt with a setup margin (run 24, commit c9985e4),
ended its whole sign-off run (recorded) OPEN on slack (hold in shift only,
-0.069 ns; setup met, +0.114 ns) and levels; DRC 0 markers, LVS matched,
electrical clean, 28 checks passed. Over the flat chip `clk_chan` spreads 0.664 ns at the slow corner and 0.448 ns at the
fast one, within its 0.7 ns (run 24).
See [runs/](runs/index.rst).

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
| setup at 8.680 ns, slow corner | met in every mode | partition -0.147 ns in `func_full` (3 endpoints, a strip wire into track 3's correlator); top +0.114 ns in every mode (run 24; -0.492 ns in run 21); flat chip -0.147 ns in `func_full` (the partition's path), +1.061 ns in `func_slow`, +2.912 ns in shift | runs 20, 21 and 24, `make flat-timing` |
| hold, every mode and corner | met | partition +0.050 ns; top -0.069 ns in shift at the fast corner (32 endpoints between the hclk and channel trees, run 24); flat chip +0.011 ns fast in function, -0.069 ns fast in shift (37 endpoints) | runs 20 and 24 |
| insertion delay | at most 5.1 ns, 3.3 ns planned | `clk_chan` 3.51 to 4.18 ns at the slow corner over the flat chip (mean 3.98), 4.07 ns at most in shift | `build/flat_timing/clocks.txt`, run 24 |
| skew | 0.7 ns on `clk_chan`, 0.6 ns on `hclk` | `clk_chan` 0.664 ns slow and 0.448 ns fast in every mode over the flat chip (0.627 and 0.428 in run 21, 1.084 ns in run 17); `hclk` 0.464 and 0.206 ns; in shift, both trees together on `scan_clk` 0.889 ns slow | same, [runs/23](runs/23_top_setup_margin.rst) |
| rewrite output registers | at most 3.70 ns of insertion | about 3.75 ns (`rw_req_tag[14]` at 3.751 ns), open; their outputs meet the budget (+0.114 ns, run 24) | top database with sign-off parasitics, `func_full` slow |
| rate switch | within 8 `clk_slow` cycles, phases of 4.3 ns | slow, typical and fast corners on the final netlist | `make switch-sim-netlist`, [runs/13](runs/13_rate_switch_corners.rst) |
| scan | 20 chains, every flop | 20 chains, 25,209 flops, each flushed (`scan-sim` on the final netlists of runs 20 and 21) | `make scan-sim` |
| IR drop | 1.5% a level | partition 0.102% (1.23 mV), top 0.066% (0.79 mV) (runs 20 and 24) | sign-off `ir`, fed at the chip's strap crossings |
| DRC, LVS | clean | partition 0 markers and matched; top 0 markers and matched (runs 20 and 24) | sign-off |
| partition size | about 18,000 cells, `OFFSETS` 24 to 48 | 40,603 cells at `OFFSETS` = 24 | synthesis |
| outline | about 1.4:1, 52% starting utilization | 3625.92 x 2590.56 um (1.400:1); partition 51.98% on the placed database, 73.4% final (run 20) | floorplan generators, [runs/14](runs/14_partition_utilization.rst) |
| channels between partitions | at most 30 um | 29.76 um | floorplan generator |
| nothing on TopMetal2, keep-out empty to TopMetal1 | required | no TopMetal2 shape in either GDS; keep-out empty | `make layout-checks` |
| coverage | 90% of lines and branches | partition 100% and 99.5%, top 99.1% and 98.6% | `signoff --only coverage` |
| mutants | 85% and 70% | partition 93.3% and 100%, top 96.7% and 90% | `signoff --only mutants`, [verification](doc/verification.rst) |

## Status

Closed in this round (issue of closure, partly):

- The chip's clock skew: the top's free registers on a root of their own,
  its clock gates, free root and SRAM pins balanced by the partition's
  method after the tree and again on the global routes, the partition pins
  matched and the top's tree set against the partitions there.
  `clk_chan` 0.627 ns over the flat chip in run 21 and 0.664 ns in run 24
  (1.084 ns before), `hclk` 0.463 ns, insertion at most 4.18 ns
  ([runs/19](runs/19_top_group_balance.rst),
  [runs/21](runs/21_top_closure_round.rst)).
- Capacitance and slew at both levels (2 and 19 pins before, none in runs 20
  and 24): the flow's estimates now take sign-off's
  extraction corners (1.12 and 0.88 times the capacitance) and TopMetal1's
  values, and the repair margins follow a correlation of every net against
  sign-off's extraction ([runs/18](runs/18_quad_route_repair.rst)).
- Partition hold: the repair runs after the route balance in the
  global-route step, and the `det_*` budget now counts the partition's own
  tree (+0.050 ns, -0.233 ns before; [runs/20](runs/20_quad_extraction_corners.rst)).
- The top's setup: the channel registers' clock-gate enables (-1.176 ns
  before) in run 21, and the mapper's paths and the `rw_req_*` outputs with
  a 0.5 ns setup margin on the global routes in run 24 (+0.114 ns;
  [runs/23](runs/23_top_setup_margin.rst)). The old antenna net of the
  partition.
- Earlier in this issue: port buffers on every scan port, the scan clock's
  trunk, `hclk` short in function, trunks on Metal5 and TopMetal1, the
  throughput figure over a fixed window, the rate-switch simulation at three
  corners, the floorplan check, the stricter antenna check, pictures of both
  levels, the review of the clock plan, and `make handoff`.

Open (each with its figure in `signoff/pending`):

- Setup: the partition's strip wire from `verify_valid[3]` to track 3
  (-0.147 ns), which reads met on the global routes; the strip wires'
  extracted capacitance is 2 to 3 times the estimate (runs 18 and 22).
- The rewrite request registers at about 3.75 ns against 3.70 (their
  outputs meet the budget).
- Hold in shift between the hclk and channel trees (-0.069 ns flat, 37
  endpoints), which the flow does not time.
- Antenna: two strip nets of the partition (448.9 and 230.5 against 200);
  the stricter deck also reads the top's routes into the partitions'
  `cfg_drop_th[8]` at up to 463.
- A closing repair after detailed routing: tried three ways (run 16), each
  stopped by the router.
- The top's `levels` check waits for the partition to pass; release 1.0 from
  a clean clone is not run; sign-off's `lef` check of the hand-off abstract
  cannot run (`tool:` row), so `scripts/check_abstract.py` stands in.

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
