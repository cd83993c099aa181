Anatase-BCD specification
=========================

Anatase-BCD is the BC6H and BC7 block decoder and decoded-texel cache of one GPU texture
unit. Four request ports look up four texels of one 4x4 block each. Eight identical cache
slices hold decoded texels, and a hit returns four 64-bit texels per port at a fixed
latency of 8 cycles of ``clk_tex`` (1.0 GHz). A miss sends the block address out on one of
two miss ports, the 128-bit compressed block comes back on the matching fill port, and the
slice decodes it into its banks. A 32-bit AHB-Lite slave on ``clk_fab`` (400 MHz,
asynchronous) holds the format enables, an invalidate command and three counters.

The ports and registers, and everything seen at them, are specified in the interface
specification. Here we describe how the design works and derive its floorplan, grid and
budgets.

Levels
------

The design has two levels. ``bcd_slice`` is a hardened partition placed eight times.
``anatase_bcd`` is the top. It holds the request and response crossbars, the order and
replay logic, the miss and fill ports, the AHB-Lite slave and the clock and reset
distribution.

.. list-table::
   :header-rows: 1

   * - level
     - module
     - cells (plan)
     - cells (first synthesis, run record R01)
     - macros
   * - slice
     - ``bcd_slice``
     - 27,000 at four lanes
     - 27,452 at three lanes (29,224 at four)
     - 12 fakeram7_128x64, 2 fakeram7_64x28
   * - top
     - ``anatase_bcd``
     - 17,000 of its own
     - 28,074 of its own
     - eight slices
   * - total
     -
     - 233,000
     - 247,690
     - 112 SRAMs

The counts are discussed under Cell counts.

``bcd_slice`` has one parameter, ``LANES``, the number of interpolator lanes. It was planned
at four and defaults to 3, because three lanes come nearest the planned cell count. It may
be 2 to 4 and is never overridden at the top.

Formats and addresses
---------------------

Format codes are 0 for BC6H unsigned (UF16), 1 for BC6H signed (SF16), 2 for BC7 and 3
reserved. A block is 128 bits with bit 0 the LSB of byte 0, as in both format definitions
(BC6H Format and BC7 Format, Direct3D 11 documentation). Texel index ``i = 4*y + x`` is
row-major. A request names four texels by the nibbles of its position field, nibble ``j``
being ``{y[1:0], x[1:0]}``. The four positions are free, so repeats and non-adjacent texels
are allowed.

The block address is 34 bits. We split it as follows.

.. list-table::
   :header-rows: 1

   * - field
     - bits
     - use
   * - slice
     - ``addr[2:0] ^ addr[11:9]``
     - one of eight slices
   * - set
     - ``addr[8:3]``
     - one of 64 sets
   * - tag
     - ``{addr[33:9], addr[2:0]}``
     - 28 bits, exactly the width of the tag macro

The hash folds the three address bits just above the set index into the low bits, so a
walk through consecutive blocks visits all eight slices and a walk with a stride of 512
blocks does too. The tag keeps every bit outside the set index. Its ``addr[2:0]`` could be
recovered from the slice number and ``addr[11:9]``, but the tag macro is 28 bits wide
anyway, and the slices are identical and do not know their own number.

Storage and texel formats
-------------------------

A slice holds 128 blocks as two ways of 64 sets. The 16 texels of a block are spread over
four parity banks. Texel ``(x, y)`` goes to bank ``{y[0], x[0]}`` at slot ``{y[1], x[1]}``.
A bank row is 192 bits and holds the four texels of one parity, slot ``k`` at bits
``[48k+47:48k]``. Each bank is three fakeram7_128x64 side by side, macro ``m`` holding row
bits ``[64m+63:64m]``. The row address is ``{way, set}``. The two fakeram7_64x28 hold the
tags, one per way. Valid bits, stored formats and one LRU bit per set are flip-flops.

Stored texels are 48 bits. A BC6H texel is ``{B, G, R}``, each a half-float bit pattern as
the format definition's decoder produces it (unsigned 0 to 0x7BFF, signed as sign and
magnitude). A BC7 texel is ``{16'h0000, A, B, G, R}`` with 8 bits a channel. The top widens
every texel to four 16-bit fields with R in bits 15:0.

.. list-table::
   :header-rows: 1

   * - format
     - port texel (64 bits)
   * - BC6H (codes 0, 1)
     - ``{16'h3C00, B, G, R}``, alpha is half-float 1.0
   * - BC7 (code 2)
     - ``{8'h00, A, 8'h00, B, 8'h00, G, 8'h00, R}``
   * - reserved code 3 or a disabled format
     - ``64'h0``

Reserved modes decode to zero. A BC6H block with mode code 10011, 10111, 11011 or 11111
stores 48'h0, so the port returns ``{16'h3C00, 48'h0}``. A BC7 block with byte 0 equal to 0
(mode 8) stores zero and the port returns ``64'h0``.

A line is identified by tag, set and format. A hit needs an equal tag, the valid bit and an
equal stored format. One block address can be cached in both ways under two formats, as two
independent lines.

Hit path
--------

The slice pipeline has four stages.

- S0 is the slice input register. The set index addresses both tag macros, which are read
  for every request.
- In S1 the tags come out 218 ps after the edge and are compared with the request tag, the
  valid bits and the stored formats. The hit way is selected and the row address
  ``{way, set}`` reaches all twelve data macros before the S2 edge. The miss table is
  searched in the same cycle, and the slice's install-event count is sampled for the
  response.
- In S2 the data macros are read, on a hit only. The texel select is split by bank pair.
  Each logic channel selects from its own two banks (banks 0 and 1 hold ``y[0]`` = 0,
  banks 2 and 3 hold ``y[0]`` = 1) and gives zero for a texel of the other pair, and the
  two results are ORed.
- S3 is the slice output register, which carries the response (HIT or MISS, port, sequence
  number, format, install-event count and the four stored texels). Its data flops load
  only on a hit and have no reset. Its valid and control flops clear in every cycle
  without a response.

Every 2x2 footprint, and indeed any four texels of one block, is served by one read of
each bank, so a request never conflicts with itself. Every request that enters S0 leaves S3
exactly three edges later. On a hit the set's LRU bit is updated, and if the line is locked
(see below) the requesting port's bit in its lock mask is cleared.

Fill path
---------

A slice has a fill buffer of two blocks and one decoder. The buffer holds each block with
its miss entry number, which supplies the address and format. The decoder takes the head
block (we call this the commit) when it is idle, a victim way is available and fewer than
two installs are in flight. A fill that arrives at the edge of a commit goes behind the
block that remains in the buffer.

The decoder parses the mode, partition and endpoints, unquantizes them (sign extension,
the wrapping delta transform, signed half-float scaling, BC7 p-bits and expansion) and then
runs ``LANES`` interpolator lanes. The lanes produce texels in parity order (bank 0 slots 0
to 3, then bank 1). At four lanes one bank row is complete every cycle and a block takes
four row writes in four cycles. At the default three lanes the four rows complete over six
cycles. The macros have no write mask, so a row is only written whole. A lane computes
``a + (((b - a) * w + 32) >> 6)``, which equals the definitions'
``((64 - w) * a + w * b + 32) >> 6`` exactly and needs one product instead of two.

The decoder is bit-exact with the format definitions. For BC6H these are the sections
Decoding the BC6H Format, Sign Extension for Endpoint Values, Transform Inversion for
Endpoint Values and Unquantization of Color Endpoints of BC6H Format, Direct3D 11
documentation. For BC7 it is the section Decoding the BC7 Format of BC7 Format, Direct3D 11
documentation.

The decoder has 10 register stages from the block to a row. Once a block has started, its
schedule is fixed and never stalls. Each row write is announced by a ``row_early`` pulse
``ROW_LEAD`` = 6 cycles ahead, for every value of ``LANES``. At four lanes the rows are
written at edges 8 to 11 after the start edge, and at three lanes at edges 9, 10, 11 and
13. Each row write has its own reserved slot. The decoder has six clock gates at four
lanes.

.. list-table:: Decoder throughput
   :header-rows: 1

   * - ``LANES``
     - cycles per block
   * - 4 (planned)
     - 11
   * - 3 (default)
     - 13
   * - 2
     - 15

Slots and hold
--------------

The macros are single port. A data row write at edge ``W`` collides with a request whose
S0 edge is ``W-2``, because that request reads the data macros at ``W``. The tag write at
``W-1`` collides with the same request, which reads the tags at ``W-1``. A fill therefore
reserves exactly one S0 slot per row write, four per block.

The slice reserves a slot with its registered ``hold`` output. ``hold`` high in the cycle
after edge ``t`` reserves the S0 slot at edge ``t+4``, for every slice. The lead of 4 edges
covers the path from the hold register to the arbiter and from the arbiter to S0 for both
pairs.

.. list-table:: Hold path, edges after the slice loads ``hold`` at edge t
   :header-rows: 1

   * - edge
     - pair A (slices 0, 1, 4, 5)
     - pair B (slices 2, 3, 6, 7)
   * - t+1
     - first hold register
     - hold register
   * - t+2
     - second hold register
     - arbitration register (no grant)
   * - t+3
     - arbitration register (no grant)
     - spine request register (empty)
   * - t+4
     - S0 (empty)
     - S0 (empty)

Pair A receives its requests one edge earlier than pair B, so its hold path has one more
register. Every hold path has at least one register, so the wire from a slice to the west
arbiters never shares a cycle with the arbiter's decision. The slice knows each write at
least 6 edges ahead (``W-6`` for the slot at ``W-2``), which the decoder's ``ROW_LEAD``
provides. Both SRAM wrappers assert in simulation that a macro never sees a read and a
write in one cycle, and the slice asserts that no request arrives in a reserved slot.

Misses
------

A slice has four miss entries. An entry moves from FREE to PENDING when a miss allocates it,
and its miss is offered to the top once. It becomes FILLED when the fill arrives with its
entry number, LOCKED when the block is installed, and FREE again when its lock mask is
empty, the lock times out or an invalidate lands. Each entry holds the block address, the
format and a mask of the ports that missed on it.

On a miss the slice first looks for a PENDING or FILLED entry with the same address and
format and sets the port's bit in it. Otherwise it allocates the lowest-numbered free
entry, unless ports are waiting (below). When it allocates nothing, no entry changes. The
response is MISS in all three cases and carries the slice's install-event count as sampled
at S1. The requesting port replays once the count it sees has moved.

Waiting ports
-------------

A lookup counts unless its port has missed in this slice and the lookup is newer than that
missed request. The east drops the port's later lookups until the replay, so their outcome
must not change the slice's state beyond what a MISS allows. The replay mark is the sequence
number of the port's first counted miss. A lookup at or before the mark counts as well: it is
a replay that began at an earlier miss in another slice, and a miss of such a lookup moves the
mark back to it. A port holds at most 16 requests, so the 32 sequence numbers tell older from
newer.

A counted lookup that misses, matches no entry and is given none joins the slice's waiting
queue, once per port and in order of arrival. While any port waits, only the queue's head
may allocate, and a miss from any other port that matches no entry gets MISS and joins the
queue. A port leaves the queue when its own counted lookup is served by a hit, a merge or
an allocation. One that is served behind the head is marked and leaves when it reaches the
head, without waiting for another lookup. A freed entry therefore goes to the port that has
waited longest, and a waiting port is served after at most the three ports ahead of it.

A head that has not come back within 64 cycles while an entry is free is dropped. Such a
head is a port whose lookup reached this slice after the port had stopped on another slice.
This slice cannot know that the east will drop the lookup, and the port returns only once
it has resumed there. Kept at the head, two such ports in two slices could each block the
queue that the other waits in, for good. A port that stopped on this slice returns within
about 30 cycles (the miss's way to the east, the rewind and the replay), so the window
leaves it twice that. A head dropped by mistake loses its place, not its request, and joins
again at its next counted miss.

A change of head counts as an install event whenever a port waits after it, so that the new
head replays at once. This includes a port that joins at the edge at which the last waiter
leaves: it was refused because another port was head, and with no event it would wait for
good if nothing else were pending in the slice.

The slice offers one miss at a time on registered ``miss_valid``, ``miss_entry`` and
``miss_addr``, which hold until ``miss_ready``. The lowest-numbered PENDING entry that has
not been sent goes first.

Install events
--------------

The slice keeps a 4-bit install-event count (port ``install_count``). It goes up by one at
every edge at which a block is installed, a LOCKED entry is released or the waiting queue's
head changes with ports still waiting, and by one only when more of these happen at the
same edge. An entry is released when hits empty its mask, when its
lock times out, or when an invalidate lands. Installs of discarded blocks count too.

Every way in which an entry can return to FREE is thus an event, and this is what a port
stopped on a full miss table needs. Its request found no free and no matching entry, so it
can only make progress once an entry frees. A count of installs alone is not enough. When
all four entries are LOCKED no entry is PENDING or FILLED, so no install can follow, and
the stopped port would wait for good (see the counterexample under Model check).

A stopped port resumes at the first edge at which its view of the count differs from the
count in its MISS. The count is sampled at S1 (the cycle after edge 3 for pair A, edge 4
for pair B, counted from the west request register), and the view the west first compares
with holds the count after edge 8. At most five events fit in that window at one per edge,
and the count would need 16 to return to the sampled value, so it cannot wrap unseen. From
then on the view follows every change.

Replacement and install lock
----------------------------

The victim is chosen in the entry's set. A way is excluded while a LOCKED entry holds it or
a committed entry is still installing into it. Among the ways left we take the invalid way
0, then the invalid way 1, then the LRU way, then the other way. The LRU bit points away
from a way on every hit and every install. When both ways are excluded the fill waits at
the head of the buffer until a lock clears.

The install schedule after a commit is fixed. At four lanes it runs as follows.

.. list-table:: Install at four lanes, edges from the commit edge C
   :header-rows: 1

   * - edge
     - event
   * - C
     - victim fixed and its valid bit cleared, ``fill_credit`` high in the next cycle
   * - C+2 to C+5
     - ``row_early`` sampled and ``hold`` loaded, reserving the S0 slots C+6 to C+9
   * - C+7
     - tag macro written
   * - C+8 to C+11
     - bank rows 0 to 3 written
   * - C+11
     - valid, stored format and LRU set, entry LOCKED, install-event count +1

A fill that the slice samples at edge F installs at F+12 at the earliest.

Valid, stored format and the entry's move to LOCKED happen at one edge. If the entry left
FILLED an edge before valid was set, a lookup in between would miss, find no matching
entry and install a second line of the same block.

A LOCKED line cannot be chosen as a victim until every port in its mask has hit it, or
until the 64th edge after the lock edge. Without the lock, four ports that miss on four
blocks of one set evict each other's lines before their replays arrive and may never
progress. The timeout only bounds how long a line is held for a port that is waiting on
another slice.

A hit releases a lock bit only if the east will deliver it. Once the slice has answered MISS
to a port, the east drops that port's later responses until the missed request comes back, so
their hits must not clear the port's bits. Otherwise a fill that waits for the set takes the
line before the replay arrives and the block is fetched again, with no bound on the repeats.
The slice therefore keeps, for each port, a wait flag and the sequence number of its last
MISS. While the flag is set, the port's hits clear no lock bit. The flag clears when a lookup
of that port carries the recorded sequence number again, and that lookup counts normally. A
MISS of the replayed request sets the flag again.

This covers the case in which the dropped hit and the miss are in one slice. A hit dropped in
another slice still clears its bit there. That costs at most one more fetch of that block,
because the port's missed line is held by its own lock until the replay arrives.

The timeout is derived from the slowest replay of a port that waits on this slice alone.

.. list-table:: Worst contended replay after an install event at edge i
   :header-rows: 1

   * - step
     - cycles
   * - event to the west view (i+1) and the issue register reloaded (i+2)
     - 2
   * - first arbitration edge
     - 1
   * - three other ports granted first (round robin)
     - 3
   * - slots held by the two blocks in the fill buffer (4 row writes each)
     - 8
   * - arbitration register to S1 (pair B, through the spine request register and S0)
     - 3
   * - lookup result to the lock mask
     - 1
   * - total
     - 18

We take the next power of two above twice this figure, 64 cycles, counted by a 6-bit
counter per entry. The margin covers a stage added for timing closure, a third block
reaching the decoder inside the window and the spread-out row writes at two lanes. A
longer timeout only delays fills to a set whose two ways are both locked.

An invalidate sampled at edge I clears every valid bit at I, so requests whose S0 edge is
I-1 or later see it. It releases every lock and marks the PENDING and FILLED entries
discard, including the one the decoder is working on. Their fills are still decoded but
install with valid 0, the entry goes straight to FREE, and the event count still moves, so
waiting ports replay, miss again and fetch the block anew. An install at edge I also ends
with valid 0. An entry allocated at edge I is not discarded, because its miss leaves after
the invalidate.

Top
---

Request crossbar
~~~~~~~~~~~~~~~~

Each port has a west stage with a 16-entry replay buffer and 5-bit sequence numbers that
wrap. Three pointers run over it: tail (next number to assign), issue (next to issue) and
retire (oldest not delivered). Every accepted request is caught in an ungated capture
register at the pins and written from there to the buffer at tail, whose rows sit behind
clock gates. The west request register loads a request straight from the pins when it is
the next to issue and the register is free. Otherwise it loads from the capture register
(the newest request, in the cycle after its accept) or from the buffer. It holds its
request until the request is granted.

``reqP_ready`` is registered and is high while fewer than 15 entries are in use. The ready
register lags an accept by one edge, so we keep one entry of margin, and at most 16
requests of a port are ever undelivered.

The hash picks the slice. Each slice has an arbiter that grants one port a cycle, round
robin among the requesting ports, unless the slice has reserved that slot. A port that is
not granted waits with its request, and its later requests wait behind it.

The format is checked as the west request register loads. A request with format code 3,
or with a format whose enable bit is 0, needs no grant, and a held request keeps its
classification while it waits. It takes a bypass path (token register, four delay
registers, the pair A response stage), so its zero-texel response reaches the east stage
at exactly the hit latency. The enables are the ``FORMAT_ENABLE`` register synchronized to
``clk_tex``.

Order and replay
~~~~~~~~~~~~~~~~

Every granted request gets exactly one response, HIT or MISS, at a fixed latency, so the
responses of one port arrive in issue order. The east stage of each port expects sequence
number E (0 after reset).

- A HIT or bypass response with sequence E is delivered. E increments and a retire pulse
  frees the buffer entry at the west.
- A MISS with sequence E sends a rewind ``{E, slice, install-event count}`` to the west.
- Every response with another sequence number is dropped.

Rewind and retire pulses cross the spine back to the west through a relay register. On a
rewind the port stops issuing. Its issue register is cleared and the issue pointer is set
to E. The port stays stopped until its view of that slice's count differs from the count
in the rewind. It then re-issues from E in order and continues with new requests. Responses
already in flight behind the missed one carry other sequence numbers and are dropped, so
the replayed request E is the next to be delivered. Bypass responses are always delivered
and never cause a rewind.

Miss and fill ports
~~~~~~~~~~~~~~~~~~~

The miss arbiter keeps a registered copy of every slice's ``miss_valid`` and picks one of
them, round robin over the slices. It takes the address and entry number straight from the
picked slice, which holds its miss until ready, and answers the slice with a registered
one-cycle ``miss_ready``. The copy is masked in the cycle of that pulse, because the
handshake has already consumed it.

At most one miss is loaded per cycle into the two miss output registers together. A port
takes a miss only when its output register is free and its order FIFO (16 entries of slice
and entry number) has room, and when both ports are free they take turns. An output
register reloads only after its handshake, so ``missM_ready`` reaches nothing but its own
valid flop. The FIFO records the miss as the output register loads. The memory returns one
fill per accepted miss on the fill port of the same number, in the order of that port's
misses. The two ports are independent of each other.

The head of each order FIFO is itself a register, formed a cycle ahead from both possible
next heads, so ``fillM_ready`` comes from flops through a little logic. The top keeps two
fill credits per slice in flops, shared by both ports. A credit is spent when a fill is
accepted and returned by the slice's ``fill_credit`` pulse when its decoder takes a block
from the fill buffer. ``fillM_ready`` is high when the head of FIFO M is valid and its
slice has a credit, unless the other head names the same slice and has the turn. The turn
flips in every cycle in which both heads name one slice, whether or not a fill is offered,
so that ``fillM_ready`` never depends on either ``fillM_valid``.

An accepted fill is loaded into its port's west fill register, which drives a broadcast bus
to the pair A slices, and a relay register drives a second bus to pair B. Beside them, each
slice has a match flop for each port, set when that port accepts a fill for the slice, and a
relay copy for pair B. A slice's ``fill_valid`` is the OR of its two match flops, and its
match flop for port 1 selects the bus it takes, with the entry number. So ``fill_valid``
leaves a flop through one gate and can be placed at the slice's pins, within the 250 ps that
the slice ports leave the top (Slice ports).

The memory side of these ports is in the texture reset domain. When ``rst_tex_n`` asserts
it drops every outstanding miss and never returns a fill for a miss accepted before that
reset, while the top clears its order FIFOs, miss registers and credits.

Output crossbar
~~~~~~~~~~~~~~~

The four pair A slices and the bypass tokens merge onto four port buses at the spine
response register. Each east port then merges five sources, the pair A bus and the four
pair B slice outputs, as a one-hot AND-OR, into the east merge register. The next stage
checks the order, widens the texels and loads the east texel register. Each port has at most one response on the buses in a cycle, because it issues
at most one request a cycle and the latency is fixed. Each source's data is ANDed with its
own valid and port match. The valid, port and control flops of every response stage are
never gated and clear in every cycle in which nothing arrives. Only data flops are gated.
Without these two rules a stale valid in a gated register would OR into the next response
of the same port. The east texel register loads in every cycle and holds zero when nothing
arrives.

The merge register was added after the first routed top. With the merge, the order check
and the widening in one cycle, a pair B slice's ``rsp_valid`` reached ``txl3_data[35]``
through 17 cells and missed setup by 120 ps at SS (run R08). The stage is added to every
slice alike, so the hit latency went from 7 to 8 cycles.

Counters
~~~~~~~~

The counters are 32 bits on ``clk_tex``, wrap, and are cleared by the texture reset. They
count at the east stage, so replays and dropped responses are not counted twice. The upper
24 bits of each counter use a carry-select increment to fit the cycle.

- ``HIT_COUNT`` counts delivered slice HITs. Bypass responses do not count.
- ``MISS_COUNT`` counts MISS responses that cause a rewind.
- ``CONFLICT_COUNT`` adds, every cycle, the number of ports whose west request register
  holds a request that is not stopped, not bypassed and not granted (another port won the
  slice or the slot was held).

AHB-Lite
~~~~~~~~

The slave runs on ``clk_fab``. Register reads complete without wait states. A
counter read raises a four-phase level request to ``clk_tex`` with a 2-bit select, but
only once the acknowledge of the previous read has fallen. The texture side copies the
counter into a 32-bit hold register and acknowledges, and the fabric side completes the
data phase with the held word, which is stable while request and acknowledge are high. The
texture side acknowledges only a request it has seen low since its own reset ended. A
counter read while the texture domain is in reset, or one waiting when it enters reset,
ends with ERROR and never hangs.

The invalidate command crosses as a four-phase level request and acknowledge. The texture
side turns a new request into a one-cycle pulse, and a spine register delivers it to every
slice at one edge. The acknowledge rises two edges after the pulse leaves, at the edge that
clears the slices' valid bits, so a stage added on the way to the slices must be added to
the acknowledge too. A write of 1 while an invalidate is pending queues exactly one more,
which the slave raises only after the acknowledge of the current one has fallen. Pending is
the request, the synchronized acknowledge or the queued one.

``FORMAT_ENABLE`` lives in the fabric domain. Its three bits cross to ``clk_tex`` through
three separate two-flop synchronizers, so while several bits change the texture side may
see a mix of old and new bits for one cycle. We accept this because the order of an
enable change against requests in flight is free until the write completes. Each load of
the register toggles a probe bit that follows the enables through a synchronizer and comes
back to ``clk_fab`` through one more flop and a second synchronizer. Since the register
cannot change while its write is held, the probe's return proves that every enable bit has
arrived, whichever first stage resolved late. An echo of the enables themselves would not
do, because a value still in flight from a write made during a reset could match.

A write to ``FORMAT_ENABLE`` or ``INVALIDATE`` is held with wait states until its change is
in force (probe returned, or invalidate landed), so that software can rely on the completed
write. While the synchronized texture reset state says the domain is in reset, the write
ends after one wait state, because the reset clears every line and the enables cross long
before ``reqP_ready`` rises. The wait-state bounds are in the interface specification.
The texture side's reset state is
synchronized to ``clk_fab`` for ``STATUS`` and for the ERROR rule above. The register map
is in the interface specification.

The slave's response flops are masked by its synchronized reset, so ``ahb_hreadyout`` and
``ahb_hresp`` are low in every cycle of that reset, and a transfer offered then is held
with wait states.

Pipeline and latency
--------------------

Requests and responses both flow west to east. Columns 0 and 1 (pair A) receive their
requests one edge earlier than columns 2 and 3 (pair B), and their responses take one more
register at the spine, so every slice has the same latency. Edges count from the edge that
loads the west request register.

.. list-table::
   :header-rows: 1

   * - edge
     - pair A (slices 0, 1, 4, 5)
     - pair B (slices 2, 3, 6, 7)
   * - 0
     - west request register (per port)
     - west request register (per port)
   * - 1
     - arbitration register (per slice)
     - arbitration register (per slice)
   * - 2
     - slice input register S0
     - spine request register
   * - 3
     - tag macros S1
     - slice input register S0
   * - 4
     - data macros S2
     - tag macros S1
   * - 5
     - slice output register S3
     - data macros S2
   * - 6
     - spine response register (pair A merge)
     - slice output register S3
   * - 7
     - east merge register
     - east merge register
   * - 8
     - east texel register
     - east texel register

The hit latency is 8 cycles against the bound of 12. Slices are numbered ``column + 4*row``,
slices 0 to 3 in the north row. If timing closure needs another stage, it is added to every
slice alike and the latency stays fixed for all. On a hit stream a replay entry is in use
from its accept at edge 0 until the retire pointer moves at edge 10, and ready sees it free
one edge later. About 10 entries are then in use at one request a cycle, so the 15 that
ready allows sustain that rate, and would still do so at the bound of 12.

The other paths of the top cross it through the registers below.

.. list-table:: Top register stages per path
   :header-rows: 1

   * - path
     - registers, by edge
   * - bypass (edge 0 loads the west request register)
     - token 1, delay 2 to 5, pair A merge bus 6, east merge register 7, east texel register 8
   * - rewind
     - east register 8, relay 9, west port stopped 10
   * - retire
     - east register 8, relay 9, west retire pointer 10, ``reqP_ready`` 11
   * - install event at slice edge i
     - west view i+1, issue register reloaded i+2, arbitration i+3, S0 i+4 (pair A) or i+5
       (pair B)
   * - hold loaded at slice edge t
     - two hold registers (pair A) or one (pair B), then arbitration, S0 slot t+4 left empty
   * - miss loaded into the slice's miss register at edge m
     - registered copy m+1, miss output register and ``miss_ready`` pulse m+2, slice
       handshake m+3
   * - fill accepted at edge F
     - west fill register F+1 (pair A bus), relay F+2 (pair B bus), slice fill buffer F+2
       (pair A) or F+3 (pair B)
   * - ``fill_credit`` loaded at slice edge c
     - return register c+1, credit flops c+2, ``fillM_ready`` from c+2
   * - invalidate request from ``clk_fab``
     - synchronizer (2 edges), pulse register, spine register, sampled by every slice at
       the next edge

A miss of a request that is granted at once reaches ``missM_valid`` at edge 7 (pair A) or
8 (pair B) at the earliest, since the slice loads its miss register at S3.

The paths we expect to bind are listed below. Their figures are estimates, and those with
SRAMs rest on the typical-only views.

- Tag macro output, compare, way select and the row address to twelve data macros (about
  640 ps of 1,000).
- Data macro output through the texel select to S3 (about 510 ps).
- The five-source merge of each port bus over about 270 um into the east merge register
  (about 500 ps).
- The decoder's mode-dependent field extraction across all 128 block bits.

Clocks, resets and scan
-----------------------

``clk_tex`` (1.0 GHz) clocks everything but the AHB slave. ``clk_fab`` (400 MHz) clocks the
slave and is asynchronous to ``clk_tex``. In the shift mode both clocks run at 100 MHz with
``scan_en`` high. Every crossing goes through ``bcd_sync2`` (two flops, no reset) or a
handshake built on it.

Each reset pin may assert at any time and is synchronized by two flip-flops in its own
domain, in assertion as well as release. Every flip-flop has a synchronous reset or none.
The texture reset is then distributed by registers: a trunk register, and branch registers
at one depth for the eight slices (slice port ``rst_tex_n``) and the top logic. A domain
ready flop one stage after the branches keeps every ready and valid output low until the
whole texture domain is out of reset. The top logic enters reset one edge after the slices
and leaves it one edge after domain ready. A slice registers its reset once more inside,
except for the S0 valid flop, which uses the port directly.

.. list-table:: Texture reset by edge (edge 1 is the first to sample the change)
   :header-rows: 1

   * - edge
     - ``rst_tex_n`` falls
     - ``rst_tex_n`` rises
   * - 2
     - synchronizer output low
     - synchronizer output high
   * - 3
     - trunk register
     - trunk register
   * - 4
     - branch registers, slice ``rst_tex_n`` low
     - branch registers, slice ``rst_tex_n`` high
   * - 5
     - slice S0 valid cleared, domain ready low (``fillM_ready`` low), top logic reset
       asserted
     - a slice can take a request at S0, domain ready high
   * - 6
     - slice logic and top logic cleared, ``reqP_ready``, ``txlP_valid`` and
       ``missM_valid`` low
     - top logic leaves reset
   * - 7
     -
     - ``reqP_ready`` can rise

The east stage works normally up to edge 5, so responses to requests accepted before the
reset can still be delivered until then. If ``rst_tex_n`` changes too close to an edge
for the first synchronizer flop, every row moves one edge later. The counter handshake is
reset straight from the synchronizer output, and the fabric side learns one edge later
that the texture domain is down.

The fabric reset reaches the slave through its own synchronizer. ``ahb_hreadyout`` is
sampled low at the third ``clk_fab`` edge after ``rst_fab_n`` falls and first sampled high
at the fourth edge after it rises, one edge later in each case if the first synchronizer
flop misses the change. What each reset alone does at the ports is given in the interface
specification.

Scan flops are swapped in after synthesis and stitched by location, one clock domain a
chain. A slice has eight chains. The top has seven ``clk_tex`` chains and one ``clk_fab``
chain of its own, and the 64 slice chains come to top ports, 72 in all (bit ``8s+c`` is
slice ``s`` chain ``c``, bits 64 to 70 the top's ``clk_tex`` chains, bit 71 its ``clk_fab``
chain).

Clock gating
~~~~~~~~~~~~

Clock gates sit behind the ``bcd_clock_gate`` wrapper (latch and AND), with the test enable
tied to ``scan_en``. We gate the decoder lanes, the data flops of the response stages, the
replay buffer rows, the counter hold register and the AHB sampling registers. Port
registers and the valid and port flops of response stages are never gated.

Wrappers
~~~~~~~~

SRAMs sit behind ``bcd_sram_data`` (one fakeram7_128x64) and ``bcd_sram_tag`` (one
fakeram7_64x28), synchronizers behind ``bcd_sync2`` and clock gates behind
``bcd_clock_gate``. The fakeram views are typical only (clock to output 218 ps, setup and
hold 50 ps), so every figure that rests on them is an estimate. We scale them by the kit's own
spread between corners, read from the clock-to-output tables of ``DFFHQNx1_ASAP7_75t_L`` (49
entries each), since a flop's launch is the closest kit cell to an SRAM's clocked read:

.. list-table::
   :header-rows: 1

   * - ratio
     - lowest
     - median
     - highest
   * - SS against TT
     - 1.38
     - 1.43
     - 1.52
   * - FF against TT
     - 0.70
     - 0.74
     - 0.76

``BUFx4_ASAP7_75t_L`` spreads alike (1.22 to 1.51 at SS, 0.71 to 0.83 at FF). The median
times the 5% OCV gives the SRAM delays a late derate of 1.50 and an early derate of 0.70. The
setup checks take the median alone (1.43), and the hold checks none, which is the safe side at
FF. The SDC cannot tell the corners apart, so both derates apply at every corner: the late one
makes setup at FF and TT pessimistic, the early one hold at SS and TT.

Cell counts
-----------

The counts below are the first synthesis of the whole RTL (run record R01), LVT at SS with
every flop a DFFHQNx1. They include the macros, clock gates and tie cells.

.. list-table::
   :header-rows: 1

   * - level
     - ``LANES``
     - cells
     - flops
     - clock gates
     - area (um2, with macros)
     - plan
   * - slice
     - 4
     - 29,224
     - 4,359
     - 7
     - 8,258
     - 27,000
   * - slice
     - 3
     - 27,452
     - 4,176
     - 8
     - 8,005
     - 27,000
   * - top, its own cells
     - 3
     - 28,074
     - 7,749
     - 69
     - 4,244
     - 17,000

Each lane costs about 1,800 cells, so three lanes come within 452 cells of the plan and
four lie 2,224 above it. This is why ``LANES`` defaults to 3. The cost is a longer fill
(13 cycles a block in the decoder instead of 11), and the hit path does not change.

The top is 65% above its planned 17,000 cells. Most of the difference lies in the four
replay buffers (3,328 flops and their read multiplexers), the pair A merge with its bypass
delay line and the two broadcast buses of the fill router. Placement adds buffers at both
levels, so the placed total is about 8 x 29,800 + 36,100 = 274,500 cells (run records R02
and R03) against the planned 233,000.

Floorplan
---------

Utilization is the cell area of the netlist after scan replacement plus the macro area,
over the core area, as OpenROAD reports it.

RTL freeze
~~~~~~~~~~

The RTL was frozen at commit 112781e, the last change to ``rtl/``. The outlines below follow
from it and are fixed: the slice die is 142.18 x 116.10 um (16,507 um2) and the top die is
638.73 x 328.55 um (209,855 um2). From the freeze on, an RTL change needs a reason from a
report, a review or a failing test, and is recorded in ``runs/``.

Two changes were made after the freeze, both recorded in run R09, and the outlines stand:

- The east merge register (see Output crossbar). Sign-off's setup check on the routed top of
  R08 read ``-0.11975 ns ... g_slice[3].u_slice/rsp_valid to txl3_data[35]_reg/D``. The hit
  latency went from 7 to 8 cycles.
- The protocol, schedule, credit and single-port checks in the slice start only after a reset has
  been seen. Sign-off's gate simulation of the top, whose slices it runs as RTL from a random or
  all-ones start, stopped at 1.0 ns on ``bcd_miss_table.sv:251: Assertion failed`` before the
  reset had reached the slice. The single-port checks moved from the SRAM wrappers, which have
  no reset, to the slice and the tag pipeline. No logic changed.

Two more were made in run R24, and the outlines stand:

- The waiting queue (see Waiting ports). Sign-off's gate simulation of R23's top failed
  ``fills`` with its second random seed: ``port 1 request for address 0x1bb3ea62e accepted at
  cycle 1471 not delivered within 2000 cycles``. A lookup that found slice 5's table full
  allocated nothing, and a port whose lookup came sooner took each entry that freed, so
  port 1 waited 2,226 cycles. The RTL bench failed the same way with seeds 39 and 62. The
  protocol model with two slices then found two ways in which the queue's first version left
  a port stopped for good (a port that joined as the last waiter left got no event, and a
  replay older than the replay mark did not count), both fixed in the RTL that R24 builds.
- The slice's checks start once ``rst_n`` has been low for eight edges in a row. The four
  registers between the reset pin and a slice start at random, so a low value in the first
  cycles could arm the checks ahead of the real reset (the RTL bench with random initial
  values and seed 1 stopped on the miss table's fill check at 2 ns). No logic changed.

Slice outline
~~~~~~~~~~~~~

The requirements fix the slice at 54% utilization at the start of placement, and the
outline at RTL freeze. We size the core from the synthesized netlist after scan replacement,
counting its cells, the taps and the 14 macros, as OpenROAD reports them.

.. list-table::
   :header-rows: 1

   * - item
     - area (um2)
   * - 12 fakeram7_128x64 at 16.72 x 21.6 um
     - 4,333.8
   * - 2 fakeram7_64x28 at 14.63 x 6.0 um
     - 175.6
   * - macros
     - 4,509.4
   * - cells and taps after scan replacement, at three lanes (frozen RTL, measured)
     - 4,110.6
   * - total
     - 8,620
   * - core at 54%, 8,620 / 0.54
     - 15,963

The core is 140.02 x 113.94 um (2,593 sites by 422 rows, 15,954 um2), which starts
placement at 54.0%. A margin of 1.08 um (four rows) on every side makes the die
142.18 x 116.10 um, 16,507 um2. The width is the one the channels were sized for, so the
freeze took the area out of the height of the logic band. Before the freeze the core had
435 rows and started at 52.4%.

The twelve data macros stand in four bank columns of three, 64.8 um tall, in two facing
pairs (MY on the west, R0 on the east). Their pins face one logic channel per pair. The
slice's pin edge is its own south edge, which faces the spine. A logic band runs along it
with the two tag macros beside the input register, and the columns stand along the far
edge.

.. list-table:: Slice core, width across (west to east)
   :header-rows: 1

   * - strip
     - width (um)
   * - bank column (MY), bank 0
     - 16.72
   * - channel 1 (banks 0 and 1)
     - 36.57
   * - bank column (R0), bank 1
     - 16.72
   * - bank column (MY), bank 2
     - 16.72
   * - channel 2 (banks 2 and 3)
     - 36.57
   * - bank column (R0), bank 3
     - 16.72
   * - core width
     - 140.02

The outer columns touch the core's sides and the inner two stand back to back. Up the core
from the pin edge there are the band (52.6 um) and the columns (64.8 um), flush with the
top of the core. The columns' origins sit on the 0.048 um M4 pitch, so the macros' M4 pins
lie on tracks. The tag macros face each other across a 10.8 um compare gap at the middle
of the band, 5.4 um above the pin edge, so the input register sits between the pins and
the tags.

Band and channel budgets
~~~~~~~~~~~~~~~~~~~~~~~~

The band holds the decoder and everything of the slice except the first level of the texel
select, which sits in the channels next to its banks. Each channel selects among the eight
slots of its two banks for each of the four positions, with zero for texels of the other
pair, and sends 192 bits to the band, where the two channels' results are ORed into S3. The
channels also buffer the row address and the 192-bit write data of their six macros.

The channels are kept sparse because about 400 signals run vertically in each (192 select
outputs, 192 write data bits, addresses and enables) beside the macros' pin access. A
partial placement blockage caps each channel at 45% during global placement, and it is
removed before detail placement because the legalizer stalls on partial blockages. The
target check measures the placed density of the band and of each channel and fails above
its budget.

.. list-table:: Placed density at three lanes (run record R02)
   :header-rows: 1

   * - region
     - free area (um2)
     - budget
     - placed density
   * - band, 140.02 x 52.6 less the tag macros
     - 7,190
     - 60%
     - 46.8%
   * - channel 1, 36.57 x 64.8
     - 2,370
     - 45%
     - 20.7%
   * - channel 2, 36.57 x 64.8
     - 2,370
     - 45%
     - 16.4%

The slice has 462 signal pins (204 inputs, 258 outputs), all on the pin edge (M5). At one
pin per two M5 tracks (0.096 um) they take 44 um of the 142.18 um edge. West to east they
are ordered as fills, misses, requests with hold and install count, clock and scan at the
middle, and responses.

Top outline and spine
~~~~~~~~~~~~~~~~~~~~~

The spine runs west to east between the two rows of slices and carries the request
staging, the response buses, the arbiters and the clock trunk. Its height comes from the
wires that cross the pair boundary, the most crowded cut, routed on half of the M4 and M6
tracks. The other half is left for repeaters, the grid, the clock trunk and slice pin
access.

.. list-table:: West-to-east wires at the pair boundary
   :header-rows: 1

   * - group
     - wires
   * - pair A port buses, 4 x 209 (192 texel bits, valid, bypass, sequence 5, hit, format 2,
       slice 3, install count 4)
     - 836
   * - pair B requests from the arbitration registers, 4 x 60
     - 240
   * - fill data to pair B, 2 x 134 (valid, slice 3, entry 2, 128 data)
     - 268
   * - pair B miss handshakes, 4 x 38
     - 152
   * - hold 4, install counts 16, fill credits 4, rewinds 52, retire pulses 4, invalidate 1
     - 81
   * - total
     - 1,577

M4 has a pitch of 0.048 um and M6 of 0.064 um (technology LEF), so together they give
20.83 + 15.63 = 36.46 tracks per um, and half of them 18.23 per um. The floorplan takes a
round 1,500 wires, which need 82.29 um, and rounds up to whole rows, so the spine is
82.35 um (305 rows). The itemized count is 77 wires (5%) above that round figure and takes
52.5% of the M4 and M6 tracks in the spine instead of half. We accept this because the
shortfall comes out of the share kept for repeaters and the grid, and the top's global
route reported no overflow (M4 29%, M6 14%, run record R03).

The slices sit four north and four south of the spine. North slices are placed R0 and south
slices MX, so every slice faces the spine with its pin edge. Between columns there are plain
channels of 10 um (limit 12 um). The west band holds the request ports with their replay
buffers, the arbiters, the miss and fill registers and the order FIFOs near their pins. The
east band holds the merges and the east texel registers. The AHB slave sits at the north
end of the middle channel.

.. list-table:: Top outline
   :header-rows: 1

   * - direction
     - sum
     - um
   * - west to east
     - 20 (west band) + 4 x 142.18 (slices) + 3 x 10 (channels) + 20 (east band)
     - 638.7
   * - south to north
     - 7 + 116.10 (slice) + 82.35 (spine) + 116.10 (slice) + 7
     - 328.6

The die is 638.73 x 328.55 um (209,855 um2), an aspect ratio of 1.94, inside the 1.8 to 2.2
that the target check allows. The north and south bands are 7 um, because at 5 um the north
band held no VDD strap of M6 and the top's M7 could not be joined there.

.. list-table:: Pins by edge
   :header-rows: 1

   * - edge
     - ports
     - pins
   * - west
     - fills at the spine on either side of ``clk_tex`` and ``rst_tex_n``, then misses, then
       requests on the outer stretches
     - 550
   * - east
     - texels, beside the spine
     - 1,028
   * - north
     - AHB-Lite, ``clk_fab``, ``rst_fab_n``, at the middle channel
     - 95
   * - south
     - scan, below their columns
     - 145

The fill ports sit next to the spine because their valid and ready pass through the shared
credit and order logic there without a register (run record R03 missed setup on
``fillM_ready`` with the fill pins at the ends of the west edge). The 1,028 texel pins need
56 um of the east edge at half of the M4 and M6 tracks, so they fit beside the spine and
close to the east texel registers.

Routing layers
~~~~~~~~~~~~~~

Slices may route signals on M1 to M6 and the top on M1 to M7, and M8 and M9 carry only power.
The router starts at M2 because M1 holds the cell pins and rails. A trial with M1 open to global
routing put a gated clock leaf on M1 and M2 with 719 ps of slew, so M1 stays closed to signals.

Power grid and IR drop
~~~~~~~~~~~~~~~~~~~~~~

The requirements allow 2% static drop per rail at SS (0.63 V), which is 12.6 mV. Since the
drops of the two levels add, we give 0.5% (3.15 mV) to the slice and 1.5% (9.45 mV) to the
top. The slice's share is small because its sources are close. The top's M7 straps land on
the slice's M6 straps every 10.8 um, and the slice run takes its sources at those landing
points, so the drop along its own M6 and M5 straps counts in its 0.5%. The top's share
covers the M8 and M9 mesh from the bumps, the M7 straps and the vias down to the slice's M6.

.. list-table:: Power grid as built (width and pitch per rail)
   :header-rows: 1

   * - level
     - layer
     - straps
     - use
   * - slice and top
     - M1, M2
     - 0.018 um rails on the rows
     - standard cells
   * - slice and top
     - M5
     - 0.12 um at 5.4 um
     - cross the macros' M4 supply strips
   * - slice and top
     - M6
     - 0.288 um at 5.4 um
     - the slice's supply pins
   * - top
     - M7
     - 0.544 um at 10.8 um
     - down to the top's M6 and each slice's M6 pins
   * - top
     - M8, M9
     - 1.6 um at 21.6 um
     - mesh over the whole die, M9 the supply pins under the bumps

The M6 to M7 cuts use a 0.078 um pitch and the M8 to M9 cuts 0.114 um, because the default
via arrays break the V6 and V8 spacing rules of the kit's deck. A crossing of two straps of
one rail then has 28 cuts at V6, 147 at V7 and 196 at V8.

We size for the densest area, a slice, with full power.

.. list-table:: Slice power at SS (estimate)
   :header-rows: 1

   * - item
     - mW
   * - 12 fakeram7_128x64 at 3 mW
     - 36.0
   * - 2 fakeram7_64x28 at 1.5 mW
     - 3.0
   * - logic, (17,006 - 4,509) um2 at about 2.2 W/mm2
     - 27.5
   * - slice, over 142.18 x 119.61 um (3.91 W/mm2)
     - 66.5

The current density is 66.5 mW / 0.63 V / 17,006 um2 = 6.21 uA/um2. The whole die draws
about 700 mW (1.11 A), counting the rest of the top at 2.2 W/mm2.

Each rail's bumps sit on a square pitch p, with the other rail's bumps offset by half a
pitch in both directions. We treat the area a bump serves as a disk of the same area,
radius ``R = p / sqrt(pi)``, fed at a landing of radius ``r0``, with uniform load current
density ``j`` and an effective sheet resistance ``Rs`` of the mesh. The drop from the bump
to the edge of the disk is

``dV = (j Rs / 2) (R^2 ln(R / r0) - (R^2 - r0^2) / 2)``.

The kit's extraction rules give M8 and M9 resistances of 8.45 and 8.89 ohm/um at their
0.04 um minimum width, which is 0.338 and 0.356 ohm/sq. A mesh of straps of width ``w`` at
pitch ``s`` per rail has ``Rs = Rsq s / w`` in the strap direction. We take the geometric mean
of the M8 and M9 values as the isotropic ``Rs``, which is 4.68 ohm/sq for the built straps.

.. list-table:: Top mesh drop for r0 = 2.5 um (a 5 um bump landing, estimate)
   :header-rows: 1

   * - bump pitch p per rail
     - M8 and M9 straps w / s per rail
     - Rs (ohm/sq)
     - mesh drop (mV)
   * - 30 um
     - 1.6 / 21.6 um (built)
     - 4.68
     - 5.9
   * - 35 um
     - 1.6 / 21.6 um (built)
     - 4.68
     - 8.9
   * - 40 um
     - 1.6 / 21.6 um (built)
     - 4.68
     - 12.6
   * - 35 um
     - 2.0 / 21.6 um
     - 3.74
     - 7.1
   * - 35 um
     - 1.6 / 10.8 um
     - 2.34
     - 4.5

At p = 35 um, ``R`` is 19.75 um and the bracket is 614 um2, so ``dV = Rs x 6.21e-6 x 307``
= ``Rs x 1.91 mA``. Each bump carries 6.21 uA/um2 x 35^2 um2 = 7.6 mA.

Below the mesh, each M7 strap collects the current of a 10.8 um strip (67 uA per um) and
is fed by M8 straps of its rail 21.6 um apart. The kit's M7 resistance of 12.5 ohm/um at
0.032 um gives 0.74 ohm/um at 0.544 um, so the drop midway between two M8 straps is
67 uA/um x 21.6^2 um2 / 8 x 0.74 ohm/um = 2.9 mV. The vias carry the current of the area
between their crossings. With the kit's single-cut resistances (V6 and V7 8.2 ohm, V8
6.3 ohm) they drop 0.11 mV at V6 (10.8 x 5.4 um2, 0.36 mA), 0.08 mV at V7 (10.8 x 21.6 um2,
1.45 mA) and 0.09 mV at V8 (21.6 x 21.6 um2, 2.90 mA).

.. list-table:: Top drop per rail at SS, full power (estimate)
   :header-rows: 1

   * - part
     - mV
   * - M8 and M9 mesh, bumps at 35 um per rail, straps 1.6 um at 21.6 um per rail
     - 8.9
   * - M7 straps between M8 straps
     - 2.9
   * - V6 to V8
     - 0.3
   * - top total
     - 12.1 (1.92%)
   * - top share
     - 9.45 (1.5%)

The slice's drop is estimated in the same way from the landing points down. The rails are
charged with the slice's average current density, which overstates them, since the macros
draw through their own M4 strips.

.. list-table:: Slice drop per rail at SS, full power (estimate)
   :header-rows: 1

   * - part
     - mV
   * - M6 straps between landings 10.8 um apart (1.32 ohm/um)
     - 0.64
   * - V5, two cuts at each M5 and M6 crossing (5.9 ohm, 0.18 mA)
     - 1.07
   * - M5 straps between M6 straps 5.4 um apart (3.86 ohm/um)
     - 0.47
   * - V2 to V4 at each rail crossing (20.2 ohm, 18 uA)
     - 0.37
   * - M1 and M2 rails between M5 straps
     - 0.34
   * - slice total
     - 2.9 (0.46%)
   * - slice share
     - 3.15 (0.5%)

By this estimate the built slice grid meets its share with little margin, and the built
top grid does not. The top exceeds its 9.45 mV by 2.6 mV, and the two levels together come
to 15.0 mV against the 12.6 mV allowed. Halving the M8 and M9 pitch would close the gap. At
10.8 um per rail with the same 1.6 um straps the mesh drops 4.5 mV, M7 0.7 mV and the vias
0.2 mV, so the top would come to about 5.4 mV.

The estimate put the top at 12.1 mV against its 9.45 mV, so the built top grid differs from
the table above in three ways. The M8 and M9 straps stand at 10.8 um per rail, the top's own M5
at 2.7 um, and the bumps at 32.4 um per rail (three mesh straps, so that every bump lands on a
crossing of an M8 and an M9 strap of its own rail). The M5 change came from the first IR runs,
in which the spine's register clusters drew up to 125 uA through each single-cut stack from the
rails to M5 at 5.4 um. Scratch IR runs of sign-off on the previous placement gave these drops
for the top (one source point per bump, every slice at the estimate of 66.5 mW):

.. list-table:: Top IR drop in scratch runs (VDD, SS)
   :header-rows: 1

   * - grid and sources
     - mV
   * - mesh at 21.6 um, bumps off the straps, slice pins as whole straps
     - 36.3
   * - same, slice pins split at the M7 landings
     - 19.7
   * - bumps on crossings of their own rail
     - 12.1
   * - mesh at 10.8 um, top M5 at 2.7 um (built)
     - 8.8

Two findings remain open. The IR solver feeds a macro's current in at the middle of each of its
pin shapes, so the slice's M6 pins must be written as one shape per landing for the top's figure
to hold; the flow does not split them yet. The slice's own run, fed at the landings, dropped
8.6 mV against its 3.15 mV, at the tag SRAM, whose current enters at the middle of its M4 pins
and passes one M5 to M6 crossing. The flow's figures are in the run records.

Clock distribution
~~~~~~~~~~~~~~~~~~

``clk_tex`` enters on the west edge at the spine. A feeder takes it along the spine to the
middle of the die, where the trunk splits east and west, with a tap at each column that feeds
the clock pins of the two slices there. Split at the middle, the west and east ends of the die
sit at the same depth of trunk, which a trunk run straight from the pin cannot give: its
western taps needed long buffer chains to wait for the eastern ones, and at the fast corner the
chains ran about twice as fast while the trunk's wire did not (R23). The top's spine registers
are balanced to the slices' own insertion delay, which each slice run reports. The port
registers (west request, miss and fill registers and the east texel registers, about 560 um
apart) are never gated and are balanced as one group, since the port skew check holds them
within 50 ps of their mean. ``clk_fab`` enters on the north edge beside the AHB pins and
clocks only the slave.

Boundary budgets
----------------

Top ports
~~~~~~~~~

The requirements give each interface one figure, in one direction.

.. list-table::
   :header-rows: 1

   * - interface
     - requirement
     - reverse direction (our budget)
   * - request
     - input delay 400 ps
     - ``reqP_ready`` output delay 400 ps
   * - fill
     - input delay 550 ps
     - ``fillM_ready`` output delay 550 ps
   * - texel
     - output delay 450 ps
     - none (outputs only)
   * - miss
     - output delay 500 ps
     - ``missM_ready`` input delay 500 ps
   * - AHB-Lite
     - 1.25 ns each way on ``clk_fab``
     - same
   * - resets and scan
     - not given
     - 30% of the clock period (300 ps for ``rst_tex_n``, 750 ps for ``rst_fab_n``, 3 ns in
       the shift mode)

The reverse-direction figures are our own budgets, not requirements. We keep the
interface's figure for them because every ready is registered or nearly so and meets it.

Slice ports
~~~~~~~~~~~

Every path across the slice boundary runs from a register to a register in one cycle. The
requests come from top registers placed next to the slice's pin edge (the arbitration
register for pair A, the spine request register for pair B), the other inputs also leave
top registers, and every slice output leaves a slice register and ends at a top register.
We give each side 250 ps for its register and the route to the pin:

- a DFFHQNx1 at SS needs about 80 ps from clock to output with a few loads,
- a buffered route of 30 to 40 um to the pin costs about 60 ps,
- the rest covers the 5% derate and the skew between the two clock trees.

.. list-table:: Slice port budgets
   :header-rows: 1

   * - ports
     - mode
     - budget
   * - ``rst_tex_n``, ``invalidate``, ``req_*``, ``miss_ready``, ``fill_valid``,
       ``fill_entry``, ``fill_data`` (inputs)
     - func
     - input delay 250 ps
   * - ``rsp_*``, ``hold``, ``miss_valid``, ``miss_entry``, ``miss_addr``, ``fill_credit``,
       ``install_count`` (outputs)
     - func
     - output delay 750 ps
   * - ``scan_*``
     - func and shift
     - 30% of the period (300 ps, 3 ns)
   * - all other ports
     - shift
     - 30% of the 10 ns period

The 750 ps left to the top from a slice output pin hold the five-source merge of a port bus
and its wire to the east merge register (about 500 ps). Inside the slice, an output has
1,000 - 750 - 30 = 220 ps from the clock pin to the output pin, enough for the pin
buffering, and the inputs reach their first register through little logic. Both levels met
setup at placement with these budgets (run records R02 and R03).

Model check
-----------

Two Murphi models check the miss, fill and replay protocol and the slice pipeline that
reads and writes its state, ``model/protocol.m`` and ``model/pipeline.m``.
The protocol model is run in one slice (39.6 million states), in two slices with one entry
and one way each (97.2 million states) and with three ports of one request each against one
entry (8.7 million states). Only the last reaches a port that is served behind the head. The
pipeline model runs the four-port scenario (173 thousand states), a scenario with two entries
and five blocks in which two ports wait (76 thousand states) and one with a single entry in
which three ports wait and one is served behind the head (77 thousand states). None of these
finds an error, and the worst service times are 105, 136 and 201 cycles. Without the served
mark the single-entry scenario takes 238 cycles. A run of two slices with three requests a
port was stopped unfinished after 50 minutes and 277 million states, with no error found up
to then, so the queue rules are shown correct with two slices only at two requests a port.
The checks were seen to fail on fourteen deliberately broken versions of the models.

The models found three faults in the RTL, each of which left a port stopped with no install
event to come, and all three are fixed. First, the count rose on installs alone, so a port
refused by a table of LOCKED entries was never woken (16 steps). Second, a change of head was
an event only when ports still waited after the head left, counted before the edge's new
waiter, so a port refused at the edge at which the last waiter was dropped became the only
head with nothing to wake it (17 steps, two slices). Third, a lookup counted only when it
carried the replay mark, so after a rewind from another slice a port's older request did not
count there, and the port, as the head, could neither allocate nor join again and was dropped
without an event (25 steps, two slices with three requests a port). The RTL now raises the
events and counts the lookups described under Install events and Waiting ports.

The sections below describe the first versions of the models, with one slice. The present
sizes, targets and broken versions are listed with the models (``model/README.rst``).

Protocol model
~~~~~~~~~~~~~~

``model/protocol.m`` models the messages between the west ports, one slice, the miss and
fill ports and the memory side. Each step is one message or one table update, in any
interleaving, so timing enters only where it is modelled on purpose. The sizes are the
smallest at which requests collide:

- 2 request ports with at most 2 unretired requests each, sequence numbers modulo 4
- one slice with 2 ways of one set and 2 miss entries
- 3 request kinds: block A as BC6H, block A as BC7 and block B as BC6H
- 2 miss ports with order FIFOs of 2, a fill buffer of 2 and 2 fill credits
- invalidate and texture reset at any step

It checks that every fill lands in the entry of its own block, that a HIT returns the
requested block and format, that no two valid lines hold one address and format, that
each port delivers in accept order, that no rewind comes while a port is stopped or twice,
and that no port is stopped with no install event still to come.

It leaves out more than one slice, the bypass path, the miss output register with
``missM_ready`` back-pressure, the counters and the time from S1 to the east register. It
also leaves out the cycles between the reset pin and the texture logic's own reset, during
which the slice may still deliver (the reset window of the interface specification), and
it reduces the AHB-Lite invalidate handshake and the fabric reset to one atomic invalidate.

Pipeline model
~~~~~~~~~~~~~~

``model/pipeline.m`` models one slice cycle by cycle, one rule per clock edge. It holds the
arbitration, spine and S0 to S3 registers, the hold path (two registers for pair A, one
for pair B), tags, valid bits and rows of both ways, the LRU bit, four miss entries with
masks and 64-cycle lock timers, the fill buffer and credits, the decoder schedule, and the
install-event count with its copy at the west. The scenario is four ports missing on four
blocks of one set. Port p asks for block p and, after its HIT, for block p+1. Each port
starts in one of the first three cycles, both pairs are run, and a fill returns 1 to 5
cycles after its miss, in any order.

It checks that no macro is read and written at one edge and no request enters a reserved
slot, that every HIT reads four rows of the requested block, that no two valid ways hold
one block, that credits, fill buffer and credit pulse add up to 2, that no lock times out
while a port bit is set, and that every port is served within 200 cycles. The worst
service time found is 105 cycles.

The model's decoder writes its tag 5 edges after the commit and its rows at edges 6 to 9,
the shortest schedule the 6-edge lead allows. The RTL writes them 2 edges later (C+7 and
C+8 to C+11), which the model does not cover. It also leaves out invalidate, texture reset,
fewer than four lanes (the default three included), more than one set, the bypass path and
miss port back-pressure. Its ports hold one request at a time, so stale lookups are left to
the protocol model.

Decisions of the models' writer
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

- The protocol model replaces the count by a flag that any install or release after the
  S1 lookup sets. This is exact only while the count cannot wrap between the S1 sample and
  the port's first comparison, which the bound under Install events ensures.
- Valid, stored format and LOCKED change at one edge, as specified above.
- A fill that arrives at the edge of a commit goes behind the remaining block. The first
  version of the pipeline model lost such a fill, which the duplicate-line check caught.
  The RTL has the same corner.
- An invalidate marks PENDING and FILLED entries, including the one in the decoder, and
  releases every lock. An install at the edge of an invalidate ends with valid 0.
- The fabric side should raise a new invalidate request only while it sees the acknowledge
  low. Otherwise a fabric reset in mid-handshake can merge a new request with the old one,
  which is then lost. The slave does so, since a queued invalidate waits for the
  acknowledge to fall.
- Replacement between unlocked ways is left free in the protocol model and exact in the
  pipeline model.
- In the pipeline model a lock timeout of 13 cycles was enough and 12 was not, against the
  64 specified. With the lock removed entirely the scenario still finished within 250
  cycles, so at the model's latencies it does not show that the lock is needed for
  progress. We keep the lock as derived above.

Counterexample and fix
~~~~~~~~~~~~~~~~~~~~~~

With the count raised by installs alone, the protocol model deadlocks in 16 steps.

1. Port 1 accepts A as BC6H and A as BC7. Port 0 accepts B as BC6H.
2. Port 1's A/BC6H misses and allocates entry 0 (mask port 1). Its miss leaves on miss
   port 1 and a rewind goes to port 1.
3. Port 1's A/BC7, issued before the rewind reached the west, misses and allocates entry 1.
   Its miss leaves on miss port 0, and the east drops the response.
4. Both fills return and install, and both entries become LOCKED with mask port 1.
5. Port 0's B/BC6H misses with no free and no matching entry. Its MISS carries the count
   after both installs, and port 0 stops.
6. No entry is PENDING or FILLED, so no install can follow. Port 1 replays and hits both
   lines, which releases both entries without moving the count. Port 0 waits until another
   request misses in this slice, which may never happen.

The fix is the install-event count described above, in the RTL and in both models. A port
stopped on a full miss table replays when an entry frees, misses again and allocates it.
The bench run ``all_locked`` repeats the case at full size. Port 0 sends one request to a
slice t whose fill the memory holds back for 300 cycles, and then four blocks of a slice s
in two sets, all looked up before port 0 stops. They take all four entries and install
LOCKED with mask port 0, and since port 0 waits on slice t, only the timeout releases them.
Port 1 then sends a fifth block of slice s after the fourth install and within 64 cycles
of the first. Its response must arrive within 150 cycles of its request.

Decisions and readings
----------------------

Some points were open in the architecture and are decided here.

- The slice hash is ``addr[2:0] ^ addr[11:9]`` and the set index ``addr[8:3]``, which
  leaves a 28-bit tag ``{addr[33:9], addr[2:0]}`` that exactly fills the tag macro.
- One block address can be held under two formats as two independent lines, because the
  stored format is part of the hit. Misses merge only on equal address and format.
- An invalidate with misses outstanding marks their entries discard. Their fills install
  with valid 0 and still count as install events, so waiting ports replay and refetch.
- The slice counts install events, installs and lock releases alike, so that a port
  stopped on a full miss table is woken (the counterexample under Model check).
- ``FORMAT_ENABLE`` lives in the fabric domain, so a texture reset alone keeps it and a
  fabric reset alone returns it to 0x7.

In two points we follow the requirements' wording where a broader reading was possible.

- Signal routing may use M1 to M6 in a slice and M1 to M7 at the top, as the requirements
  state. The flow uses M2 and up, which lies within that range.
- The requirements give each port interface one figure in one direction. We apply it as
  the requirement in that direction only, and the reverse-direction budgets in the table
  above are our own.
