======================================================
R05 Partition height for a 5:1 top, scan and reset paths
======================================================

Three changes followed R04. The die height of both partitions was derived
from their areas so that the row fits 5:1: with the tile's die area A_t and
the predictor's A_p, 5 (H + 24) = (4 A_t + A_p) / H + 72 gives H = 146.4 um,
146.34 um on the row grid. Each stream slice got its own reset synchroniser.
The scan ports of chains 0 to 15 got no outside delay in the functional mode
(they are timed at 10 ns in the shift mode), where R04 gave them 660 ps.

The top's own logic, synthesized again with the slices' synchronisers, has
7,587 cells (2,208 flops).

=============  ===================  ===========  ==========  ============
Level          Die (um)             WNS (ps)     TNS (ps)    Utilisation
=============  ===================  ===========  ==========  ============
kfp_tile       169.020 x 146.340    +27.9        0           53.3%
kfp_pred       104.544 x 146.340    +29.1        0           50.7%
kfp_top        852.552 x 170.100    +61.2        0           n/a
=============  ===================  ===========  ==========  ============

The top is 5.01:1, hold with ideal clocks is +31.0 ps, and global routing
ends with no overflow (7,338, 2,167 and 291 edges short in its first three
passes). After global route the top reads -61.7 ps: the idle scan_out paths
(up to -61.7 ps) and the configuration bus from the west edge to tiles 2 and
3 (-21.3 ps), which will need a register stage along the row.

Channel use after global route, widest cross-section in nets:

==================  =====  =======  ========
Channel             Along  Across   Overflow
==================  =====  =======  ========
south               413    1,479    0
north               286    521      0
west edge           123    89       0
tile 0 - tile 1     366    440      0
tile 1 - predictor  241    354      0
predictor - tile 2  241    365      0
tile 2 - tile 3     277    232      0
==================  =====  =======  ========

Not run: clock trees, hold repair, detailed routing, the fast corner.
