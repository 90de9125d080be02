==============================================
R18 Prediction corridor for the I/O ECO, trials
==============================================

Run R17 traced the ECO's clock arrival shifts to coupling at the hub and
along the south channel, where new and released nets of the ECO run on the
track next to clock wires. This run tried to design the base so that the
ECO touches no wire near a clock wire: a corridor in the south channel that
carries only the prediction port nets, from the base pins to the ECO's pins.
None of the trials gave a routed base that meets timing, so the base and
the ECO stay as in release 1.0, and the scripts of the trials did not land.
The trials were built on the partitions of run R16, with the top's flow
from the floorplan to the final stage, 4 to 6 threads. A rebuild of the
unchanged top in the same folder gave the figures of run R16 (route stage
+73.6 ps, hold +3.9 ps, overflow 0).

Design tried
============

The corridor took the bottom rows of the south channel from 2 um west of
the ECO's pin span (x = 246.2 um) to 2 um east of the base's
(x = 606.5 um). Its rows were cut, so no cell, tap or fill stood there, and
routing keep-outs held every net out of it until the port nets were routed
last, alone, in the opened corridor. Two guard rows above it were kept out
for good on M4 to M7, the clock layers, so that no clock wire came within
0.54 um of a corridor wire. Each port's buffer (its station) stood in the
rows above the guard, and the net from the register to the station was the
same in both pin plans. The ECO would then move the pins and route the
port nets again in the corridor, with no other net touched. The trunk was
raised to midway between the stations and the partitions.

Trials
======

The figures of each trial are given in the following table (setup at SS
and hold at FF in ps on the flow's extraction; overflow as global-route
edges short of tracks, first route and last; markers of the first detailed
route).

===== =============================================== ========== ========= ============ =======================
Trial Corridor                                        Route      Trim      Overflow     Markers
                                                      setup /    setup /
                                                      hold       hold
===== =============================================== ========== ========= ============ =======================
A     12 rows, keep-out M2 to M7, stations centred    not        n/a       75,790 /     n/a
                                                      reached              17,686
B     18 rows, keep-out M4 to M7, stations centred,   +40.1 /    -119.6 /  67,029 / 1   1,495 (0 after the
      slice at 40%                                    -12.6      -3.0                   corridor's route)
C     16 rows, slice at 25%                           -3.7 /     -142.0 /  54,805 / 2   1,554
                                                      -143.6     -39.8
D     16 rows, stations 42 um west of the middle      -408.8 /   -356.9 /  54,875 / 1   1,947
                                                      -13.3      +8.0
E     D with a repeater every 60 um in two band rows  not        n/a       107,835 /    10,254 after the
      above the guard, band kept out on M4 to M7      reached              4,491        last pass, 1,880 nets
                                                                                        open
F     E with the band open to every net               not        n/a       76,165 /     9,240 after the
                                                      reached              1,997        last pass, stopped
Base  release 1.0 scripts, same folder                +73.6 /    +77.1 /   32,150 / 0   0
                                                      +3.9       +11.6
===== =============================================== ========== ========= ============ =======================

In trial A the placement check failed on taps under the corridor's
placement blockage, which led to cutting the rows. With M2 and M3 kept out
as well, the south channel's signal nets had no room left.

In trials B and C the hub under the predictor's middle held the stations,
the slice, the trunk's and branches' buffers and the fan-out of the
predictor's 262 south pins in the rows above the guard. That stretch was
63.8% full in trial B (23.3% in the base). The legalizer moved the own
branch's leaf 33 um from the hub, the trim stage's delay stages on the own
root then moved the own registers by 20 to 55 ps a stage instead of 14, so
the own registers swung between -38.7 and +38.0 ps against the
partitions' registers (+139.2 ps in trial C), and hold repair put in 1,278
buffers over its rounds (350 in the base). Their incremental routes took the
south channel's long nets round detours: the worst path, from the SRS
distribution slice to ``u_tile2/obs_last``, had a net of 65.6 fF with a
slew of 428 ps.

Trial D moved the stations west of the hub, and the own registers settled
(+7.3 to +29.5 ps), but the port nets themselves failed. Packed at the
least pitch in the corridor, a net of 200 um carried 120.3 fF, which gave
``pred_tdata[124]`` a slew of 2,039 ps and 679.8 ps of wire at SS, 407.4 ps
past its budget. A station cannot drive such a net, so each port net needs
repeaters about every 60 um, and the ECO must remove the base's and place
its own (about 410 in the base and 200 in the ECO).

Trials E and F put the 140 stations and 410 repeaters into two band rows
over the corridor's length. Their pins, and the port nets' way down to the
corridor on M2 and M3, took the tracks that the south channel's signal
nets had left, and the router did not converge (9,240 to 10,254 markers
after its last pass).

Finding
=======

The south channel is 12 um wide and its widest cross-section carried 413
tracks of signal nets in run R05, 140 of them the prediction outputs. A
corridor that isolates 140 nets needs about 150 tracks on M4 and M6 over
360 um, a guard, and a band of cells for its stations and repeaters. With
that taken out, the channel cannot also carry the SRS distribution, the
read-back buses of tiles 2 and 3, the configuration and scan nets and the
clock hub. A base designed for the ECO therefore has to move other traffic
out of the south channel first, for example the read-back buses of tiles 2
and 3 through the north channel, which carries the return buses of tiles 0
and 3, or give the corridor a channel of its own, which the outline and its
12 um channels do not allow. Neither was tried here. The
``eco_clock_arrivals`` item therefore stays open with the figures of run
R16 (15.95 ps at SS against 0.5 ps), and release 1.1 carries the base and
ECO of release 1.0.

What was not done
=================

No corridor base reached the trim stage with timing met, so no ECO was run
on one, and the plan's floorplan and clocking sections were not changed.
The change of plan therefore had no design review. No sign-off run was made
of any trial.
