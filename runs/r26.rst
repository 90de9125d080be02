===================================================================
R26 Register crossing mended, top laid out again, I/O ECO on it
===================================================================

Release 2.0 loses a register access after a short core reset. An access
sampled at the second ``clk_reg`` edge after ``rst_core_n`` asserts is
answered as cut by the register half, but the core half, out of its reset
within a few ``clk_core`` cycles, had already armed and took it. Where the
access was an initialise command or a RECORD write that waits for a packet's
update (about 1,900 cycles), the register half went back to idle, took the
host's next access and raised its request, and then took the cut access's
acknowledge and data as that access's answer. The next access never
executed. The top-level bench showed it with the real tiles in every one of
eight cases: an ID read returned 0 after 162 ``clk_reg`` edges, and a PARAM
write was lost.

Fix
===

The register half's view of the core reset (``u_sync_core_rst_seen``) goes
back into ``clk_core`` through two flops (``u_sync_core_rst_back``), and the
core half stays unarmed, its acknowledge high, until it has seen that view
low and then high after its own reset (commit ``4b3a37e``). The register
half has by then dropped the cut request, so the core half never takes it.
The cut acknowledge comes two ``clk_reg`` edges later than before (7 or 8
after the release), and a held access is taken at the eighth edge at the
earliest.

Tests, each seen to fail on the RTL before the fix:

- Top-level bench, run ``reset_core``: eight cut accesses (initialise command
  or RECORD write of a track whose packet is taken after the release), each
  followed by an ID read or a PARAM write of another tile, which must be
  acknowledged within 20 ``clk_reg`` edges with its own data (commit
  ``f66c06d``). Before: 8 of 8 fail. After: pass, the next access
  acknowledged 4 or 5 edges after ``reg_req``.
- Crossing bench, case ``cut_taken``: eight COMMAND writes cut the same way
  with partitions that answer 100 to 400 cycles late. With the core half
  armed as before, the cut write is taken and the ID read returns 0.
- In ``test_mode`` the view is the reset pin. A first version of the fix
  cleared its record of the low view in the reset, so in ``test_mode`` the
  core half never armed and run ``capture`` failed. The record now takes the
  view in the reset's last cycle too.

The bench's core clock also ran at 944 ps, not 943, since the period was
rounded twice (commit ``1541a41``).

Layout
======

Only the top's RTL changed, so the partitions are those of run R23. The
top was laid out with ``make THREADS=4 top-final``.

First base. The tree builder grouped the own registers in clusters of up to
43 (94 buffers, against 133 in run R23). The output slice's leaves held 34 to
38 registers each, and five of their buffers were legalized at x = 462 um,
40 to 50 um east of their registers. The sign-off command failed two checks::

    fail slew/func/TT: 61.352 ps (at most 60), u_pred_out.main_data[3]$_DFFE_PP_/CLK; 23 of 2216 pins over
    fail unlisted/func: 1 crossings with no [[crossing]] entry: u_reset.u_sync_core_rst_seen.sync_out (clk_reg) to u_reset.u_sync_core_rst_back.sync_meta (clk_core)

The crossing is listed in both configurations (commit ``65883a9``), and the
top's tree is built with clusters of at most 24, as run R23's was (commit
``9307ea7``). The second base gives fanouts of 9 to 22, 218 clock nets, and
36.1 ps of clock slew at TT.

I/O ECO
=======

The ECO of run R24 (every clock net's keep-outs cut in the hub, x = 386 to
424 um) was tried on both bases, and then the keep-outs were kept for some
nets. Each trial started from the base's routed database with 4 threads. The
figures are the ECO's own summary, on the router's extraction, and the
sign-off command's where given.

====================================== =========== ======== ======== ========= =========== ======== ==========
Trial                                  Base        Markers  Setup SS Hold FF   Arrivals    Pins SS  Change
====================================== =========== ======== ======== ========= =========== ======== ==========
every clock net open in the hub        first       0        +25.0    +13.6     14.77 ps    n/a      n/a
own tree closed in the hub             first       0        +50.6    +13.6     9.37 ps     12.4 ps  1,380
own tree closed in the hub             second      70       n/a      n/a       n/a         n/a      n/a
every clock net open in the hub        second      0        -11.3    +12.2     9.48 ps     n/a      n/a
own tree closed east of the slice      second      0        +12.6    +12.2     10.25 ps    11.8 ps  1,499
exit, branch neighbours held (2)       second      0        -24.3    +12.2     2.97 ps     n/a      n/a
exit, branch neighbours held (1)       second      0        -48.1    +12.2     3.53 ps     n/a      n/a
exit, neighbours held but at changes   second      0        -11.7    +12.2     8.15 ps     n/a      n/a
closed, neighbours held but at changes first       0        +1.9     +13.5     9.36 ps     n/a      n/a
====================================== =========== ======== ======== ========= =========== ======== ==========

"Pins SS" is the spread of the partition clock pins in flat timing, and
"Change" the sign-off command's goal sum, where those were run. On the first
base, with every clock net open, the repair's nets ran beside four own tree
nets that cross the hub in the south channel (+2.9 to +4.0 fF each), and the
output slice's clock moved 14.77 ps. Closing the own tree took that to
9.37 ps, but the same closure on the second base left 70 markers at x = 391
to 393 um, where the chains leave the slice. The ECO as committed (commit
``c3070ae``) cuts the keep-outs of the trunk and the branches in the whole
hub and of every clock net only at the slice's west exit (x = 386 to
395 um).

The four last trials held the signal nets that run within one or two
tracks of a branch or trunk wire on its layer (a change to
``scripts/eco_def_nets.py`` that was not kept). Holding every such net kept
the partition pins within 0.8 to 2.1 ps of the base, all alike, and the
arrivals within 2.97 ps, but ``pred_tready``'s paths into the output slice
detoured around the held nets and lost 24.3 ps or more, and on the first
base a slew buffer's pin was left with no access point. Releasing again the
nets beside changed cells brought setup back only to -11.7 and +1.9 ps.

Results
=======

The sign-off command on the second base and the ECO as committed, after
the partitions' runs again (they read the top's bench), gave these results
(setup at SS and hold at FF, ps).

============ ======= ====== ====== ========= ========== =================
Config       Verdict Setup  Hold   Cell area Power      Change
============ ======= ====== ====== ========= ========== =================
kfp_tile     PASS    +33.8  +8.5   9,342 um2 31.45 mW
kfp_pred     PASS    +24.3  +9.2   4,256 um2 31.71 mW
kfp_top      PASS    +47.6  +14.6  1,939 um2 162.72 mW
kfp_top_eco  FAIL    +26.9  +14.1  2,050 um2 162.76 mW  1,499 of 1,292
============ ======= ====== ====== ========= ========== =================

The last line of each run, all with ``--record``::

    SIGNOFF PASS kfp_tile: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
    SIGNOFF PASS kfp_pred: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
    SIGNOFF PASS kfp_top: 29 passed; not applicable: frozen, antenna, rebuilt, faults, record
    SIGNOFF FAIL kfp_top_eco (not signed off): 29 passed; failed: goals; not applicable: antenna, rebuilt, faults, record

The ECO fails only the change goal (``fail eco_changed_cells: 1499 (at most
1292)``: 484 added, 661 resized, 354 moved, the mirrored chains among the
moved). The project's checks gave these figures:

================================= ================== ==================
Check                             Base               ECO revision
================================= ================== ==================
Flat timing, func SS setup        +33.4 ps           -8.3 ps
Flat timing, func FF hold         +5.8 ps            +8.3 ps
Flat timing, shift SS / FF        +561.9 / +731.8 ps +561.9 / +731.8 ps
Partition clock pins, SS          8.6 ps             11.8 ps
Partition clock pins, FF          6.5 ps             10.0 ps
Clock wires (``make eco-clock``)  n/a                218 of 218 equal
Clock arrivals over 0.5 ps        n/a                4,250 of 4,442, 10.25 ps
Scan shift, top                   17 chains, pass    not run
Views                             33, 0 failed       11, 0 failed
Targets                           18 of 18           18 of 18 (budgets)
================================= ================== ==================

The ECO's flat miss is ``pred_tvalid``, from the output slice's port
synchroniser to the moved pin, against a register of ``u_tile2`` as
reference. The base's pads trim the partition pins in steps of about 16 ps
at SS and left them 8.6 ps apart, and the ECO's released nets leave the
branches of ``u_pred`` and ``u_tile1`` about 5 ps more than the others.

Not done
========

- No release run was made, since the ECO revision fails the change goal, flat
  setup and the partition clock pins. Release 2.0 stays the last release.
- The ECO was not tried with a finer trim of the base's partition pins, nor
  with a repair that bounds the change count.
- The four-state run passed on the RTL of this run. The tile latency script
  was not run, because the tile did not change.
- The ECO's own counts, not the sign-off command, give the trials' setup and
  arrivals. The sign-off command ran on the two committed ECOs only.
