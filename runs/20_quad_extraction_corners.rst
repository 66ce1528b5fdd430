Partition at sign-off's extraction corners, and its detector budget
===================================================================

Run 18 (:doc:`18_quad_route_repair`) left the partition open on hold
(-0.143 ns at the fast corner, ``det_bit[3]`` into ``verify_bit[3]``) and
setup (-0.043 ns, ``verify_dropout[3]`` into the correlator of track 3), both
on nets that cross the partition through the side strip.

Fix
---

- ``flow/scripts/corner_rc.tcl`` reads the platform's layer and wire values
  and gives them again for each corner with the capacitance that sign-off's
  extraction uses: 1.12 times at the slow corner and 0.88 times at the fast
  one (the ``C_UNIT`` of its SPEF files). It runs after the tree and ahead
  of global routing at both levels (commit 38dc323).
- ``constraints/rww_quad.sdc``: the ``det_*`` max budget counts the
  partition's own tree below its pin (1.8 ns at least at the slow corner) as
  well as the top's tree to it (1.4 ns at least): 4.3 + 0.15 - 3.2 = 1.25 ns,
  given 1.5 ns, against 3.0 ns before. The min budget (-1.5 ns) is unchanged.
  ``signoff/rww_quad.toml`` gives the same numbers (commits 879b363 and
  aa7aa70).

Run
---

``make quad-abstract`` (8 threads) at commit 879b363 rebuilt the partition
from synthesis; ``signoff run signoff/rww_quad.toml -j 6 --record`` judged
it. From the flow's logs:

::

    corner_rc: 26 settings, capacitance scaled by slow 1.12 fast 0.88
    clock_balance: after: sinks from 2.163 to 2.444 ns, spread 0.281 ns
    clock_balance: global routes, before: sinks from 1.943 to 2.462 ns, spread 0.519 ns
    route_balance: groups to 2.219 ns, 17 stages added, 57 taken out
    clock_balance: global routes, after: sinks from 2.019 to 2.315 ns, spread 0.296 ns
    [INFO RSZ-0046] Found 203 endpoints with hold violations.
    [INFO RSZ-0032] Inserted 197 hold buffers.
    worst slack max 0.20
    worst slack min 0.10

.. list-table::
   :header-rows: 1

   * - figure
     - run 18
     - run 20
   * - hold, fast corner
     - -0.143 ns (7 endpoints)
     - +0.050 ns
   * - setup, slow corner
     - -0.043 ns (2 endpoints)
     - -0.147 ns (3 endpoints, ``verify_valid[3]`` into the correlator of
       track 3)
   * - antenna (sign-off)
     - 0 nets
     - 2 nets: ``read_position[11]`` on Metal2 at ``strip_b3_24/A``, 448.9,
       and ``read_position[6]`` on Metal4 at ``strip_b3_28/A``, 230.5
   * - stricter antenna deck
     - 0 markers
     - 30 markers on the same 2 gate pins (449.5 and 231.1)
   * - capacitance, slew
     - 0 and 0 pins
     - 0 and 0 pins

What is still open, and why
---------------------------

The setup path runs from ``verify_valid[3]``, an input register at the
south edge, through the strip repeater of band 1 and a ``sg13g2_buf_4``
that drives 368 fF of strip wire to the repeater of band 3 (0.79 ns on that
wire alone), into track 3's detector and correlator. The antenna nets are
two of the write packer's ``read_position`` bits, routed on Metal2 and
Metal4 along the strip to band 3; the flow's five antenna rounds and the
round with margin each put a diode beside the gate, and the ratio stood.
Both are strip wires that no repeater splits: repair on the global routes
buffers a net for its capacitance and slew, and these stand under the
margins. A trial with a bound on the wire length between buffers follows in
:doc:`22_quad_wire_length`.
