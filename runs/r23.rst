=====================================================================
R23 Repaired register crossing and predictor, laid out and signed off
=====================================================================

Three faults of the RTL were mended and every level was laid out and signed
off again, with the I/O ECO on the new base. The register crossing took the
other domain's reset as data straight from a synchroniser whose clear follows
the other clock, a STATUS read cut by a core reset was answered with 0, and
the predictor saturated its powers and scaled states below 2, so a
transition above 1 gave clipped predictions. Every level gave SIGNOFF PASS.
The ECO's clock arrivals moved further than on release 1.1's base, and its
flat setup and partition clock pins missed their targets, so those items
stay open.

The steps of ``make signoff`` (``scripts/signoff.sh``) ran on commit
``fe22a01`` from a copy of the script that waited for the tile's sign-off
instead of starting it, because the tile's sign-off had been started ahead
of the others. The tile's layout is that of commit ``adead3f``, whose tile
inputs are equal to those of ``fe22a01`` (the content stamps made no stage
run again). The release bars (``--release``) were not applied, and every
sign-off run wrote its figures into ``runs/signoff.csv``.

Causes and fixes
================

Register crossing. ``core_rst_reg_n`` and ``reg_rst_core_n`` fell at any
phase of the clock that samples them, because each comes from a
synchroniser cleared by the other domain's reset, and each half used them to
choose its next state and to load the access or its answer. A level that
reaches some flops before an edge and others after it splits the half: the
register half went to SETTLE with ``xfer_req`` set and hung, and the core
half went to DECODE with the previous access still in ``port_*`` and
executed that write a second time. Each half now takes the level through
two flops of its own clock (``u_sync_core_rst_seen``,
``u_sync_reg_rst_seen``). The register half then sees a core reset two or
three edges later than before, so the core half holds its acknowledge low in
reset instead of high, and an acknowledge seen with a request outstanding is
always that access's own. A held access is now taken at the sixth
``clk_reg`` edge after a core reset at the earliest, against the fourth.

Cut STATUS read. The state ABORT answered every cut access with 0, also a
STATUS read, although STATUS[0] was set, so the record protocol could miss a
write dropped by a core reset. ABORT now answers a STATUS read with bit 0
set, and does not clear it.

Predictor. The powers a^N and a^(2N) were held in Q2.14 and every product
was saturated, so powers stopped just below 2 and each scaled state at +-2.
The powers are now a 20-bit mantissa with an exponent, computed on one
multiplier, and the lanes sum the raw state exactly and multiply each sum by
the power once, with the only saturation at the rounding to format O. The
512 flops of the scaled states and the transition's two 16-bit multipliers
were removed. The predictor's latency grew by 5 cycles.

The new tests failed on the RTL before the mend, as given in the following
table.

============================================ ========================================== ==========================
Test                                         Before the mend                            After
============================================ ========================================== ==========================
Crossing bench, register half with the       ID read not acknowledged within the        acknowledged, next read
level 40 ps late into ``xfer_req``           bench's 60 us, also in random traffic      answered
                                             (seed 2)
Crossing bench, core half with the level     COMMAND write executed twice, 4 of 4       executed once
                                             trials
40 ps late into every register but the
access copy
Crossing bench, STATUS read cut after a      STATUS read 0 in 8 of 8 trials             bit 0 set in every trial
cut RECORD write
Predictor against the formula in double      32,656 O LSB at most (horizon 2 read 2278  1.22 O LSB at most
precision, a up to 4095, N = 0, 3, 6, 7      for 4085)
============================================ ========================================== ==========================

The sign-off command's crossing check found the same crossings before and
after the mend, because it does not follow an asynchronous clear through a
flop to its output. The waiver of the reset pins' assertion now names the
registers that its reason covers, and the check passes with it, before and
after. The crossing bench's skewed cases stand in for the check on these
paths.

Results
=======

The steps and their wall times were these (the tile's sign-off ran ahead,
in 2,577 s)::

    PASS  tile_layout             1 s
    PASS  pred_layout             1 s
    PASS  top_layout              4 s
    PASS  eco_layout              9 s
    FAIL  eco_clock               6 s
    PASS  views                  27 s
    PASS  signoff_kfp_pred     1087 s
    PASS  signoff_kfp_tile     2581 s
    PASS  signoff_kfp_top      3508 s
    FAIL  signoff_kfp_top_eco   3561 s
    PASS  scan_shift             23 s
    PASS  flat_timing            20 s
    PASS  clock_report           21 s
    FAIL  eco_flat_timing        18 s
    FAIL  eco_clock_report       19 s
    PASS  fourstate               0 s
    PASS  tile_latency          120 s
    PASS  targets                 0 s

The predictor's layout was built just before with 8 threads, and the top's
and the ECO's with 4 threads by a first start of the script, which was
stopped when the tile's first sign-off failed (below), so these steps found
no work. The
sign-off command's figures are given in the following table against those of
release 1.1 (run R19), with setup at SS and hold at FF in ps.

============ ======= ======= ====== ====== ========= ========= ============ =========
Config       Verdict Setup   Hold   Setup  Hold      Placed    Cell area    Power
                     R23     R23    R19    R19       cells     um2          mW
============ ======= ======= ====== ====== ========= ========= ============ =========
kfp_tile     PASS    +33.8   +8.5   +33.8  +8.5      57,123    9,342.2      31.45
kfp_pred     PASS    +24.3   +9.2   +31.3  +8.7      29,075    4,256.4      31.71
kfp_top      PASS    +80.3   +13.7  +76.6  +13.2     13,798    1,913.5      162.54
kfp_top_eco  PASS    +31.4   +10.4  +38.3  +4.6      14,275    2,039.8      162.60
============ ======= ======= ====== ====== ========= ========= ============ =========

The last line of each sign-off run (the ECO's from its second run)::

    SIGNOFF PASS kfp_tile: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
    SIGNOFF PASS kfp_pred: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
    SIGNOFF PASS kfp_top: 29 passed; not applicable: frozen, antenna, rebuilt, faults, record
    SIGNOFF PASS kfp_top_eco: 30 passed; not applicable: antenna, rebuilt, faults, record

The tile's figures equal release 1.1's, because its layout is the same. The
predictor's routed utilisation is 54.0% (53.9%), its IR drop 0.44% (0.52%),
and its coverage 96.9% of lines and 96.6% of branches (98.1% and 97.7%).
The top has 7,598 synthesized cells of its own, 4 flops more than before,
and its IR drop stays at 1.49%. The bench's symbol of 256 tracks takes
132,552 cycles and its track latency is 1,992 cycles, 5 more than before,
against 176,666 and 2,550.

The I/O ECO ran on the new base with release 1.1's flow. Its own summary
gave 477 cells added, 478 resized, 14 moved and none removed, no routing
marker, setup +23.8 ps and hold +39.5 ps at SS, setup +148.0 and hold
+13.8 ps at FF on the router's extraction. The first sign-off run of the
ECO failed its change goal only (1,282 against 1,277), because the goal
still counted 3% of release 1.1's base. Recounted for this base, 3% of the
predictor's 29,075 and the top's 13,798 placed cells is 1,286 (commit
``640de00``), and the ECO's sign-off ran again on the same layout in
3,500 s and gave SIGNOFF PASS (``eco_changed_cells`` 1,282 of at most 1,286).
Flat timing and the clock report of the ECO were run again on that run's
extraction and gave the same figures as below.

``make eco-clock`` compared 183 clock nets and found none changed, but
4,255 of the 4,434 clock arrivals moved by more than 0.5 ps, the largest by
27.53 ps at SS (``u_pred_out.main_data[2]``), against 15.95 ps on release
1.1's base. The output slice's branch again takes the largest shifts.

Flat timing of the base met every mode: func setup +33.4 ps at SS and hold
+8.5 ps at FF, shift setup +588.0 and +744.6 ps. Its partition clock pins
lie 6.0 ps apart at SS and 5.8 ps at FF. Flat timing of the ECO revision
missed setup at SS by 17.5 ps on three prediction outputs (worst
``u_pred_out.main_data[89]`` to ``pred_tdata[79]``, then -9.0 and
-3.3 ps) and kept +1.7 ps of hold at FF. Its partition clock pins lie
10.9 ps apart at SS and 10.2 ps at FF, against 10 ps. The excerpt of the
worst path shows the launch clock of the output slice at 655.0 ps::

    655.0 ^ u_pred_out.main_data[89]$_DFFE_PP_/CLK (SDFHx1_ASAP7_75t_L)
    908.7 v eco_repeater5210456/Y (BUFx12f_ASAP7_75t_SL)
   1005.2 v pred_tdata[79] (out)
    987.7   data required time
    -17.5   slack (VIOLATED)

The top's scan chains 0 to 15 hold 3,208 to 3,213 flops (0.16% apart) and
chain 16 holds 90, and the shift through every chain passed. The
four-state run, the tile latency and the targets passed, the last with the
predictor placed at 51.0% utilisation and the whole design at 241,481
placed cells before routing.

Not run or not met
==================

- The release bars: no run with ``--release`` was made.
- ``make eco-clock`` fails, as in every ECO since run R16 (above).
- The tile's first sign-off run of this session failed its gate-level
  simulation in 12 of 24 runs, because the predictor's RTL and the bench's
  vectors changed in the working tree while it ran. It was run again on the
  unchanged tree and passed. The predictor's sign-off of that first start
  was stopped with it and run again.
- The mutation scores above are those of commit ``fe22a01``. Two later
  commits added tracks with transitions over the whole range of format a to
  the bench run ``zero``, and the predictor's score rose from 86.7% to 93.3%
  (28 of 30, by ``signoff run`` with ``--only mutants``). The two survivors
  change only when a configuration write reaches the beam SRAM and which
  tile's return is taken first, which the bench does not observe.
- No bench case shows the need for the low acknowledge in core reset: the
  zero-delay bench passes with the acknowledge held high as well. It rests on
  the order of the two synchronised signals in the register half, which a
  late resolution of the reset's synchroniser could reverse.
