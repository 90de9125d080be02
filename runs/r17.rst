======================================================================
R17 Diagnosis of the ECO's clock arrival shifts (run R16's extraction)
======================================================================

The I/O ECO of run R16 keeps every clock cell and wire of the base, yet
2,962 of its 4,426 clock arrivals move by more than 0.5 ps (1,503 at SS,
1,459 at FF). This record traces those shifts to the coupling of the clock
nets in that run's data. Nothing was built or timed again.

Inputs and method
=================

The ECO's finish step extracts the routed ECO once, writes
``build/kfp_top_eco/io/io.spef``, reads it back for both corners and only
then writes ``arrivals.txt``. Its prepare step did the same on the base for
``base.spef`` and ``base_arrivals.txt``, so both arrival files come from one
extraction method. ``moved.spef``, the repair's input, was not used. The NETS
section of ``io.def``, from which ``io.spef`` was extracted, equals that of
the ECO's ``final/final.def``.

``scripts/clock_coupling.py`` reads the two DEFs, the two SPEFs, both arrival
files and the ECO's lists of moved, repaired and released nets. It sums each
clock net's coupling by aggressor net in base and ECO and classifies every
changed pair. For the nets with the largest change it then finds, on the
DEF wires, where each aggressor runs beside the clock wire (same layer,
parallel, within 10 tracks) or over it (next layer). Its output for run R16
is committed as ``runs/r17_clock_coupling.txt`` and was made by::

    python3 scripts/clock_coupling.py build/kfp_top/final/final.def \
        build/kfp_top_eco/final/final.def --work build/kfp_top_eco/io \
        --tech-lef $PLATFORM/lef/asap7_tech_1x_201209.lef \
        --out runs/r17_clock_coupling.txt

The aggressor classes are given in the following table.

=========== ===================================================================
Class       Aggressor net
=========== ===================================================================
output      a net of the moved output chains (``moved.nets``), new route
buffer      a net driven by one of the 481 cells that the repair added
repaired    another net that the repair routed again (``repaired.nets``)
removed     a moved chain net whose coupling to the clock net is gone, that
            is its old route towards the east third
released    a net routed again because it has a wire in the free box at the
            hub or M1 to M3 wires within 1 um of a changed cell
            (``*.released``)
held        a net whose wires were held, clock nets included
=========== ===================================================================

A net is listed when a clock pin on it or below it moves by more than
0.5 ps, which gives 127 of the 178 clock nets. The other 51, the whole
``clk_reg`` tree among them, move their pins by 0.49 ps at most.

Coupling of the clock nets
==========================

Over the 127 listed nets the coupling fell by 35.36 fF and the total
capacitance by 16.54 fF, because the extraction gives more capacitance to
ground where a neighbour has left. Two changes of opposite sign set the
arrivals. The output slice's registers arrive later (up to +15.95 ps at SS
and +12.38 ps at FF) because two own-tree nets above them gained load.
Four of the five partition pins arrive earlier (-2.18 to -4.95 ps at SS,
``u_tile0`` -0.28 ps) because their branches lost it. The 15 nets with the
largest change are given in the following table (fF). The shift is the
largest at SS at any pin on or below the net, in ps. Spans are in um.

========================== ===== ===== ====== ====== =========================== =====================================
Net                        cc    cc    Change Shift  Aggressors by class         Clock wire, and where the change sits
                           base  ECO          SS
========================== ===== ===== ====== ====== =========================== =====================================
``clknet_3_1_0_clk_own``   14.11 22.15 +8.04  +15.95 buffer +7.59, repaired      M6 x 262-462, y 5.4-9.7; gain on M6
                                                     +0.89, output +0.22,        x 390-462, y 5.1-6.0, 0.032 um away
                                                     released -0.62
``clknet_6_8__f_clk_own``  5.20  12.12 +6.92  +15.95 buffer +8.06, output +1.68, M6 x 390-464, y 4.5; gain on M6
                                                     repaired +0.39, released    x 400-449, y 4.1-4.7, 0.032 um away
                                                     -2.67
``clknet_leaf_83_clk_own`` 7.20  0.68  -6.53  +9.43  released -5.13, removed     M6 x 428-463, y 4.0; loss on M6
                                                     -1.44, held +0.35           beside it, y 3.7-4.1
``clk_u_tile3_0``          10.38 4.64  -5.74  -3.92  released -6.12, removed     M6 x 427-524, y 5.8-6.5; loss on M6
                                                     -0.70, held +1.08           x 427-508, y 5.6-6.3
``clknet_leaf_84_clk_own`` 5.81  0.99  -4.82  +9.72  released -4.66, removed     M6 x 431-464, y 1.3-7.1; loss on M6
                                                     -0.52, held +0.35           x 433-464, y 2.9-4.0
``clk_u_pred_0``           9.50  5.13  -4.37  -4.95  released -6.25, removed     M6 x 427-524, y 5.8-6.0; loss on M6
                                                     -0.35, held +2.22           x 427-524, y 5.3-6.2
``clk_u_tile1_0``          8.92  5.60  -3.32  -4.50  released -4.64, held +1.33  M6 x 427-509, y 6.1-6.4; loss on M6
                                                                                 x 427-481, y 5.7-6.7
``clk_u_tile1_1``          11.99 9.06  -2.93  -4.50  released -4.62, held +1.69  M6 x 410-465 and M4 x 410-509, y 5.8
                                                                                 to 6.4; loss on M6 and M4 beside it
``clk_u_pred_2``           18.03 15.31 -2.72  -4.95  released -6.45, held +2.61, M6 x 390-509, y 5.1-10.0; loss on
                                                     buffer +1.23, removed -0.11 M6 x 392-462, y 4.7-6.8
``clk_own_0``              6.05  3.51  -2.54  +15.95 released -3.04, held +0.37, M6 x 328-391, y 5.5-5.7; loss on M6
                                                     output +0.13                x 331-391, y 5.1-6.1
``clknet_leaf_88_clk_own`` 2.59  0.35  -2.24  +11.25 released -1.16, removed     M4 x 449-463, y 1.8-7.3; loss on M4
                                                     -1.08                       x 449-463, y 4.3-7.3
``clknet_leaf_82_clk_own`` 5.32  7.46  +2.14  +15.95 buffer +1.74, output +1.53, M6 x 391-425, y 1.0-7.1; gain on M6
                                                     released -0.60, repaired    x 391-423, y 3.5-4.1, 0.032 um away
                                                     -0.43
``clknet_leaf_90_clk_own`` 2.37  0.25  -2.12  +10.90 released -1.59, removed     M4 x 451-464, y 1.1-3.0; loss on M4
                                                     -0.65, buffer +0.12         beside it
``clk_u_tile2_1``          11.57 9.55  -2.02  -2.18  released -4.31, buffer      M6 x 344-434, y 5.1-6.4; loss on M6
                                                     +1.08, repaired +0.89,      and M4 x 344-442, y 4.5-6.4
                                                     held +0.32
``clknet_leaf_86_clk_own`` 2.55  0.68  -1.87  +10.80 released -2.08, buffer      M4 x 445-463, y 2.3; loss on M4
                                                     +0.57, removed -0.24        beside it
========================== ===== ===== ====== ====== =========================== =====================================

The gains sit where a clock wire enters the hub box (x = 396 to 424 um,
y = 0 to 18 um). The ECO's route gives such a wire piece no keep-out along
its whole length, and ``clknet_3_1_0_clk_own`` and ``clknet_6_8__f_clk_own``
have 82.3 and 72.7 um of M4 to M7 wire in such pieces. The repair's new
buffer nets (``net721``, ``net666``, ``net733``, ``net554``, ``net722``) and
the chain repeater ``eco_repeater65`` were routed on the next M6 track,
0.032 um from them, at y = 4.1 to 6.0 um between x = 399 and 449 um, in the
hub and the slice's region. On the two nets the repair's buffers gave
+15.65 fF, the moved chains +1.90 fF. The report shows it thus::

    clknet_6_8__f_clk_own  cc 5.20 -> 12.12
        wire M6   x 389.8-464.0 y 4.5-4.5              74.3
        buffer    net721                         0.00 ->   2.64 ( +2.64)
            M6       x 399.7-439.6 y 4.2-4.7              26.8 gap 0.032
        output    eco_repeater65_net10620        0.00 ->   1.68 ( +1.68)
            M6       x 403.1-441.6 y 4.1-4.6              21.5 gap 0.032

The losses come from released nets. The branches ``clk_u_*`` and the trunk
carry no non-default rule, so in the base signal wires ran on the next M6
track beside them, 0.032 um away. Most of these are read-back nets of tiles
2 and 3 behind their rebuffers (``net1000``, ``net977``, ``net1059``,
``net944`` into the read-back registers ``u_reg.u_cfg_tile2`` and
``u_cfg_tile3``), which run along the south channel from x = 325 to 465 um
at y = 4.2 to 7.1 um. They cross the free box at the hub (x = 398 to 422 um,
y = 0 to 14 um), so they were routed again. Outside the hub the one-track
keep-out on M4 to M7 kept them off the tracks beside the clock wires, and
along the wires that enter the hub the router did not put them back there
either. Where such a wire left the space between two parallel branches,
the branches now couple to each other instead, by 0.5 to 1.4 fF a pair
(the held class). The trunk lost its neighbours the same way, for example
``net4870`` beside ``clk_trunk_3`` on M6 at x = 246 to 332 um. The own-tree
leaves east of the hub (``clknet_leaf_83`` to ``_91``) lost coupling the
same way, but they hang below ``clknet_3_1_0_clk_own`` and
``clknet_6_8__f_clk_own`` like the leaves at the hub, so their registers
still arrive 9.4 to 12.0 ps later at SS.

Totals by class
===============

The change over the listed nets, by aggressor class, is given in the
following table (fF).

========== ====== ======== ======== ========
Class      Pairs  Gained   Lost     Net
========== ====== ======== ======== ========
output     19     +5.61    0        +5.61
buffer     62     +29.13   0        +29.13
repaired   23     +3.00    -4.07    -1.07
removed    25     0        -6.60    -6.60
released   296    +18.53   -91.10   -72.57
held       188    +14.59   -4.46    +10.13
all        613    +70.86   -106.22  -35.36
========== ====== ======== ======== ========

Of the 70.86 fF of added coupling, the new output routes give 5.61 fF (8%),
the repair 32.13 fF (45%, of which 29.13 fF on the nets of its new buffers),
the removed east-third routes nothing, and released and held nets the other
33.12 fF (47%). Of the 106.22 fF lost, 91.10 fF (86%) went with the
released nets. Every pair of the output class had no coupling in the base.
Their gains lie in the hub on M6 beside ``clknet_3_1_0_clk_own``,
``clknet_6_8__f_clk_own``, ``clknet_leaf_80`` and ``clknet_leaf_82``, on M2
and M3 at the new pins (x = 272 to 282 um) beside ``clknet_leaf_56`` and
``_57``, and three tracks away (0.160 um between edges) beside
``clk_own_0``, ``clk_trunk_3`` and ``clknet_5_2_0_clk_own``.

By part of the tree, the net change is -2.37 fF on the 5 trunk nets,
-21.98 fF on the 16 branch nets (released -34.71, held +7.92, buffer +7.41),
-3.85 fF on the 7 own-branch nets and -7.16 fF on the 98 own-tree nets
(buffer +20.54, output +5.26, released -30.03, removed -5.44).

Removed east-third routes
=========================

The moved chains' old routes, which ran from the slice east to the pins in
the east third, lost 6.60 fF of coupling on 25 pairs with 21 nets. Only 7
of those nets reach x = 568.5 um. The largest are ``net4526`` (1.76 fF, M6
and M5 at x = 452 to 568 um), ``net4550`` (0.74 fF, M6 at x = 456 to
574 um) and ``net4533`` (0.50 fF, M2 and M4 at x = 451 to 570 um), all
beside own-tree nets east of the hub or ``clk_u_tile3_0``. No moved net
kept part of its coupling to a clock net, so no pair mixes an old and a new
route. In the base these routes held 11,675 um of M4 to M7 wire between the
hub and the east third, yet they gave only 6% of the coupling that the
clock nets lost.

Where the changed routes run
============================

Wire on M4 to M7 in the south channel (y < 12 um) is given by x band in the
following table (um). The bands are the west third (0 to 284.3), west of
the hub (284.3 to 396), the hub (396 to 424), east of the hub (424 to
568.5) and the east third.

================== ==== ======= ======== ======= ======== =======
Wires              Nets W third W of hub Hub     E of hub E third
================== ==== ======= ======== ======= ======== =======
trunk              5    288.3   116.4    28.3    3.2      0
branches           16   0       209.7    135.5   635.9    157.0
own branch         7    0       172.2    0       0        0
own tree           98   687.5   478.2    185.1   499.8    89.8
moved chains, base 397  0       7.1      270.9   11,674.9 836.4
moved chains, ECO  485  1,982.1 6,604.5  465.8   685.9    0
repair's nets, ECO 959  140.9   3,362.6  2,818.4 2,378.6  0
================== ==== ======= ======== ======= ======== =======

The moved outputs now run west of the hub. The clock nets with more than
30 um of wire there are the trunk nets ``clk_trunk_3`` and ``clk_trunk_4``,
the branches ``clk_u_tile0_0``, ``clk_u_tile0_1``, ``clk_u_tile1_2``,
``clk_u_tile2_0`` and ``clk_u_tile2_1``, the own branch ``clk_own``,
``clk_own_0`` and ``clk_own_2``, and the own-tree nets ``clknet_0``,
``clknet_2_1_0``, ``clknet_3_1_0``, ``clknet_5_2_0``, ``clknet_6_6__f`` and
``clknet_6_7__f`` (``clknet_3_1_0_clk_own`` with 116.6 um, on M6 at
y = 5.4 to 9.7 um). Beside the clock wires there that keep a keep-out, the
new chain wires that couple at all run three tracks off and added little.
The repair's nets crowd the hub and the slice's region. The clock wire
pieces that enter the hub have no keep-out, and some of them reach far
west, so the repair's nets ran on the next track beside them there too
(``net766`` beside ``clk_u_tile1_2`` on M6 at x = 371 to 410 um,
y = 10.3 um). Those nets are ``clknet_3_1_0``, ``clknet_6_8__f``,
``clknet_leaf_79`` to ``_82``, ``clk_u_pred_2``, ``clk_u_pred_pin``,
``clk_u_tile1_1``, ``clk_u_tile1_2``, ``clk_u_tile2_0``, ``clk_u_tile2_1``
and ``clk_trunk_4``.
Every change of note lies in the south channel at y = 1 to 10 um, on M6
for the trunk, branches and upper own tree and on M4 and M6 for the slice's
leaves.

Implications for a base designed for the ECO
============================================

The moved outputs' own routes set little of the shift (5.61 fF of the
70.86 fF added). Two features of the base set the rest, and a base laid out
for the ECO would need both changed.

#. The own-tree nets that feed the slice (``clknet_3_1_0_clk_own``,
   ``clknet_6_8__f_clk_own`` and ``clknet_leaf_79`` to ``_82``) run on M6
   through the hub at y = 4 to 6 um, where the repair places and routes its
   buffers. Their tracks there would have to be kept free or shielded in the
   base, or those nets routed clear of the hub and the slice's region.
#. The trunk and branch wires (``clk_trunk_3``, ``clk_trunk_4``,
   ``clk_u_*_0`` to ``_2``) and ``clk_own_0`` have single-spaced signal
   neighbours in the base on M6 at y = 4.2 to 7.1 um from x = 240 to
   525 um, many of them nets that cross the hub. Any ECO that routes those
   neighbours again with a keep-out removes that coupling. In a base routed
   with the same one-track keep-out, or with a non-default spacing on these
   nets, the ECO would find no such neighbour to take away.

The removed east-third routes contribute 6.60 fF and need no provision.

Not checked
===========

No timing was run on changed parasitics, so the share of each class in the
arrival shifts is inferred from capacitance alone. Coupling that the
extraction folds into ground capacitance is not attributed to any
aggressor, which is why the total capacitance fell by 16.54 fF while the
coupling fell by 35.36 fF. The partitions' own clock nets are not in the
top's SPEF and were not read. The geometry is taken from the DEF wires at
default widths and is a guide to where a coupling sits, not an
extraction. Neither remedy above was tried.

Change count
============

The sign-off command counted 1,218 changed cells in run R16 and the ECO's
own summary 945. Both come from the same cells. The ECO's summary counts a
cell once, as added, else resized, else moved. The sign-off figures
``cells_resized`` and ``cells_moved`` overlap, and the goal adds them, so a
cell that was resized and moved counts twice. The components of the two
routed DEFs, fill aside, give the following counts.

=============================== ============ =========== ==================
Change                          ECO summary  Sign-off    DEF comparison
=============================== ============ =========== ==================
Added                           481          481         481
Removed                         0            0           0
Resized                         454          454         454
Moved, master kept              10           283         10
Resized and moved                                        273
Counted                         945          1,218       945 cells
=============================== ============ =========== ==================

Of the 273 cells that were both resized and moved, 250 moved west with the
pins in the pin-move step (135 of the 139 output buffers, 82 ``rebuffer``
and 33 ``load_slew`` cells, 74 to 314 um) and were then resized by the
repair, and 23 were resized by the repair and shifted 0.054 to 3.4 um by
the legalizer. No tap, clock buffer or partition changed.

The limit's base is counted in the same units: 28,867 standard cells of
the predictor and 13,712 of the top, taps, fill and partitions aside, which
are the sign-off command's ``placed_cells`` figures of run R16. The top's
count includes its 24 fixed clock buffers. 3% of 42,579 is 1,277. The sum
that the goal judges is an upper bound on the distinct cells changed, so
the goal errs on the safe side.
