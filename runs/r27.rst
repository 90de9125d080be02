=================================================================
R27 I/O ECO on run R26's base: change goal, flat timing, pins
=================================================================

The I/O ECO of run R26 failed the sign-off command's change goal (1,499
cells against 1,292), missed flat timing at SS by 8.3 ps on ``pred_tvalid``
and left the partition clock pins 11.8 ps apart at SS and 10.0 ps at FF.
This run read that layout, found four causes, and tried the ECO again on the
same base. With the fixes the ECO meets the change goal, flat timing and
the partition clock pins, and gives SIGNOFF PASS.

The levels were built again from commit ``d7941a3`` (``make THREADS=8
tile-final``, ``pred-final``, then ``make THREADS=4 top-final`` and
``eco-final``) into an empty build folder. The partitions are those of run
R23 and the base that of run R26: the ECO of commit ``d7941a3`` came out
with run R26's figures again (484 added, 661 resized, 354 moved, arrivals
moved by 10.25 ps), and flat timing on it gave -8.3 ps at SS on
``pred_tvalid`` again. Every trial below starts from that base's routed
database.

The ECO's own figures are those of its summary, on the router's
extraction, with the partitions as views. Where a trial was judged further,
its final DEF was written, the sign-off command ran with ``--only timing``
into a folder of its own, and ``tools/run_flat_timing.sh`` (flat timing and
the clock report) read that folder as the top's run.

Causes
======

``pred_tvalid``. Its chain starts at a NOR2 (``_09015_``), which the base
placed at the output slice's east edge (x = 462 um), beside the old pins.
The ECO mirrored only the chain's single-input cells, so the path ran from
the gate that drives the NOR2 (x = 389 um) 73 um east and back west past
the slice to the moved pin. Repair could not close it 120 ps inside the
budget, and flat timing missed by 8.3 ps::

    645.8 ^ u_pred_out.u_sync_port.sync_out_n$_DFF_PN0_/CLK
    770.2 ^ _09014_/Y (OA222x2)               x = 389 um
    827.5 v _09015_/Y (NOR2x2)                x = 462 um
    914.0 v eco_repeater9510136/Y (BUFx12f)   x = 388 um
   1012.1 v pred_tvalid (out)
     -8.3   slack (VIOLATED)

Margin. The moved outputs were repaired 120 ps inside their budget. The
ECO's view reads the router's extraction, which puts the own tree's clock
about 35 ps earlier at SS than the sign-off command's extraction does
(645.8 against 610.6 ps at the port synchroniser), and flat timing counts
the budget from a partition register. The moved outputs read 44 to 58 ps
worse in flat timing than in the ECO's view, so 120 ps repaired far more
than flat timing needs. With the head mirrored, the goal's sum fell from
1,226 at 120 ps to 1,050 at 80 ps and 936 at 60 ps.

``pred_tready``'s paths after the second route. The repair meets setup on
its view, and the second route then takes back 20 to 60 ps on the paths
from ``pred_tready`` into the slice's registers, varying from trial to
trial. Two causes were read from the layouts. The route session loaded no
timing, so global routing chose layers without slack in view: the enable
net ``net5146`` (25 pins, driven from x = 464 um to gates at x = 390 um)
runs on M6 for 71.6 um in the base, and once its driver was resized it came
back with 26.6 um of M2, 22.8 um of M3 and 37.5 um of M4, and 181 ps of
wire to its far sink. And the repair weakened a buffer of the same tree
(``rebuffer3290``, BUFx6f SLVT to BUFx4 LVT) where its estimate showed room,
which cost that path 40 ps once routed.

Partition pins. ``scripts/clock_coupling.py`` on the ECO with the head
mirrored and 60 ps gave -7.8 fF of coupling on ``clk_u_pred_0``, -8.1 fF on
``clk_u_pred_2`` and -6.4 to -7.1 fF on ``clk_u_tile1_*`` from nets that are
released beside changed cells and routed again away from the branches. The
pins of ``u_pred`` and ``u_tile1`` came about 9 ps earlier at SS and the
others 4 to 5 ps, and the pins ended 11.1 to 11.6 ps apart at SS.

Fixes
=====

- Each chain's head gate is mirrored with the chain, unless it is a
  register (commit ``ab6b4fd``).
- The moved outputs are repaired 80 ps inside their budget (commit
  ``ab6b4fd``).
- The route sessions load the timing views and constraints, the repair
  makes no cell smaller, and the signal nets within two tracks of the
  trunk's and the branches' wires stay held even beside a changed cell
  (``--keep-beside-nets`` of ``scripts/eco_def_nets.py``) (commit
  ``84c87ed``).

Trials
======

The trials are given in the following table. "Thr." is the router's
thread count, "Own" the worst setup slack at SS after the second route on
the ECO's view, "Sum" the goal's sum (a cell both resized and moved counts
in both terms), "Arrivals" the largest clock arrival shift on the router's
extraction (ps), and "Pins" the spread of the partition clock pins in flat
timing at SS and FF (ps). "Sign-off" is the sign-off command's setup at SS
and hold at FF with ``--only timing``, and "Flat" flat timing's setup at SS
and hold at FF (ps). Every trial routed with no marker. "Held" names the
clock nets whose signal neighbours stay held.

============================================ ==== ====== ====== ======== ============ ============ ==========
Trial                                        Thr. Own    Sum    Arrivals Sign-off     Flat         Pins
============================================ ==== ====== ====== ======== ============ ============ ==========
run R26's ECO (120 ps), built again          4    +12.6  1,499  10.25    +26.9/+14.1  -8.3/+8.3    11.8/10.0
                                                                         (R26)                     (R26)
60 ps                                        4    -4.9   1,295  9.83     n/a          n/a          n/a
80 ps                                        4    -25.4  1,380  10.51    n/a          n/a          n/a
head mirrored, 120 ps                        4    -56.9  1,226  9.56     n/a          n/a          n/a
head mirrored, 100 ps                        4    -9.8   1,106  10.21    -7.1/+14.2   n/a          n/a
head mirrored, 80 ps                         4    -3.3   1,050  8.92     +4.5/+14.2   +13.5/+6.8   11.1/9.6
head mirrored, 60 ps                         4    -7.7   936    10.03    +6.9/+14.7   +2.4/+8.3    11.6/10.5
head mirrored, 40 ps                         4    -3.9   551    10.32    n/a          n/a          n/a
60 ps, no free box in the hub                4    -18.4  930    8.54     n/a          n/a          n/a
80 ps, held u_pred, u_tile1                  3    -36.8  657    5.06     n/a          n/a          n/a
80 ps, held trunk, branches                  3    -51.0  1,033  2.70     n/a          n/a          n/a
80 ps, repair estimating wires on M2         3    -5.1   1,041  9.47     n/a          n/a          n/a
80 ps, a second repair and route             3    -37.6  1,082  9.54     n/a          n/a          n/a
as above, held u_pred, u_tile1               3    -47.1  734    4.67     n/a          n/a          n/a
80 ps, no cell made smaller                  3    -16.5  1,014  9.55     n/a          n/a          n/a
as above, held u_pred, u_tile1               3    +6.7   658    5.21     +11.3/+14.3  +3.7/+5.6    7.8/6.2
as above                                     4    -18.4  1,018  5.54     n/a          n/a          n/a
as above, held trunk, branches               3    -61.1  1,008  3.04     n/a          n/a          n/a
pred_tready 30 ps inside its budget          3    -3.1   1,439  9.06     n/a          n/a          n/a
as above, held u_pred, u_tile1               3    -10.3  1,132  5.31     n/a          n/a          n/a
nets over 40 um kept from the repair,        3, 4 +4.2   1,406  5.03     n/a          n/a          n/a
held u_pred, u_tile1
as above, over 60 um                         4    -15.8  1,430  4.88     n/a          n/a          n/a
as above, over 80 um                         4    -26.1  1,054  5.14     n/a          n/a          n/a
as above, over 40 um, 60 ps                  4    -8.5   1,030  4.92     n/a          n/a          n/a
timed route                                  4    +10.7  919    9.10     n/a          n/a          n/a
timed route, held u_pred, u_tile1            3, 4 +9.1   914    3.70     +3.8/+13.6   +9.0/+5.0    7.4/5.8
timed route, held trunk, branches            4    +29.0  929    3.10     +23.6/+14.7  +32.7/+5.5   6.4/6.2
(committed)
timed route, held u_pred, u_tile1, 100 ps    4    +30.4  1,058  3.26     n/a          n/a          n/a
============================================ ==== ====== ====== ======== ============ ============ ==========

From the row "no cell made smaller" on, every trial makes no cell smaller,
and from "timed route" on, the route sessions load timing. Each row with
"3, 4" gave the same DEF with both thread counts. The two rows of
``pred_tready`` 30 ps inside its budget also set its budget again from the
reference register found after extraction, which alone changed the result
of the trial above them from +6.7 to -18.4 ps. The "no cell made smaller"
trial with u_pred's and u_tile1's neighbours held, built again with 3
threads, gave the same DEF.

Untimed, the second route decided the trials: the same settings gave +6.7
ps with 3 threads and -18.4 ps with 4, and the output margin moved the
result by up to 50 ps in either direction. Loading the timing into the
route sessions gave the same layout with 3 and 4 threads and kept
``pred_tready``'s paths within 1 to 10 ps of the repair's figure. Holding
the neighbours of the trunk and every branch keeps every partition pin
within 1.4 to 2.6 ps of the base at SS on the router's extraction, all
later, and the largest clock arrival shift falls to 3.10 ps.

Sign-off
========

The ECO of commit ``84c87ed`` was built with ``make THREADS=4 eco-final``,
which gave the chosen trial's DEF byte for byte, and signed off in full
with ``--record``. The base's sign-off ran again in full, and both
partitions' too, since the top's run reads them; their figures equal those
of runs R23 and R26. Flat timing and the clock report then ran on the
sign-off runs' extraction, as ``make signoff`` runs them. The figures are
given in the following table against those of run R26.

================================= =========================== ===========================
Figure                            Run R26                     Run R27
================================= =========================== ===========================
Verdict                           SIGNOFF FAIL (change goal)  SIGNOFF PASS
Setup SS / hold FF, ps            +26.9 / +14.1               +23.6 / +14.7
Setup FF / hold SS, ps            n/a                         +225.9 / +38.6
Change goal's sum                 1,499 of 1,292 (484 added,  929 of 1,292 (294 added,
                                  661 resized, 354 moved)     330 resized, 305 moved)
Placed cells, cell area           14,479, 2,050.5 um2         14,289, 1,993.0 um2
Power                             162.76 mW                   162.75 mW
Worst slew at SS                  249 ps                      244 ps
IR drop                           1.49%                       1.49%
Flat func SS / FF hold, ps        -8.3 / +8.3                 +32.7 / +5.5
Flat shift SS / FF, ps            +561.9 / +731.8             +561.9 / +731.8
Partition clock pins, SS / FF     11.8 / 10.0 ps              6.4 / 6.2 ps
Clock wires (``make eco-clock``)  218 of 218 equal            218 of 218 equal
Clock arrivals over 0.5 ps        4,250 of 4,442, 10.25 ps    3,956 of 4,442, 3.10 ps
================================= =========================== ===========================

The last line of each sign-off run::

    SIGNOFF PASS kfp_tile: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
    SIGNOFF PASS kfp_pred: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
    SIGNOFF PASS kfp_top: 29 passed; not applicable: frozen, antenna, rebuilt, faults, record
    SIGNOFF PASS kfp_top_eco: 30 passed; not applicable: antenna, rebuilt, faults, record

Flat timing of the ECO revision is limited at SS by ``pred_tready``'s paths
into the output slice (+32.7 ps), 0.7 ps ahead of the tiles' own paths, and
its hold at FF by a path from the predictor into the top's output slice
(+5.5 ps). The moved outputs keep 46.5 ps or more at SS, ``pred_tvalid``
77.5 ps (a query of the same flat session for the ports' worst paths). The partition clock pins lie at 349.4 to 355.8 ps at SS and
258.2 to 264.4 ps at FF, 1.4 to 2.6 ps later than in the base on the
router's extraction. ``make views`` built and read back 11 views of the ECO
revision, 0 failed, and ``scripts/check_targets.py`` passed 18 of 18.

``make signoff`` on a clean clone
=================================

``make signoff`` ran on a clean clone of commit ``5def27b``, build folder
empty, in 106 minutes. The base and the ECO came out byte for byte equal to
the DEFs above, and each level's figures equal those given above. Its steps
and wall times were these::

    PASS  tile_layout           190 s
    PASS  pred_layout            87 s
    PASS  top_layout            252 s
    PASS  eco_layout            132 s
    FAIL  eco_clock               5 s
    PASS  views                  97 s
    PASS  signoff_kfp_pred     1148 s
    PASS  signoff_kfp_tile     2610 s
    PASS  signoff_kfp_top      3179 s
    PASS  signoff_kfp_top_eco  3215 s
    PASS  scan_shift             18 s
    PASS  flat_timing            19 s
    PASS  clock_report           17 s
    PASS  eco_flat_timing        18 s
    PASS  eco_clock_report       17 s
    PASS  fourstate               0 s
    PASS  tile_latency          137 s
    PASS  targets                 1 s
    signoff.sh: 17 passed, 0 open, 1 failed; logs in build/signoff-all

The one failed step is ``make eco-clock`` (3,956 differences), which
``signoff/pending`` lists as ``eco_clock_arrivals``. Every sign-off run gave
SIGNOFF PASS; their lock check found no locked copy beside that clone and
was not applicable there, and ``signoff lock`` in the working clone gave
LOCK PASS. Its ``--record`` runs
wrote the predictor's bench and power figures anew (symbol end 354,494 ns
against 354,610, power 31.73 mW against 31.71), within the record check's
2%, and ``runs/signoff.csv`` holds them.

Not run or not met
==================

- ``make eco-clock`` still fails: 3,956 of 4,442 clock arrivals move by more
  than 0.5 ps, by up to 3.10 ps, and ``signoff/pending`` carries this run's
  figures (``eco_clock_arrivals``).
- Untimed, the ECO's result turned on the router's thread count and on
  small changes of the repair's target (trials above). With timing loaded,
  3 and 4 threads gave the same layout for two settings; other thread
  counts were not tried.
- The ECO's own view still reads the router's extraction, whose own-tree
  clock is about 35 ps early against the sign-off command's, and the 80 ps
  margin of the moved outputs stands in for that difference; the ECO does
  not time on the sign-off command's extraction.
- The top's scan shift was not run on the ECO revision, whose scan chains
  the ECO does not change.
- No release run was made, so no release holds the RTL of commit
  ``4b3a37e``.
