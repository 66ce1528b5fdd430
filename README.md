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

![Routed partition: SRAMs 0 to 3 from south to north against the east edge, each track's band above its SRAM's pins, the side strip to the west](runs/images/rww_quad_routed.png)

The design is **not signed off**. Both levels are routed to GDS at full size
and have been through whole sign-off runs in all three modes; the items still
open are listed below and, with their figures, in `signoff/pending`.
Layout and sign-off figures come from commit 6da1953 (partition run 10, top
run 11 in [runs/](runs/index.rst)); bench, coverage and mutant figures from
the sign-off runs of the same layouts. The last whole sign-off runs were
OPEN for the partition (slack, electrical) and FAIL for the top, where three
checks failed only on the configuration of that run (structure on an unread
`ahb_hwdata[15]` not yet listed, clocks and lvs on pending rows for checks
that passed), all mended in `signoff/` and passed again in a run of those
three checks, and slack, electrical and levels stayed open. Both levels are DRC clean in sign-off (0 markers; density not checked, the kit's SRAMs and, at the top, the signed partition taken as black boxes).

RTL freeze: the RTL under `rtl/` is frozen as of commit 6cf07fa. A later
change needs a reason from a sign-off report, a review finding or a failing
test. The outline that the frozen RTL gives at 52% starting utilization is
3625.92 x 2590.56 um (1.400:1), a bounding box of 9.393 mm2, 9.291 mm2 less
the monitor corner; its derivation is in
[doc/specification.rst](doc/specification.rst).

## Targets and results

| target | specification | measured | where |
|---|---|---|---|
| throughput, 16 tracks | at least 1.84 Gb/s | 1.8436 Gb/s | bench `+test=workload` |
| rewrite latency | at most 12 cycles | 10 cycles | bench, every uncontended set |
| setup at 8.680 ns, slow corner | met in every mode | partition +0.159 ns, top +0.120 ns (+0.31 ns on `rw_req_*`), flat chip +0.067 ns | runs 10 and 11, `make flat-timing` |
| hold, every mode and corner | met | partition -0.066 ns fast (function), -0.762 ns fast (shift, `scan_in`); top -1.062 ns slow on one AHB path | open, `signoff/pending` |
| insertion delay | at most 5.1 ns, 3.3 ns planned | `clk_chan` 2.94 to 4.06 ns (mean 3.53) at the slow corner over the flat chip, 4.77 ns at most in shift | `build/flat_timing/clocks.txt`, run 11 |
| skew | 0.7 ns on `clk_chan`, 0.6 ns on `hclk` | 1.13 ns on `clk_chan` (open), 0.45 ns on `hclk` | same |
| rewrite output registers | at most 3.70 ns of insertion | 3.385 ns | top sign-off, `func_full` slow |
| rate switch | within 8 `clk_slow` cycles, phases of 4.3 ns | 5.02 cycles, 4.332 ns min phase on the final netlist (slow SDF); 4.95 cycles, 4.340 ns on the RTL | `make switch-sim-netlist` |
| scan | 20 chains, every flop | 20 chains, 25,209 flops, each flushed | `make scan-sim` on the final netlists |
| IR drop | 1.5% a level | partition 0.104% (1.25 mV), top 0.092% (1.10 mV) | sign-off `ir`, fed at the chip's strap crossings |
| DRC, LVS | clean | partition 0 markers and matched; top 0 markers and LVS matched | sign-off |
| partition size | about 18,000 cells, `OFFSETS` 24 to 48 | 40,603 cells at `OFFSETS` = 24 | synthesis |
| outline | about 1.4:1, 52% starting utilization | 3625.92 x 2590.56 um (1.400:1), 51.98% | floorplan generators |
| channels between partitions | at most 30 um | 29.76 um | floorplan generator |
| nothing on TopMetal2, keep-out empty to TopMetal1 | required | no TopMetal2 shape in either GDS; keep-out empty on 14 drawn layers | `make layout-checks` |
| coverage | 90% of lines and branches | top 99.1% lines, 98.6% branches; partition 100%, 99.5% | `signoff --only coverage` |
| mutants | 85% and 70% | top 96.7% and 90% in control logic, partition 93.3% and 100%; every survivor has a test or a written argument | `signoff --only mutants`, [verification](doc/verification.rst) |

## Status

Closed:

- Specification, interface and register map, review table, reference model
  with 48 tests, the RTL at full size (partition cycle-exact against the
  model), the self-checking testbench with 11 runs.
- Constraints for three modes at both levels, floorplan generators, power
  grids, scan insertion (20 chains), the clock spine of the partition and the
  scripted trunks of the top, strip routing of the partition, and the flow of
  both levels to GDS.
- Own checks: flat timing across the hierarchy (`make flat-timing`), the scan
  shift simulation through every chain (`make scan-sim`), the rate-switch
  simulation on the RTL and on the final netlist (`make switch-sim-netlist`),
  the clock table per mode from the routed databases (`make clock-tables`),
  the TopMetal2 and keep-out check and the floorplan check of the final
  layouts (`make layout-checks`, which stops at the partition's utilization
  bound), a stricter antenna check
  (`scripts/check_antenna_strict.sh`) and `make signoff`.

Open (each with its figure in `signoff/pending`):

- Hold: in the partition, `det_bit[3]` into its input register (-0.066 ns at
  the fast corner) and `scan_in` into the first flop of each chain in shift
  (-0.762 ns); in the top, one AHB-Lite address path (-1.062 ns at the slow
  corner), which repair on the global routes did not pad.
- Electrical: 3 pins of the partition over capacitance (336 fF against 300),
  one slew and one capacitance pin in the top, and four scan ports (one in
  the partition, three in the top) driven without a port buffer, because scan
  stitching joins the chain ends after the port buffers are placed.
- Clock skew: `clk_chan` spreads 1.13 ns over the flat chip against 0.7 ns;
  the mean insertion is 3.53 ns against the planned 3.3 ns.
- The top's `levels` check, which needs the partition's own run to pass.
- The partition's utilization on its final database is 65.9%, over the 62%
  that the floorplan check allows a placed partition; the clock tree, the
  strip repeaters, hold buffers and diodes added 14 points to the 52% start.
- `make handoff` stops at its first timing model: sign-off's parasitics name
  some nets of the top's hierarchy with plain slashes where the database
  escapes them (`u_rewrite_queue/u_rewrite_ram/hold7392`), and the script
  refuses to write a view with nets left out. Flat timing escapes its SPEF
  copies for the same reason; the hand-off does not yet.
- The stricter antenna deck finds 13 gates over the ratio on the top's GDS
  (9 inside the partitions, 4 in the top), which sign-off's antenna check
  does not see; the ratios are not read out yet.
- No chip-level power or I/O data: the IR figures assume the chip's TopMetal2
  straps every 100 um, as [doc/integration.rst](doc/integration.rst) asks.

## Using it

The project needs the `signoff` command installed on this machine, which is
the project's sign-off, together with OpenROAD-flow-scripts, Yosys, Verilator,
Icarus Verilog, KLayout and the IHP SG13G2 kit in `$PDK_ROOT`.

| command | what it does |
|---|---|
| `bash .ci/run` | the test command: model tests, unit tests, own simulations, bench and mutants at both levels, both levels through placement, flow and floorplan checks, IR feed points, early sign-off |
| `make signoff` | both levels from a clean checkout to GDS at 8 threads, the sign-off command on each, then `make measure` |
| `make measure` | clock tables, layout checks, flat timing, scan shift simulation and the rate-switch simulation on the final netlist |
| `make handoff` | GDS, abstract, netlists, parasitics, constraints and timing models into `build/handoff` (stops today, see Open) |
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
