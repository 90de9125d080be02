=====================================
Panaji-KFP interface description
=====================================

1 Design at the ports
=====================

Panaji-KFP tracks 256 channels (tracks). An SRS packet carries one track's
eight complex beam observations. Each good packet starts one update of that
track, and each update produces exactly one prediction packet with the
track's 64 antenna coefficients one slot and two slots ahead. A register port
on its own clock sets the per-track model parameters and beam indices,
initialises tracks, reads and writes each track's factor and state, and
reports status.

The block has two clocks, ``clk_core`` (943 ps) and ``clk_reg`` (8 ns), which
are asynchronous to each other. Both streams run on ``clk_core`` and the
register port runs on ``clk_reg``.

2 Ports
=======

The top-level ports are listed in the following table. Every stream port is
registered inside the block in both directions.

.. list-table::
   :header-rows: 1
   :widths: 22 6 8 12 52

   * - Port
     - Dir
     - Width
     - Clock
     - Function
   * - ``srs_tvalid``
     - in
     - 1
     - ``clk_core``
     - SRS beat valid
   * - ``srs_tready``
     - out
     - 1
     - ``clk_core``
     - SRS beat taken when high together with ``srs_tvalid``
   * - ``srs_tdata``
     - in
     - 64
     - ``clk_core``
     - two complex observations (section 3.1)
   * - ``srs_tuser``
     - in
     - 8
     - ``clk_core``
     - track, taken from the first beat of a packet
   * - ``srs_tlast``
     - in
     - 1
     - ``clk_core``
     - last beat of a packet
   * - ``pred_tvalid``
     - out
     - 1
     - ``clk_core``
     - prediction beat valid
   * - ``pred_tready``
     - in
     - 1
     - ``clk_core``
     - prediction beat taken when high together with ``pred_tvalid``
   * - ``pred_tdata``
     - out
     - 128
     - ``clk_core``
     - four complex antenna coefficients (section 3.2)
   * - ``pred_tuser``
     - out
     - 9
     - ``clk_core``
     - {horizon, track[7:0]}, horizon 0 for one slot ahead and 1 for two
   * - ``pred_tlast``
     - out
     - 1
     - ``clk_core``
     - beat 31 of a packet
   * - ``reg_req``
     - in
     - 1
     - ``clk_reg``
     - register request, held until ``reg_ack``
   * - ``reg_we``
     - in
     - 1
     - ``clk_reg``
     - 1 for a write, 0 for a read
   * - ``reg_addr``
     - in
     - 16
     - ``clk_reg``
     - word address (section 5)
   * - ``reg_wdata``
     - in
     - 32
     - ``clk_reg``
     - write data
   * - ``reg_ack``
     - out
     - 1
     - ``clk_reg``
     - one-cycle acknowledge
   * - ``reg_rdata``
     - out
     - 32
     - ``clk_reg``
     - read data, valid in the cycle of ``reg_ack``
   * - ``clk_core``
     - in
     - 1
     -
     - core clock, 943 ps
   * - ``clk_reg``
     - in
     - 1
     -
     - register clock, 8 ns
   * - ``rst_core_n``
     - in
     - 1
     - async
     - core reset, active low
   * - ``rst_reg_n``
     - in
     - 1
     - async
     - register reset, active low
   * - ``scan_en``
     - in
     - 1
     -
     - scan shift enable
   * - ``test_mode``
     - in
     - 1
     -
     - bypasses the reset synchronisers from the pins
   * - ``scan_in``, ``scan_out``
     - in, out
     - 17
     -
     - scan chains 0 to 15 on ``clk_core``, chain 16 on ``clk_reg``

While it shifts, with ``scan_en`` and ``test_mode`` high, the tester holds
both resets high and both clocks at 10 ns, and strobes no functional output.

3 Streams
=========

3.1 SRS input
-------------

An SRS packet has exactly four beats, with ``srs_tlast`` on the fourth. Beat
n carries the observations of beams 2n and 2n+1 in the layout of the
following table. Each observation is complex in format F (section 4).

=============== ==============================
Bits            Content
=============== ==============================
``[15:0]``      beam 2n, real part
``[31:16]``     beam 2n, imaginary part
``[47:32]``     beam 2n+1, real part
``[63:48]``     beam 2n+1, imaginary part
=============== ==============================

The track is ``srs_tuser`` of the first beat. Track t is updated by tile
t[1:0] as its local track t[7:2], so consecutive tracks go to different tiles.

The framer collects each packet into one of two buffers and passes it on only
once its fourth beat has arrived with ``srs_tlast``. While one buffer is sent
on, the other fills, and good packets pass at one beat a cycle. A chain of four
register slices along the tile row then carries the beats to the tiles. When
nothing stalls, the last beat of a packet for tile t enters the tile 6 + t
``clk_core`` cycles after the edge that takes ``srs_tlast``.

A packet is malformed when ``srs_tlast`` comes before its fourth beat, or when
its fourth beat has no ``srs_tlast``. A malformed packet is dropped whole, as
given in the following table. Each malformed packet adds one to DROP_COUNT
and sets STATUS[1]. No beat of a malformed packet reaches a tile, and no state
of any track changes.

================================== =================================================
Case                               Beats dropped
================================== =================================================
``srs_tlast`` on beat 1, 2 or 3    the beats up to and including that beat
no ``srs_tlast`` on beat 4         beats 1 to 4, and every beat up to and including
                                   the next ``srs_tlast``
================================== =================================================

Tile t takes each packet whole into its intake. It holds the packet back
there while the packet's track is queued or being loaded (section 6.1), and
while an initialise command or a RECORD write waits for the track (section
6.2), and then writes it into SRAM in a few cycles. Packets for the other
tiles pass meanwhile. The next packet for tile t waits in the distribution
chain until the intake is free, and every later packet waits behind it, for
whichever tile. Only packets for tile t-2 and further west still pass, until
a packet for tile t-1 or further east has stopped.

``srs_tready`` is low while the core is in reset. It also falls once the input
slice, the framer's two buffers and the chain up to the waiting packet are
full. When no later packet passes, that is 10, 14, 14 or 18 beats from the
first beat of the waiting packet for tile 0, 1, 2 or 3.

3.2 Prediction output
---------------------

A prediction packet has 32 beats with ``pred_tlast`` on beat 31. Beats 0 to
15 carry horizon 1 (one slot ahead) and beats 16 to 31 horizon 2 (two slots
ahead). Beat i of a horizon carries antennas 4i to 4i+3, antenna m at bits
``[32(m%4)+31 : 32(m%4)]`` with the real part in the low half. The
coefficients are in format O. ``pred_tuser`` is {horizon, track} on every
beat.

The coefficients are

   h_m = sum over b of a^(N h) x_b exp(j 2 pi m k_b / 256),  m = 0 to 63, h = 1, 2

where x is the track's state after its update, a the track's transition per
SRS symbol (PARAM), N the symbols per slot (CONFIG) and k_b the index of beam
b (BEAMS). The exact integer results are those of the design model
(``model/kfp_model.py``). Nothing saturates before the result is rounded to
format O. From the state that the record holds after the update, each
coefficient is within 0.9 + B/16 O LSB of the formula evaluated exactly, with
B = a^(N h) times the sum over b of (\|Re x_b\| + \|Im x_b\|). That is within
2 O LSB wherever B is at most 16, which covers every coefficient that reaches
16 without cancellation between beams.

The stream leaves ``u_pred`` through one register slice, which adds one cycle
of latency and no gaps. Packets of one track leave in the order of their SRS
packets. The order of packets of different tracks is free, because it depends
on the load of the tiles. The beats of one packet are never interleaved with
another packet's beats.

4 Number formats
================

All values are two's complement. The formats are listed in the following
table. Every rounding adds half an LSB of the result to the exact sum of
products, shifts right and saturates to the result's range. In the
predictor, a^N and a^(2N) are held as a 20-bit mantissa with an exponent and
never saturate, and each coefficient is the exact beam sum times that power,
rounded once to format O.

========= ======= ========= ======================== =========================================
Name      Width   Format    Range                    Used for
========= ======= ========= ======================== =========================================
F         16      Q2.14     -2 to 2 - 2^-14          observations, state, factor
O         16      Q5.11     -16 to 16 - 2^-11        antenna coefficients
a         12      uQ1.11    0 to 2 - 2^-11           transition per SRS symbol
q, sigma  8       uQ1.7     0 to 2 - 2^-7            process and measurement noise scales
========= ======= ========= ======================== =========================================

A complex value occupies 32 bits, the real part in ``[15:0]`` and the
imaginary part in ``[31:16]``.

5 Register port
===============

5.1 Protocol
------------

The host raises ``reg_req`` with ``reg_we``, ``reg_addr`` and ``reg_wdata``
and holds all four until ``reg_ack``, which is high for one ``clk_reg`` cycle.
Every access gets exactly one ``reg_ack``. For a read, ``reg_rdata`` is valid
in that cycle, and for a write it is 0. The host may raise the next request in
the cycle after ``reg_ack``. One access is in progress at a time.

The port samples ``reg_req`` only while it is idle, and latches the access in
the edge that samples it. The timing of an access, in ``clk_reg`` edges from
that edge, is given in the following table. An event at edge n is driven by
that edge, so the host sees it at edge n + 1. The spread comes from the phase
of ``clk_core``.

============================================== =====================================
Event                                          ``clk_reg`` edge
============================================== =====================================
``reg_req`` sampled, access latched            0
``reg_ack``, global register or unmapped       3 to 5
``reg_ack``, PARAM, BEAMS, COMMAND, idle tile  4 to 7
``reg_ack``, RECORD words 0 to 9, idle tile    4 to 7
``reg_ack``, RECORD read, busy tile            4 to 14
next ``reg_req`` sampled, at the earliest      4 after ``reg_ack``
============================================== =====================================

A partition answers PARAM, BEAMS and COMMAND in 3 to 8 ``clk_core`` cycles
and a RECORD read or write in 7 when the tile is idle, that is when its SRAM
side is idle and, for an initialise command or a RECORD write, the track is
idle. With the 3 cycles of the configuration bus this adds 6 to 11
``clk_core`` cycles (5.7 to 10.4 ns) to the 3 to 5 edges of a global
register, which moves the acknowledge by one or two ``clk_reg`` edges. The
wait of a RECORD read for a busy SRAM side (section 6.2) moves it by up to
seven edges more. The tile answers RECORD words 10 to 15 in 3 cycles, as for
any address it does not map.

A host that keeps ``reg_req`` high completes one access to a global register
every 7 to 9 ``clk_reg`` cycles. An initialise command or a RECORD write of a
busy track is acknowledged only once it has executed (section 6.2).

The access crosses into ``clk_core`` by a four-phase handshake whose request
and acknowledge each pass a two-flop synchroniser. The core side copies the
access when it takes the request, answers the global registers and unmapped
addresses itself, and passes PARAM and COMMAND to tile t[1:0], RECORD to tile
``reg_addr[7:6]`` (which is t[1:0] again) and BEAMS to the predictor over the
configuration bus.

5.2 Register map
----------------

Addresses are word addresses, and every register is 32 bits wide. The map is
given in the following table, in which RC marks a read-only register that a
read clears. A write to a read-only register is ignored. An unmapped address
reads 0, ignores writes and is acknowledged normally.

============================ ========== ====== ===================================================
Address                      Name       Access Content
============================ ========== ====== ===================================================
``0x0000``                   ID         RO     ``0x4B465001``
``0x0001``                   CONFIG     RW     [2:0] N, symbols per slot, [17:16] FOLD (RO)
``0x0002``                   STATUS     RC     [0] core reset seen, [1] malformed packet
``0x0003``                   DROP_COUNT RO     [15:0] malformed packets dropped, saturating
``0x1000 + t``               PARAM      RW     [27:16] a, [15:8] q, [7:0] sigma of track t
``0x2000 + 2t + h``          BEAMS      RW     indices of beams 4h to 4h+3 of track t
``0x3000 + t``               COMMAND    RW     initialise command and track status
``0x4000 + 64t + 4w + k``    RECORD     RW     part k of word w of the record of track t
============================ ========== ====== ===================================================

Here t is the track (0 to 255), h the half of its beam list (0 or 1), w the
record word (0 to 15) and k the 32-bit part of that word (0 to 3). RECORD
fills the address space from ``0x4000`` to ``0x7FFF``, with t in
``reg_addr[13:6]``, w in ``reg_addr[5:2]`` and k in ``reg_addr[1:0]``.
Every address outside the table is unmapped. The fields are defined in the
following table, and bits not listed read 0.

.. list-table::
   :header-rows: 1
   :widths: 18 12 12 58

   * - Register
     - Bits
     - Reset
     - Behaviour
   * - CONFIG
     - [2:0]
     - 3
     - N, SRS symbols per slot. 0 reads back as 0 and acts as 1. Returns to
       3 on ``rst_core_n``. N may be changed only while no track has a
       packet in the block (section 7).
   * - CONFIG
     - [17:16]
     - FOLD
     - Cycles per rotated element of the tile's rotation processor (1, 2 or
       3), fixed at synthesis.
   * - STATUS
     - [0]
     - 0
     - Set by every core reset, however short. Held in the ``clk_reg``
       domain and cleared by ``rst_reg_n``. Cleared by a STATUS read that
       completes. A STATUS read cut by a core reset reads 1 and does not
       clear it (section 8.4). After a power-up it reads 1 if ``rst_core_n`` is released at
       least one ``clk_reg`` cycle after ``rst_reg_n``, and may read 0
       otherwise.
   * - STATUS
     - [1]
     - 0
     - Set by every malformed packet. Held in the ``clk_core`` domain.
       Cleared by a STATUS read that completes in the core, and by
       ``rst_core_n``.
   * - DROP_COUNT
     - [15:0]
     - 0
     - Malformed packets since the last core reset, stopping at 0xFFFF. Not
       cleared by a read.
   * - PARAM
     - [27:0]
     - none
     - Model parameters of track t, held in the parameter SRAM of tile
       t[1:0] at address t[7:2]. Bits [31:28] of a write are ignored.
   * - BEAMS
     - [8i+7:8i]
     - none
     - Index k of beam 4h+i of track t (0 to 255). A write changes its own
       half of the 64-bit SRAM word by a read-modify-write and leaves the
       other half unchanged.
   * - COMMAND write
     - [31:28]
     -
     - Code 1 initialises the track to L = d I and x = 0, with d = wdata[15:0]
       in format F. Every other code is ignored and acknowledged at once,
       also for a busy track.
   * - COMMAND read
     - [1:0]
     - 0
     - [0] the track is queued. [1] the track holds a working slot, from the
       start of its load to the end of its write-back.
   * - COMMAND read
     - [2]
     - 0
     - An initialise command or a RECORD access is waiting for the track.
       The bit always reads 0 through the register port, because the port
       stays busy until the pending access is acknowledged.
   * - RECORD
     - [31:0]
     - none
     - Part k of word w of the record of track t, for w = 0 to 9 (section
       5.3). Words 10 to 15 are unmapped. A write replaces the part and
       leaves the rest of the word unchanged.

PARAM, BEAMS and the track records are held in SRAM. They have no reset
value, and every track must have its PARAM and both BEAMS words written and
be initialised before its first packet. A packet for a track that was not
set up gives an undefined prediction.

5.3 Track record
----------------

Each track has a record of 128-bit words in the SRAMs of tile t[1:0], of which
RECORD reaches words 0 to 9. Part k of word w is bits ``[32k+31:32k]`` of the
word. The content of each part is given in the following table. Every value is
in format F (section 4), where ``0x4000`` is 1.0.

=========== ======================================= =======================================
Word w      Part k, bits [15:0]                     Part k, bits [31:16]
=========== ======================================= =======================================
0           L(2k, 2k), diagonal, real               L(2k+1, 2k+1), diagonal, real
1 to 7      real part of entry e = 4(w-1) + k       imaginary part of entry e
8, 9        real part of x(4(w-8) + k)              imaginary part of x(4(w-8) + k)
10 to 15    unmapped, read 0, write ignored
=========== ======================================= =======================================

L is the lower factor of the track's covariance (P = L L^H) and x its state,
each indexed by beam 0 to 7. The off-diagonal entries below the diagonal are
numbered row-major, so entry e is L(r, c) with e = r(r-1)/2 + c and c < r,
from entry 0, L(1,0), to entry 27, L(7,6). Entries above the diagonal are
zero and are not stored. For example, ``0x4145`` is part 1 of word 1 of
track 5, which tile 1 holds as its local track 1, and contains entry 1,
L(2,0).

Words 10 and 11 hold the observation of the track's last packet and cannot be
reached, so the window never disturbs an observation that waits for its
update. A write merges its part into the word held in SRAM. A track is
therefore initialised (COMMAND) before its record is first written, unless
all four parts of every word 0 to 9 are written.

The hardware checks no bound, and the host must write a valid factor. A
factor is valid when it is lower triangular, its diagonal is not negative and
every row b (0 to 7) meets

   a^2 (\|L(b,0)\|^2 + ... + \|L(b,b)\|^2) + q^2 + sigma^2 < 4

with a, q and sigma the values of the track's PARAM word. Beam b's pivot then
stays below 2, where it would saturate at 2 - 2^-14. A factor outside the
bound gives wrong updates for that track, and the design model reproduces
them bit for bit, so a comparison with the model does not reveal them.

Note that entries inside format F are not enough. With a = 0.999, q = 0.05
and sigma = 0.5, a factor whose row 2 is (0.3, 1.4, 1.5) gives about 4.54
for that row, and beam 2's pivot saturates in every update.

5.4 Host protocol for a track record
------------------------------------

A record is 40 accesses, and the block neither takes a snapshot of it nor
commits it as a whole. The host reads or writes a whole record in these
steps.

#. Wait until the track has no packet in the block, that is until the
   prediction packet of every SRS packet sent for it has arrived, and send
   none for it until the last step is done.
#. Read COMMAND of the track and check that bits [1:0] are 0.
#. Read or write the 40 parts of words 0 to 9, in any order.
#. Read COMMAND again and check that bits [1:0] are still 0. If they are
   not, a packet for the track has entered the block, and the host repeats
   the record from step 1.
#. After the reads or writes, read STATUS. If STATUS[0] (core reset seen)
   is set, a core reset may have cut one of the accesses, and the host does
   the whole record again from step 2.

The STATUS read clears STATUS[0], so the host that also watches the bit for
other reasons must act on it at once. A record read in mid-traffic is allowed
and never holds the port for long, but its parts may come from different
updates.

6 Busy tracks
=============

6.1 Packets
-----------

A packet's observation is written into words 10 and 11 of the track's record,
and the track is queued only after word 11 has been written. A tile loads a
queued track into one of its two working slots, updates it and writes words 0
to 9 back. An observation that arrives while the track is running is kept,
because the write-back never touches words 10 and 11.

A new packet for a track that is queued, or whose load has not finished, is
held in the tile's intake until the track has left the queue and its load
has finished (section 3.1). A packet for a track that is running or being
written back is taken at once. The track is then queued again and loaded
only after its write-back has ended. Every good packet therefore gives
exactly one update, in arrival order, and each update starts from the record
that the previous one wrote.

6.2 Register accesses
---------------------

A PARAM write is acknowledged without waiting for the track. It takes effect
at the track's next load, and an update in progress keeps the parameters it
loaded.

An initialise command waits, without acknowledge, until its track is neither
queued nor in a working slot. While it waits, the intake holds back any new
packet for that track, so the command cannot be starved. Once started, the
command writes the record in four cycles, and it completes even if a core
reset asserts meanwhile.

A BEAMS write is acknowledged once its read-modify-write is done. The
predictor reads a track's beam word once a prediction, when it starts on the
track's return from its tile.

A RECORD read never waits for its track. The tile reads the word as soon as
its SRAM side has no load or write-back to run, which takes at most 54
``clk_core`` cycles (two write-backs and two loads), and returns the part as
it stands in SRAM at that moment. A write-back writes a whole word in one
cycle, so a part is never torn.

A RECORD write reads the word, replaces part k and writes the word back. It
waits, like an initialise command, until its track is neither queued nor in a
working slot. It also waits while the tile's intake holds or is writing a
packet for the track that the intake took whole before the write reached the
tile. A packet for the track that the tile takes whole while the write waits
is held back until the write is done. Once started, the write completes even
if a core reset asserts meanwhile. Note that a packet held back for a waiting
write stops, once a later packet for its tile arrives, the SRS port for every
tile (section 3.1), so the host writes a record only while its track is idle
(section 5.4).

7 Where requests meet
=====================

The outcome wherever two requests meet on one track or one resource is given
in the following table.

.. list-table::
   :header-rows: 1
   :widths: 30 70

   * - Requests
     - Outcome
   * - Two packets for one track
     - Both updates run, in arrival order, the second on the record written
       by the first. Two prediction packets leave, in that order.
   * - Packet and initialise command for one track
     - A packet whose track was queued before the command reached the tile
       is updated, written back and predicted first, and the command
       executes after the write-back. A packet not yet queued when the
       command arrives, including one held while the command waits, is
       queued after the command has executed and updates the initialised
       record.
   * - PARAM write while the track is queued or running
     - A write acknowledged before the load starts is used by that update.
       A write that lands during the load or later is used from the next
       update on. The host that needs a definite outcome waits for the
       track's prediction packet, or for COMMAND[1] to read 1.
   * - RECORD read and packet for one track
     - The read returns the part as it stood before or after the packet's
       update, and which of the two is not specified. Parts read while
       packets run may come from different updates (section 5.4).
   * - RECORD write and packet for one track
     - A packet that the tile has taken whole before the write reaches it is
       updated and written back first, and the write then changes the
       updated record. A packet that the tile takes whole while the write
       waits is held back and updates the written record. A packet still on
       its way to the tile when the write arrives may fall on either side,
       so the host writes only while the track has no packet in the block.
   * - RECORD read while ``pred_tready`` is low
     - Served normally. A track whose return waits keeps its working slot,
       but the read does not wait for it, and a DONE slot that cannot write
       back leaves the SRAM side free.
   * - BEAMS write while the predictor reads that track
     - A write acknowledged before the predictor starts on the track's
       return is used. A write still in progress at that moment may be used or not,
       and the order is free. The host writes BEAMS of a track only while it
       has no packet in the block.
   * - CONFIG write while predictions run
     - Each prediction uses the N in force when its transition step starts.
       The order is free, and N is changed only while the block is idle.
   * - Tile SRAM ports (A, B, C)
     - Priority is write-back, then load, then initialise command or RECORD
       access, then the intake, which uses SRAM C only. A request that loses
       waits for the next free cycle, and no access is lost.
   * - RECORD access and load or write-back in one tile
     - The tile's SRAM side runs one job at a time, and the load and
       write-back come first. A read therefore sees a word wholly before or
       wholly after a write-back. A write never meets a load or write-back
       of its own track, because it waits until the track is neither queued
       nor in a working slot.
   * - Parameter SRAM
     - The load's parameter read has priority. A PARAM access waits while
       it meets one.
   * - Beam SRAM
     - The predictor's read, once a track, has priority, and a BEAMS access
       waits at most one cycle for it. BEAMS accesses never overlap, because
       the register port carries one at a time.
   * - Four tile returns at the predictor
     - Round-robin among the ports that hold a return. A port takes one
       return every second cycle at most. A tile whose return waits keeps its
       other slot running and loading.
   * - Two register accesses
     - Cannot meet. The port carries one access at a time, and an
       initialise command or RECORD write that waits for its track holds
       the port until it has executed. A RECORD access therefore never meets
       an initialise command or another register access.

8 Resets
========

8.1 Synchronisation
-------------------

``rst_core_n`` and ``rst_reg_n`` are asynchronous and active low, and either
can assert alone at any time. Each is synchronised in its own domain
(asynchronous assertion, release after two edges of its clock). Each also
reaches the other domain through a synchroniser of that domain, which sees it
from its assertion until after its own domain has left reset. The register
port's state machines take the other domain's reset from that synchroniser
through two more flops of their own clock, so they see it two or three edges
after the assertion. ``srs_tready``
and ``pred_tvalid`` are masked by synchronisers of their own, which assert
with the pin. The core reset reaches every partition through one register,
one ``clk_core`` cycle after the top's own logic. In ``test_mode`` every
synchroniser is bypassed and the reset pins drive the resets directly. No
reset touches the SRAM contents.

At power-up ``rst_core_n`` must be held for at least 12 ``clk_core`` cycles,
because the tiles' write-back and initialise sequencers have no reset and
clear only while the reset holds their start low. They have none so that a
job that has started survives a later reset.

8.2 Core reset alone
--------------------

The ports while ``rst_core_n`` is asserted and after its release behave as
given in the following table.

=============== =========================================== ================================================
Port            While the core is in reset                  After the release
=============== =========================================== ================================================
``srs_tready``  0 from the assertion                        high after the third ``clk_core`` edge, so the
                                                            fourth edge takes the first beat
``pred_tvalid`` 0 from the assertion                        0 until the predictor sends a new packet
``reg_req``     an access that arrives is held without      the held access is taken, at the earliest at
                acknowledge, but one sampled at the first   the eighth ``clk_reg`` edge
                two or three ``clk_reg`` edges after the
                assertion is cut (section 8.4)
``reg_ack``     no new acknowledge                          the interrupted access, see section 8.4
=============== =========================================== ================================================

The framer, the distribution slices, the output slice, the queues and working
slots of the tiles, the predictor's pipeline and buffer, the core half of the
crossing, CONFIG, STATUS[1] and DROP_COUNT are cleared, and STATUS[0] is set.
A packet that was partly received is lost, and if the source sends the rest of
it after the release, the rest is dropped and counted as a malformed packet. A
prediction packet that was partly sent is not completed, so the sink sees it
without ``pred_tlast``. Packets not yet sent are lost.

PARAM, BEAMS and the records keep their contents. An initialise command, a
RECORD access or a write-back that had started completes, so no record word is
left partly written. A RECORD access or initialise command that was still
waiting for its track or for the tile's SRAM side is dropped and does not
execute. The record of a track that had a packet in the block holds either the
record before that packet's update or the one after it, and which of the two
is not specified. Such a track must be initialised again, or have its whole
record written (section 5.4), before its next packet. The record of every
other track stays valid.

8.3 Register reset alone
------------------------

While ``rst_reg_n`` is asserted, ``reg_ack`` is 0 from the assertion and
``reg_req`` is ignored. The register half, ``reg_rdata`` (0) and STATUS[0] are
cleared at the first ``clk_reg`` edge of the reset. The streams, the
partitions and every other register are not affected. After the release, the
first request is sampled at the sixth ``clk_reg`` edge at the earliest. The
host must itself be reset by ``rst_reg_n`` and drop ``reg_req`` while it is
asserted. A request held high through the reset is taken as a new access
after it. An access that the core has already taken, a RECORD access
included, still executes once (section 8.4).

8.4 Interrupted register access
-------------------------------

The outcome of an access that meets a reset is given in the following table.
Every access executes at most once, and no later access is answered with the
acknowledge or data of an interrupted one.

=============================================== ==================== =============================================
Case                                            Executed             Seen by the host
=============================================== ==================== =============================================
``rst_core_n`` before the core takes the        not at all           ``reg_ack`` after the core leaves reset, with
access                                                               ``reg_rdata`` 0 (1 for a STATUS read), and
                                                                     STATUS[0] set
``rst_core_n`` after the core takes it, before  once or not at all   as above, or, where the core had answered
the register half sees the acknowledge                               before the reset, as in the next row
``rst_core_n`` after the register half sees     once                 normal ``reg_ack`` with its data, and
the acknowledge                                                      STATUS[0] set for the next read
access raised while the core is in reset        once, after release  normal ``reg_ack`` with its data
``rst_reg_n`` before the core takes the access  not at all           no acknowledge
``rst_reg_n`` after the core takes the access   once                 no acknowledge
=============================================== ==================== =============================================

Because the register half sees a core reset two or three ``clk_reg`` edges
after its assertion (section 8.1), an access that the port samples at the
first or second edge after ``rst_core_n`` asserts is answered as in the first
row, however short the reset. So is an access sampled at the third edge when
the assertion falls within the setup window of the first, since the
synchroniser can then take it one edge late. Its ``reg_ack`` comes seven or
eight ``clk_reg`` edges after the release.

An initialise command or a RECORD write that waits for a busy track and meets
``rst_reg_n`` executes once, after the track's update. One that meets
``rst_core_n`` either completes or does not start. A RECORD read that meets
``rst_reg_n`` still ends in the core once the tile's SRAM side has run its
pending write-backs and loads (section 6.2), because it never waits for its
track, and its data is lost. A STATUS read whose acknowledge is lost to
``rst_reg_n`` may still have cleared STATUS[1].

8.5 Handshake after a reset
---------------------------

While the core is in reset, the core half holds its acknowledge low. After a
reset of either domain, it holds its acknowledge high and takes no request
until it has seen the synchronised request low in two
consecutive ``clk_core`` cycles after the reset has ended. After a core reset
it also waits until it has seen, through two flops of its own, the register
half's view of that reset asserted and then released, so that it never takes
an access that the register half has answered as cut. One low sample is
not enough, because the request may still be rising through the synchroniser
when the reset begins. After any reset, and after any acknowledge, the
register half raises no request until it sees the core out of reset and the
synchronised acknowledge low. It takes an acknowledge only while a request is
outstanding and no core reset has been seen since the request was raised.
After ``rst_reg_n`` it also waits until the core half has seen that reset.

No port accepts a transfer while the logic behind it is in reset. A transfer
may be offered in the first clock cycle after a reset ends, and it is taken
once the port is ready.

9 Performance
=============

The bounds that verification measures are listed in the following table,
without contention and with ``pred_tready`` high. Update latency counts from
the first SRAM read of the load to the end of the write-back. End-to-end
latency counts from the last beat of the SRS packet to the last beat of its
prediction packet.

========================== ============ ============ ============
Measure                    FOLD 1       FOLD 2       FOLD 3
========================== ============ ============ ============
Update latency, cycles     1,300        1,300        1,950
End-to-end latency, cycles 1,900        1,900        2,550
One SRS symbol, 256 tracks 176,666      176,666      176,666
========================== ============ ============ ============

The last row is the time in which the block must take all 256 packets of one
SRS symbol and return all 256 prediction packets at full rate, which sustains
three SRS symbols in a 0.5 ms slot.
