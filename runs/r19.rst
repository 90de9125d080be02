=============================
R19 Release run, release 1.1
=============================

``SIGNOFF_FLAGS=--release make signoff`` ran on a clean clone of commit
``874426b``, build folder empty, in 105 minutes. Continuous integration ran
beside it for the first 17 minutes. Its layouts are those of release 1.0,
because no base designed for the ECO met timing (run R18). The steps and
their wall times were these::

    PASS  tile_layout            99 s
    PASS  pred_layout            53 s
    PASS  top_layout            241 s
    PASS  eco_layout            128 s
    FAIL  eco_clock               9 s
    PASS  views                  97 s
    PASS  signoff_kfp_pred     1041 s
    PASS  signoff_kfp_tile     2541 s
    PASS  signoff_kfp_top      3260 s
    PASS  signoff_kfp_top_eco  3360 s
    PASS  scan_shift             18 s
    PASS  flat_timing            22 s
    PASS  clock_report           20 s
    PASS  eco_flat_timing        19 s
    PASS  eco_clock_report       21 s
    PASS  fourstate               0 s
    PASS  tile_latency          145 s
    PASS  targets                 0 s
    signoff.sh: 17 passed, 0 open, 1 failed

Every configuration gave SIGNOFF PASS under the release bars, and each
record check found its figures within 2% of ``runs/signoff.csv``. The
results are given in the following table (setup at SS and hold at FF in
ps, from the sign-off command's extraction). They equal those of run R16.

============ ======= ====== ====== ========= ========= ===================================
Config       Verdict Setup  Hold   Cell area Power     Change
============ ======= ====== ====== ========= ========= ===================================
kfp_tile     PASS    +33.8  +8.5   9,342 um2 31.45 mW
kfp_pred     PASS    +31.3  +8.7   4,234 um2 31.78 mW
kfp_top      PASS    +76.6  +13.2  1,933 um2 162.57 mW
kfp_top_eco  PASS    +38.3  +4.6   2,054 um2 162.63 mW 1,218 of 1,277 (945 distinct cells)
============ ======= ====== ====== ========= ========= ===================================

The ECO's own summary gave 481 cells added, 454 resized, 10 moved and none
removed, the goal's sum 1,218 (run R17 explains the 273 cells counted
twice), every one of its 178 clock nets unchanged and no routing marker.
The targets step now also holds the ECO's functional constraints to 424 ps
on every SRS port, 472 ps on every prediction output and 377 ps on
``pred_tready``, and passed.

The project's checks gave these figures. Flat timing, base: func SS +33.4,
FF hold +8.5, shift SS +658.5 and FF +793.5 ps; ECO: func SS +10.6, FF hold
+2.1 (a path from the predictor into the top's output slice), shift as the
base. Partition clock pins, flat: base 7.8 ps apart at SS and 7.4 ps at FF,
ECO 5.1 and 5.0 ps, against 10 ps. The hand-off views of both revisions
were built and read back (33 base views and 11 ECO views, 0 failed). The
scan shift, the four-state run, the tile latency and the targets passed.

``make eco-clock`` failed as in run R16: 178 clock nets compared, 0 differ;
4,426 clock arrivals compared, 2,962 over 0.5 ps, the largest 15.95 ps
(``u_pred_out.main_data[83]`` at SS). This stays open in
``signoff/pending`` (``eco_clock_arrivals``). The ECO's flat margins stay
at +10.6 ps setup and +2.1 ps hold, against the 19 ps and 5 ps aimed at,
because no change of the ECO was made.

Continuous integration (``.ci/run`` with an empty HOME) on a clean clone of
commit ``874426b`` passed 23 of 23 steps in 17 minutes.
