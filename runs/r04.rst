==================================
R04 First placement of every level
==================================

The partitions were placed with a die height of 116.10 um, kept from the
plan, and the top was floorplanned from their abstracts and globally routed.
Synthesis of this run gave the predictor 21,331 cells (4,671 flops) and the
tile 47,050 (R03).

=============  ===================  ===========  ==========  ============
Level          Die (um)             WNS (ps)     TNS (ps)    Utilisation
=============  ===================  ===========  ==========  ============
kfp_tile       213.084 x 116.100    +41.4        0           53.4%
kfp_pred       131.652 x 116.100    +28.4        0           50.8%
kfp_top        1132.974 x 139.860   -932.4       -14,299.2   n/a
=============  ===================  ===========  ==========  ============

Two faults showed. The top was 8.10:1, not 5:1, because the partitions are
wider than the plan's. And the top missed its period, from these paths:

========================================  =========  ========  =========
Path group                                Endpoints  WNS (ps)  TNS (ps)
========================================  =========  ========  =========
u_tile3/scan_out to scan_out ports        16         -932.4    -12,998.7
scan_in ports to u_tile0/scan_in          14         -151.3    -1,198.7
core reset to pred_tvalid                 1          -93.7     -93.7
core reset to srs_tready                  1          -8.0      -8.0
========================================  =========  ========  =========

The scan ports carried a 660 ps budget in the functional mode, although the
chains are idle there and run the length of the die. pred_tvalid and
srs_tready were masked by one shared reset synchroniser, and the two ports
sit at opposite corners. Global routing had no overflow in any channel. R05
carries the fixes.
