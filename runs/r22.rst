=====================================================
R22 Detours of the I/O ECO on base 1.2, and their fix
=====================================================

Run R21 gave base 1.2, whose top clock nets keep one free track beside every
wire on M4 to M7 (specification, section 11.4). It also gave an I/O ECO on
that base that routed with no marker once keep-outs were lifted near its
markers, but missed setup by 102.4 ps on two detoured nets. This run read
those two nets, tried to fix the cause, and tried the ECO again under the
limits of release 1.2. No ECO met them, so release 1.1 stays the released
design and release 1.2 was not made.

Every trial ran on R21's base 1.2 (trial build of commit ``52d2b03``, the
partitions of release 1.1). The scripts are those of commit ``09ad85b``, and
the commit after it returns the flow to release 1.1's. The ECO figures are
the ECO's own summary on the router's extraction. The sign-off command, flat
timing and the release run were not run on any ECO of this run.

Detour diagnosis
================

The two nets that missed setup in run R21 lie on one path, from
``u_pred_out.main_data[93]`` to ``pred_tdata[83]``. Both join buffers that
the repair put into the output slice's rows under the predictor (y = 6.5 to
7.3 um). ``net875`` runs from ``rebuffer678/Y`` (x = 416.6 um) to
``load_slew55/A`` (x = 396.4 um), and ``net294`` from ``load_slew55/Y`` to
``load_slew94/A`` (x = 377.8 um). The first buffer comes from the setup
repair and the other two from the slew repair. The pins of each net were
21.1 and 19.0 um apart (half perimeter), but the wires were 329.1 and
338.9 um long. Each net went straight up M7 over ``u_pred`` to the north
channel (y = 158.5 um), crossed there on M2, M4 and M6, and came back down
M7. At SS those two nets took 136.3 and 167.0 ps of the path.

``scripts/eco_span_tracks.py`` counted the tracks of the direct way in the
held DEF of R21's second route (committed output
``runs/r22_detour_tracks.txt``). Over each net's x span, 75 to 123 tracks of
each of M2, M4 and M6 lay free in the south channel (y = 0 to 11.9 um).
Held signal wires took 32 to 131 tracks a layer. Clock wires and their
keep-outs took 50 to 77, and supply rails 39 on M2 and 10 on M6. These free
tracks leave out the 3,720 nets that the route itself took.

The detours came from the global route. The second route took 1,588
repaired nets and 2,132 released nets at once. Its first global routes
overflowed 5,648 tracks on 3,179 gcell edges, chiefly in the channel at the
hub. The router cut that overflow to 4 tracks by moving nets out of the
channel, over a partition on M7 and back through the north channel. The
route session had no timing, so the router did not weigh the nets by their
paths. In R21's final layout 25 nets ran more than 50 um beyond their pins'
half perimeter, 20 of them by 275 um or more. Only the two above missed
setup.

Three probes on R21's DEFs then showed what limits the route:

- Routed alone, with every other wire of R21's layout held, the two nets
  took 26.0 and 75.1 um and left no marker.
- With timing loaded in the route session, the global route weighs nets by
  slack. With R21's repaired nets it still sent 11 nets of the moved
  outputs' paths out of the channel, ``net875`` among them.
- The 907 nets of the moved outputs' paths were routed first, with the
  2,132 released nets, and the other 681 repaired nets were left out. That
  route left no marker, and both nets took the direct way. The 681 nets
  then found 79 pins without an access point, because the first route's
  wires had closed them in.

So the direct way exists for a few nets at a time. It does not exist for
all the port nets together with the channel's other wires and the rule's
keep-outs.

Fixes tried
===========

The ECO's route step lists every net that runs more than 50 um beyond its
pins' half perimeter. It separates the nets on a moved output's path (from
each ``pred_*`` output back through buffers and inverters) from the others.
Two forms of a detour route were tried on those port nets: routing them
again alone after the route, with every other wire held, and routing them
before the rest of the route's nets, which then followed with them held.
Every lifted keep-out piece was listed with its clock net, layer, box and
length. The summary also gives the sign-off goal's sum, which counts a
resized and moved cell twice. The port margin is ``ECO_PORT_MARGIN``, the
amount by which the repair aims inside the outputs' 472 ps budget (release
1.1: 120 ps). The trials are given in the following table.

================================= ========= ===================================== ========================================
Trial                             Goal sum  Routes                                Timing (SS setup / SS hold / FF setup /
                                  (1,280)                                         FF hold, ps), arrivals
================================= ========= ===================================== ========================================
R21's ECO (before)                1,418     no marker; 25 nets detoured           -102.4 / +32.7 / +19.5 / +14.0,
                                                                                  5.17 ps
margin 120, port detours routed   1,405     first route: 18 port nets detoured,   not reached
alone after each route                      routed alone with 303 lifted pieces,
                                            8 still detoured; second: 175
                                            markers in the detour route
margin 100, the same              1,376     second detour route: 1,003 markers    not reached
margin 80, the same               1,326     second detour route: 1,151 markers    not reached
margin 60, detour route after     1,272     no marker; 11 port nets and 16 others -151.3 / +32.7 / +11.8 / +12.5,
the first route only                        detoured after the second route       4.57 ps
margin 40, the same               1,138     second route: 29 markers              not reached
margin 60, nets released 0.5 um   1,245     second route: 117 markers             not reached
around changed cells
margin 40, keep-outs on via       1,169     first route: the 18 detoured port     not reached
landings too, detoured port nets            nets took the direct way, 21 others
routed before the rest                      then detoured; second route: 2 pins
                                            without access point
================================= ========= ===================================== ========================================

A lower port margin took the goal's sum under the 1,280 allowed for base 1.2
(3% of the predictor's 28,867 and the top's 13,813 placed cells, taps, fill,
SRAMs and partitions aside, counted in base 1.2's routed DEFs). At
120 ps the sum was 1,405. R21's ECO, which changed 1,122 cells by its own
count, gives a sum of 1,418 once its 296 resized and moved cells count
twice.

Only the trial at a 60 ps margin with the detour route after the first route
routed with no marker. It missed setup by 151.3 ps at SS, from ``pred_tready``
to ``u_pred_out.main_data[75]``. On that path one net, from
``rebuffer814`` (fanout 9) to ``_12538_``, had left the channel and took
273.9 ps. That path starts at an input, so the detour list, which follows
the outputs' paths, did not take it. Its largest arrival shift was 4.57 ps
at SS (``u_dist.u_slice3.skid_data[56]``), against release 1.1's 15.95 ps.
Its 955 lifted keep-out pieces, 359.2 um in all, are committed as
``runs/r22_lifted.txt``.

The clock spacing check of the targets script (commit ``09ad85b``) reads
that list for the ECO. A signal wire within a clock wire's gap passes only
inside a listed piece of that clock net, and a lifted piece missing from the
committed list fails. On base 1.2 the check passed (183 clock nets, no
signal neighbour within the gap). On this ECO it failed with the list: 176
neighbours lay inside listed pieces, but 106 did not. 93 of those 106 lay
beside M4 landings of clock vias, which had no keep-out. With an empty list,
which ignores the lifts, the check failed with 282 neighbours and 955
unlisted pieces. Both outputs are committed as
``runs/r22_spacing_check.txt``. Keep-outs on via landings and jogs were then
added (the last trial), which raised the keep-outs from 1,078 to 3,952. That
trial did not route to the end.

Why the conditions were not met
===============================

Release 1.2 needed an ECO on base 1.2 that routes with no marker, keeps
the goal's sum within 1,280 and meets flat timing at release 1.1's margins
(+10.6 ps at SS, +2.1 ps at FF). No trial did all three. The cause is the
south channel at the hub. With the rule's keep-outs it has room for only
part of the ECO's port nets on their direct way. Each fix moved the
shortage rather than ending it: the detours moved to other port nets, or
markers and closed pins took their place. A fix at this cause needs more
tracks in that channel. That means moving the base's traffic out of the
south channel (run R18) or fixed neighbours beside the clock wires (design
review, finding C1). This job kept the partitions, the outline and the rule
unchanged, and neither was tried.

Not done
========

No ECO of this run was signed off, flat timing was not run on any, and no
release run was made. ``eco_clock_arrivals`` stands as in release 1.1
(15.95 ps). The detour route did not cover input paths. The trial with
keep-outs on via landings and jogs stopped in its second route, so the
spacing check was not run on it. The trial with nets released 0.5 um around
changed cells took the keep-outs on via landings from its second route on,
because the ECO's DEF tool changed while it ran; its first route had the
keep-outs beside wires only.
