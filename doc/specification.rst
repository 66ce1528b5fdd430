Lysithea-RWW specification
==========================

Lysithea-RWW is the read-while-write verify channel of a 16-track linear tape
drive controller. While a wrap is written, the verify reader of each track
trails its write element by the head gap plus the PHY latency. The block keeps
the last 16,384 written channel bits of every track, finds where the verify
stream lines up with them, follows that alignment through tension and speed
drift, classifies every codeword as clean, burst or dropout, and asks the write
formatter to rewrite every codeword set that has a bad track.

The block is built on IHP SG13G2 as one partition, ``rww_quad`` (four tracks),
placed four times, and a top, ``lysithea_rww``. This document is the
specification of its function, pipeline, memories, clocks, resets and
floorplan. The ports and registers are specified in :doc:`interface`, and the
results of the plan review are kept in :doc:`design_review`.

Operation
---------

Every cycle of the channel clock is one channel bit position on each of the 16
tracks, because the tape does not stop. During a wrap the formatter presents
one written bit per track in every cycle, with ``fmt_valid`` high, and a tag
that names the codeword set the bit belongs to. The read channel PHY presents
one detected bit per track in every cycle, with a valid flag and an amplitude
dropout flag, already retimed to the channel clock. Neither side can be
stalled, and nothing is dropped at 16 bits per cycle (1843.2 Mb/s at
115.2 MHz).

The verify bit of written position *p* arrives at the ``det_`` port *D* cycles
after the written bit of position *p* was at the ``fmt_`` port. *D* is
programmed per track (register ``DELAY``), and the true delay may differ from
it by up to ``OFFSETS/2`` bits at acquisition and may drift during the wrap.

Wraps and codeword sets
~~~~~~~~~~~~~~~~~~~~~~~

A wrap starts in the first cycle with ``fmt_valid`` high after a cycle with it
low, or after reset. Its first written bit has position 0, and positions count
modulo 32,768. The wrap ends in the first cycle with ``fmt_valid`` low.

A codeword set starts at position 0 and at every position whose ``fmt_tag``
differs from the tag of the position before it. The formatter must keep these
rules, which the block relies on and does not check:

* Every codeword set is at least 512 bits long, the last set of a wrap too.
* A tag differs from the tag of the set before it. Bits 7:0 of a tag are not
  used again until the set that used them before has been completed by the
  mapper (a rewrite of that set is therefore always allowed).
* A new wrap starts only after ``STATUS.wrap_busy`` has fallen, that is after
  every track has reported the last set of the previous wrap. It falls 8
  cycles after the cycle in which the verify bit of the wrap's last position
  is at the ``det_`` port of the track that gets it last. That bit is taken to
  arrive at the true delay on a locked track and at *D* - *m* on a track that
  is not locked. A real wrap turnaround is many orders of magnitude longer.
* ``DELAY``, the thresholds and ``CTRL`` are written only while
  ``STATUS.wrap_busy`` is low.

Each track of each codeword set holds one codeword, so a set gives one report
per track. A track reports its sets in the order in which they were written,
exactly once each.

Write packer and buffer control
-------------------------------

Each track packs the 32 written bits of a word at the bit position that the
partition's write packer gives, and the packer's write enable and address
write the word through port A of the track buffer, a two-port 512x32 SRAM
(``RM_IHPSG13_2P_512x32_c2_bm_bist``). Word *w* holds positions 32\ *w*
to 32\ *w*\ +31 at address *w* modulo 512, bit *i* at position 32\ *w*\ +\ *i*.
The buffer keeps the last 16,384 written bits of each track.

When ``fmt_valid`` falls, the packer writes the partial last word. Its unused
bits, and the words after it, are not defined. Each bit of the correlator's
window carries a flag that says whether its position has been written in this
wrap, so a position at or past the end of the wrap never agrees in the
correlator and never counts as an error in the detector.

The packer also keeps a boundary FIFO of 32 entries, shared by the four tracks
of the partition. An entry holds the position at which a set starts, the full
16-bit tag of that set, and an end flag. An entry is pushed at the start of
every set and, with the end flag set and no tag, at the end of the wrap. The
rules above keep at most 32 entries in use. Each track reads the FIFO through
its own pointer, which advances only when the track passes the entry. The
packer reads the entry of one track per cycle in turn, and each track takes the
read in its turn into its own boundary registers. The FIFO and all pointers are
cleared at the start of a wrap.

Verify side
-----------

Each track has a nominal verify position *q*, which is the written position
that its current verify bit is expected to carry with the programmed delay and
the window moves made so far. At the start of a wrap *q* is set to -*D* at the
moment that position 0 is at the ``fmt_`` port, and it then advances by one in
every cycle, valid or not. A window move adds one to or subtracts one from *q*
(the net number of moves is *m*). A track is active from the cycle in which
*q* - *m* - *H* reaches 0 (*H* is defined below), so that no offset compares a
position from before the wrap, until it has reported the last set of the wrap.

A verify bit is usable when ``det_valid`` is high, ``det_dropout`` is low and
the track is active. A low ``det_valid`` marks a position with no detected bit.
That position still advances *q* and counts as not usable, so a PHY gap never
shifts the alignment.

Correlator
~~~~~~~~~~

The correlator of each track scores the verify stream against the buffered
bits at ``OFFSETS`` candidate offsets *k* = 0 to ``OFFSETS``-1 over a sliding
window of the last 64 positions. Offset *k* compares the verify bit with the
written bit at position *q* + *k* - *H*, where *H* = ``OFFSETS``/2 is the
nominal offset. Offset *k* above *H* therefore means a true delay shorter than
*D*.

``OFFSETS`` is the sizing parameter of the block, and the architecture allows 24
to 48. It sets how much head-to-head latency uncertainty one acquisition pass
covers (plus or minus *H* bits). The first synthesis of the partition at 32
offsets gave about 37,500 logic cells against an estimate of 18,000, so
``OFFSETS`` is 24, the legal value nearest the estimate. The counts are kept in
the run records.

The score of offset *k* is the number of positions among the last 64 at which
the bit was usable and agreed with the written bit at that offset. It is kept
as a 7-bit count (0 to 64), raised by the bit that enters the window and
lowered by the bit that leaves it. The correlator also counts the usable bits
in the window (*U*, 0 to 64).

The window moves by whole bits. On a forward move (+1) offset *k* takes the
score of offset *k*\ +1, and on a backward move (-1) offset *k* takes the score
of offset *k*-1. The offset at the new edge has no history. It starts from
zero, and its leaving-bit updates are masked for exactly the next 64
positions, valid or not, so that no bit is subtracted that was never added. No
score can then exceed 64 or wrap below zero.

All scores and *U* are cleared at the start of a wrap.

Best-offset search
~~~~~~~~~~~~~~~~~~

A pipelined comparator tree finds the offset *B* with the highest score
*S*\ :sub:`B` (the lowest index wins a tie), together with the scores
*S*\ :sub:`L-1`, *S*\ :sub:`L` and *S*\ :sub:`L+1` of the locked offset and
its neighbours and *U*, all taken from the same position. A neighbour outside
the window scores 0. The result of the scores after position *n* is acted on at
position *n*\ +4 (the search latency). The search is not on the rewrite path.

Within one position *n* the events happen in this order:

#. The lock tracker acts on the search result of position *n*-4. A move
   shifts the scores and changes *m*.
#. *q*\ (*n*) is formed, bit *n* is compared at every offset and the scores
   and *U* are updated.
#. The detector processes bit *n* at the compare position *x*\ (*n*) with the
   locked offset *L*\ (*n*) that the first step left.

Lock tracker
~~~~~~~~~~~~

The lock tracker acts once per position on the search result of four
positions before. After any lock, loss, follow or move it makes no decision for
the next 4 positions, because the search results in flight still use the old
offsets. Otherwise the first rule that applies is taken. *S*\ :sub:`N` is the
higher of *S*\ :sub:`L-1` and *S*\ :sub:`L+1`, and *S*\ :sub:`A` the highest
of *S*\ :sub:`L-1`, *S*\ :sub:`L` and *S*\ :sub:`L+1`.

#. Unlocked, active and *S*\ :sub:`B` >= ``LOCK_TH``: the track locks at
   *L* = *B*.

   The default ``LOCK_TH`` is 52. An offset that holds no alignment scores 52
   or more over 64 random bits with a probability of 2.3e-7, against 3.9e-5
   for a threshold of 48, at which the reference model locked by chance about
   once in 3,900 positions.

#. Locked and *U* - *S*\ :sub:`A` > ``LOSS_TH`` (too many disagreements in the
   window at the locked alignment and both neighbours): lock is lost.
#. Locked, *B* is not *L* or a neighbour of *L*, *S*\ :sub:`B` >= ``LOCK_TH``
   and *S*\ :sub:`B` >= *S*\ :sub:`A` + ``FOLLOW_TH``: lock is lost, and the
   track locks again by rule 1 once the settling positions have passed.
#. Locked and *S*\ :sub:`N` >= *S*\ :sub:`L` + ``FOLLOW_TH``: the track
   follows to that neighbour (*L*\ +1 if both qualify with equal scores). A
   neighbour outside the window never qualifies.
#. Locked, *L* differs from *H*, and no move was made in the last 64
   positions (a move at position *n* allows the next one at *n*\ +64, and the
   first move of a wrap is not held): the
   window moves by one toward *L* (a move of +1 when *L* > *H*), and *L*
   changes by one the other way, so the locked alignment stays where it is.
   A move that would take the effective delay *D* - *m* outside the window
   bounds is not made.

Rule 2 looks at the neighbours too, so a drift step, during which the locked
offset loses agreement while its neighbour gains it, is normally followed by
rule 4. It loses lock by rule 3 where, during the step, another offset
outscores both the locked one and that neighbour, which data that repeats
itself within the offsets can cause, or chance. At a window bound the window
stops moving. The track still follows within the window, and loses lock by rule
2 once its alignment has left the window, so a drift past the bound is counted
as one loss.

A track that loses lock gives a one-cycle ``lock_lost`` pulse, which is
counted. The net move count *m* is kept when lock is lost and cleared at the
start of a wrap. A window of unusable positions (a PHY gap or a flagged
dropout) lowers *U* and *S*\ :sub:`L` together, so it never loses lock by
rule 2. After its last report a track's lock state does not change, and it
gives no ``lock_lost`` pulse, until the next wrap starts, which clears it.

Delay bounds
~~~~~~~~~~~~

The read control must keep the window clear of the word being written and
inside the 16,384 bits kept. The window front is *H*\ +1 positions ahead of
*q*, and the read control keeps the word of the front and the next word. With
the write pipeline of 2 cycles, one word being packed and one word of read
look-ahead, the effective delay *e* = *D* - *m* must stay within the window
bounds:

.. list-table::
   :header-rows: 1

   * - bound
     - formula
     - ``OFFSETS`` = 24
   * - smallest effective delay *E*\ :sub:`min`
     - 128 + ``OFFSETS``
     - 152
   * - largest effective delay *E*\ :sub:`max`
     - 16,256 - ``OFFSETS``
     - 16,232
   * - drift allowance *M*
     - 256 moves
     - 256
   * - smallest programmed delay *D*\ :sub:`min`
     - *E*\ :sub:`min` + *M*
     - 408
   * - largest programmed delay *D*\ :sub:`max`
     - *E*\ :sub:`max` - *M*
     - 15,976

*E*\ :sub:`min` leaves 128 + *H* - 1 = 139 positions between the window front
and the write position at ``OFFSETS`` = 24. Of those, 64 cover the word being
packed and the word being read ahead, 2 cover the write pipeline, and the rest
is margin. Port A and port B therefore never use one address in the same cycle,
which the two-port SRAM does not allow. *E*\ :sub:`max` keeps the front 128
positions short of the oldest word still in the buffer.

A ``DELAY`` write outside [*D*\ :sub:`min`, *D*\ :sub:`max`] is clamped to the
range. Any drift of up to *M* bits in either direction from the programmed
delay is then followed. A move that would take *e* past a bound is not made
(rule 5), so the window never reads a word that is not written yet or already
overwritten.

Read control
~~~~~~~~~~~~

The read control of each track reads port B whenever the window front crosses
a word boundary. It counts verify positions plus the net window moves, so the
reads follow the window and not the verify count. A forward move advances the
front by two positions in one cycle and a backward move holds it, so the front
never goes back. Two words are kept in look-ahead. Read data is registered
straight from the SRAM pins.

Burst and dropout detector
~~~~~~~~~~~~~~~~~~~~~~~~~~

The detector of each track follows the compare position

* *x* = *q* + *L* - *H* while the track is locked, and
* *x* = *q* while it is unlocked.

Let *b* be the position of the FIFO entry at the track's pointer (the end of
the current set, which is the start of the next one). For every active
position, in this order:

#. If *x* >= *b* (modulo 32,768, as a signed 15-bit difference) the current set
   is closed without this bit, and the pointer advances. This happens only
   after a jump of the compare position (a lock or a loss of lock).
#. If the track has a current set, the bit is accumulated into it (below).
#. If *x* + 1 >= *b*, the current set is closed with this bit, and the pointer
   advances.

Passing an entry opens the set that starts there, or, for an end entry, ends
the wrap for this track. Closing a set gives its report. A set is therefore
reported exactly once, when the compare position reaches or passes its end. A
backward jump of the compare position never reports a set again. A set that is
closed in step 1 after a lock or a loss is reported dropout, because its last
bits were skipped, and the set opened there starts with its unlocked flag set,
because its first bits were skipped. A follow moves the compare position by
one, so it can also reach step 1. It skips at most one bit, and the sets it
closes and opens are classified as usual. An entry that the write side has not pushed yet is never
passed.

Each codeword is accumulated as follows.

* A bit processed while the track is unlocked sets the unlocked flag of the
  codeword.
* A bit that is not usable adds one to the flagged count *F*, which
  saturates at 1,023.
* A usable bit while locked is compared with the written bits at *x* - 1, *x*
  and *x* + 1, giving errors *e*\ :sub:`-1`, *e*\ :sub:`0` and *e*\ :sub:`+1`.
  A position at or past the end of the wrap is not defined in the buffer and
  never counts as an error. The position before the wrap is compared, at
  *x* - 1, only when a track locks at *L* = 0 in its first active position,
  which only ``LOCK_TH`` = 0 allows. It is compared with a stale buffer bit,
  so the error count of that set can be one higher. The set is the first of
  the wrap and is reported dropout, so that count reaches no counter.

Three error counts *E*\ :sub:`-1`, *E*\ :sub:`0` and *E*\ :sub:`+1` follow the
three alignments. For every compared bit, each may continue from its
neighbour's count at a step cost *C* = 4:

* *E*\ :sub:`-1` := min(*E*\ :sub:`-1`, *E*\ :sub:`0` + *C*) + *e*\ :sub:`-1`
* *E*\ :sub:`0` := min(*E*\ :sub:`0`, *E*\ :sub:`-1` + *C*, *E*\ :sub:`+1` + *C*) + *e*\ :sub:`0`
* *E*\ :sub:`+1` := min(*E*\ :sub:`+1`, *E*\ :sub:`0` + *C*) + *e*\ :sub:`+1`

When the lock tracker follows to *L*\ +1, the counts are renamed
(*E*\ :sub:`-1`, *E*\ :sub:`0`, *E*\ :sub:`+1`) := (*E*\ :sub:`0`,
*E*\ :sub:`+1`, *E*\ :sub:`+1` + *C*), and the mirror image for *L*-1. A window
move changes nothing, because the compared positions stay where they are. All
counts start from zero at the start of a set and saturate at 1,023. A one-bit
drift step inside a clean codeword so costs *C* errors, where comparing at the
locked offset alone would cost about 16.

When the set is closed the codeword is classified:

.. list-table::
   :header-rows: 1

   * - class
     - code
     - condition
   * - dropout
     - 11
     - the unlocked flag is set, or *F* > ``DROP_TH``
   * - burst
     - 10
     - otherwise, min(*E*) > ``BURST_TH``
   * - clean
     - 01
     - otherwise

A track that is not locked reports dropout. A codeword with any bit processed
while unlocked is reported dropout, even if the track is locked at its end,
because its earlier bits were never compared. The first set of every wrap is
therefore reported dropout, and its rewrite is requested. The formatter starts
a wrap with a lead-in set for this reason.

The report carries the class, the full 16-bit tag of the set (taken from the
boundary FIFO, never from ``fmt_tag``) and min(*E*), saturated at 1,023.

Codeword-set mapper
-------------------

The mapper in the top takes the reports of the 16 tracks and keeps a status
table in a single-port 256x32 SRAM (``RM_IHPSG13_1P_256x32_c2_bm_bist``),
indexed by bits 7:0 of the tag. Bits 2\ *t*\ +1 to 2\ *t* of an entry hold the
class that track *t* reported for that set, and 00 means not yet reported.

Each track reports its sets in order, so the mapper counts the reports of each
track since the start of the wrap. The set with sequence number *s* is complete
once every enabled track has reported at least *s*\ +1 sets. Reports of
disabled tracks (``CTRL.track_enable``) are ignored by the mapper.

Each report waits in a slot of its track until the mapper takes it. In every
cycle the mapper takes the lowest-numbered track with a waiting report, and
with it every waiting report with the same tag. If these reports do not
complete the set, they are written into the table entry by one masked write.
If they complete it, the entry is read instead, the reports are merged with
the read data by bypass, and the entry is cleared by a write of zeros in the
next cycle. The request is built from the completing reports' tag and the
mask of enabled tracks whose class is burst or dropout. A set with an empty
mask gives no request.

Rewrite queue
-------------

Requests enter a queue of 256 entries, behind the output register, in a
two-port 256x32 SRAM
(``RM_IHPSG13_2P_256x32_c2_bm_bist``), holding {tag, mask}, with a bypass when
the queue is empty. Requests leave in the order in which their sets completed.
The output register holds ``rw_req_valid``, ``rw_req_tag`` and
``rw_req_mask``. A request moves on at a clock edge at which ``rw_req_valid``
and ``rw_req_ready`` are both high at the ports. The output stage uses
``rw_req_ready`` as it arrives, not through a register, so the next request is
loaded at that same edge. A request that finds the queue full is dropped, sets
``STATUS.overflow`` and is counted in ``OVERFLOW_COUNT``, because the tape
cannot be stopped.

Pipeline and rewrite latency
----------------------------

Rewrite latency is counted from the cycle in which the last verify bit of a
codeword set is at the ``det_`` port to the first cycle in which its request is
on the ``rw_req_`` ports, as a difference of cycle numbers. With no contention
(no other report waiting at the mapper, no request ahead in the queue) and no
back-pressure (``rw_req_ready`` high), it is at most 12 cycles. The design takes
10:

.. list-table::
   :header-rows: 1

   * - edge
     - stage
   * - 1
     - partition input register captures the bit
   * - 2
     - compare with the written bits at the locked offset, accumulate
   * - 3
     - classify, track report register
   * - 4
     - partition output register (north edge)
   * - 5
     - top report register at the mapper
   * - 6
     - merged masked write or completion read of the table
   * - 7
     - table read data registered at the SRAM pins
   * - 8
     - merge the bypassed reports, build {tag, mask}
   * - 9
     - queue bypass
   * - 10
     - output register at the west edge

The 1P 256x32 SRAM needs 5.13 ns and the 2P 512x32 SRAM 6.56 ns from clock to
data at the slow corner, so every SRAM output goes straight into a flop at its
pins.

Counters
--------

Each track has four saturating counters in the channel domain.

.. list-table::
   :header-rows: 1

   * - counter
     - width
     - counts
   * - bit errors
     - 24
     - the reported error count of every clean or burst codeword
   * - burst codewords
     - 16
     - reports of class burst
   * - dropout codewords
     - 16
     - reports of class dropout
   * - lock losses
     - 16
     - ``lock_lost`` pulses

The counters count every report of the track, whether it is enabled or not.
Error counts of dropout codewords are not added, because their bits were not
all compared.

Clocks
------

.. list-table::
   :header-rows: 1

   * - clock
     - period
     - source
   * - ``clk_full``
     - 8.680 ns
     - synthesizer output A, full tape speed
   * - ``clk_slow``
     - 13.020 ns
     - synthesizer output B, two-thirds speed, asynchronous to ``clk_full``
   * - ``clk_chan``
     - either
     - glitch-free rate mux output
   * - ``hclk``
     - 10.0 ns
     - fabric clock, asynchronous to both rate clocks
   * - ``scan_clk``
     - 40 ns
     - shift only, through a test mux after the rate mux

The rate mux selects ``clk_full`` or ``clk_slow`` by ``CTRL.rate_slow``, a
channel register, and is switched between wraps. Each side of the mux enables
its clock through a synchronizer on its own clock, only after the other side's
enable is off, and gates on the low phase, so no runt pulse reaches
``clk_chan``. A switch completes within 8 ``clk_slow`` cycles of the register
write, and every high and low phase at ``clk_chan`` is at least 4.3 ns. In each
rate mode only the selected source reaches ``clk_chan``, and the two generated
clocks are physically exclusive. A test mux after the rate mux selects
``scan_clk`` when ``scan_mode`` is high, and a second test mux does the same on
``hclk``. All clock muxes are built from cell wrappers.

The modes are full rate (``func_full``, the main mode), slow rate
(``func_slow``) and scan shift (``scan_shift``), all on one layout. Timing
holds at the slow corner (1.08 V, 125 C) with 5% OCV, and hold also at the
fast corner. Setup uncertainty is 3.5% of each period, and hold uncertainty is
50 ps.

Port timing is referenced to the selected source clock at its port
(``clk_full`` in ``func_full``, ``clk_slow`` in ``func_slow``), so the
insertion delay counts against it.

.. list-table::
   :header-rows: 1

   * - ports
     - input delay (max, min)
     - output delay
   * - ``det_*``
     - 4.3 ns, 0.4 ns
     -
   * - ``fmt_*``, ``rw_req_ready``
     - 3.5 ns, 0.4 ns
     -
   * - ``rw_req_valid``, ``rw_req_tag``, ``rw_req_mask``
     -
     - 3.9 ns
   * - ``ahb_*`` (against ``hclk``)
     - 4.5 ns, 0 ns
     - 4.5 ns

Clock tree
~~~~~~~~~~

``clk_full``, ``clk_slow`` and ``scan_clk`` enter on the west edge and run on
matched trunks to the rate mux and test mux, which sit in the top strip near
the centroid of the four partition clock pins. From there a balanced tree feeds
the four partition pins and the top's own tree. The trunks are built by script
on Metal5 and TopMetal1, with large buffers every 600 to 1,000 um. Each
partition has a spine down its side strip with a branch into each band.

.. list-table::
   :header-rows: 1

   * - segment
     - budget at the slow corner
   * - port to mux output, with the west trunk and the port driver
     - 1.4 ns
   * - mux output to partition pin
     - 0.5 ns
   * - partition pin to its flops and SRAMs
     - 1.3 ns
   * - insertion delay, port to any flop or SRAM pin
     - 3.3 ns planned, 5.1 ns limit
   * - skew on ``clk_chan`` across partitions and top
     - 0.7 ns limit
   * - skew on ``hclk``
     - 0.6 ns limit

Skew budget
~~~~~~~~~~~

The skew limit of 0.7 ns holds over every register, clock-gate sink and SRAM
clock pin of the chip on the ``clk_chan`` tree, in every mode, at the slow
and the fast corner. In shift that tree carries ``scan_clk``, and so does the
``hclk`` tree, whose own sinks keep the 0.6 ns limit of ``hclk``. The two
trees together are no skew group of the limits. Their spread on
``scan_clk`` is larger than either tree's (0.718 ns at the slow corner in
release 1.0), and the paths between them in shift are timed with it and
must meet hold. A clock-gate sink is a register behind a
gate. The gates' own clock pins stand up to 1.1 ns ahead of the registers and
are held by the gating checks instead. The layout is planned for 0.6 ns, so that
extraction does not take the margin, and the budget is split by level.

.. list-table::
   :header-rows: 1

   * - share
     - budget at the slow corner
   * - spread inside a partition, from its clock pin
     - 0.35 ns
   * - the four partition pins against each other
     - 0.10 ns
   * - the top's own registers and SRAMs
     - inside the partitions' window, at most 0.15 ns ahead of it
   * - ``hclk`` over its registers
     - 0.6 ns limit

Inside a partition, the registers behind a clock gate sit a gate and two or
three buffer levels deeper than the free ones, and the side strip's branches
reach the four bands at different times. Each band's free registers therefore
get a tree of their own beside the band buffer, and a chain of buffers ahead of
each free tree, clock gate and SRAM clock pin brings the mean arrival of its
sinks to that of the latest group. The SRAM clock pins sit inside the
registers' window, which leaves the SRAM read path its full cycle: 6.56 ns of
access at the slow corner with 5% OCV, in 8.680 - 0.304 ns. A path that still
needs useful skew takes it within the window and is listed with its figure.

The top's tree is delayed until its registers stand 0.2 ns ahead of the
partitions' mean, which keeps the rewrite request registers inside their
3.70 ns (below) while the partitions' mean stays under about 3.9 ns. The four partition pins
are matched to the latest within 0.09 ns by a stage ahead of each early
branch. In shift, ``hclk``'s registers join the channel tree's window, because
sign-off holds every register on a port path near the mean. The delay that
this needs goes on the scan input of the ``hclk`` test mux alone, so that in
the functional modes the ``hclk`` tree stays short and the AHB-Lite inputs,
whose minimum is 0 ns against ``hclk`` at its port, need only that short
tree's insertion in hold delay.

The trunks and the partition branches run on Metal5 and TopMetal1 at twice
the width and spacing, and the cells on the clock paths at the muxes are sized
for the trunks' load.

The rewrite request output is the tightest port budget. With the 5% late
derate on the whole launch path, 1.05 x (insertion + 0.39 ns clock to output +
0.17 ns port buffer) must stay within 8.680 - 3.9 - 0.304 = 4.476 ns, so the
output registers may have at most 3.70 ns of insertion delay at the slow
corner.

Every rate-clock input needs hold delay, because its minimum input delay is
0.4 ns against a tree of about 3.3 ns. About 1.8 ns at the fast corner and
3.4 ns at the slow corner are needed on each of the 82 rate inputs, some 500
delay cells in all, placed next to the input registers.

Resets
------

``chan_rst_n`` resets the whole channel domain and ``hresetn`` the AHB domain.
Both are asynchronous inputs, asserted low.

The channel reset is synchronized once at the top on ``clk_chan`` and then
pipelined to the four partitions through equal stages, so every track leaves
reset in the same cycle. The partition's ``rst_n`` is synchronous to its clock.
The rate mux takes ``chan_rst_n`` through synchronizers on its own clocks and
runs ``clk_full`` to ``clk_chan`` while it is in reset, so the synchronous
resets inside the partitions see clock edges. Both source clocks must
therefore run while ``chan_rst_n`` is low. A switch from ``clk_slow`` back to
``clk_full`` at a reset takes at most 73 ns, during which ``clk_chan`` may
pause, and the channel domain stays in reset until it has seen its own
clock edges after ``chan_rst_n`` is released. In scan shift, ``scan_mode``
holds every reset inactive.

.. list-table::
   :header-rows: 1

   * - reset
     - minimum low time
     - what it clears
   * - ``chan_rst_n``
     - 8.68 ns
     - every channel register and counter, the rate select (full rate), the
       wrap state of every track, the mapper, the rewrite queue and the output
       register. The SRAMs keep their contents. A stale status-table entry
       never reaches a request, because every enabled track writes its own
       bits of an entry before the set can complete.
   * - ``hresetn``
     - 10 ns
     - the AHB slave and the AHB side of the register bridge

Both resets are taken asynchronously by their first stages, so a pulse of the
minimum length is never missed, and each is held internally until its
synchronizer and pipeline have released it. The partitions' ``rst_n`` rises
after the fourth ``clk_chan`` edge after ``chan_rst_n`` rises, and the fifth
edge is the first at which the channel domain, including its ports, takes
data. The AHB slave takes an address phase at the third ``hclk`` edge after
``hresetn`` rises or later.

A reset of the AHB domain alone leaves the channel running with its last
configuration. The AHB side then waits 32 ``hclk`` cycles, counted from the
release of its reset synchronizer, before it raises its first bridge request, so that an acknowledge of a request cut short by the
reset has drained. A channel-register access in that time waits it out, with
the outcome given in :doc:`interface`. A channel-register write that
``hresetn`` cuts is done whole or not at all, because the AHB side's copy of
the access for the channel side has no reset.

A reset of the channel domain alone makes every AHB access to a channel
register end with an error response, and never hangs the bus. The AHB side
holds a flag that ``chan_rst_n`` sets asynchronously, so a pulse between two
``hclk`` edges is seen too. While the flag is set, an open bridge transfer is
abandoned with an error response, and a new one is answered with an error at
once, or at the end of the drain if it comes in the drain. The flag clears
once the channel side has left reset and seen the bridge request low, at the
time given for ``BRIDGE.chan_in_reset`` in :doc:`interface`. Each side of the
bridge leaves reset in its waiting state: the
AHB side raises a request only after it sees the acknowledge low, and the
channel side answers only after it sees the request low.

Scan
----

Scan flops and stitching come from the flow. Each partition has four chains,
and the top has two chains on the ``clk_chan`` tree and two on the ``hclk``
tree, giving 20 chains at the top ports. A chain never mixes the two trees and
never ends on a synchronizer's first stage. The rate mux's own flops are not
scanned. Shift runs at 25 MHz.

Floorplan
---------

The partitions stand in a row along the south edge, each above its own twelve
detector pins, and the top logic lies in a strip along the north edge. The
north-east corner holds the chip's process and temperature monitor, 300 x
300 um, with a 20 um halo. No cell, routing or strap below TopMetal2 may enter
it.

Inside a partition the four track SRAMs are stacked in one column, all
mirrored about the x axis so that their pins face north. Each SRAM has its
track's band of logic directly above its pins, from south to north SRAM 0,
band 0, up to SRAM 3, band 3. Band 3 faces the north edge, where all pins to
the top lie, and holds the partition's own input and output registers. The
shared write packer lies in band 2, because band 3 cannot hold it beside track
3, and from band 2 the nets that must pass SRAMs 2 and 3 are balanced. Each
track packs its own write word and keeps its own boundary registers, so the
nets between bands are the written bit of each track and the packer's shared
controls and boundary read, rather than a word and a boundary entry per
track. Every net between two bands has a repeater at the strip end of each band
it reaches. Band
heights follow the logic of each band, so every band is filled alike. Metal2
and Metal4, the vertical layers, have no tracks over an SRAM, so each track's
logic is fenced into its band during global placement, and the strip beside
SRAMs 1 to 3 carries only routes. Each SRAM has a halo of 20 um on its pin
edge and 10 um on its other edges. A strip beside the SRAMs,
at least 75 um wide, carries the detector inputs and the clock spine north to
the bands. Starting utilization is standard-cell area after scan insertion
over the core area less the SRAMs and their halos, 52%. It is measured on the
placed database from the netlist's own cells, without the tie cells and repair
buffers that the flow inserts, and must lie within 0.25 points of 52%, which
covers the whole rows of the core (one row is worth 0.14 points). The
utilization after the clock tree, repair and routing is reported beside it
and has no bound. Partitions route on
Metal1 to Metal5 and use TopMetal1 for their grid. The top routes up to
TopMetal1 and draws nothing on TopMetal2, which carries the chip's straps.
The channels between partitions are plain channels of at most 30 um.

The outline is fixed at RTL freeze by the synthesis of the frozen RTL at
``OFFSETS`` = 24, and is derived by ``floorplan/rww_quad.py`` and
``floorplan/lysithea_rww.py``:

.. list-table::
   :header-rows: 1

   * - quantity
     - derivation
     - value
   * - partition cell area after scan
     - synthesis, scan flops counted at their scan size
     - 638,305 um\ :sup:`2`
   * - SRAM with halos
     - (685.49 + 2 x 10) x (219.77 + 20 + 10) um
     - 176,209 um\ :sup:`2`, four a partition
   * - partition width
     - strip 168.56 um + halo + SRAM + halo, on the site grid
     - 874.08 um
   * - partition core height
     - (638,305 / 0.52 + 4 x 176,209) / 874.08, on whole rows
     - 2,211.30 um
   * - partition height
     - core height plus one row at each edge
     - 2,218.86 um
   * - die width
     - 2 x 20.16 + 4 x 874.08 + 3 x 29.76 um
     - 3,625.92 um
   * - die height
     - 20.16 + 2,218.86 + 351.54 um (top strip)
     - 2,590.56 um
   * - bounding box
     - width x height, aspect 1.400
     - 9.393 mm\ :sup:`2`
   * - block area
     - bounding box less the 320 x 320 um corner
     - 9.291 mm\ :sup:`2`

The strip width of 168.56 um is the one that brings the die closest to 1.4:1.

RTL freeze
~~~~~~~~~~

The RTL under ``rtl/`` is frozen as of commit 6cf07fa, from which both levels
were taken to GDS. A later change needs a reason from a sign-off report, a
review finding or a failing test, and is recorded with it in ``runs/``.

Power
-----

The SRAM supplies (``VDD!``, ``VDDARRAY!``, ``VSS!``) are upright Metal4
stripes. Each SRAM gets horizontal Metal5 straps in a macro grid, joined to
its Metal4 pins and to TopMetal1, with ``VDDARRAY!`` on VDD. The partition's
power pins are full-height TopMetal1 straps, which the top's TopMetal1 straps
continue across the strip. The chip's TopMetal2 straps cross them, and those
crossings are the power sources for the IR analysis. The 3% static drop is
shared as 1.5% in the partition and 1.5% in the top.
