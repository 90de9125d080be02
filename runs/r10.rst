============================================
R10 Top scan, clock trunk, routing and GDS
============================================

The top was taken from its floorplan through scan, placement, its clock
trunk, routing, a trim of the trunk on the routed database, and GDS, on the
partitions of R07 and R09. Every stage ran with 8 threads and took under a
minute, the GDS merge another minute.

Scan. The top's 2,194 plain flops were swapped for scan flops and stitched
after a first placement: each of chains 0 to 15 runs from its scan input
through chain k of the five partitions and a strip of the top's own flops to
a top flop beside its scan output, and chain 16 holds the 88 ``clk_reg``
flops. A first version also put a top flop between each scan input and tile
0. Sign-off's equivalence check then failed, because 16 inputs of tile 0 no
longer matched the synthesized netlist::

    FAIL  equiv        5 of 6 items passed, 112 s
            fail macros: 16 of 1746 macro inputs differ from the synthesised netlist: u_tile0/scan_in[0], ...

so the scan inputs now reach tile 0 as in the RTL. The shift simulation on
the routed netlists of all three levels passes through all 17 chains in
6,426 cycles, and fails only its length check: chains 0 to 15 hold 3,206 to
3,212 flops against the plan's 1,600.

Routing. The first global routes of a trial overflowed by up to 534% in the
south channel under the predictor, and detailed routing left 5,357 and then
20,666 violations there. The predictor's 262 south pins lie within 35 um, and
its output slice and the hold buffers of the output bus stood right under
them. Three causes were found and fixed:

* The scan swap made each flop again under its own name and so dropped the
  output slice's flops from their region. They gathered east of it, at up to
  44% of the channel. The swap now keeps a flop in its region.
* Cells stood directly under the pins. A soft strip of 3 um under every
  partition's south pins now stays free of logic, so the pins' wires fan out
  along the channel first.
* The top placed at a density of 0.55 in channels that its cells fill to 7%.
  It now places at 0.35, and the output slice's region is 70 um wide.

The router's crosstalk repair put 5,324 buffers on 4,838 nets with no limit
asking for it, and is turned off at the top (282 buffers on 272 nets). The
top's grid had reached M8 from the channels' M5 straps through stacked vias,
which broke the M6 width and V7 enclosure rules, and now climbs through M6
and M7 straps. The last run's global route ended without overflow (tightest
gcell 118% of the detailed router's capacity) and detailed routing left 2
violations, both on M6 at tile 0's east edge.

Clock trunk. The five partition pins are fed from a hub at the middle of the
die by branches of equal length, and the own ``clk_core`` registers hang on
a tree below a root at the hub, behind delay buffers. The placement estimate
placed the trunk to within 6 ps, but the extracted wires moved the pins apart
by up to 15 ps and the own registers by up to 36 ps either way, and an
estimate from global routes was further off still (pins about 60 ps late).
The trunk is therefore trimmed on the routed database from the extracted
wires, with one small buffer ahead of each early branch's leaf, and the
changed nets routed again. Moving the own delay there by a stage cost 1,017
hold buffers that no longer fitted, so it moves only when out by more than a
stage.

The insertion at the partition pins and the own registers after the trim,
from the flow's extraction, is given in the following table (ps) for the
first routed layout and for the final one, whose grid keeps off the
partitions' edges.

=============  ======  ==================  =====  =====  =====  ======
Layout         Corner  Group               Least  Mean   Most   Spread
=============  ======  ==================  =====  =====  =====  ======
First routed   SS      partition pins      323.0  326.5  330.5  7.5
First routed   SS      own clk_core regs   577.8  587.7  616.4  38.6
First routed   FF      partition pins      230.2  236.7  240.0  9.8
First routed   FF      own clk_core regs   375.8  387.5  420.0  44.2
Final          SS      partition pins      316.9  327.5  337.5  20.6
Final          SS      own clk_core regs   568.0  574.5  592.6  24.5
Final          FF      partition pins      231.2  237.8  245.2  14.1
Final          FF      own clk_core regs   368.4  377.0  391.5  23.0
=============  ======  ==================  =====  =====  =====  ======

In the final layout a pad and the new wire to it added 19 to 22 ps where
14 ps had been measured before, so the trim overshot on the predictor and
tile 3, and the pins end 20.6 ps apart against the plan's 10 ps. A second
trim round, and finer trims by the leaf buffer's drive, are the remedy.

Flat timing. The first flat run on this layout found hold misses of up to
4.8 ps at FF on the configuration bus into tile 2, which the tile's timing
view reads about 5 ps better, and shift-mode misses of up to 8,033 ps, where
each reset port was timed as a 7 ns input into a 7 ns output or across the
clocks. The top now repairs hold 16 ps past the check, and the shift mode
holds both resets released by case analysis, as the tester does.

Sign-off. The full sign-off run on the final top, both modes at every
corner, ended as follows::

    PASS  slack        42 of 42 items passed, 660 s
    PASS  routing      6 of 6 items passed, 1042 s
    PASS  ir           2 of 2 items passed, 1499 s
    PASS  lvs          7 of 7 items passed, 1651 s
    PASS  drc          3 of 3 items passed, 4367 s
    OPEN  levels       1 of 2 items passed, 0 s
            fail kfp_tile: build/signoff/kfp_tile/report.json says OPEN [open: listed at the block's level]
    SIGNOFF OPEN kfp_top (not signed off): 28 passed; open: levels

The top is open only because the tile is. Two earlier runs on this layout's
predecessors had failed the routing check on the router's two violations at
tile 0's edge, and the electrical check on 7 pins over the slew limit (538
ps at worst); both are mended (see the flow's history). The top's figures
are given in the following table.

============================  ===========================================
Figure                        Value
============================  ===========================================
Die                           852.768 x 170.10 um, 5.01:1
Own cells                     15,829 placed (7,578 synthesized), 6.1% SLVT
Utilisation, partitions in    81.0% of the core
Setup WNS at SS, func         +14.9 ps (shift +548.6 ps)
Hold WNS at FF                +10.3 ps
TNS                           0
Clock latency, own registers  603.6 ps, skew 33.5 ps
Static IR drop                1.28% VDD, 1.57% VSS (2% allowed)
Power, workload, whole chip   171.5 mW
Line and branch coverage      99.0%, 98.5%
Mutants caught                93.3%
Router violations, DRC, LVS   0, pass, pass
============================  ===========================================

Flat timing of the whole design on this layout, from every level's
sign-off netlist and extraction (``tools/run_flat_timing.sh``), is given
in the following table (ps).

======  ======  =========  ========  ===========================================
Mode    Corner  Setup WNS  Hold WNS  Worst
======  ======  =========  ========  ===========================================
func    SS      -0.9       +18.5     ``pred_tready`` into the output slice
func    FF      +202.6     -5.8      a scan end flop into ``scan_out[12]``
shift   SS      +548.5     +18.5
shift   FF      +707.3     -5.8      as in func
======  ======  =========  ========  ===========================================

Both misses lie on the top's port paths, which the flat run times from the
mean arrival of all ``clk_core`` registers, most of them in the partitions
and about 9 ps later at SS than the top's own; the top's own sign-off run,
which counts from its own registers, meets both. No path that crosses a
partition boundary misses.

Not checked: the SRAM views are typical only, so the slack of paths through
them is an estimate, and the SRAMs are black boxes in DRC and LVS. The
partitions are timed at the top by their views, and flat only by the
project's script.
