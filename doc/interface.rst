Interface
=========

This page gives everything that is seen at the ports and registers of
Lysithea-RWW, with the outcome wherever two requests can meet on one address
or resource. The function behind it is described in :doc:`specification`.

Top ports
---------

.. list-table::
   :header-rows: 1

   * - port
     - direction
     - width
     - edge
     - clock
     - description
   * - ``det_bit``
     - in
     - 16
     - south
     - rate
     - detected channel bit of each track, track 0 at the west end
   * - ``det_valid``
     - in
     - 16
     - south
     - rate
     - the PHY has a detected bit at this position
   * - ``det_dropout``
     - in
     - 16
     - south
     - rate
     - amplitude dropout flag
   * - ``fmt_bit``
     - in
     - 16
     - west
     - rate
     - written channel bit of each track
   * - ``fmt_valid``
     - in
     - 1
     - west
     - rate
     - high in every cycle of a wrap
   * - ``fmt_tag``
     - in
     - 16
     - west
     - rate
     - tag of the codeword set that the written bits belong to
   * - ``rw_req_valid``
     - out
     - 1
     - west
     - rate
     - a rewrite request is presented
   * - ``rw_req_ready``
     - in
     - 1
     - west
     - rate
     - the formatter takes the request at this edge
   * - ``rw_req_tag``
     - out
     - 16
     - west
     - rate
     - full tag of the set to rewrite
   * - ``rw_req_mask``
     - out
     - 16
     - west
     - rate
     - tracks whose codeword was burst or dropout
   * - ``clk_full``
     - in
     - 1
     - west
     -
     - full-rate channel clock, 115.2 MHz
   * - ``clk_slow``
     - in
     - 1
     - west
     -
     - slow-rate channel clock, 76.8 MHz
   * - ``hclk``
     - in
     - 1
     - west
     -
     - AHB clock, 100 MHz
   * - ``scan_clk``
     - in
     - 1
     - west
     -
     - scan shift clock, 25 MHz
   * - ``chan_rst_n``
     - in
     - 1
     - west
     - async
     - channel domain reset, active low
   * - ``hresetn``
     - in
     - 1
     - north
     - async
     - AHB domain reset, active low
   * - ``ahb_hsel`` ... ``ahb_hready``
     - in
     - AHB-Lite
     - north
     - ``hclk``
     - AHB-Lite slave inputs (``ahb_haddr`` 32, ``ahb_htrans`` 2,
       ``ahb_hwrite``, ``ahb_hsize`` 3, ``ahb_hburst`` 3, ``ahb_hprot`` 4,
       ``ahb_hmastlock``, ``ahb_hwdata`` 32)
   * - ``ahb_hrdata``, ``ahb_hreadyout``, ``ahb_hresp``
     - out
     - 32, 1, 1
     - north
     - ``hclk``
     - AHB-Lite slave outputs
   * - ``scan_mode``
     - in
     - 1
     - north
     - static
     - test mode: selects ``scan_clk`` and holds resets inactive
   * - ``scan_en``
     - in
     - 1
     - north
     - ``scan_clk``
     - shift enable
   * - ``scan_in``, ``scan_out``
     - in, out
     - 20, 20
     - north
     - ``scan_clk``
     - scan chains (``scan_out`` is low until the chains are stitched)

"Rate" means the selected rate clock, ``clk_full`` or ``clk_slow``. All rate
inputs are sampled at the rising edge of ``clk_chan`` and all rate outputs
change after it.

Formatter and detector
----------------------

Both streams carry one bit per track in every cycle and cannot be stalled. The
rules that the formatter must keep (set length, tag reuse, wrap gap, register
writes only while ``STATUS.wrap_busy`` is low) are given in
:doc:`specification`. A request is taken at an edge where ``rw_req_valid`` and
``rw_req_ready`` are both high. The tag and
mask then change to the next request, or ``rw_req_valid`` falls, at that same
edge. ``rw_req_ready`` may change in any cycle, and the output stage uses it
without a register, so every request is counted exactly once whatever its
pattern.

AHB-Lite slave
--------------

The slave decodes ``ahb_haddr[11:0]`` and ignores the higher address bits,
``ahb_hprot``, ``ahb_hburst`` and ``ahb_hmastlock``. Only aligned word
accesses (``ahb_hsize`` = 2, ``ahb_haddr[1:0]`` = 0) to an address in the map
below are supported. Any other access ends with a two-cycle error response and
has no effect. The slave takes transfers whose address phase is at the third
rising ``hclk`` edge after ``hresetn`` rises or later. Earlier address phases
are ignored with an OKAY response, a read returning zero. Registers of the
AHB domain answer with no wait state. Registers of the channel domain are
reached through a four-phase request and acknowledge bridge. The request rises
one ``hclk`` cycle after the address phase, the channel side acknowledges it 4
to 5 ``clk_chan`` cycles later (two synchronizer stages and three register
stages), and the last wait state comes 2 to 3 ``hclk`` cycles after that (two
synchronizer stages and the response state). An access on an idle bridge
therefore takes 7 to 8 wait states at full rate and 9 to 10 at slow rate. A
request also waits until the acknowledge of the channel-register access
before it has fallen, so an access that closely follows another takes more.
Over all accesses the range is 7 to 11 wait states at full rate and 9 to 14
at slow rate, the most with the address phase in the data phase of the
access before.

Register map
------------

.. list-table::
   :header-rows: 1

   * - address
     - name
     - domain
     - access
     - reset
     - fields
   * - 0x000
     - ``ID``
     - AHB
     - RO
     - 0x5257_0100
     - block identifier and version
   * - 0x004
     - ``BRIDGE``
     - AHB
     - RO, W1C
     - 0
     - [0] ``chan_in_reset`` (RO): the channel domain is in reset;
       [1] ``error`` (W1C): an access was answered with an error because of
       a channel reset
   * - 0x100
     - ``CTRL``
     - channel
     - RW
     - 0xFFFF_0000
     - [0] ``rate_slow``: 0 selects ``clk_full``, 1 ``clk_slow``;
       [31:16] ``track_enable``
   * - 0x104
     - ``STATUS``
     - channel
     - RO, W1C
     - 0
     - [15:0] ``locked`` per track (RO); [16] ``overflow`` (W1C);
       [17] ``wrap_busy`` (RO: a wrap is being written, a track has not
       reported its last set, or the mapper holds a report);
       [18] ``rate_active_slow`` (RO, the mux runs on ``clk_slow``)
   * - 0x108
     - ``LOCK``
     - channel
     - RW
     - 0x0004_1834
     - [6:0] ``LOCK_TH`` (52); [14:8] ``LOSS_TH`` (24);
       [22:16] ``FOLLOW_TH`` (4)
   * - 0x10C
     - ``CLASSIFY``
     - channel
     - RW
     - 0x0010_0008
     - [9:0] ``BURST_TH`` (8); [25:16] ``DROP_TH`` (16)
   * - 0x110
     - ``OVERFLOW_COUNT``
     - channel
     - RO, write clears
     - 0
     - [15:0] requests dropped at a full queue, saturating
   * - 0x140 + 4\ *t*
     - ``DELAY[t]``
     - channel
     - RW
     - 1,024
     - [13:0] programmed delay *D* of track *t*, clamped to [408, 15,976] on
       write (``OFFSETS`` = 24)
   * - 0x200 + 16\ *t*
     - ``BIT_ERRORS[t]``
     - channel
     - RO, write clears
     - 0
     - [23:0] saturating
   * - 0x204 + 16\ *t*
     - ``BURSTS[t]``
     - channel
     - RO, write clears
     - 0
     - [15:0] saturating
   * - 0x208 + 16\ *t*
     - ``DROPOUTS[t]``
     - channel
     - RO, write clears
     - 0
     - [15:0] saturating
   * - 0x20C + 16\ *t*
     - ``LOCK_LOSSES[t]``
     - channel
     - RO, write clears
     - 0
     - [15:0] saturating

Unused bits read as zero and ignore writes. The clamp of ``DELAY`` applies
to the written field [13:0] (a write of 0x4000 gives 408), and its bounds
follow ``OFFSETS`` as given in :doc:`specification`. After ``chan_rst_n``
rises, ``BRIDGE.chan_in_reset`` reads 0, and channel-register accesses are
served, for an address phase at the fourth ``hclk`` edge after the seventh
``clk_chan`` edge and at the sixth ``hclk`` edge after ``chan_rst_n`` rises,
whichever is later, or after it. While ``hclk`` runs, the first bound is
the later one; after a channel reset that came while ``hclk`` was stopped,
the second counts the ``hclk`` edges after the restart, and a read of
``BRIDGE`` at the fourth or fifth of them returns ``chan_in_reset`` set. A
sticky bit (``STATUS.overflow``,
``BRIDGE.error``) stays set when its event falls in the cycle of the write
that clears it. A read of ``BRIDGE`` in the data phase of a write of
``BRIDGE`` returns the register with that write applied.

Where requests meet
-------------------

.. list-table::
   :header-rows: 1

   * - case
     - outcome
   * - Reports of several sets waiting at the mapper in one cycle
     - The set of the lowest-numbered waiting track is taken first, together
       with every waiting report of the same tag. The others wait one cycle
       each. A track's next report can never arrive before its waiting one is
       taken, because sets are at least 512 bits long.
   * - A masked write and a completion read on the single-port status table
     - They never share a cycle. The mapper either writes the merged reports or,
       when they complete the set, reads the entry and merges them by bypass.
       The clearing write follows in the next cycle and takes the port ahead of
       any waiting report.
   * - Two sets completing in one cycle
     - Cannot happen. The last track to report set *s* has not reported set
       *s*\ +1 yet.
   * - A request when the rewrite queue is full
     - The queue holds 256 requests behind the output register, so 257 can be
       outstanding. A further request is dropped, ``STATUS.overflow`` is set and
       ``OVERFLOW_COUNT`` counts it. Requests already queued are kept in order.
       A take (``rw_req_valid`` and ``rw_req_ready`` high) frees its place only
       from the next cycle, so a request that meets a full queue in the cycle
       of a take is dropped too.
   * - ``rw_req_ready`` low while a request is presented
     - The request is held unchanged until an edge with ``rw_req_ready`` high.
   * - AHB access to a channel register while the channel domain is in reset
     - Two-cycle error response, ``BRIDGE.error`` set, no register changes,
       except in the drain after ``hresetn`` (below). An access that is
       waiting for its acknowledge when the channel reset arrives ends with an
       error too. An access whose acknowledge was raised before the reset
       completes with OKAY, a read with the data read before the reset, and a
       write done this way is then cleared by the reset. While that
       acknowledge is crossing into ``hclk``, either of these two outcomes can
       occur, each as described.
   * - AHB access in the first 32 ``hclk`` cycles after ``hresetn``
     - AHB-domain registers answer at once. A channel-register access whose
       address phase lies in the drain gets wait states and raises no bridge
       request until the drain has passed. A channel-register access that
       waits out the drain is carried out after it if
       ``BRIDGE.chan_in_reset`` is then 0, even if a channel reset came and
       went meanwhile, and otherwise ends with an error.
   * - Rate switch requested during traffic
     - The mux completes the switch within 8 ``clk_slow`` cycles with no short
       phase. ``clk_chan`` has no edge for part of that time, so positions are
       lost on both streams. A switch is therefore allowed only while
       ``STATUS.wrap_busy`` is low, and a wrap that is running at the switch
       may lose lock on every track.
   * - A register write while a bridge transfer is open
     - Cannot happen from the bus. The AHB-Lite slave holds
       ``ahb_hreadyout`` low until the open transfer ends, so the next
       transfer waits.
   * - A counter event in the cycle of a write that clears the counter
     - The clear wins and the event of that cycle is not counted.
   * - A write to ``DELAY`` or a threshold while ``STATUS.wrap_busy`` is high
     - Not allowed. A threshold takes effect at once, and a track may then
       lose lock. The tracks take ``DELAY`` only at the start of a wrap.
   * - A write of ``CTRL.track_enable`` while ``STATUS.wrap_busy`` is high
     - Not allowed. The mapper may then wait for reports of a track that is
       enabled late, or complete a set early.
