============================================
R08: restructured emitter, placed and dropped
============================================

The emitter's head pointer advance and the allocator's wavefront were
restructured to shorten the two path families of r05. Synthesized without
wires, every register-to-register path of the top then had more than 330 ps
of slack, and the top fell from 44,995 to 44,842 and then 44,081 cells. The
bench and the four-state run gave the same results as before.

Two versions were placed on the present floorplan (923.616 x 265.14 um die,
slice views of the placed slice) and read with the functional SDC at SS.

=====================================  ===========  ===========  ==============================
Version                                WNS (ps)     TNS (ns)     Worst path
=====================================  ===========  ===========  ==============================
Second version (44,842 cells)          -172.9       -1.7         ``transfer_base`` to
                                                                 ``head_ready``, 21 levels
Intermediate version (44,081 cells)    -816.8       -65.5        ``ret_lane`` through the out
                                                                 crossbar to
                                                                 ``landing_stage_valid``
=====================================  ===========  ===========  ==============================

The estimate without wires missed both. In the second version the head-ready
compare picked up six placement buffers on fan-outs of 9 to 14, and in the
intermediate one the landing stage took a majority chain after the out
crossbar in the same cycle. Neither beats the -160.4 ps of the original
emitter, so the RTL of commit 9f6adca was kept for both units and the top
stays outside the stage target. Judging a restructuring needs a placed run,
not the estimate without wires.
