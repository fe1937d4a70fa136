=====================================
Embayment-SGE slice floorplan
=====================================

.. sectnum::

Outline
=======

The slice is a rectangle of 110.592 x 185.76 um with its core inset by 0.54 um
(two rows) on every side. The outline is sized so that the routed slice lands
at the specification's 52% utilization, counted as standard cells, taps and
SRAMs over the core.

The area is taken from the synthesized netlist and grown by the steps that
follow synthesis. The figures of the netlist used for the present outline are
given below.

=====================================================  ===============
Item                                                   Value
=====================================================  ===============
Cells at synthesis (SRAMs included)                    51,406
Flops at synthesis                                     9,906
Clock gates                                            232
Standard-cell area at synthesis                        6,833 um2
Scan flop growth, 9,906 x (0.3645 - 0.2916) um2        722 um2
Scan netlist                                           7,555 um2
Clock tree, hold buffers and repair, 16%               1,209 um2
Taps and end caps                                      78 um2
SRAMs, 2 x 8.36 x 33.6 + 4 x 8.36 x 28.0 um            1,498 um2
Routed total                                           10,340 um2
Core needed at 52%                                     19,885 um2
=====================================================  ===============

The width follows from the block outline. Eight slices with 5 um channels and
the 75 um north strip (top-level floorplan, section North strip) make a die
of about (8w + 40) x (h + 80) um, and the specification asks for about 3.5:1.
Solving both with the core area above gives a slice of about 111 x 185 um.
The chosen core of 109.512 x 184.68 um is 507 sites wide and 684 rows high,
20,225 um2 in all, so the routed slice is expected at 51.1%. The block die is
then 923.616 x 265.14 um (3.48:1).

When the netlist changes, the outline is recomputed with the same steps,
keeping the width on a multiple of 0.216 um and the core height on whole
rows.

SRAM placement
==============

The six register files stand in two columns flush with the west and east
core edges, so that no short row is left beside a macro and every row keeps
its taps. Each column holds one data SRAM (fakeregfile_128x64) toward the
north and two tag SRAMs (fakeregfile_64x64) below it. The tag pair is centred
near the middle of the slice, next to the bucket table that reads all four
tags into its row register. The data SRAMs sit beside the reorder buffer
logic, under the strip interface that lands and reads returns.

All SRAM pins are on the left edge on M4. The west column is mirrored (MY), so
that both columns face their pins toward the logic between them. The
placement is given below.

==================================================  ======  ==========  ========  ======
Instance                                            Column  x (um)      y (um)    Orient
==================================================  ======  ==========  ========  ======
``u_lane_rob/g_ram[0].u_data_ram/u_ram``            west    0.540       127.440   MY
``u_bucket_table/g_tag_ram[0].u_tag_ram/u_ram``     west    0.540       95.040    MY
``u_bucket_table/g_tag_ram[1].u_tag_ram/u_ram``     west    0.540       62.640    MY
``u_lane_rob/g_ram[1].u_data_ram/u_ram``            east    101.692     127.440   R0
``u_bucket_table/g_tag_ram[2].u_tag_ram/u_ram``     east    101.692     95.040    R0
``u_bucket_table/g_tag_ram[3].u_tag_ram/u_ram``     east    101.692     62.640    R0
==================================================  ======  ==========  ========  ======

The stack starts 24 um below the core top, which leaves a band of about 26 um
for the strip interface registers. Macro origins are multiples of 2.16 um,
which is both eight rows and 45 M4 tracks, so every SRAM pin lies on an M4
track. Stacked SRAMs are 4.4 um apart, two 2 um halos, and the rows are cut
2 um around every macro. The south band of about 70 um below the tags holds
the lane FIFOs, the refetch queue and the bank port.

Pins
====

All signal pins are on M5, on M5 tracks, 0.024 x 0.192 um, and clear of the
M5 supply straps by 0.2 um. The groups are listed below from west to east.

=====  ==================================================================  =====
Edge   Group, west to east                                                 Pins
=====  ==================================================================  =====
north  ``scan_in[0]``, ``scan_out[0]``, ``scan_en``, ``test_mode``,        8
       ``rst_n``, ``slice_id``
north  ``land_*``, ``rel_*``, ``rd_*``                                     123
north  ``dist_valid``, ``dist_vid``, ``dist_addr``                         256
north  ``st_valid``, ``st_addr``                                           62
north  ``grant_*``, ``ins_*``, ``rf_*``, ``fifo_stop``, ``arr_credit``     18
north  ``ret_*``, ``mk_*``, ``hold``, ``xfer_valid``, ``freed``,           62
       ``stat_*``
north  ``scan_in[1]``, ``scan_out[1]``                                     2
north  ``clk``, alone at x = 55.308 um, the centre track                   1
south  ``bank_req_valid``, ``bank_req_addr``, ``bank_req_ready``,          65
       ``bank_rsp_valid``, ``bank_rsp_data``, from x = 49.164 to
       63.228 um on the tracks between the supply straps
=====  ==================================================================  =====

The north pins are spread evenly over the free tracks between 1 um from
either corner, in the order above, with one empty slot between groups and
0.5 um kept free on each side of ``clk``. Within a group, buses are in
ascending bit order. The exact positions are in the slice LEF.

Power grid
==========

The slice grid has four layers, listed below. Offsets count from the core
edge to the centre of the first strap.

=====  =========  =========  ========  ========  ============================
Layer  Width      Spacing    Pitch     Offset    Use
=====  =========  =========  ========  ========  ============================
M1     0.018 um              0.54 um   0         rails on every row boundary
M2     0.018 um              0.54 um   0         rails over M1
M5     0.120 um   0.072 um   5.4 um    2.4 um    vertical VDD and VSS pairs
M6     0.288 um   0.096 um   5.4 um    0.513 um  horizontal pairs, block pins
=====  =========  =========  ========  ========  ============================

The supply pins are the M6 straps, one VDD and one VSS every 5.4 um over the
core height. The top joins them from its M7 straps. The SRAM supply pins are
M4 bars across each macro. Each SRAM has its own M5 pairs at 2.7 um pitch,
joined to the bars below and to the M6 straps above, because the core grid
stops at the macro halo.

Routing
=======

Signals route on M2 to M6, and the clock tree from M4 up. The global router
derates each layer's capacity as listed below, ahead of global routing only,
so that placement reads the platform's flat 0.25. M2 and M3 are derated most
because they carry the access to the cells' M1 pins. With the flat 0.25, the
slice's M2 and M3 were 43% and 56% used while M6 was at 4%, and detailed
routing began with 28,707 violations, most of them end-of-line keep-outs on
M2, at over an hour for each of its first three passes.

=====  ==========  ===================================
Layer  Derate      Use
=====  ==========  ===================================
M2     0.50        pin access, short horizontal wires
M3     0.40        pin access, short vertical wires
M4     0.20        horizontal signals, clock
M5     0.20        vertical signals, clock, supply
M6     0.15        horizontal signals, supply pins
=====  ==========  ===================================

Port budgets
============

Every slice port goes straight to or from a register, and the top drives and
samples the strip ports with its own registers across the north strip. The
delays are set against the mean clock arrival at the slice registers. The
budgets are given below, for the 1,176 ps period.

=====================  ============  ============  ============  ==========================
Ports                  Outside       Inside        Minimum       Reason
=====================  ============  ============  ============  ==========================
strip inputs, outputs  760 ps        416 ps        0 ps          strip wire in the top
landing inputs         600 ps        576 ps        -100 ps       crossbar registers early
bank inputs            370 ps        806 ps        -100 ps       bank budget, top clock
bank outputs           430 ps        746 ps        0 ps          bank budget plus top wire
``scan_en``,           200 ps        976 ps        0 ps          change only between modes
``test_mode``
=====================  ============  ============  ============  ==========================

The top needs its clock-to-output of about 50 ps, up to 700 um of repeated
strip wire at about 0.3 ps/um for the broadcast of ``dist`` and ``st`` along
the block, about 40 ps for the fan-out to eight slices, uncertainty and
derate, about 360 ps in all, and is given 760 ps. The slice needs a port
buffer, up to 30 um of wire to its port register, setup and uncertainty,
about 90 ps, and keeps 416 ps, so the split leaves both sides a margin of
several hundred picoseconds. The bank ports carry the specification's 410 ps
bank budget plus 20 ps for the top's port buffer and the short wire from the
block edge to the slice. At the top, the slice's registers are clocked
about 170 ps after the top's mean arrival at FF, to which the bank budgets
and the output crossbar's landing registers are set. The landing
(``land_*``) and bank inputs therefore change up to 100 ps before the
slice's own mean, and the hold delay that they need lies beside the
slice's input pins. The bank data arrive 60 ps before the block's budget
(the slice's registers are about 65 ps after the top's mean at SS), and
the landing data come from the crossbar's registers well inside 600 ps.
The maximum delays leave room for the hold delay, which costs about 2.5
times as much at SS as at FF. Inputs are
driven by BUFx4_ASAP7_75t_R and outputs see 8 fF, which stands for about
35 um of strip wire and the pin of the top's first repeater.

The sign-off modes hold ``scan_en`` and ``test_mode`` by case analysis
(0 in func, 1 in shift at 10,000 ps). The flow leaves both free, so that
shift paths get their hold repair, and times them at the short budget above
since they never switch inside a functional cycle.
