=================================
Embayment-SGE interface
=================================

.. sectnum::

Embayment-SGE is the scatter-gather engine of one DSP core. It takes gather
descriptors and index vectors from the core, loads one 32-bit word per index
from the eight vector-memory banks, and returns the words in index order as
256-bit gathered vectors. Every element still in flight is checked against the
core's store addresses, and an element that a store has overwritten is loaded
again before its vector leaves. This document defines what is seen at the
ports and in the registers. It is the reference for the testbench and the
reference model.

Conventions
===========

All ports of the ``clk`` domain are sampled on the rising edge of ``clk``. A
signal "in cycle n" is the value sampled at rising edge n. A transfer on a
valid/ready link happens in a cycle in which both valid and ready are high.
Addresses are byte addresses. Elements are 32-bit words, so bits [1:0] are
ignored in element, store and bank addresses, and the bank of an address is
bits [4:2].
Bank-indexed and lane-indexed buses are packed with the index outermost: bank
or lane k owns bit ``[k]`` or bits ``[32k+31:32k]``.

Ports
=====

The ports are listed below by interface.

============================  =====  ======  =============================================
Port                          Dir    Width   Function
============================  =====  ======  =============================================
``clk``                       in     1       block clock, 850 MHz
``rst_n``                     in     1       reset of the ``clk`` domain, active low
``cmd_valid``                 in     1       descriptor valid
``cmd_ready``                 out    1       descriptor accepted when high with valid
``cmd_data``                  in     96      descriptor, see `Descriptors`_
``idx_valid``                 in     1       index vector valid
``idx_ready``                 out    1       index vector accepted when high with valid
``idx_data``                  in     256     eight 32-bit unsigned indices, lane l in [32l+31:32l]
``gv_valid``                  out    1       gathered vector valid
``gv_ready``                  in     1       core takes the vector
``gv_data``                   out    256     eight words, lane l in [32l+31:32l]
``gv_mask``                   out    8       lanes that hold an element
``st_valid``                  in     2       store address valid, one bit per store
``st_addr``                   in     64      store byte addresses, store i in [32i+31:32i]
``bank_req_valid``            out    8       load request to bank k
``bank_req_ready``            in     8       bank k accepts a request in this cycle
``bank_req_addr``             out    256     byte address of the request to bank k
``bank_rsp_valid``            in     8       bank k returns a word
``bank_rsp_data``             in     256     word returned by bank k
``ring_clk``                  in     1       register ring clock, 100 MHz, asynchronous to ``clk``
``ring_rst_n``                in     1       reset of the ``ring_clk`` domain, active low
``ring_in_valid``             in     1       ring packet in
``ring_in_data``              in     48      ring packet, see `Register ring`_
``ring_out_valid``            out    1       ring packet out
``ring_out_data``             out    48      ring packet
``scan_en``                   in     1       scan shift enable, 0 in functional mode
``test_mode``                 in     1       test mode, 0 in functional mode
``scan_in``                   in     19      scan chain inputs
``scan_out``                  out    19      scan chain outputs
============================  =====  ======  =============================================

Every port except the clocks, resets and test ports is registered at the block
edge. The ready outputs come straight from registers. ``gv_ready`` drives the
load enable of the gathered-vector output register and its skid buffer, and
no other logic lies between a port and its register.

Descriptors
===========

A descriptor starts one gather. Its fields are given in the following table.

=================  ========  ======================================================
Field              Bits      Meaning
=================  ========  ======================================================
base               [31:0]    byte address added to every scaled index
scale              [33:32]   left shift applied to each index (0 to 3)
reserved           [63:34]   ignored
count              [95:64]   number of elements, 0 to 2^32 - 1
=================  ========  ======================================================

Element j of a gather loads the word at ``base + (index_j << scale)``,
computed modulo 2^32. The descriptor consumes ceil(count / 8) index vectors
from the ``idx`` link, in order, and produces the same number of gathered
vectors. Index j of the gather is lane j mod 8 of index vector floor(j / 8).
In the last vector of a gather whose count is not a multiple of 8, the lanes
from count mod 8 upward carry no element. Their indices are ignored, their
``gv_mask`` bits are 0 and their ``gv_data`` words are 0.

A descriptor with a count of 0 is accepted and discarded. It consumes no index
vector and produces no gathered vector.

The command queue holds four descriptors. Gathers are processed strictly in
the order of their descriptors, and index vectors belong to descriptors in the
order they arrive. An index vector may arrive before its descriptor. It is
then held on the ``idx`` link (``idx_ready`` low) until the descriptor is
taken.

Gathered vectors
================

Gathered vectors leave on ``gv`` in the order of their index vectors, each
exactly once. ``gv_data`` lane l holds the word of element l of the vector,
read from memory no earlier than defined in `Store hazards`_.

``gv`` is a valid/ready link with one exception. When a store overwrites an
element of the vector being presented, ``gv_valid`` can fall without a
transfer. That vector and the ones behind it are presented again once the
element has been loaded again. While ``gv_valid`` stays high, ``gv_data`` and
``gv_mask`` do not change. The core must not rely on a presented vector being
transferred until it has taken it.

The throughput targets are eight elements per cycle with every bank ready,
``gv_ready`` high and indices that fall in eight different banks in each
vector, and at least seven elements per cycle with indices spread uniformly
over the banks and 2% of the elements overwritten by stores while in flight.
Both hold within one gather of many vectors. Gathers of one vector each reach
6.4 elements per cycle (four vectors in five cycles).

Bank ports
==========

Each bank k has its own request and return port. The block presents a load
request with ``bank_req_valid[k]`` and the byte address in
``bank_req_addr[32k+31:32k]`` (bits [4:2] equal k, bits [1:0] are 0). The bank
accepts the request in a cycle in which ``bank_req_ready[k]`` is also high.
The request is not held: a request that is not accepted is withdrawn and
presented again later, possibly after other requests. The bank returns the word
exactly two cycles after it accepts the request, with ``bank_rsp_valid[k]``
high and the word in ``bank_rsp_data[32k+31:32k]``. The block accepts every
return, so the bank has no ready input on its return port. At most one request
per bank is presented in a cycle.

Store hazards
=============

A store address on the ``st`` link stands for a word store that the bank
accepts in the same cycle. A load that the bank accepts in a later cycle
returns the stored word. A load accepted in the same cycle may return either
word. The block sees no store data and has no ready on the ``st`` link, so it
takes up to two stores in every cycle.

The store bound is the following. A vector transferred on ``gv`` in cycle T
carries, in each lane, either the word that memory held after every store
taken on ``st`` in cycles up to T - 7, or a word written by a later store. A
checker that keeps the memory image and the store history can test each lane
against that set.

The outcome wherever requests meet on one address or resource is given in the
following table.

==============================================  ==============================================================
Case                                            Outcome
==============================================  ==============================================================
Two stores in one cycle to one word             Both are taken. The affected elements are loaded again once.
Two stores in one cycle to one bank             Both are taken and the bound holds for both. The second
                                                store marks every element of its bucket that is in flight,
                                                so more elements than it overwrote can be loaded again, and
                                                ``gv_valid`` can fall while the slice reports them.
A store and a load of one word in one cycle     The element is loaded again after the store.
A store that overwrites one element at any      The element is loaded again, whether it is waiting, issued,
stage of its life                               returned, landed, released or presented. A presented vector
                                                can fall from ``gv_valid`` and is presented again later.
A store that overwrites up to eight in-flight   Every such element is loaded again. ``gv_valid`` can fall
elements of one bank                            while they are reported, and release resumes after.
Stores to one word of a vector, each before     The vector waits until they stop. A vector whose eight lanes
the refetch of the one before has returned      hold one word waits while that word is stored every 24
(closer than about 12 cycles)                   cycles or more often.
A store to a word of an element whose vector    No effect.
has already been transferred
Several lanes of one vector in one bank         All are loaded. That bank takes one element per cycle, so the
                                                throughput falls toward one element per cycle.
Several lanes with one address                  Each lane is its own element and receives the word.
A refused bank request                          The element is requested again later. The order of requests
                                                to a bank is free.
``gv_ready`` low for any time                   No vector is lost or repeated. Loads go on until 128 vectors
                                                wait for transfer, or a slice holds 128 elements not yet
                                                freed, or a bucket is full.
Eight or more in-flight elements of one bucket  The ninth waits until an older element of that bucket is freed
                                                after its vector is transferred. It cannot deadlock.
==============================================  ==============================================================

Register ring
=============

Configuration and status sit on a daisy-chained ring in the ``ring_clk``
domain. The block is one node. A packet is one cycle of ``ring_in_valid``
with 48 bits of ``ring_in_data``, laid out as follows.

=========  ========  ==========================================================
Field      Bits      Meaning
=========  ========  ==========================================================
data       [31:0]    write data, or read data in a response
addr       [39:32]   register byte address
hop        [43:40]   nodes still to pass before the target
write      [44]      1 for a write, 0 for a read
resp       [45]      0 for a request, 1 for a response
err        [46]      set in a response to an unmapped address or a read-only write
reserved   [47]      passed unchanged
=========  ========  ==========================================================

Every packet leaves on ``ring_out`` exactly two ``ring_clk`` cycles after it
arrives, so the node adds no gaps and needs no back-pressure. A request with a
hop count of 0 is for this node. It is performed and leaves as a response in
the same slot, with resp set, the address, hop and write bits unchanged, and
data holding the read value (for a read) or the written value (for a write).
A request with a non-zero hop count leaves with the count decreased by one. A
response passes unchanged. One request per cycle can be taken.

The registers are listed below.

=======  ================  ======  ==========  ===================================================
Addr     Name              Access  Reset       Function
=======  ================  ======  ==========  ===================================================
0x00     ID                RO      0x53474501  block identity and revision
0x04     CTRL              RW      0x00000001  bit 0 ENABLE: descriptors are accepted while set
0x08     SCRATCH           RW      0x00000000  no function
0x0C     STATUS            RO      0x00000000  bit 0 IDLE, bits [16:8] vectors in flight
0x10     VECTORS           RO      0x00000000  vectors transferred on ``gv``
0x14     REFETCHES         RO      0x00000000  elements loaded again after a store
0x18     STORE_HITS        RO      0x00000000  marked elements reported by the slices
0x1C     BANK_REFUSALS     RO      0x00000000  bank requests withdrawn
=======  ================  ======  ==========  ===================================================

An address that is not a multiple of 4, or not in the table, is unmapped. An
access to an unmapped address, and a write to a read-only register, is
answered with err set and data 0, and changes nothing. The counters wrap at
2^32 and are cleared by ``rst_n``.

The read-only registers are copies that the ``clk`` domain sends to the ring
domain continuously. Apart from the cases given in section `Resets`_, a read
returns a value at most 200 ns old.

IDLE is set when the command queue is empty and no vector is in flight. A
descriptor of which some index vectors have been taken is still in the command
queue. STATUS bits [16:8] count the vector ids admitted by the index unit and
not yet freed by every slice. A vector stays counted for some cycles after its
transfer, and an index vector still waiting in the index unit is not counted.

Clearing ENABLE stops new descriptors (``cmd_ready`` low) within 100 ns and
lets every accepted descriptor finish. CTRL bits [31:1] are not stored and
read as 0.

Resets
======

The two resets are asynchronous inputs, active low, and are synchronized
inside the block. Each can be applied alone. The minimum length of each is
given below, and covers its synchronizer, the reset pipeline, the bank latency
and the handshakes between the clocks.

===============  =====================  ===========================================================
Reset            Minimum length         Effect
===============  =====================  ===========================================================
``rst_n``        16 ``clk`` cycles      Clears every descriptor, vector, element and counter of the
                                        ``clk`` domain. Bank returns in flight are dropped. The ring
                                        keeps its registers and goes on answering. While ``rst_n``
                                        is low, reads return the values from before it. The first
                                        copy after its rise, within 200 ns, brings the cleared
                                        values: the counters read 0 and STATUS reads 0x00000001
                                        (IDLE).
``ring_rst_n``   4 ``ring_clk`` cycles  Sets CTRL and SCRATCH to their reset values and drops ring
                                        packets in flight. The read-only registers keep their
                                        values. Gathers in the ``clk`` domain go on, and ENABLE
                                        returns to 1 there within 100 ns after ``ring_rst_n``
                                        rises.
===============  =====================  ===========================================================

When both resets are applied together, as at power-up, the read-only
registers take the reset values of the register table and read them until the
first copy.

Each reset reaches the logic through its synchronizer and a short reset
pipeline. From the seventh rising edge of ``clk`` that samples ``rst_n`` low
until up to eight cycles after it rises, ``cmd_ready``, ``idx_ready``,
``gv_valid`` and ``bank_req_valid`` are low, and the ``st`` and ``bank_rsp``
inputs are ignored. A transfer taken at one of the six edges before is lost.
From the fourth rising edge of ``ring_clk`` that samples ``ring_rst_n`` low
until up to four ``ring_clk`` cycles after it rises, ``ring_out_valid`` is low
and ``ring_in`` is ignored. No port takes a transfer while the logic behind it
is in reset.

In ``test_mode`` the reset synchronizers are bypassed, so both resets act
directly.

Test ports
==========

``scan_en`` and ``test_mode`` are 0 in functional mode. In the scan shift mode
both are 1 and both clocks run at 100 MHz. Chains 0 to 15 run through the
slices (two per slice, slice k on chains 2k and 2k+1), chains 16 and 17 through
the top's ``clk`` registers and chain 18 through its ``ring_clk`` registers.
Each chain stays within one clock and one level.
