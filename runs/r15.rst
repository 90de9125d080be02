==================================================
R15 Release run of 5b7ea73, held routes of the ECO
==================================================

The build folders of run R14 were lost with the machine. ``SIGNOFF_FLAGS=
--release make signoff`` ran on a clean clone of commit ``5b7ea73``, build
folder empty, on a machine that also ran the ECO trials below.

Release run of 5b7ea73
======================

The steps of ``make signoff`` and their wall times were these::

    PASS  tile_layout           105 s
    PASS  pred_layout            41 s
    PASS  top_layout            134 s
    PASS  eco_layout            177 s
    FAIL  eco_clock               6 s
    PASS  views                  74 s
    PASS  signoff_kfp_pred      950 s
    PASS  signoff_kfp_tile     2326 s
    PASS  signoff_kfp_top      3415 s
    PASS  signoff_kfp_top_eco  3486 s
    PASS  scan_shift             19 s
    PASS  flat_timing            21 s
    PASS  clock_report           23 s
    PASS  eco_flat_timing        21 s
    FAIL  eco_clock_report       17 s
    PASS  fourstate               1 s
    PASS  tile_latency          128 s
    PASS  targets                 1 s

Every configuration gave SIGNOFF PASS under the release bars, and every
figure equals run R14's: tile +33.8 / +8.5 ps, predictor +31.3 / +8.7 ps,
top +76.6 / +13.2 ps, ECO (full reroute) +41.3 / +14.1 ps and 1,225 changed
cells (setup at SS, hold at FF). Flat timing of the base gave func SS
+33.4 ps and FF hold +8.5 ps, with the partition clock pins 7.8 ps apart at
SS and 7.4 ps at FF. The ECO's clock checks missed as in run R14: 64 of 178
clock nets routed again, arrivals moved by up to 27.04 ps (``u_tile2`` at
SS), partition pins 15.4 ps apart at SS.

Clock arrivals of the full reroute
==================================

Cause. The trunk's nets lost no cell, but their wires were routed again and
gained load. On the path to an own register of the output slice at SS (base
against ECO, from the router's extraction)::

    clk_trunk_buffer_3/Y   15.38 fF  32.32 ps   ->  20.68 fF  32.26 ps
    clk_trunk_buffer_4/Y   31.60 fF  32.71 ps   ->  35.11 fF  39.49 ps
    clk_own_buffer_0/Y     12.54 fF  45.09 ps   ->  13.84 fF  48.31 ps
    clock at u_pred_out.main_data[112]  574.52 ps  ->  592.63 ps

The held route of run R13 kept every clock wire but moved arrivals further.
Its held clock wires are special nets, which carry no non-default rule, so
the router laid new wires at the least spacing beside the tree's
double-spaced nets. Trial A below reproduced it on this base: the wires of
``clknet_3_1_0_clk_own``, which runs 200 um along the south channel on M6,
gained 14 fF of coupling, and arrivals moved by up to 45.94 ps.

Held-route trials
=================

Each trial is the ECO stage in the held way on the base of this run, with
the moved outputs repaired 120 ps inside their budget and the repair hook,
as in the full reroute. Keep-outs are blockages of some tracks beside held
clock wires on M4 to M7, on their own layer, in the routing session only.
The hub box is x = 396 to 424 um, y = 0 to 18 um; the free box (x = 398 to
422 um, y = 0 to 14 um) routes every signal net in it again. Figures are the
router's timing on extraction (ps) and the router's count of changed cells.

===== ======================================= ============ ====== ====== ======= ========
Trial Keep-outs                               Markers      Setup  Hold   Cells   Arrival
                                                           SS     FF             shift
===== ======================================= ============ ====== ====== ======= ========
A     none                                    0            -15.5  +7.6   1,150   45.94
B     2 tracks, trunk nets                    381          n/a    n/a    n/a     n/a
C     1 track, trunk and tree nets            4            n/a    n/a    n/a     n/a
E     C, nets on partition pins held          31 (hub)     n/a    n/a    n/a     n/a
F     E on every clock net                    150 (hub)    n/a    n/a    n/a     n/a
G     E, none on wires reaching the hub       27 (hub)     n/a    n/a    n/a     n/a
I     G, free box                             39 (hub)     n/a    n/a    n/a     n/a
J     F, none on wires reaching the hub,      0            +50.7  +8.8   945     15.95
      free box
K     J with 2 tracks                         0            +14.8  +10.4  n/a     13.13
L     J, hub box x = 403 to 415 um            0            -7.8   +8.8   n/a     14.78
M     J, keep-outs cut at the hub box only    106          n/a    n/a    n/a     n/a
N     M with 2 tracks                         43           n/a    n/a    n/a     n/a
O, P  M, larger hub or free box               50, 67       n/a    n/a    n/a     n/a
R     O, 6 rounds of 24 iterations            71           n/a    n/a    n/a     n/a
===== ======================================= ============ ====== ====== ======= ========

Trial B's 381 markers were held wires inside their own keep-outs, a Short
or Metal Spacing between the net and an obstruction. The route step now
counts only markers that name a routed net, and trial C left 4: two nets
released beside a changed cell could not reach their partition pins past a
keep-out, so nets on partition pins stay held. Every other marker lay in the
hub, where the moved chains cross the tree's root, at x = 390 to 410 um.
Trial J routed with no marker only when a clock wire that reaches the hub
box kept no keep-out along its whole length; cutting the keep-outs at the
box (M to R) did not close. J is the ECO now (commit ``b055a39``), with the
largest setup margin; K moved arrivals by 2.8 ps less but kept 36 ps less
setup. Trials Q and S rebuilt J with the committed scripts and gave the
same figures.

Held ECO: sign-off and flat timing
==================================

``make eco-clock`` on trial S: 178 clock nets compared, 0 differ; 4,426
clock arrivals compared, largest shift 15.95 ps at SS
(``u_pred_out.main_data[83]``), 2,962 of them over 0.5 ps, so it fails. The
partition pins moved by -0.3 to -4.9 ps, the slice's registers by up to
15.95 ps through the coupling of ``clknet_3_1_0_clk_own``, whose wires reach
the hub and keep no free track (27.97 to 36.00 fF).

``signoff run signoff/kfp_top_eco.toml --record`` with every check but
mutants and DRC, on trial S (``-D eco=``), at commit ``b055a39``: 28
checks passed (antenna, rebuilt not applicable), SIGNOFF PARTIAL. Setup
+38.3 ps at SS, hold +4.6 ps at FF, 1,218 changed cells by the sign-off
command's count (945 by the router's: 481 added, 454 resized, 10 moved; the
counts were not reconciled), power 162.63 mW, the bench's figures unchanged.
Its figures are in ``runs/signoff.csv`` (commit ``5b53b49``). A first run
failed its grid check: fill placed after the DEF was read back was on no
supply net, since a DEF holds no supply rules; the last step now gives them.

Flat timing of trial S on that extraction (ps):

====== ====== ========= =========
Mode   Corner Setup     Hold
====== ====== ========= =========
func   SS     +10.6     +25.2
func   FF     +149.4    +2.1
shift  SS     +658.5    +25.2
shift  FF     +793.5    +2.1
====== ====== ========= =========

The worst hold at FF is a path from the predictor into the top's output
slice. The partition clock pins lie 5.1 ps apart at SS (319.1 to 324.2 ps)
and 5.0 ps at FF, against 10 ps, and the clock report passes.
