==================================
R16 Release run of both revisions
==================================

``SIGNOFF_FLAGS=--release make signoff`` ran on a clean clone of commit
``5b53b49``, whose ECO routes between held nets (run R15), build folder
empty, in 99 minutes. Continuous integration ran beside it for part of the
time. The steps and their wall times were these::

    PASS  tile_layout           111 s
    PASS  pred_layout            43 s
    PASS  top_layout            151 s
    PASS  eco_layout             89 s
    FAIL  eco_clock               6 s
    PASS  views                  69 s
    PASS  signoff_kfp_pred     1064 s
    PASS  signoff_kfp_tile     2483 s
    PASS  signoff_kfp_top      2989 s
    PASS  signoff_kfp_top_eco  3071 s
    PASS  scan_shift             22 s
    PASS  flat_timing            16 s
    PASS  clock_report           17 s
    PASS  eco_flat_timing        18 s
    PASS  eco_clock_report       17 s
    PASS  fourstate               1 s
    PASS  tile_latency          120 s
    PASS  targets                 0 s
    signoff.sh: 17 passed, 0 open, 1 failed

Every configuration gave SIGNOFF PASS under the release bars, and each
record check found every figure within 2% of ``runs/signoff.csv``. The
results are given in the following table (setup at SS and hold at FF in
ps, from the sign-off command's extraction).

============ ======= ====== ====== ========= ======== =========== ===================
Config       Verdict Setup  Hold   Cell area Power    Checks      Change
============ ======= ====== ====== ========= ======== =========== ===================
kfp_tile     PASS    +33.8  +8.5   9,342 um2 31.45 mW 29 passed
kfp_pred     PASS    +31.3  +8.7   4,234 um2 31.78 mW 29 passed
kfp_top      PASS    +76.6  +13.2  1,933 um2 162.57   30 passed
kfp_top_eco  PASS    +38.3  +4.6   2,054 um2 162.63   31 passed   1,218 of 1,277 cells
============ ======= ====== ====== ========= ======== =========== ===================

The ECO's run passed its DRC deck on 310 of 1,548 windows (180,942 markers
in the 16 rules that stock blocks break too, not judged), its mutants, its
frozen check (ports, clock tree cells, places and sinks, logic, outline) and
its goals, with the bench's figures unchanged: 132,547 cycles a symbol, a
latency of 1,987 cycles.

The project's checks gave these figures. Flat timing, base: func SS +33.4,
FF hold +8.5, shift SS +658.5 and FF +793.5 ps; ECO: func SS +10.6, FF hold
+2.1 (a path from the predictor into the top's output slice), shift SS
+658.5 and FF +793.5 ps. Partition clock pins, flat: base 7.8 ps apart at SS
and 7.4 ps at FF, ECO 5.1 and 5.0 ps, against 10 ps. The hand-off views of
both revisions were built and read back, 0 failed. The scan shift, the
four-state run, the tile latency and the targets passed.

``make eco-clock`` failed as in run R15: 178 clock nets compared, 0 differ;
4,426 clock arrivals compared, 2,962 over 0.5 ps, the largest 15.95 ps
(``u_pred_out.main_data[83]`` at SS). This stays open in
``signoff/pending`` (``eco_clock_arrivals``).

``doc/img/kfp_top_eco_routed.png`` shows the routed ECO of this run.

Continuous integration (``.ci/run`` with an empty HOME) on a clean clone of
commit ``ca3b8ae``, which differs from ``5b53b49`` only in
``tools/README.rst``, passed 23 of 23 steps.
