=======================================
Embayment-SGE implementation plan
=======================================

.. sectnum::

Design
======

Embayment-SGE gathers eight 32-bit elements per cycle for one DSP core of the
imaging-radar processor. An index unit turns index vectors into element
addresses, a distribution bus sends each address to the slice that owns its
bank, and each of the eight slices loads its elements, tracks them in a bucket
table and checks them against the core's stores. The output crossbar brings
each returned word to the reorder buffer of its lane, and the emitter releases
whole vectors in order. The block is built in ASAP7 for ``clk`` at 850 MHz
(1.176 ns) in two hardened levels: eight copies of ``sge_slice`` in a row
along the south edge and ``sge_top``, whose own logic fills a strip along the
north edge. The ports and registers are defined in the interface document.

Units
=====

The units, one module each, are listed below.

=======================  =====  ==================================================================
Unit                     Level  Function
=======================  =====  ==================================================================
``sge_cmd_queue``        top    four descriptors
``sge_index_unit``       top    addresses, vector ids (vids), lane masks, slice credits
``sge_dist_xbar``        top    broadcast of the eight lane addresses to every slice
``sge_store_sort``       top    capture of two stores per cycle, broadcast to every slice
``sge_issue_alloc``      top    one grant per slice per cycle, refetches first
``sge_out_xbar``         top    each slice's return to the slice of its lane, by vid parity
``sge_emit``             top    landed state, in-order release, ``gv`` output, replay
``sge_ring``             top    ring node, registers, handshakes between the clocks
``sge_slice``            slice  partition top
``sge_insert``           slice  arrival queue and insert stage
``sge_lane_fifos``       slice  inserted elements by lane and vid parity
``sge_bucket_table``     slice  tag SRAMs, valid and marked flops, store compare, refetch pick, free
``sge_refetch_queue``    slice  elements waiting for a refetch grant
``sge_bank_port``        slice  bank request, return, discard of marked returns
``sge_lane_rob``         slice  reorder buffer of the slice's own lane
``sge_tag_ram``          both   wrapper of ``fakeregfile_64x64``
``sge_data_ram``         both   wrapper of ``fakeregfile_128x64``
``sge_clock_gate``       both   wrapper of the ICG cell
``sge_sync``             both   two-flop synchronizer
``sge_reset_sync``       both   reset synchronizer with test bypass
=======================  =====  ==================================================================

Element life
============

An element goes through the following steps.

1. The index unit forms the address ``base + (index << scale)`` and the vid of
   its vector. A vid is eight bits, so at most 256 vectors are in flight. A
   vector is admitted when every slice it targets has room in its arrival
   queue (credits, returned as elements leave the queue), fewer than 256
   vids are in flight and fewer than 128 wait for transfer. A vid stays in
   flight until every slice has freed it (step 7), not just until its
   transfer. The 128 rows of the emitter's landed bitmap set the second
   limit, which costs nothing in the throughput model (peak 154 vectors
   waiting with 256 rows, the same throughput with 128).
2. The distribution bus carries the vid, the lane mask and all eight
   addresses to every slice in one cycle. Each slice writes the lanes of its
   own bank into its arrival queue (32 entries), in lane order. Every slice
   also records, for the vid, that it is live and whether its own lane holds
   an element.
3. The insert stage takes one element per cycle in vid order. It finds a free
   way of the element's bucket in the valid flops, writes the tag, vid and
   lane into that way through the write mask, pushes the bucket and way on
   the free-order queue and pushes the element into the lane FIFO of its lane
   and vid parity. It stalls while the bucket has no free way, the free-order
   queue is full or the lane FIFO is full. Every occupant of a full bucket is
   older, so it is freed without help.
4. Each slice reports its inserts (lane and parity) and the lane and parity of
   its refetch-queue head to the allocator every cycle. The allocator keeps a
   count per slice, lane and parity, and grants each slice at most one lane
   and parity per cycle, and each lane and parity at most one slice, so a lane
   receives at most one even-vid and one odd-vid return per cycle. A slice
   with a refetch waiting requests only that. The count, the request and one
   wavefront pass form one cycle; only the grant distribution is pipelined.
5. The granted slice sends the load to its bank. A refused request is
   withdrawn and its element moves to the refetch queue, so a refused request
   never shifts a later return. While that queue holds a refused element,
   and in the two cycles after one is granted again, every head report to
   the allocator is dropped in each cycle in which a free-running LFSR bit
   is set, so a retry comes a random number of cycles after the earliest
   grant. The return is checked against the marked flop
   of its way: a marked return is discarded, since a refetch will follow.
6. The return crosses the output crossbar to the slice of its lane and is
   written into that slice's reorder buffer, even vids in one 128x64 SRAM and
   odd vids in the other. The emitter sets the landed bit of the vid and
   lane. It releases vid h when all eight lanes have landed and no slice
   holds unreported marks. Each slice reads its lane at h, and the top
   presents the 256 bits on ``gv``.
7. When the vector is transferred, the emitter tells every slice. After a fixed
   delay that outlasts any load still in flight, each slice frees that vid's
   tags in order, at most two per cycle, and reports the vid freed.

Each way of a bucket holds the 21-bit tag (address bits [31:11]), the 8-bit
vid and the 3-bit lane in exactly 32 bits, so a refetch is built from the row
register alone. The bucket index is address bits [10:5] XORed with bits
[16:11], so the address is rebuilt from the tag, the bucket and the slice
number.

Hazard loop
===========

Each slice compares one store per cycle. The store pipeline is given in the
following table, with cycle 0 the cycle in which the store is on the link.

=====  ==================================================================================
Cycle  Step
=====  ==================================================================================
0      store port register (north-east corner of the top)
1      broadcast to the slices, slice input register
2      bucket index, tag SRAM read address
3      tag SRAM data, row register
4      compare of eight tags and the last two inserts, marked-flop update, refetch pick,
       report register
5      report crosses to the top, top register
6      emitter acts: release stages, skid buffer and ``gv`` register
=====  ==================================================================================

The compare, bypass, mark update and pick form one single-cycle loop across
the 256-bit row register and the 1,024 valid and marked flops. Back-to-back
stores to one bucket see each other's marks through the flops.

A pick takes one marked way of the bucket in the row register, enqueues its
refetch, clears its marked flop and reports its vid and lane. A store that
hits more ways than the pick takes leaves the rest marked and sets the
bucket's pending bit. When both stores of a cycle go to one slice, the first is
compared and the second marks every valid way of its bucket in the same cycle
and sets the pending bit. Ways whose vector has been transferred are left
out of every compare and mark: the first store looks up each way's vid in
the reorder buffer's live bits, and the second store's bucket, which is not
read, takes them from a transferred flag kept with each free-order entry. A pending bucket is read again in any cycle in which
no store needs the read port, and its marked ways are picked one per cycle.
The refetch queue keeps one entry free for every lane FIFO grant that can
still be refused, so a pick waits, with its way marked and its bucket
pending, when no other entry is free, and ``fifo_stop`` is raised when no
entry can be kept for a new grant.
While any bucket is pending, the slice raises ``hold``, and the emitter drops
every vector that is not yet transferred and releases nothing. No store waits,
so the bound holds for every store, at the cost of a few extra refetches and
pauses of ``gv``.

A report clears the landed bit of its vid and lane. If the vid is in the
release pipeline, skid buffer or ``gv`` register, that vector and the ones
behind it are dropped and release restarts from it. A report for a vid that
is not in flight is ignored. The emitter learns of a transfer one cycle
late, from registered copies of ``gv_valid`` and ``gv_ready``, so a vector
can be taken in the cycle in which it is dropped. Release therefore restarts
from the reported vid or from the oldest vid not transferred, whichever is
later, counting a transfer in the cycle of the drop. A report or ``hold``
in the top's registers also blocks release in the same cycle, and nothing is
released in a cycle that drops, so a release never uses a landed bit that a
report of that cycle clears. Returns and reports of a vid never reach the
emitter after the vid is freed. A return and a report that leave a slice in the
same cycle reach the emitter in the same cycle, and the clear wins. Any return
that passed the discard check before the mark was set therefore lands before
its clear, and a stale word never completes a vector.

A refetch near the head of release is shortened at both ends. The refetch
report reaches the allocator two cycles after the pick leaves the slice on
``mk_*``, so when a slice's refetch report is empty, and the slice reports a
pick with neither a pick in the cycle before nor a refusal, the allocator
takes that pick as the head of the slice's refetch queue. A wrong guess
costs one grant, since the slice checks every refetch grant against its
head. The allocator also tells the emitter which lane and parity received
a refetch grant. A refetch granted in cycle D is in the top's land registers
in cycle D+10, so a head whose only missing lanes have a refetch of its
parity due is released in cycle D+5, and its read stage takes those lanes
from the land registers. A lane still missing there (a grant for another
vid, a refused request or a discarded return) makes the vector incomplete,
and it is dropped and released again once it has landed. A rollback while
such a vector is in the release pipeline stops release for two cycles, so
that an incomplete row is never released twice.

Freeing a way kills any lane FIFO or refetch entry that names it, and a killed
entry uses its grant without a bank request. A slice also drops a refetch or
load whose vid is no longer live. A vid is reused only after every slice has
freed it, and the free waits eight cycles after the transfer, so no load of
the old vector can land in the new one.

Slice interface
===============

The slice is hardened once and placed eight times, so its bank number comes in
on ``slice_id``. Every slice input goes to a register and every output comes
from one. The ports are listed below.

==================  =====  ======  ===========================================================
Port                Dir    Width   Function
==================  =====  ======  ===========================================================
``clk``             in     1       block clock
``rst_n``           in     1       synchronous reset from the top's reset pipeline
``scan_en``         in     1       scan shift enable
``test_mode``       in     1       clock-gate test enable
``scan_in``         in     2       scan chain inputs
``scan_out``        out    2       scan chain outputs
``slice_id``        in     3       bank number
``dist_valid``      in     8       lane holds an element
``dist_vid``        in     8       vid of the vector on the bus
``dist_addr``       in     240     word address (byte bits [31:2]) of lane l in [30l+29:30l]
``st_valid``        in     2       store valid
``st_addr``         in     60      store word address, store i in [30i+29:30i]
``grant_valid``     in     1       grant for this slice
``grant_lane``      in     3       granted lane
``grant_parity``    in     1       granted vid parity
``grant_refetch``   in     1       grant is for the refetch head
``ins_valid``       out    1       one element entered a lane FIFO
``ins_lane``        out    3       its lane
``ins_parity``      out    1       its vid parity
``rf_valid``        out    1       refetch head waiting
``rf_lane``         out    3       its lane
``rf_parity``       out    1       its vid parity
``fifo_stop``       out    1       no lane FIFO grants until it falls
``arr_credit``      out    1       one element left the arrival queue
``ret_valid``       out    1       return passed the discard check
``ret_vid``         out    8       its vid
``ret_lane``        out    3       its lane
``ret_data``        out    32      its word
``mk_valid``        out    1       mark report
``mk_vid``          out    8       vid of the marked element
``mk_lane``         out    3       lane of the marked element
``hold``            out    1       unreported marks remain
``land_valid``      in     2       return for this slice's lane, even [0] and odd [1] vid
``land_row``        in     14      vid bits [7:1] of each
``land_data``       in     64      word of each
``rel_valid``       in     1       read request of the lane at a vid
``rel_vid``         in     8       that vid
``rd_valid``        out    1       read data valid
``rd_used``         out    1       lane holds an element at that vid
``rd_data``         out    32      word read
``xfer_valid``      in     1       the next vid in order was transferred
``freed``           out    1       the next vid in order was freed here
``bank_req_valid``  out    1       bank request
``bank_req_addr``   out    30      its byte address, bits [31:2]
``bank_req_ready``  in     1       bank accepts
``bank_rsp_valid``  in     1       bank return
``bank_rsp_data``   in     32      returned word
``stat_refetch``    out    1       a refetch was accepted by the bank
``stat_hit``        out    1       an element was marked
``stat_refusal``    out    1       a request was refused
==================  =====  ======  ===========================================================

Edges are counted at the slice's ports, at which the top samples outputs and
drives inputs. The timing between them is given below.

==============================================  ==============================================
Event at the slice port                         Consequence
==============================================  ==============================================
store sampled on ``st`` at edge n               ``mk_*`` and ``hold`` sampled by the top at
                                                edge n + 4
grant sampled at edge G                         bank request presented in the cycle ending at
                                                G + 2, return sampled at G + 4, ``ret_*``
                                                sampled by the top at G + 6
refetch grant sampled at edge G                 ``rf_*`` sampled at G + 3 or later shows the
                                                pop; the allocator grants a slice's refetch
                                                at most once in five cycles
``land_*`` sampled at edge L                    reorder buffer written at edge L + 1
``rel_*`` sampled at edge R                     reorder buffer read at edge R + 1, ``rd_*``
                                                sampled by the top at R + 3
``xfer_valid`` sampled at edge X                the vid's tags are freed from edge X + 8 on
==============================================  ==============================================

The allocator never grants one lane and parity to two slices for the same
edge, never grants a lane FIFO to a slice that shows ``fifo_stop``, and
grants a refetch only for the head that ``rf_*`` shows. A slice that gets a
refetch grant whose lane and parity no longer match its head makes no
request. Each slice starts with 32 arrival-queue credits at the index unit.

Sizes
=====

The planned sizes before trial synthesis are about 22,000 cells per slice
and 15,000 in the top's own logic. ``REFETCH_DEPTH`` (planned 16, range 8 to
32) is set after the first synthesis to bring the slice nearest 22,000. The
flops of one slice are estimated below.

==================================================  ======
Slice item                                          Flops
==================================================  ======
Arrival queue, 32 x 38 bits                         1,216
Lane FIFOs, 8 lanes x 2 parities x 4 x 44 bits      2,816
Valid and marked flops                              1,024
Free-order queue, 128 x 17 bits                     2,176
Refetch queue, 16 x 47 bits                          752
Live and used bits, 2 x 256                          512
Row register, bypass, stores, bank port, reports     700
==================================================  ======

This is about 9,200 flops, so the slice may come out above 22,000 cells. If it
does with ``REFETCH_DEPTH`` in range, the planned size is corrected and
nothing is cut or padded.

The first full synthesis at the slow corner (slice flow, commit f05e37b)
gave the figures below. The slice came out at more than twice the estimate,
mostly in the bucket table (the 512 valid and marked ways with their
compare, pick and free) and the lane FIFOs, so ``REFETCH_DEPTH``, which moves
only about 2,500 cells across its range, was set to 8, the end nearest the
estimate, and the planned size is corrected to the measured one.

========================================  ===========  ===========
Item                                      Estimate     Synthesis
========================================  ===========  ===========
Slice cells (SRAMs included)              22,000       51,406
Slice flops                               6,900        9,906
Slice clock gates                         none given   232
Slice cell area, SRAMs included           5,200 um2    8,301 um2
Top's own cells                           15,000       44,995      
========================================  ===========  ===========

The top's figure is its synthesis with the slices as black boxes, and the
landed bitmap of the emitter is most of it. After the emitter and the
allocator were restructured for timing (run r08), the top synthesizes to
44,204 cells, of which 39,319 are logic cells and 7,231 are flops.

The corrected planned sizes are twice the trial synthesis of the frozen RTL
(commit 756fd6a): 111,000 cells for the slice (55,594 synthesized) and
94,000 for the top's own logic (47,183). The outlines were frozen with the
RTL at 110.592 x 185.76 um (20,543 um2) for the slice and 923.616 x
265.14 um (244,887 um2) for the die.

Clocking
========

The block has one functional clock, ``clk`` (1.176 ns), and the ring's
``ring_clk``, which is asynchronous to it. The ``clk`` pin is at the centre
of the north edge. A trunk of SLVT buffers takes it to the eight slice
clock pins, which lie at the centre of each slice's north edge, and to the
register trees of the strip. Each slice builds its own tree from its clock
pin to its flops, its 232 clock gates and its six register files. Both
levels use SLVT clock buffers, and data cells stay LVT and RVT except where
repair swaps them.

The targets are at most 595 ps of insertion delay from the ``clk`` pin to
every flop and register-file clock pin of both levels, and at most 100 ps
of skew over all of them, at every corner, on the routed and extracted
layout. The budget at SS, with the 5% late derate, is given below.

=========================================  ========  =======================================
Stage                                      Budget    Basis
                                           (ps)
=========================================  ========  =======================================
``clk`` pin to each slice clock pin        240       479 um of wire to every slice pin, see
                                                     below
Slice clock pin to its latest sink         280       SLVT ``BUFx12f`` tree, four levels above
                                                     the clock gates and two below
Top registers against the slice flops      0         balanced to the slice flops' mean
Routing and extraction                     75        remainder
Total                                      595
=========================================  ========  =======================================

Every slice pin is 479 um of wire from the ``clk`` pin (a 74 um drop to
the strip's lowest row, then halves of 231.5, 115.8 and 57.9 um). The
flow estimates clock trunks with the M5 figures of the platform (19.3
ohm/um, 0.172 fF/um). ``BUFx12f_ASAP7_75t_SL`` has 2.34 fF of input
capacitance and takes 21.5 ps into 23 fF and 30.5 ps into 46 fF at SS,
which is about 0.39 kohm of output resistance and 17 ps of its own delay.
A stage of L um then takes about 17 + 0.39 (0.172 L + 2.34) + 0.0193 L
(0.086 L + 2.34) ps, about 0.45 to 0.5 ps/um at its best, so the trunk
needs about 220 to 240 ps on M5. Wires on M6 and M7 (11.9 and 12.5 ohm/um)
would bring it near 200 ps.

The skew budget is 100 ps. The slice's own skew is 50 to 61 ps at the
three corners (r21), and the top's registers and the eight slice pins must
land inside the remaining 40 ps at every corner. The trunk scales from SS
to FF like the slice's tree because both are SLVT ``BUFx12f``.

The measured figures are given below (r21, r23). Trunk figures are on
placement parasitics and are not yet routed.

=========================================  ==========  ==========  ==========
Stage at SS (ps)                           Budget      LVT         SLVT
=========================================  ==========  ==========  ==========
``clk`` pin to slice pins, builder's       240         318 to 320  277 to 279
trunk
``clk`` pin to slice pins, designed        240                     234 to 239
trunk and register regions
Slice pin to latest sink, routed           280         331         267
=========================================  ==========  ==========  ==========

The routed trunk of r31 took 418 to 476 ps at SS, against 278 to 280
ps on placement parasitics: each branch point drove both of its branches,
and the port's branch point drove 385 um of routed wire (231.5 um
planned) and 83 fF, 149 ps in one stage. From r32 every trunk buffer
drives one wire: a branch point holds one driver per branch, each stage is
one segment of at most 120 um, and the trunk's nets carry a rule of twice
the width and spacing on M6 and M7, which halves their resistance there
and keeps neighbours off them. At twice the width on M4 and M5 the
detailed router left violations of the kit's rectangle-only rule at the
via landings (r32), so those layers keep their own width. On the same placement the slice pins read 295
to 306 ps at SS on global-route parasitics, against 378 to 431 ps for the
trunk of r31 (r32).

=========================================  ==========  ==========
Slice clock pins, SS (ps)                  r31 trunk   r32 trunk
=========================================  ==========  ==========
Placement parasitics                       278 to 280  280 to 282
Global-route parasitics                    378 to 431  291 to 306
Routed and extracted                       418 to 476  about 405
                                                       to 460
=========================================  ==========  ==========

Routed, the r32 trunk lay on M4 with short pieces of M5 (107 to 116 um
per segment), not on the double-width M6 and M7 that the global-route
estimate assumed, so its delay is set by its layer: the trunk's nets must
be held to M6 and M7 in routing for the budget's 240 ps.

The designed trunk with register regions (r23) did not survive global
routing (r25): the gate trees' roots drove up to 581 um of unbuffered wire
and the register regions crowded the emitter, which left 794 of overflow
after ten rounds, and the latest register came at 763 ps. The flow
therefore builds the base revision with the builder's register tree below
the SLVT slice trunk, as in the second column. A designed structure that
meets the budget needs repeaters on every root net longer than one trunk
stage and gate trees kept off the strip's centre.

Late change
===========

The second revision takes the late change by ECO on the routed base
revision. The store address link moves from the east edge to the stretch
that the base floorplan keeps free at the east end of the north edge (x
897.504 to 923.616 um, 68 lane steps of 0.384 um), next to the store
capture registers (x 902.6 to 921.6 um in the placed top of r19). The
command, index, gathered-vector and store links get 590 ps (50% of the
``clk`` period), the first three in both directions and the store link,
which has inputs only, on its inputs. The slices, the clock tree and the
outline stay as in the base revision, at most 4% of the top's cells may be
added or moved, and insertion delay and skew must stay within 10 ps of the
base at every corner. The store pipeline keeps its seven cycles, so the
change adds no register.

Budgets
-------

A budget is the delay spent outside the block, counted from the mean clock
arrival at the registers (the reference pin that ``at_mean_arrival`` picks).
At the slow corner the period less the budget and the 35 ps setup
uncertainty is left for the path inside. Input paths also lose the clock
derates, because the reference pin enters at its late arrival and the
capturing register at its early one, with no pessimism removed between
them. This is about 10% of the insertion delay, or 60 ps at the 595 ps
limit. On output paths the launching register and the reference pin both
enter late, so only the register's own offset from the mean counts. The 5%
late derate on the path then gives the undereated delay that fits. The core
inputs are ``cmd_valid``, ``cmd_data``, ``idx_valid``, ``idx_data`` and
``gv_ready``, and the core outputs ``cmd_ready``, ``idx_ready``,
``gv_valid``, ``gv_data`` and ``gv_mask``. The figures of the late change
are given below.

===============  ======  ======  ==========  ===========  ==========
Ports            Base    Late    Left at     Less clock   Path delay
                 (ps)    (ps)    the mean    derates      before
                                 (ps)        (ps)         derate (ps)
===============  ======  ======  ==========  ===========  ==========
Core inputs      470     590     551         491          468
Core outputs     470     590     551         551          525
Store inputs     530     590     551         491          468
===============  ======  ======  ==========  ===========  ==========

In the base revision the same columns read 671, 611 and 582 ps for the core
inputs, 671, 671 and 639 ps for the core outputs, and 611, 551 and 525 ps
for the store inputs. The late change therefore takes 120 ps from every
core path and 60 ps from every store path. A register that the tree clocks
early (inputs) or late (outputs) against the mean loses that offset too.

Expected misses
---------------

``make whatif-top`` times a top at the late budgets in the functional mode
at the slow corner. It moves the store pins to the stretch in the east
edge's order and estimates each store port's wire as a star from its new
pin to its loads, leaving the loads where they are. It was run on the
routed top of r16 (RTL before the freeze, extracted wires, built tree) and
on the placed top of the frozen RTL (r19, placement estimates, ideal
clock). The worst setup slack of each group is given below, with the
endpoints that miss at 590 ps.

================  ==========  =========  ============  ==========  =========  ============
Group             r16, base   r16,       r16 misses    r19, base   r19,       r19 misses
                  budget      590 ps     (endpoints)   budget      590 ps     (endpoints)
================  ==========  =========  ============  ==========  =========  ============
``cmd`` in        +334.1      +214.1     0 of 67       +552.6      +432.6     0 of 67
``cmd_ready``     +443.0      +323.0     0 of 1        +481.2      +361.2     0 of 1
``idx`` in        +265.1      +145.1     0 of 257      +407.7      +287.7     0 of 257
``idx_ready``     +455.3      +335.3     0 of 1        +436.0      +316.0     0 of 1
``gv_ready``      -3.2        -123.2     259 of 549    +44.7       -75.3      33 of 549
``gv`` out        -58.6       -178.6     74 of 265     -35.0       -155.0     65 of 265
``st`` in         +227.9      +135.3     0 of 62       +502.1      +402.0     0 of 62
================  ==========  =========  ============  ==========  =========  ============

The store pins' estimated wires add 11.8 to 32.8 ps (r16) and 7.7 to 34.0 ps
(r19) to the store loads, since the port buffers stay beside the east pins
in the estimate. Only the ``gv`` link misses, in both directions.

- ``gv_ready`` is the load enable of the ``gv`` register and its skid
  buffer. In r16 its worst path runs from the port through a hold buffer,
  the input buffer, the enable gate and three buffer levels (the last with
  33 loads) to an AOI21x1 at each D pin (144 ps, driven at 122 ps slew), and the
  capturing register is clocked at 599.2 ps against 689.0 ps at the
  reference pin.
- ``gv_data`` leaves the ``gv`` register at the centre for lane pins up to
  about 420 um away. In r19 the worst path runs from the scan flop's QN
  through two buffers to an INVx1 that drives the long wire (124 ps at
  242 ps slew), and on through three repeaters and the output buffer. In
  r16 the launching register is also clocked 76 ps after the reference
  pin.

Edits
-----

The ECO closes the misses with the edits below. None adds a register, so
the store bound and the scan chains are as in the base, and none touches a
clock net. The 4% limit is about 2,300 cells at the placed top's count of
58,321 (fill, decap and taps aside), and more once the tree and hold
buffers are in.

==============================  ===================================================  ==============
Miss                            Edit                                                 Cells
==============================  ===================================================  ==============
``gv_ready`` fan-out            Rebuild the enable tree from the port buffer as a    about 40
                                balanced tree of at most 16 loads a buffer, clone    added
                                the enable gate for each half of the register, and
                                upsize the worst AOI21 cells at the D pins in
                                place. The hold buffer stays unless hold at FF
                                allows its removal.
``gv_data`` outputs             Upsize the inverter after each QN (INVx1 to INVx4)   3 to 5 per
                                and the first buffer, and replace the chain of       port, under
                                repeaters on each long wire by fewer BUFx12 placed   400
                                along it, with the net rerouted on M6 and M7.
Store pins                      Move the 62 store port buffers next to their new     62 moved,
                                pins and reroute the 62 port nets.                   62 rerouted
``cmd``, ``idx``                None, since both keep 145 ps or more at 590 ps.
==============================  ===================================================  ==============

The base revision leaves two groups of spare cells for these edits, placed
at the tree stage and held untouched by repair: one next to the reserved
stretch (about x 863 um, under the north edge) for the store port buffers,
and one at the strip's centre (about x 454 um) beside the ``gv`` register
and the enable gate. Each group holds 28 cells, given below, with their
inputs tied low by a tie cell of its own and their outputs open. It holds
no flop, because a flop left unclocked would stand off the tree.

==============  ======  ======================================
Cell            Count   Use
==============  ======  ======================================
``BUFx4f``      6       enable tree branches, port buffers
``BUFx12f``     4       long ``gv_data`` and store wires
``INVx4``       4       the inverter after a ``gv`` QN
``NAND2x2``     4       enable gate clones
``NOR2x2``      4       enable gate clones
``AND2x4``      4       enable gate clones
``AO22x2``      2       a load-enable mux at a D pin
==============  ======  ======================================

Each edit is judged by the revision's own sign-off configuration, which
holds the clock tree and the outline to the routed base, and by the
project's checks below.

==========================  ================================================  ==========================
Target                      Check                                             Summary line
==========================  ================================================  ==========================
Cells added or moved        ``make eco-cell-check``, against the base         ``ECO_CELLS``
                            database, at most 4%
Store pins                  ``make eco-pin-check``, all 66 in the stretch on  ``STORE_PINS``
                            M5, no other pin there
Insertion delay and skew    ``make eco-clock-check``, each within 10 ps of    ``ECO_CLOCK``
                            the base at SS, TT and FF
Late budgets                ``make whatif-top`` on any top database           ``WHATIF_LATE_CHANGE``
==========================  ================================================  ==========================

The budgets bound setup alone. The minimum delays stay at 0, so the
moved store nets' hold is judged only by the sign-off run of the revision.
