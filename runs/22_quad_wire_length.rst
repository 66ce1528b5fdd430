Partition trials on the strip wires (dropped)
=============================================

Run 20 (:doc:`20_quad_extraction_corners`) left the partition open on two
strip wires to band 3: a setup path of -0.147 ns through a
``sg13g2_buf_4`` that drives 368 fF of strip wire, and two antenna nets of
the write packer's ``read_position``. Two trials were run from run 20's
clock tree database in a scratch work folder (``build/quad_try22``, 4
threads), with a copy of ``route_balance.tcl`` that passes a bound on the
wire length to ``repair_design``. Neither was taken to sign-off, and the
repository keeps neither.

.. list-table::
   :header-rows: 1

   * - trial
     - what it read
     - outcome
   * - ``repair_design -max_wire_length 500`` after the route balance
     - the resizer warned that a bound under 1,388 um adds wire delay
       (RSZ-0065), and had put 677 buffers on long nets when its log
       last counted, two thirds of the way through the nets
     - the incremental global route then stopped on congestion (GRT-0232)
   * - ``SETUP_SLACK_MARGIN`` 0.2 ns
     - the global routes read the partition's worst setup at +0.20 ns
       already, so the repair changed nothing
     - stopped in detailed routing, with nothing changed

The setup path that sign-off reads at -0.147 ns reads +0.20 ns on the global
routes: 0.35 ns apart, where the correlation of run 18 put the strip nets at
the tail (2 to 3 times their estimated capacitance). The strip carries every
net between bands side by side at minimum spacing, so most of an extracted
strip wire's capacitance is likely coupling to its neighbours, which an
estimate per unit length does not see; the split of the extracted
capacitance into coupling and ground was not read. What would follow, and
is not yet run:
wider spacing for the strip nets, or a larger setup margin for the nets that
cross it.
