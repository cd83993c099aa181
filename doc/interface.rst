Anatase-BCD interface
=====================

``anatase_bcd`` is seen through four request ports, four texel ports, two miss ports and
two fill ports on ``clk_tex``, an AHB-Lite slave on ``clk_fab``, and the clock, reset and scan
pins. Every valid and ready handshake transfers at a rising edge of its clock
at which both are 1. Ports named with ``P`` exist for P = 0 to 3 (``req0_valid`` to
``req3_valid``), ports named with ``M`` for M = 0 and 1.

Top ports
---------

Budgets are input or output delays in the functional mode at SS. In the shift mode every
port has 30% of the 10 ns shift period. Where the budget is marked "ours", the
requirements give the figure for the other direction of the interface only.

.. list-table::
   :header-rows: 1

   * - port
     - dir
     - width
     - clock
     - edge
     - budget
   * - ``clk_tex``
     - in
     - 1
     - 1.0 GHz
     - west, at the spine
     -
   * - ``rst_tex_n``
     - in
     - 1
     - ``clk_tex`` (asserts asynchronously)
     - west, at the spine
     - 300 ps
   * - ``clk_fab``
     - in
     - 1
     - 400 MHz, asynchronous to ``clk_tex``
     - north
     -
   * - ``rst_fab_n``
     - in
     - 1
     - ``clk_fab`` (asserts asynchronously)
     - north
     - 750 ps
   * - ``reqP_valid``
     - in
     - 1
     - ``clk_tex``
     - west
     - 400 ps
   * - ``reqP_ready``
     - out
     - 1
     - ``clk_tex``
     - west
     - 400 ps (ours)
   * - ``reqP_addr``
     - in
     - 34
     - ``clk_tex``
     - west
     - 400 ps
   * - ``reqP_format``
     - in
     - 2
     - ``clk_tex``
     - west
     - 400 ps
   * - ``reqP_pos``
     - in
     - 16
     - ``clk_tex``
     - west
     - 400 ps
   * - ``txlP_valid``
     - out
     - 1
     - ``clk_tex``
     - east
     - 450 ps
   * - ``txlP_data``
     - out
     - 256
     - ``clk_tex``
     - east
     - 450 ps
   * - ``missM_valid``
     - out
     - 1
     - ``clk_tex``
     - west
     - 500 ps
   * - ``missM_ready``
     - in
     - 1
     - ``clk_tex``
     - west
     - 500 ps (ours)
   * - ``missM_addr``
     - out
     - 34
     - ``clk_tex``
     - west
     - 500 ps
   * - ``fillM_valid``
     - in
     - 1
     - ``clk_tex``
     - west
     - 550 ps
   * - ``fillM_ready``
     - out
     - 1
     - ``clk_tex``
     - west
     - 550 ps (ours)
   * - ``fillM_data``
     - in
     - 128
     - ``clk_tex``
     - west
     - 550 ps
   * - ``ahb_hsel``
     - in
     - 1
     - ``clk_fab``
     - north
     - 1.25 ns
   * - ``ahb_haddr``
     - in
     - 12
     - ``clk_fab``
     - north
     - 1.25 ns
   * - ``ahb_htrans``
     - in
     - 2
     - ``clk_fab``
     - north
     - 1.25 ns
   * - ``ahb_hwrite``
     - in
     - 1
     - ``clk_fab``
     - north
     - 1.25 ns
   * - ``ahb_hsize``
     - in
     - 3
     - ``clk_fab``
     - north
     - 1.25 ns
   * - ``ahb_hburst``
     - in
     - 3
     - ``clk_fab`` (ignored)
     - north
     - 1.25 ns
   * - ``ahb_hprot``
     - in
     - 4
     - ``clk_fab`` (ignored)
     - north
     - 1.25 ns
   * - ``ahb_hwdata``
     - in
     - 32
     - ``clk_fab``
     - north
     - 1.25 ns
   * - ``ahb_hready``
     - in
     - 1
     - ``clk_fab``
     - north
     - 1.25 ns
   * - ``ahb_hrdata``
     - out
     - 32
     - ``clk_fab``
     - north
     - 1.25 ns
   * - ``ahb_hreadyout``
     - out
     - 1
     - ``clk_fab``
     - north
     - 1.25 ns
   * - ``ahb_hresp``
     - out
     - 1
     - ``clk_fab``
     - north
     - 1.25 ns
   * - ``scan_en``
     - in
     - 1
     - static in func, shift mode
     - south
     - 3 ns (shift)
   * - ``scan_in``
     - in
     - 72
     - ``clk_tex`` (bits 0 to 70), ``clk_fab`` (bit 71)
     - south
     - 3 ns (shift)
   * - ``scan_out``
     - out
     - 72
     - as ``scan_in``
     - south
     - 3 ns (shift)

Scan bit ``8s+c`` is chain ``c`` of slice ``s``, bits 64 to 70 are the top's ``clk_tex``
chains and bit 71 its ``clk_fab`` chain. ``scan_out`` is tied to 0 in the RTL and the chains
are stitched by the flow. All outputs are driven from registers except ``fillM_ready``,
``ahb_hreadyout`` and ``ahb_hresp``, which come from flops through a little logic.

Requests
--------

A request is accepted at a ``clk_tex`` edge at which ``reqP_valid`` and ``reqP_ready`` are
both 1. ``reqP_ready`` is a register and does not depend on ``reqP_valid`` in the same cycle,
so a request that has not been accepted may be changed or withdrawn. The fields are sampled
only at the accepting edge.

- ``reqP_addr`` is the block address.
- ``reqP_format`` is 0 (BC6H unsigned), 1 (BC6H signed), 2 (BC7) or 3 (reserved).
- ``reqP_pos`` holds four texel positions, nibble ``j`` (bits ``[4j+3:4j]``) being
  ``{y[1:0], x[1:0]}`` of texel ``j``. Any four positions of the block may be named, repeats
  included.

``reqP_ready`` is 1 in the cycle after an edge at which fewer than 15 of the port's accepted
requests were outstanding. A delivered request stops counting at the second edge after the
edge that raises its ``txlP_valid``. The ready register lags an accept by one edge, so a
port holds at most 16 outstanding requests. ``reqP_ready`` is 0 while the texture domain
is in reset.

Responses
---------

Every accepted request is delivered exactly once on ``txlP`` of its own port, as one cycle
with ``txlP_valid`` = 1, in the order the port accepted its requests. The only exception is
a texture reset (see Resets). There is no back-pressure, so the receiver takes every cycle
in which ``txlP_valid`` is 1. The order between different ports is free. ``txlP_data``
carries texel ``j`` at bits ``[64j+63:64j]`` and is a don't-care while ``txlP_valid`` is 0.

Hit latency
~~~~~~~~~~~

A request accepted at edge ``e``, with no earlier request of its port still waiting, that
is granted at once and hits is delivered with ``txlP_valid`` = 1 in the cycle after edge
``e+8``. A request with format 3, or with a format that is disabled, is delivered with zero
texels at ``e+8`` under the same conditions, without a lookup and without a grant.

A request is granted at once unless another port wins its slice in that cycle (round
robin) or the slice has reserved the slot for a fill. Each of these delays it, and every
later request of its port, by whole cycles. Ports whose requests go to different slices,
hit, and meet no reserved slots are each accepted and delivered at one request a cycle,
sustained. The slice is ``addr[2:0] ^ addr[11:9]``.

Misses seen at the texel port
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

A request that misses is delivered later, after its block has been fetched, decoded and
installed, and the port has replayed it. Its later requests are delivered after it. Other
ports carry on, apart from slot conflicts at a shared slice. A miss is not visible at the
texel port except as delay.

Texels
~~~~~~

Each texel is 64 bits with R in bits 15:0, G in 31:16, B in 47:32 and A in 63:48.

.. list-table::
   :header-rows: 1

   * - request format
     - texel
   * - 0, BC6H unsigned
     - ``{16'h3C00, B, G, R}``, R, G and B the UF16 half-float bit patterns of the BC6H
       decoder (0 to 0x7BFF)
   * - 1, BC6H signed
     - ``{16'h3C00, B, G, R}``, R, G and B the SF16 half-float bit patterns (sign and
       magnitude)
   * - 2, BC7
     - ``{8'h00, A, 8'h00, B, 8'h00, G, 8'h00, R}`` with 8-bit channels
   * - 3, or a format whose enable bit is 0
     - ``64'h0``

The block is the 128 bits returned on the fill port for its address, bit 0 being the LSB
of byte 0. The channel values are those of the decoders in BC6H Format, Direct3D 11
documentation (section Decoding the BC6H Format) and BC7 Format, Direct3D 11 documentation
(section Decoding the BC7 Format), bit for bit. Reserved modes decode to zero. A BC6H block
with mode 10011, 10111, 11011 or 11111 gives ``{16'h3C00, 48'h0}``, and a BC7 block whose
byte 0 is 0 gives ``64'h0``.

Misses and fills
----------------

The miss ports carry block addresses to memory and the fill ports carry the compressed
blocks back.

- A miss is transferred at an edge at which ``missM_valid`` and ``missM_ready`` are both 1.
  Once ``missM_valid`` is 1 it and ``missM_addr`` hold until the transfer, unless a texture
  reset intervenes.
- At most one new miss is presented per cycle across both ports, so the two
  ``missM_valid`` never rise at the same edge. Both can be 1 together while one waits.
- ``missM_valid`` is 0 for at least one cycle after every transfer on its port, so one port
  carries at most one miss every two cycles and the two together one a cycle.
- A fill is transferred at an edge at which ``fillM_valid`` and ``fillM_ready`` are both 1.
  ``fillM_data`` is the 128-bit block at the address of the miss it answers.

The memory must keep these rules, and the testbench's memory model does.

- It returns exactly one fill for every accepted miss, on the fill port with the miss
  port's number, in the order of that port's misses, at any later edge.
- It may answer the two ports in any order relative to each other. A fill on port 1 may come
  before an older fill on port 0.
- It returns no fill for a miss it has not accepted. ``fillM_ready`` may be 1 while the
  port's oldest miss has not been accepted yet.
- Its content does not change while a block may be cached, unless an invalidate follows the
  change (see below).
- It is in the texture reset domain. When ``rst_tex_n`` asserts it drops every outstanding
  miss and never returns a fill for a miss accepted before that reset. While ``rst_tex_n``
  is 0 it holds ``missM_ready`` and ``fillM_valid`` at 0, because the design's miss and fill
  registers keep running for a few cycles until its own reset arrives.

``fillM_ready`` is 1 only when port M has a miss recorded (offered or accepted) without
its fill, the slice of the oldest such miss can take a block, and the other port does not
have the turn for that slice. It comes from flops through a little logic and never depends
on ``fillM_valid`` of either port. It can rise in the same cycle as the ``missM_valid`` of
its oldest miss, and after an accepted fill it can stay 1 for the next one. A slice takes
two fills ahead of its decoder, and further ones only as fast as it decodes them (one
block every 13 cycles at the default three lanes), so ``fillM_ready`` may stay 0 for a
while with a fill waiting.

One block address may appear on the miss ports more than once: once per format in which it
is requested, after an eviction, and again after an invalidate. Every appearance gets its
own fill.

Where requests meet
-------------------

.. list-table::
   :header-rows: 1

   * - case
     - outcome
   * - two or more ports to one slice in one cycle
     - One is granted a cycle, round robin. The others wait and count as conflicts. The order
       of delivery between the ports is free. Each port keeps its own order.
   * - two misses to one block in one format
     - They are merged while the first miss is outstanding. The block appears once on the
       miss ports, and both requests are delivered after its single fill.
   * - a hit and a fill on one set
     - The hit is never corrupted by the fill. A request to the block being replaced returns
       its old texels or misses and is refetched. A request to the block being installed
       returns the new texels, either at once or after a replay. Which of the two happens
       is free.
   * - four ports on one set, four different blocks
     - Every request is delivered. An installed line is kept for the ports that missed on it
       until each has looked it up or 64 cycles have passed, so no port is starved. The
       order of delivery between ports is free.
   * - a fill and an invalidate
     - A fill of a miss that was outstanding when the invalidate landed is decoded but not
       kept. The waiting requests miss again and the block is fetched anew, so such an
       address can appear twice on the miss ports. Invalidates that land more often than a
       miss can be fetched, installed and replayed can delay a waiting request for as long as
       they continue.
   * - a format change in mid-traffic
     - A request accepted in a ``clk_tex`` cycle that begins after the ``clk_fab`` edge
       that completes the ``FORMAT_ENABLE`` write sees the new enables. A request accepted
       while the write is held may see either value, and when several bits change it may
       also see a mix of old and new bits. A request accepted before the write and not yet
       delivered may also see either value, or such a mix. A disabled format gives zero
       texels, an enabled one its decoded texels.
   * - a miss in a slice whose four miss entries are busy
     - No entry changes and no miss is sent. The port waits in the slice's queue, and its
       request is retried after the slice's next install event (an install, a lock release or
       a new head of the queue). Freed entries go to the waiting ports in the order in which
       they found the table busy, so a request is fetched after at most three other ports'
       misses in that slice. It is delivered later, and its port's order is kept.
   * - a miss in a slice whose four miss entries are all locked
     - No install can follow, so the request waits for a lock release. Each lock is released
       when every port that missed on it has looked its line up, or at the latest 64 cycles
       after the install. The request is then retried and fetched. No port waits for good.
   * - one address with two formats
     - The two formats are cached as two independent lines and fetched by separate misses.
       Each request returns the texels of its own format.
   * - both fill heads on one slice
     - At most one fill enters a slice per cycle. The ports take turns in every such cycle,
       whether or not a fill is offered, and the one that waits has ``fillM_ready`` = 0 for
       that cycle.
   * - an invalidate and requests in flight
     - A request accepted in a ``clk_tex`` cycle that begins after the ``clk_fab`` edge
       that completes the ``INVALIDATE`` write misses on every line cached before the
       write. For requests accepted while the write is held, the order is free.

Resets
------

Each reset pin may assert at any time. It is synchronized by two flip-flops in its own
domain, in assertion and in release. No port accepts a transfer while the logic behind it is in
reset.

Texture reset alone (``rst_tex_n`` low)
  Cached blocks, miss entries, replay buffers, counters, order FIFOs and fill credits are
  cleared. The reset is held low for at least 16 ``clk_tex`` cycles.

  The reset takes about 5 ``clk_tex`` cycles to reach the logic (synchronizer, trunk and
  branch registers, and the pipeline behind them). Count as edge 1 the first ``clk_tex``
  edge after ``rst_tex_n`` falls. Responses to requests accepted before the reset may
  still be delivered up to the cycle after edge 5, each with correct texels and in its
  port's order. None is delivered later, and a request accepted at edge 1 or later is never
  delivered. ``fillM_ready`` is 0 in every cycle after edge 5, and ``reqP_ready``,
  ``txlP_valid`` and ``missM_valid`` in every cycle after edge 6, until the whole texture
  domain is out of reset. If ``rst_tex_n`` falls too close to edge 1 for the first
  synchronizer flop, each of these edges is one later.

  ``reqP_ready`` rises at the seventh ``clk_tex`` edge after ``rst_tex_n`` rises (the
  eighth if the first synchronizer flop misses the change). A request offered in the first
  cycle after the reset ends is accepted once ``reqP_ready`` rises and is then handled
  normally.

  ``FORMAT_ENABLE`` keeps its value. The AHB slave keeps working, and writes to
  ``FORMAT_ENABLE`` and ``INVALIDATE`` are accepted because both registers are in the
  fabric domain. While ``STATUS[0]`` reads 0 such a write ends after one wait state, and a
  write held when ``STATUS[0]`` falls ends within two more ``clk_fab`` cycles, both with
  OKAY. The reset clears every line, and the enables cross before ``reqP_ready`` rises,
  unless the write falls in the three ``clk_fab`` cycles after the domain comes up in which
  ``STATUS[0]`` can still read 0. That window is harmless only while ``clk_fab`` is at
  least twice as slow as ``clk_tex``. ``STATUS[0]`` reads 0 during the reset, and a counter read during it, or
  one waiting when it asserts, ends with ERROR. An invalidate pending when the reset
  asserts, or written during it, is carried out after the reset and then clears. A texture
  reset never sets the pending bit.

Fabric reset alone (``rst_fab_n`` low)
  The AHB registers return to their reset values, so every format is enabled again once the
  value has crossed to ``clk_tex``. The reset must stay low for at least 6 ``clk_tex`` plus
  2 ``clk_fab`` periods (11 ns at the target clocks), so that an enable probe or invalidate
  handshake in flight drains before the slave leaves reset. A shorter pulse can let the
  first write after it complete early. The reset reaches the slave through a two-flop
  synchronizer. ``ahb_hreadyout`` and ``ahb_hresp`` are sampled 0 from the third
  ``clk_fab`` edge after ``rst_fab_n`` falls, and ``ahb_hreadyout`` is first sampled 1
  again at the fourth edge after ``rst_fab_n`` rises, each one edge later if the first
  synchronizer flop misses the change. A transfer under way when ``rst_fab_n`` falls may
  still complete at the first two edges. An address phase sampled at the first edge after
  ``rst_fab_n`` falls (the second if the first synchronizer flop misses the change) may still
  write its register. A transfer offered in the first ``clk_fab`` cycle after the reset ends
  is held with wait states and then completes normally. The texture domain keeps running and
  its counters keep counting. An invalidate pending when the fabric reset asserts may or may
  not be carried out. Either outcome is allowed.

AHB-Lite
--------

The slave acts on a transfer whose address phase has ``ahb_hsel`` = 1, ``ahb_htrans``
NONSEQ or SEQ and ``ahb_hready`` = 1. IDLE and BUSY get a zero-wait OKAY. ``ahb_hburst``
and ``ahb_hprot`` are ignored, and bursts are treated as single transfers.

- Every transfer must be a word (``ahb_hsize`` = 3'b010) at an address with
  ``ahb_haddr[1:0]`` = 0. Any other transfer, read or write, gets a two-cycle ERROR response
  (``ahb_hresp`` = 1 with ``ahb_hreadyout`` = 0, then ``ahb_hresp`` = 1 with
  ``ahb_hreadyout`` = 1) and changes nothing.
- A write to ``FORMAT_ENABLE`` or ``INVALIDATE`` is held with wait states until its change
  is in force in the texture domain (see the table below), and then completes with OKAY.
  Writes to other addresses complete with OKAY and no wait states, and a write to an
  unmapped address is ignored.
- Reads of ``FORMAT_ENABLE``, ``INVALIDATE``, ``STATUS`` and unmapped addresses complete
  with OKAY and no wait states. Unmapped addresses read 0. A read after a write to the
  same register returns the written value.
- Counter reads take wait states while the value is sampled on ``clk_tex``, and then complete
  with OKAY. A read takes at least 4 + floor(2 T_tex / T_fab) and at most
  4 + floor(3 T_tex / T_fab) wait states (4 to 5 at 1.0 GHz / 400 MHz), and never more than
  16. A counter read whose address phase comes g ``clk_fab`` cycles after the previous counter
  read completed can take up to max(0, floor(3 T_tex / T_fab) + 1 - g) more (7 in all right
  behind another at 1.0 GHz / 400 MHz). A counter read while ``STATUS[0]`` is 0, or one
  waiting when the texture domain enters reset, ends with ERROR.

.. list-table:: Registers
   :header-rows: 1

   * - offset
     - name
     - access
     - reset
     - bits
   * - 0x000
     - ``FORMAT_ENABLE``
     - RW
     - 0x7
     - [0] BC6H unsigned, [1] BC6H signed, [2] BC7 enabled
   * - 0x004
     - ``INVALIDATE``
     - W1, R
     - 0
     - Writing 1 to bit 0 starts an invalidate of every slice. Reading bit 0 gives the pending
       bit.
   * - 0x008
     - ``STATUS``
     - R
     - none
     - [0] texture domain out of reset (synchronized), [1] invalidate pending
   * - 0x010
     - ``HIT_COUNT``
     - R
     - 0
     - delivered hits
   * - 0x014
     - ``MISS_COUNT``
     - R
     - 0
     - misses that caused a replay
   * - 0x018
     - ``CONFLICT_COUNT``
     - R
     - 0
     - port cycles lost to slice conflicts

Bits that the table does not name read 0.

Write completion
~~~~~~~~~~~~~~~~

Software may take a completed write to ``FORMAT_ENABLE`` or ``INVALIDATE`` to mean that the
change is in force. The write takes its data at the first edge of its data phase and holds
``ahb_hreadyout`` low until then.

- ``FORMAT_ENABLE``: the slave loads the register and toggles a one-bit probe that crosses to
  ``clk_tex`` behind the enables and comes back through one more flop than it went in by. The
  write completes when the probe has returned, so every enable bit has reached the copy that
  the west ports use. A write of an unchanged value also waits for the probe.
- ``INVALIDATE`` with bit 0 set: the write completes when the handshake's acknowledge
  rises, which it does at the ``clk_tex`` edge that clears the slices' valid bits. A write
  of 0 completes after one wait state.

With j(x) the number of ``clk_fab`` edges, at the worst phase, in which x ``clk_tex`` periods
pass (floor(x T_tex / T_fab) + 1), the wait states are bounded as follows.

.. list-table:: Wait states of a register write
   :header-rows: 1

   * - write
     - bound
     - 1.0 GHz / 400 MHz
   * - other addresses
     - 0
     - 0
   * - ``INVALIDATE`` = 0, or either register while ``STATUS[0]`` is 0
     - 1
     - 1
   * - ``FORMAT_ENABLE``
     - j(4) + 4
     - 6
   * - ``FORMAT_ENABLE`` with an earlier probe still out (only after a write during a
       texture reset)
     - 2 j(4) + 6
     - 10
   * - ``INVALIDATE`` = 1, nothing pending
     - j(6) + 4
     - 7
   * - ``INVALIDATE`` = 1 right behind another
     - 2 j(6) + 5
     - 11
   * - ``INVALIDATE`` = 1 queued behind a request just raised (only after a reset)
     - 3 j(6) + 9
     - 18

Invalidate
~~~~~~~~~~

A write of 1 to ``INVALIDATE[0]`` sets the pending bit. The invalidate lands in every slice
at one ``clk_tex`` edge, the write completes once it has landed, and the four-phase
handshake with ``clk_tex`` completes within 16 ``clk_fab`` cycles while the texture domain
runs. The pending bit stays set until then. Writing 0 has no effect.

A write of 1 while the bit is still set (after the landing, before the handshake ends)
queues exactly one more invalidate and is held until that one has landed. The queued invalidate starts only after the current handshake has
completed, so it lands at a later edge than the current one and after the write that
queued it. The pending bit stays set until the last has completed.

Counters
~~~~~~~~

The counters are 32 bits, wrap, and are cleared by the texture reset only. A read returns
the value at one ``clk_tex`` edge during the read. Counts for traffic that has finished
before the read starts are exact.

- ``HIT_COUNT`` increments for every response delivered from a cache hit. Zero-texel
  responses to reserved or disabled formats do not count.
- ``MISS_COUNT`` increments once for every miss of a request that was next in line for
  delivery. It has no fixed relation to the number of miss transfers, because misses merge,
  and a miss of a request behind another miss is dropped and counted when it is replayed.
- ``CONFLICT_COUNT`` adds, every ``clk_tex`` cycle, the number of ports that present a
  request to a slice and are not granted because another port won that slice or the slot is
  reserved for a fill. Zero-texel requests and ports waiting for a replay do not count.

Eight back-to-back requests of one port to one block that is not cached add 1 to
``MISS_COUNT`` and 8 to ``HIT_COUNT``, because the seven behind the miss are dropped and
delivered after the replay.

Slice ports
-----------

``bcd_slice`` is placed eight times. All its ports are on ``clk_tex`` and on its pin edge,
the edge that faces the spine. Budgets are input or output delays in the functional mode at
1.0 GHz, derived in the specification. The scan ports have 30% of the period in both modes
(300 ps and 3 ns), and in the shift mode every port has 30% of the 10 ns period.

.. list-table::
   :header-rows: 1

   * - port
     - dir
     - width
     - budget
     - notes
   * - ``clk_tex``
     - in
     - 1
     -
     - at the middle of the pin edge
   * - ``rst_tex_n``
     - in
     - 1
     - 250 ps
     - synchronous, active low
   * - ``scan_en``
     - in
     - 1
     - 30% of the period
     -
   * - ``scan_in``
     - in
     - 8
     - 30% of the period
     -
   * - ``scan_out``
     - out
     - 8
     - 30% of the period
     - tied to 0 in the RTL
   * - ``invalidate``
     - in
     - 1
     - 250 ps
     - one-cycle pulse
   * - ``req_valid``
     - in
     - 1
     - 250 ps
     -
   * - ``req_port``
     - in
     - 2
     - 250 ps
     -
   * - ``req_seq``
     - in
     - 5
     - 250 ps
     -
   * - ``req_addr``
     - in
     - 34
     - 250 ps
     -
   * - ``req_format``
     - in
     - 2
     - 250 ps
     - 0 to 2 only
   * - ``req_pos``
     - in
     - 16
     - 250 ps
     -
   * - ``rsp_valid``
     - out
     - 1
     - 750 ps
     - from S3
   * - ``rsp_port``
     - out
     - 2
     - 750 ps
     -
   * - ``rsp_seq``
     - out
     - 5
     - 750 ps
     -
   * - ``rsp_hit``
     - out
     - 1
     - 750 ps
     - 1 HIT, 0 MISS
   * - ``rsp_format``
     - out
     - 2
     - 750 ps
     - the request's format
   * - ``rsp_install_count``
     - out
     - 4
     - 750 ps
     - install-event count at S1
   * - ``rsp_data``
     - out
     - 192
     - 750 ps
     - stored texel ``j`` at ``[48j+47:48j]``
   * - ``hold``
     - out
     - 1
     - 750 ps
     - slot reservation
   * - ``miss_valid``
     - out
     - 1
     - 750 ps
     -
   * - ``miss_ready``
     - in
     - 1
     - 250 ps
     -
   * - ``miss_entry``
     - out
     - 2
     - 750 ps
     -
   * - ``miss_addr``
     - out
     - 34
     - 750 ps
     -
   * - ``fill_valid``
     - in
     - 1
     - 250 ps
     -
   * - ``fill_entry``
     - in
     - 2
     - 250 ps
     -
   * - ``fill_data``
     - in
     - 128
     - 250 ps
     -
   * - ``fill_credit``
     - out
     - 1
     - 750 ps
     - one-cycle pulse
   * - ``install_count``
     - out
     - 4
     - 750 ps
     - install events

The parameter ``LANES`` (planned at 4, default 3, allowed 2 to 4) changes no port.

Seen at the slice ports
~~~~~~~~~~~~~~~~~~~~~~~

- A request with ``req_valid`` = 1 at edge ``t`` is answered with ``rsp_valid`` = 1 after
  edge ``t+3``, HIT or MISS, for every request, and ``rsp_port``, ``rsp_seq`` and
  ``rsp_format`` repeat the request's. ``rsp_data`` holds the four stored texels on a HIT and
  is a don't-care on a MISS and while ``rsp_valid`` is 0, so the top ANDs it with the valid.
- ``hold`` = 1 in the cycle after edge ``t`` means that no request may arrive with
  ``req_valid`` = 1 at edge ``t+4``. The slice asserts in simulation that none does.
- ``rsp_install_count`` on a MISS is the install-event count the lookup saw at S1.
  ``install_count`` is registered and increments by 1 (modulo 16) at every edge with an
  install or a lock release, and by 1 only when both fall on one edge. Discarded installs
  count too.
- A miss transfers at an edge with ``miss_valid`` and ``miss_ready`` both 1, carrying the
  entry number and the block address. The slice holds them until ``miss_ready`` and offers
  each entry once per allocation.
- The top delivers at most one fill a cycle, with the entry number of the miss it answers,
  and never has more than two fills in the slice's buffer. ``fill_credit`` pulses for one
  cycle each time a buffer place is freed.
- ``invalidate`` is a one-cycle pulse. The edge that samples it clears every valid bit,
  releases every lock and marks the PENDING and FILLED entries discard.
- A request that the slice answered with MISS comes back to it with the same ``req_port`` and
  ``req_seq``, and again after each further MISS, until it is answered with HIT. The slice
  relies on that return to clear the port's replay mark, its wait flag and its place in the
  waiting queue. The top classifies a request by the format enables once, at its first issue,
  and keeps that class for its replays.
