===========================================================
R11 Track record window, clock trees and margins, sign-off
===========================================================

This run closes the design after its first full pass. It adds the track
record window to the RTL, which is a change after the freeze, brings the
clock trees to the plan, lifts the predictor's setup margin, and rebuilds
and signs off every level from a clean checkout with ``make signoff``.

RTL change after the freeze
===========================

Reason. Under the filter as specified, a factor initialised as d I stays
diagonal, so the 28 off-diagonal entries of every track and the rotations on
them only ever carried zero at the top level (design review finding R11).
The tile's mutation check had stopped there::

    OPEN  mutants      80 % (at least 85), 24 of 30 caught (4 others proved equivalent)

Change. The register port gained a window onto each track's record
(interface description, section 5.3): reads never wait, writes are a
read-modify-write of one word that waits for the track and for a packet
already held in the intake (finding R16), and a packet completed while a
write waits is held until it is done. The configuration slave hands both to
the scheduler as command jobs at the initialise command's priority, the
SRAMs' command port gained a write enable and data for SRAM B and C, and the
top routes 0x4000 to 0x7FFF to tile ``addr[7:6]``. No port changed. The tile
synthesizes to 48,168 cells (47,050 before), below the ceiling of 50,000,
and its synthesized netlist was proved equal to the RTL.

One fault was found by the sign-off command's own reading of the RTL, which
the mutation harness uses. An indexed part-select with a variable base,
``record_word[32*part +: 32]``, was read as part 0, so record reads of parts
1 to 3 returned 0 and the unmutated bench failed::

    ERROR 28328.300 ns, cycle 30009: read 7101: 00000000, expected 26442bc0

The part is now taken by constant slices, which every tool reads alike.

Tests. The top-level bench gained the run ``prior``, which loads random valid
full factors (and one at the validity bound) into two tracks of every tile
by the host protocol, runs four symbols and compares the predictions and all
40 parts of each record with the model bit for bit. It also reads records in
mid-traffic and with ``pred_tready`` held low, and raises a record write one
``clk_reg`` edge after a packet for its track while SRAM C is busy, at ten
phases. ``reset_core`` resets the core at part 17 of a prior load and
reloads, ``reset_reg`` resets the register side in mid-read, and ``workload``
loads full priors into all 64 tracks of tile 0, so that the tile's array
switches fully for its power and IR analysis. The bench has 12 runs and
716,851 cycles (365,698 before). The tile's unit bench covers every word and
part, exact cycle counts, the R16 ordering over 24 phases and the packet's
completion edge, and core resets in mid-write.

Mutants. With the window under test the tile's mutation check passes::

    all      pass  93.333 % (at least 85), 28 of 30 caught (4 others proved equivalent)
    control  pass  90 % (at least 70), 18 of 20 caught

Mutants 0, 10, 30 and 31 (off-diagonal address, SRAM B write-back enable,
working-factor select, an off-diagonal result bit) fail the ``prior`` run,
as hand-applied copies showed. Mutant 29 (the load counter without reset,
which changes only timing after a reset) and mutant 2 (a queue pop with the
head track's request) still survive the top-level bench, which sees no
cycle that either changes. The tile's unit bench catches both, by the exact
cycles after a reset in a load (read 7, initialise 8, packet queued 5
cycles after its last beat) and by a status read of the track at the head
of the queue, but the mutation check does not run that bench.

Model from full priors. The double-precision check from full priors passes
seeds 1 and 2 and fails seed 3 (state 1,294 LSB at track 59's first update),
where two state results leave format F and saturate while the reference has
no range (specification, section 15.4). This stays as a listed miss.

Clock trees
===========

Tile port registers. One BUFx2 stage ahead of the root adds about 17 ps, more
than the window's last step, so the R09 tile landed at 249.0 to 267.7 ps.
The stage that would pass 250 ps is now tried in five smaller buffer types
and the nearest kept. A trial layout of the new RTL gave 243.7 to 255.3 ps
at SS.

Partition clock pins. In R10 a pad and its wire came out 19 to 22 ps where
14 ps had been measured, for three reasons: the pad sat ahead of the leaf,
so the whole 100 um branch was routed again (the predictor's came back 131
um long with 69 vias, mostly on M4, where the others had 15 to 21 on M6);
the 14 ps came from the placement estimate; and the router's extraction
spreads a wire's capacitance where sign-off's lumps it (``clk_u_tile3_1``:
21.1 ps against 32.0 ps with the same R and C). Pads now go behind the leaf,
each trim round measures on sign-off's extraction, and the pad step is
learnt per branch. On a trial layout the spread went from 14.2 to 5.3 ps in
two rounds and the flow's figures met flat timing within 0.2 ps.

Top's own registers and flat timing. In R10 the own registers were fed
through delay cells alone while the partitions' branches are mostly wire,
so they came 8.7 ps early at SS and 25.5 ps early at FF, and the flat run
missed by -0.9 ps setup and -5.8 ps hold on top port paths. The own root now
has a branch like the partitions'. Flat timing counts budgets from the mean
of every ``clk_core`` register of the whole design and stops if an SDC's
reference lies more than 0.5 ps from it.

Predictor margin
================

The predictor's +3.6 ps at SS (R09) sat on ``ret0_valid``::

    0.6600  0.9225 ^ input external delay
            1.0071 v rebuffer939/Y (BUFx10_SL, fanout 41)
            1.0470 v _38119_/Y (AO32x1_L)
            1.0782 v hold5551/Y (BUFx4_L)
            1.1005 v hold5552/Y (BUFx2_L)
            1.1217 v hold7942/Y (BUFx2_L)
            1.1218 arrival   1.1254 required   0.0036 slack

The AO32 ahead of each return holding register merges the load enable,
the partition's latest path, with the data bit, which needs hold delay at
FF because the input budget's zero minimum delay meets a capture clock 22
ps after the reference. Repair had put 1,897 of its 4,861 hold buffers on
those shared D nets. The nets into ``u_return.hold_*/D`` are now kept from
repair, so the delay lands on each data bit's own branch, and the registers
behind the long south inputs are repaired against 18 ps of hold uncertainty
at global route, where the estimate runs up to 10 ps past extraction.

Outline
=======

The floorplan had sized each partition's die from its cells, so the window's
cells widened the tile to 171.40 um (25,082 um2, over the limit of 24,800)
and the top to 862.16 um. A first clean sign-off run on that layout was
stopped. The partitions now keep their outlines from the RTL freeze
(169.02 and 104.76 um wide), and the tile places at 54.1%.

I/O ECO
=======

The ECO stage (``make eco-final``) moves the 140 ``pred_*`` pins by whole M5
tracks to the east end of the south edge's west third, mirrors the output
buffer chain about the predictor's middle, puts a repeater on each chain net
over 80 um, legalizes with every unchanged cell locked, routes, repairs by
sizing and buffering only, and streams the GDS. Its routing has not closed
on the final base. Every remaining marker lies at x = 405 to 420 um and
y = 0 to 15 um, in the south channel just east of the clock hub and under
the predictor's 262 south pins, where the base already runs 487 horizontal
signal wires and 17 clock wires, and where about 140 chain nets must now
cross in place of 18. Three ways were tried, with the following results.

================================== ====================================================
Attempt                            Result
================================== ====================================================
Only the nets whose pins changed   global route overflow 1,132 to 1,388, then 1,000 to
or moved, then the nets named in   3,700 markers; the nets around the markers made it
the markers                        worse
The south channel's signal nets    1,213 to 5,296 markers; the router also moved the
again with every clock wire kept,  wires of 13 clock nets that were never destroyed;
and the chain kept 5 um off the    a keep-out at the hub changed nothing
hub
Every signal net again, clock      closed on the base of an earlier trial (setup
nets first                         +4.7 ps at SS, 705 cells changed of 1,347 allowed)
                                   but moved the partition pins' clock arrival by up to
                                   16.6 ps and broke the clock slew limit at TT on 12
                                   pins; on the final base it stalls near 2,400 markers
================================== ====================================================

The ECO revision therefore has no layout, and its hand-off views and
sign-off were not made. A remedy needs either a router setting that keeps
clock wires as they are, or about 100 more horizontal tracks at the west end
of the prediction slice, which the frozen outline, hub and predictor pins
do not give.

Sign-off
========

``make signoff`` ran on a clean clone of commit ``2298b27`` with an empty
build folder: every level was synthesized, laid out to GDS and signed off in
full, both modes at every corner, with ``--record``, and the project's
checks ran after it. The layouts are bit for bit those of the working build
(equal DEF checksums at every level). The partitions' runs went side by side
with 4 jobs each, on a machine that also ran other work. The steps and their
wall times were these::

    PASS  tile_layout           210 s
    PASS  pred_layout            87 s
    PASS  top_layout            285 s
    PASS  signoff_kfp_pred     2682 s
    PASS  signoff_kfp_tile     5249 s
    FAIL  signoff_kfp_top      (slack and electrical, below)

The top's run was stopped in its DRC check, after every other check had
ended, once its verdict was settled by the two failed checks and their fix
was committed; the project's checks below were run by hand on the run's
netlists and extraction.

The figures of each level are given in the following table (setup at SS and
hold at FF in ps, both modes, from the sign-off command's extraction).

=========== ========= ============ ========= ======== ======= ===== ====== ====== ==========
Level       Verdict   Die (um)     Synth.    Placed   Util.   Setup Hold   IR     Mutants
                                   cells     cells                         drop
=========== ========= ============ ========= ======== ======= ===== ====== ====== ==========
kfp_tile    PASS      169.02 x     47,574    57,057   56.4%   +38.2 +8.5   0.99%  93.3%
                      146.34
kfp_pred    PASS      104.76 x     21,567    28,867   53.9%   +31.3 +8.7   0.52%  93.3%
                      146.34
kfp_top     FAIL      852.768 x    7,608     19,275   81.3%   -6.1  +10.6  1.49%  pass
                      170.10
=========== ========= ============ ========= ======== ======= ===== ====== ====== ==========

The top fails two checks::

    FAIL  slack        41 of 42 items passed, 633 s
            fail setup/func/SS: -0.006074 ns (at least 0), u_pred/out_valid to
            u_pred_out.main_data[126]$_DFFE_PP_/D; 7 of 6126 endpoints miss, by 0.02411 ns in all
    FAIL  electrical   11 of 13 items passed, 632 s
            fail slew/func/SS: 2 pins over; worst _09632_/B2 0.3535 ns (at most 0.32)

The failing path leaves the predictor's ``out_valid`` through an inverter and
15 hold buffers of the top's hold repair before the output slice's shared
enable fans out to 128 multiplexers, the same pattern that had cost the
predictor its margin on ``ret0_valid``. Flat timing reads that path at +4.4
ps, because it takes the predictor's own extraction where the top's run takes
its timing view. The two slew pins sit on one net of the slice that the
flow's timer reads lower than sign-off. Both stand in the pending list.

The top's TNS is -24.1 ps, TNS is 0 at the other levels, global routing ended without overflow, detailed
routing without violation, and DRC and LVS passed. The tile's IR drop and
power (31.4 mW) come from the workload with full priors in every track of
tile 0, which the tile's own run takes as its activity (finding R13), and
stay inside the tile's 1% share, so its grid was not reinforced.

Project checks
==============

The project's own checks ran on the sign-off runs' netlists and extraction.
The scan shift passed through all 17 chains of the routed netlists in 6,450
cycles: chains 0 to 15 hold 3,218 to 3,224 flops (0.19% apart, at most
3,300) and chain 16 holds 88. Flat timing passed at both corners in both
modes, with setup +4.4 ps at SS and hold +8.0 ps at FF. The clock report gave
the following figures against the plan's targets (ps).

======================================= ====== ================== ============ ======
Group                                   Corner Least to most      Target       Result
======================================= ====== ================== ============ ======
Tile port registers                     SS     231.1 to 260.5     250 +- 15    miss
Predictor port registers                SS     235.5 to 244.4     250 +- 15    met
Port registers of both partitions       FF     146.3 to 169.2     30 band      met
Partition clock pins, flat              SS     5.4 apart          10           met
Partition clock pins, flat              FF     10.8 apart         10           miss
Top's port registers less own mean      SS     -3.8 to +5.8       +- 30        met
======================================= ====== ================== ============ ======

Before this run the tile's port registers spanned 249.0 to 267.7 ps and the
partition pins 26.3 ps (run R10). The tile now misses at the low end: its
port registers spread over 29.4 ps in the frozen outline, where a trial
layout of the same RTL in the wider outline had 11.6 ps, so the finer root
stage alone cannot place them in the window. At FF, tile 2's pin lies 6.8 ps
above the mean, because the trim rounds balance the pins at SS only.

Not run in R11: the hand-off views were built afterwards on the same build
(33 views of the base, every one checked), and ``make signoff`` did not yet
hold the ECO and view steps that it holds now.
