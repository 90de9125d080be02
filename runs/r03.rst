=====================================
R03 Clock gates in the working factor
=====================================

After R01 the tile stood above the 50,000 cells that its limits file names as
a ceiling. Most of the working factor was one flop, one inverter and one
hold multiplexer a bit, because the ASAP7 flops have only QN and no enable.

Each slot, in-flight and coefficient register of the working factor now has
its own clock gate (158 gates of 16 to 52 flops), enabled exactly when the
register is written, with scan_en on the gates' test enable. The array's
registers matched the old array's after every edge over 92,000 cycles, and
the unit and top-level testbenches gave identical logs.

=======================  ==========  ==========
Tile at 943 ps           Before      After
=======================  ==========  ==========
Cells                    54,420      47,050
Flops                    11,137      11,137
Clock gates              1           159
Cell area (um2)          12,299      11,658
Working factor cells     24,123      17,203
=======================  ==========  ==========

Not checked here: the gates' clock trees and the scan shift through them.
