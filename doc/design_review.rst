.. ===========================================================================
.. design_review.rst : review findings, fixes and covering runs
.. ===========================================================================

==========================
GOETHITE-A2A design review
==========================

The architecture plan was reviewed by reviewers who had only the
requirements and the plan, and who worked concrete failing cases through it
step by step. The plan was then fixed, and each case is kept in the table
below, with the DR rows from the first review and the SR rows from a second
review of the fixed plan. The IR rows are faults that integration runs
showed later, each with its changed rule. The LR rows are faults found by
reading the runs of the first full pass against the plan (LR-01 to LR-03),
and by a review of the changed floorplan (the floorplan note, sections 4.3,
6, 7 and 8) by a reviewer who had only the requirements and those sections
(LR-04 to LR-09). IR-5 to IR-9 are faults found on the way to release 1.2,
in the power figures, the top's DRC and the hand-off's constraints. RR-07
to RR-10 are the findings that opened the work toward release 1.3, and
SB-1 to SB-6 come from a review of the changed station boxes (the
floorplan note, section 6, with 25% boxes and half-size launch repeaters)
by a reviewer who had only the requirements and that section. RO-1 to RO-5
come from a review of the shared result store and the queued result offers
(the specification's block and rate tables, the interface specification,
sections 6.1, 6.2, 7.2 and 7.4, and the slice boundary, sections 1 and 3)
by a reviewer who had only the requirements, the original plan and those
sections. The same review listed unclear sentences of those sections,
which were rewritten.

.. list-table::
   :header-rows: 1
   :widths: 7 30 8 30 17 8

   * - ID
     - Failing case
     - Severity
     - Fix, or reason for none
     - Covered by
     - Status
   * - DR-01
     - Each packet had a header row, and a packet closed at every break of a
       slot run. With uniform destinations every chunk was its own run, so a
       slice needed two writes and two reads a cycle, the whole capacity of
       its four single-port banks, and any collision dropped dispatch below
       four beats a cycle. A 16-row ring also held only one packet.
     - high
     - No header rows. Rings hold chunk data only, a closed run of up to 16
       chunks is one packet, and dispatch packets carry only the destination
       and the source slice.
     - test=workload
     - bench run
   * - DR-02
     - The packet length was known only in the SRAM, so the scheduler could
       neither reserve credits for a packet nor grant the next one before
       the current one ended. One-beat packets left at one per six cycles.
     - high
     - Closed counts are kept in flops and offers carry the length. Credits
       are reserved per packet at the grant, and grants are pipelined so that
       packets leave back to back.
     - test=onebeat, test=backpressure
     - bench run
   * - DR-03
     - Writes and reads at fixed cycles met on one bank in one cycle of four
       with uniform destinations, which held a slice to about 0.7 beat a
       cycle.
     - high
     - A short write queue per bank, reads first, and back-pressure through
       the write-port credits. The latency bounds are stated for the
       uncontended case.
     - test=workload, test=bankconflict
     - bench run
   * - DR-04
     - With one FIFO per lane, a return waiting for a busy slice blocked the
       whole lane, and a 4x4 FIFO switch saturates near 655 milli-beats a
       cycle per slice.
     - medium
     - Five virtual output queues per lane in the shared 8-entry buffer, and
       a two-iteration separable allocator.
     - test=combine
     - bench run
   * - DR-05
     - Event counters in the AXI domain missed a one-cycle core event sampled
       on the wrong core edge, and four lanes dropping in one cycle counted
       once.
     - medium
     - Every register and counter lives in the core domain, and only the
       AXI handshake runs on ``axi_clk``. A counter takes up to four events a
       cycle.
     - test=malformed
     - bench run
   * - DR-06
     - During reset every clock-gate enable was 0, so gated pointer registers
       kept stale values through a mid-traffic reset and stayed unknown after
       power-up.
     - high
     - Every functional gate enable includes the synchronized reset, the
       reset pipeline is never gated, and a minimum reset length is stated.
     - test=core_reset, four-state reset simulation of a2a_top
     - bench run, four-state reset check passes
   * - DR-07
     - With the configuration in the AXI domain, an AXI reset alone cleared
       the expected count under open slots and sent every packet to lane 0.
     - high
     - The configuration lives in the core domain and ``axi_rst_n`` resets
       only the AXI handshake. ``EXPECTED_COUNT`` changes only while
       ``SLOTS_IDLE`` is 1.
     - test=axi_reset, test=registers
     - bench run
   * - DR-08
     - A surplus return after a slot completed started a new count, so every
       later result of that slot was one return off. Returns in flight
       across a core reset did the same.
     - high
     - A generation bit per slot, carried in the return type. A return of
       the other generation is dropped and counted.
     - test=combine, test=core_reset
     - bench run
   * - DR-09
     - After a core reset alone, the egress credit counter either stayed at
       zero with no credits coming, or was reloaded while the neighbour still
       returned old credits. A half-sent packet was never ended.
     - high
     - Each lane has the sender's ``up`` and the receiver's ``ready``. The
       receiver reissues its credits when ``up`` rises, the sender counts
       from zero, and no packet stays open across a reset.
     - test=lane_resets, test=core_reset
     - bench run
   * - DR-10
     - With a three-cycle dependent add, two slots in alternation reached
       only 667 milli-beats a cycle. A completed slot's sum was also
       forwarded into its next use.
     - high
     - A two-cycle dependent-add loop, closed at the slow corner in trial
       synthesis before the rest of the slice. A completing update forwards
       zero.
     - test=combine, trial synthesis of the combine loop at the slow corner
     - bench run, trial synthesis met (run 01)
   * - DR-11
     - With the stations and repeaters in cell rows in the channel, M2 went to
       pin access, and the 528 bits then needed 129% of the channel's M4 and
       M6 tracks.
     - high
     - Both stations sit in the spine and the channel has no cells. About
       400 bits run in the channel and the rest in the north and south
       margins, which are sized for them.
     - global route of a2a_top, sign-off timing of a2a_top
     - global route: no overflow in the channel or margins (run 04); one pass-through input hop misses by 32.6 ps (run 09), open
   * - DR-12
     - With the macros abutted, ten of twelve pin edges faced the back of
       another macro. About 424 nets had to cross one slot macro on M6, which
       has about 394 usable tracks there, and no room was left for the
       registers and hold buffers at the pins.
     - high
     - Each pin edge faces a channel of at least 8 um, macros in a column
       stand at least 10 um apart, and the slice outline counts the
       channels.
     - global route of a2a_slice, sign-off timing of a2a_slice (hold at FF at
       every macro input)
     - global route: no overflow at the macro exits (run 03); hold met at every macro input (run 09)
   * - DR-13
     - With one source point per bump on the thin M9, the top's static drop
       read 2.7% at about 1.5 to 2 W/mm², above the top's 1.5% share.
     - medium
     - The split is 0.3% in the slice and 1.7% at the top. Bumps of each
       rail stand at most 50 um apart and are modelled over their pad
       footprint.
     - sign-off power and ir of each level
     - slice 0.36% and 0.34% against 0.3% (run 13), open; top: see run 13
   * - SR-1
     - With ``THRESHOLD`` 1 and one lane sending to destinations 0, 1, 2 in
       turn right after reset, a chunk could count as closed and be read from
       its bank while its write still waited in the bank's write queue, and
       old data left the block.
     - high
     - A chunk counts toward closing only after its bank write is performed.
     - test=inorder (destinations 0, 1, 2 and onward at ``THRESHOLD`` 1 right
       after reset, data checked)
     - bench run
   * - SR-2
     - A return issued before a core reset could carry the generation that
       its slot restarts with after the reset, and was then added into the
       slot's next use.
     - high
     - ``CONTROL.COMBINE_ENABLE`` is cleared by the core reset, and while it
       is 0 every return is dropped and counted. Software sets it once the
       old returns have drained.
     - test=core_reset
     - bench run
   * - SR-3
     - An egress receiver with fewer entries than a packet has beats never
       issues the credits that whole-packet reservation waits for, and the
       lane hangs.
     - high
     - Packets are capped at ``THRESHOLD``, and ``THRESHOLD`` must not exceed
       the depth of the smallest egress receiver (GOETHITE-A2A interface
       specification, section 6.2).
     - test=backpressure (an 8-entry receiver at ``THRESHOLD`` 8)
     - bench run
   * - SR-4
     - Matching whole packets one at a time left a lane idle whenever its
       packet ended before the others, so egress lost cycles and dispatch fell
       short of four beats a cycle.
     - high
     - Grants come in frames. All matches of a frame start together, frames
       follow back to back, and packets are capped at ``THRESHOLD``, so that
       under a backlog every lane carries a beat in every cycle.
     - test=workload, test=onebeat
     - bench run
   * - SR-5
     - With bank e mod 4, a lane that visits destinations in order wrote
       entry 0 of every ring, 64 writes in a row, into one bank.
     - medium
     - Entry e of the ring of destination d goes to bank (e + d) mod 4 at
       address 4d + e/4.
     - test=inorder (throughput)
     - bench run
   * - SR-6
     - The clock tree's insertion delay was taken to add to the output paths
       and to use up the egress and pass-through output budgets.
     - none
     - Not a fault of this block. Port budgets count from the mean clock
       arrival at the block's registers, so the insertion delay cancels. What
       remains is the skew of the port registers against that mean, held
       within 30 ps by the sign-off clocks check. The pass-through hops and
       the egress output paths are timed at sign-off with the tree built.
     - sign-off timing and clocks of a2a_top
     - run 13: the slices' registers are clocked at the top's mean, port registers within 13.8 ps of the top's mean and 15.3 ps of the mean over both levels, flat setup +0.5 ps at SS (run 11 had missed 77.7 ps)
   * - IR-1
     - At ``EXPECTED_COUNT`` 1 every return is a result. A completing return
       held a result credit from its acceptance until its packet was read,
       a loop of about 11 cycles against 8 queue entries, so a slice took
       only 734 milli-returns per cycle.
     - high
     - The result queue has 16 entries and frees an entry as soon as the
       slice registers its grant.
     - test=combine, test=onebeat
     - bench run
   * - IR-2
     - Frames lasted as long as their longest packet. With packets of
       unequal length (runs closed by the flush timer, which at 256 cycles
       closed runs of about four chunks under full load), lanes idled at the
       end of each frame and dispatch fell to 3,097 milli-beats per cycle.
     - high
     - Within a frame, a free lane and slice take another offer that ends by
       the frame's end; frames last at least 32 cycles; slices offer runs
       that reached ``THRESHOLD`` first; the flush timer resets to 1,024.
     - test=workload
     - bench run
   * - IR-3
     - With independent random destinations at full load, finite rings fill
       before a deep backlog forms, and the dispatch port waits for a full
       ring. The rate stays below 4,000. At ``THRESHOLD`` 8 and
       ``FLUSH_TIMER`` 1,024 it is at least 3,750 milli-beats per cycle over
       48,000 cycles after 3,000 of warm-up on every seed.
     - medium
     - None in this design. It is a critically loaded queue with finite
       rings. The specified figure is measured with the uniform all-to-all
       pattern, and the random rate is recorded as information.
     - test=workload prints the rate over one 3,000-cycle window; the
       48,000-cycle bound is not run by the testbench, whose runs must
       stay under 40 seconds together
     - open, listed
   * - IR-4
     - A slice offers one ring packet per lane at a time, and a new offer
       takes a few cycles after a grant, so one-beat dispatch packets from
       one slice to one lane leave at about one in four cycles. Result runs
       queue four deep and are not limited (RO-3).
     - low
     - None. With traffic spread over the lanes, the scheduler's rotation
       hides the refresh, and every lane is busy every cycle.
     - test=onebeat (information line)
     - open for ring packets, listed
   * - LR-01
     - With both stations at the spine's edges and no cell in the channel or
       margins, each port hop was about 145 um of wire inside 333 ps. The
       input hop from ``pt_in_data[320]`` read -15.0 ps at sign-off with a
       0.324 ns slew at its first cell, and the output hop to
       ``pt_out_data[341]`` missed flat setup by 15.4 ps behind a taper of
       six buffers.
     - high
     - Each station stands by its own pins in the west and east margins, so
       the long run lies in the middle hop, which has the whole cycle. The
       middle hop has a launch repeater beside station 1's register and a
       repeater at each spine edge, so no register drives a crossing.
     - run 15, top sign-off slack and electrical, flat timing
     - see the README
   * - LR-02
     - The same input hop read +4.3 ps in the flow's final report and
       -15.0 ps at sign-off, because the router's extraction splits a long
       run into short resistors, where sign-off's keeps it as one.
     - medium
     - The ECO and final stages extract with sign-off's extractor. Output
       ports still read worse in the flow than at sign-off, because the
       flow picks its mean-arrival reference with three corners loaded.
     - run 17
     - closed for wires
   * - LR-03
     - The bump lattice's outermost rows lay 12 um and 30 um inside the
       south and north edges, and the top's drop was 1.90% and 2.01%, worst
       at the spine's ends beyond those rows.
     - medium
     - The lattice covers the whole die with as many rows and columns as fit
       the pads, centred (floorplan note, section 8).
     - run 16, top sign-off power and IR
     - see the README
   * - LR-04
     - The core's M7 straps stop short of the margins, so the station rows
       were fed through one 0.12 um M5 strap a net, about 5.5 ohm/um, from
       the corridors' M6 straps alone. Up to 29 um of M5 under 115 bits gave
       an estimated 47 to 73 mV.
     - high
     - Each margin gets an M7 pair over its M5 pair, which meets the
       margin's M6 straps every 5.4 um and the M8 mesh above.
     - run 16, top sign-off power and IR
     - closed in the flow's grid
   * - LR-05
     - The stations' clock reaches the margins only across a slice, so with
       a minimum input delay of 0 ps the input hop's hold needs the station
       leaves on the mean arrival, or delay cells in every bit.
     - high
     - The tree's port-leaf balance puts the station leaves within the
       tolerance of the mean, hold repair takes the rest, and the boxes are
       sized for it. The hold buffers that remain are counted in run 18.
     - run 15, flow hold and sign-off hold
     - see the README
   * - LR-06
     - The boxes were sized for the register and its port buffer alone. With
       ``SDFHx4``, the inverter and taps, a box stood at 54.5% against the
       placer's target of 55%.
     - medium
     - Each bit is sized as ``SDFHx4``, ``BUFx2`` and ``INVx1`` at 40%.
     - run 15, floorplan report
     - closed
   * - LR-07
     - The note read as if an inverter after station 1's register drove the
       west crossing.
     - medium
     - The inverter that restores the polarity stands between the two spine
       repeaters, and a ``BUFx12f`` launch repeater beside station 1's
       register drives the west crossing, after the routed register missed
       the slew limit there (run 16). Station 2's inverter stands in its
       box before the port buffer. The note now says so.
     - run 15, worst middle-hop path
     - closed
   * - LR-08
     - With the repeater strips only as tall as the channel, 162 of the 272
       channel repeaters would stand up to 27 um off the channel, and the
       middle hop would be up to 453 um, not 350 to 395 um.
     - low
     - The repeater strips are as tall as their station boxes, and the note
       gives the hop's length from the routed layout.
     - run 15, routed figures
     - closed
   * - LR-09
     - Per rail, the outermost bump of a row stands 38.4 um from an edge,
       beyond half the rail pitch, and two corners have no VDD bump within
       21.6 um.
     - low
     - A chessboard cannot put both rails within half a rail pitch of every
       edge. The rule applies to the lattice sites, and the drop at the
       corner boxes is read from the sign-off map.
     - run 16, top sign-off IR
     - see the README
   * - IR-5
     - The slice's sign-off limits added 4 mW to each bank and 2.5 mW to
       each slot macro on top of the power that their Liberty views already
       give at the workload (4.43 mW and 8.54 mW), so every SRAM was counted
       twice: 122.0 mW of macro power a slice against the specification's
       36 mW, 149.1 mW a slice and 652.5 mW at the top in release 1.1.
     - high
     - The limits add nothing now; each SRAM is taken once, at its Liberty
       power (86.0 mW a slice, at or above the plan for each macro). The
       specification (section 13) and the integration notes (section 6) say
       which power the drop rests on, and that it is an estimate.
     - run 27, slice and top power and ir checks
     - closed
   * - IR-6
     - The top's DRC drew the slice's V4 arrays without the SRAMs' pin
       shapes (the kit's memories have no layout), so each 0.216 x 0.096 um
       M4 enclosure stood alone and broke M4.W.3 (an M4 shape under
       0.481 um long may not be an even multiple of 24 nm tall): 10,796
       markers in release 1.1. Any DRC of the hand-off GDS, the chip
       team's included, would see the same.
     - medium
     - The final stage redraws each array on the routed database with an
       M4 enclosure 0.504 um long and 0.096 um tall, inside the bar, with
       the same two cuts. A 0.120 um tall enclosure was tried on a test layout first and
       bent the merged M4 at the bar's edges (M4.AUX.3), so it was not
       taken. ``make macro-vias-check`` still finds every enclosure inside
       its bar.
     - run 26 (slice DRC), run 27 (slice and top DRC)
     - closed
   * - IR-7
     - The hand-off's SDC were the project's constraint files, which source
       a helper of the sign-off installation to find each budget's
       reference register; a chip team without that installation could not
       read them.
     - medium
     - ``make handoff`` writes stand-alone SDC for each level and mode from
       the final database, with every reference register named, and loads
       every hand-off view once in a plain OpenSTA session for each level,
       mode and corner (``checks/sta.rpt``).
     - run 27, make handoff
     - closed
   * - IR-8
     - The flow's own drop analysis took an activity of 0.2 and the
       specification's SRAM powers, so it read 0.56% at the slice where
       sign-off read 0.22%, and the top had none: a grid change could not
       be judged before sign-off.
     - medium
     - The ir step simulates the workload on the routed netlist, gives each
       pin its net's activity, and takes each SRAM at its Liberty power, as
       sign-off does (113.0 mW at the slice against sign-off's 113.1 mW);
       the top is fed at its bumps with each slice at its own figure.
     - run 26, make <level>.ir-check
     - see the README
   * - IR-9
     - The specification planned 58,000 cells a slice, 38,000 at the top
       and about 270,000 as placed, while the layouts hold about 79,000 a
       slice and 49,000 at the top, 366,000 over the design.
     - low
     - The specification (section 2) gives the measured counts at
       ``COMBINE_LANES`` 8 beside the estimate, synthesized and placed by
       class, with the cause of the growth.
     - run 18, run 27
     - closed
   * - RR-07
     - Release 1.2 placed 367,218 cells from about 299,000 synthesized
       against about 270,000 planned; 31,923 were hold buffers (6,267 a
       slice, 6,855 at the top) and 30,628 repair buffers. Only the chain
       order by leaf had been applied of run 18's causes.
     - medium
     - Each group at its cause (run 28): hold repair may take the kit's
       delay cells, port leaves are held to their targets at FF as at SS,
       chains walk their leaves by branch of the tree, and the slice's hold
       margin is 10 ps on a table of the flow's hold slack against
       sign-off's. SRAMs clocked 30 ps ahead of the mean needed a fifth of
       the hold buffers on their inputs, but broke the slice's drop (run
       30) and were taken back. ``make <level>.hold-check`` holds each
       level to half of release 1.2's count in CI and ``make signoff``.
     - runs 28 to 31; make <level>.hold-check
     - see the README
   * - RR-08
     - The top's VSS drop passed its 1.7% share by 0.09%, at a clock
       buffer of the channel's station 1 box, whose cells drew
       3.0 uW/um2 against 0.3 uW/um2 over the rest of the top.
     - medium
     - Half of that box's drop lay in the rails between the far cells and
       the one VSS strap (run 29). Each margin now has two M5 pairs, which
       bring every cell within 1.62 um of each net's strap (floorplan note,
       section 7.1), and the box's hold buffers fell from 2,059 to about
       1,000. Taller boxes were tried and dropped (SB-2).
     - runs 29, 31
     - see the README
   * - RR-09
     - The power grid stage drew 0.096 um M4 enclosures and the final stage
       rewrote all 14,736 of them, so every stage's database carried a grid
       that was not the one signed off.
     - low
     - The power grid stage draws the 0.504 um enclosures right after the
       grid, and the final stage's redraw is gone.
     - run 31: make macro-vias-check, the slice's drc, lvs and grid
     - closed
   * - RR-10
     - The plain timing sessions on the hand-off views read the top's hold
       at FF as 9.9 ps where sign-off read 8.7 ps, and the slice's setup at
       SS as 3.1 ps where sign-off read 5.0 ps.
     - low
     - The integration notes (section 9) say which figures a chip team
       should expect from the hand-off views and why each differs.
     - run 31, make handoff
     - closed
   * - SB-1
     - The note listed a 40% channel box 89.64 um tall and a 25% box
       187.38 um tall, 2.09 times as tall where the same cells at 25% need
       1.6 times; the heights did not follow from the stated density.
     - medium
     - The note derives each box from its bit's four cells (0.744 um2) and
       the density, rounded to whole rows, and lists the boxes as built
       (55.08 um and 117.18 um at 40%); the 89.64 um figure was stale.
     - floorplan_outline.rpt of every build, run 29
     - closed
   * - SB-2
     - In a 187.38 um channel box the end bits sit at least 86 um from the
       corridor, so their middle hop reaches about 518 um against the
       440 um of the hop table, some 54 ps more at SS.
     - high
     - The boxes stay at 40%. The 25% boxes were also seen to clock the
       ingress registers up to 50 ps after the mean (run 29, builds x7
       and x10), where 30 ps is allowed.
     - run 29
     - closed
   * - SB-3
     - The half-size launch repeater rested on the slack measured behind a
       BUFx12f, and the note's 200 ps to spare on the middle hop did not
       match the 96 ps measured; the drop gain is small, since the hop's
       wire sets most of the repeater's current.
     - medium
     - Measured in run 29: the middle hop's worst setup slack was 60 to
       80 ps behind a BUFx6f and 100 to 120 ps behind a BUFx12f. The
       launch repeaters stay BUFx12f, and section 6.1 gives the measured
       slack.
     - run 29 (builds x11 and x12)
     - closed
   * - SB-4
     - The fence takes each register and the cells between it and its pin,
       so at station 1 the inverter and the launch repeater between the
       register and the middle hop stay outside it.
     - medium
     - None needed: each station 1 register's QN drives its launch
       repeater and its scan tap directly (1,055 buffers, all inside the
       box in build x11), and the launch repeaters are placed FIRM in the
       box rows.
     - run 29
     - closed
   * - SB-5
     - The note gave 54 um between the boxes where the north gap of the
       25% boxes was 53.73 um.
     - low
     - The 25% boxes were dropped; the note lists the 40% boxes, whose
       gaps are 122.3 um and 122.0 um.
     - floorplan note, section 6.2
     - closed
   * - SB-6
     - Each bit carries an inverter although the register's inverted
       output and the inverter cancel from pin to pin.
     - low
     - None: the polarity is synthesis's mapping of the frozen RTL onto
       the kit's scan flops, which have QN only; the inverter costs
       0.044 um2 and one cell delay on hops with 100 ps of slack or more.
     - none
     - closed
   * - RO-1
     - The store's entries read as free one cycle after the slice
       registers a grant, while the packet's beats are read up to six
       edges later, so a result completing meanwhile could take an entry
       that is still to be read.
     - high
     - None needed in the design: an entry returns to the free list only
       when its beat is read. What returns early is the combine unit's
       credit, and a return taken with it writes its result seven edges
       later, after the run's last beat. The store asserts that every
       push finds a free entry. Interface specification, section 7.4, now
       says this.
     - result_lanes run and every bench run (store assertion)
     - closed
   * - RO-2
     - With ``THRESHOLD`` 4 and a 4-entry receiver, a ring that closes a
       second run while the lane's offers wait would be offered as 8 beats
       and never granted, which stalls the lane's offers for good.
     - high
     - None needed: a ring's packet is capped at ``THRESHOLD`` (interface
       specification, section 5.3), so the offer is never longer than the
       smallest receiver allows.
     - inorder and onebeat runs
     - closed
   * - RO-3
     - The loop from an offer to its grant and back had no stated edges.
       At five cycles, four queued offers give 800 one-beat packets a
       thousand cycles, and dispatch at ``THRESHOLD`` 1 would give 3,200
       milli-beats per cycle.
     - medium
     - The slice boundary, section 3, now gives the edges: an offer
       registered at edge e can be granted from edge e + 2, and a result
       run can follow at the next edge. The loop is four cycles, as
       before the change.
     - onebeat run (every lane full at ``THRESHOLD`` 1, and 300 results in
       300 cycles from one slice on one lane)
     - closed
   * - RO-4
     - The combine rate was claimed for any result traffic, while four
       slices whose results all go to one lane can only share that lane's
       one beat a cycle.
     - medium
     - Interface specification, section 7.2, now limits the rate to
       traffic that asks no lane for more than one beat a cycle, with
       receivers that return credits at once.
     - result_lanes run (one, two and four lanes)
     - closed
   * - RO-5
     - A ``DEST_MAP`` write while a ring's run is offered on one lane would
       let the ring's next run leave first on another lane.
     - medium
     - None needed: a ring holds one offer at a time over all lanes, as
       before the change, so its next run is offered only after the grant.
       Results of one slot on two lanes may leave in either order, as
       section 7.4 allows.
     - none: no run writes ``DEST_MAP`` while a run is offered
     - closed
