.. ===========================================================================
.. slice_boundary.rst : ports and timing of the hardened slice
.. ===========================================================================

===============================
GOETHITE-A2A slice boundary
===============================

1. Ports
========

The slice ``a2a_slice`` has every pin on its spine-facing edge. All signals
are synchronous to ``clk``. Every output is driven straight from a register,
and every input is registered in the slice before any logic, except
``rst_n``, ``scan_en`` and the ``cfg_*`` inputs, which are quasi-static.

================== ===== ===== =================================================
Port               Dir   Width Meaning
================== ===== ===== =================================================
clk                in    1     core clock
rst_n              in    1     synchronized core reset, active low
scan_en            in    1     scan shift enable; test enable of clock gates
scan_in            in    8     scan chain inputs
scan_out           out   8     scan chain outputs (tied low before insertion)
wr0_valid          in    1     dispatch beat valid
wr0_data           in    128   dispatch chunk data
wr0_tag            in    44    dispatch tag
wr0_credit         out   1     one dispatch port entry freed
wr1_valid          in    1     return beat valid
wr1_data           in    128   return data
wr1_tag            in    44    return tag
wr1_credit         out   1     one return port entry freed
rd_offer_valid     out   4     a packet is offered to egress lane l (bit l)
rd_offer_tag       out   4     toggles with each new offer for lane l
rd_offer_len       out   16    length minus one of lane l's offer, [4l+3:4l]
rd_grant_valid     in    1     a grant for this slice
rd_grant_lane      in    2     the lane whose offer is granted
rd_valid           out   1     a packet beat
rd_sop             out   1     first beat of the packet
rd_eop             out   1     last beat of the packet
rd_kind            out   1     0 dispatch chunk, 1 result
rd_dest            out   6     destination of the packet
rd_slot            out   8     slot index of a result beat, else 0
rd_data            out   128   beat data
cfg_threshold      in    5     THRESHOLD, 1 to 16
cfg_flush_timer    in    16    FLUSH_TIMER, 0 turns the timer off
cfg_expected       in    4     EXPECTED_COUNT, 1 to 8
cfg_dest_map       in    128   DEST_MAP, lane of destination d at [2d+1:2d]
cfg_combine_enable in    1     CONTROL.COMBINE_ENABLE
sts_idle           out   1     no slot of this slice is open
sts_drop           out   1     pulse: one return dropped
sts_result         out   1     pulse: one slot completed
================== ===== ===== =================================================

2. Write ports
==============

Each write port has an input FIFO of 8 entries in the slice. The spine holds
one credit counter for each port, set to 8 by reset, spends one credit for
each beat it sends, and adds one for each ``wr<p>_credit`` pulse. The slice
pulses ``wr<p>_credit`` once for each entry that it frees, at most once a
cycle. A beat whose ``wr0_valid`` is high in cycle 3 (driven by the spine's
crossbar output register, loaded at edge 3) is registered by the slice at
edge 4 and, without contention, written to its bank at edge 7.

3. Offers and grants
====================

An offer for lane l is a packet that the slice has fixed: the ring (or the
result run), its first entry and its length. The slice registers each new
offer for lane l with ``rd_offer_tag[l]`` toggled, its length on lane l's
field of ``rd_offer_len`` and ``rd_offer_valid[l]`` high. The tag's reset value
is 1, so the first offer after reset has tag 0. ``rd_offer_valid[l]`` stays high, and the tag and
length stay unchanged, until the slice has registered the grants of all of
lane l's offers or makes a new one. The spine takes an offer as new in
every cycle in which ``rd_offer_valid[l]`` is high and the tag differs from
the last tag that it took on that pair (reset value 1). It queues the
offers of each pair and grants them in order.

A slice has at most ``OFFER_DEPTH`` (4) offers for one lane whose grants it
has not yet registered, and the spine's queue for each pair holds 4. An
offer of a ring's run is made only when no other offer for that lane
waits, and result runs queue behind result runs only. A chunk written at
edge w closes at edge w + 1 (at ``THRESHOLD`` 1), and its offer is
registered on the slice's outputs at edge w + 2. After a grant of lane l
that leaves no offer for the lane, a new offer for lane l is registered at
most 2 edges after the slice registered the grant. Result runs for one
lane can be offered at consecutive edges. The spine can grant an offer
registered on the slice's outputs at edge e from edge e + 2, so with four
offers queued a pair can be granted a one-beat packet at every edge.

The spine drives ``rd_grant_valid`` and ``rd_grant_lane`` from its grant
register, loaded at edge G. The slice registers the grant at edge G + 1, and
beat k of the packet is registered on ``rd_*`` at edge G + 5 + k. After a grant of
a packet of L beats at edge G, the spine grants that slice again no earlier
than edge G + L, so that its packets follow each other without a gap and
never overlap. The spine's egress mux register (G + 6),
station (G + 7) and egress output register (G + 8) complete the read
latency of 8 cycles.

4. Status
=========

``sts_drop`` and ``sts_result`` are registered pulses of one cycle, at most
one each a cycle. ``sts_idle`` is a registered level.
