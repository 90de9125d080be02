=======================
Panaji-KFP run records
=======================

1 Run table
===========

Each run that decided something is listed in the following table, with a
record of its own below. Slack is setup at SS with the functional-mode
constraints, with ideal clocks up to placement and from the sign-off
command's extraction once routed. Hold is reported only where the run timed
it, at FF once routed. Overflow counts global-routing edges short of real
tracks, and DRC the router's markers. Area is the die of the level.

======  =========================  ============  ==============  =========  ========  ========  ======  ================
Run     Level                      Stage         WNS (ps)        TNS (ps)   Hold      Overflow  DRC     Area (um2)
======  =========================  ============  ==============  =========  ========  ========  ======  ================
R01     kfp_tile, FOLD 1, 2, 3     synthesis     -1 (estimate)   n/a        n/a       n/a       n/a     12,800 of cells
R02     whole design (RTL)         testbench     n/a             n/a        n/a       n/a       n/a     n/a
R03     kfp_tile                   synthesis     -6 (estimate)   n/a        n/a       n/a       n/a     11,658 of cells
R04     kfp_tile                   placement     +41.4           0          n/a       n/a       n/a     24,739
R04     kfp_pred                   placement     +28.4           0          n/a       n/a       n/a     15,285
R04     kfp_top (8.1:1)            global route  -1,003.8        -15,969.3  +31.4     0         n/a     158,460
R05     kfp_tile                   placement     +27.9           0          n/a       n/a       n/a     24,734
R05     kfp_pred                   placement     +29.1           0          n/a       n/a       n/a     15,299
R05     kfp_top (5.01:1)           placement     +61.2           0          +31.0     n/a       n/a     145,019
R05     kfp_top (5.01:1)           global route  -61.7           -345.7     n/a       0         n/a     145,019
R06     whole design (RTL)         mutation      n/a             n/a        n/a       n/a       n/a     n/a
R07     kfp_tile, first route      routed, GDS   +42.0           0          +3.7      0         0       24,734
R07     kfp_tile                   routed, GDS   +53.0           0          +3.6      0         0       24,734
R08     kfp_pred                   routed, GDS   +5.4            0          +8.4      0         0       15,299
R09     kfp_pred, new RTL          routed, GDS   +3.6            0          +1.3      0         0       15,331
R09     kfp_tile, R07 layout       sign-off      +53.0           0          +3.6      0         0       24,734
R10     kfp_top, trial route       detailed      n/a             n/a        n/a       1,120     5,357   145,056
R10     kfp_top, slice unheld      detailed      n/a             n/a        n/a       about     20,666  145,056
                                                                                      8,000
R10     kfp_top, first routed      routed, GDS   +19.1 (flow)    0          +13.4     0         2       145,056
R10     kfp_top                    routed, GDS   +14.9           0          +10.3     0         0       145,056
R10     whole design, flat         timing        -0.9            -0.9       -5.8      n/a       n/a     n/a
R11     kfp_tile, wider outline    routed        +31.7           0          +5.9      0         0       25,082
R11     kfp_tile                   sign-off      +38.2           0          +8.5      0         0       24,734
R11     kfp_pred                   sign-off      +31.3           0          +8.7      0         0       15,331
R11     kfp_top                    sign-off      -6.1            -24.1      +10.6     0         0       145,056
R11     whole design, flat         timing        +4.4            0          +8.0      n/a       n/a     n/a
R12     kfp_top                    sign-off      +33.7           0          +11.1     0         0       145,056
R12     whole design, flat         timing        +37.6           0          -19.3     n/a       n/a     n/a
R11     kfp_top, I/O ECO           detailed      n/a             n/a        n/a       n/a       about   145,056
                                                                                                2,400
R13     kfp_tile                   sign-off      +33.8           0          +8.5      0         0       24,734
R13     kfp_pred                   sign-off      +31.3           0          +8.7      0         0       15,331
R13     kfp_top                    sign-off      +76.6           0          +13.2     0         0       145,056
R13     kfp_top, I/O ECO           sign-off      +12.1           0          +14.3     0         0       145,056
R13     whole design, flat         timing        +33.4           0          +8.5      n/a       n/a     n/a
R13     I/O ECO, flat              timing        -46.5           -502.7     +8.5      n/a       n/a     n/a
R14     kfp_tile, release          sign-off      +33.8           0          +8.5      0         0       24,734
R14     kfp_pred, release          sign-off      +31.3           0          +8.7      0         0       15,331
R14     kfp_top, release           sign-off      +76.6           0          +13.2     0         0       145,056
R14     I/O ECO, trial m120a       sign-off      +41.3           0          +14.1     0         0       145,056
R14     I/O ECO m120a, flat        timing        +32.2           0          +8.5      n/a       n/a     n/a
R15     kfp_tile, release          sign-off      +33.8           0          +8.5      0         0       24,734
R15     kfp_pred, release          sign-off      +31.3           0          +8.7      0         0       15,331
R15     kfp_top, release           sign-off      +76.6           0          +13.2     0         0       145,056
R15     I/O ECO held, trial A      router        -15.5           n/a        +7.6      n/a       0       145,056
R15     I/O ECO held, trial J/S    sign-off      +38.3           0          +4.6      0         0       145,056
R15     I/O ECO held S, flat       timing        +10.6           0          +2.1      n/a       n/a     n/a
R16     kfp_tile, release          sign-off      +33.8           0          +8.5      0         0       24,734
R16     kfp_pred, release          sign-off      +31.3           0          +8.7      0         0       15,331
R16     kfp_top, release           sign-off      +76.6           0          +13.2     0         0       145,056
R16     I/O ECO held, release      sign-off      +38.3           0          +4.6      0         0       145,056
R16     I/O ECO held, flat         timing        +10.6           0          +2.1      n/a       n/a     n/a
R18     kfp_top, corridor B        trim stage    -119.6 (flow)   -1,255.9   -3.0      1         1,495   145,056
R18     kfp_top, corridor D        trim stage    -356.9 (flow)   -6,866.4   +8.0      1         1,947   145,056
R18     kfp_top, corridor F        detailed      n/a             n/a        n/a       1,997     9,240   145,056
R19     kfp_tile, release 1.1      sign-off      +33.8           0          +8.5      0         0       24,734
R19     kfp_pred, release 1.1      sign-off      +31.3           0          +8.7      0         0       15,331
R19     kfp_top, release 1.1       sign-off      +76.6           0          +13.2     0         0       145,056
R19     I/O ECO, release 1.1       sign-off      +38.3           0          +4.6      0         0       145,056
R19     I/O ECO, flat              timing        +10.6           0          +2.1      n/a       n/a     n/a
R21     kfp_top, 3 free tracks     trim stage    +76.3 (flow)    0          +10.9     0         0       145,056
R21     kfp_top, 1 free track      trim stage    +88.9 (flow)    0          +14.4     0         0       145,056
R21     kfp_top, 1 free track      sign-off      +89.3           0          +14.4     0         0       145,056
R21     1 free track, flat         timing        +33.4           0          +8.5      n/a       n/a     n/a
R21     I/O ECO, 3 free tracks     detailed      n/a             n/a        n/a       1,378     6,304   145,056
R21     I/O ECO, 1 free track      router        -102.4 (flow)   n/a        +14.0     0         0       145,056
R22     I/O ECO, margin 60         router        -151.3 (flow)   n/a        +12.5     0         0       145,056
R22     I/O ECO, margin 80         detour route  n/a             n/a        n/a       n/a       1,151   145,056
R23     kfp_tile, R19 layout       sign-off      +33.8           0          +8.5      0         0       24,734
R23     kfp_pred, new powers       sign-off      +24.3           0          +9.2      0         0       15,331
R23     kfp_top, crossing repair   sign-off      +80.3           0          +13.7     0         0       145,056
R23     whole design, flat         timing        +33.4           0          +8.5      n/a       n/a     n/a
R23     I/O ECO                    sign-off      +31.4           0          +10.4     0         0       145,056
R23     I/O ECO, flat              timing        -17.5           -29.9      +1.7      n/a       n/a     n/a
R24     I/O ECO, hub keep-outs     detailed      n/a             n/a        n/a       n/a       84      145,056
R24     I/O ECO, chains mirrored   sign-off STA  +27.4           0          +9.2      0         0       145,056
R24     I/O ECO, both fixes        sign-off      +31.5           0          +12.9     0         0       145,056
R24     I/O ECO, flat              timing        +33.4           0          +3.8      n/a       n/a     n/a
R25     kfp_tile, release          sign-off      +33.8           0          +8.5      0         0       24,734
R25     kfp_pred, release          sign-off      +24.3           0          +9.2      0         0       15,331
R25     kfp_top, release           sign-off      +80.3           0          +13.7     0         0       145,056
R25     I/O ECO, release           sign-off      +31.5           0          +12.9     0         0       145,056
R26     kfp_top, crossing, first   sign-off      +31.7           0          +12.4     0         0       145,056
R26     I/O ECO on first base      sign-off      +40.1           0          +13.6     0         0       145,056
R26     I/O ECO on first, flat     timing        +30.3           0          +8.5      n/a       n/a     n/a
R26     I/O ECO, own tree closed   detailed      n/a             n/a        n/a       n/a       70      145,056
R26     I/O ECO, all hub open      router        -11.3 (flow)    n/a        +12.2     0         0       145,056
R26     I/O ECO, neighbours held   router        -24.3 (flow)    n/a        +12.2     0         0       145,056
R26     kfp_top, leaf clusters 24  sign-off      +47.6           0          +14.6     0         0       145,056
R26     whole design, flat         timing        +33.4           0          +5.8      n/a       n/a     n/a
R26     I/O ECO, slice exit open   sign-off      +26.9           0          +14.1     0         0       145,056
R26     I/O ECO, flat              timing        -8.3            -8.3       +8.3      n/a       n/a     n/a
R27     I/O ECO, head mirrored     sign-off      +4.5            0          +14.2     0         0       145,056
R27     I/O ECO, untimed route     router        -61.1 to +6.7   n/a        +12.2     0         0       145,056
        (23 trials)                              (flow)
R27     I/O ECO, timed route       sign-off      +23.6           0          +14.7     0         0       145,056
R27     I/O ECO, flat              timing        +32.7           0          +5.5      n/a       n/a     n/a
======  =========================  ============  ==============  =========  ========  ========  ======  ================

2 Records
=========

============  =====================================================
Record        Subject
============  =====================================================
r01.rst       first synthesis at full size and the choice of FOLD
r02.rst       testbench figures at FOLD 3
r03.rst       clock gates in the working factor
r04.rst       first placement of every level
r05.rst       partition height for a 5:1 top, scan and reset paths
r06.rst       RTL as the mutation check reads it
r07.rst       tile clock tree, routing, GDS and sign-off
r08.rst       predictor clock tree, routing, GDS and sign-off
r09.rst       second sign-off of both partitions
r10.rst       top scan, clock trunk, routing, GDS and sign-off
r11.rst       track record window, clock trees, margins, I/O ECO,
              ``make signoff`` of every level
r12.rst       the top's hold repair on extraction, top sign-off again
r13.rst       clock plan at both corners, make signoff of both revisions
r14.rst       release run of the base, flat timing of the ECO
r15.rst       release run again, held routes of the ECO
r16.rst       release run of both revisions, release 1.0
r17.rst       diagnosis of the ECO's clock arrival shifts
r18.rst       prediction corridor for the ECO, trials
r19.rst       release run of both revisions, release 1.1
r20.rst       derivation of the clock wire spacing, and its review
r21.rst       base with a clock spacing rule, and the I/O ECO on it
r22.rst       detours of the I/O ECO on base 1.2, and their fix
r23.rst       repaired register crossing and predictor, every level
              laid out and signed off, I/O ECO
r24.rst       causes of the I/O ECO's misses on the repaired base,
              and the ECO that meets them
r25.rst       release run of both revisions, release 2.0
r26.rst       register crossing mended, top laid out again, I/O
              ECO on the new base
r27.rst       causes of the I/O ECO's misses on run R26's base, and
              the ECO that meets them
============  =====================================================

3 Releases
==========

Each release is named by the commit that records its release run, as given
in the following table.

=======  ==============  ===========  ==============
Release  Commit          Release run  Run on commit
=======  ==============  ===========  ==============
1.0      ``9975dfa``     R16          ``5b53b49``
1.1      ``476eb01``     R19          ``874426b``
2.0      ``f43406a``     R25          ``0f06e3e``
=======  ==============  ===========  ==============

The RTL of releases 1.0 and 1.1 is that of commit ``af7170d``, and that of
release 2.0 the frozen RTL of commit ``fe22a01`` (specification, section
18). ``make signoff`` ran whole in runs R13 to R16
and R19, and runs R14, R16 and R19 gave the base figures of run R13 again.

Release 1.0 carries the base and the held-route ECO of run R15. Run R16
rebuilt both with ``SIGNOFF_FLAGS=--release make signoff`` on a clean clone
of commit ``5b53b49``, build folder empty. Every configuration gave SIGNOFF
PASS under the release bars, the ECO routed with no marker and met flat
timing, and ``make eco-clock`` found every clock wire equal but the clock
arrivals moved by coupling.

Release 1.1 is commit ``476eb01``, which adds only documents and records to
commit ``874426b``. Its layouts equal those of release 1.0. Over release 1.0
it adds the diagnosis of the clock arrivals and the change count (run R17),
the corridor trials (run R18), the check of the ECO's port budgets in the
targets script, ``make accuracy`` and the README's table of open items.

Run R19 ran ``SIGNOFF_FLAGS=--release make signoff`` on a clean checkout of
commit ``874426b``, build folder empty, and rebuilt every level and the I/O
ECO. ``kfp_tile``, ``kfp_pred``, ``kfp_top`` and ``kfp_top_eco`` each gave
SIGNOFF PASS under the release bars. Flat timing and the clock report passed
for both revisions, and the scan shift of the base's netlists, the
four-state run, the tile latency and the targets passed too.

The design is still not signed off in full, because one of the project's
checks in ``make signoff`` fails and stands in ``signoff/pending``
(``eco_clock_arrivals``). The ECO keeps every clock cell and wire of the
base, but its new wires move clock arrivals by coupling (``make
eco-clock``). Run R17 traced the shift to the repair's buffers at the clock
hub and to signal nets routed again beside the branches. Run R18 found that
a corridor that isolates the moved nets in the south channel leaves the
channel's other nets no room, so the base and the ECO of release 1.1 are
those of release 1.0.

After release 1.1 the I/O ECO lost its unused full reroute (commit
``6ac542a``), with the ECO's results on release 1.1's base equal byte for
byte. A spacing rule for the top's clock nets was derived (run R20) and
tried in the base and in the ECO (run R21, commit ``52d2b03``). The base
with the rule gave SIGNOFF PASS, but no ECO on it met the sign-off limits,
so no release 1.2 was made and the flow returned to release 1.1's (commit
``0da795b``).

Run R22 read the two nets that detoured in R21's ECO and tried to route the
port nets on their direct way, by a detour route after the route and by
routing the detoured nets before the rest (commit ``09ad85b``). The south
channel at the hub had room for only part of the port nets with the rule's
keep-outs, and no ECO routed with no marker, met setup and kept the change
goal's sum within 1,280 at once. Release 1.1 therefore stays the released
design, and the flow returned to release 1.1's (commit ``6040b5a``).

Run R23 laid out and signed off every level after three faults of the RTL
were mended (commit ``fe22a01``): the register crossing took the other
domain's reset as data straight from its synchroniser, a cut STATUS read was
answered with 0, and the predictor clipped its powers below 2. Every level
gave SIGNOFF PASS without the release bars. No release run was made on it,
so release 1.1 stays the last release, and it holds those faults.

Run R24 read R23's ECO and found two causes of its misses: port chains that
ran east to slew buffers at the slice's east edge and back, and clock wire
pieces through the hub that had lost their keep-outs over their whole
length, so the repair's nets ran beside the own tree over the slice (commit
``3524ee3``). With both mended the ECO on R23's base gave SIGNOFF PASS and
met flat timing, the partition clock pins and the change goal, and clock
arrivals moved by 11.07 ps at most.

Run R25 ran ``SIGNOFF_FLAGS=--release make signoff`` on a clean clone of
commit ``0f06e3e``, build folder empty. Every layout came out equal to
those of runs R23 and R24, every configuration gave SIGNOFF PASS under the
release bars, and the project's checks passed but for ``make eco-clock``,
whose arrivals moved by up to 11.07 ps. Release 2.0, the commit that
records it, carries the repaired RTL and replaces release 1.1.

Run R26 mended a fault of the register crossing that release 2.0 carries:
an access cut by a short core reset could still be taken by the core half,
and its late answer then went to the next access, which never executed
(commit ``4b3a37e``). The top was laid out again from that RTL, with leaf
clusters of at most 24 registers to keep the clock slew limit, and its base
gives SIGNOFF PASS at every level with the partitions of run R23. No I/O ECO
on the new base met the change goal, flat setup and the partition clock pins
at once, so no release was made from it and release 2.0 stays the last
release.
