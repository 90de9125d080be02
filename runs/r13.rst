===============================================================
R13 Clock plan at both corners, make signoff of both revisions
===============================================================

This run closes the two clock misses of runs R11 and R12 and rebuilds and
signs off every level and the I/O ECO by ``make signoff`` on a clean clone of
commit ``7e04b27``, build folder empty. The RTL is unchanged since
``af7170d``.

Cause and fix
=============

Tile port registers. The placement estimate misjudged single leaves of the
tile's tree by -12 to +4 ps against sign-off's extraction, so the port
registers spread over 29.4 ps (231.1 to 260.5 ps in R11). The global routes'
estimate reads every leaf 17 +- 2 ps late but keeps their order. The route
stage now pads each leaf whose port registers lie more than 20 ps ahead of
the latest (19 pads in the tile, none in the predictor).

Own registers. In R12 they came 41.9 ps (SS) and 43.9 ps (FF) after the
partitions' registers with no delay stage left to take out, and flat timing
missed hold by 19.3 ps. Their target is now the count-weighted mean of every
partition register, judged on the mean of SS and FF, and the own branch
loses whole stages until delay buffers can bring them in.

Trunk. Legalizing had spread the six buffers planned at the hub over 37 um,
which made the branch to ``u_tile2`` 60 um longer and 20 ps late at both
corners. Pads, which are cells, cannot even out wire at both corners: a
trial opened the pins to 15.2 ps at FF while they met at SS. The trunk's
buffers are now fixed on free sites, and the pads are planned for the wider
of the SS and FF spreads. No pad was needed.

Unrouted nets. A trial top came out with 245 unrouted nets, because hold
repair takes the wires off every net it tries and a trim round that kept no
cell skipped its route. Every unwired net is now routed and the stage stops
if one is left. The first clean run was stopped there and started again.

Results
=======

The steps of ``make signoff`` and their wall times were these::

    PASS  tile_layout           259 s
    PASS  pred_layout           102 s
    PASS  top_layout            365 s
    PASS  eco_layout            353 s
    FAIL  eco_clock              21 s
    PASS  views                 197 s
    PASS  signoff_kfp_pred     2118 s
    PASS  signoff_kfp_tile     4850 s
    PASS  signoff_kfp_top      5760 s
    PASS  signoff_kfp_top_eco  5921 s
    PASS  scan_shift             38 s
    PASS  flat_timing            24 s
    PASS  clock_report           25 s
    PASS  fourstate               1 s
    PASS  tile_latency          182 s
    PASS  targets                 1 s
    signoff.sh: 15 passed, 0 open, 1 failed (190 min)

The figures of each configuration are given in the following table (setup at
SS and hold at FF in ps, from the sign-off command).

============ ======= ====== ====== ======== ======= ====== ======= ===========
Config       Verdict Setup  Hold   Placed   Util.   IR     Power   Mutants
============ ======= ====== ====== ======== ======= ====== ======= ===========
kfp_tile     PASS    +33.8  +8.5   57,123   56.3%   0.99%  31.4 mW 93.3%
kfp_pred     PASS    +31.3  +8.7   28,867   53.9%   0.52%  31.8 mW 93.3%
kfp_top      PASS    +76.6  +13.2  13,712   80.9%   1.49%  162.6   100%
kfp_top_eco  PASS    +12.1  +14.3  13,816   80.9%   1.49%  162.6   100%
============ ======= ====== ====== ======== ======= ====== ======= ===========

The before-and-after figures of the project's checks are given in the
following table (ps).

====================================== =============== ===============
Figure                                 R11 / R12       R13
====================================== =============== ===============
Tile port registers at SS              231.1 to 260.5  239.0 to 256.9
Partition pins, flat, SS / FF          8.5 / 5.8       7.8 / 7.4
Own registers less partitions', SS/FF  +41.9 / +43.9   +9.6 / -2.1
Flat setup, func SS                    +37.6           +33.4
Flat hold, FF                          -19.3           +8.5
====================================== =============== ===============

Scan chains 0 to 15 hold 3,219 to 3,224 flops (0.19% apart) and chain 16 88;
the shift passes through all 17. The whole design holds 271,071 placed
cells. The bench gives 132,547 cycles a symbol and a latency of 1,987
cycles, in both revisions.

I/O ECO
=======

On the new base the ECO's full signal reroute closed with no marker in 353
s, changed 386 cells (104 added, 25 resized, 257 moved, against 1,392), and
signed off with setup +12.1 ps at SS and hold +14.3 ps at FF. Its frozen
check (ports, clock tree cells, places and sinks, logic, outline) passes.
Two of the project's checks miss:

* ``make eco-clock``: 62 of 178 clock nets were routed again, and clock
  arrivals moved by up to 20.7 ps (``u_tile2/clk_core`` at SS).
* Flat timing of the ECO (``FUNC_SDC=constraints/kfp_top_eco.func.sdc``)
  misses setup at SS by 46.5 ps on 29 prediction outputs (TNS -502.7 ps),
  and its partition pins lie 15.0 ps apart at SS. The top's own view takes
  an own register as reference and credits the own tree that it shares with
  the launching register, while flat timing takes a partition register.

Two other ways were tried on the same base. Routing with every clock wire
held as a special net (``make ECO_ROUTE=held``) closed with no marker and
every clock wire unchanged in 573 cells, but the new neighbours' coupling
moved clock arrivals by up to 45.1 ps and setup missed by 22.0 ps. Repairing
the moved outputs 60 ps inside their budget, with the full reroute, changed
396 cells and brought flat setup to -11.3 ps. It is not committed, and the
ECO stays open in ``signoff/pending``.

Release runs
============

``signoff run --release`` on a checkout of ``2aee65e`` with the build of
this run gave SIGNOFF PASS for kfp_tile (5,043 s), kfp_pred (2,090 s) and
kfp_top_eco (6,705 s). The first release run of kfp_top was stopped by the
machine's memory limit with four runs side by side and was started again.
