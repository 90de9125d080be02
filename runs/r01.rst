=========================================
R01 First synthesis and the choice of FOLD
=========================================

The tile was synthesized at full size at 943 ps, at the slow corner with LVT
and SLVT cells, once for each accepted FOLD. The predictor and the top's own
logic (partitions as black boxes) were synthesized once, since FOLD does not
change them.

The tile came out about twice the planned 25,000 cells. Its array holds
10,049 of the 11,376 registers: the two working-factor slots and the four
in-flight columns (5,297), the boundary processor's 15-stage pipeline (2,603)
and the rotator (1,455). FOLD changes only the rotator's multipliers, so the
counts differ by less than 8%.

=======  ============  =======  ===========================================
FOLD     Tile cells    Flops    Whole design, 4 tiles + predictor + top
=======  ============  =======  ===========================================
1        61,931        12,135   about 275,000
2        57,858        11,376   about 259,000
3        54,634        11,141   about 246,000
=======  ============  =======  ===========================================

Predictor: 19,949 cells, 4,608 flops. Top: 6,418 cells, 2,198 flops.

FOLD 3 comes nearest the planned 129,000 cells and meets its own bounds
(1,950 cycles for an update, 2,550 end to end; see R02), so FOLD is 3.

Synthesis estimated every tile path within 1 ps of 943 ps at every FOLD; the
worst were flop-to-port paths of the return register.

Not checked here: layout; the estimates rest on synthesis's wire model.
