=============================
R25 Release run, release 2.0
=============================

``SIGNOFF_FLAGS=--release make signoff`` ran on a clean clone of commit
``0f06e3e``, build folder empty, in 107 minutes. Its RTL is that of commit
``fe22a01`` (run R23), with the repaired register crossing, cut STATUS read
and predictor, and its I/O ECO is that of run R24. Every layout came out
byte for byte equal to the DEFs of runs R23 and R24, which were built
incrementally. The steps and their wall times were these::

    PASS  tile_layout           102 s
    PASS  pred_layout            50 s
    PASS  top_layout            161 s
    PASS  eco_layout             88 s
    FAIL  eco_clock               6 s
    PASS  views                  76 s
    PASS  signoff_kfp_pred      992 s
    PASS  signoff_kfp_tile     2501 s
    PASS  signoff_kfp_top      3406 s
    PASS  signoff_kfp_top_eco  3455 s
    PASS  scan_shift             34 s
    PASS  flat_timing            26 s
    PASS  clock_report           24 s
    PASS  eco_flat_timing        25 s
    PASS  eco_clock_report       22 s
    PASS  fourstate               0 s
    PASS  tile_latency          161 s
    PASS  targets                 0 s
    signoff.sh: 17 passed, 0 open, 1 failed

Every configuration gave SIGNOFF PASS under the release bars, and each
record check found its figures within 2% of ``runs/signoff.csv``. The
results are given in the following table (setup at SS and hold at FF in
ps, from the sign-off command's extraction). They equal those of runs R23
(base) and R24 (ECO).

============ ======= ====== ====== ========= ========== ==============
Config       Verdict Setup  Hold   Cell area Power      Change
============ ======= ====== ====== ========= ========== ==============
kfp_tile     PASS    +33.8  +8.5   9,342 um2 31.45 mW
kfp_pred     PASS    +24.3  +9.2   4,256 um2 31.71 mW
kfp_top      PASS    +80.3  +13.7  1,914 um2 162.54 mW
kfp_top_eco  PASS    +31.5  +12.9  1,999 um2 162.57 mW  1,167 of 1,286
============ ======= ====== ====== ========= ========== ==============

The last line of each sign-off run::

    SIGNOFF PASS kfp_tile: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
    SIGNOFF PASS kfp_pred: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
    SIGNOFF PASS kfp_top: 30 passed; not applicable: frozen, antenna, rebuilt, faults
    SIGNOFF PASS kfp_top_eco: 31 passed; not applicable: antenna, rebuilt, faults

The project's checks gave these figures. Flat timing, base: func SS +33.4,
FF hold +8.5, shift SS +588.0 and FF +744.6 ps; ECO: func SS +33.4 (inside
the tiles), FF hold +3.8 (a path from the predictor into the top's output
slice), shift SS +584.6 and FF +743.0 ps. Partition clock pins, flat: base
6.0 ps apart at SS and 5.8 ps at FF, ECO 9.1 and 7.0 ps, against 10 ps. The
hand-off views of both revisions were built and read back (33 base views and
11 ECO views, 0 failed). The top's 17 scan chains of 90 to 3,213 flops
shifted in 6,428 cycles, and the four-state run, the tile latency and the
targets (18 of 18, the ECO's 424, 472 and 377 ps budgets among them)
passed.

``make eco-clock`` failed as in run R24: 183 clock nets compared, 0 differ;
4,434 clock arrivals compared, 3,931 over 0.5 ps, the largest 11.07 ps
(``u_tile1``'s clock pin at SS). This stays open in ``signoff/pending``
(``eco_clock_arrivals``), so the design is not signed off in full.

Release 2.0 is commit ``f43406a``, which records this run. It replaces
release 1.1, which holds the three faults of the RTL that commit ``fe22a01``
mends.

Not run
=======

- Continuous integration did not run beside the release run.
- No run at a second thread count was made, so the layouts are known to
  repeat only at the counts of ``make signoff`` (8 threads for the
  partitions, 4 for the top and the ECO).
