Top clock group balance and the estimates at the top
====================================================

Run 17 left the flat chip's ``clk_chan`` at 1.084 ns of spread, with the
top's own tree at 2.91 to 3.71 ns against the partitions' 3.63 to 4.01 ns,
and the top open on setup (-1.176 ns, the channel registers' clock-gate
enables) and electrical (15 slew and 4 capacitance pins).

Causes read
-----------

- Clock: the tree builder balances the registers of the top root's net
  against its clock gates and SRAM pins, and the registers behind the gates
  sit a gate and a tree deeper, as in the partition before run 16.
- Setup and slew: the failing paths ran through nets 700 um long on
  ``sg13g2_nor2_1`` drivers in ``u_channel_registers``, which slewed 2.9 ns
  after extraction; repair on the global routes let slews up to 2.0 ns stand
  (2.507 ns less 20%) and read the nets short. The platform's layer values
  (``setRC.tcl``) stop at Metal5, so every TopMetal1 segment of the top was
  estimated free of resistance and capacitance, and the correlation of run 18
  (:doc:`18_quad_route_repair`) read the top's long nets 1.18 to 1.5 times
  their estimate in the median.

Fix (commits 87b59f6 to 8cf8eeb)
--------------------------------

- ``flow/scripts/top_clock.tcl``: the top's free registers get a root of
  their own (``clk_free_top_buf``) beside the top root, and both hang below
  one trunk buffer (``clk_top_trunk``).
- ``flow/scripts/top_post_cts.tcl`` sources ``clock_balance.tcl`` on
  ``clk_chan`` alone, with the partitions and the rate mux's own registers
  left out, and then delays the trunk buffer until the top's registers sit
  0.2 ns ahead of the partitions' mean.
- ``flow/lysithea_rww/post_grt.tcl`` balances the groups again on the global
  routes (``route_balance.tcl``), matches the four partition pins again,
  moves the top's tree to its target on the global routes' parasitics and
  repairs once more; the step's own repair is held back for it.
- TopMetal1 gets the technology LEF's resistance and capacitance in the
  global-route step; capacitance and slew margins of 50% and 60%.

Run
---

``make top-final`` (8 threads) at commit 8cf8eeb on the partition of run 18,
and ``signoff run signoff/lysithea_rww.toml --only
slack,electrical,clocks,antenna --out build/signoff/top_run19`` (the other
checks were not run on this layout). From the flow's logs:

::

    clock_balance: before: sinks from 2.402 to 3.232 ns, spread 0.830 ns
    clock_balance: after: sinks from 2.960 to 3.416 ns, spread 0.456 ns
    top_post_cts: 2 balance stages, 0.017 ns left
    clock_balance: global routes, before: sinks from 2.917 to 3.187 ns, spread 0.269 ns
    route_balance: groups to 3.046 ns, 44 stages added, 20 taken out
    clock_balance: global routes, after: sinks from 2.920 to 3.136 ns, spread 0.216 ns
    post_grt: partition pins at 1.440 1.577 1.575 1.441 ns, 2 stages added
    post_grt: top tree +0.255 ns from its target, 2 stages added, 0 taken out, 0.004 ns left

The top's groups read from the sign-off extraction (slow corner,
``func_full``) with the balance script's own grouping: registers from 3.540 to
3.792 ns (0.252 ns), group means 3.60 to 3.74 ns; partition pins at 1.774 to
1.864 ns. With the partition of run 18 (1.947 to 2.304 ns below its pin,
``scripts/clock_table.py`` on its sign-off parasitics), the chip's window
comes to about 3.54 to 4.17 ns, 0.63 ns; the flat timing of these two
layouts was not run.

.. list-table::
   :header-rows: 1

   * - figure
     - run 17
     - run 19
   * - setup, slow corner
     - -1.176 ns (117 endpoints)
     - -0.299 ns (4 endpoints, ``u_report_register/report_valid[1]`` into
       ``u_mapper/completion_tag[11]``, 7.4 ns of mapper logic)
   * - hold, fast corner
     - -0.007 ns in shift (5 endpoints)
     - -0.070 ns in shift (1 endpoint, ``u_bridge_ahb/bridge_request`` into
       the first stage of its synchronizer on ``clk_chan``)
   * - slew, capacitance
     - 15 and 4 pins
     - 0 and 0 pins
   * - antenna (sign-off), clocks
     - pass
     - pass

The global routes read the top's registers 0.35 ns and the partition pins
0.3 ns earlier than the extraction did, at the slow corner, where sign-off
extracts 1.12 times the nominal capacitance. Run 21 gives the flow's
estimates the extraction corners (:doc:`20_quad_extraction_corners`).

The hold miss in shift lies between the two trees, which only shift joins;
the flow times the functional modes, where that path is a crossing, so no
repair sees it.

Sign-off's ``lef`` check of the hand-off abstract was tried again under
signoff 1.6d, with its memory held to 32 GB so that the flow runs beside it
were safe: it stopped after 350 s with ``std::bad_alloc in Region.insert``
while flattening the top's layout (``build/signoff/lef_retry``).
