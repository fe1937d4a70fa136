==============================================================
R37: the top's ECO round again; its route stalls after a retry
==============================================================

R37 ran the top's ECO round of R36 once more, on the routed top of R34
against the slice views of R36, with the round writing its legalized
database before the route (commit 7ab97a7), to read where and why its
route stops. No top after an ECO round came of it.

1. Repair
=========

The repair repeated R36's exactly: setup -186.0 ps at SS, hold -89.7 ps
at FF and 642 slew violations before it; +5.4 ps, +5.0 ps and 61 after
it (estimates on global-route wires); 3,277 cells added and 362 resized,
the wires of 3,747 nets removed and 7,024 nets left to route. The repair
took about five minutes. The legalized database held guides for 73,765
nets.

2. Route in the repair's session
================================

The detailed route, in the session that had run the repair and the
incremental global route, read 35,310 and 1,935 violations and stopped
in its third pass on DRT-1231 at ``u_issue_alloc/count[1][27]/SI`` (net
``u_issue_alloc/_00187_``, driven by ``count[1][13]/QN``), as in R36.
The round stripped that net and routed again in the same session:

===========  ===========
Pass         Violations
===========  ===========
0            36,796
1            3,406
2            2,555
3            1,518
4            1,477
5 to 30      1,477
===========  ===========

Passes 5 to 30 took no time each and changed nothing. The violations
left were 405 shorts, 561 end-of-line keep-out, 232 metal spacing, 163
cut spacing, 108 end-of-line spacing and 8 cut shorts, 895 of them on
M2, 172 touching the supply rails, all in the strip's centre (x 250 to
650 um, y 150 to 250 um) on nets of the output crossbar and the
emitter: the place and kind of R34's stalled second route (1,277).

3. What follows
===============

Three rounds (R35, R36, R37) stopped on DRT-1231 at scan pins of
``u_issue_alloc/count[1][*]``, nets the round had not touched, each in
the session that had also run the incremental global route with new
cells; pin access had found an access point for every pin. The top's
base route of R34, from guides in a session of its own, never met it
and converged in seven passes, while both routes that kept untouched
wires beside the new ones stalled in the strip's centre.

The round was therefore split into two sessions (commit 00941c8): the
repair session writes the legalized database and ends, and a route
session reads it, removes the wire of every signal net and routes from
the guides. A route of that kind from R37's legalized database was
started (34,677 violations after its first pass) and ended unfinished
with the session, so this run has no routed result; R38 takes the
split round on a top rebuilt from the RTL of record.
