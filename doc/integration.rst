=====================================
Panaji-KFP integration notes
=====================================

1 Design
========

Panaji-KFP is the reduced-rank square-root Kalman channel predictor of a
64T64R massive-MIMO radio unit. It is delivered as one hardened block,
``kfp_top``, of 852.768 x 170.100 um (run R11), which contains four update
tiles (``kfp_tile``, instances ``u_tile0`` to ``u_tile3``) and a predictor
(``kfp_pred``, instance ``u_pred``) as hardened partitions in one row. Its
long edges face the SRS processor (north) and the beam-weight block (south).
The block takes SRS observations on one AXI4-Stream port, gives predicted
antenna coefficients on another, and is programmed through a register port
on its own clock. What is seen at the ports and registers is specified in the
interface description, and the layout in the specification.

Two revisions are defined. The base revision keeps the pin plan of the
specification. The ECO revision moves the prediction output pins and widens
two port budgets, as the requirements' ECO section asks, on the base's
routed database, and must keep the base's clock tree, partitions and every
interface latency. Both revisions are laid out and their views are built.
On the RTL of commit ``4b3a37e`` the base gives SIGNOFF PASS at every level
(run R26), and so does the ECO revision on it (run R27), which meets the
change goal (929 cells against 1,292), flat timing and the partition clock
pins (6.4 ps apart at SS). It keeps every clock cell and wire of the base,
but its wires move clock arrivals by up to 3.10 ps (run R27, specification
sections 16 and 17). No release holds that RTL yet. Release 2.0, on the RTL of commit
``fe22a01``, is the last release: both revisions gave SIGNOFF PASS under the
release bars (run R25), and its ECO met flat timing with the pins 9.1 ps
apart. The ECO revision's own views come from its own extraction and carry
the moved arrivals, so an integrator times the ECO revision with those
views, never with the base's.

The I/O ECO of the requirements puts the prediction pins on the south edge's
west third and widens the prediction output delay to 472 ps and the SRS
input delay to 424 ps. It is a stage on the base's routed database (``make
eco-final``). Each of its routes runs on a copy of the layout in which every
other net is held and the tracks beside the clock wires are kept free, which
leaves the clock tree's wires as they were. In run R27 the ECO routed with no
marker, kept its port budgets and met the targets given above. The
project's clock comparison found every clock wire equal, but the arrivals
moved by coupling (run R27, specification, section 17).

.. image:: img/kfp_top_eco_routed.png
   :width: 640

The picture shows the routed top of the ECO revision of run R27, with the
prediction pins on the south edge's west third.

The open items are listed in the specification, section 17, and in the
sign-off pending list.

2 Hand-off views
================

2.1 Contents
------------

The views are built by ``make views`` into ``build/views/base/`` and
``build/views/eco/``. They are never committed. Each view is written from
the level's final routed database, as given in the following table.

==================== ========================== ==============================================
View                 File                       Source
==================== ========================== ==============================================
GDS                  ``NAME.gds``               the layout's own stream-out, partitions merged
                                                into the top
LEF abstract         ``NAME.lef``               every routing layer closed over the outline,
                                                pins and power pins open
Liberty model        ``NAME.SS.lib``,           one session a corner, clocks propagated,
                     ``NAME.TT.lib``,           extracted wires
                     ``NAME.FF.lib``
Verilog netlist      ``NAME.v``                 the final netlist, without taps and fillers
SPEF                 ``NAME.SS.spef``,          the router's own extraction of the final
                     ``NAME.TT.spef``,          database
                     ``NAME.FF.spef``
SDC                  ``NAME.func.sdc``,         the level's constraints of each mode as read
                     ``NAME.shift.sdc``         on the routed database
==================== ========================== ==============================================

NAME is ``kfp_top``, ``kfp_tile`` or ``kfp_pred`` in ``base/``. The ECO
changes the top alone, so ``eco/`` holds ``kfp_top`` only, and its top
instantiates the partitions of ``base/``. The corners are those of the kit,
given in the following table.

====== ============ ============= ===========================================
Corner Voltage      Temperature   Used for
====== ============ ============= ===========================================
SS     0.63 V       100 C         setup, the design's timing corner
TT     0.70 V       25 C          typical figures
FF     0.77 V       0 C           hold
====== ============ ============= ===========================================

2.2 How the views are made
--------------------------

``make views`` depends on the layout targets, so it builds every level from
a clean checkout to GDS first. For each level it then runs these steps, each
in a session of its own:

#. Extraction of the final database with the kit's extraction rules, and
   the LEF abstract. The kit's technology LEF gives the vias no resistance,
   so the cut layers get the kit's figures before extraction.
#. One Liberty model per corner. Each session loads only that corner's cell
   libraries, so that the fast model does not take the slow clock-to-output.
   The model is written from a copy of the functional SDC without
   ``set_driving_cell``, because the driving cell would otherwise be counted
   into every arc. The clocks are propagated and the SPEF is read.
#. One SDC per mode, read with the clock tree built and written out again.
   The project's constraints count every port budget from the mean clock
   arrival at the registers, through a helper of the sign-off command. The
   written copy names the chosen register's clock pin in each
   ``-reference_pin``, so it stands alone.

The netlist and the GDS are copied as the layout wrote them. The top's model
and constraints are written with the partitions' models of the same corner
from ``base/``.

The kit has one set of extraction rules, so the three SPEF files of a level
are identical. The extraction is the router's, not the sign-off
command's, so that make builds it without a sign-off run. Against the
sign-off command's extraction of the predictor of run R09, the router's
gives 9% more total capacitance and 2% less total resistance.

2.3 Revisions and the check
---------------------------

The revisions are set by ``REVISIONS``. It holds ``base``, and ``eco``
whenever the ECO's rules (``flow/eco.mk``) are in the tree. The ECO's views
are written from ``build/kfp_top_eco/final/final.odb`` with the constraints
``constraints/kfp_top_eco.func.sdc``, and its shift mode keeps the base's
constraints. ``make views REVISIONS=base`` builds the base alone.

At the end of the target a check reads every view of every revision. A view
fails when it is missing or empty, or when it does not name its cell: the
``MACRO`` of the LEF, the ``cell`` of each Liberty file, the ``module`` of
the netlist, the ``*DESIGN`` of each SPEF, the ``current_design`` and a
``create_clock`` of each SDC, and the only top cell of the GDS. The result
is kept in ``check.txt`` beside the views, and any failure stops make.

3 Ports and timing budgets
==========================

3.1 Ports and pins
------------------

The ports are given in the following table, with the edge that holds their
pins in each revision. Their function is specified in the interface
description, section 2.

====================================== ====== ======== ========== =================== ===================
Ports                                  Dir    Width    Clock      Base pins           ECO pins
====================================== ====== ======== ========== =================== ===================
``srs_tvalid``, ``srs_tlast``          in     1        clk_core   north, west third   north, west third
``srs_tdata``                          in     64       clk_core   north, west third   north, west third
``srs_tuser``                          in     8        clk_core   north, west third   north, west third
``srs_tready``                         out    1        clk_core   north, west third   north, west third
``pred_tvalid``, ``pred_tlast``        out    1        clk_core   south, east third   south, west third
``pred_tdata``                         out    128      clk_core   south, east third   south, west third
``pred_tuser``                         out    9        clk_core   south, east third   south, west third
``pred_tready``                        in     1        clk_core   south, east third   south, west third
``reg_req``, ``reg_we``                in     1        clk_reg    west                west
``reg_addr``                           in     16       clk_reg    west                west
``reg_wdata``                          in     32       clk_reg    west                west
``reg_ack``                            out    1        clk_reg    west                west
``reg_rdata``                          out    32       clk_reg    west                west
``clk_core``, ``clk_reg``              in     1                   west                west
``rst_core_n``, ``rst_reg_n``          in     1        async      west                west
``scan_en``, ``test_mode``             in     1                   west                west
``scan_in``                            in     17       both       west                west
``scan_out``                           out    17       both       west                west
====================================== ====== ======== ========== =================== ===================

3.2 Functional mode
-------------------

Every stream port is registered inside the block, in both directions. The
budgets of the functional mode are the delays outside the block, given in the
following table in ps. The minimum delay outside is 0 for every port. The
ECO's figures are those of its own constraints.

====================================== ======== ========= ========= =========================
Ports                                  Clock    Base      ECO       Share of the period
====================================== ======== ========= ========= =========================
SRS inputs                             clk_core 377       424       40%, ECO 45%
``srs_tready``                         clk_core 377       424       40%, ECO 45%
Prediction outputs                     clk_core 377       472       40%, ECO 50%
``pred_tready``                        clk_core 377       377       40%
``scan_in[15:0]``, ``scan_out[15:0]``  clk_core 377       377       idle in this mode
Register port inputs and outputs       clk_reg  3,200     3,200     40% of 8 ns
``scan_in[16]``, ``scan_out[16]``      clk_reg  5,600     5,600     idle in this mode
====================================== ======== ========= ========= =========================

Each budget counts from the mean clock arrival at the top's own registers,
not from the clock pin. The Liberty models hold the clock insertion in their
arcs, so a chip timed with the models needs no latency of its own for the
block. The top's own ``clk_core`` registers lie about 634 ps after
``clk_core`` at SS in flat timing of runs R11 and R12.

The inputs are driven by ``BUFx4_ASAP7_75t_L`` and every output drives 10 fF.
The clock uncertainty is 28 ps for setup and 8 ps for hold, and every delay
is derated by 5% early and late. ``scan_en`` and ``test_mode`` are held at 0.

The resets are asynchronous and have no hold relation to either clock. Each
must reach its synchronisers' clear pins within one ``clk_core`` period
(943 ps), which keeps a release inside the synchroniser's cycle. Paths
between the two clocks are bounded to one ``clk_core`` period and carry no
hold check, because only the register crossing and the reset synchronisers
join the clocks.

3.3 Shift mode
--------------

In the shift mode both clocks run at 10 ns, ``scan_en`` and ``test_mode`` are
1, and both resets are held released. Every port has 7,000 ps outside the
block, which leaves 30% of the period inside. The ECO keeps the base's shift
constraints.

3.4 Measured slack
------------------

The slack of both revisions in the top's sign-off runs and in flat timing
is given in the following table (base of run R26, ECO of run R27).

========================================== ========== ========== ========== ==========
Figure                                     Base, top  Base, flat ECO, top   ECO, flat
========================================== ========== ========== ========== ==========
Setup WNS, func, SS                        +47.6 ps   +33.4 ps   +23.6 ps   +32.7 ps
Hold WNS, func, FF                         +14.6 ps   +5.8 ps    +14.7 ps   +5.5 ps
Setup WNS, shift, SS                       +562.0 ps  +561.9 ps  +562.0 ps  +561.9 ps
========================================== ========== ========== ========== ==========

Flat timing counts the port budgets from a partition register and reads the
sign-off extraction, while the ECO's own view reads the router's
extraction, which puts the own tree's clock about 35 ps earlier at SS. The
ECO therefore repairs the moved outputs 80 ps inside their budget on its
own view. Flat timing of the base is limited inside the tiles, and that of
the ECO revision by ``pred_tready``'s paths into the output slice (+32.7 ps),
0.7 ps ahead of the tiles.

4 Clocks and resets
===================

4.1 Clocks
----------

The block has two clocks, given in the following table. They are
asynchronous to each other.

=========== ========= ================================================================
Clock       Period    Domain
=========== ========= ================================================================
clk_core    943 ps    both streams, tiles, predictor, core half of the register port
clk_reg     8 ns      register half of the register port, scan chain 16
both, shift 10 ns     scan shift
=========== ========= ================================================================

``clk_core`` enters on the west edge and reaches the five partition pins
through the top's own trunk. Each partition holds its own tree, and each tile
gates its array with one clock gate at its root, whose test enable is
``scan_en``. No clock is generated or divided inside the block.

4.2 Resets and their sequence
-----------------------------

``rst_core_n`` and ``rst_reg_n`` are asynchronous and active low, and either
may assert alone at any time. Each is synchronised in its own domain
(asynchronous assertion, release after two edges) and also reaches the other
domain through a synchroniser of that domain. No reset touches the SRAM
contents. What each reset alone does is specified in the interface
description, section 8.

At power-up both clocks must run while the resets are asserted, and
``rst_core_n`` must be held for at least 12 ``clk_core`` cycles, because the
tiles' write-back and initialise sequencers clear only while the reset holds
their start low. The two resets may be released in either order. After the
release the ports become ready as given in the following table.

=================== ============================================================
Port                First transfer after the release of its reset
=================== ============================================================
``srs_tready``      high after the third ``clk_core`` edge after ``rst_core_n``,
                    so the fourth edge takes the first beat
``reg_req``         sampled at the sixth ``clk_reg`` edge after ``rst_reg_n``,
                    at the earliest
``pred_tvalid``     0 until the predictor sends a new packet
=================== ============================================================

The host reads STATUS once after power-up. The read clears STATUS[0],
whichever value the order of the two releases left in it (interface
description, section 5.2). Every partition leaves reset one ``clk_core``
cycle after the top's own logic.

5 Register programming
======================

5.1 Access
----------

The host raises ``reg_req`` with ``reg_we``, ``reg_addr`` and ``reg_wdata``
and holds them until ``reg_ack``, which is high for one ``clk_reg`` cycle.
One access is in progress at a time. A global register is acknowledged 3 to 5
``clk_reg`` edges after the request is sampled, and PARAM, BEAMS, COMMAND or
a RECORD access of an idle tile 4 to 7. An initialise command or a RECORD
write for a busy track is acknowledged only once it has executed. The
register map is given in the interface description, section 5.2.

5.2 Bring-up sequence
---------------------

Every track must have its parameters and beams written and be initialised
before its first SRS packet, because PARAM, BEAMS and the records are held in
SRAM and have no reset value. The host brings the block up with the accesses
given in the following table, in this order.

==== ================================= ================= ==============================================
Step Register                          Address           Data
==== ================================= ================= ==============================================
1    ID, read                          ``0x0000``        reads ``0x4B465001``
2    STATUS, read                      ``0x0002``        clears the core reset seen at power-up
3    CONFIG                            ``0x0001``        [2:0] N, SRS symbols per slot (3 after reset)
4    PARAM of track t                  ``0x1000 + t``    [27:16] a, [15:8] q, [7:0] sigma
5    BEAMS of track t, beams 0 to 3    ``0x2000 + 2t``   index of beam i in [8i+7:8i]
6    BEAMS of track t, beams 4 to 7    ``0x2001 + 2t``   index of beam 4+i in [8i+7:8i]
7    COMMAND of track t                ``0x3000 + t``    [31:28] 1 and [15:0] d, which sets L = d I
                                                         and x = 0
==== ================================= ================= ==============================================

Steps 4 to 7 are repeated for each of the 256 tracks. For example, d = 1.0
in format F is written as ``0x10004000``. CONFIG is changed only while no
track has a packet in the block. Once a track is set up, SRS packets for it
may be sent.

5.3 Track record window
-----------------------

A track may start from a correlated prior in place of L = d I, and its factor
and state may be read back for diagnosis, through the RECORD window at
``0x4000 + 64 t + 4 w + k``. Here t is the track, w the record word (0 to 7
for the factor, 8 and 9 for the state) and k the 32-bit part of that
128-bit word. Words 10 to 15 are unmapped. A record read never waits for its
track, and a record write waits until the track is neither queued nor in a
working slot. The formats and the bound that a written factor must meet are
given in the interface description, section 5.3.

A record is 40 accesses, and the block takes no snapshot of it. The host
reads or writes a whole record in these steps:

#. Wait until the track has no packet in the block, and send none for it
   until the last step is done.
#. Read COMMAND of the track and check that bits [1:0] are 0.
#. Read or write the 40 parts of words 0 to 9, in any order.
#. Read COMMAND again. If bits [1:0] are not 0, a packet has entered the
   block, and the record is done again from step 1.
#. After the reads or writes, read STATUS. If STATUS[0] is set, a core reset
   may have cut one of the accesses, and the whole record is done again from
   step 2.

A track that is loaded through the window is initialised first, unless all
four parts of every word 0 to 9 are written, because a write merges its part
into the word held in SRAM.

6 Power
=======

6.1 Supply and grid
-------------------

The block has one supply domain, VDD and VSS. The top's power pins are its
M9 straps, which the LEF abstract gives as ``USE POWER`` and ``USE GROUND``
pins. M8 and M9 carry the top's grid, and M7 straps join it to the
partitions' power pins on M6.
The partitions route signals on M1 to M6 and the top on M2 to M7, so the
chip must route nothing over the block.

The grid assumes the chip's bump array over the block: 16 um pads on a 25 um
grid, VDD and VSS alternating, so that each rail's bumps are 50 um apart
along rows and columns. The bump rows lie at y = 22.5 + 25 r um (r = 0 to 5)
and the columns at x = 12.5 + 25 c um (c = 0 to 33) from the block's origin,
and a bump is VDD where r + c is even. Each bump feeds the M9 strap of its
rail that lies fully under its pad, at the pad's centre line and 7 um above
and below it. A chip whose bumps are placed otherwise must repeat the
drop analysis.

6.2 IR-drop budget
------------------

The static IR-drop limit of 3% a rail is shared between the levels, because
their drops add. The top's grid takes 2% from the bumps to the partition
pins, and each partition 1% inside it. The figures measured so far are given
in the following table, as the worst rail where one figure is given.

================================ ======== ============================ ==========
Level                            Share    Static drop                  Run
================================ ======== ============================ ==========
Top grid, bumps to partitions    2%       1.22% VDD, 1.49% VSS         R11
Tile, full priors in every track 1%       0.99%                        R11
Predictor                        1%       0.52%                        R11
================================ ======== ============================ ==========

The tile's figure comes from the sustained workload with full priors in every
track of tile 0, so that the whole array switches. The figure of run R09, from
factors that stay diagonal, was 0.99% as well.

6.3 Power
---------

The tile takes 31.4 mW and the predictor 31.8 mW of the sustained workload
in their own sign-off runs (run R11), and the top counts each partition with
that figure. The SRAM models carry no power, so every figure includes the
estimates of the following table for the SRAMs.

====================== ======= ============== ======================
SRAM                   Count   Power each     Where
====================== ======= ============== ======================
``fakeram_256x128``    12      4.0 mW         3 in each tile
``fakeram7_64x28``     4       0.5 mW         1 in each tile
``fakeram_256x64``     1       2.0 mW         predictor
``fakeram7_64x256``    2       5.0 mW         predictor
====================== ======= ============== ======================

The tile's figure is that of tile 0 with full priors in every track.

7 Scan and test
===============

Scan is full, with 17 chains between ``scan_in[k]`` and ``scan_out[k]``.
Chains 0 to 15 run on ``clk_core`` and pass through chain k of every
partition from west to east and a strip of the top's own flops. They must be
balanced to within 1% and hold at most 3,300 flops each. Chain 16 holds the
top's ``clk_reg`` flops. The chain lengths of run R11 are given in the
following table.

=========== =========== ================ ==========
Chains      Clock       Flops            Run
=========== =========== ================ ==========
0 to 15     clk_core    3,218 to 3,224   R11
16          clk_reg     88               R11
=========== =========== ================ ==========

The tester shifts with ``scan_en`` and ``test_mode`` at 1, both clocks at
10 ns (100 MHz) and both resets held high, and strobes no functional output
meanwhile. A pattern then shifts in 32.2 us. ``test_mode`` bypasses every
reset synchroniser from its pin, so the resets act directly in capture. The
scan flop has only an inverted output, so every chain inverts, and the
expected data must allow for that. The 14 flops of the reset synchronisers
are on no chain.

8 Estimates
===========

These figures rest on estimates and are marked so wherever they are used:

* The SRAM models are typical only. The partitions time them at every
  corner with a derate of 10% early and late, and the SS and FF models of the
  tile and the predictor carry that estimate on every path through an SRAM.
* The SRAM power of section 6.3 is the estimate of the specification, and
  the power and IR-drop figures include it.
* The top's sign-off times the partitions by their abstract models, which
  are written from the placement estimate of the partitions' wires, so its
  slack is an estimate. The hand-off models are written from extracted
  wires. On the same layouts the two differ by 4 to 7 ps on average, and at
  FF a tile's ``obs_data`` inputs need up to 26 ps more hold in the hand-off
  model. Paths across the partition boundaries are therefore judged by the
  project's flat timing (specification, section 16).
* The SRAMs are abstracts without layout, so the GDS holds empty SRAM cells,
  and DRC and LVS treat the SRAMs as black boxes.

9 Known limitations
===================

The design's known limitations, with their figures and remedies, are listed
in the specification, section 17.

Among them is the size. FOLD, the rotation processor's cycles per rotated
element, is 3, because of the accepted values it comes nearest the planned
129,000 cells (run R01). The plan did not count the registers that an update
needs at 943 ps. Chief among them are the two working slots, which overlap a
load and a write-back with the other slot's run, and the boundary
processor's 15-stage pipeline, which meets the clock (specification, section
5.6). With them the design synthesized to about 246,000 cells at FOLD 3 (run
R01), and as built, with the clock gates and the track record window, to
219,798 (run R26). It holds 271,562 placed cells (run R26), and the size
stands as a known limitation.

The views add these limitations:

* The three SPEF files of a level are one extraction at the kit's single RC
  corner.
* The Liberty models carry timing only, without power.
* The top's models leave out the exceptions that end at a pin or a clock,
  which are the one-period bound on the resets and the hold exclusions
  between the clocks, so their reset arcs may be tighter than the SDC.
* The top's netlist instantiates the partitions as cells, so a flat netlist
  takes the partitions' netlists beside it.
* The ECO's views are built only where its final database exists.
