=================================
R02 Testbench figures at FOLD 3
=================================

The top-level testbench ran its ten runs on the RTL at FOLD 3, through the
sign-off command's bench check (lock, design and bench passed). The vectors
were written again by the model for FOLD 3.

==================================  ==========  ==========  ==========
Figure                              FOLD 2      FOLD 3      Bound
==================================  ==========  ==========  ==========
Symbol of 256 tracks (cycles)       132,223     132,547     176,666
Worst track latency (cycles)        1,663       1,987       1,900 / 2,550
Tile update, read to write-back     1,109       1,432       1,300 / 1,950
Array, start to done                1,082       1,405       n/a
==================================  ==========  ==========  ==========

The symbol time is set by the predictor, which takes 512 cycles a track in
steady state; the tiles wait on its return ports. The ten runs took 8.5 s of
simulation in all.

The model check ran 64 tracks over 200 symbols against a double-precision
square-root Kalman filter: state within 9.58 LSB (0.84 LSB rms), P within
0.93 LSB, predictions within 3.68 output LSB. The inverse square root's worst
relative error over all mantissas and exponents is 1.755e-5 (2^-15.80).

Not checked here: the netlists (gate-level simulation), and FOLD 1 end to end.
