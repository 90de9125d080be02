=====================================
R07 Tile clock tree, routing and GDS
=====================================

The tile was taken from the placement of R05 through its clock tree, global
and detailed routing, fill and GDS, and the sign-off command was run on it in
full. The tree is built of SLVT buffers on M5 with a skew bound of 25 ps, and
reached the port registers at 219 ps. Two BUFx2 cells between the clock pin
and the root bring the port registers to the 250 ps that every partition
aims at. The root gate ``u_cg`` and the working factor's 158 gates sit inside
the one balanced tree (``u_cg`` at 127 ps, the gates at about 277 ps).

The SRAM clock pins are cut before the tree is built and joined to it after.
In the first routed run each SRAM pin was hung on the nearest leaf net of the
free clock, up to 97 um away. The long wire slowed the edge at that leaf's
ten registers, and sign-off failed the clock slew at TT::

    FAIL  clocks       8 of 10 items passed, 2925 s
            fail slew/func/TT: 85.106 ps (at most 60), u_sched.wb_data[60]$_DFF_P_/CLK; 10 of 11137 pins over

Each SRAM now gets a buffer of its own beside its pin, a twin of the nearest
leaf buffer fed from that buffer's input net, so that the SRAM is clocked with
the leaf's registers and no leaf carries the wire.

Insertion at the clock pins of the registers, after routing and extraction,
is given in the following table (ps, mean midway between early and late).

======  =================  ======  =====  =====  =====
Corner  Registers          Count   Least  Mean   Most
======  =================  ======  =====  =====  =====
SS      on port paths      430     249.7  258.7  268.9
SS      all                11,137  245.3  256.6  278.9
FF      on port paths      430     163.1  170.5  176.8
FF      all                11,137  153.1  163.2  177.4
======  =================  ======  =====  =====  =====

Global routing ends with 84 tracks over the adjusted capacity on 83 gcell
edges and none short of real tracks. The tightest spot, at (113, 87) um
between SRAM B and SRAM C, is filled to 113% of what the detailed router can
use, and the detailed router ends with no violation. Hold repair added 3,956
buffers after the tree and 1,119 after global routing, most of them on scan
inputs. The tile has 56,120 cells (3.4% SLVT) and 56.0% utilisation.

The figures of the two runs are compared in the following table.

==========================  ==================  ==================
Figure                      First routed run    SRAM clock buffers
==========================  ==================  ==================
Setup at SS, sign-off       +42.0 ps            +53.0 ps
Hold at FF, sign-off        +3.7 ps             +3.6 ps
Clock slew at TT            85.1 ps             44.8 ps
Clock skew                  52.6 ps             33.1 ps
Port register skew          18.6 ps             14.0 ps
Clock latency at SS         254.4 ps            255.5 ps
Flow setup, extracted       +50.4 ps            +36.4 ps
Flow hold, extracted        0.0 ps              +5.8 ps
Router violations           0                   0
==========================  ==================  ==================

The full sign-off run on the first routed database ended as follows::

    FAIL  structure    5 of 6 items passed, 93 s
            fail unread_input: 2 unread inputs not listed under [[allow]] what = "unread_input": cfg_addr[0], cfg_addr[1]
    FAIL  gatesim      18 of 20 items passed, 3440 s
            fail synth/test=workload,seed=1: fails from seed3: BENCH FAIL, after: vectors: workload, 256 packets expected
    ERROR mutants      0 of 1 items passed, 2925 s
            error run: with no mutant on, run test=workload,seed=1 of kfp_tb does not pass on the RTL as Yosys reads it
    PASS  drc          3 of 3 items passed, 3749 s
    SIGNOFF FAIL kfp_tile (not signed off): 23 passed; failed: mutants, gatesim, structure, clocks, record

The configuration slave is word-addressed, so ``cfg_addr[1:0]`` is never read
and is now listed under ``[[allow]]``. The workload test fails on the RTL as
Yosys reads it and on the synthesized netlist from a random start state, with
the same register read (``read 30ff: 00000000, expected 00000001 under mask
00000003``). The fault therefore lies before layout, and both checks stand in
``signoff/pending``. Power is 33.2 mW, and DRC and LVS pass with the SRAMs
as black boxes. IR drop is 0.99%, just inside its 1% share.

On the final database the layout and timing checks were run again (structure,
placement, grid, routing, clocks, slack, electrical, corners, parasitics, DRC
and LVS) and all passed. The function checks, equivalence, crossings, power
and IR drop were not run on it again, and IR drop, so near its limit, must be
checked there. The SRAM views are typical only, so the slack of paths
through them is an estimate.
