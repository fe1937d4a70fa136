=====================================
Embayment-SGE performance model
=====================================

.. sectnum::

Model
=====

The throughput of the block is predicted by a cycle-level model of the
pipeline in the implementation plan (sections Element life, Hazard loop and
Slice interface), written in Python with the standard library only
(``model/sge_perf.py``). Every element is followed from admission to the free
of its tag. The model contains the index unit with arrival credits and the
256-vid limit, the distribution bus, each slice's arrival queue, insert stage,
bucket table of 64 buckets by 8 ways, free-order queue, lane FIFOs, refetch
queue and bank port, the allocator with its counts and one wavefront pass,
the output crossbar, the emitter with its landed bits, release, replay and
hold, and the free after the transfer. Stores are compared, marked, picked
and reported as the hazard loop specifies, including the pending bit of a
bucket and the whole-bucket mark of a second store to one slice.

The model also keeps the bank acceptance time of every word that lands and
checks each transferred vector against the store bound of the interface
(section Store hazards). A violation fails the run.

The latencies used are listed below in clock edges, counted from the edge at
which the producer captures an event to the edge at which the consumer's
logic can act on it. The values marked "assumed" are not given in the plan
and follow from one register on each side of every block boundary.

=============================================  ========  ================================
Path                                           Edges     Source
=============================================  ========  ================================
admission to insert stage                      3         assumed
insert to allocator count                      2         assumed
insert to arrival credit at the index unit     2         assumed
slice queue state to allocator                 3         Slice interface
allocator grant to lane FIFO or refetch pop    2         Slice interface
pop to bank acceptance                         1         Slice interface
bank acceptance to return check in the slice   3         Slice interface
return check to top, top to landed bit         1 + 1     Slice interface
landed bit to release                          1         assumed
store on ``st`` to compare and mark            4         Hazard loop
mark report and hold to emitter action         2         Hazard loop
release to ``gv`` register                     5         assumed
transfer to ``xfer_valid`` at the slice        2         assumed
``xfer_valid`` to free                         8         Slice interface
last free of a vid to admission                3         assumed
=============================================  ========  ================================

The allocator grants a slice's refetch at most once in five cycles. While
that rule blocks the refetch head, the slice requests from its lane FIFOs.
Every bank accepts every request and ``gv_ready`` is always high.

Workloads
=========

Each workload is one endless gather with every lane used and index vectors
always available. The workloads are listed below.

=============  ====================================================================
Workload       Element addresses
=============  ====================================================================
uniform        random words, so banks and buckets are uniform. 2% of the elements
               are hit by a store while in flight, aimed at an in-flight element
               chosen uniformly, so hits fall on each stage in proportion to the
               time spent there. Non-hitting stores arrive at 0.25 per cycle on
               both store slots.
permutation    the eight lanes of every vector in eight different banks, in a
               random order. No stores.
stride32       ``base + 32 j`` for element j, so every lane is in one bank. No
               stores.
splat          one word for every lane of every vector, so one bank and one
               bucket. No stores.
=============  ====================================================================

Results
=======

The results below were made with the following command, which runs 20,000
cycles per workload with seed 1 and measures over cycles 4,000 to 20,000. It
takes about 20 s and exits with 1 while a target is missed.

.. code-block:: sh

   python3 model/sge_perf.py --stalls

The table gives elements transferred per cycle in the window, the peaks over
the whole run, and the counts over the whole run.

============  ===========  ======  =========  ===============  =========  ===========  =======
Workload      Elements     Target  Peak vids  Peak tags per    Refetches  Hold cycles  Replays
              per cycle                       slice
============  ===========  ======  =========  ===============  =========  ===========  =======
uniform       6.082        7.2     84         64               2,226      141          217
permutation   8.000        8.0     33         28               0          0            0
stride32      1.000        none    7          35               0          0            0
splat         0.229        none    4          8                0          0            0
============  ===========  ======  =========  ===============  =========  ===========  =======

No run violates the store bound. The uniform workload misses its target of
7.2, and also the block's own figure of 7.0. Seeds 2 and 3 give 6.131 and
6.114.

Uniform workload shortfall
==========================

Without stores the uniform workload reaches 7.384, which agrees with the
plan's queueing estimate, so the shortfall comes from the refetches. The
stall counters of the uniform run are summarized below, as fractions of
cycles (slice counters over all eight slices).

===============================================================  ==========
Counter                                                          Fraction
===============================================================  ==========
``gv`` idle in the window                                        24.0%
emitter head waits for a refetch in the refetch queue            5.8%
emitter head waits for a refetch in the bank                     8.2%
emitter head waits for a refetch on the return path              2.6%
emitter hold                                                     0.7%
insert stage stalled on a full free-order queue                  15.4%
admission stalled on arrival credits                             23.6%
===============================================================  ==========

The ``gv`` port moves at most one vector per cycle in order, so after a stall
of the emitter head it has only 11% of headroom to catch up at the 7.2 target.
A store that hits an element of a vector near the head costs the whole
refetch round trip at the port. The report acts 6 cycles after the store,
the refetch is granted at the earliest 7 cycles after it, its word is usable
by the emitter 16 cycles after it, and the vector is transferred 22 cycles
after it. A hit on a vector that is already in the release pipeline also
drops that vector and the ones behind it. While the head waits, the slices
fill their 64-entry free-order queues and stop inserting, so the port then
runs dry until new elements come through.

The sensitivity of the uniform result to the workload and to the queue depths and allocator rules is given
below. Every row is the command above with ``--workload uniform`` and the
options shown.

============================================================================  ==================  =========
Options                                                                       Elements per cycle  Peak vids
============================================================================  ==================  =========
none                                                                          6.082               84
``--conflict 0 --background 0``                                               7.384               84
``--background 0``                                                            6.144               84
``--background 1``                                                            5.358               84
``--aim recent``                                                              7.274               84
``--set lockout_fifo_requests=0``                                             5.933               86
``--set free_order_depth=128``                                                6.658               149
``--set free_order_depth=128 --set arrival_depth=32`` (the depths)            6.811               154
the depths and ``--set refetch_by_report=1 --set refetch_column_priority=1``  6.851               158
the depths and ``--aim recent``                                               7.452               157
``--set free_order_depth=256 --set arrival_depth=48``                         6.851               217
============================================================================  ==================  =========

``--aim recent`` aims the same number of stores at the 16 most recently
admitted vectors instead of at any vector in flight. ``lockout_fifo_requests=0``
makes a slice idle while the once-in-five rule blocks its refetch.
``refetch_by_report`` lets the allocator keep each slice's refetch order from
the pick reports, without ``rf_*`` and the once-in-five rule.
``refetch_column_priority`` keeps a column that a refetch requests from every
other slice's lane-FIFO request in that cycle.

A free-order queue of 128 entries and an arrival queue of 32 raise the uniform
result to 6.811 and leave the permutation result at 8.000, at a cost of about
1,400 flops per slice. Larger queues add little, because the cost of a hit
near the port does not change. The two allocator rules add 0.04 on top of
these depths. With hits uniform over the time in flight, none of the changes
tried reaches 7.2. With the hits placed near admission, the plan reaches 7.274
as it stands. The target therefore depends on when the 2% of hits arrive, and
the specification must state it.

Parameters
==========

The parameter values of the results above are listed below.

=========================  ======  ==========================================
Parameter                  Value   Meaning
=========================  ======  ==========================================
``arrival_depth``          24      arrival queue entries and credits per slice
``lane_fifo_depth``        4       entries per lane and vid parity
``free_order_depth``       64      free-order queue entries per slice
``ways``                   8       ways per bucket, 64 buckets per slice
``refetch_depth``          16      refetch queue entries (``REFETCH_DEPTH``)
``fifo_stop_free``         6       free refetch entries at which
                                   ``fifo_stop`` is raised
``max_vids``               256     vids in flight
``refetch_interval``       5       cycles between refetch grants to one slice
``free_delay``             8       cycles from ``xfer_valid`` to the free
``free_per_cycle``         2       tags freed per slice and cycle
``release_to_gv``          5       cycles from release to the ``gv`` register
=========================  ======  ==========================================

Limits of the model
===================

The model leaves out the command queue, descriptor boundaries and partial
vectors, the register ring, resets and test. ``gv_ready`` is never low and
the banks refuse nothing unless ``--refusal`` is given. The release pipeline
and skid buffer are one fixed latency. Data words are not modelled, only the
acceptance time of each landed load. Element addresses are random 29-bit word
addresses, so two lanes almost never share a word. The bypass of the last two
inserts is modelled as a compare that sees every insert captured before the
compare edge. The assumed latencies in the first table are to be replaced by
the RTL's own when they differ.

Bench workload
==============

The bench's ``workload`` run measures the block's own figure on the RTL and
prints it as ``FIGURE elements_per_cycle``. Its traffic is the uniform
workload above: random words at scales 0 to 2, aimed stores and random
stores. Each element taken on ``idx`` is chosen at random with a
probability of 0.02, and for each one chosen a store is made on the next
free store slot to an element in flight. That element is picked uniformly,
first a vector taken and not yet transferred, then one of its lanes. Two
aimed stores can therefore fall in one cycle. Random stores go to random
addresses in 3% of the cycles on each store slot. ``gv_ready`` is always
high and the banks refuse nothing. The window opens 500 cycles after the traffic starts and lasts
``+window=N`` cycles, 20,000 by default. A run fails below 7.0 or when
``idx_valid`` is low in any cycle of the window.

The figure is measured with the bench binary that the bench group builds
(``make bench-top`` leaves it in ``build/signoff_bench_top/bench/obj/bench``),
run from the project's root:

.. code-block:: sh

   bench +test=workload +seed=N +window=W +period_ns=1.176

Every draw is made from streams keyed by the seed, so a seed gives one
stimulus on the RTL and on every netlist, from every start state. The window
is 20,000 cycles: shorter windows spread the figure by about 0.2 between
seeds, and 40,000 cycles take about 23 s per run, more than the bench's time
allows beside its other runs.

The figures over seeds 1 to 40 on the RTL of record (r36) are given below.

==========  ======  ======  ===============  ===============  ==========  ===========
Window      Seeds   Mean    Min              Max              Std. dev.   Below 7.0
(cycles)
==========  ======  ======  ===============  ===============  ==========  ===========
20,000      1-40    6.912   6.791 (seed 5)   6.992 (seed 16)  0.048       all 40
==========  ======  ======  ===============  ===============  ==========  ===========

The standard deviation is that of the sample. The bench seed (1) gives
6.969, so the ``workload`` run fails. The block does not reach the
specification's 7.0 elements per cycle on this workload.
This is a listed miss (design review C6).
