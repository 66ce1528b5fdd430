Release 1.0 from a clean clone
==============================

Release 1.0 is commit 6f2bdd4. It was built once from a clean clone with an
empty ``build/``, on this machine (15 cores, 47 GB), on 2026-12-26, by one
script that ran::

    git clone /work/main src          # commit 6f2bdd4
    ln -s RELEASE/build src/build     # a new, empty folder
    make signoff                      # both levels to GDS at 8 threads, sign-off of each at 8 cores, make measure
    make handoff                      # the views and their checks

and, beside ``make signoff``, each level's release run once its own run had
started or passed (each with a folder of its own)::

    signoff run signoff/rww_quad.toml -j 4 --release --out build/signoff/rww_quad_release
    signoff run signoff/lysithea_rww.toml -j 6 --release --out build/signoff/lysithea_rww_release

The partition's first release run was stopped after a minute: its ``lock``
check read N/A (``there is no ../shared/lock, so nothing was compared``),
since the clone's folder had no copy of the locked limits beside it. The
clone was then given one, and that run started again from the beginning;
every later run, the top's two included, compared the lock and passed it.

Time line
---------

.. list-table::
   :header-rows: 1

   * - step
     - start
     - end
     - duration
   * - ``make signoff``: partition to GDS (synthesis to the ECO stage and the final step)
     - 14:02
     - 15:01
     - 59 min (detailed routing 14:13 to about 14:55)
   * - ``signoff run signoff/rww_quad.toml``
     - 15:01
     - 15:22
     - 21 min
   * - partition views and the top to GDS (both ECO sessions)
     - 15:22
     - 15:49
     - 27 min
   * - ``signoff run signoff/rww_quad.toml --release``
     - 15:29
     - 15:48
     - 19 min
   * - ``signoff run signoff/lysithea_rww.toml``
     - 15:49
     - 17:14
     - 85 min (DRC 5,109 s)
   * - ``signoff run signoff/lysithea_rww.toml --release``
     - 15:50
     - 16:11
     - 21 min (DRC 921 s)
   * - ``make measure``
     - 17:14
     - 17:30
     - 16 min
   * - ``make handoff``
     - 17:30
     - 17:41
     - 11 min

``make signoff`` took 208 minutes (``real 208m4s``) and ended with exit 0;
``make handoff`` took 11 minutes and ended with exit 0. The whole release,
both release runs included, took 3 hours 39 minutes.

Verdicts
--------

.. list-table::
   :header-rows: 1

   * - run
     - verdict
   * - ``signoff run signoff/rww_quad.toml`` (in ``make signoff``)
     - SIGNOFF PASS rww_quad: 29 passed; not applicable: lock, frozen,
       rebuilt, levels, faults (no lock beside the clone yet)
   * - ``signoff run signoff/rww_quad.toml --release``
     - SIGNOFF PASS rww_quad: 30 passed; not applicable: frozen, rebuilt,
       levels, faults
   * - ``signoff run signoff/lysithea_rww.toml`` (in ``make signoff``)
     - SIGNOFF PASS lysithea_rww: 31 passed; not applicable: frozen,
       rebuilt, faults
   * - ``signoff run signoff/lysithea_rww.toml --release``
     - SIGNOFF PASS lysithea_rww: 31 passed; not applicable: frozen,
       rebuilt, faults

Both levels are signed off in ``func_full``, ``func_slow`` and
``scan_shift``, and pass the release bars. The top's release run read its
DRC in 921 s against 5,109 s in its run under ``make signoff``: its
``drc`` folder holds the front, back and wells decks and none of the five
extra decks that the other run wrote; both passed 3 of 3 items. That was
read from the two folders, not traced further.

The clean build repeated the project's own build: the partition's
``6_final.odb`` and ``5_route.odb`` and the top's ``6_final.odb`` are the
same files, byte for byte (md5), as those of run 35 in the project's build
folder.

Figures
-------

From the four sign-off reports (``report.json``) and the logs of ``make
measure`` and ``make handoff``:

.. list-table::
   :header-rows: 1

   * - figure
     - ``rww_quad``
     - ``lysithea_rww``
   * - setup, slow (``func_full`` / ``func_slow`` / ``scan_shift``)
     - +0.073 / +4.261 / +15.990 ns
     - +0.036 / +1.099 / +2.931 ns
   * - hold, fast (``func_full`` / ``func_slow`` / ``scan_shift``)
     - +0.050 / +0.050 / +0.050 ns
     - +0.053 / +0.053 / +0.057 ns
   * - DRC
     - 0 markers (1,250 s)
     - 0 markers (5,109 s)
   * - LVS
     - matched
     - matched
   * - static IR drop
     - 0.102% (1.23 mV)
     - 0.066% (0.79 mV)
   * - cell area after routing
     - 816,025 um\ :sup:`2` (73.4%)
     - 356,303 um\ :sup:`2`
   * - die area
     - 1,939,461 um\ :sup:`2`
     - 9,393,163 um\ :sup:`2`
   * - lines and branches covered
     - 100% and 99.5%
     - 99.1% and 98.6%
   * - mutants caught, all and control
     - 93.3% and 100%
     - 96.7% and 90%
   * - throughput, latency
     - 1.8419 Gb/s, 0 stall cycles; 10 cycles
     - 1.8419 Gb/s, 0 stall cycles; 10 cycles

``make measure`` (the lines its checks printed; the flat timing and clock
figures condensed from ``build/flat_timing/summary.txt`` and ``clocks.txt``)::

    flat_timing: every row met
      func_full  slow setup +0.036  hold +0.229 | fast hold +0.053
      func_slow  slow setup +1.099  hold +0.229 | fast hold +0.053
      scan_shift slow setup +2.931  hold +0.199 | fast hold +0.005
    clk_chan over the flat chip: 3.640 to 4.171 ns slow (0.531), 1.573 to 1.970 ns fast (0.396), every mode
    hclk: 0.462 ns slow, 0.203 ns fast; scan_clk over both trees in shift: 0.718 ns slow, 0.517 ns fast
    check_topmetal2: PASS: nothing on TopMetal2 in rww_quad
    check_topmetal2: PASS: nothing on TopMetal2 in lysithea_rww
    check_topmetal2: PASS: keep-out (3305.92, 2270.56) to (3625.92, 2590.56) empty on 14 drawn layers
    PASS: scan shift of rww_quad, 4 chains, 5611 flops, 1531 cycles
    PASS: scan shift of lysithea_rww, 20 chains, 25209 flops, 1531 cycles
    PASS: rate switch corners, 3 of 3 passed (shortest phase 4.334, 4.331, 4.334 ns; longest switch 5.02 clk_slow cycles)

``make handoff`` (lines it printed)::

    check_timing_model: PASS: every port within 25 ps of the layout, 9 modes and corners
    check_abstract: 664 pin shapes read against the GDS
    check_abstract: keep-out [3305.92, 2270.56, 3625.92, 2590.56] um read on every layer below TopMetal2
    check_abstract: PASS

Open after the release
----------------------

- The rewrite request registers at 3.73 to 3.77 ns of ``clk_chan``
  insertion against 3.70 ns planned (:doc:`25_shift_output_hold`); their
  outputs meet the budget.
- Sign-off's ``lef`` check of the abstract (``tool:`` row in
  ``signoff/pending``); ``scripts/check_abstract.py`` stands in and passed
  here. After the release, with the machine otherwise idle, ``signoff run
  build/handoff_dev/abstract.toml --only lef`` on the release's GDS and
  abstract, held to 44 GB of memory, stopped again after 555 s::

      ERROR lef          0 of 1 items passed, 555 s
              error run: signoff itself failed (RuntimeError('std::bad_alloc in Region.__sub__'))

Not run in the release: the stricter antenna deck (run on run 35's layouts,
the same files, 0 markers at both levels, :doc:`15_antenna_strict`) and CI
(a dry run from a fresh clone of commit 6f2bdd4 with an empty HOME passed
15 of 15 steps).
