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

![Placed top: four partitions along the south edge, the top strip along the north edge, the monitor keep-out at the north-east corner](runs/images/lysithea_rww_placed.png)

The design is **not signed off**. Both levels are synthesized at full size and
placed on their designed floorplans, and the partition has a first clock tree
and a global-route trial. Routing, GDS and the whole sign-off run are open.
Bench and mutant figures come from commit 7a79afb. Flow figures come from the
runs recorded in [runs/](runs/index.rst), each of which names its commit.

## Targets and results

| target | specification | measured | where |
|---|---|---|---|
| throughput, 16 tracks | at least 1.84 Gb/s | 1.8436 Gb/s | bench `+test=workload`, `bench_verify_gbps` |
| rewrite latency | at most 12 cycles | 10 cycles | bench, every uncontended set |
| rate switch | within 8 `clk_slow` cycles | 4.95 cycles (64.4 ns) | `tests/clock/run_switch_sim.sh`, RTL |
| phases at `clk_chan` | at least 4.3 ns | 4.340 ns | same, RTL only |
| partition size | about 18,000 cells, `OFFSETS` 24 to 48 | 39,920 cells at `OFFSETS` = 24 | [first synthesis](runs/01_first_synthesis.rst) |
| top size | about 11,000 cells | 13,148 cells | same |
| setup at 8.680 ns, slow corner, placed | within 5% of the period (-0.43 ns) | +0.97 ns partition, +0.16 ns top | [bands](runs/03_quad_band_regions.rst), [scan enable](runs/04_scan_enable_bound.rst) |
| setup, partition, on global routes after the tree | met at sign-off | -0.13 ns (TNS -1.06 ns), hold -0.24 ns fast | [global route](runs/06_quad_global_route.rst) |
| global-route overflow, partition | none | 729 (Metal4 687), over SRAMs 1 to 3 | same |
| insertion delay and skew | at most 5.1 ns, 0.7 ns on `clk_chan` | partition alone 1.212 to 2.224 ns from its pin, spread 1.012 ns (stock tree) | [clock tree](runs/05_quad_clock_tree.rst) |
| starting utilization, partition | 52% | 51.97% | floorplan generator |
| channels between partitions | at most 30 um | 29.76 um | floorplan generator |
| outline | about 1.4:1, less the corner | 3618.24 x 2583.0 um (1.401:1) | floorplan generator |
| coverage | 90% of lines and branches | 99.1% lines, 98.6% branches | `signoff --only coverage` |
| mutants | 85% and 70% of 30 and 20 | top 29 of 30 and 19 of 20, partition 28 of 30 and 19 of 20; every survivor has a test or a written proof that it changes no port | `signoff --only mutants`, [verification](doc/verification.rst) |
| IR drop, DRC, LVS, routed hold, the top's tree | see the specification | not measured yet | open |

## Status

Closed:

- The specification, the interface with its register map, and the review
  table with the findings of both plan reviews and of the reference model.
- The Python reference model with 48 tests, and three replay cases generated
  from it.
- The whole RTL at full size. The partition matches the model cycle for cycle
  in its unit test.
- The self-checking testbench, 11 runs, all passing on the RTL.
- Constraints for three modes at both levels, floorplan generators, power
  grids, scan insertion and the flow through placement at both levels.

Open, each listed with its figure in `signoff/pending`:

- The partition's global route still overflows by 729 after its clock tree,
  on about 23 nets (clock branches among them) that cross SRAMs 1 to 3 on
  Metal4. The planned clock spine down the side strip is not built, and the
  stock tree's spread of 1.012 ns is over the 0.7 ns skew limit.
- Detailed routing, GDS, the top's clock tree, hand-off views (`make handoff`
  is not written yet) and the whole sign-off run of both levels.
- The rate mux's synchronizers take two foreign signals each, which the
  crossing check will not accept as they stand.
- The partition is 2.2 times its cell estimate even at the smallest legal
  `OFFSETS`.
- The rate-switch simulation on the final netlist, flat timing, IR drop per
  level, and the clock table and TopMetal2 check on final layouts. The last two
  scripts exist (`scripts/clock_table.py`, `scripts/check_topmetal2.py`) and
  wait for routed databases and GDS.

## Using it

The project needs the `signoff` command installed on this machine, which is
the project's sign-off, together with OpenROAD-flow-scripts, Yosys, Verilator,
Icarus Verilog, KLayout and the IHP SG13G2 kit in `$PDK_ROOT`.

| command | what it does |
|---|---|
| `bash .ci/run` | the test command: model tests, unit tests, own simulations, bench and mutants at both levels, both levels through placement, flow and floorplan checks, early sign-off |
| `python3 -m pytest tests/model -q` | reference model tests |
| `make quad-place`, `make top-place` | a level through placement, into `build/` |
| `make check-flow check-floorplan` | flow and floorplan checks on the placed levels |
| `signoff run signoff/lysithea_rww.toml --only lock,design,bench --out build/signoff/bench` | the bench through the sign-off command |

Stages are rebuilt when the content of their inputs changes. `build/` is never
committed.

## Documents

- [doc/specification.rst](doc/specification.rst): function, pipeline, memories, clocks, resets, floorplan
- [doc/interface.rst](doc/interface.rst): ports, registers and the outcome where requests meet
- [doc/design_review.rst](doc/design_review.rst): review findings and the test or run for each
- [doc/verification.rst](doc/verification.rst): model, unit tests, bench runs and own checks
- [doc/integration.rst](doc/integration.rst): notes for chip integration
- [runs/index.rst](runs/index.rst): the runs and their records
