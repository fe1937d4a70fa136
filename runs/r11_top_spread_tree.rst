============================================
R11: top placement density and clock trunk
============================================

The top of RTL commit c195033 kept 7,979 global-route overflows in R10, in
the strip's centre. This round tried three ways of spreading the emitter
alone, then placed every unit at a density of 0.40, and rebuilt the tree
with wider buffer spacing, slice pairs on the macro tree and a balance
step between the slice flops and the top's registers.

1. Emitter spreading
====================

The overflow report lists the emitter's nets among many others in each
overflowing gcell: distribution buses, allocator and crossbar nets, and
top-level buffers on slice ports. All three attempts below started from
the R10 placement flow at a density of 0.55.

============================================  ==========================================
Attempt                                       Result
============================================  ==========================================
Routability-driven global placement,          Cells inflated by 223%, then GPL-0307
inflation capped at 2                         (divergence) after 21 min
Emitter and output crossbar in a region       GPL-0304 at the first iteration: each
with a partial blockage (73%) over it         region's placer counted the blockage's
                                              4,363 um2 as its own fixed area, so the
                                              small port-buffer regions had negative
                                              free area
Emitter and crossbar cells moved 1.3 times    10,412 overflows after five rounds
further from their centroid after global      (8,984 before), wire 2,038 mm (1,704),
placement, then legalized                     setup -157.9 ps at ``head_ready``
============================================  ==========================================

A partial blockage alone, without regions, moved the emitter out of the
box instead of spreading it (the box's cell density fell from 24.5% to
9.4% at 50% blockage, and the densest 25 um bins next to it stayed at
48%). Spreading the emitter made the centre worse, so the shortage is in
the tracks that every unit there shares, not in the emitter's own pins.

2. Density 0.40
===============

Every unit was placed at 0.40 (``PLACE_DENSITY``), the density that routed
with 39 overflows in R10. Placement repeated R10's timing exactly, and five
rounds of global routing on the placed database left 32 overflows.

==============================  ===============  ===============
Figure (functional, SS)         Density 0.55     Density 0.40
==============================  ===============  ===============
Setup WNS (ps)                  -25.9            -311.0
Setup TNS (ns)                  -0.036           -28.1
Worst endpoint                  ``head_ready``   ``s_index[0][41]``
Global route, five rounds       8,984            32
==============================  ===============  ===============

The worst path is the index unit's slot select from the command queue's
read pointer, a broadcast to every slice's index row that spans 370 um.
It is left to the repair after the tree.

3. Clock tree
=============

The stock tree put a BUFx12 every 35 um, 12 levels to the registers
(622 ps at SS), and one macro-tree leaf buffer drove up to three slices
350 um apart through 186 ps of wire. With buffers 100 um apart and the
slices clustered in pairs (``CTS_ARGS``), trial trees on the R10
placement reached the slice clock pins at 354 to 379 ps, against 434 to
473 ps. Macro clusters of one slice crashed the tree builder (signal 11 in
``writeClockNetsToDb``).

The builder converts the slices' clock tree delay (270 to 342 ps at SS in
the routed view) into a wire length with the signal wire's resistance, and
left the top's registers 76 to 107 ps after the mean slice flop in every
trial. ``clock_balance.tcl`` now removes delay buffers from the register
tree's root chain, or adds BUFx12 there, until the two means agree within
half a buffer. In the tree stage of this round it removed four:

.. code-block:: text

   [INFO FLW-0943] clock balance: top registers 814.3 ps (6955), slice flops 737.9 ps, root chain 17 buffers
   [INFO FLW-0945] clock balance: 0 buffers added, 4 removed, top registers 745.3 ps, slice flops 737.9 ps

Both means lie above the 595 ps insertion cap. The trunk to the slice
clock pins takes about 370 ps at SS against the plan's 200 ps, so the cap
cannot be met with the builder's own trunk.

The tree stage then ran repair on the flow SDC, which also times the test
ports at the functional period. It began with 6,391 failing setup
endpoints. A first run with every endpoint in the repair had made no
progress on the worst path (-324.8 ps, ``u_slice0/st_addr``) after 2,440
iterations and was stopped. With ``TNS_END_PERCENT`` at 5 and a
``repair_design`` ahead of it (1,466 buffers on 1,057 long nets, among them
the store address wires, whose slew had reached 803 ps at ``u_slice0``),
the stage took 18 min.

==========================================  ==============
Figure (tree stage, flow SDC, SS)           Value
==========================================  ==============
Setup WNS after repair (ps)                 -254.7 (``u_slice7/scan_en``)
Failing setup endpoints after repair        2,034
Endpoints with hold misses before repair    5,138
Hold buffers inserted                       11,413
==========================================  ==============

Most hold misses are on scan inputs (``SI``) of the top's chains, which are
not reordered by leaf, and between ungated and gated registers: in a trial
tree on this placement the gated registers reached 793 ps on average
against 700 ps for the ungated ones, because the clock gates sit on the
macro tree.

4. Global routing
=================

Global routing of that tree stage ended clean after 30 rounds, the first
clean global route of the top. The overflow fell from 462 gcells after
five rounds to 63, 20 and 11 after ten, fifteen and twenty, all of them in
the centre (x from 500 to 550 um).

=========================================  ==============
Figure (global route, tree of section 3)   Value
=========================================  ==============
Overflow after 30 rounds                   0
Wire (mm)                                  2,007
M2 / M4 / M6 use                           43% / 42% / 25%
Setup WNS, flow SDC, after repair (ps)     -378.3 (``u_ring/copy_bank_refusals[6]``)
Failing setup endpoints after repair       5,295
Endpoints with hold misses                 3,520 (WNS -104.8 ps)
=========================================  ==============

The flow's repair after global routing took 34 min for ``repair_design``
(934 buffers) and 20 min for setup, and its hold repair then ran at about
16 iterations a minute. It was stopped, so this stage wrote no database.
The hold misses lay on functional registers behind the index unit's clock
gates as well as on scan inputs.

5. Clock gates
==============

The clock gates sat on the macro tree with the slices, and their registers
came out a gate and a subtree later than the ungated ones. The balance step
now moves each gate onto the register tree, one level fewer above its
nearest leaf buffer than its own subtree is deep, removes the buffers that
then drive nothing, and balances the root chain after that. On a trial tree
of this placement (arrivals at SS, placement parasitics):

======================================  ==============  ==============  ==============
Mean clock arrival (ps)                 Gates on the    Moved as deep   Moved one
                                        macro tree      as the subtree  level fewer
======================================  ==============  ==============  ==============
Ungated registers                       700             730             715
Gated registers                         793             656             701
Gated registers, spread                 723 to 884      544 to 843      593 to 844
Slice clock pins                        415 to 445      415 to 445      415 to 445
======================================  ==============  ==============  ==============

The flow's repair after global routing is skipped on the top
(``SKIP_INCREMENTAL_REPAIR``), and timing is left to a repair on the routed
database.

6. Tree stage with the gates moved
==================================

The tree stage was run again with the gates moved, and global routing was
started on it.

==========================================  ==============  ==============
Figure (tree stage, flow SDC, SS)           Section 3       Gates moved
==========================================  ==============  ==============
Top registers / slice flops before          814 / 738       838 / 738
balance (ps)
Root chain buffers removed                  4               4
Failing setup endpoints before repair       6,391           6,291
Setup WNS after repair (ps)                 -254.7          -284.4
Endpoints with hold misses before repair    5,138           3,865
Hold buffers inserted                       11,413          304
Hold WNS / TNS left (ps / ns)               not read        -120.0 / -6.4
==========================================  ==============  ==============

With the gates on the register tree most of the functional hold misses
went, and the 3,865 left lay mainly on the scan inputs of the top's own
chains. Hold repair inserted only 304 buffers and stopped with RSZ-0064
(-120.0 ps at ``u_emit/landed[0][367]/SI``). The flow SDC times the scan
paths at the functional period, where their setup already fails, and the
repair does not add hold delay to a path that fails setup. Those holds are
shift-mode paths, which sign-off times at 10 ns, so they can be repaired
with the shift SDC on the routed database. They are not repaired yet.

7. Not done
===========

Detailed routing, the GDS, the routed views' timing, the bump feed points
and every sign-off group that needs a routed top. The clock insertion cap
of 595 ps is missed at SS by the trunk, which needs a balanced trunk of the
project's own along the strip. The scan chains of the top are not
reordered by leaf.

Global routing of this tree stage kept 3 overflows after 30 rounds
(465, 69 and 10 after five, ten and fifteen) and stopped with GRT-0116
after 44 min. A rerun with ``-allow_congestion`` ended with the same 3
overflows, and the flow's script then stopped on GRT-0116 after the
router had returned, so the top has no global route database of this
tree.
