=====================================
Panaji-KFP specification and plan
=====================================

1 Design
========

Panaji-KFP is the channel predictor of a 64T64R massive-MIMO radio unit. It
tracks 256 channels (tracks), one per user and subband group. A track holds
eight complex beam-domain coefficients x and the lower-triangular square root
L of their covariance (P = L L^H). After each SRS symbol the track's update
tile runs a time update and a measurement update by complex Givens rotations.
The predictor then predicts the state one and two slots ahead and rebuilds the
64 antenna coefficients of each horizon against a DFT beam basis.

The kit is ASAP7 and the core clock is 1.06 GHz (943 ps). The ports, packets,
register map and resets are specified in the interface description. The size
parameter is ``FOLD``, the rotation processor's cycles per rotated element,
set in ``kfp_pkg``. It may be 1 to 3, and 2 was planned. ``FOLD`` is 3,
because of the accepted values it comes nearest the planned cell count (run
R01, section 16).

2 Levels
========

The design has three levels, which are listed in the following table with
the cell counts of the plan. The synthesized counts, which are larger, are
given in section 16.

============== ======================== ==================== ============= ======================================
Level          Module                   Instances            Planned cells Macros
============== ======================== ==================== ============= ======================================
Top            ``kfp_top``              1                    9,000 own     none
Update tile    ``kfp_tile``             ``u_tile0`` to ``3`` 25,000 each   3 x ``fakeram_256x128``,
                                                                           1 x ``fakeram7_64x28``
Predictor      ``kfp_pred``             ``u_pred``           20,000        1 x ``fakeram_256x64``,
                                                                           2 x ``fakeram7_64x256``
============== ======================== ==================== ============= ======================================

The plan counts 129,000 placed cells and 19 SRAMs in all. The top's ports are
those of the interface description, and the partition ports are given in
sections 6.8 and 7.7.

3 Algorithm
===========

3.1 Filter
----------

Each beam coefficient follows a first-order process with the real transition
a per SRS symbol and process noise of scale q, and each SRS symbol observes
every beam through noise of scale sigma (y_b = x_b + v_b). The parameters are
per track. The filter is a square-root covariance filter. The factor L is
lower triangular with a real non-negative diagonal. It is therefore the
Cholesky factor of P and is unique.

One update has three steps, in this order.

1. Scaling. Every entry of L and x is multiplied by a. This gives the factor
   of a^2 P.
2. Process noise. The eight columns q e_k (k = 1 to 8) are annihilated into L
   one after another. For column k and j = k to 8, a boundary operation on
   (L_jj, n_j) gives c, s and r, r replaces L_jj, and the rows below j are
   rotated with L's column j as the pivot. Afterwards L L^H = a^2 P + q^2 I.
3. Measurement. For each beam b = 1 to 8 a pivot column p is formed with p0 =
   sigma and p_i = 0. Row b of L is annihilated into p0 from column b down to
   column 1. Each step is a boundary operation on (p0, L_bj) followed by the
   rotation of rows j to 8 of (p, L's column j). The final p0 is the root of
   the innovation variance, and p holds the gain scaled by it. The state then
   moves by x_i = x_i + p_i e with e = (y_b - x_b) / p0.

This is the array form of the square-root filter. The rotation that annihilates
one element into a pivot is the Givens rotation of a QR-RLS array (High
Performance Adaptive FIR Filter Systems Design Based on FPGA Architectures Using
RLS Algorithm, section III, and QRD-RLS Adaptive Filter Based Antenna
Beamforming for OFDM Systems, section 2), here applied to columns of the
covariance factor instead of rows of the data matrix.

3.2 No rephasing
----------------

Every pivot in the update is real and non-negative, and the diagonal of L
stays real without any rephasing rotation. Scaling by the real, non-negative
transition a keeps the diagonal real. In the time update every diagonal entry
is written with r, the root of a sum of squares. In the measurement update the
pivot p0 starts at sigma and is replaced by r at every step. When column j is
rotated, p_j is still zero, because the columns done before it (j + 1 to b)
touch only rows j + 1 and below. The new L_jj is then c L_jj with c real and
non-negative. The record therefore stores the diagonal as eight real values.

3.3 Transition and prediction
-----------------------------

a is the transition over one SRS symbol. A slot carries N SRS symbols (CONFIG,
global), and the predictor predicts one slot ahead with a^N and two slots
ahead with a^(2N), from the state x after the update. Each return from a tile
carries the track's a with its state, and the predictor needs no copy of the
parameters. The antenna coefficients are h_m = a^(N h) S_m for the horizons
h = 1 and 2, with S_m = sum over b of x_b exp(j 2 pi m k_b / 256) and k_b the
beam's index on a 256-point oversampled DFT grid. The sum does not depend on
the horizon, so the power is applied once to each sum.

3.4 Operation counts
--------------------

One update needs the operations in the following table.

======================= ========== =========================================
Operation               Count      Where
======================= ========== =========================================
Boundary operation      72         36 time update, 36 measurement update
Element rotation (ROT)  288        84 time update, 204 measurement update
SCALE (two entries)     22         8 diagonal, 28 off-diagonal, 8 state
GAIN1                   8          one a beam
GAIN2                   64         eight a beam
======================= ========== =========================================

4 Arithmetic
============

4.1 Formats and rounding
------------------------

The formats at the ports are those of the interface description, section 4.
Inside the tile two more are used, as given in the following table.

=========== ======== ==================================== ================================================
Name        Width    Format                               Use
=========== ======== ==================================== ================================================
C           16       Q1.15, saturated at +-(1 - 2^-15)    c and both parts of s (so c = 1 is held as 32767)
inverse     20       {exponent[3:0], mantissa[15:0]}      inverse of the pivot r, for GAIN1
=========== ======== ==================================== ================================================

The inverse has the value mantissa x 2^(exponent - 31) in units of the integer
sum of squares, so 1/r = mantissa x 2^(exponent - 17) with r read in F. Every
result sums the exact products, adds half an LSB, shifts right arithmetically
and saturates to its format. ``model/kfp_arith.py`` defines both processors
bit for bit, and the RTL matches it.

4.2 Boundary processor
----------------------

The boundary processor (``kfp_boundary``) computes r = sqrt(a^2 + \|b\|^2),
c = a / r, s = b / r and the inverse of r from one inverse square root. It
accepts one operation a cycle and answers exactly ``BP_LATENCY`` = 15 cycles
later. Its stages are given in the following table, numbered by the register
that holds each result. Every multiplication takes two stages, partial
products with carry-save reduction and then the final adder.

======== ============================================================ ===========================================
Stage    Operation                                                    Result
======== ============================================================ ===========================================
1        input register                                               a, b
2, 3     three squares, reduced to one carry-save pair, one adder     m = a^2 + re(b)^2 + im(b)^2, 32 bits
4        leading-zero count in pairs, even shift, seed look-up        exponent k, mantissa x (Q2.18), y0, y0^2
5, 6     u0 = x y0^2, v0 = 1.5 - u0 / 2                               u0, v0 (Q1.20)
7, 8     y1 = y0 v0 and w = v0^2 side by side                         y1, w
9, 10    u1 = u0 w, v1 = 1.5 - u1 / 2                                 v1
11, 12   y2 = y1 v1, rounded to 16 bits                               y2, inverse mantissa Y (Q0.16)
13, 14   a, re(b), im(b) times Y, and x times y2                      four products
15       shift by k, round, saturate                                  c, s, r, inverse
======== ============================================================ ===========================================

The second Newton step uses u1 = u0 v0^2, which equals x y1^2. It does not
wait for y1, which saves one multiplication time in the chain.

The seed table and the Newton step y (1.5 - x y^2 / 2) follow the
look-up-table boundary cell of FPGA based Architectures for High Performance
Adaptive FIR Filter Systems, section III. That table of three breakpoints an
octave leaves too large a seed error for two steps to reach 16-bit accuracy,
so the table here has 16 segments an octave, 32 over [1, 4). The index is the
octave bit and the four bits below the leading one. Each entry holds the
constant of least relative error over its segment [l, h], 2 / (sqrt(l) +
sqrt(h)), in Q0.10, together with its exact square. A step takes the error e
to -(3/2) e^2 - (1/2) e^3, which gives the budget of the following table.

=============================================================== ==========================
Contribution                                                    Bound
=============================================================== ==========================
seed, with its rounding to Q0.10                                1.66%
after the first step                                            4.2 x 10^-4
after the second step                                           2.6 x 10^-7
truncation of x to 20 bits and of each intermediate (measured)  4.21 x 10^-6 (2^-17.86)
rounding y2 to Q0.16                                            1.53 x 10^-5
total                                                           1.95 x 10^-5
limit                                                           2^-15 = 3.05 x 10^-5
=============================================================== ==========================

The outputs are c = a Y / 2^(16 - k) and likewise each part of s, r = x y2 /
2^(23 + k) with the unrounded y2, and the inverse {k, Y}, each rounded and
saturated. A zero sum cannot be normalised and gives c = 32767, s = 0, r = 0
and inverse 0. The rotations that follow then keep every entry below 1.0
exactly and reduce larger entries by at most one LSB, and GAIN1 gives e = 0.

4.3 Rotation processor
----------------------

The rotation processor (``kfp_rotator``) takes one operation every FOLD
cycles and answers exactly ``RP_LATENCY`` = 5 + FOLD cycles later. Its
operations are given in the following table. Each output part is the sum of
at most three real products. An output that passes unchanged is formed as its
product with 2^14 and shifted by 14, so every operation uses the same adder
and shifter.

==== ======== ==================================== ================= ====================
Code Op       p'                                   q'                Shift
==== ======== ==================================== ================= ====================
0    ROT      c p + conj(s) q                      -s p + c q        15
1    SCALE    a p                                  a q               11
2    GAIN1    e = (y_b - x_b) / p0                 x_b               17 - k, and 14
3    GAIN2    p_i                                  x_i + p_i e       14
==== ======== ==================================== ================= ====================

The processor holds 12/FOLD signed 16x16 multipliers, organised as in the
following table. The result does not depend on FOLD, because every sum is
exact before it is rounded.

====== ============ ============================================== =========
FOLD   Multipliers  Products in one cycle                          Latency
====== ============ ============================================== =========
1      12           all four output parts                          6
2      6            the two parts of p', then those of q'          7
3      4            one product of each output part, accumulated   8
====== ============ ============================================== =========

For GAIN1 the difference y_b - x_b needs 17 bits and the inverse mantissa is
unsigned, so the mantissa is split as Y = 2 Y_high + Y_low and each part of e
is (2 (p Y_high - q Y_high) + Y_low (p - q)) / 2^(17 - k), rounded and
saturated. The multipliers (``kfp_mul16``, an instance of ``kfp_mul_wide``)
are radix-4 Booth multipliers with two pipeline stages, whose carry-save pair
is also an output so that the boundary processor can fold 1.5 - u / 2 and its
rounding into its own adders.

4.4 Measured accuracy
---------------------

``model/check_invsqrt.py`` sweeps the inverse square root over every
normalised mantissa the datapath can see (786,432 values, each at both ends of
the interval of sums that truncate to it) and over each exponent on real sums.
Its results are given in the following table, the first row from run R02.
The three degraded settings were run to show that the check can fail.

=================================== ================================================ ==========
Setting                             Largest relative error                           Result
=================================== ================================================ ==========
16 entries an octave, two steps     1.755 x 10^-5 (2^-15.80)                         pass
one Newton step                     3.70 x 10^-4 (2^-11.40)                          fail
4 entries an octave                 4.71 x 10^-5, seed error 5.6%                    fail
8 entries an octave                 1.75 x 10^-5, seed error 2.98% (limit 2.5%)      fail
=================================== ================================================ ==========

The unit bench ``tests/unit/arith`` applies 20,000 boundary and 20,000
rotator vectors from the model at each FOLD, random and corner cases with
random gaps, and checks every output word, the tag and the exact latency. It
passes at FOLD 1, 2 and 3 in Verilator and in the four-state simulator, and
fails as it should with one expected word corrupted. Synthesized alone at the
slow corner with LVT cells, the boundary processor has 13,671 cells and the
rotation processor 11,907, 7,733 and 6,075 cells at FOLD 1, 2 and 3. These are
estimates without layout.

4.5 Innovation limit
--------------------

GAIN1 gives e = (y_b - x_b) / p0, the innovation divided by its predicted
standard deviation, in format F. Each part of e is therefore held at +-2, and
an outlier moves the state by at most 2 p_i. The clip is designed behaviour,
a form of innovation gating. When the model matches the channel, each part of
e has a standard deviation of 0.71 and about 0.5% of the parts are held. In
the model check of section 15, 302 of the 102,400 observations had a part
held (run R02). The double-precision reference of that check applies the same
clip. Without it, the reference and the design differ by up to 2,339 LSB in
the state after a held observation, and the difference decays at the
closed-loop factor of section 15.3.

5 Update array
==============

5.1 Interface
-------------

The update array (``kfp_array``) is the gated part of the tile. It holds two
working slots of track records in flops, runs one update at a time on the
boundary and rotation processors, and returns the result through a
combinational read port. It contains the working factor
(``kfp_workfactor``), the sequencer (``kfp_sequencer`` with ``kfp_seq_gen``
and ``kfp_seq_pair``) and the two processors. Its ports are given in the
following table.

============= ===== ====== ========================================================
Port          Dir   Width  Use
============= ===== ====== ========================================================
clk           in    1      gated clock from the tile's ``u_cg``
rst_n         in    1      synchronous reset, active low
scan_en       in    1      test enable of the working factor's clock gates
wr_en         in    1      load record word ``wr_word`` into ``wr_slot``
wr_slot       in    1
wr_word       in    4      0 to 11
wr_data       in    128    record word, in the SRAM layout
par_en        in    1      load ``par_data`` into the parameters of ``par_slot``
par_slot      in    1
par_data      in    28     PARAM word (a, q, sigma)
rd_slot       in    1      slot of the combinational read
rd_word       in    4      word of the combinational read (0 to 9 are used)
rd_data       out   128    record word, in the SRAM layout
run_start     in    1      one-cycle pulse that starts the update of ``run_slot``
run_slot      in    1
run_busy      out   1      high from the cycle after ``run_start`` to ``run_done``
run_done      out   1      one-cycle pulse, every write of the update is visible
============= ===== ====== ========================================================

A slot must not be loaded while it runs, and ``rd_data`` of the running slot
is valid from the ``run_done`` cycle on.

5.2 Working factor
------------------

The working factor holds the registers of the following table. Record data
and the in-flight registers have no reset, because every read of them follows
a write in the same update.

======================== ========== ============================================
Register                 Bits       Content
======================== ========== ============================================
slot diagonal            2 x 128    L_ii, real F
slot entries             2 x 1408   28 off-diagonal entries, x and y, complex F
slot parameters          2 x 28     a, q, sigma
in-flight rows           4 x 256    noise column or pivot column, rows 1 to 8
in-flight pivot          4 x 16     pivot p0 of an observation
innovation               4 x 32     e of an observation, for its GAIN2 ops
pivot inverse            4 x 20     inverse of the final pivot, for GAIN1
coefficient registers    8 x 52     c, s, column and wave phase of one pair
======================== ========== ============================================

Every one of these registers is written through a clock gate of its own
(``kfp_clock_gate``) whose enable is exactly its write condition, so the
flops need no hold multiplexer. The kit's flops have only an inverted output
and no enable, and without the gates every bit cost a flop, an inverter and a
hold multiplexer. The test enable of every gate is ``scan_en``. The gates are
listed in the following table. No gate drives fewer than 16 flops, because
the clock tree may leave a gate of ten registers or fewer unbuffered, which
fails sign-off.

====================== ====== ============= ==========================================
Register               Gates  Flops a gate  Enable
====================== ====== ============= ==========================================
slot diagonal          16     16            load of word 0, or a result for L_ii
slot entries           88     32            load of the entry's word, or a result
slot parameters        2      28            ``par_en`` for the slot
in-flight rows         32     32            row bus write of register m, row i
innovation             4      32            GAIN1 result of register m
pivot                  4      16            measurement boundary result of register m
pivot inverse          4      20            as the pivot, column 1 only
coefficient registers  8      52            boundary result for the register
Total                  158
====================== ====== ============= ==========================================

A load of a slot wins over a result for that slot. The read and operand
pipelines take every cycle and are not gated.

Every operand has a 7-bit address: the diagonal, off-diagonal entries, x and
y of the running slot (0 to 51), the in-flight rows (52 to 83), pivots (84 to
87), innovations (88 to 91), and the constants zero, q and sigma in F (92 to
94). The processors have four operand ports, a and b of the boundary processor
and p and q of the rotator. In the issue cycle each port decodes its address
into a registered one-hot select, and in the next cycle the select drives an
AND-OR tree whose result is registered at the processor input, two cycles
after issue. Each port decodes only the 13 to 76 addresses that the schedule
sends it, which keeps the trees shallow. A result is written in the cycle of
the processor's ``out_valid``, at the address its tag names, over three write
buses so that most registers have one result source.

5.3 Waves
---------

The sequential order of section 3.1 is reordered into waves without changing
any result. A pair (item, column) is one boundary operation and its element
rotations. With indices from 1 as in section 3.1, the time-update pair (k, j)
runs in wave j + k - 2 (waves 0 to 14) and the measurement pair (b, j) in
wave 15 + 4g + (b - j), where g = 0 for beams 1 to 4 and 1 for beams 5 to 8
(waves 15 to 26). A wave holds at most four pairs. Noise column k uses
in-flight register (k - 1) mod 4, beam b register (b - 1) mod 4, and a pair's
coefficient register is {wave mod 2, in-flight register}.

The hand-over element of a pair is the one that the next wave's boundary
operation reads: row j + 1 of a time-update pair (j < 8) and row b + 1 of a
measurement pair (b < 8). The boundary processor starts a wave once every
boundary result and every hand-over element of the previous wave is written,
and issues one pair a cycle in ascending order of k or b. The rotator runs one
strict stream: the 22 SCALE operations, then for each wave the hand-over
rotations of its pairs, then their other rotations in ascending row order, and
after the wave in which beam b reaches column 1, its GAIN1 and eight GAIN2
operations.

The schedule reorders only operations on disjoint data. Every element of the
factor is touched by the pairs of its column in the sequential order, one wave
apart, and each noise or pivot column by its own pairs in the order of j. The
GAIN operations of beam b follow all its rotations and precede those of beam
b + 1, and pairs in one wave use different columns and registers. The result
therefore equals the sequential update bit for bit, which the array's unit
bench confirms at every FOLD.

An in-flight register is never cleared. The first pair of an item takes
constants instead (q on the noise column's own row and zero below it, sigma and
zeros for a pivot column). The pivot inverse is kept only from column 1 and
the innovation has its own register, so the first pairs of beam b + 4 cannot
overwrite what the GAIN operations of beam b still read.

5.4 Hazards
-----------

The sequencer holds one pending bit for each operand the rotator can write.
A rotator operation sets the bits of its destinations when it issues and
clears them one cycle before its result is written, when a dependent operation
may issue. An operation waits while any of its sources is pending. A rotation
also waits until its coefficient register holds the boundary result of its
own wave, which the register records with the wave number, because the
generator can run up to four operations ahead of the rotator and could
otherwise take the coefficients of the wave two before.

5.5 Cycle budget
----------------

The array time is set by the larger of the rotation work and the dependency
chain. The work is the 382 rotator operations (288 ROT, 22 SCALE, 8 GAIN1,
64 GAIN2) times FOLD. The chain is 27 waves of one boundary step, a step
being ``BP_LATENCY`` + ``RP_LATENCY`` + 4 (two read cycles for each
processor). The figures of the following table come from the cycle model
(``model/kfp_schedule.py``, printed by ``python3 model/kfp_model.py
--schedule``), which simulates the sequencer cycle by cycle from
``run_start`` to ``run_done``. The array's unit bench measured the same
counts at every FOLD, and the top-level testbench 1,082 and 1,405 cycles at
FOLD 2 and 3 (run R02).

====== ============= ========= ============= ========= ============
FOLD   Rotator ops   Work      Step          Chain     Array cycles
====== ============= ========= ============= ========= ============
1      382           382       25            675       792
2      382           764       26            702       1,082
3      382           1,146     27            729       1,405
====== ============= ========= ============= ========= ============

The time update (waves 0 to 14) is bound by the chain, because its later
waves hold few rotations, and it ends at cycle 390, 437 and 493 at FOLD 1, 2
and 3. The measurement update is bound by the rotator. The first GAIN2 of a
beam issues ``RP_LATENCY`` + 2 cycles after its GAIN1, when the innovation is
written, which costs 56 cycles over the eight beams at FOLD 2.

5.6 Size
--------

The tile was synthesized at full size at 943 ps (slow corner, estimated
wiring, registers kept) once for each accepted FOLD in run R01, and again
after the working factor's clock gates were added in run R03. The results are
given in the following table. They are estimates without layout, and the RTL
changed between the two runs.

============================== ========== ========== =====
Tile netlist                   Cells      Flops      Run
============================== ========== ========== =====
FOLD 1                         61,931     12,135     R01
FOLD 2                         57,858     11,376     R01
FOLD 3                         54,634     11,141     R01
FOLD 3, one clock gate         54,420     11,137     R03
FOLD 3, 158 more clock gates   47,050     11,137     R03
============================== ========== ========== =====

The gates of section 5.2 took the working factor, synthesized alone, from
24,123 to 17,203 cells. FOLD changes only the rotator's multipliers, so one
step of FOLD moves the tile by less than 8%.

The tile is still 1.9 times the planned 25,000 cells. The plan did not count
the registers that an update needs at 943 ps. Of the tile's 11,376 registers at
FOLD 2, the array holds 10,049 (run R01). The two working slots with the
in-flight and coefficient registers take 5,297 of them, the boundary
processor's 15-stage pipeline 2,603 and the rotator 1,455. The slots are
needed to overlap a load and a write-back with the other slot's run (section
6.3), and the boundary pipeline to meet 943 ps. The size is therefore carried
as a known limitation (section 17).

6 Update tile
=============

6.1 Units
---------

A tile (``kfp_tile``) serves 64 local tracks. It keeps each track's record and
parameters in four single-port SRAMs, takes observation packets from the top,
updates one track at a time in the gated array and sends every updated state
to the predictor. The array holds two working slots, and one track can be
loaded or written back while the other is updated. The units are given in the
following table.

============ =================== ====================================================
Instance     Module              Function
============ =================== ====================================================
u_intake     kfp_tile_intake     packet assembly, observation write, queue push
u_queue      kfp_tile_queue      FIFO of waiting tracks, one queued bit a track
u_sched      kfp_tile_sched      slots, load, run, write-back, command jobs
u_srams      kfp_tile_sram       the four SRAMs and their arbitration
u_return     kfp_tile_return     return register
u_cfg        kfp_tile_cfg        configuration slave
u_cg         kfp_clock_gate      clock gate of the array
u_array      kfp_array           sequencer, working factor and both processors
============ =================== ====================================================

The macros are ``u_srams/u_sram_a/u_mem``, ``u_srams/u_sram_b/u_mem`` and
``u_srams/u_sram_c/u_mem`` (``fakeram_256x128``) and
``u_srams/u_sram_par/u_mem`` (``fakeram7_64x28``). The clock gate cell is
``u_cg/u_icg``. Everything outside the array runs on the free clock.

6.2 Record
----------

A track's record is 12 words of 128 bits, four in each of SRAM A, B and C at
address 4 l + (word mod 4) for local track l. The parameter SRAM holds the
PARAM word at address l. The words are given in the following table. Complex
entry i of a word sits at ``[32i+31:32i]``, with the imaginary part in the
upper half.

=========== ======= ====================================================================
Word        SRAM    Content
=========== ======= ====================================================================
0           A       diagonal of L, entry i (F, real) at [16i+15:16i]
1 to 7      A, B    the 28 off-diagonal entries, row-major ((1,0), (2,0), (2,1), (3,0)
                    ...), entry e in word 1 + e/4 at [32(e%4)+31:32(e%4)]
8, 9        C       state x, entries 0 to 3 and 4 to 7
10, 11      C       observation y, beams 0 to 3 and 4 to 7
=========== ======= ====================================================================

Write-back and the initialise command write words 0 to 9 only. Words 10 and
11 are written by the intake alone, so an observation that arrives during an
update survives it.

The register port reaches words 0 to 9 through the track record window, one
32-bit part at a time. Part k of word w is bits [32k+31:32k], so part k of
word 0 holds diagonal entries 2k and 2k+1, part k of words 1 to 7 holds
off-diagonal entry 4(w-1) + k, and part k of words 8 and 9 holds state entry
4(w-8) + k. Words 10 to 15 of the window are unmapped, so the observation
cannot be reached. The formats and the bound that a written factor must meet
are given in the interface description, section 5.3.

6.3 Intake, queue and slots
---------------------------

The intake takes a packet in four consecutive cycles and holds it in a
256-bit register while its track is queued, being loaded, or awaited by an
initialise command or a record write. A packet for a track that a record
write awaits is held only if its fourth beat came after the write reached
the scheduler. One that came earlier is written and queued as usual, and the
write waits for it. While it holds a packet, ``obs_ready`` stays low, so every
later packet for the tile waits on the stream. Once the track is free the
intake writes words 10 and 11 into SRAM C in cycles that SRAM C has free, and
queues the track in the next cycle, the fifth after the last beat when nothing
contends. A track that holds a slot but is neither queued nor being loaded
does not hold a packet back. Its observation is written during the update, and
the track is queued again.

The queue is a 64-entry FIFO with a queued bit for every track, which keeps a
track in it at most once. Each slot passes through the states of the following
table.

=========== ======================================================================
State       Left when
=========== ======================================================================
FREE        a load into this slot starts
LOADING     word 11 has been written into the slot
READY       the array is idle and the slot is started
RUNNING     the array reports the update done
DONE        the write-back starts, which needs an empty return register
WRITING     word 9 has been written, and the slot is FREE again
=========== ======================================================================

The SRAM side runs one job at a time, in this order of priority: write-back of
a DONE slot, load of the queue head into a FREE slot, command job. A
queue head whose track still holds a slot is moved to the tail when another
track waits, so a track is never loaded again before its write-back ends. The
array takes one 128-bit word a cycle. A load reads words 0 to 11 one a cycle
(SRAM A, then B, then C) with the parameters beside word 0 and takes 14
cycles. Starting the run takes one cycle. A write-back writes words 0 to 9 in
11 cycles and fills the return register from words 8 and 9.

The configuration slave passes the scheduler one command job at a time, with
its kind, track, word, part and data. Every command job holds the SRAM side
for four cycles, and its phases are given in the following table.

============== ===================== ======================= ==================== ======================
Job            Phase 0               Phase 1                 Phase 2              Phase 3
============== ===================== ======================= ==================== ======================
initialise     write words 0, 4, 8   write words 1, 5, 9     write words 2, 6     write words 3, 7, done
record read    read word w           capture the word        done                 idle
record write   read word w           capture, merge part k   write word w, done   idle
============== ===================== ======================= ==================== ======================

A record read starts as soon as the SRAM side is free, whatever its track is
doing. An initialise command and a record write start only once their track is
neither queued nor in a slot. A record write also waits while the intake holds
or writes a packet for its track that is not held behind the write (a 6-bit
compare on the intake's track, design review finding R16). Without this term a
write could pass a packet that the intake has taken but not yet queued, for
example while SRAM C serves another track's load, and the update would then
start from the written record instead of preceding the write.

6.4 SRAM arbitration
--------------------

Every SRAM takes one access a cycle. The requesters of each are given in the
following table, in falling priority. A record read or write is a command job
and takes the initialise command's place. Write-back, load and command never
meet, because the scheduler runs one job at a time, and the intake and the
configuration slave wait for a free cycle.

=========== ==========================================
SRAM        Requesters
=========== ==========================================
A, B        write-back, load, command
C           write-back, load, command, intake
parameters  load, configuration
=========== ==========================================

6.5 Return and configuration
----------------------------

The return register raises ``ret_valid`` with the write of word 9 and holds
``ret_state``, ``ret_track`` and ``ret_coef`` until ``ret_ready``. ``ret_coef``
is the transition that the update used. Two returns are at least one idle
cycle apart. A write-back waits for an empty return register, so
back-pressure on the return port holds a finished slot in DONE without
stopping loads.

The configuration slave serves PARAM, COMMAND and the record window of its
tracks. Its accesses are given in the following table, with the cycles from
the first cycle of ``cfg_req`` to ``cfg_ack`` for an idle track and no load in
the same cycle. In the window, w is ``cfg_addr[5:2]`` and k is
``cfg_addr[1:0]``, and the local track is ``cfg_addr[13:8]``.

======================= ======= ================================================= ========
Address                 Access  Action                                            Cycles
======================= ======= ================================================= ========
0x1000 + t              write   parameter word l = wdata[27:0]                    4
0x1000 + t              read    rdata = {4'b0, parameters}                        5
0x3000 + t              write   code 1: initialise (words 0 to 9, four cycles)    8
0x3000 + t              write   any other code: ignored                           3
0x3000 + t              read    [0] queued, [1] in a slot, [2] command pending    3
0x4000 + 64t + 4w + k   read    rdata = part k of word w, for w = 0 to 9          7
0x4000 + 64t + 4w + k   write   part k of word w = wdata, for w = 0 to 9          7
0x4000 + 64t + 4w + k   both    read 0, write ignored, for w = 10 to 15           3
any other               both    read 0, write ignored                             3
======================= ======= ================================================= ========

After an acknowledge the slave takes no request until it has seen ``cfg_req``
low. Bit [2] of a COMMAND read is set only while this slave itself holds an
initialise command or a record access, and the slave serves one access at a
time, so the bit always reads 0 through the register port.

6.6 Clock gate and reset
------------------------

The array runs on the output of ``u_cg``, whose enable is ``!rst_n | wr_en |
par_en | run_start | run_busy | run_done`` and whose test enable is
``scan_en``. ``run_done`` is included so that a done flag raised after
``run_busy`` falls is still cleared by the next edge. Below ``u_cg`` the
working factor has its own gates (section 5.2).

``rst_n`` is registered once in the tile and drives every synchronous reset,
the array's included. The reset opens ``u_cg``, so the array sees every edge
in reset. In ``test_mode`` the reset is taken from the port directly. A reset
clears the intake, the queue, the slots, the return register and the
configuration slave, and leaves the SRAMs as they are.

A command job or a write-back that has started runs to its end, so no record
word is left partly written. A command that has not started is dropped with
the configuration slave. The slot data in the array has no reset and stays
valid meanwhile, and a write-back that meets the reset fills no return. The
phase registers of both jobs, and the command job's operands and captured
word, have no reset. The reset holds their start low, so they clear within
twelve cycles of its first edge, and a power-up reset must last at least
twelve cycles for them to start known in a four-state simulation. An
observation whose word 10 was written before the reset may leave words 10 and
11 from two packets, but its track is not queued, and the next packet for it
writes both words again.

6.7 Latency
-----------

The update latency, from the first SRAM read of the load to the write of word
9, was measured in the tile's unit testbench for one update in an idle tile.
The results are given in the following table. The top-level testbench gave
the same figures at FOLD 2 and 3 (run R02).

====== ======== ======== ========
FOLD   Array    Update   Bound
====== ======== ======== ========
1      792      819      1,300
2      1,082    1,109    1,300
3      1,405    1,432    1,950
====== ======== ======== ========

6.8 Partition ports
-------------------

The tile's ports are given in the following table. Every data port is
registered inside the partition.

=============================================== ========== ====== ==============================================
Port                                            Dir        Width  Function
=============================================== ========== ====== ==============================================
``clk_core``                                    in         1      core clock
``rst_n``                                       in         1      synchronous reset from the top, active low
``scan_en``, ``test_mode``                      in         1      test controls
``scan_in``, ``scan_out``                       in, out    16     scan chains
``obs_valid``, ``obs_ready``, ``obs_last``      in, out,   1      observation beats, four a packet
                                                in
``obs_data``                                    in         64     two observations, as on ``srs_tdata``
``obs_track``                                   in         6      local track
``ret_valid``, ``ret_ready``                    out, in    1      updated state to the predictor
``ret_state``                                   out        256    x, entry i at [32i+31:32i]
``ret_track``                                   out        6      local track
``ret_coef``                                    out        12     the track's a
``cfg_req``, ``cfg_we``                         in         1      configuration bus (section 8.2)
``cfg_addr``, ``cfg_wdata``                     in         16, 32
``cfg_ack``, ``cfg_rdata``                      out        1, 32
=============================================== ========== ====== ==============================================

7 Predictor
===========

7.1 Units
---------

The predictor (``kfp_pred``) turns each updated state from the four tiles into
64 antenna coefficients for one and two slots ahead. Its units are given in
the following table. The SRAMs sit at the partition's top level as
``u_sram_beam`` (256 x 64), ``u_sram_out0`` and ``u_sram_out1`` (64 x 256),
each with its macro ``u_mem``. Return l of tile t is global track 4 l + t.

===================== ================================================================
Module                Function
===================== ================================================================
kfp_pred_return       four return holding registers and the round-robin arbiter
kfp_pred_transition   a^N and a^(2N) as mantissa and shift (one ``kfp_mul_wide``)
kfp_pred_basis        beam SRAM port, beam indices, phase index, table and symmetry
kfp_pred_rom          64-entry quarter-wave cosine table
kfp_pred_mac          lane schedule, two complex lanes (eight ``kfp_mul16``) and the power
                      multiplier (one ``kfp_mul_wide``)
kfp_pred_outbuf       word assembly, output SRAM ports, read scheduling
kfp_pred_output       registered stream port with a skid register
kfp_pred_cfg          configuration slave for BEAMS
===================== ================================================================

7.2 Transition
--------------

N is ``symbols_per_slot``, and 0 acts as 1. A power is held as a 20-bit
mantissa u and an exponent e, with the value u 2^(e - 19) and u in [2^19,
2^20), or u = 0 for a = 0. The base is a with its leading one moved to bit 19,
which is exact. The powers are formed by left-to-right square-and-multiply
from the base b. For each bit of N below its leading one, p is squared, and
where the bit is 1 it is multiplied by b. This gives a^N, and a^(2N) is the
square of a^N. Each product of two mantissas (21 x 21 bits signed, in
``kfp_mul_wide``) lies in [2^38, 2^40) and is rounded once. The 20 bits below
its leading one are kept and half an LSB is added. A carry out of the
rounding gives u = 2^19 and raises e by one. No power saturates, and a^(2N)
reaches 16,328 at a = 4095 and N = 7. The steps for each N are given in the
following table (S a square, M a multiplication by b). A product takes three
cycles, and the job is offered one cycle after the last.

====== =========== ========================= ===================
N      Steps       Products with a^(2N)      Cycles to the offer
====== =========== ========================= ===================
0, 1   none        1                         4
2      S           2                         7
3      S M         3                         10
4      S S         3                         10
5      S S M       4                         13
6      S M S       4                         13
7      S M S M     5                         16
====== =========== ========================= ===================

The lanes take each power as the mantissa u and a shift s = 13 - e. A shift
above 31 would leave nothing of any sum, so the mantissa is then cleared. The
accuracy of the powers is set by the mantissa. A power of up to 13 roundings
errs by at most 13 x 2^-20 of its value, which is 0.4 O LSB at a result of
16.

The transition starts on a return when it is idle and the lanes are not in
horizon 1, and locks the arbiter's choice until the lanes take the job. It
reads the beam indices as it starts. The state stays in the return register
until the lanes take it into the job register (256 bits), from which they
read both horizons. The lanes take a^N with the job and a^(2N) as horizon 1
ends, and the transition starts on the next return only after that.

7.3 Basis and lanes
-------------------

The phase index of antenna m and beam b is (m k_b) mod 256. The table holds
T[i] = round(32768 cos(2 pi i / 256)) for i = 0 to 63, with T[0] held at
32767, and reads 0 at index 64. With the quadrant q = phase[7:6] and the
offset i = phase[5:0], the phasor is formed as given in the following table.
The sign is passed to the multiplier's negate input.

========== ============= =============
Quadrant   cos           sin
========== ============= =============
0          T[i]          T[64 - i]
1          -T[64 - i]    T[i]
2          -T[i]         -T[64 - i]
3          T[64 - i]     -T[i]
========== ============= =============

Lane 0 computes antenna 2j and lane 1 antenna 2j + 1, both on the same beam
of the same horizon in every cycle and share one state value. Beams run
fastest, then the 32 antenna pairs, then the horizon, which gives 256 cycles
a horizon and 512 a track. Each lane sums its products exactly in 36 bits
(Q6.29), which gives S_m of its antenna. The four sums of an antenna pair
then pass, one a cycle, through one power multiplier (36 x 21 bits signed,
``kfp_mul_wide``) with the horizon's mantissa u. The product is rounded once
to O, (S u + 2^(23 + s)) >> (24 + s), and saturated. This is the only
saturation of the prediction. The lane pipeline has eight stages: schedule,
phase index, table and signs, two multiplier stages, product sum,
accumulation and the register that holds the four sums. The power stages add
six cycles, because the four parts leave that register one a cycle and each
takes two multiplier stages and one stage for the shift, rounding and
saturation. The next track's powers
are formed while the lanes work on horizon 2 of the current track, and the
lanes start the next track in the cycle after the last one when a job waits
and the buffer has a free slot.

7.4 Output buffer
-----------------

The buffer holds eight tracks, four in each output SRAM. Track n uses slot n
mod 8, in SRAM (slot mod 2) at addresses 16 (slot / 2) to 16 (slot / 2) + 15.
Word w of a slot holds beats 2w and 2w + 1. A word is written once every 32
cycles, and reads follow the writes, so the beats of horizon 1 leave while the
lanes work on horizon 2. A read waits while a write holds the same SRAM. The
lanes start a track only when its slot is free, so back-pressure stops them at
a track boundary and then holds the returns in their registers. Packets leave
in the order in which the lanes started the tracks.

7.5 Handshakes and reset
------------------------

``ret<t>_ready`` is a flop that is low while port t holds a return, so a port
takes one return every second cycle at most. ``out_ready`` reaches only the
load enables of the port register and the skid register. The configuration
slave serves BEAMS and answers every other address with read data 0. A BEAMS
write reads the 64-bit word, merges its half and writes it back. The
pipeline's own beam read, once a track when the transition starts on the
return, has priority, and an access waits at most one cycle for it.

``rst_n`` is registered once and clears the control state. ``ret<t>_ready``,
``out_valid`` and ``cfg_ack`` also follow the port ``rst_n`` directly, so no
transfer completes on the edge at which the registered reset clears the
ports. The SRAM contents, the beam indices among them, survive a reset.

7.6 Latency
-----------

The predictor's unit testbench measured the latency from the edge that
accepts a return to the edge at which its 32nd beat leaves, on an idle
partition with ``out_ready`` high. The results are given in the following
table. The drain is the lane pipeline (7), the power stages (6), the buffer
write, read and word register (3), the last two beats (2) and the port
register (1).

====== ========= ==========================================================
N      Cycles    Arbiter + powers + lanes + drain
====== ========= ==========================================================
0      536       1 + 4 + 512 + 19
3      542       1 + 10 + 512 + 19
7      548       1 + 16 + 512 + 19
====== ========= ==========================================================

With all four ports busy, packets leave every 512 cycles, and a symbol of 256
tracks takes 131,072 cycles. The unit testbench compares every beat exactly
with the model ``model/kfp_pred.py`` at N = 3, 0 and 7.

7.7 Partition ports
-------------------

The predictor's ports are given in the following table.

=============================================== ========== ====== ==============================================
Port                                            Dir        Width  Function
=============================================== ========== ====== ==============================================
``clk_core``, ``rst_n``, ``scan_en``,           in         1      as the tile
``test_mode``
``scan_in``, ``scan_out``                       in, out    16     scan chains
``ret0_valid`` to ``ret3_valid``                in         1      one return port a tile
``ret0_ready`` to ``ret3_ready``                out        1
``ret0_state`` to ``ret3_state``                in         256    state x
``ret0_track`` to ``ret3_track``                in         6      local track
``ret0_coef`` to ``ret3_coef``                  in         12     the track's a
``symbols_per_slot``                            in         3      N, static, from CONFIG
``cfg_req``, ``cfg_we``                         in         1      configuration bus, BEAMS only
``cfg_addr``, ``cfg_wdata``                     in         16, 32
``cfg_ack``, ``cfg_rdata``                      out        1, 32
``out_valid``, ``out_ready``, ``out_last``      out, in,   1      prediction stream to the top
                                                out
``out_data``                                    out        128    four coefficients
``out_user``                                    out        9      {horizon, track}
=============================================== ========== ====== ==============================================

7.8 Accuracy
------------

The predictor's results are compared with the formula of section 3.3 in
double precision, with the result saturated to O. The bound B = a^(N h)
sum over b of (\|Re x_b\| + \|Im x_b\|) limits the coefficient, and
coefficients with B above 32 are left out of the comparison. They saturate
unless the beams cancel, and then the table's rounding of up to 2^-16,
multiplied by the power, outweighs the result (92 O LSB was seen at a^12 =
4,086). Within the bound the error is at most 0.5 O LSB from the final
rounding, B/16 O LSB from the table (T[0] errs by 2^-15 and the other entries
by at most 2^-16) and 0.4 O LSB from the power. Where a result nears 16
without cancellation, B is near 16 and the error is at most 1.9 O LSB. The
results are given in the following table.

================================================ ========== ======= ================================
Check                                            Maximum    RMS     Cases
================================================ ========== ======= ================================
Model, ``python3 model/kfp_pred.py``             1.07       0.26    200 random trials, N = 0 to 7
Unit testbench, N = 6 (float_n6)                 1.22       0.36    15 returns, a up to 4095
Unit testbench, N = 3 (float_n3)                 1.22       0.35    14 returns
Unit testbench, N = 7 (float_n7)                 1.18       0.34    14 returns
Unit testbench, N = 0 (float_n0)                 1.09       0.32    14 returns
================================================ ========== ======= ================================

The errors are in O LSB, and the check fails above 2 O LSB. The largest
errors come from coherent states with every beam index 0, where every result
is close to 16 and c = 1 is held as 32767. Each case holds two such states
(a = 4095 and 3600, at a result of 15.9 in horizon 2), and float_n6 also
holds a state of 0x0473 on every beam with a = 2278, which gives 4,085 O LSB
in horizon 2 where the formula gives 4,085.16.

8 Top
=====

8.1 Units
---------

The top (``kfp_top``) holds the SRS input slice and packet framer, the
distribution chain with one register slice beside each tile, the wiring of the
four return buses, the prediction output slice, the register port with its
crossing and address decode, the configuration bus to the five partitions, the
reset synchronisers and the scan chain concatenation. Every stream port is
registered in both directions. The framer drops malformed packets and counts
them, and only whole good packets reach a tile. The stream rules and their
latencies are given in the interface description, section 3.

8.2 Configuration bus
---------------------

The top drives one configuration port per partition, ports 0 to 3 for
``u_tile0`` to ``u_tile3`` and port 4 for ``u_pred``, and holds at most one
request outstanding on the whole bus. Each port is registered on both sides of
the partition boundary. The rules of the bus are these.

* ``cfg_addr`` carries the register address unchanged, for example 0x1085
  for PARAM of track 0x85 on tile 1. ``cfg_we``, ``cfg_addr`` and
  ``cfg_wdata`` are stable while ``cfg_req`` is high.
* PARAM and COMMAND of track t go to tile t[1:0] and BEAMS to the predictor.
  The whole record window, 0x4000 to 0x7FFF, goes to tile ``addr[7:6]``,
  which is t[1:0] of the window's track, so 0x4145 (part 1 of word 1 of
  track 5) goes to tile 1. The window needs no new port, because the 16-bit
  ``cfg_addr`` and the 32-bit data paths already carry its word and part.
* A partition answers with ``cfg_ack``, one cycle high, with ``cfg_rdata``
  in that cycle. It may delay the acknowledge, as a tile does for an
  initialise command that waits for a busy track.
* ``cfg_req`` falls two ``clk_core`` cycles after the cycle in which
  ``cfg_ack`` is high at the partition pin, and stays low for at least one
  cycle. A partition therefore takes a new request only once it has seen
  ``cfg_req`` low since its last acknowledge.
* The top returns 0 for a write, whatever ``cfg_rdata`` holds.

8.3 Register crossing
---------------------

The crossing is a four-phase handshake with two-flop synchronisers
(``kfp_sync2``, without reset) on request and acknowledge, so each side sees
the true level of the other through a reset of either domain. After a reset
of either domain the core half holds its acknowledge high until it has seen
the request low in two consecutive cycles, and the register half raises no
request until that acknowledge has fallen. In the core reset itself the
acknowledge is low, so an acknowledge that the register half sees while its
request is outstanding answers that access, even where it sees the core reset
an edge later. A core reset can end before the register half sees it, so
after a core reset the core half also stays unarmed until it has seen the
register half's view of that reset (``u_sync_core_rst_seen``, through the
two flops of ``u_sync_core_rst_back``) low and then high. The register half
has by then dropped any request that the reset cut and answers it without
the core, so a cut access never executes and its answer never meets the next
access. A STATUS read cut by a core reset is answered with bit 0 set. The
rules at the port are given in the interface description, section 8.5.

Each half takes the other domain's reset as data, to choose its next state
and to load the access or its answer. It takes that reset from the other
domain's synchroniser through two flops of its own clock without reset
(``u_sync_core_rst_seen``, ``u_sync_reg_rst_seen``), so one flop samples the
asynchronous level and every register of the half sees it at the same edge.
Taken straight from the synchroniser, whose clear follows the other clock,
the level could reach some registers one edge before the others, which can
hang the port or execute an access twice.

The crossing has its own bench (``scripts/check_crossing.sh``). It runs both
halves with the reset synchronisers and five configuration slave models that
delay their acknowledge by up to 400 cycles. It injects about 110 core resets
(85 of them shorter than one ``clk_reg`` period) and 80 register resets in
mid-access, and raises an access in the first cycle after each reset. It
checks that every access is acknowledged once, executed at most once and
answered with its own data. Eight seeds pass with ``clk_core`` at 943 ps and
two at 9.1 ns. It was seen to fail on four altered copies of the crossing. A
core half that takes a request without having seen it low after a reset, or
that acknowledges an access taken before a register reset, fails at both
clocks. A register half that does not wait for the acknowledge to fall, or
for the core to see its reset, fails at 9.1 ns only, because at 943 ps the
core half answers within the register half's own synchroniser delay.

Four directed cases follow. Two of them run on copies of the halves in
which the other domain's reset reaches one group of registers 40 ps after
the rest (``tests/unit/top/skew_level.py``), and the level falls 20 ps
before the edge that takes an access: an ID read in the register half with
``xfer_req`` late, and an ID read after a COMMAND write in the core half with
every register but the access copy late. The third cuts a RECORD write and
then the STATUS read after it by short core resets and checks that the read
returns bit 0 set. With the other domain's reset taken straight from its
synchroniser, the first case hangs the port, the second executes the
COMMAND write twice and the third reads 0. The fourth (``cut_taken``) cuts
eight COMMAND writes, sampled at the second edge after a short core reset,
with partitions that answer 100 to 400 cycles late, and follows each with an
ID read or a PARAM write. With a core half that arms without waiting for the
register half's view of the reset, the cut write is taken and the ID read
returns 0. The two skewed copies also run two seeds of the random traffic.
The top-level bench's run ``reset_core`` ends with eight such cut accesses
on the real tiles, an initialise command or a RECORD write that waits for the
update of a packet taken after the release, each followed by an ID read or a
PARAM write of another tile, which must be acknowledged within 20
``clk_reg`` edges with its own data.
The sign-off command's crossing check does not follow an asynchronous clear
through a flop to its output, so it finds no crossing in these paths with or
without the two flops, and these cases stand in for it there.

8.4 Resets
----------

Each reset is synchronised in its own domain by ``kfp_reset_sync``
(asynchronous assertion, release after two edges) and reaches the other
domain through a synchroniser of that domain. The resets derived in the top
are given in the following table.

================================== ========== ================================ ===================================
Reset                              Clock      Source                           Instance
================================== ========== ================================ ===================================
core reset                         clk_core   ``rst_core_n``                   ``u_reset/u_sync_core_rst``
register reset                     clk_reg    ``rst_reg_n``                    ``u_reset/u_sync_reg_rst``
core reset, register domain        clk_reg    core reset                       ``u_reset/u_sync_core_rst_reg``
register reset, core domain        clk_core   register reset                   ``u_reset/u_sync_reg_rst_core``
register reset, returned           clk_reg    register reset, core domain      ``u_reset/u_sync_reg_rst_loop``
core reset, register half          clk_reg    core reset, register domain      ``u_reset/u_sync_core_rst_seen``
register reset, core half          clk_core   register reset, core domain      ``u_reset/u_sync_reg_rst_seen``
core reset, back to core half      clk_core   core reset, register half        ``u_reset/u_sync_core_rst_back``
SRS port mask                      clk_core   ``rst_core_n``                   ``u_srs/u_in/u_sync_port``
prediction port mask               clk_core   ``rst_core_n``                   ``u_pred_out/u_sync_port``
partition resets                   clk_core   core reset, one register each    ``u_reset``
================================== ========== ================================ ===================================

Each stream slice masks its handshake with its own synchroniser, placed with
the slice, so that ``srs_tready`` and ``pred_tvalid`` drop at the assertion
without a path across the die. One synchroniser shared by both ports missed
943 ps by 94 ps after placement (run R04). A plain flop after a shared
synchroniser would drop the mask one edge late. The register half
leaves its reset only once the core has seen that reset, through the returned
register reset. Every partition leaves reset one ``clk_core`` cycle after the
top's own logic. In ``test_mode`` every synchroniser is bypassed from its pin.

9 Latency and throughput
========================

The latency budget is given in the following table, against the bounds of
the interface description, section 9. The array row comes from section 5.5,
and the update row is the tile's measurement of section 6.7, which covers the
load, the run start, the array and the write-back. The predictor row is the
predictor's measurement at N = 3 (section 7.6) and the top's output slice.
The end-to-end row is the sum of the first two rows, the update and the
predictor. The two measured rows come from the top-level testbench on the RTL
(runs ``latency`` and ``workload``), at FOLD 3 with the predictor of section
7.2 and at FOLD 2 in an earlier run, whose predictor took 5 cycles less.

============================================== ======== ======== ========
Step, cycles                                   FOLD 1   FOLD 2   FOLD 3
============================================== ======== ======== ========
Last SRS beat into tile 3                      9        9        9
Observation write and queue                    5        5        5
Load                                           14       14       14
Run start                                      1        1        1
Array                                          792      1,082    1,405
Write-back                                     11       11       11
Update, load to write-back (measured)          819      1,109    1,432
Update bound                                   1,300    1,300    1,950
Predictor and output slice                     543      543      543
End to end                                     1,376    1,666    1,989
End to end, testbench (worst of 8 tracks)      not run  1,663    1,992
End-to-end bound                               1,900    1,900    2,550
One symbol of 256 tracks, testbench            not run  132,223  132,552
One symbol, bound                              176,666  176,666  176,666
============================================== ======== ======== ========

A tile finishes one track about every array time, because loads and
write-backs overlap the other slot's run. Its 64 tracks then take 51,000
cycles at FOLD 1, 69,000 at FOLD 2 and 90,000 at FOLD 3. The predictor takes
one track every 512 cycles, 131,072 cycles for all 256, and it sets the
throughput at every FOLD. The bound of 176,666 cycles lets three SRS symbols
arrive in a 0.5 ms slot.

10 Floorplan
============

10.1 Outline and row
--------------------

The outline is 852.768 x 170.100 um (5.01:1, run R10). It grew by 0.216 um
over run R05, with the predictor's new layout of run R09. Its long edges face
the SRS processor (north) and the beam-weight block (south). The partitions
sit in one row between a north and a south channel, with vertical channels
between them and at both ends, each channel 12 um wide or less. From west to
east the row is ``u_tile0``, ``u_tile1``, ``u_pred``, ``u_tile2``,
``u_tile3``. The predictor sits in the middle, so the longest return bus
crosses one tile, not four. Tiles 2 and 3 are mirrored about the vertical
axis, and every tile's return pins face the predictor. Every partition is
146.34 um high, which section 14.1 derives from their areas. The top's own
logic is placed in the channels.

10.2 Pins
---------

The top's pins are placed as in the following table.

============================== ==========================================
Interface                      Edge
============================== ==========================================
SRS input                      north, west third
Prediction output              south, east third
Register port, clocks, resets  west
Test                           west
============================== ==========================================

Each tile has its return pins on the upper part of the edge that faces the
predictor, and its SRS, configuration, clock and scan pins on its south edge.
The buses of tiles 1 and 2 cross their vertical channel straight into the
predictor's west and east edges. The buses of tiles 0 and 3 run in the north
channel over tiles 1 and 2 and enter the predictor's north edge.

10.3 Channels
-------------

A 12 um channel offers 333 M2, 250 M4 and 187 M6 tracks along it (36, 48 and
64 nm pitch), and M3, M5 and M7 cross it. No channel section carries more
than one return bus. The use of each channel after the global route of run
R05 is given in the following table, as the widest cross-section along the
channel and the nets that cross its middle line. No channel overflowed.

================================== ================================================ ======= =======
Channel                            Carries                                          Along   Across
================================== ================================================ ======= =======
North                              return buses of tiles 0 and 3                    286     521
South                              SRS distribution, configuration, scan, output    413     1,479
West edge                          register port, crossing, clocks, SRS from north  123     89
Tile 0 to tile 1                   return bus of tile 0                             366     440
Tile 1 to predictor                return bus of tile 1                             241     354
Predictor to tile 2                return bus of tile 2                             241     365
Tile 2 to tile 3                   return bus of tile 3                             277     232
================================== ================================================ ======= =======

10.4 Macros
-----------

Under each partition's south pins a strip 3 um tall is kept free of logic (a
soft blockage, since taps stand in it), so that the pins' wires fan out along
the channel before they meet cells. The prediction output slice is held in a
region of the south channel 70 um wide under the predictor's middle, which
its own cells fill to 20%, because the predictor's 262 south pins and the
hold buffers of its output bus share that stretch (run R10).

Inside a tile, SRAM A is placed flush west and mirrored, SRAM C flush east,
SRAM B flush north in the middle and the parameter SRAM in the south-west
corner beside the configuration pins, all with pins facing the logic. The array
and the two processors sit between them. Inside the predictor the output
SRAMs sit in the south-west and south-east corners with pins facing inward,
and the beam SRAM sits clear of the return pins. Every SRAM keeps a halo of
1.08 um, and on its pin side a soft blockage wide enough for five hold
buffers an input.

Partitions route on M1 to M6 with power pins on M6. The top routes signals on
M2 to M7 (M7 over the partitions) and carries power on M8 and M9. In the
channels its grid climbs from the rails through M5, M6 and M7 straps to M8,
and over the partitions M7 straps join their M6 pins to M8.

11 Clocking
===========

11.1 Clocks and gating
----------------------

The clocks are given in the following table.

=========== ========= =========================================================
Clock       Period    Domain
=========== ========= =========================================================
clk_core    943 ps    streams, tiles, predictor, core half of the register port
clk_reg     8 ns      register half of the register port, scan chain 16
both, shift 10 ns     scan shift mode
=========== ========= =========================================================

The two clocks are asynchronous, and only the register crossing and the reset
synchronisers join them. Each partition receives ``clk_core`` on one pin and
holds its own tree. Each tile gates its array with one clock gate at its root
(``u_cg``), whose enable is high while a slot is being loaded or run and while
the tile is in reset, so the gated logic sees edges in reset. Below it the
working factor has 158 gates, one a register (section 5.2). The test enable
of all 159 gates is ``scan_en``.

11.2 Budgets
------------

Partition data ports are registered on both sides. A partition's input and
output delays are 70% of the period (660 ps), which leaves 30% (283 ps) inside
the partition between its pin and its port register. Between two partitions
the top's wiring then has 40% of the period (377 ps). That share covers a route
of up to 250 um (about 100 ps buffered at SS), 10 ps of pin skew, about 35 ps
of OCV on the unshared clock paths and the mismatch of the two partitions'
insertion, and leaves about 200 ps of margin. The top's SRS and prediction
ports also have 377 ps outside the block, and the register port 3.2 ns of the
8 ns register clock.

After the I/O ECO the SRS processor takes 45% of the period outside the block
and the beam-weight block 50% on the prediction outputs. In the functional
mode the SRS ports, ``srs_tready`` included, therefore get 424 ps and the
prediction outputs 472 ps, while ``pred_tready`` keeps 377 ps. Every other
budget, the shift mode included, is as above. An SRS input then leaves 519 ps
inside the block. The setup uncertainty (28 ps), the 5% derates between a
launch at the mean arrival and the capture register (up to about 78 ps) and
the register's setup time (about 17 ps) take about 123 ps of it, which leaves
about 396 ps at SS for the pin, the input slice and the hold delay that the
zero minimum delay needs. A prediction output leaves 471 ps inside, of which
the uncertainty and derates take about 45 ps. The remaining 425 ps cover the
slice register's clock-to-output (about 75 ps at SS) and the route of about
150 um from the slice under the predictor's middle to the pins at the east
end of the south edge's west third.

11.3 Insertion targets
----------------------

Every partition builds its tree so that its port registers see an insertion
delay of 250 +/- 15 ps at SS, also checked at FF, with every register within
300 ps. The top balances the partition clock pins within 10 ps, places its own
registers at the partitions' leaf arrival and keeps its port registers within
30 ps of its mean arrival.

A partition's tree is built of SLVT buffers on M5 with a skew bound of 25 ps,
and BUFx2 cells between the clock pin and the root bring its port registers
to the target. One such stage adds about 17 ps, more than the window allows
for a last step, so the stage that would pass 250 ps is tried in five smaller
buffer types and the one that lands nearest is kept, or the stage is left
out. After global routing a pad goes in front of each leaf whose port
registers lie more than 20 ps ahead of the latest port register. The global
routes' estimate reads every leaf about 17 ps late but keeps their order,
while the placement estimate misjudged single leaves by -12 to +4 ps, which
spread the tile's port registers over 29.4 ps (run R11). Its SRAM clock pins
are hung on the register tree after it is built, each on a buffer of its own
beside the pin. The window at FF is taken as one
band of the same 30 ps width that holds the port registers of both
partitions, because what the top needs is that the partitions match.

The top feeds the five partition pins from a trunk of its own. The trunk
runs from ``clk_core`` down the west channel and along the south channel to a
hub at the middle of the die, with a repeater at most every 100 um. From the
hub every branch has the length of the longest, so a branch to a nearer
partition first runs away from it and turns, and wire and cells match at
every corner. The trunk's buffers are placed on free sites and fixed before
any legalizing, because the legalizer had spread the six buffers planned at
the hub over 37 um, which made one branch 60 um longer than the others and
about 20 ps late at both corners (a trial layout for run R13).

The top's own ``clk_core`` registers have a tree of their own below a root
at the hub, fed by a branch of its own like the partitions', so that their
clock paths share the trunk with the partitions' and are mostly wire at both
corners. Fed through delay cells alone (run R10), they came 8.7 ps early at
SS and 25.5 ps early at FF, because the partitions' branches are wire and
hardly speed up at FF. Their target is the mean arrival of every partition
register, that is each partition pin's arrival plus the mean insertion of
the partition's registers from the partition's own tree report, weighted by
the partitions' register counts. The offset from it is judged as the mean of
SS and FF. The own tree takes longer than a partition's, so the own branch
loses whole stages until the own registers are no later than half a delay
stage, and delay buffers at its root then bring them in. With a full-length
branch and no stage to take out, they came 41.9 ps (SS) and 43.9 ps (FF)
after the partitions' registers in run R12. The own tree's leaf clusters
hold at most 24 registers. With clusters of up to 43 the output slice's
clock pins reached 61.4 ps of slew at TT against the 60 ps allowed (run
R26).

The trunk is built from the placement estimate and trimmed on the routed
top in rounds. Each round writes the layout, extracts it as sign-off does,
measures every partition pin and puts a small buffer behind the leaf of each
early branch, so that only the short nets after the leaf are routed again.
The pads are chosen for the narrower of the SS and FF spreads, because a pad
is a cell and shrinks from about 16 ps at SS to about 10 ps at FF while a
branch's wire hardly does. The step of a pad is learnt for each branch and
corner from the round before, and the changed nets are routed incrementally
before the next round. In run R10 a pad went ahead of the leaf, the whole branch was routed
again on other layers, and pad and wire added 19 to 22 ps where the
placement estimate had given 14 ps. The router's own extraction also spreads
a wire's capacitance along it where sign-off's lumps it, which made one
branch 21.1 ps against 32.0 ps, so the rounds measure on sign-off's
extraction.

11.4 Clock wire spacing
-----------------------

The released top routes its hand-built clock nets (the trunk, the branches
and the own branch) without a non-default rule, and the tree builder's
double spacing holds on about 30 of its own 148 nets. Signal wires run on
the next track beside the rest, and the I/O ECO's arrival shifts come from
that coupling (run R17). A rule of free tracks beside every clock wire was
therefore derived (run R20), reviewed (design review, section 6) and tried
in the base and in the ECO (runs R21 and R22). It is not in the release,
because no ECO on a base with the rule met the sign-off limits. This section gives the
rule, its derivation and the trials, as the plan for a next base.

The rule that was tried, ``CLOCK_FREE_1``, keeps one free track beside each
wire on M4 to M7. It spaces a wire 0.072 um from the next on M4 and M5 and
0.096 um on M6 and M7, at the default width, and leaves M1 to M3 at their
least spacing. The flow of run R21 (commit ``52d2b03``) created it in the
tree stage and assigned it by query to every net of the top marked as a
clock, in the tree stage, before the route and in each round of the trim,
so that the trim's pads took it too. The
router gives the pin access pieces of a net (``TAPER`` in the DEF) the
default rule. The classes are given in the following table. Every class
takes the same rule, and a clock net that matched no class stopped the tree
stage.

=================================== =============================================== ===========
Class                               Nets                                            Free tracks
=================================== =============================================== ===========
Trunk                               ``clk_core``, ``clk_trunk_*``                   1
Branches                            ``clk_u_*``, pads included                      1
Own branch                          ``clk_own``, ``clk_own_*``                      1
Own tree                            ``clknet_*_clk_own``                            1
``clk_reg`` tree                    ``clk_reg``, ``clknet_*_clk_reg``               1
=================================== =============================================== ===========

In that ECO the same free tracks beside every held clock wire were kept as
keep-outs on the wire's own layer, the hub included. A keep-out ran beside
the wire over its length, not past its ends, and pin access pieces, patches
and via landings got none. Where the router left markers, the keep-outs
within a window of each marker were lifted and the route went on. The
window started at 0.25 um and doubled each round, and every lifted piece
was listed.

Coupling by gap
~~~~~~~~~~~~~~~

The extraction rules give, for each layer and context, a table whose rows
read the edge-to-edge distance (um), the coupling and the fringe of one side
(pF/um) and a resistance (kohm/um). Values between rows are interpolated
linearly. The gap for n free tracks is (n + 1) pitch less the width. A
neighbour at that gap changes the clock wire's total capacitance by the
coupling plus the fringe at the gap, less the fringe of the table's last
row, which has no coupling. The timer reads coupling as capacitance to
ground, and no crosstalk analysis is run.

The context of a wire with both next layers present (M6 over M5 and under
M7) gives 0.0905 fF/um at the next M6 track and no coupling beyond 0.108 um.
The base's extraction disagrees. Where one net alone runs beside a clock
wire on M6, the coupling per um is 0.105, 0.042, 0.026 and 0.018 fF/um at 0
to 3 free tracks (medians of 17, 76, 18 and 8 pairs). These fit the table
of a wire over M4, as if a clock wire in the channel saw M5 and M7 only
where they cross it, which was not checked on the layout. Each layer
therefore takes the context whose table fits the base's coupling best (by
least squares), and these are given in the following table (fF/um, one
neighbour, with the base's median and its number of pairs).

===== ================ ===== ======= ======== ======== ===============
Layer Context (fit)    Free  Gap um  Coupling Change   Base, measured
===== ================ ===== ======= ======== ======== ===============
M4    over M2, under   0     0.024   0.105    0.071    0.105 (4)
      M6               1     0.072   0.038    0.016    0.038 (5)
                       2     0.120   0.021    0.015
                       3     0.168   0        0.003
M5    over M2, under   0     0.024   0.108    0.080
      M7               1     0.072   0.043    0.023    0.043 (4)
                       2     0.120   0.026    0.012
                       3     0.168   0.011    0.008
M6    over M4, under   0     0.032   0.117    0.082    0.105 (17)
      M9               1     0.096   0.041    0.016    0.042 (76)
                       2     0.160   0.025    0.008    0.026 (18)
                       3     0.224   0.016    0.004    0.018 (8)
M7    over M4, under   0     0.032   0.118    0.080
      M9               1     0.096   0.042    0.017    0.040 (6)
                       2     0.160   0.026    0.006
                       3     0.224   0.017    0.002    0.019 (6)
===== ================ ===== ======= ======== ======== ===============

The M6 and M7 tables end at 0.240 um and give no coupling at 0.288 um (4 free
tracks). The M4 table's last row is at 0.120 um, where it still gives 0.021
fF/um. Beyond it the coupling is taken as zero, and the change at 0.168 um
is the fringe difference alone. The fringe rows are not smooth, so on M4 the
change at 2 free tracks is hardly below that at 1.

Arrival sensitivity
~~~~~~~~~~~~~~~~~~~

The sensitivity was measured on release 1.1's extraction at each corner in a
session of its own. For one net of each level a copy of the SPEF had 1 fF
added, spread over the net's capacitances to ground in proportion, and the
largest change of arrival at the clock pins below the net was read. The
same load on the driver's node alone gives 26 to 98% of it, and the wire's
resistance the rest. A ``set_load`` on a net replaces its parasitics
instead of adding to them (``clk_u_pred_0`` came 18 ps earlier with 1 fF),
so it was not used. The session's base arrivals lie within 0.11 ps (SS) and
0.06 ps (FF) of those of run R16. A net takes 0.55 to 1.46 ps/fF at SS and
0.38 to 0.93 ps/fF at FF, and the own branch's ``clk_own_pin`` behind its
BUFx4 1.95 ps/fF.

Predicted shift
~~~~~~~~~~~~~~~

The exposure of a net is the length of its wire beside which the nearest
net within five tracks on either side differs between the base and the ECO
of run R16. The prediction puts a neighbour on each side along the whole
exposed length at exactly the rule's gap, with the sign of every net on a
sink's path alike, and sums the nets on the path. The class figures are the
largest over the sinks of the sum over the class's nets, and SS is the
worse corner throughout. The results are given in the following table, with
the class's wire on M4 to M7 in the south channel (y below 12 um) and in the
hub box (x 396 to 424 um, y 0 to 18 um).

===================== ==== ======= ===== ======= ============ ===================== =====
Class                 Nets Channel Hub   Exposed ps/fF        Shift at 0/1/2/3      Rule
                           um      um    um      SS, FF       free tracks, SS, ps   needed
===================== ==== ======= ===== ======= ============ ===================== =====
Trunk                 6    436.1   28.2  120.1   0.98, 0.71   18.81 / 3.58 / 1.96   >3
                                                              / 1.02
Branches              20   1442.6  163.9 794.6   1.46, 0.93   41.25 / 7.91 / 4.60   >3
                                                              / 2.15
Own branch            7    172.2   0     86.5    1.95, 0.91   12.76 / 2.43 / 1.34   >3
                                                              / 0.68
Own tree, level 0     1    96.7    0     0       0.95, 0.72   0 / 0 / 0 / 0         0
Own tree, level 1     1    92.8    0     1.0     0.92, 0.63   0.14 / 0.03 / 0.01    0
                                                              / 0.01
Own tree, level 2     2    63.8    0     4.5     0.84, 0.59   0.62 / 0.12 / 0.07    1
                                                              / 0.03
Own tree, level 3     2    206.2   28.0  112.1   0.83, 0.59   15.32 / 2.90 / 1.58   >3
                                                              / 0.82
Own tree, level 4     4    53.8    0     19.9    1.27, 0.65   1.95 / 0.44 / 0.42    1
                                                              / 0.10
Own tree, level 5     4    382.0   0     104.9   0.99, 0.69   8.96 / 1.69 / 0.92    3
                                                              / 0.48
Own tree, level 6     10   469.6   28.0  163.7   1.18, 0.70   13.68 / 2.68 / 1.51   >3
                                                              / 0.76
Own tree, leaves      104  700.4   141.3 441.0   0.55, 0.38   4.69 / 0.96 / 0.57    3
                                                              / 0.28
``clk_reg`` tree      17   632.8   0     62.2    1.06, 0.82   6.16 / 1.23 / 0.87    3
                                                              / 0.31
===================== ==== ======= ===== ======= ============ ===================== =====

The sensitivity shown is the class's largest, and the last column gives
the least rule whose shift stays within 0.5 ps.
The trunk, the branches, the own branch and own-tree levels 3 and 6 stay
over 0.5 ps even at 3. The limit holds for each arrival, and on one path
the classes add. With one rule for every class the largest sum on an own
register's path is 14.83 ps at 1 free track, 8.38 ps at 2 and 4.18 ps at 3,
and on a partition pin's path 11.49, 6.56 and 3.17 ps (SS). The prediction
is a bound. At no rule it gives 76.94 ps on a path where run R16 measured
15.95 ps, and 6.16 ps on the ``clk_reg`` tree, whose pins moved 0.49 ps at
most. Scaled by that ratio (0.21), 1 free track would leave about 3 ps and
3 free tracks about 0.9 ps. The spread load is not a bound for a load at a
net's far end, which can read up to 1.7 times more.

Choice of the rule
~~~~~~~~~~~~~~~~~~

A rule fits when the base routes with it with no overflow and no marker and
keeps the figures of release 1.1 (setup and hold, partition pins within
10 ps, the own registers within half a delay stage of the partitions' leaf
arrival), and the ECO on that base routes with the rule's keep-outs with no
marker left. The trials of run R21 are given in the following table, each
base from the same placement, with the trim stage's figures on its own
extraction and the ECO's first route.

============================== ============== =========== ============ ===============================
Free tracks (trunk, branches,  Setup / hold,  Partition   Own skew at  ECO with the rule's keep-outs
own branch / own trees)        trim stage, ps pins SS/FF  SS, ps
============================== ============== =========== ============ ===============================
none (release 1.1)             +77.1 / +11.6  7.8 / 7.4   21.4         routes only with no keep-out at
                                                                       the hub (runs R15, R16)
3 / 3                          +76.3 / +10.9  11.0 / 5.4  46.4         6,304 markers, overflow 1,378
3 / 2                          -3.3 / +10.3   8.5 / 7.1   27.2         not run
3 / 1                          +71.0 / +12.6  10.9 / 7.3  25.3         388 markers with 1-track
                                                                       keep-outs, 3,991 (overflow 540)
                                                                       with the rule's
2 / 2                          +98.5 / +12.8  11.6 / 10.9 25.3         not run
1 / 1                          +88.9 / +14.4  7.6 / 7.7   17.8         overflow 1, 5 markers after 100
                                                                       iterations, none once lifted
============================== ============== =========== ============ ===============================

With 3 free tracks on every clock net, the slice's leaves detoured around
the hub and its registers came up to 38 ps after the own tree's mean, and
with 2 or 3 on the branches the trim left the partition pins 10.9 to
11.6 ps apart, since a pad moves a pin by 16 ps at SS. The ECO routes its
140 moved outputs west from the output slice, which lies under the hub
(x = 391 to 461 um), and there the keep-outs of 3 free tracks beside 13 M6
and 5 M4 clock wires left the global route 540 to 1,378 tracks short. Only
1 free track kept the base's figures and let the ECO's global route through
the hub, and by the bound above it still leaves up to 14.83 ps of shift on
an own register's path. No rule fits in full, since the ECO on that base
did not meet its limits either (below).

Results of the trials
~~~~~~~~~~~~~~~~~~~~~

The base with 1 free track gave SIGNOFF PASS and kept the figures of
release 1.1: setup +89.3 ps at SS and hold +14.4 ps at FF, flat timing
+33.4 ps and +8.5 ps, partition pins 7.4 ps (SS) and 7.7 ps (FF) apart in
flat timing, and the own registers +0.7 ps (SS) and -5.4 ps (FF) from the
partitions' leaf arrival. The rule took 95 fF of the clock nets' 393 fF of
coupling off them (run R21).

The ECO on that base routed only with keep-outs lifted near its markers.
Its largest arrival shift then fell from 15.95 ps to 5.17 ps, but two
repaired nets took 150 um detours north over the predictor on M7 and missed
setup by up to 102.4 ps, and the ECO changed 1,122 cells by its own count,
against release 1.1's 945. The ECO done as in release 1.1, with no keep-out on the wires
that reach the hub, moved the arrivals by up to 20.98 ps, more than on
release 1.1's base, because the base with the rule has no neighbour left to
lose there and the hub's new wires only add (run R21).

The two detours came from the global route, not from a lack of tracks on
the nets' own way. Over each net's span 75 to 123 tracks of M2, M4 and M6
lay free, and routed alone the two nets took 26.0 and 75.1 um. The second
route took 3,720 nets at once. Its first global routes overflowed 5,648
tracks in the channel at the hub, and the router moved nets over the
partitions on M7 to clear that overflow. With timing loaded it still chose
port nets. Routing the detoured port nets before the rest gave them the
direct way, but 21 other port nets then detoured. Routing them alone after
the route left 29 to 1,151 markers. The one trial that routed with no
marker moved the arrivals by 4.57 ps at most, but missed setup by 151.3 ps
on an input path with a detoured net. It also left 106 signal wires within
the gap outside its 955 listed lifts, 93 of them beside clock via landings
(run R22). With the rule's keep-outs the channel at the hub holds only part
of the ECO's port nets on their direct way. A next base therefore needs
more tracks there, by moving traffic out of the south channel or by fixed
neighbours beside the clock wires.

Track cost
~~~~~~~~~~

At the south channel's widest clock cross-section (x = 391 um, 13 clock
wires on M6 and 5 on M4) the rule of 1 free track takes 38 M4 and M6 tracks
more than the clock wires' own, 2 free tracks 64 and 3 free tracks 89 (run
R20). The routed top's 12 um channel holds 311 M2, 250 M4 and 188 M6 tracks,
of which the two M6 straps take 14 and the clock wires 21. Against the 413
signal nets of the widest cross-section of run R05 that leaves 263 of 301
spare tracks at 1 free track, but M2 also serves the cells' pins, and on M4
and M6 alone the channel is short of 413 nets before any rule. The ECO's
140 westward nets cross the hub on top of this, which is where every rule
of more than 1 free track failed.

Not covered
~~~~~~~~~~~

The rule does not stop a wire on the next layer from crossing a clock wire.
A crossing adds at most 0.0014 fF by the rules, and the ECO of run R16
changed 5,911 crossings of clock wires, which bounds their share at 1.84 ps
(SS) on one path. Clock wire on M2 and M3 has no rule. Beside 227 um of it
on the own tree's leaves the neighbours changed in that ECO, and that share
was not estimated. The partitions' clock nets and any crosstalk analysis are
outside this derivation. Fixed neighbours beside the clock wires (shields or
frozen signal wires), which would leave no coupling for an ECO to change,
and 4 free tracks on M6 and M7 were not tried.

12 Power
========

The supply is one domain, VDD and VSS. The static IR-drop limit of 3% per
rail is shared as 2% for the top grid, from the bumps to the partition pins,
and 1% inside each partition, because the drops of the two levels add. The
plan estimates 35 mW a tile (12.5 mW of it SRAM), 30 mW for the predictor and
10 mW for the top, 180 mW in all. That is 1.84 W/mm2 over the planned outline
of 700 x 140 um and 1.24 W/mm2 over the built one. The estimate predates
synthesis, and no power analysis has been run. The top is fed from the chip's
bump array, each rail's bumps 50 um apart, modelled as source points on the
M9 straps under each bump.

13 Scan
=======

Scan is full. Each partition has 16 chains, and the top has 17, ordered as
given in the following table.

=========== =============================================================================
Top chain   Order
=========== =============================================================================
0 to 15     ``scan_in[k]``, ``u_tile0``, ``u_tile1``, ``u_pred``, ``u_tile2``,
            ``u_tile3``, a strip of the top's own
            ``clk_core`` flops from east to west, a top flop beside
            ``scan_out[k]``
16          ``scan_in[16]``, the top's 88 ``clk_reg`` scan flops, ``scan_out[16]``
=========== =============================================================================

The flops of each level are swapped for scan flops and stitched in layout
after a first global placement. A partition is stitched in 16 columns of
equal count, so a tile chain holds 696 or 697 flops and a predictor chain 291
or 292. The top's own 2,106 ``clk_core`` flops are dealt out one beside each
scan output and the rest in 16 strips along the die, each walked in columns
of 12 um. Each scan input reaches the first flop of tile 0's chain through
the tile's pin, and each scan output leaves a top flop beside it, so the
ports take the stream ports' budget in the functional mode. The partitions'
scan inputs stay connected as the RTL has them, which keeps the macro inputs
of the top's netlist equal to those of its synthesis. No chain mixes clocks or ends on a synchroniser's first
stage. The 14 flops of the reset synchronisers keep their asynchronous reset,
have no scan twin and are on no chain, and in ``test_mode`` they are bypassed
from the pins. Every other flop resets synchronously, because the kit has no
scan flop with an asynchronous reset. The scan flop has only an inverted
output, so the chains invert, and the shift simulation allows for that.

The chain length follows from the 17 scan-port pairs and the flop count.
Chains 0 to 15 must be balanced to within 1% (the longest over the shortest,
less one) and hold at most 3,300 flops each, and chain 16 takes the
``clk_reg`` flops. With the track record window the design holds 51,617
scan flops, 51,529 of them on ``clk_core``, which gives 3,221 a chain when
dealt out evenly. Top chains 0 to 15 hold 3,218 to 3,224 flops (0.19% apart)
and chain 16 holds 88. Each top chain passes through one chain of every tile,
so four flops added to the tile lengthen every top chain by one, and the tile
can gain about 300 flops before a chain reaches 3,300. At 100 MHz a pattern
shifts in 32.2 us, and in 33 us at the limit. The trace of the stitched
netlists checks both rules at every level, and the shift simulation on the
routed netlists passes through all 17 chains in 6,450 cycles (run R11).

14 Derived sizes and margins
============================

14.1 Partition height
---------------------

The partitions share one height H, because they sit in one row between the
north and south channels. The die area A of each partition follows from its
cells and SRAMs at its utilisation target (52% for the tile, 50% for the
predictor, cells and macros counted over the core), and its width is about
A / H. With 12 um channels at both ends of the row, between the partitions and
north and south of the row, the outline is (4 A_tile + A_pred) / H + 72 um
wide and H + 24 um high, so a 5:1 outline needs

    5 (H + 24) = (4 A_tile + A_pred) / H + 72

The plan's areas, at about 0.14 um2 a cell, gave partitions of about
131 x 116 um and 112 x 116 um and an outline of about 700 x 140 um. The
synthesized partitions need about 24,740 um2 (tile) and 15,290 um2
(predictor) of die, and at the plan's height the outline came out 8.10:1
(run R04). With these areas the equation gives H = 146.4 um, which is
146.34 um (542 rows of 0.27 um) on the row grid. The outlines are compared in
the following table, and the partition dies of run R05 are given in section
16.

======================== ================== ===================== =====================
Quantity                 Plan               Run R04               Run R05
======================== ================== ===================== =====================
Partition height (um)    116                116.100               146.340
Top outline (um)         700 x 140          1132.974 x 139.860    852.552 x 170.100
Aspect ratio             5:1                8.10:1                5.01:1
======================== ================== ===================== =====================

14.2 Channels
-------------

A return bus is 276 wires (256 state, 12 coefficient, 6 track, valid and
ready). The M4 and M6 tracks along a 12 um channel (section 10.3) number 437,
so one bus fills 63% of a channel section. Two buses in one section would need
552 tracks, which is why no section carries more than one.

14.3 Latency and throughput
---------------------------

The margins of the latency budget of section 9 are given in the following
table.

============================ ========== ========== ==========
Margin, cycles               FOLD 1     FOLD 2     FOLD 3
============================ ========== ========== ==========
Update, measured             481        191        518
End to end, budget           529        239        566
End to end, testbench        not run    237        563
One symbol, testbench        not run    44,443     44,119
============================ ========== ========== ==========

15 Model and accuracy
=====================

15.1 Models
-----------

``model/kfp_model.py`` models the whole design at the ports: register accesses
with the track record window, SRS beats with the framer's rules for malformed
packets, and the prediction packets of every track. It processes each good
packet in full, update and prediction, at its place in the stimulus, and gives
each track's packets in order. It uses the bit-exact arithmetic
(``kfp_arith``), track update (``kfp_track``) and predictor (``kfp_pred``),
which the RTL matches bit for bit.

The model's order is the design's whenever each access or packet of the
stimulus starts after the previous one has been taken, because a register
access takes longer to cross into the core than a packet takes to be queued.
Five cases depend on timing, and a stimulus avoids them or waits for the
track's prediction first: a PARAM write while the track is queued, a BEAMS or
CONFIG write while the track is predicted, an initialise command issued while
a packet for its track is held back (the design then applies that packet after
the command), a record read while the track has a packet in the block, and a
record write raised while a packet for its track has been taken at the port
but has not reached its tile. A record write raised after a packet that its
tile has already taken is applied after that packet's update, in the model as
in the design. The model refuses a record access to a track that was never
initialised, because the design would merge the part into unknown SRAM
contents. A core reset makes the record of every track with a packet in flight
undefined in the model too, until the track is initialised again.

``model/gen_vectors.py`` writes the testbench's runs into ``tests/cases/``
from the model. Its ``--check`` option fails when a committed
vector file differs from a fresh one, and ``--replay`` runs any stimulus file
through the model and compares the expected packets. Both were seen to fail on
an altered copy of a run.

``model/kfp_reference.py`` is an independent double-precision square-root
filter written from the textbook equations. Its time update takes the lower
factor of [a L, q I] from a QR decomposition, and each observation takes the
factor of the pivot array [sigma, L_b; 0, L]. A plain covariance filter in
the same file checks it, and both apply the innovation limit of section 4.5.

15.2 Stimulus
-------------

``model/check_model.py`` runs 64 tracks for 200 symbols each. a is drawn from
0.9 to 0.999, q and sigma from 0.05 to 0.5, and all three are rounded to their
formats before both filters use them. Each beam follows a first-order process
with the track's a and 0.4 rms, driven by noise no larger than q, and is
observed through noise sigma. The observations are rounded to format F, and
both filters start from L = I and x = 0. The check also runs the directed case
of P = I with a = q = sigma = 1, and the zero input (d = 0, a = q = 0, with
sigma 0 and 0.5).

The same tracks then run again from full priors. Each prior is the Cholesky
factor of a random covariance with correlated beams, scaled so that its worst
row takes 30% to 95% of the room that the validity bound leaves (interface
description, section 5.3), and rounded to format F. Each state starts at
random values of 0.4 rms. Track 0 takes the parameters of the saturating
example of that section and a factor whose worst row holds the largest
diagonal code inside the bound. The priors are written through the model's
record window and compared with the record that results, and both filters
start from the factor and state that the record holds. The tolerances are
those from L = I, and the check also reports the worst row of the priors
against the bound and the errors of track 0 alone.

15.3 Tolerances
---------------

Each update adds to a state entry the rounding of one SCALE and eight GAIN2
results, and through GAIN2 the rounding of e times \|p_i\|, which is at most
about 1. That is at most 8.5 LSB, or about 1.2 LSB RMS for independent
roundings. The error then decays by the closed-loop factor a (1 - K) per
update. The slowest track of the range (a = 0.999, q = 0.05, sigma = 0.5)
settles at K = 0.094, a factor of 0.905. A bias that never changes sign would
grow by at most 1 / (1 - 0.905) = 10.5, and independent roundings grow by
1 / sqrt(1 - 0.905^2) = 2.3. The state tolerance is 4 LSB RMS (2.8 expected)
and 32 LSB at most, between the five-sigma value of 14 LSB and the bound of
89 LSB for roundings that all go one way.

An entry of L passes at most 17 roundings an update (one SCALE and up to eight
rotations in each half), and P errs by about 2 \|L\| times the error of L. With
\|L\| at most 1 this bounds one update's error of P at 17 LSB, and the Riccati
recursion contracts it like the state's. The covariance tolerance is 16 LSB at
most and 2 LSB RMS.

A predicted coefficient is the power times the exact sum of eight state
entries, rounded once to O. At a power of 1 its error is at most eight times
the state's (32 F LSB is 4 O LSB) plus the phasor's rounding and the one
rounding to O. The tolerance is 16 O LSB at most and 2 O LSB RMS at a power
of at most 1. Above it the state's share, 4 O LSB, is multiplied by
a^(N h).

In the directed case the only error is that of c = 1 - 2^-15 and of the
boundary operations on a zero noise element, which beam 8 meets eight times.
Its tolerance is 8 LSB.

15.4 Results
------------

The results of ``python3 model/check_model.py`` are given in the following
table.

=============================== ================ ================ ================
Quantity                        Maximum          RMS              Limit (max, RMS)
=============================== ================ ================ ================
State x                         9.58 LSB         0.84 LSB         32, 4 LSB
Covariance P                    0.93 LSB         0.07 LSB         16, 2 LSB
Prediction h                    3.68 O LSB       0.50 O LSB       16, 2 O LSB
=============================== ================ ================ ================

These figures are for seed 1 (run R02). Seeds 2 and 3 gave at most 9.95 LSB
for the state, 0.76 LSB for P and 3.23 O LSB for the prediction.

From full priors (every track loaded with a random valid factor, track 0 at
the validity bound), the results of the same check are given in the
following table, for seeds 1 to 3 (run R11, with the predictor's figures
of run R23).

====== ======================= ================== ======================= ===========
Seed   State x, max / RMS      P, max / RMS       Prediction h, max / RMS Worst row
====== ======================= ================== ======================= ===========
1      26.19 / 2.37 LSB        1.63 / 0.26 LSB    10.16 / 0.81 O LSB      3.999960
2      30.52 / 2.13 LSB        1.73 / 0.25 LSB    11.80 / 0.75 O LSB      3.999908
3      1,294.32 / 4.69 LSB     1.65 / 0.23 LSB    161.26 / 1.46 O LSB     3.999900
====== ======================= ================== ======================= ===========

Seeds 1 and 2 pass, and the track at the bound stays within 26.19 LSB for
every seed. Seed 3 fails on track 59's first update (a = 0.965, q = 0.164,
sigma = 0.094, worst row 2.79, within the bound). Its innovation is clipped
at 2, as the reference filter also does, but two state results of GAIN2
then fall outside format F (-2.07 and -2.18) and saturate, where the
reference has no range. The model is 0.079 (1,294 LSB) behind the reference
after that update, and 251 and 50 LSB behind after the next two. The
validity bound keeps every pivot below saturation but does not keep the
state within +-2, because a full factor gives gain entries of up to about 1.9
where section 15.3 assumes about 1. This is listed in section 17. Continuous
integration runs seed 1. ``make accuracy`` runs the check from full priors
alone for seeds 1 to 3, outside continuous integration and ``make signoff``,
and fails on seed 3 with the figures above.

In the directed case the reference gives P = 2I after the time update (within
4.4e-16) and 0.666666666667 for the observed beam after its observation. The
model gives 2.000000 after the time update, taken from the gain of beam 0,
0.666619 (0.78 LSB low) for beam 0 after its observation, and 2/3 I within
0.78 LSB and x = 2/3 y within 3 LSB after the whole update. The zero input
runs without exception and leaves L, x and the prediction at zero.

The check fails on a bad input. With ``--inject-fault`` one state bit of
track 0 is flipped halfway through, and the run reports the state at 211 LSB
and the prediction at 23 O LSB, beyond tolerance, and exits with 1.

16 Implementation results
=========================

Every level was synthesized at full size at 943 ps (slow corner, LVT and SLVT
cells, estimated wiring, registers kept). The tile was synthesized at each
accepted FOLD in run R01, with the results given in the following table. FOLD
changes neither the predictor nor the top.

====== ============ ========= ==================================================
FOLD   Tile cells   Flops     Whole design, 4 tiles, predictor and top
====== ============ ========= ==================================================
1      61,931       12,135    about 275,000
2      57,858       11,376    about 259,000
3      54,634       11,141    about 246,000
====== ============ ========= ==================================================

FOLD 3 comes nearest the planned 129,000 cells and meets its own latency
bounds (section 9), so ``FOLD`` is 3. The netlists of the design as built,
with the clock gates of run R03 and the track record window of run R11 in the
tile, the repairs of run R23 in the predictor and the register crossing of
run R26 in the top, are given in the following table. The top is counted
without its partitions.

=============== ============ ============ ============ ============ =====
Level           Planned      Synthesized  Flops        Ceiling      Run
                cells        cells
=============== ============ ============ ============ ============ =====
``kfp_tile``    25,000       47,574       11,188       50,000       R11
``kfp_pred``    20,000       21,962       4,496        40,000       R23
``kfp_top``     9,000 own    7,540        2,216        18,000       R26
Total           129,000      219,798      51,464
=============== ============ ============ ============ ============ =====

The design is about 1.7 times its planned size, for the reasons given in
section 5.6. Each level was then placed at the slow corner with ideal clocks.
The results of run R05 are given in the following table.

=============== ===================== ============= ============== ==============
Level           Die (um)              Utilisation   Placed WNS     After global
                                                                   route
=============== ===================== ============= ============== ==============
``kfp_tile``    169.020 x 146.340     53.3%         +27.9 ps
``kfp_pred``    104.544 x 146.340     50.7%         +29.1 ps
``kfp_top``     852.552 x 170.100     n/a           +61.2 ps       -61.7 ps
=============== ===================== ============= ============== ==============

The top is 5.01:1, and its global route ended without overflow. Its two
failing path groups after global route, the idle ``scan_out`` paths and the
configuration bus to tiles 2 and 3 (-21.3 ps), were mended by the top's scan
ends and its timing-driven placement at a lower density (run R10).

Every level was then taken through its clock tree, routing and GDS, and the
sign-off command was run on it in full, both modes at every corner. The
partitions are those of run R23 (RTL unchanged since, layouts equal), the
top that of run R26 and the ECO revision that of run R27, on the RTL of
commit ``4b3a37e``. The results are given in the following table, with setup at SS
and hold at FF from the sign-off command's extraction. The top's cells are
its own, without the partitions, and the partitions are timed at the top by
their views.

=============== ================= ========= ========= ====== ===== ====== ===== ========
Level           Die (um)          Cells     Util.     WNS    TNS   Hold   DRC   Verdict
=============== ================= ========= ========= ====== ===== ====== ===== ========
``kfp_tile``    169.02 x 146.34   57,123    56.3%     +33.8  0     +8.5   0     PASS
``kfp_pred``    104.76 x 146.34   29,075    54.0%     +24.3  0     +9.2   0     PASS
``kfp_top``     852.768 x 170.10  13,995    80.9%     +47.6  0     +14.6  0     PASS
ECO revision    852.768 x 170.10  14,289    80.9%     +23.6  0     +14.7  0     PASS
=============== ================= ========= ========= ====== ===== ====== ===== ========

WNS, TNS and hold are in ps. The ECO revision meets the change goal: the
sign-off command counts 294 cells added, 330 resized and 305 moved (the
mirrored chains among them), 929 against the limit of 1,292, 3% of the
predictor's and the top's 43,070 placed cells of run R26, counted alike with
taps, fill and partitions aside. The top's utilisation counts the partitions
as macros. Global
routing ended without overflow at every level, detailed routing with no
violation, and the DRC deck found nothing beyond the classes that stock
blocks break too. The whole design holds 271,562 placed cells, 2.11 times
the planned 129,000.

Flat timing of the whole design (``tools/run_flat_timing.sh``), with every
partition's routed netlist and extraction, is given in the following table
(base of run R26, ECO of run R27). Its port budgets count from the mean
arrival of every ``clk_core`` register of the whole design, SRAMs and clock
gates aside.

====== ====== ============ ============ ============ ============
Mode   Corner Base setup   Base hold    ECO setup    ECO hold
====== ====== ============ ============ ============ ============
func   SS     +33.4 ps     +25.3 ps     +32.7 ps     +25.3 ps
func   FF     +243.5 ps    +5.8 ps      +205.2 ps    +5.5 ps
shift  SS     +561.9 ps    +25.3 ps     +561.9 ps    +25.3 ps
shift  FF     +731.8 ps    +5.8 ps      +731.8 ps    +5.5 ps
====== ====== ============ ============ ============ ============

The ECO keeps every clock wire of the base. Every buffer on a moved output's
chain east of the predictor's middle is mirrored about it, and so is the
gate at the head of each chain unless it is a register, so each output
leaves the slice westward, towards its new pin. The repair then works to
5 ps of setup and 0 ps of hold on the top's own view, with the moved outputs
80 ps inside their budget, and makes no cell smaller. That view reads the
router's extraction, which puts the own tree's clock about 35 ps earlier at
SS than the sign-off command's extraction, and flat timing counts the
budgets from a partition register, so the moved outputs read 44 to 58 ps
worse in flat timing than on the ECO's view. The routes load the timing
views, so that global routing gives the nets on late paths the upper
layers. Flat timing of the base is limited at SS inside the tiles, and that
of the ECO revision by ``pred_tready``'s paths into the output slice.

16.1 Clock insertion
--------------------

The insertion across the hierarchy, from the project's clock report on the
sign-off extraction of run R26, is given in the following table (ps). The
partitions' own figures are those of run R23.

========================================== ====== ======== ======== ======== ============ =======
Group                                      Corner Least    Mean     Most     Target       Result
========================================== ====== ======== ======== ======== ============ =======
Tile port registers, tile alone            SS     239.0    248.8    256.9    250 +- 15    met
Tile, every register                       SS     229.8    239.0    259.7    300 at most  met
Predictor port registers, alone            SS     235.9    241.1    244.3    250 +- 15    met
Predictor, every register                  SS     234.6    239.7    244.3    300 at most  met
Port registers of both partitions          FF     147.1    153.1    166.4    30 band      met
Partition clock pins, flat                 SS     346.4    351.0    355.0    10 spread    met
Partition clock pins, flat                 FF     257.0    260.5    263.5    10 spread    met
Top's registers less partitions' mean      SS     +8.3     +15.6    +36.2    0            near
Top's registers less partitions' mean      FF     -9.6     -0.8     +19.1    0            near
Top's port registers less own mean         SS     -1.6     +5.0     +20.5    +- 30        met
Top's port registers less own mean         FF     -5.8     +5.3     +19.9    +- 30        met
========================================== ====== ======== ======== ======== ============ =======

In the ECO revision the partition pins lie 6.4 ps apart at SS (349.4 to
355.8 ps) and 6.2 ps at FF (258.2 to 264.4 ps) (run R27). The ECO keeps
every clock wire, and the signal nets within two tracks of the trunk's and
the branches' wires stay held, but the coupling of its wires moves 3,956 of
the 4,442 clock pins by more than 0.5 ps against the base, by up to 3.10 ps
at SS. New wires beside the trunk in the hub, where its keep-outs are cut,
make every pin below it later, and nets released beside changed cells leave
the own tree's leaves over the output slice.

17 Known limitations
====================

The design has the known weaknesses given in the following table. No target
has been relaxed for any of them.

=============================== ========================================== ==========================================
Limitation                      Figure                                     Remedy or reason
=============================== ========================================== ==========================================
Size                            271,562 placed cells against the planned   none yet, because the working slots and
                                129,000 (run R26)                          the boundary pipeline serve the latency
                                                                           bound and the clock (section 5.6)
Innovation clip                 each part of e held at +-2, so an outlier  designed behaviour, and the reference
                                moves the state by at most 2 p_i           filter applies it too (section 4.5)
State range from full priors    a state result of GAIN2 can leave format   none yet; the validity bound keeps the
                                F and saturate. Seed 3 gives 1,294.32 /    pivots in range but not the state
                                4.69 LSB (max / RMS) against 32 / 4 LSB    (section 15.4)
                                (section 15.4, run R11), and ``make
                                accuracy`` fails on it
Mutants seen by the unit bench  two tile mutants (a load counter without   the sign-off command's mutation check
only                            reset, a queue pop with a request at the   runs the top-level bench, which sees no
                                head of the queue) survive the top-level   cycle that either changes; the score
                                bench; the tile's unit bench catches both  passes at 93.3% (run R11)
ECO clock arrivals              every clock wire kept, but the ECO's       keep-outs of one track beside held clock
                                wires move arrivals by up to 3.10 ps at    wires on M4 to M7 took the shift from
                                SS (the output slice's registers) on the   45.9 to 15.95 ps, and the clock wires at
                                base of run R26 (run R27), against the     the hub keep none, since keep-outs there
                                project's 0.5 ps (11.07 ps on the base of  left 43 to 106 routing markers (run
                                run R23, 15.95 ps on release 1.1's base)   R15). Keep-outs kept over the slice took
                                                                           the shift from 27.53 to 11.07 ps (run
                                                                           R24), and holding the signal nets
                                                                           beside the trunk and the branches from
                                                                           10.25 to 3.10 ps (run R27). New wires
                                                                           beside the trunk in the hub, where its
                                                                           keep-outs are cut, and nets released
                                                                           beside the own tree's leaves over the
                                                                           slice cause the rest (run R27).
                                                                           A corridor that isolates the port nets
                                                                           in the south channel left the channel's
                                                                           other nets no room (run R18), so a base
                                                                           designed for the ECO must first move
                                                                           traffic out of the south channel. One
                                                                           free track beside every clock wire of
                                                                           the base (section 11.4) kept the base's
                                                                           figures, but the ECO on it with those
                                                                           tracks kept routed only with keep-outs
                                                                           lifted near its markers, and then
                                                                           missed setup by 102.4 ps on two detoured
                                                                           nets (run R21). Routing the port nets
                                                                           on their direct way moved the shortage
                                                                           to other nets or left markers (run R22)
Predictor mutants seen by no    two predictor mutants survive the top-     the bench checks data and the order
bench                           level bench: a constant of the beam        within a track, and neither mutant
                                write's state in ``kfp_pred_cfg`` and      changes either; the score passes at
                                the round-robin step of the return         93.3% (commit ``148fb05``)
                                arbiter
Prediction with cancelling      within 0.9 + B/16 O LSB of the formula     the phasor table's rounding of up to
beams                           (section 7.8), so beyond 2 O LSB where     2^-16, times the power, dominates; only
                                B exceeds 16 and the beams cancel (92 O    a finer table would mend it
                                LSB seen at a^12 = 4,086)
Released top's clock spacing    no spacing rule: on release 1.1's base its sign-off timing has no crosstalk analysis,
                                178 clock nets carry none, and 780 signal  so this coupling is not analysed anywhere.
                                neighbours run within one free track of    Base 1.2, with one free track on every
                                them, with 392.78 fF of coupling on the    clock net, gave SIGNOFF PASS with setup
                                clock nets (run R21)                       +89.3 ps and hold +14.4 ps and took the
                                                                           coupling to 297.83 fF (run R21), but no
                                                                           I/O ECO on it met the release conditions
                                                                           (runs R21, R22), so it is not released
=============================== ========================================== ==========================================

18 RTL freeze
=============

The RTL is frozen at commit ``4b3a37e``, the last change to ``rtl/``, and
run R26 laid out every level from it. Its base gives SIGNOFF PASS at every
level (run R26), and so does its ECO revision (run R27), but no release run
has been made of it, so no release holds it. Release 2.0 holds the RTL of commit ``fe22a01``. A later
change to ``rtl/`` needs a reason from a report, a review or a failing test,
and a record in ``runs/``.

The frozen RTL differs from that of run R11 (commit ``af7170d``, which added
the track record window of the architecture, section 13, for design review
finding R11) by four changes, each made with a test that failed before it.
Commit ``8fff536`` takes the other domain's reset into each half of the
register crossing through two flops, holds the core half's acknowledge low in
reset and answers a cut STATUS read with bit 0 set (section 8.3). Commits
``d7701b1`` and ``7a95a5e`` give the predictor powers with an exponent and a
single rounding to format O (section 7), and ``fe22a01`` merges the two
lines. Commit ``4b3a37e`` keeps the core half of the register crossing
unarmed after a core reset until it has seen the register half's view of
that reset end (section 8.3). The tile's RTL is unchanged since ``af7170d``.
