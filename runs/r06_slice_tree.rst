===================================================
R06: slice clock tree and scan chains by clock leaf
===================================================

The slice was placed with the outline of 110.592 x 185.76 um at commit
dca7ac8 (placed WNS +0.5 ps after the setup repair pass) and taken through
the clock tree with the back-end settings of ``flow/sge_slice/backend.mk``
(BUFx12 tree, clock wires estimated on M5).

The first tree at commit c186a0e's parent stopped in hold repair with
RSZ-0060 after 11,112 hold buffers (8.5% area), with 7,882 endpoints below
the 15 ps margin at the start. A scratch session on that tree
(fast corner, clock wires on M5) sorted the endpoints under 15 ps by kind::

    SI   -20..0 ps   2,356      D    -20..0 ps    25      SRAM inputs   47
    SI   < -20 ps      233      D    < -20 ps    426

The register arrivals spread from 187 to 225 ps, gated flops no later than
free ones, so the tree itself was balanced. The SI misses came from the
chains: they are stitched by location before the tree exists, and 8,095 of
9,906 hops joined flops on different leaves. The D misses were the port
registers, which sit about 11 ps after the mean arrival that the strip
budgets start from, with no minimum input delay.

``flow/common/scan_reorder.tcl`` now walks each chain after the tree and
stitches it again leaf by leaf, keeping the last flop in place. Leaf changes
fell from 8,036 to 1,088 and the SI misses from 2,589 to 104 in the scratch
session. The hold margin went from 15 to 10 ps.

==========================  ==========  =========  ============  ==========
Tree stage                  Setup WNS   Hold WNS   Hold buffers  Area
==========================  ==========  =========  ============  ==========
Stitched by location        +0.3 ps     -18.5 ps   11,112, stop  +8.5%
Reordered by leaf           +0.5 ps     met        2,244         +1.7%
==========================  ==========  =========  ============  ==========

After global routing and its repair pass, setup was +0.13 ps with 994 more
hold buffers (+1.0%), and global routing had no overflow (34.7% of the
resources used, M3 55.7%).

Not checked here: the latency spread at the slow corner, and the scan shift
simulation on the reordered chains, which belongs to the routed netlist.
