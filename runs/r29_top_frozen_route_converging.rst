=====================================================
R29: the frozen RTL top's detailed route run further
=====================================================

R27 stopped the top's detailed route in its third pass, so whether the
router converges at the strip centre's present demand (design review C8)
was not known. This run repeats it from R27's global-route stage
unchanged (commit b0809c9 and later, whose changes do not touch the flow's
inputs), on the same twelve threads, and lets it run.

1. Passes
=========

The router's passes repeat R27's exactly (the same counts after the first
two), and took less time on a machine with fewer other jobs. The table
gives each pass's violations and elapsed time.

====  ==========  =========
Pass  Violations  Time
====  ==========  =========
1     60,622      53 min
2     29,570      64 min
3     28,203      32 min
4     7,380       22 min
5     3,267       10 min
6     1,932       8 min
7     1,342       7 min
8     925         5 min
9     741         7 min
10    632         8 min
11    414         10 min
12    315         10 min
13    262         23 min
====  ==========  =========

The peak was 24.1 GB. The first three passes rip up and reroute every
net, and the later ones only the regions with violations, so the count
fell fast from the fourth pass on. From the eleventh the passes grow
longer again, since every remaining violation lies in the most crowded
region: pass 13 kept only 2.3 of its twelve threads busy (53 min of CPU
time in 23 min). Pass 12 left 315 violations, mostly M2 shorts and
end-of-line keep-outs:

.. code-block:: text

    Viol/Layer          M2     V2     M3     V3     M4     V4     M5
    CutSpcTbl            0      0      0      3      0      4      0
    EOL                 20      0      6      0      8      0      1
    Metal Spacing       10      0     40      0      3      0      1
    Short               65      1     12      0      9      0      0
    eolKeepOut          78      0     19      0     32      0      3

2. Where
========

The router's report after pass 5 (1,932 violations) places them at the
emitter: 1,890 lie between x = 475 and 550 um, and 1,599 between y = 190
and 230 um, the strip's lower half next to the slices' north edge.

3. Result
=========

The fourteenth pass had 258 violations at 70% after 13 min when the run
was stopped, after about 4 h 45 min in all, because at about 15% per pass of
20 min or more it would not have finished within the time left for the
ECO round and the sign-off run. The count keeps falling at this demand,
but too slowly for a closure loop, and it writes no database until it
ends, so the frozen RTL's top still has no routed layout. The remaining
violations lie where R26 found the strip's horizontal tracks short, which
points again at the demand (design review C8): the RTL candidate of R30 is
the next top to route.
