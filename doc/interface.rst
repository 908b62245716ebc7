.. ===========================================================================
.. interface.rst : ports, registers and behaviour seen at the pins
.. ===========================================================================

=====================================
GOETHITE-A2A interface specification
=====================================

1. Overview
===========

GOETHITE-A2A takes 172-bit beats from four credit-based ingress lanes,
stores dispatch chunks in per-destination rings, accumulates returned expert
outputs into combine slots, and sends packets on four credit-based egress
lanes. One core clock ``clk`` (640 ps) runs the datapath. The AXI4-Lite
handshake runs on ``axi_clk`` (1280 ps), which is divided from ``clk``
outside the block and has its rising edges on rising edges of ``clk``.
Every figure in this document is in core cycles unless it says otherwise.
A cycle number n names the cycle that follows rising edge n of ``clk``.

2. Ports
========

2.1 Ingress lanes
-----------------

The block has four ingress lanes, n = 0 to 3. The engine is the receiver.
All signals are sampled on the rising edge of ``clk``.

============== ===== ======= ==============================================
Port           Dir   Width   Meaning
============== ===== ======= ==============================================
ig<n>_up       in    1       sender is out of reset and counts credits
ig<n>_valid    in    1       a beat is present this cycle
ig<n>_data     in    128     eight BF16 elements, element k in [16k+15:16k]
ig<n>_tag      in    44      beat tag (section 3)
ig<n>_ready    out   1       receiver is out of reset
ig<n>_credit   out   1       one credit, a pulse of one cycle
============== ===== ======= ==============================================

2.2 Egress lanes
----------------

The block has four egress lanes, n = 0 to 3. The engine is the sender.

============== ===== ======= ==============================================
Port           Dir   Width   Meaning
============== ===== ======= ==============================================
eg<n>_up       out   1       sender is out of reset
eg<n>_valid    out   1       a beat is present this cycle
eg<n>_sop      out   1       first beat of a packet
eg<n>_eop      out   1       last beat of a packet
eg<n>_dest     out   6       destination of the packet
eg<n>_src      out   2       slice that sent the packet
eg<n>_kind     out   1       0 for a dispatch packet, 1 for a result packet
eg<n>_slot     out   10      slot of this beat (result packets), else 0
eg<n>_data     out   128     chunk data, or the eight rounded sums, sum k
                             in [16k+15:16k]
eg<n>_ready    in    1       receiver is out of reset
eg<n>_credit   in    1       one credit, a pulse of one cycle
============== ===== ======= ==============================================

``eg<n>_sop``, ``eg<n>_eop``, ``eg<n>_dest``, ``eg<n>_src``,
``eg<n>_kind``, ``eg<n>_slot`` and ``eg<n>_data`` are meaningful only while
``eg<n>_valid`` is high. ``eg<n>_dest``, ``eg<n>_src`` and ``eg<n>_kind``
are the same on every beat of a packet.

2.3 Pass-through bus
--------------------

The neighbouring port group's bus crosses the block from the west edge to
the east edge.

============== ===== ======= ==============================================
Port           Dir   Width   Meaning
============== ===== ======= ==============================================
pt_in_data     in    512     data from the west neighbour
pt_in_ctrl     in    16      control from the west neighbour
pt_out_data    out   512     ``pt_in_data`` delayed by exactly two cycles
pt_out_ctrl    out   16      ``pt_in_ctrl`` delayed by exactly two cycles
============== ===== ======= ==============================================

The bus is registered twice, its registers have no reset and are never
gated, and neither reset changes what it carries.

2.4 AXI4-Lite
-------------

The register interface is AXI4-Lite with 12-bit addresses and 32-bit data,
on ``axi_clk``. Protection signals are not implemented.

=============== ===== ===== ===========================================
Port            Dir   Width Meaning
=============== ===== ===== ===========================================
s_axi_awaddr    in    12    write address
s_axi_awvalid   in    1     write address valid
s_axi_awready   out   1     write address accepted
s_axi_wdata     in    32    write data
s_axi_wstrb     in    4     write byte strobes
s_axi_wvalid    in    1     write data valid
s_axi_wready    out   1     write data accepted
s_axi_bresp     out   2     write response, OKAY (00) or SLVERR (10)
s_axi_bvalid    out   1     write response valid
s_axi_bready    in    1     write response accepted
s_axi_araddr    in    12    read address
s_axi_arvalid   in    1     read address valid
s_axi_arready   out   1     read address accepted
s_axi_rdata     out   32    read data
s_axi_rresp     out   2     read response, OKAY (00) or SLVERR (10)
s_axi_rvalid    out   1     read data valid
s_axi_rready    in    1     read data accepted
=============== ===== ===== ===========================================

2.5 Clocks, resets and scan
---------------------------

The clock, reset and scan ports are listed below.

============== ===== ===== ==================================================
Port           Dir   Width Meaning
============== ===== ===== ==================================================
clk            in    1     core clock, 640 ps
axi_clk        in    1     AXI clock, 1280 ps, rising edges on ``clk`` edges
rst_n          in    1     core reset, active low
axi_rst_n      in    1     AXI reset, active low
scan_en        in    1     scan shift enable, low in functional mode
scan_in        in    40    scan chain inputs
scan_out       out   40    scan chain outputs
============== ===== ===== ==================================================

Both resets may be asserted and released at any time, on any ``clk`` edge,
independently of each other. A reset must be held low for at least 16 core
cycles, with both clocks running. Chains 0 to 6 hold the spine's ``clk``
registers, chain 7 its ``axi_clk`` registers, and chains 8s to 8s+7 the
registers of slice s. In functional mode ``scan_en`` is low and
``scan_out`` carries no information.

3. Beats and tags
=================

A beat is 128 bits of data and a 44-bit tag. The tag fields are listed
below. The expert field is carried by the switch and ignored here.

======== ======== ============================================================
Bits     Field    Meaning
======== ======== ============================================================
[43:42]  type     00 dispatch, 01 return of generation 0, 11 return of
                  generation 1, 10 dropped at ingress and counted
[41:36]  dest     destination, 0 to 63
[35:26]  expert   ignored
[25:16]  slot     combine slot; [25:24] select the slice that owns it
[15:0]   weight   BF16 gate weight of a return
======== ======== ============================================================

4. Credit protocol
==================

Both lane directions use the same protocol. The sender drives ``up``,
``valid`` and the beat, and the receiver drives ``ready`` and ``credit``.

1. A receiver holds ``ready`` low while its logic is in reset, and high
   otherwise. A sender holds ``up`` low while its logic is in reset.
   ``up`` and ``ready`` may stay low for any number of cycles, one
   included.
2. While ``up`` and ``ready`` are both high, the receiver issues one
   ``credit`` pulse for each free buffer entry that it has not yet credited,
   at most one a cycle, and later one for each entry that it frees.
3. The sender starts from zero credits whenever ``ready`` or its own ``up``
   is low, counts each ``credit`` pulse seen while ``ready`` is high, and
   spends one credit for each beat. A pulse in a cycle in which ``up`` is
   low carries no credit.
4. When ``up`` falls, the receiver forgets every credit that it has issued
   and not seen spent. Beats already in its buffer are kept.
5. When ``ready`` falls, the sender forgets its credits. An egress packet
   that is open at that moment is cut (section 6.4).

The engine's ingress buffer holds 8 beats, so an ingress sender holds at
most 8 credits, also after a low of ``up`` of a single cycle. A beat that arrives on an ingress lane while the engine has
no credit outstanding on that lane is discarded and counted in
``OVERRUN_BEATS``.

After each rise of ``up`` or ``ready``, the first credit pulse on an
ingress lane comes at most 4 cycles after the first cycle in which both are
high. A sender that returns each beat within one cycle of its credit sees
every lane sustain one beat per cycle.

5. Ingress and dispatch
=======================

5.1 Classification
------------------

Each beat accepted on ingress lane n is handled by its type:

* Dispatch (00): appended to the ring of ``dest`` in slice n.
* Return (01 or 11): sent to the slice given by ``slot[9:8]``, which
  accumulates it into slot ``slot[7:0]`` (section 7).
* Dropped (10): discarded and counted in ``DROPPED_BEATS``. Up to four
  beats can be counted in one cycle.

Every stream of dispatch chunks from one ingress lane to one destination
leaves the block in the order in which it came in. Returns from one lane to
one slice reach that slice in the order in which they came in. The order
between lanes is decided by the allocator and is free.

5.2 Rings
---------

Each slice keeps one ring of 16 chunks for each of the 64 destinations.
A dispatch chunk for a full ring waits at the slice's dispatch port. The
chunk and those behind it wait in the slice's 8-entry dispatch queue and
then in the lane's 8-entry buffer, so ingress lane n stops taking dispatch
chunks once that buffer fills, and no chunk is lost. Returns of that lane
pass the waiting chunks while the lane's buffer has room.

5.3 Closing and packets
-----------------------

A chunk counts towards its ring's threshold only once its bank write has
been performed. A ring's written chunks that are not yet closed become
closed when either:

* their number reaches ``THRESHOLD``, or
* the ring's flush timer expires: the oldest of them was written at least
  ``FLUSH_TIMER`` cycles ago. The timer is checked at least once every 64
  cycles, so closing happens between ``FLUSH_TIMER`` and
  max(``FLUSH_TIMER``, 4) + 64 cycles after that write. A ``FLUSH_TIMER``
  of 0 turns the timer off.

When two chunks of one ring are written in the same cycle and the first
brings the unclosed chunks to ``THRESHOLD``, only the first closes with
them. The second starts the next run, and its flush timer starts with its
own write. A ``THRESHOLD`` written below a ring's number of unclosed chunks
closes them all at once. A run that is already older than a newly written
``FLUSH_TIMER`` closes within 68 cycles of the write, or within
``FLUSH_TIMER`` + 68 cycles when its oldest chunk is more than 2^17 cycles
old.

Under full load a ring receives a chunk only every 64 cycles, so a timer
below 64 x ``THRESHOLD`` cycles closes short runs and lowers the egress
rate. The reset value of 1,024 cycles is at least 64 x ``THRESHOLD`` for
every ``THRESHOLD`` up to 16. Four beats a cycle hold for ``THRESHOLD`` up
to 8 (GOETHITE-A2A specification, section 8.1).

A packet is a run of closed chunks of one ring, taken from its head. Its
length is the number of closed chunks, capped at ``THRESHOLD``. The packet
is fixed when it is offered to the egress scheduler; a later change of
``THRESHOLD``, ``FLUSH_TIMER`` or ``DEST_MAP`` applies from the next offer.

5.4 Fixed latency
-----------------

The write and read paths have the same depth for every bank of every slice,
and these figures hold whenever the path is not contended:

=========================================================== ==============
Event                                                       Cycle
=========================================================== ==============
dispatch beat on the ingress pins                           0
bank write performed (write latency)                        7
chunk closed, with ``THRESHOLD`` = 1                        8
egress grant registered at the spine                        11
first beat on the egress pins (read latency 8 after grant)  19
=========================================================== ==============

A run closed by the flush timer takes the same 11 cycles from its close to
its first beat. An egress credit pulse in cycle c allows a grant at edge
c + 2 at the earliest, so a packet that waits only for credits appears on
the egress pins in cycle c + 10. The block meets the specification's bounds
of 7 write cycles and 9 read cycles.

6. Egress
=========

6.1 Destination map
-------------------

``DEST_MAP`` gives the egress lane of each destination. A result packet
goes to the lane of its destination too.

6.2 Scheduling
--------------

Each slice offers packets to each egress lane in order: a closed run of
one of its rings, or runs of the results queued for that lane (section
7.4). A slice offers a run that has reached ``THRESHOLD``, round robin
among such runs and its result runs, and offers a shorter run only when no
ring of that lane holds a full one. A ring's run is offered only when no
other offer to that lane waits for its grant. Result runs can wait four
deep, one behind the other, and a further one is queued only while no ring
has a run for that lane that could be offered, so rings are never held
back by a stream of results. An offer stands until it is granted, even when a
full run for that lane forms after a shorter run was offered, and a lane
grants one slice's offers in the order in which they were made. Each
egress lane carries one packet at a time, reserves credits
for the whole packet at the grant, and never interleaves packets. A slice
sends one packet at a time. A packet is granted only when its lane holds at
least as many credits as the packet has beats, so ``THRESHOLD`` must not
exceed the depth of the smallest egress receiver.

The scheduler grants in frames. A frame lasts the least whole number of
its longest packet that reaches 32 cycles, so packets of one length fill
it. At a frame's start it matches free lanes to slices
that offer them a packet, in a rotating order. Within the frame, a lane and
a slice whose packets have both ended are matched again with an offer that
ends no later than the frame, so every lane's last packet of the frame ends
at the same edge and no lane waits for a pair that ends later. The next
frame's grants are registered as the current frame's last beats leave the
slices, so frames follow each other without a gap. When no packet is in
flight, a grant can be made at any edge. When every slice offers packets of
one length to every lane (a backlog of uniform traffic), every egress lane
carries a beat in every cycle. The order between slices and between rings
is free.

6.3 Packet format
-----------------

A packet is one or more beats with ``valid`` high in consecutive cycles,
``sop`` on the first and ``eop`` on the last. Dispatch packets have
``kind`` 0, ``slot`` 0, ``src`` equal to the slice (and ingress lane) that
received the chunks, and the chunks' data. Result packets have ``kind`` 1
and give each beat's slot as ``{slice, slot index}`` in ``slot``.

6.4 Resets on an egress lane
----------------------------

A packet is cut when ``eg<n>_ready`` is low in any cycle from its grant
to its last beat on the pins. The rest of a cut packet is discarded, the
packet is counted once in ``EGRESS_ABORTS``, and no further beat of it
appears after ``ready`` rises again. A beat can appear in the cycle in
which ``ready`` falls, and a receiver in reset ignores it. ``eg<n>_valid``
is low in the cycle after every cycle in which ``ready`` is low. A
receiver must discard a packet that is open when ``eg<n>_up`` falls, which
happens when the core is reset.

7. Combine
==========

7.1 Slots
---------

Each slice owns 256 slots. A slot holds eight FP32 sums, a 4-bit count and
a generation bit. After a core reset every sum is undefined, every count is
0 and every generation bit is 0, and ``COMBINE_ENABLE`` is 0.

7.2 Accepting a return
----------------------

A return is judged against the ``COMBINE_ENABLE`` and ``EXPECTED_COUNT``
of every register write performed up to the cycle in which the combine unit
of its slice takes it. A return on the ingress pins in cycle c that does
not wait is taken in cycle c + 5. A return is accumulated only when
``COMBINE_ENABLE`` is 1 and its type's
generation (0 for type 01, 1 for type 11) equals the slot's generation
bit. Otherwise it is dropped and counted in ``STALE_RETURNS``. While
``COMBINE_ENABLE`` is 0, every return is dropped and counted; software sets
it once the returns issued before a core reset have drained.

An accepted return adds, for each element k, the exact product of data
element k and the weight to sum k. The first return of a use adds to +0,
whatever the macro held. The count then increases by one. When the count
reaches ``EXPECTED_COUNT`` the slot completes: the sums are rounded to BF16
and queued as a result, the count clears, and the generation bit flips. A
return that arrives after completion with the old generation is therefore
dropped and counted.

Returns to one slot are added in the order in which the slice receives
them. A return to the same slot as the return before it in that slice is
accepted one cycle later than otherwise; every other pattern, including two
slots in alternation, is accepted at one return per cycle for each slice
(with ``COMBINE_LANES`` of 8; at fewer lanes a return takes
8 / ``COMBINE_LANES`` cycles). This holds for any spread of the results
over the egress lanes, as long as no egress lane is asked to carry more
than one beat a cycle and its receiver returns every credit at once.

7.3 Arithmetic
--------------

The arithmetic flushes subnormals and is otherwise IEEE 754 with round to
nearest even:

* A BF16 input whose exponent is 0 is taken as zero of its sign.
* The product of two BF16 values is exact in FP32. A product whose exponent
  is above the FP32 range is an infinity of its sign; one below the normal
  range is zero of its sign.
* A NaN input, infinity times zero, or the sum of opposite infinities gives
  the NaN 0x7FC00000. An infinity plus a finite value is that infinity.
* The FP32 sum is rounded to nearest even. A result below the normal range
  is zero of its sign; an exact cancellation is +0; -0 plus -0 is -0; a
  result above the range is an infinity of its sign.
* At completion each sum is rounded to BF16, to nearest even on its lower
  16 bits. A NaN becomes 0x7FC0. A rounding that overflows gives an
  infinity.

7.4 Results
-----------

A completed slot's result is stored with its slot and the destination of
the return that completed it. Each slice has a result store of 16
entries, shared by the four egress lanes, and a result is queued for the
lane that ``DEST_MAP`` gave its destination when the completing return was
accepted. A lane's oldest queued results, as far as they follow each other with
one destination, are offered to that lane as a packet of at most ``THRESHOLD`` and at most 4
beats, as soon as they are queued, and the lane's next run can be offered
in the following cycle (section 6.2). Results to one lane leave in the
order in which their slots completed, while results to different lanes
(two uses of one slot among them) can leave in either order. The entries
of a granted packet count as free from the second edge after the grant
leaves the spine, and a return taken on them writes its result after the
packet's last beat has been read. A return is accepted only while the
store can take a result for it and for every return in flight, and a return that waits holds back the
returns behind it. Returns of its lane to other slices pass it while the
lane's 8-entry buffer has room.

8. Registers
============

8.1 Map
-------

All registers are 32 bits wide and lie in the core domain, where ``rst_n``
resets them. ``axi_rst_n`` resets only the AXI handshake. The map is listed
below, with byte addresses.

======= =============== ==== ============ =====================================
Address Name            Type Reset        Fields
======= =============== ==== ============ =====================================
0x000   ID              RO   0xA2A00001   block identity
0x004   CONTROL         RW   0x00000000   [0] COMBINE_ENABLE
0x008   THRESHOLD       RW   0x00000008   [4:0] chunks that close a run, 1 to 16
0x00C   FLUSH_TIMER     RW   0x00000400   [15:0] cycles, 0 turns the timer off
0x010   EXPECTED_COUNT  RW   0x00000002   [3:0] returns that complete a slot,
                                          1 to 8
0x014   STATUS          RO   0x00000001   [0] SLOTS_IDLE: no slot is open
                                          and no return is being decided
0x020   DEST_MAP0       RW   0xE4E4E4E4   lanes of destinations 0 to 15
0x024   DEST_MAP1       RW   0xE4E4E4E4   lanes of destinations 16 to 31
0x028   DEST_MAP2       RW   0xE4E4E4E4   lanes of destinations 32 to 47
0x02C   DEST_MAP3       RW   0xE4E4E4E4   lanes of destinations 48 to 63
0x040   DROPPED_BEATS   RC   0x00000000   ingress beats of type 10
0x044   OVERRUN_BEATS   RC   0x00000000   ingress beats without a credit
0x048   STALE_RETURNS   RC   0x00000000   returns dropped by the combine unit
0x04C   RESULTS         RC   0x00000000   slots completed
0x050   EGRESS_ABORTS   RC   0x00000000   egress packets cut by ``ready``
======= =============== ==== ============ =====================================

Destination d has bits [2(d mod 16)+1 : 2(d mod 16)] of ``DEST_MAP`` d/16,
so the reset map sends destination d to lane d mod 4. Unused bits read as
0 and ignore writes.

8.2 Access rules
----------------

* Byte strobes apply to RW registers. A ``THRESHOLD`` field written as 0
  is stored as 1, and one above 16 as 16. An ``EXPECTED_COUNT`` of 0 is
  stored as 1, and one above 8 as 8.
* A register write is performed in the core cycle that begins one ``clk``
  edge after the ``axi_clk`` edge at which its handshake completes.
* ``SLOTS_IDLE`` is 0 while any slot is open, and from the cycle after a
  return reaches the combine unit of its slice until its decision.
  ``EXPECTED_COUNT`` can change only while ``SLOTS_IDLE`` is 1. A write at
  any other time is ignored and answered with SLVERR. For a return on the
  ingress pins in cycle c that does not wait, a write whose handshake
  completes at edge c + 5 or later is refused until that return is
  decided.
* A write of any value to an RC counter clears it. Counters wrap at 2^32.
  Events of the cycle in which the clear is performed are counted after
  the clear.
* Address bits [1:0] are ignored, so every access is to a whole word.
* ID and STATUS ignore writes, with OKAY. An address outside the map
  answers SLVERR, and a read there returns 0.
* A read returns the register's value in the core cycle in which it is
  performed.

8.3 Handshake
-------------

The block accepts a write when ``s_axi_awvalid`` and ``s_axi_wvalid`` are
both high, raising ``s_axi_awready`` and ``s_axi_wready`` together for one
``axi_clk`` cycle. It accepts a read when ``s_axi_arvalid`` is high and no
write is accepted in that cycle, so a write wins when both arrive together.
It has one transaction in flight: it accepts nothing more until the
response has been taken. The response follows within 4 ``axi_clk`` cycles
of acceptance and is held until ``s_axi_bready`` or ``s_axi_rready``.

9. Resets
=========

9.1 Core reset alone
--------------------

From at most 14 cycles after ``rst_n`` falls until up to 16 cycles after it
rises:

* every ``ig<n>_ready`` and ``eg<n>_up`` is low, and ``eg<n>_valid`` is
  low;
* the AXI ready signals are low, and a transaction accepted before the
  core reset took effect completes with OKAY or SLVERR (read data is then
  the register's value or 0; the write's effect is cleared by the reset);
* every ring, the result store, every slot, every counter and every
  register return to their reset values, and beats in the ingress buffers
  are lost.

The pass-through bus and the AXI handshake registers are not affected.

9.2 AXI reset alone
-------------------

From at most 4 ``axi_clk`` cycles after ``axi_rst_n`` falls until up to 8
``axi_clk`` cycles after it rises, the AXI ready and valid outputs are low.
A transaction accepted before that is performed exactly once, and its
response is lost. Nothing else changes: data streams, results, registers
and counters carry on.

9.3 After a reset
-----------------

No port accepts a transfer while the logic behind it is in reset. The
first transfer offered after a reset ends (an AXI access, or beats once
``ready`` and credits allow) completes correctly.
