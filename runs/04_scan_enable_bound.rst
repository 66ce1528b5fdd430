Bound on scan enable in the flow's mode
=======================================

The flow's own mode leaves ``scan_en`` free, so that the shift paths from Q
to SCD are timed and get hold repair on the functional tree. It was timed from
the port to every SCE pin within one 8.680 ns channel cycle, and the top
failed by 1.36 ns into the partitions' ``scan_en`` pins after placement
(run 02). That path does not exist in any sign-off mode: the functional modes
hold ``scan_en`` at 0 by case analysis and shift holds it at 1.

Constraint
----------

``scan_en`` only switches between shift and capture, under the 40 ns shift
clock. In shift the top gives the tester 10 ns of the cycle at its port, and
the partition keeps 20 ns from its own pin, as for the chain ends. In the flow
mode both levels now bound it by a maximum delay without clock latency, and
keep the 0 ns input delay, so every SCE pin stays constrained and its hold
check stays:

.. list-table::
   :header-rows: 1

   * - level
     - constraint, flow mode only
   * - ``rww_quad``
     - ``set_max_delay 20.000 -ignore_clock_latency -from [get_ports scan_en]``
   * - ``lysithea_rww``
     - ``set_max_delay 30.000 -ignore_clock_latency -from [get_ports scan_en]``

The top's bound covers the partition's setup arc on ``scan_en``, which its
timing view takes from the partition's own tree.

Results
-------

The partition was checked on its placed database of run 03. The top was
checked on its placed database of run 02 (views of the partition from that
run), with the new constraints read on top::

    Endpoint                               Delay   Delay   Slack
    u_quad0/scan_en (rww_quad)             24.12    3.85   20.27 (MET)
    ...
             30.00   30.00   max_delay
             -5.88   24.12   library setup time

.. list-table::
   :header-rows: 1

   * - level
     - worst ``scan_en`` path before (ns)
     - after (ns)
     - WNS of the level after (ns)
   * - ``rww_quad``
     - within the cycle
     - +14.26 (SCE of track 0, 5.29 ns arrival)
     - +0.97
   * - ``lysithea_rww``
     - -1.36
     - +20.27 (``u_quad0/scan_en``)
     - +0.16 (``u_mapper/completion_tag[11]``)

Not checked: the top was not placed again with the new constraint, and its
views of the partition are still those of run 02.
