==========================================
R01: throughput model sizes the queues
==========================================

The throughput model (``python3 model/sge_perf.py``, seed 1, 20,000 cycles,
window from cycle 4,000) was run on the pipeline of the implementation plan
before the RTL was integrated. The uniform workload, with 2% of the elements
hit by stores at a uniformly random point of their flight, gave 6.08
elements per cycle against the plan's 7.2, while the permutation workload
gave 8.00.

The model's stall counters gave the cause. Without stores the same workload
reaches 7.38, so the loss comes from refetches. A hit on a vector near the
head of the emitter holds release for the whole refetch round trip (the
vector leaves about 22 cycles after the store), and while the head waits,
every slice fills its 64-entry free-order queue and stops inserting.

=====================================================  ==========  =========
Counter (uniform workload)                             64 / 24     128 / 32
=====================================================  ==========  =========
Elements per cycle                                     6.082       6.811
Peak vids in flight                                    84          154
Peak tags per slice                                    64          128
Insert stalled on a full free-order queue              15.4%       not read
=====================================================  ==========  =========

The columns give the free-order queue and arrival queue depths. The plan was
changed to 128 and 32 entries, which is worth 0.73 elements per cycle for
about 1,400 flops per slice. Deeper queues (256 and 48) gave 6.851, so the
remaining loss is the refetch latency itself, which in-order release at one
vector per cycle cannot hide. With ``REFETCH_DEPTH`` at 8, the model gives
6.708.

Not settled by this run: the workload still misses the specification's 7.0,
and the model's latencies marked "assumed" in the performance document were
not yet checked against the RTL.
