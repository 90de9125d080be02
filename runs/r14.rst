==================================================
R14 Release run of the base, flat timing of the ECO
==================================================

The build folders of runs R13 and before were lost with the machine, so
this run rebuilds everything from committed files. ``SIGNOFF_FLAGS=--release
make signoff`` ran on a clean clone of commit ``b08901b``, build folder
empty, in 90 minutes. Release runs compare their figures with
``runs/signoff.csv`` and may not write it, so ``make signoff`` leaves
``--record`` out of them.

Release run of b08901b
======================

The steps of ``make signoff`` and their wall times were these::

    PASS  tile_layout            98 s
    PASS  pred_layout            44 s
    PASS  top_layout            122 s
    PASS  eco_layout            121 s
    FAIL  eco_clock               6 s
    PASS  views                  62 s
    PASS  signoff_kfp_pred      896 s
    PASS  signoff_kfp_tile     2221 s
    PASS  signoff_kfp_top      2831 s
    PASS  signoff_kfp_top_eco  2895 s
    PASS  scan_shift             16 s
    PASS  flat_timing            14 s
    PASS  clock_report           15 s
    PASS  fourstate               1 s
    PASS  tile_latency          112 s
    PASS  targets                 0 s
    signoff.sh: 15 passed, 0 open, 1 failed

Every configuration gave SIGNOFF PASS under the release bars, and its
record check found every figure within 2% of run R13's. The layouts came
out as in run R13: the top's sign-off gave setup +76.6 ps at SS and hold
+13.2 ps at FF, and the ECO of that commit +12.1 ps and +14.3 ps. The
ECO's own checks (clock wires, flat timing) missed as in run R13.

Flat timing of the ECO
======================

Cause. The ECO moved the prediction outputs and repaired them to the top's
own view, which met by +9.7 ps on ``pred_tvalid`` (router's timing at SS).
That view takes an own register as the reference of the port budgets and
credits the clock path that it shares with the launching register: 69.0 ps
of clock reconvergence at SS. Flat timing takes a register inside a
partition, whose clock path parts from the launching register's at the
trunk's hub, and the whole design's mean arrival lies 9.2 ps before the top's
own (580.0 against 589.2 ps). On the rebuilt base the ECO of commit
``b08901b`` reproduced run R13: flat func SS setup -46.5 ps (TNS -502.7
ps).

Trials on the R14 base, each a scripted ECO stage and a sign-off extraction
(``--only parasitics,slack``) with flat timing (ps):

============ ================================= ========= ========= ===========
Trial        Change                            Own view  Flat SS   Cells
                                                         setup     (router)
============ ================================= ========= ========= ===========
r14          as commit b08901b                 +12.1     -46.5     380
m90          outputs repaired 90 ps inside     +12.8     n/a       399
m120         outputs repaired 120 ps inside    +7.0      -15.5     400
m120a        m120, lower price of area         +41.3     +32.2     952
m150a        150 ps inside, lower price        +45.4     n/a       963
inc          m120a, changed nets routed only   +55.3     +32.3     1,043
============ ================================= ========= ========= ===========

Own view is the sign-off command's setup at SS for r14, m120, m120a and inc,
and the router's for m90 and m150a. In m90 and m120 the repair stopped after
sizing alone, because further steps gained less than they were priced at;
an output that met the own view by 24.7 ps missed flat timing by 15.5 ps,
a loss of 40 ps. With area priced lower (the ECO's repair hook in
``tools/``), m120a met flat timing at every corner and mode: func SS +32.2,
func FF hold +8.5, shift SS +633.0 and FF +778.5 ps.

Trial inc routed only the changed nets (485, then 1,273 after repair) with
no marker. It moved 30 clock nets, not 64, and clock arrivals by up to 21.2
ps, not 27.0, but the sign-off command counted 1,322 changed cells. The ECO's
goal was found to count the base of runs R11 and R12 (46,423 cells, goal
1,392); 3% of the base of runs R13 and R14, the predictor's 28,867 and the
top's own 13,712 cells, taps and fill aside, is 1,277. The goal now says so,
and inc was taken back (commit ``d779c66``). m120a is the ECO of this
release: 1,225 changed cells by the sign-off command's count, 952 by the
router's summary (488 added, 461 resized, 3 moved); the two counts were not
reconciled.

Clock of the ECO (m120a): 64 of 178 clock nets routed again, arrivals moved
by up to 27.0 ps (``u_tile2`` at SS), partition clock pins 15.4 ps apart at
SS in flat timing (333.3 to 348.7 ps). This stays open in
``signoff/pending``.

ECO sign-off
============

``signoff run signoff/kfp_top_eco.toml --record`` on the ECO of trial
m120a, whole, at commit ``d523cfc``: SIGNOFF PASS, 30 checks passed (antenna,
rebuilt and faults not applicable), setup +41.3 ps at SS, hold +14.1 ps at
FF, 1,225 changed cells, power 162.64 mW, the bench's figures unchanged
(132,547 cycles a symbol, latency 1,987). That run was judged against the
goal of 1,392 cells. The whole recorded run at commit ``d779c66``, against
1,277, gave the same: SIGNOFF PASS, 30 checks passed, setup +41.3 ps, hold
+14.1 ps, 1,225 changed cells; ``runs/signoff.csv`` holds its figures.

Not done in this run: a release run of the changed ECO, and the hand-off
views' check after the ECO was changed. Release 1.0 is not tagged.

``doc/img/kfp_top_eco_routed.png`` shows the routed ECO of this run (trial
m120a, rebuilt by ``make eco-final`` at commit ``d779c66``).
