.. ============================================================
.. spec.rst
.. Koto-CRD specification, floorplan and clocking
.. ============================================================

====================================
Koto-CRD datasheet
====================================

1 Design
========

Koto-CRD reads a compressed radar-cube slab from on-chip SRAM and streams
it, decompressed and corner-turned, to the Doppler FFT cluster 2 mm to the
east. The slab holds 4,096 fixed-rate 128-bit blocks in 32 single-port
256x64 SRAM macros. A fill port on the west edge writes the slab. Four
lanes read it along the Doppler axis through a bank arbiter and a
registered 32-to-4 crossbar. Each lane decodes its blocks to 16-bit I/Q
samples, corner-turns them into chirp-ordered streams per range bin and
sends them east on a forwarded clock, paced by credits that the FFT
cluster returns.

The block is built in ASAP7 at 1.41 GHz as two levels. The lane partition
``koto_lane`` is hardened once and placed four times (``u_lane0`` to
``u_lane3``) in the top level ``koto_crd``, with no parameter override.
Everything that differs between lanes arrives on ports. The levels are
listed below. The estimates come from the plan. The measured counts are
those of synthesis at the SS corner with NUM_DECODERS = 8, as the sign-off
command counts them in its runs on the final layouts (lane-signoff-6 and
top-signoff-5), and the top's count leaves out the lanes and the SRAMs. The
lane at four decoders synthesized to 20,731 cells. Both levels come out
well under the estimates. NUM_DECODERS = 8, the largest accepted value, is
the nearest to the lane's estimate, and nothing is added to reach it. The
top's estimate counted logic that the built top leaves out, such as a copy
of the write data in every bank command register.

==========  =========  ================  ===============  =========================  ========
Level       Instances  Cells, estimate   Cells, measured  Macros                     Layers
==========  =========  ================  ===============  =========================  ========
koto_crd    1          30,000            14,651           32 fakeram_256x64          M1 to M7
koto_lane   4          66,000 each       36,790 each      none                       M1 to M6
==========  =========  ================  ===============  =========================  ========

The ports, registers and ordering rules of ``koto_crd`` are given in the
Koto-CRD interface. The number of decoders a lane, NUM_DECODERS (N in this
document), sets the size of a lane. It is 8 as planned and is built for 4
as well, and for no other value (section 5.5).

2 Block format
==============

A block holds eight complex range samples of one chirp. Its fields are
listed below.

=========  ========  ==============================================================
Bits       Field     Meaning
=========  ========  ==============================================================
[127:124]  exponent  e, a left shift applied to every decoded value of the block
[123:122]  order     k, the exponential-Golomb order, 0 to 3
[121:0]    payload   16 codewords, MSB first, in the order I0 Q0 I1 Q1 ... I7 Q7
=========  ========  ==============================================================

Codeword 0 starts at bit 121. Payload position p (0 to 121) is block bit
121 - p, and positions past the payload read as 0.

A codeword of order k is L leading zeros followed by an (L+k+1)-bit number
M whose top bit is 1. Its length is 2L+k+1 bits and it carries u = M - 2^k.
The signed value s is recovered as (u+1)/2 for odd u and as -u/2 for even
u. The restored sample is s * 2^e and must lie in the range -32,768 to
32,767. For example, with k = 0 the codeword 00111 has L = 2 and M = 7, so
u = 6 and s = -3, and an exponent of 2 restores it to -12.

The longest codeword that can restore to a legal value is 33 bits, since
a longer one carries a magnitude above 32,768 even at an exponent of 0. A
codeword with 17 or more leading zeros is therefore always too long, and
the decoder looks at a 33-bit window only. How malformed blocks are
emitted and counted is given in the Koto-CRD interface, section 4.

3 Slab addressing and bank mapping
==================================

A block address a[11:0] is chirp * R + range_block, where R = 2^r is the
number of range blocks in a chirp, set by GEOMETRY.RANGE_LOG2 with r from 2
to 9. The slab then holds C = 4096 / R chirps.

The 32 banks form 16 bank pairs. Bank 2p holds bits [63:0] of a block and
bank 2p+1 holds bits [127:64], so a pair reads or writes a whole block in
one access. The row and pair of block a are given by these two rules:

- row = a[11:4]
- pair = a[3:0] XOR a[7:4] XOR a[11:8]

A row therefore holds 16 blocks on 16 different pairs. A lane reads an
aligned group of eight chirps (starting at a multiple of 8) of one range
block. Within such a group only a[r+2:r] changes, and it carries the chirp
offset i from 0 to 7. These three bits fold into three different bit
positions of the pair, since they are consecutive modulo 4, so the eight
blocks fall on eight different pairs for every r from 2 to 9. The same
holds for a group of four chirps at N = 4.

The worked example below takes r = 3 (R = 8), range block 5 and chirps 16
to 23. The chirp offset lies in a[5:3], which straddles the first nibble
boundary, so a[3] lands in pair bit 3 and a[5:4] in pair bits 1 and 0.

=====  =======  ================  ====  =====  ==========
Chirp  Address  a[11:0]           Row   Pair   Pair bits
=====  =======  ================  ====  =====  ==========
16     0x085    0000 1000 0101    8     13     1101
17     0x08D    0000 1000 1101    8     5      0101
18     0x095    0000 1001 0101    9     12     1100
19     0x09D    0000 1001 1101    9     4      0100
20     0x0A5    0000 1010 0101    10    15     1111
21     0x0AD    0000 1010 1101    10    7      0111
22     0x0B5    0000 1011 0101    11    14     1110
23     0x0BD    0000 1011 1101    11    6      0110
=====  =======  ================  ====  =====  ==========

The eight pairs are all different. Without the skew, a[3:0] alone would
put chirps 16, 18, 20 and 22 on pair 5 and the other four on pair 13.

A fill beat carries two blocks. Beat address f[10:0] writes block 2f from
fill_data[127:0] and block 2f+1 from fill_data[255:128]. The two blocks
differ only in a[0], so they always land on two different pairs and are
written in the same cycle.

4 Top level
===========

4.1 Units
---------

The top contains the units listed below. Each unit is its own module.

================  =============================================================================
Unit              Function
================  =============================================================================
fill port         input register, split of a beat into two pair writes, write-data registers
request queues    one four-entry queue a lane, written from the lane's request port
bank arbiter      per pair, fill first, then the four lanes in round-robin order
bank (x 16)       one bank pair with its command and output registers and a clock gate
crossbar          per lane, a registered select of one pair's 128-bit output
config            AXI4-Lite slave and registers on cfg_clk, copied into core_clk registers
clock and reset   clock muxes for scan, reset synchronizers, clock gates, all through wrappers
================  =============================================================================

4.2 Read pipeline
-----------------

A read takes six cycles from the lane's request register to the lane's
input register when no other requester contends for its pair. A fill beat
joins the same pipeline at the arbiter. The registers of both paths are
listed below, by the rising edge of core_clk at which they load. A fill
beat transferred at edge t loads its input register at the west pins at
t, crosses the field into its transport register beside the arbiter at
t+1, loads its bank command at t+2 and is written at t+3, which lines up
with edges 1 to 3 of a read.

====  ==============================  ==============================  ==================================
Edge  Read                            Fill                            Place
====  ==============================  ==============================  ==================================
0     lane request register           fill input register (t)         lane west edge, top west pins
1     request queue head              fill transport register (t+1)   top, beside the arbiter
2     bank command register           bank command register (t+2)     top, arbiter column
3     SRAM input latch                SRAM write (t+3)                bank
4     bank output register                                            bank pin channel
5     crossbar output register                                        crossbar column
6     lane input register                                             lane, west edge
====  ==============================  ==============================  ==================================

The fill's transport register was added after the first routed top
(design review L6), where the pair writes from the west pins through the
arbiter's grant to the queues' pop missed setup in one cycle.

The bank command register holds valid, write, row and a one-hot lane tag
per pair. The write data is not copied into every command register. The
fill port holds it at t+2 in two 128-bit registers, one for the even and
one for the odd pairs, since a beat's two blocks always land on pairs 2m
and 2m+1. The plan's two-entry skid buffer behind the fill input register
is left out, because the fill has priority at every pair and a beat is
never held, so fill_ready depends on the reset alone. The macro's clock is gated by its chip enable, so a
pair draws clock power only when it is accessed. The macro's output is
unknown after a cycle without chip enable, so the bank output register,
which holds the 128 data bits, a valid bit and the lane tag, loads only
in the cycle after a read. Its clock gate is enabled by that condition.

From release 1.2 the fill port's three data stages load only in a cycle
that brings them a beat. The fill source may change fill_data in any
cycle, valid or not, and a stage that loaded every cycle would toggle 256
flops and the write-data trunk for nothing in three cycles of four. The
input register loads while fill_valid is 1, the transport register while
any pair write of the input stage is set, and the write-data registers
while any pair write of the transport stage is set. The enables are the
pair-write registers themselves, which have no reset, so a beat taken
just before a core reset still carries its own data to its write. Data
left in a stage that did not load is never written, since no pair write
goes with it. The control registers (pair writes, the arbiter's copy, row
and swap) load every cycle as before. Releases 1.0 and 1.1 load the data
stages every cycle, and nothing at the ports or in the registers differs
between the releases.

The crossbar output register of a lane loads the one pair whose output is
valid and tagged for that lane. At most one pair a cycle carries a given
lane's tag, because each lane's queue issues at most one read a cycle. The
select is split to suit the floorplan (section 7.2). An 8-to-1 AND-OR
select over pairs 0 to 7 and another over pairs 8 to 15 feed a 2-to-1
select opposite the lane, all in one cycle.

The seventh cycle of the latency bound is kept in reserve for one
transport register, should the routed crossbar need it.

4.3 Arbitration and ordering
----------------------------

Each pair has its own arbiter with its own round-robin pointer over the
four lane queues. A fill write takes the pair ahead of every lane. A fill
write and a lane read that reach one pair in the same cycle are therefore
ordered write first, and the read returns the new block. Each lane's reads
return in request order, since its queue issues in order and every read
has the same pipeline length.

A lane starts with four queue credits after its reset, spends one with
each request and regains one for each single-cycle pulse on req_credit,
which the top raises when an entry leaves that lane's queue.

The kit's behavioural model of the macro ORs a write into the old word,
and its array starts unknown. The banks are therefore simulated with the
project's own model of the macro, in which a write replaces the word and
the output is unknown after a cycle without chip enable.

4.4 Configuration
-----------------

The AXI4-Lite slave and the registers run on cfg_clk. Each register that a
lane uses is copied into a core_clk register at the top and registered
again at the lane's pin. cfg_clk is synchronous 2:1 with core_clk, so
these are ordinary timed paths and need no synchronizer. From release 1.3
the SPARE register's control bits take the same two core_clk registers at
the top, and nothing registers them again in the lane (section 9.4).

5 Lane
======

5.1 Units
---------

Each lane contains the units listed below.

======================  ====================================================================
Unit                    Function
======================  ====================================================================
koto_lane_control       start, stop and done states, credit-link reset tracking
koto_fetch              address generator, queue credits, one block to each decoder in turn
koto_decoder (x N)      codeword lengths at all 122 positions, one codeword a cycle
koto_restore            sign map, exponent shift and overflow check, inside each decoder
koto_corner_turn        two 1,024-bit flop tiles, written and read in alternation
koto_transmit           burst sequencing, credit count, launch registers, forwarded clock
koto_credit_rx          ret_clk capture of the Gray count, synchronizer, Gray to binary, delta
======================  ====================================================================

Every lane port except the clocks, scan and ret_rst_n is registered next to
its pin. The spare pins of release 1.3 are the exception, since nothing in
the lane reads spare_control and spare_status is tied low (section 9.4).

5.2 Fetch
---------

The fetch unit walks the sweep that the Koto-CRD interface, section 4,
defines. For the k-th range block rb = (FIRST_BLOCK + k) mod R, it reads
the groups of N consecutive chirps from chirp 0 upward, and the block of
chirp c0 + i goes to decoder i. A request is issued only while the lane
runs, only with a queue credit in hand and only into a decoder buffer that
will be free. Each decoder holds at most two blocks, in use or in flight,
so at most 2N reads (16) are outstanding.

The fetch unit also measures LATENCY_MAX. A 16-entry FIFO holds a 6-bit
time stamp of each request as it enters the request register, taken from a
free-running cycle counter. Each read that reaches the input register pops
one stamp, and the difference is the latency of that read.

5.3 Decoder
-----------

A decoder holds a double-buffered block register. The fetch unit loads the
spare buffer, and all N decoders start together, each swapping its spare
block into its working register. A group of N blocks then takes 16 cycles
and yields 8N samples.

At every one of the 122 payload positions, the decoder finds the length of
a codeword that would start there, from the leading zeros of a 33-bit
window and the order k. It adds the position to form the next offset. The
loop is the offset register, which selects its next value among these 122
precomputed offsets. The adders therefore lie ahead of the loop, and the
loop itself is one 122-way select of a 7-bit value. The path from the
working block register through the length logic and the adders to the
offset register must still fit one cycle, since the working register
changes at each start.

If placed timing cannot hold that path, the fallback registers the
next-offset table when a block loads. That adds 122 x 7, about 850 flops a
decoder (6,832 a lane at N = 8, about 2,500 um2), and leaves only the
select in the cycle. The area is then taken into the lane's outline before
RTL freeze.

5.4 Restore
-----------

Restore takes the value field of each codeword, subtracts 2^k, applies the
inverse sign map and shifts left by the exponent. A value that does not fit
16 bits is emitted as 0 and flagged, and decoding goes on. A codeword that
is too long or runs past the payload is flagged and emitted as 0 together
with every later codeword of the block. A block with any flagged codeword
adds one to the lane's MALFORMED count. The decoders emit codeword index 0
to 15 one a cycle, with a fixed pipeline latency, and all hold together
when the corner turn stalls them.

5.5 Corner turn
---------------

A 1,024-bit tile holds 32 complex samples. The decoders write a tile only
while it is free. A tile is full after its last write, the transmitter
sends full tiles in order as one burst each, and a tile is freed at the
edge that launches its eighth beat. The decoders stall when the tile that
their next output belongs to is not free, so nothing is overwritten while a
burst waits for a credit or a credit-link reset. From release 1.5 no slot
of a freed tile is written before the second edge after it is freed, when
a ret reset can still take the release back (section 6.2): codeword slot 0
is written one edge after the other slots, from a stage of its own, and
the write stage and the decoders hold while their tile is blocked. A tile
is written at one slot a cycle and sent at one beat a cycle, as before,
so back-to-back bursts keep their rate. How a group fills the tiles is
listed below for the two built sizes.

===  ===============  ==========================  ====================  ===================
N    Tiles a group    Codewords into each tile    Tile holds            Bursts a group
===  ===============  ==========================  ====================  ===================
8    2                0 to 7, then 8 to 15        4 range bins x 8      2
4    1                0 to 15                     8 range bins x 4      1
===  ===============  ==========================  ====================  ===================

A tile is read out range bin by range bin, four chirps a beat, so each
range bin leaves as a chirp-ordered stream. The beat order and the framing
bits are given in the Koto-CRD interface, section 4. Only N = 8 and N = 4
split 32 samples into whole groups of chirps, which is why no other value
of NUM_DECODERS is built.

5.6 Bursts and credits
----------------------

A burst is one tile, eight beats in consecutive cycles. The transmitter
sends a burst only with a credit in hand. Its credit count is loaded with
INIT_CREDITS (0 acts as 1), drops by one for each burst that begins and
rises by the delta that the credit receiver reports. A burst that is sent
again after a credit-link reset spends a credit again. The FFT cluster
returns one credit a burst as a 4-bit Gray count on its ret_clk, and at
most 15 bursts can be outstanding, so the count's wrap at 16 never hides a
step.

The credit receiver captures laneN_credit in a 4-bit register on ret_clk,
synchronizes it to core_clk through a two-flop synchronizer, delays it by
two more core_clk registers and converts it to binary. The delta is the
new binary count less the previous one, modulo 16. The two extra registers
make the core_clk copy of the credit-link reset reach the delta logic
before any step of the count that the reset causes (section 6.2).

The 131 launch registers (out_data, out_valid and out_frame) sit in one
column at the east pins and are clocked by tx_clk, which carries core_clk
on its own branch from the top. fwd_clk is driven from the same tx_clk
through the lane's clock output buffer next to that column. out_data and
out_frame are 0 in every cycle without a valid beat.

5.7 Lane control
----------------

The lane's states are listed below.

=======  ===============================================  =====================================
State    Leaves when                                      Next
=======  ===============================================  =====================================
IDLE     ENABLE is 1, ret_seen is 1 and no ret reset      RUN
RUN      the last burst of the sweep has been sent        DONE
RUN      ENABLE falls                                     STOP
STOP     the burst in progress and every read are done    IDLE
DONE     ENABLE is 0                                      IDLE
=======  ===============================================  =====================================

On leaving IDLE the lane samples RANGE_LOG2, FIRST_BLOCK and BLOCK_COUNT,
clears its MALFORMED, BURSTS and LATENCY_MAX counters and loads its credit
count if a load is pending (section 6.2). A BLOCK_COUNT of 0 takes RUN to
DONE at once.

In STOP the lane issues no new request. A burst that has begun is finished
with the credits in hand. The lane then waits for its outstanding reads,
discards them, and clears both tiles, every decoder's buffers and the
fetch state. The next start therefore begins with the first group of the
new configuration, and nothing of the old sweep follows the last burst.
BUSY is 1 in RUN and STOP, and DONE is 1 in DONE.

6 Clocks, resets and modes
==========================

6.1 Clocks
----------

The clock ports and their periods are listed in the Koto-CRD interface,
section 1. Their distribution inside the block is listed below.

==============  ==========================  ===============================================
Clock           Muxed for scan in           Reaches
==============  ==========================  ===============================================
core_clk        top, and each lane          all core logic, the SRAMs, the lanes
tx_clk          each lane                   the lane's launch registers and fwd_clk driver
cfg_clk         top                         AXI4-Lite slave and registers
ret_clk         each lane                   credit capture register, ret reset synchronizer
scan_clk        through every mux above     every scan flop in the shift mode
==============  ==========================  ===============================================

cfg_clk rises with every second rising edge of core_clk, and every path
between the two is timed. ret_clk is asynchronous to core_clk, and only
the Gray-coded credit count crosses, through the capture register and a
two-flop synchronizer. tx_clk and core_clk are the same clock in phase,
so paths between them are ordinary single-cycle paths. The top passes the
raw core_clk port to each lane's core_clk and tx_clk pins on separate
branches of its tree, and the scan_clk port to each lane's scan_clk pin on
a third branch of the same build, so that the lanes line up with the
top's flops in the shift mode too. laneN_fwd_clk is generated at the
fwd_clk pin of lane N and leaves with the lane's data.

Each clock mux is a kit AO22 cell with an inverter on its select. The
select is static in both modes, so the mux needs no consensus term, and
each clock has one arc through it, which the lane's timing views depend
on.

6.2 Resets
----------

Every reset is asserted asynchronously at the port and released through a
synchronizer in each domain that it reaches. The synchronizer gives two
copies. The asynchronous copy asserts at once and releases on the second
clock edge. The synchronous copy asserts and releases on clock edges. All
synchronous logic uses the synchronous copy, or a registered copy of it,
so every flop of a domain sees a reset at the same edge. The asynchronous
copy gates ready and valid outputs, so that no port accepts a transfer
while the logic behind it is in reset, and clears the credit capture
register. The capture register and the synchronizers are the only flops
with an asynchronous clear. The copies of each reset are listed below.

=================  =====================  ================================  ============================================
Reset              Synchronized on        Asynchronous copy                 Synchronous copy
=================  =====================  ================================  ============================================
core_rst_n         core_clk, top          gates fill_ready                  clears queues, arbiter, bank commands,
                                                                            crossbar, and through each lane's rst_n the
                                                                            fetch, decoders, tiles, launch registers
                                                                            and credit count
cfg_rst_n          cfg_clk, top           gates the five AXI ready and      clears the AXI4-Lite slave and registers,
                                          valid outputs                     so every lane stops
laneN_ret_rst_n    ret_clk and core_clk,  clears the credit capture         stops sending, holds the credit delta and
                   lane N                 register                          baseline at 0, marks a credit load pending
=================  =====================  ================================  ============================================

The lane's rst_n is the top's synchronous copy of core_rst_n registered
twice more at the top, in its core reset register and its lane reset
register, and again at the lane's pin. A lane therefore leaves reset after
the top, and no request reaches a queue that is still in reset. The synchronous copy reaches the fill path no earlier than the
second edge after core_rst_n falls, so a beat already transferred is still
written. The port-visible effect of each reset alone is given in the
Koto-CRD interface, section 5.3.

A core reset alone cannot tell how many bursts the FFT cluster still
holds. A lane therefore sends nothing after a core reset until its
credit-link reset has run, which returns both ends to a known count. The
lane keeps a flag, ret_seen, on core_clk without a reset. It is set in
every cycle in which the core_clk copy of the ret reset is asserted. It is
cleared only in the first cycle of the lane's core reset, the cycle after
the fifth rising edge of core_clk after core_rst_n falls, found by
comparing rst_n with a registered copy that itself has no reset, and a set
in the same cycle wins. A ret reset whose core_clk copy is asserted in or
after that cycle therefore counts, in whatever order the two are released.
The copy's first stage samples on the falling edge of core_clk, so that
cycle sees the reset as it was at the falling edge after the fourth
rising edge.
The rule at the ports is given in the Koto-CRD interface, section 5.3.
STATUS.WAIT_RET shows the inverse of ret_seen.

The credit count loads from INIT_CREDITS when a load is pending, no ret
reset is asserted and the lane is starting or running, that is in state
RUN. A load becomes pending with a ret reset and with a core reset, and
is cleared by the load. A ret reset released while the lane runs reloads
the count at once. Released while the lane is in IDLE, STOP or DONE, it
reloads the count at the next start, so INIT_CREDITS written after the
resets is used.

The core_clk copy of a ret reset takes its first synchronizer stage on
the falling edge of core_clk, at which the FFT cluster takes each beat,
and its second on the rising edge. While the copy is asserted no beat is
launched and a burst in progress stops, its tile kept, and the burst is
sent again from its first beat after release. A tile freed at the edge
that launches a burst's eighth beat settles two edges later, when the
copy shows the reset as it was at the falling edge that took that beat.
If the copy is asserted then, the cluster has dropped the burst, so the
release is taken back: the tile is full again and is the next to send,
ahead of the burst that the reset cut after it. Only a settled release
counts in BURSTS and in the sweep's count of bursts left, so DONE waits
for it. The corner turn writes nothing into a freed tile before it
settles (section 5.5). The rule at the ports is given in the Koto-CRD
interface, section 5.3. The asynchronous copy in the
ret_clk domain clears the capture register, so the count reads 0 even with
ret_clk stopped. The clear steps the Gray count by more than one bit at
once, which a per-bit synchronizer can show as a false value for a cycle.
The two delay registers after the synchronizer make the core_clk copy of
the reset, which holds the delta at 0, arrive first. The baseline is 0 at
release, matching the cluster's count.

6.3 Modes, scan and clock gating
--------------------------------

The modes are ``func`` and ``shift``. In ``shift``, scan_mode and scan_en
are 1 and the clock muxes put scan_clk on every domain. Every flop is a
scan flop except the synchronizer flops, for data and reset, and the
credit capture register. Each lane has 8 chains and the top has 8, for 40
chains at the top's ports, with lane N on chains 8N+8 to 8N+15. The chains
are stitched by location after the first global placement. No chain
crosses a clock domain or ends on a synchronizer's first stage.

Clock gates are integrated clock-gating cells, with scan_en on their test
enable, and sit on the corner-turn tiles, the decoder block registers, the
bank output registers and the crossbar output registers. Each macro's
clock is gated by its chip enable. From release 1.2 the fill port's data
stages are gated too (section 4.2), by twelve gates of 64 flops each, four
a stage. The input stage's gates stand with the input register beside the
west fill pins, since their enable, fill_valid, arrives 320 ps into the
cycle and a gate samples it a gate delay ahead of its flops.

7 Floorplan
===========

7.1 Outline and placement
-------------------------

The die is a rectangle. The four lanes are stacked along the east edge,
16.4 um inside the die edge, with channels of 5 um between them. The strip
between the lanes and the die edge holds one buffer for each east port.
The SRAM field lies west of the lanes, with the crossbar column between
them, and the configuration logic lies at the west edge. Data thus flows
from west to east, from the fill port through the banks and the crossbar
into the lanes and out.

The outline is frozen with the RTL. It is derived from the synthesized
lane at 72% utilization, and the top is sized around the lane stack and
the SRAM field. The figures below are those of the frozen RTL.

===========================  ===================  =========================================================
Item                         Size                 Derivation
===========================  ===================  =========================================================
lane cells                   5,603.0 um2          5,102.9 um2 synthesized (36,790 cells) and 500.1 um2 for
                                                  the scan flops and their ties
lane core                    88.24 x 88.29 um     5,603.0 um2 at 72% is 7,782 um2, a square of whole sites
                                                  and rows (71.9% as built)
lane                         90.40 x 90.45 um     core and a 1.08 um margin on each side
lane stack                   376.9 um high        four lanes at a 95.47 um pitch, which leaves 5.0 um
                                                  channels
SRAM field                   about 104 x 377 um   four columns of eight 16.72 x 42 um macros, pin channels
                                                  of 16 um, back gap of 4.32 um
crossbar column              40 um wide           full core height, with the arbiter and queues at
                                                  mid-height
port strip                   16.4 um wide         one buffer column; rows longer than 14 um get tap cells
die                          273.13 x 381.24 um   20 um west strip, the field, the crossbar column, a lane
                                                  and the port strip across; the stack and 2.16 um margins
                                                  up
===========================  ===================  =========================================================

The plan's first estimate was 96 x 96 um a lane and a die of about
235 x 410 um, from 66,000 cells a lane. The lane synthesizes to 36,790
cells at NUM_DECODERS = 8, so the lane is smaller and the die is set by the
lane stack in height and by the field and the port strip in width.

Each lane's east edge carries out_*, fwd_clk, credit, ret_clk and
ret_rst_n. tx_clk enters on the south edge, 3 um from the east corner at
the foot of the launch column, through the channel below the lane. Its
west edge carries req_*, rd_*, cfg_*, stat_*, rst_n, core_clk and scan_*,
and from release 1.3 the spare pins south of them (section 9.1).
The top's fill, AXI4-Lite, clock, reset and scan ports are on the west
edge, and its east ports stand on the die edge opposite the lane pins they
serve.

7.2 SRAM field and crossbar column
----------------------------------

The macro pins all lie on one long edge. The field's four columns of eight
macros therefore face each other in pairs (MY, pin channel, R0) across a
pin channel of about 16 um, which holds the bank command and output
registers. Column order puts the two banks of each pair side by side
across one channel, with pairs 0 to 7 in one half of the field's height
and pairs 8 to 15 in the other.

The crossbar column runs between the field and the lanes, with the
arbiter and request queues at mid-height. A 20 um column offers about
1,280 vertical tracks on M3, M5 and M7 together, before power straps. A
16-to-1 select opposite each lane would bring every pair's 128-bit output
to every lane and cross mid-height with 2,048 wires. The select is
therefore split. Beside each half of the field, each lane has an 8-to-1
select over that half's eight pairs, and a 2-to-1 select and the output
register sit opposite the lane. Only the outputs of the two upper lanes'
selects in the lower half and of the two lower lanes' selects in the upper
half cross mid-height, which is 512 wires.

7.3 Layers and power grid
-------------------------

The lanes route on M1 to M6 and bring their supplies out as M6 straps. The
top routes on M1 to M7 and lays an M6 and M7 mesh over the whole die,
SRAM field included. M5 straps over each SRAM column join the macros' M4
supply stripes to the top's M6 straps. Over the lanes, the top's M7 straps
join the lanes' M6 supply pins.

7.4 Placement fences
--------------------

The top's units are fenced by data flow, as regions that hold their
members and leave every other cell free. Repair and clock buffers join no
fence, so each fence must hold its own cells at no more than 50%
utilization, which leaves room for resizing and for the buffers beside
them. A cell where two fences overlap counts as outside both in the
legality check, so no two fences may overlap. The floorplan script checks
both rules and stops when one fails. The west fences span their pin groups
and meet halfway between the fill and AXI4-Lite pins. Their sizes are
given below (floorplan of top-final-17).

==============  ==========  ==========  =================================
Fence           Width um    Height um   Height for its cells at 50% um
==============  ==========  ==========  =================================
fill            16.3        108.4       12.6
configuration   16.3        98.4        20.8
==============  ==========  ==========  =================================

8 Budgets
=========

8.1 Logic depth
---------------

One flat derate of 5% late and early applies to every delay, forwarded
clocks included. How such a factor squeezes both sides of a check is
described in "Margining and Derating: Designing for the Worst Case You'll
Actually See", section "Derating: a multiplier, not a new corner". The
logic budget of a register-to-register path at SS is derived below.

======================================================  ===========
Step                                                    ps
======================================================  ===========
core_clk period                                         709.22
less setup uncertainty                                  -20
less skew within a partition                            -60
less clock derate, 5% each way on 300 ps unshared       -30
less setup time                                         -25
remains for derated clock-to-output and logic           574.22
the same before the 1.05 derate                         546.88
less clock-to-output                                    -60
logic                                                   486.88
======================================================  ===========

The RTL is pipelined for about 460 ps of logic at SS, which keeps about
27 ps of the 487 ps for wiring that synthesis does not see.

8.2 Launch window
-----------------

Every lane output must lie within 35 ps of its fwd_clk edge at the pins, at
both corners. The window is shared as listed below.

===================================================  ======
Share                                                ps
===================================================  ======
skew inside the launch group                         10
derate on at most 120 ps of unshared clock and data  12
port buffering and wire mismatch                     5
kept in reserve                                      8
total                                                35
===================================================  ======

At the top a lane is seen only through its timing abstract, which takes no
credit for the clock path that data and fwd_clk share inside the lane. The
unshared path must therefore be short at the lane's pins too, which is why
the launch group and the fwd_clk driver hang on tx_clk with a local tree
under 50 ps at SS, and not on the lane's main tree. The window's late side
carries no setup uncertainty, because jitter is common to the data and its
forwarded clock. Its early side keeps the 8 ps hold uncertainty.

At the top the window is judged through each lane's timing view, where
the stream bits and fwd_clk are arcs from the tx_clk pin. Each arc is
derated whole, and each holds an early and a late table, about 9 ps apart
at SS, because the kit gives every input pin a range of capacitance (about
22% on a buffer). The late side of the window is the late data arc against
the early fwd_clk arc, and the early side the late fwd_clk arc against the
early data arc. In the views of lane-final-7 at SS and 2.9 fF, the arc of
out_data[62] reads 149.0 ps in its early table and 157.3 ps in its late
one, and the fwd_clk arc 147.1 and 155.2 ps. The share of the window that
these take is listed below.

===================================================  =========  =========
Item (ps at SS)                                      Late side  Early side
===================================================  =========  =========
derate, 5% of both arcs                              15.2       15.2
pin capacitance ranges, half of each arc's spread    8.2        8.2
uncertainty                                          1          8
left for the offset of data from fwd_clk and the     10.6       3.6
top's port buffers
===================================================  =========  =========

The launch tree is therefore kept short, so that both arcs stay near
150 ps. The tx_clk port buffer drives the wire up the launch column to
the clock mux, which sits beside the trunk buffer and drives it directly,
and the mux is an SLVT cell. The fwd_clk driver is an LVT cell, which sets
fwd_clk about 2 ps earlier than the stream, toward the late side where
more of the window is left. The top's east port buffers are SLVT cells for
the same reason. The mux select arcs from scan_mode are left out of the
views, since scan_mode is static in both modes, and their slow edges
would otherwise set the mux's late output slew and lengthen every late
arc by about 2 ps.

8.3 Clock insertion and skew
----------------------------

Every flop and every fwd_clk pin must be reached within 640 ps of the
core_clk port. An edge-aligned fwd_clk trails its launch flops by their
clock-to-output and the port, about 65 ps, so flops are held to 560 ps. A
lane flop's clock path is shared as 250 ps from the port to the lane's
clock pins and 300 ps inside the lane, 550 ps in all with 10 ps in
reserve, which puts fwd_clk at about 625 ps. Skew is held to 60 ps within
a partition and 120 ps across the levels. For that the top taps each
lane's branch earlier than its own flops, by the lane's insertion delay.
The lane branches are held back toward the top's flops only while the
lanes' clock pins stay within the 250 ps share. Skew here is the spread
of the late clock arrivals at one corner, since the 5% derate is carried
in the budget of section 8.1.

8.4 Static IR drop
------------------

The drops of the two levels add, so the 3% limit a rail is shared as 2.0%
in the top's grid and 1.0% inside a lane. For the analysis each macro is
counted at 3 mW when it is read every cycle, an estimate. Because the
macro clocks are gated by chip enable, the field draws power near its
access rate (section 8.5) and not as 32 macros clocked every cycle.

8.5 Throughput and latency
--------------------------

Each decoder emits one codeword, half a complex sample, a cycle, and the N
decoders run in lockstep, so a lane peaks at N/2 samples a cycle. At
N = 8 that is one 128-bit beat a cycle, and at N = 4 a beat every second
cycle on average, sent as one burst of eight beats in consecutive cycles
every 16 cycles. A lane must sustain at least 90% of its peak while the fill port
writes one beat in four. The rates behind that are derived below.

- Reads. A group of N blocks every 16 cycles needs N/16 reads a cycle, 0.5
  at N = 8. Four queue credits over a credit loop of about six cycles carry
  about 0.67 reads a cycle.
- Banks. Four lanes at N = 8 take two pair accesses a cycle and the fill
  port 0.5, out of the 16 that the field offers, so a collision delays a
  read by a cycle now and then and the queue absorbs it.
- Bursts. At N = 8 a lane sends a burst every 8 cycles, so k burst
  credits cover a credit round trip of 8k cycles. The lane's own share is
  the 8 beats of the burst and about 8 cycles to bring the count across
  (an estimate). Full throughput needs at least 6 credits. Six cover a
  round trip of 48 cycles, which leaves the wires and the FFT cluster
  about 32 cycles (23 ns) to free a burst and return its credit.

A read takes 6 cycles without contention (section 4.2), against a bound of
7. The seventh cycle is kept for a transport register in the crossbar
column.

8.6 Summary
-----------

The targets are listed below. The figures measured against them, each
with the run that made it, are kept in the targets table of the project's
README.

================================  ===============================
Item                              Target
================================  ===============================
reg-to-reg logic at SS            about 460 ps
setup at SS, hold at SS and FF    no negative slack
launch window, SS and FF          within 35 ps of fwd_clk
clock insertion, flops            560 ps
clock insertion, fwd_clk          640 ps
core_clk skew                     60 ps, 120 ps across levels
static IR drop                    2.0% top, 1.0% lane
SLVT share                        at most 32% of cells
read latency                      7 cycles, 6 planned
sustained throughput              90% of peak a lane
power, sustained workload         at most 80 mW, from release 1.2
spare reach, each kind            20 um lane, 45 um top, from 1.3
================================  ===============================

Cells are mapped to RVT first, and LVT and SLVT are used only where slack
needs them.

8.7 Power
---------

Power is measured on the sustained workload of the testbench, at the
typical corner, with the activity of a simulation of the final netlist.
Each lane counts at the power of its own layout, and each SRAM at what its
model states. Release 1.0 draws 84.3 mW, of which 42.0 mW is in the four
lanes, 19.5 mW in the 32 SRAMs (4.1 mW leakage) and 22.7 mW in the top's
standard cells. Of the standard cells the fill port took 10.1 mW, more
than the bank pairs, the crossbar and the clock tree together, because its
768 data flops and the write-data trunk loaded in every cycle while the
workload fills a beat in four cycles on average.

Release 1.2 gates those stages (section 4.2) and must draw at most 80 mW
on the same workload. The workload holds fill_valid in 43.5% of cycles,
because it fills the slab at full rate before the lanes start, so the
data stages still load in about 44% of cycles. The fill port is then
expected near 4.8 mW and the top near 79 mW. Leakage of the top's
standard cells is 0.3 mW, so their threshold voltages are left as they
are.


9 Release 1.3: spare cells and the spare path
=============================================

Releases 1.0 to 1.2 hold no spare cells, so any fix after tape-out would
need new base layers at both levels. Release 1.3 is the tape-out base for
changes in the metal and via layers alone. It takes release 1.2's RTL with
one addition, a spare register path from the configuration registers into
each lane and back (section 9.4), and lays out the lane and the top anew in
release 1.0's frames with clusters of spare cells over every
standard-cell area. ID keeps version 2, and the top's ports do not change.

9.1 Frames
----------

Both levels keep release 1.0's outline, pins and pin order, so the top's
die, ports, lane places, SRAM field and power grid are those of releases
1.0 and 1.2, and the top is built on the new lane's views. The lane adds
only its eight spare pins. They follow the last pin of the lane's west
edge, scan_out[0], going south on M4 at the 0.192 um pin pitch, in the
order spare_control[3] to [0], then spare_status[3] to [0]. The levels are
signed off in the configurations listed below, each with its level's
locked limits.

=========  ===================================  ==============================================
Level      Configuration                        Frozen against release 1.0's final layout
=========  ===================================  ==============================================
lane       signoff/koto_lane_spare.toml         pins, pin order and outline, the spare pins
                                                excepted
top        signoff/koto_crd_spare.toml          ports, pins, pin order and outline, with the
                                                power goal of at most 80 mW from release 1.2
=========  ===================================  ==============================================

9.2 Spare clusters
------------------

Spares stand in clusters, each holding what a small fix usually needs and
its own tie-low cell. The cells of a cluster are listed below. All are
RVT, the main flavour of both levels.

===========  ==================  =====  ===================================================
Kind         Cell                Count  Note
===========  ==================  =====  ===================================================
inverter     INVx1, INVx4        2      one of a larger drive
buffer       BUFx2               1
NAND2        NAND2x1             2
NOR2         NOR2x1              2
AOI22        AOI22x1             1
OAI22        OAI22x1             1
XOR2         XOR2x1              1
XNOR2        XNOR2x1             1
scan flop    SDFHx1              2      the flop of the scan swap, so that a new register
                                        can join a chain in metal
tie-low      TIELOx1             1      drives every input of the cluster
===========  ==================  =====  ===================================================

A cluster holds 14 cells in two rows, the flops, the tie cell and the
inverters in one and the gates in the other. From the kit's cell sizes it
is 3.94 um wide and 0.54 um high and covers 1.97 um2.

Clusters lie on a grid over each level's standard-cell area, fences
included, one at the centre of each grid cell. On such a grid the farthest
point from a cluster is one pitch away (Manhattan), and the legalizer and
the keep-outs of section 9.3 move clusters by a few um, so the reach,
from every logic cell to the nearest spare of each kind, is set 5 um above
the pitch. The sizes of both levels are derived below. The shares are
taken against the placed cells of release 1.0's lane (39,784) and release
1.2's top (38,226), and the area against the lane's core (7,790 um2) and
the top's cell area (5,574.6 um2).

==============  ==================  ==================  ==============================================
Item            Lane                Top                 Derivation
==============  ==================  ==================  ==============================================
pitch           15 um               40 um, 60 um in     the lane's logic is dense over its 88 um core;
                                    the east strip      the top's lies in the west strip, the two pin
                                                        channels and the crossbar column
clusters        36                  47                  six by six over the lane's core; ten along
                                                        each of the top's four strips, and seven in
                                                        the east strip
spare cells     504                 658                 14 a cluster
share of cells  1.3%                1.7%                504 of 39,784; 658 of 38,226
area            70.9 um2            92.5 um2            1.97 um2 a cluster
reach           20 um               45 um               pitch and 5 um
==============  ==================  ==================  ==============================================

The plan of about 40 clusters in the top leaves out the east strip. Its
only cells are the lanes' port buffers, in a column 2 um inside the die
edge and over 100 um from the crossbar column, so the strip gets a column
of seven clusters of its own, west of the buffers, to keep them within the
reach. The crossbar column is 40.3 um wide and takes a pitch of 40.4 um,
so that one column of clusters spans it.

The spares take 0.9% of the lane's core, so the lane, 75.6% utilized after
routing in release 1.0, comes to about 76.5%. Every input of a spare,
the flops' clock pins included, is tied to its cluster's tie-low cell,
and every output is left open. The spares are named spare_*, by cluster
and kind. A project script (scripts/spare_report.py) reports each level's
clusters, kinds, reach and ties on the final layout, and fails when any
of them departs from the plan.

9.3 Insertion and keep-outs
---------------------------

The clusters are inserted after global placement and before the clock
tree, so that repair, legalization, the tree and routing treat them as
placed cells. In the lane the chains are stitched first, so no spare flop
joins a chain. Spare flops keep their clock pin tied low, which keeps them
out of the tree, and carry no dont_touch attribute, because that would
stop the tree builder. The other spares and the tie nets are held from
repair, so that no later stage sizes or removes them.

Clusters stay out of the areas listed below, with 2 um to spare, since
the legalizer spreads a cluster's cells by up to 1.3 um. A cluster whose
grid point lies in one takes the nearest free place beside it. A cluster
inside a placement fence joins the fence, which the legalizer would
otherwise clear of it.

=========  =======================================  ===========================================
Level      Keep-out                                 Reason
=========  =======================================  ===========================================
lane       launch column                            its placement sets the launch window
lane       band of 2.2 um beside the launch         the tx_clk tree's buffers stand within
           column, from the core's foot to the      1.1 um of the column, and the window through
           column's top                             the views has about 1 ps to spare at SS
lane       west and east port strips, 3 um          each port's buffer stands at its pin
top        west port strip, 4 um                    each port's buffer stands at its pin
top        east port buffers, the last 7 um of      their placement sets the stream's launch
           the east strip                           window at the top's pins
both       every macro, and the lanes at the top    with a 1 um margin
=========  =======================================  ===========================================

The window through the lanes' views is judged at SS and FF after the
lane's tree and must hold at 35 ps through the views and flat, as in every
release. The new lane's tree gives fwd_clk about 2 ps more latency than
release 1.0's, so the lane's launch paths take other cells, chosen on its
routed layout and listed below against release 1.0's. They move the lane's
window 1.2 ps later on the early side and 0.5 ps on the late side at SS.

========================  ======================  ======================
Cell                      Release 1.0             Release 1.3
========================  ======================  ======================
inverter behind each      INVx3, SLVT             INVx4, SLVT
launch register
fwd_clk driver            BUFx6f, LVT             BUFx6f, SLVT
first fwd_clk delay       BUFx2, SLVT             BUFx2, LVT
second fwd_clk delay      BUFx2, SLVT             BUFx2, SLVT
========================  ======================  ======================

9.4 Spare register path
-----------------------

A spare cell inside a lane can reach software only through a lane pin and
a top register, and the lane's pins are frozen from this release on. The
path that a later change needs is therefore built now, with nothing that
software can see. Its parts are listed below.

==========================  ===============  ===================================================
Item                        Where            Behaviour in release 1.3
==========================  ===============  ===================================================
SPARE, offset 0x50          top, cfg_clk     writes set 16 control bits, 4 a lane, lane N in
                                             [4N+3:4N]; reads return the lanes' 16 status bits
core copy                   top, core_clk    the control bits, loaded every core_clk cycle
transport register          top, core_clk    the core copy, loaded every cycle beside the lanes
spare_control[3:0]          lane input pins  from the transport register; read by nothing in
                                             the lane
spare_status[3:0]           lane output      driven 0 by tie cells in the lane
                            pins
==========================  ===============  ===================================================

The control bits are registered on core_clk twice in the top, as the other
lane configuration copies are (section 4.4), but not again in the lane. A
write updates SPARE at the cfg_clk edge at which s_axi_bvalid rises, and
reaches a lane's spare_control pins two core_clk cycles after that edge,
never more than four. The status bits are 0, so SPARE reads 0 after any
write, as every unused address does in release 1.2, and the locked
testbench's register test holds unchanged.

The control bits reset to 0 with cfg_rst_n. SPARE is on cfg_clk and takes
the synchronous copy of the configuration reset, and its two core_clk
copies, which have no reset, carry the 0 to the pins two core_clk cycles
later. A core reset or a ret reset alone leaves the control bits and the
pins as they are. Before the first configuration reset has reached the
pins their value is unknown, so a later change that uses a control bit
must not depend on it until then.

Nothing in the lane reads spare_control, and spare_status is constant, so
no timed path ends at either in this release, and the structure checks'
reports of an unread input and a constant output each carry an entry with
its reason. The spares have no fanout, so each level's netlist is
equivalent to its RTL with them in, with no entry for them.

10 Release 1.4: a change in metal
=================================

Release 1.4 is the first change in the metal and via layers alone on
release 1.3's base (section 9). It adds a CREDIT_WAIT flag to each lane,
read and cleared through SPARE, and raises the version in ID to 3. Every
cell of release 1.3 keeps its master and its place at both levels, fill
included: the change only rewires spare cells and routes the nets that
it touches. The RTL is release 1.3's sources with a patch of the
release's own (metal/rtl.patch), which make applies to a copy, and the
testbench has a patch of its own (metal/tb.patch).

10.1 Function
-------------

============================  =============================  ==================================================
Item                          Where                          Behaviour
============================  =============================  ==================================================
CREDIT_WAIT of lane N         lane spare_status[0], read     set at a core_clk edge at which the lane would start
                              as SPARE bit 4N                a burst but for a burst credit count of 0: running,
                                                             credit link out of reset, a free slot, a full tile
                                                             waiting, and the credit count loaded since the last
                                                             reset of either domain; stays set until cleared
clear                         lane spare_control[0],         while 1, clears the flag at each edge at which it
                              written as SPARE bit 4N        would not be set, so the set wins
core reset                    lane                           clears the flag at the first core_clk edge of the
                                                             lane's core reset
ret reset, cfg reset          lane, top                      leave the flag as it was
ID                            top, ID [15:8]                 version 3 in place of 2
other spare bits              both levels                    as in release 1.3: control bits 1 to 3 read by
                                                             nothing, status bits 1 to 3 driven 0
============================  =============================  ==================================================

The credit count reads 0 from a core or ret reset until its next load
(Koto-CRD interface, section 5.3), so a start condition in that time is no stall; the loaded
state keeps the flag from being set by it. It is the lane controller's
credit-load request, which is 1 from either reset until the count loads,
inverted, and it is the same register in the RTL and the layout. The flag
changes no stream, credit, request or other register.

Two core_clk registers are added at the top, beside the lanes' paths, and
the RTL holds both, so that the layout and the RTL have the same
registers. The status copy takes each lane's spare_status[0] at every
core_clk edge and feeds SPARE. The clear copy takes bit 4N of the
transport register (section 9.4) at every edge and drives lane N's
spare_control[0]; the other control bits go to the pins as in release
1.3. Neither copy has a reset. The timing of SPARE is given in the
Koto-CRD interface, sections 3 and 5.3.

10.2 The change in the lane
---------------------------

The flag is a spare scan flop of the cluster nearest the lane's spare
pins (c00, 8 um from them), so that the port is registered beside its
pin as every lane port is. Its QN drives release 1.3's port buffer of
spare_status[0]. The flop has only QN, so its D input takes the next value
inverted:

::

    next_n = NOR(set, INV(NAND(flag, keep)))      keep = NOR(clear, in_reset)
    set    = NOR(NAND(NOR(NAND(tile_ready, slot_free), NAND(INV(credits_nonzero), loaded)), running), in_reset)

The set term's gates stand beside its sources in the transmitter
(clusters c27 and c24), tapped from the burst-start gate's inputs, and
one spare buffer on each long net carries it to the flag. The clear
enters through a spare buffer, which the floorplan check requires of
every port, and meets the reset beside it. The flag's clock is a leaf of
the ungated core_clk tree (the tree of the core clock multiplexer, with
no clock gate between, so that it runs while a stall lasts), and the flop
joins the scan chain of that leaf's flops nearest it, between two
registers of the lane's read data, so the lane keeps full scan and that
chain grows by one flop.

========================  ===========================================  ==========================
Net                       Spares                                       Cluster
========================  ===========================================  ==========================
set term                  NAND2 x3, NOR2 x2, INVx4, BUFx2 x3           c27, c24, c26, c12, c19
flag and next state       SDFHx1, NAND2, INVx4, NOR2                   c00
clear and reset           BUFx2 x2, NOR2                               c07, c19
========================  ===========================================  ==========================

The lane uses 15 spares of its 504 (scripts/spare_report.py lists them by
name). A cluster holds one buffer and one AOI22, and the clusters near the
lane's spare pins are the only ones within 20 um of the logic at the
lane's south-west corner, so using one of those would break the reach of
section 9.2 on the spares that remain. The ECO script therefore skips any
spare whose use would leave a logic cell farther than the plan's reach
from every remaining spare of its kind, and builds the next state from
two-input gates, which each cluster holds twice, in place of an AOI22.

10.3 The change in the top
--------------------------

ID's version bit 0 (read data bit 8) is forced to 1 at a read of ID by a
spare NOR2 and INVx4 beside the read data register, fed by the term that
loads read data bit 30, which is 1 for ID alone.

Each lane's status bit runs from its west pin to the configuration read
multiplexer at the die's west edge, and its clear from the transport
register to the pin, through chains of 4 to 9 buffers that release 1.3
laid out for a constant. A core_clk copy from a spare flop splits each
chain into two legs of one cycle each (design review R21). The status
copy stands after the buffer two thirds along its chain, counted from the
lane, since the second leg also holds the read multiplexer and ends at a
cfg_clk edge one core_clk period after the launching edge. The clear copy
leaves three buffers between it and the lane's pin, which has an input
budget of 350 ps at the lane (the lane's [[timing.port]] entries). Each
copy is a spare SDFHx1 with a spare inverter before its D input, clocked
from a leaf of the top's ungated core_clk tree and joined to the nearest
scan chain of that leaf. The top uses 18 spares of its 658: 8 flops, 9
inverters and 1 NOR2.

10.4 The ECO stages
-------------------

Each level's change is a scripted stage on release 1.3's routed database
(flow variants koto_lane_metal and koto_crd_metal,
flow/koto_*_metal/eco.tcl with flow/common/metal_eco.tcl). It finds the
nets and spares by query (register names, the gate kinds on a net, the
nearest free spare of a kind), rewires them, and lists the changed nets
and used spares. A session of its own then routes the changed nets with
every other net's shapes held as special wiring (flow/common/held_route.tcl),
since the router moves neighbouring wires and clock trunks whatever their
attributes, and a script (scripts/splice_def.py) puts their wiring into
release 1.3's DEF. The finish stage then writes the DEF, GDS, netlist and
parasitics.

Changed nets and used spares keep out of a band around the lane's launch
column and tx_clk tree, and around the top's lanes, east strip, fwd_clk
and stream nets. Design review R22 gives about 0.5 fF for 10 um of wire
beside a tx_clk leaf or fwd_clk, 0.3 to 0.5 ps of window; a 7 um band
keeps a changed wire's coupling to those nets below a tenth of that. The
band runs from 7 um west of the launch column to the lane's east edge
(x from 78.3 um), and from 7 um west of the lanes' west edge to the top's
east edge (x from 159.3 um).

A project script (scripts/compare_nets.py) compares each level's final
DEF with release 1.3's net by net, and fails on any net whose wiring or
connections changed that the ECO did not list, on a listed net that did
not change, and on any change to the components. ``make
metal-compare-negative`` feeds it copies of the lane's DEF with an
unchanged net's wire moved by a track, a pin added to a net and a cell
moved, and each must fail with its own message.

10.5 Configurations
-------------------

=========  ===================================  ==============================================
Level      Configuration                        Frozen against release 1.3's final layout
=========  ===================================  ==============================================
lane       signoff/koto_lane_metal.toml         base layers, pins, pin order and outline
top        signoff/koto_crd_metal.toml          base layers, ports, pins, pin order and
                                                outline, with the power goal of at most 80 mW
=========  ===================================  ==============================================

The lane's constraints add one line to release 1.3's
(constraints/koto_lane_metal.func.sdc): a core_clk input delay on
ret_rst_n, which times the ret reset's core_clk synchronizer first stage
at its cause, as release 1.2 did for the top's resets. It is a constraint
change only, and the stage meets it (Koto-CRD runs, section 2.29). The shift mode
gains the budgets of spare_control[0] and spare_status[0], which now end
and start timed paths (constraints/koto_lane_metal.shift.sdc). Release
1.3's static crossing entry for the status bits is gone from the top's
configuration, since the bits now leave a core_clk register.

11 Release 1.5: the credit link at a ret reset
==============================================

Release 1.5 changes the lane's credit link so that a ret reset meets each
burst in the same way wherever it falls, and so that a ret reset released
in STOP or DONE leaves the credit count to load at the next start. The
rules at the ports are given in the Koto-CRD interface, section 5.3, and
the lane's mechanism in sections 5.5 and 6.2. The RTL is release 1.4's
sources with a patch of the release's own (link/rtl.patch), and the
testbench has a patch of its own (link/tb.patch). The top's RTL, ports
and registers are unchanged, and ID keeps version 3.

11.1 Function
-------------

The changes are listed below.

===============================  ============================================================
Item                             Release 1.5
===============================  ============================================================
ret reset, core_clk copy         first synchronizer stage on the falling edge of core_clk,
                                 second on the rising edge
tile release                     settles two edges after the edge that launches the eighth
                                 beat; taken back if the core_clk copy is asserted then
BURSTS, bursts left in a sweep   count a burst when its release settles
corner turn writes               none into a freed tile before its release settles; slot 0
                                 one edge behind the other slots
credit count load                in RUN only, not in STOP or DONE
===============================  ============================================================

A burst that is taken back is sent again whole, ahead of the burst that
the reset cut after it, and its tile keeps its content until then. The
lane keeps its rate of one burst every 8 cycles at 8 decoders, since the
first write into a freed tile falls two edges after its release at both
sizes. The sustained throughput and read latency of section 8.5 are
measured again on the release (Koto-CRD runs, section 2.30).

11.2 Layout
-----------

The lane is laid out anew by release 1.3's lane flow (flow variant
koto_lane_link), with its frame, pins, spare clusters and launch column,
on the release's RTL. It has 135 more registers than release 1.3's lane,
chiefly the 128-bit slot 0 stage. Two settings differ. The launch cells
are chosen for this layout, as for release 1.3's (flow/koto_lane_link/post_cts.tcl),
so that the stream's window through the lanes' views keeps its margin at
the top. The lane holds its scan inputs 20 ps longer than the shift
budget (constraints/koto_lane_link.shift.sdc), because the top drives
scan_in from its ports through buffers while its scan_clk reaches the
lane late, and without the line the top's shift hold at FF reads -2.3 ps
at one lane pin.

The new lane's abstract equals release 1.3's, so the top is release 1.4's
routed top, unchanged. The flow's finishing stages run again on its routed
database only to merge the new lane's GDS, and the final DEF must equal
release 1.4's byte for byte (flow variant koto_crd_link).

11.3 Configurations
-------------------

The configurations of the release are listed below.

=========  ===================================  ==============================================
Level      Configuration                        Frozen
=========  ===================================  ==============================================
lane       signoff/koto_lane_link.toml          nothing, since the lane is laid out anew
top        signoff/koto_crd_link.toml           against release 1.3's final top, as release
                                                1.4's: base layers, ports, pins, pin order
                                                and outline, with the power goal of at most
                                                80 mW
=========  ===================================  ==============================================

The build holds the top's final DEF equal to release 1.4's, which the
frozen check cannot take as its start, since it refuses a start equal to
the layout it checks. The lane keeps release 1.4's constraints and adds
the scan input line above. Release 1.4's ECO stages stay in the build, since they make the top
that release 1.5 keeps.
