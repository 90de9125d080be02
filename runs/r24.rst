=======================================================
R24 I/O ECO on the repaired base: causes and fixes
=======================================================

Run R23's I/O ECO on the base of commit ``fe22a01`` missed flat setup at SS
by 17.5 ps on three prediction outputs, kept its partition clock pins 10.9 ps
apart at SS and 10.2 ps at FF, and moved clock arrivals by up to 27.53 ps.
This run read that layout, found two causes, and tried the ECO again on the
same base. With both fixes the ECO meets flat timing, the partition clock
pins and the change goal, and moves clock arrivals by 11.07 ps at most.
Arrivals still move by more than the project's 0.5 ps, so
``eco_clock_arrivals`` stays open.

Every trial started from run R23's routed base (build of ``fe22a01``), with
the partitions of run R23 and 4 threads unless said otherwise. The ECO's own
figures are those of its summary, on the router's extraction.

Causes
======

Data path. Every failing output went from the slice east to a slew buffer
at the slice's east edge and back west past the slice to its moved pin. The
worst path (flat timing at SS) was::

    655.0 ^ u_pred_out.main_data[89]$_DFFE_PP_/CLK     x = 415 um
    760.9 v rebuffer597/Y                               x = 415 um
    798.0 v load_slew4714/Y                             x = 459 um
    908.7 v eco_repeater5210456/Y                       x = 367 um
    999.3 v output3927/Y                                x = 273 um
    -17.5   slack (VIOLATED)

Only the chain cells east of the slice's region were mirrored, so the slew
buffers inside the region at x = 459 um stayed. Each sent its output 44 um
east and back, about 30 ps at SS. Eight of the nine worst outputs had such a
buffer, and the ninth went east to a repair buffer at x = 452 um.

Clock coupling. ``scripts/clock_coupling.py`` on run R23's layout gave
+51.35 fF of coupling on the clock nets from the nets of the repair's new
cells, +37.78 fF of it on the own tree. The own tree's wires to the output
slice (``clk_own``, ``clknet_2_1_0_clk_own`` to ``clknet_5_7__f_clk_own``)
gained +39.2 fF of coupling together. Their new neighbours ran on the next M6 track, 32 nm
away, over x = 408 to 458 um, for example ``net602`` beside ``clk_own`` for
40.6 um. These wires cross the hub, and every clock wire piece that entered
the hub lost its keep-out over its whole length (``--halo-skip-whole``), so
the keep-outs over the slice were gone too. The partitions' branches lost
51.62 fF, because long M6 nets released around changed cells were routed
again away from them, and the tiles' pins came 7.6 to 9.1 ps earlier at SS
while the predictor's stayed.

Fixes
=====

Every chain cell east of the predictor's middle is now mirrored about it
(297 of 297 chain cells, against 271), and the clock keep-outs are cut only
inside a box from 5 um west of the slice to the hub's east edge (x = 386 to
424 um), without ``--halo-skip-whole`` (commit ``3524ee3``).

Trials
======

The trials are given in the following table. Setup and hold are at SS and
FF in ps, the ECO's own figures unless marked (s) for the sign-off command
with ``--only timing,frozen`` or (f) for flat timing on that extraction. The
goal's sum counts a resized and moved cell twice, as the sign-off command
does.

================================ ============== ============ ============ =========== =====================
Trial                            Route          Setup / hold Arrivals     Partition   Goal's sum, other
                                                             moved (ps)   pins (ps)
================================ ============== ============ ============ =========== =====================
R23's ECO                        no marker      -17.5 (f) /  27.53        10.9 / 10.2 1,282
                                                +1.7 (f)                  (f)
keep-outs cut only at the hub    84 markers at  n/a          n/a          n/a         n/a
(396 to 424 um)                  x = 391.5 to
                                 392.5 um
chains mirrored, R23's keep-outs no marker      +27.4 (s) /  28.78        n/a         slew 357.2 ps at
(8 threads)                                     +9.2 (s)                              ``rdata_q[11]``
both fixes                       no marker      +31.5 (s) /  11.07        9.1 / 7.0   1,167
                                                +12.9 (s);                (f)
                                                +33.4 (f) /
                                                +3.8 (f)
both, and released nets' own     no marker      +25.7 (s) /  10.96        8.3 / 6.4   1,201, slew 331.1 ps
wires left open in the keep-outs                +13.0 (s)                 (f)         at ``rdata_q[5]``
================================ ============== ============ ============ =========== =====================

Cut only at the hub, the keep-outs of the own tree's wires between the
slice's west edge (x = 391 um) and the hub closed the way out of the slice,
and the first route stopped with 84 markers along x = 391.5 to 392.5 um. The
mirrored chains alone gave the outputs 104.7 ps of setup on the ECO's own
view, but the repair's nets still ran beside the own tree's wires, and the
slew of a held net from tile 2's configuration port broke the limit. With
both fixes, the own tree's coupling changed by -11.86 fF (+9.94 fF in run
R23) and the own branch's by +0.33 fF (+7.59 fF). Leaving the released
nets' own wires open in the keep-outs, to keep the branches' coupling,
brought the pins 0.8 ps closer, but cost 5.8 ps of setup at sign-off and
broke the slew limit on the same port, so it was not kept.

The flat timing at SS of the chosen trial is limited inside the tiles
(+33.4 ps, as in the base), with no top path among the 50 worst. Its
partition clock pins lie at 320.3 to 329.4 ps at SS and 240.5 to 247.5 ps at
FF. ``make eco-clock`` found 183 of 183 clock nets unchanged, and 3,931 of
4,434 clock arrivals moved by more than 0.5 ps, the largest by 11.07 ps at
SS at ``u_tile1``'s clock pin, because long nets routed again beside
changed cells left the partitions' branches.

Sign-off
========

The ECO of commit ``3524ee3`` was built again by ``make eco-final`` with 4
threads, which gave the chosen trial's DEF byte for byte, and signed off in
full with ``--record`` (23.5 minutes with ``-j 12``). Flat timing and the
clock report of ``make signoff`` then ran on that run's extraction. The
figures are given in the following table against those of run R23.

================================= =========================== ===========================
Figure                            Run R23                     Run R24
================================= =========================== ===========================
Verdict                           SIGNOFF PASS                SIGNOFF PASS
Setup SS / hold FF, ps            +31.4 / +10.4               +31.5 / +12.9
Setup FF / hold SS, ps            not in run R23's record     +216.6 / +38.9
Change goal's sum                 1,282 of 1,286              1,167 of 1,286 (383 added,
                                                              466 resized, 318 moved)
Placed cells, cell area           14,275, 2,039.8 um2         14,181, 1,999.2 um2
Power                             162.60 mW                   162.57 mW
Worst slew at SS                  248 ps                      263 ps
IR drop                           1.49%                       1.49%
Flat func SS / FF hold, ps        -17.5 / +1.7                +33.4 / +3.8
Flat shift SS / FF, ps            +584.8 / +743.1             +584.6 / +743.0
Partition clock pins, SS / FF     10.9 / 10.2 ps              9.1 / 7.0 ps
Largest clock arrival shift       27.53 ps                    11.07 ps
================================= =========================== ===========================

The last line of the sign-off run::

    SIGNOFF PASS kfp_top_eco: 30 passed; not applicable: antenna, rebuilt, faults, record

Not run or not met
==================

- ``make eco-clock`` still fails: 3,931 of 4,434 clock arrivals move by
  more than the project's 0.5 ps.
- The other levels were not signed off again in this run. Their layouts are
  those of run R23.
- The trial with released nets' wires open in the keep-outs and the one
  with the keep-outs cut only at the hub were not signed off.
- The chosen trial's flat hold at FF, +3.8 ps, is the least margin of the
  design, on a path from the predictor into the output slice.
