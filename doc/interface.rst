.. ============================================================
.. interface.rst
.. Koto-CRD ports, registers and ordering rules
.. ============================================================

====================================
Koto-CRD interface
====================================

Koto-CRD is the compressed radar-cube reader of the radar processor SoC.
Its top level, ``koto_crd``, holds a slab of 4,096 compressed blocks
written through a fill port, and four lanes that read the slab along the
Doppler axis, decode it to 16-bit I/Q samples, corner-turn it and send it
east on forwarded clocks. This document gives everything that can be seen
at the ports and registers of ``koto_crd``. The block format and slab
layout are given in the specification, Koto-CRD datasheet, sections 2 and
3, and are repeated here only where a port needs them.

1 Clocks and resets
===================

The clocks and resets of the block are listed below. All periods are in ps.

====================  =========  ==========  ==========================================
Port                  Direction  Period      Meaning
====================  =========  ==========  ==========================================
core_clk              in         709.22      core clock, fill port, lanes
cfg_clk               in         1,418.44    AXI4-Lite clock, synchronous 2:1 to core_clk
laneN_ret_clk         in         1,418.44    credit clock from the FFT cluster, asynchronous
laneN_fwd_clk         out        709.22      forwarded clock of lane N, core_clk phase
scan_clk              in         5,000       scan shift clock
core_rst_n            in         async       core reset, active low
cfg_rst_n             in         async       configuration reset, active low
laneN_ret_rst_n       in         async       credit-link reset of lane N, active low
====================  =========  ==========  ==========================================

cfg_clk rises with every second rising edge of core_clk. Every reset is
asserted asynchronously and released through synchronizers in the domains
that it reaches. A reset must be held low for at least 16 cycles of
core_clk and, for laneN_ret_rst_n, also for at least 4 cycles of
laneN_ret_clk while that clock runs. At power-up core_rst_n, cfg_rst_n and
every laneN_ret_rst_n must all be asserted. They may then be released in
any order.

2 Ports
=======

2.1 Fill port
-------------

The fill port writes the slab. Its signals are listed below. All are
sampled or launched at the rising edge of core_clk.

================  =========  =====  ===========================================
Port              Direction  Width  Meaning
================  =========  =====  ===========================================
fill_valid        in         1      a beat is offered
fill_ready        out        1      the block accepts a beat
fill_addr         in         11     beat address f
fill_data         in         256    block 2f in [127:0], block 2f+1 in [255:128]
================  =========  =====  ===========================================

A beat is transferred at a rising edge of core_clk at which fill_valid
and fill_ready are both 1. Every transferred beat is written. The fill
port has priority over every lane at the banks, so fill_ready is 0 only
while core reset is asserted or being released. It falls as soon as
core_rst_n falls, without waiting for a clock edge, and rises after the
second or third rising edge of core_clk after core_rst_n rises. A beat
offered at the first edge at which fill_ready is 1 is accepted.

A beat transferred at edge t writes both of its blocks at edge t+3. A beat
transferred at any edge before core_rst_n falls is written, even if the
reset arrives before edge t+3. The slab is not cleared by any reset. Its
content after power-up is unknown until written.

fill_addr and fill_data are read only at an edge that transfers a beat,
and may change in any other cycle. From release 1.2 the block loads its
fill data registers only at such edges, which lowers its power (see the
specification, section 4.2). Releases 1.1 and 1.2 behave the same at every
port and register.

2.2 AXI4-Lite slave
-------------------

The configuration registers are reached through an AXI4-Lite slave on
cfg_clk. Its signals are listed below.

==============  =========  =====  ============================================
Port            Direction  Width  Meaning
==============  =========  =====  ============================================
s_axi_awvalid   in         1      write address valid
s_axi_awready   out        1      write address ready
s_axi_awaddr    in         8      byte address, bits [1:0] ignored
s_axi_awprot    in         3      ignored
s_axi_wvalid    in         1      write data valid
s_axi_wready    out        1      write data ready
s_axi_wdata     in         32     write data
s_axi_wstrb     in         4      byte strobes, honoured
s_axi_bvalid    out        1      write response valid
s_axi_bready    in         1      write response ready
s_axi_bresp     out        2      always 0 (OKAY)
s_axi_arvalid   in         1      read address valid
s_axi_arready   out        1      read address ready
s_axi_araddr    in         8      byte address, bits [1:0] ignored
s_axi_arprot    in         3      ignored
s_axi_rvalid    out        1      read data valid
s_axi_rready    in         1      read data ready
s_axi_rdata     out        32     read data, 0 while s_axi_rvalid is 0
s_axi_rresp     out        2      always 0 (OKAY)
==============  =========  =====  ============================================

The slave handles one write and one read at a time. The write address and
write data are accepted independently, in either order. Once both are
held, the register is updated at the next rising edge of cfg_clk, and
s_axi_bvalid rises at that same edge. s_axi_awready and s_axi_wready are 0
from the edge that accepts their channel until the edge at which the
response is taken. A read address is accepted when s_axi_rvalid is 0, and
s_axi_rvalid rises at the edge that accepts the read address. A read
returns the register as it stood just before that edge. A write that
updates a register at the same edge at which a read of that register is
accepted is therefore not seen by that read.

Writes to read-only or unused addresses are ignored and answered OKAY.
Reads of unused addresses return 0. All five ready and valid outputs of the
slave (s_axi_awready, s_axi_wready, s_axi_arready, s_axi_bvalid and
s_axi_rvalid) fall as soon as cfg_rst_n falls, and a transfer in progress
at that moment is dropped. The readies rise after the second or third
rising edge of cfg_clk after cfg_rst_n rises. A master may hold a request
valid through cfg_rst_n, and it is taken at the first edge at which its
ready is 1 again.

2.3 Lane outputs
----------------

Each lane N (0 to 3) sends its stream east on the ports listed below.

==================  =========  =====  ==========================================
Port                Direction  Width  Meaning
==================  =========  =====  ==========================================
laneN_out_data      out        128    four complex samples
laneN_out_valid     out        1      the beat is valid
laneN_out_frame     out        2      [0] first beat of a burst, [1] first burst of a range block
laneN_fwd_clk       out        1      forwarded clock
==================  =========  =====  ==========================================

The outputs are single data rate and edge-aligned. Each changes at a
rising edge of laneN_fwd_clk and is captured by the receiver on the
falling edge. At the pins every bit lies within 35 ps of its laneN_fwd_clk
rising edge. Lanes are not aligned with one another. laneN_out_data and
laneN_out_frame are 0 in every cycle in which laneN_out_valid is 0.

A beat holds four complex samples, sample s (0 to 3) in bits
[32s+31:32s], with I in [32s+15:32s] and Q in [32s+31:32s+16], both in
two's complement. A burst is eight beats in consecutive cycles, from one
corner-turn tile. The beat order is given in section 4.

2.4 Credits
-----------

The FFT cluster returns one credit a burst to each lane on the ports
listed below.

==================  =========  =====  ==========================================
Port                Direction  Width  Meaning
==================  =========  =====  ==========================================
laneN_credit        in         4      Gray-coded count of freed bursts, modulo 16
laneN_ret_clk       in         1      clock of laneN_credit
laneN_ret_rst_n     in         1      credit-link reset, active low
==================  =========  =====  ==========================================

laneN_credit is stable from 400 ps before to 400 ps after each rising
edge of laneN_ret_clk. It is 0 while laneN_ret_rst_n is asserted and
steps by one Gray code step for each freed burst, at most one step a cycle
of laneN_ret_clk. The count wraps from 15 to 0. A lane never has more than
15 bursts outstanding, since its initial credit count is at most 15, so
the wrap never hides a step.

2.5 Test
--------

The test ports are listed below. In functional operation scan_mode and
scan_en are 0.

==============  =========  =====  ================================================
Port            Direction  Width  Meaning
==============  =========  =====  ================================================
scan_clk        in         1      shift clock, replaces every clock when scan_mode is 1
scan_mode       in         1      selects scan_clk on every clock domain
scan_en         in         1      shift enable
scan_in         in         40     chain inputs, chains 0 to 7 in the top, 8N+8 to 8N+15 in lane N
scan_out        out        40     chain outputs, in the same order
==============  =========  =====  ================================================

While scan_mode is 1, scan_clk clocks every flop of the block in place of
core_clk, cfg_clk and every laneN_ret_clk, and every laneN_fwd_clk follows
scan_clk. With scan_en at 0 every flop takes its functional input, so the
block works as in functional operation at the rate of scan_clk. A lane then
captures laneN_credit on scan_clk, so that a lane that waits for a credit
goes on with its sweep when laneN_credit steps, and sends its bursts on
laneN_fwd_clk. scan_mode may change only while scan_clk, core_clk and
cfg_clk are all low.

3 Registers
===========

The registers are 32 bits wide at the byte offsets listed below. Bits not
listed read 0 and ignore writes. Lane N's registers lie at 0x10 * (N+1).
The reset column gives the read-write registers' values after a cfg
reset and the read-only registers' values after a core reset. A cfg reset
alone leaves the read-only registers as they were, and a core reset alone
leaves the read-write registers. After power-up, with every reset asserted
together, WAIT_RET reads 0 (section 5.3).

======  ================  ======  ===========  ==================================================
Offset  Name              Access  Reset        Fields
======  ================  ======  ===========  ==================================================
0x00    ID                RO      0x4B43_03nn  [31:16] 0x4B43, [15:8] version 3, [3:0] decoders a lane
0x04    GEOMETRY          RW      0x0000_0002  [3:0] RANGE_LOG2
0x08    CONTROL           RW      0x0000_0000  [3:0] ENABLE, a bit a lane
0x0C    STATUS            RO      0x0000_0F00  [3:0] BUSY, [7:4] DONE, [11:8] WAIT_RET, [15:12] ERROR, a bit a lane
0x10    LANE0_RANGE       RW      0x0001_0000  [8:0] FIRST_BLOCK, [25:16] BLOCK_COUNT
0x14    LANE0_CREDITS     RW      0x0000_0008  [3:0] INIT_CREDITS
0x18    LANE0_ERRORS      RO      0x0000_0000  [15:0] MALFORMED
0x1C    LANE0_PERF        RO      0x0000_0000  [15:0] BURSTS, [21:16] LATENCY_MAX
0x20    LANE1_RANGE ...   ..      ..           as lane 0, and so on to 0x4C
0x50    SPARE             RW      0x0000_0000  [15:0] SPARE_CONTROL when written, SPARE_STATUS
                                               when read, lane N in [4N+3:4N]
======  ================  ======  ===========  ==================================================

The fields are defined below.

- RANGE_LOG2 is r, the base-2 logarithm of R, the number of range blocks
  in a chirp. The slab then holds C = 4096 / R chirps. Values below 2 act
  as 2, and values above 9 act as 9, but read back as written.
- ENABLE starts lane N when it is 1 and the lane is idle, and stops it
  when it is cleared (section 5.2).
- BUSY is 1 while the lane runs or stops. DONE is 1 when the lane has
  sent its whole sweep, until ENABLE is cleared. WAIT_RET is 1 from a core
  reset until a ret reset counts for the lane (section 5.3).
- FIRST_BLOCK and BLOCK_COUNT select the range blocks that lane N reads.
  The lane reads range block (FIRST_BLOCK + k) mod R for k from 0 to
  BLOCK_COUNT - 1. A BLOCK_COUNT of 0 ends the sweep at once.
- INIT_CREDITS is the number of bursts that lane N may have outstanding
  after a credit-link reset. A value of 0 acts as 1.
- MALFORMED counts malformed blocks decoded by the lane, saturating at
  65,535. It is cleared when the lane starts.
- ERROR of lane N is 1 while MALFORMED of lane N is not 0, so that one
  read of STATUS tells whether any lane has decoded a malformed block
  (section 3.1).
- BURSTS counts the bursts sent whole by the lane, modulo 65,536, each
  once (section 5.3). LATENCY_MAX
  is the largest number of core_clk cycles from a read request leaving
  the lane's request register to its data reaching the lane's input
  register, over all reads since the lane started, saturating at 63.
  Both are cleared when the lane starts.
- SPARE_CONTROL holds four bits a lane, lane N's in [4N+3:4N], which drive
  lane N's spare_control pins. Byte strobes 0 and 1 write bits [7:0] and
  [15:8]. Bit 4N is lane N's CREDIT_WAIT clear: while it is 1, lane N's
  CREDIT_WAIT is cleared at every core_clk edge at which it would not be
  set, so a stall that begins while the clear is held still sets it. The
  other bits are read by nothing in the lanes.
- SPARE_STATUS returns lane N's spare_status pins in [4N+3:4N], as the
  top's status copy holds them. Bit 4N is lane N's CREDIT_WAIT: it is set
  at a core_clk edge at which the lane would start a burst but for a burst
  credit count of 0 (the lane running, its credit link out of reset, the
  count loaded since the last core or ret reset, a full tile waiting), and
  stays set until it is cleared. Software clears it by writing bit 4N as 1
  and then as 0. The other bits read 0.

GEOMETRY and LANEn_RANGE are sampled when a lane starts, so a write while
the lane runs takes effect at its next start. LANEn_CREDITS is sampled
when the credit count loads (section 5.3). A register write reaches the
lanes three to five core_clk cycles after the edge that raises s_axi_bvalid.
SPARE_CONTROL is not registered again in the lanes, so a write reaches the
spare_control pins two core_clk cycles after that edge, and never more
than four, except bit 4N, which the top registers once more beside the
lane's path: it reaches lane N's spare_control[0] three core_clk cycles
after that edge, never more than five, and the flag falls at the next
edge. A read of SPARE returns each CREDIT_WAIT as it was at the core_clk
edge before the one at which the read's address is accepted: the status
copy takes the flag at every edge, and the read data register samples the
copy at the accepting edge.

SPARE is new in release 1.3. Releases 1.0 to 1.2 treat 0x50 as an unused
address, which ignores writes and reads 0. Release 1.3 reads 0 in SPARE
whatever was written, and keeps version 2 in ID. Release 1.4 adds
CREDIT_WAIT and reads version 3 in ID.

3.1 ERROR and the resets
------------------------

ERROR of lane N is taken from the same sample of MALFORMED as a read of
LANEn_ERRORS, at the cfg_clk edge that accepts the read address. It
therefore follows a change of MALFORMED by no cfg_clk cycle: a read
accepted at the first cfg_clk edge after MALFORMED changes returns the new
value in both registers, and a read accepted at an edge at which MALFORMED
changes returns the old value in both. ERROR holds no state of its own.

The effect of each reset alone on ERROR is listed below. A read in the
first cycle after a reset ends is a read whose address is accepted at the
first cfg_clk edge at which s_axi_arready is 1 again, or, for a reset that
leaves the slave running, at the first edge after the reset is released.

=================  ===============================================  ==========================================
Reset              Effect on ERROR                                  Read in the first cycle after it ends
=================  ===============================================  ==========================================
core_rst_n         Falls to 0 with MALFORMED: a read accepted       0 in every bit, until a lane that has
                   after the seventh rising edge of core_clk        started again decodes a malformed block
                   after core_rst_n falls reads 0
cfg_rst_n          None. ENABLE is cleared and every lane stops,    1 for each lane whose MALFORMED is not 0
                   and a stop does not clear MALFORMED
laneN_ret_rst_n    None                                             1 for each lane whose MALFORMED is not 0
=================  ===============================================  ==========================================

After power-up, with every reset asserted together, ERROR reads 0.

ERROR and the version 2 in ID are new in release 1.1. Release 1.0 reads
0 in STATUS bits [15:12] and 1 in the version field of ID, so that its ID
reads 0x4B43_01nn.

4 Stream order
==============

Lane N reads, for each of its range blocks rb in turn, all C chirps of
that range block, in groups of D consecutive chirps starting at chirp 0,
where D is the number of decoders a lane (the ID register's low field).
The block of chirp c and range block rb is at slab address c * R + rb.
Each group leaves the lane as bursts in the order listed below. Range
sample j of a block is range bin 8 * rb + j.

===  ======  ====================================================================
D    Bursts  Beat b of burst t holds range sample j and chirps c0 + 4h to c0 + 4h + 3
===  ======  ====================================================================
8    2       j = 4t + b / 2 (integer division), h = b mod 2
4    1       j = b, h = 0
===  ======  ====================================================================

Here c0 is the group's first chirp, and sample s of a beat is chirp
c0 + 4h + s. laneN_out_frame[0] is 1 on the first beat of every burst.
laneN_out_frame[1] is 1 on the first beat of the first burst of each range
block's chirps, that is the group with c0 = 0.

A block is malformed, and adds one to MALFORMED, when any of its
codewords is too long, runs past bit 0 or restores outside 16 bits. A
malformed block still gives 16 values. Once a codeword is longer than 33
bits, or runs past bit 0 of the block, it and every later codeword of the
block are emitted as 0. A codeword whose restored value does not fit 16
bits is emitted as 0, and the next codeword is decoded normally.

5 Ordering and concurrency
==========================

5.1 Requests that meet on one address or resource
--------------------------------------------------

The cases in which two requests meet, and their outcomes, are listed below.

====================================================  =================================================
Case                                                  Outcome
====================================================  =================================================
Fill beat and lane read reach one bank pair at once   The write goes first, and the read returns the new block.
Fill of a block that a running lane is about to read  Order is free at the ports. The read returns either
                                                      the old or the new block, always whole.
Fill before the lane starts                           Every beat transferred up to the edge that raises
                                                      s_axi_bvalid for the CONTROL write that starts
                                                      the lane is read as written.
Two lanes read one bank pair at once                  Round-robin among the lanes, both return the same
                                                      block, and the order between them is free.
Two fill beats to one address                         The later beat wins.
AXI write and read of one register                    The read sees the write only if its address was
                                                      accepted after the edge that raised s_axi_bvalid.
AXI write and read of SPARE                           The read returns SPARE_STATUS, and never the control
                                                      bits written (0 in release 1.3).
Configuration written while a lane runs               Takes effect at the lane's next start (section 3).
ENABLE cleared and set again while the lane stops     The lane finishes stopping, then starts afresh.
Credit count wraps from 15 to 0                       Counted as one step. At most 15 bursts are outstanding.
====================================================  =================================================

5.2 Start and stop
------------------

A lane starts when ENABLE is 1, the lane is idle, and WAIT_RET is 0. It
samples GEOMETRY and its range registers, clears its counters and begins
the sweep with the first group of its first range block. When every group
has been sent, DONE rises and the lane stays idle until ENABLE is cleared.

When ENABLE is cleared, or cfg_rst_n clears it, the lane issues no new
reads and finishes the burst in progress, if one has begun. It then waits
for its outstanding reads to return, discards them together with both
tiles and every decoder's blocks, and becomes idle. Nothing from the old
sweep is sent after that burst. The next start begins with the first group
of the configuration in force at that start.

5.3 Resets of one domain alone
------------------------------

The effect of each reset asserted alone is listed below.

=================  ====================================================================
Reset              Effect
=================  ====================================================================
core_rst_n         fill_ready falls at once. Request queues, arbiter, decoders, tiles,
                   launch registers and credit counts are cleared. A lane may launch
                   beats, and begin a burst, up to the fifth rising edge of core_clk
                   after core_rst_n falls, and its outputs are 0 from the sixth. The
                   slab and the registers keep their content. Every lane sets
                   WAIT_RET and sends nothing more until a ret reset counts for it,
                   since the number of bursts still held by the FFT cluster is
                   unknown.
cfg_rst_n          The AXI4-Lite slave goes idle at once and the registers take their
                   reset values. ENABLE is cleared, so every lane stops as in 5.2.
                   No lane begins a burst after the 11th rising edge of core_clk
                   after cfg_rst_n falls.
laneN_ret_rst_n    Lane N stops sending, mid-burst if need be, at the edge given
                   below, and keeps its tiles. Every burst that the FFT cluster has
                   not taken whole is sent again from its first beat after release.
                   The credit count loads from INIT_CREDITS at release if the lane
                   is running, or else at its next start, so a value written after
                   the reset while the lane is idle, stopping or done is the one
                   used. WAIT_RET of lane N falls.
=================  ====================================================================

Lane N samples laneN_ret_rst_n on the falling edges of core_clk, at
which the FFT cluster takes the beats. Let F be the first falling edge at
which it reads 0. The lane may launch a beat at the rising edge that
follows F and launches none from the second rising edge after F until the
reset is released and the credit count has loaded again. The bursts that
the reset meets are treated as follows.

- A burst whose eighth beat was taken at a falling edge before F is
  complete. The lane does not send it again, and the FFT cluster must
  keep it.
- Every other burst that has begun is cut, whichever of its beats were
  launched. The FFT cluster must drop all of its beats. After release the
  lane sends the cut bursts again, whole and in their order, before the
  rest of the sweep, so no burst is lost or taken whole twice.
- BURSTS counts a burst once it has been sent whole. The lane counts it
  at the second core_clk edge after its eighth beat leaves, and a read of
  LANEn_PERF shows it no later than the seventh edge. A cut burst is counted once,
  when it is sent again whole, and DONE rises only after every burst of
  the sweep has been sent whole.

This holds at every beat of a burst, for bursts back to back, and at 4
and 8 decoders. F is exact at the lane's first synchronizer stage. At the
lane's pins that stage samples laneN_ret_rst_n between about 15 ps before
and 50 ps after the falling edge of laneN_fwd_clk at SS (release 1.5's
lane), so a fall within that window may be read at that edge or the next.
The FFT cluster must keep the fall of its reset out of that window for an
exact result.

While laneN_ret_rst_n is asserted, laneN_credit is read as 0 even if
laneN_ret_clk is stopped. A ret reset counts for the lane when it is
still asserted at the falling edge of core_clk that follows the fourth
rising edge after core_rst_n falls, or is asserted later, in whatever
order the two are released. One released before that edge does not count,
and the lane waits for another.
The minimum pulse widths of section 1 make every power-up ret reset count.
After core and ret resets in any order, the lane's credit count loads at
its first start.

SPARE_CONTROL is cleared by cfg_rst_n with the other registers, and the 0
reaches every lane's spare_control pins two core_clk cycles after the
cfg_clk edge that clears the register (three for bit 4N), so the pins
read 0 no later than 9 core_clk cycles after cfg_rst_n is asserted. The
core_clk copies that carry the bits to the lanes have no reset, so
core_rst_n and laneN_ret_rst_n alone leave both SPARE_CONTROL and the pins
as they were. Until the first cfg reset has reached them after power-up,
the pins are unknown.

CREDIT_WAIT resets as follows.

- A core reset clears every lane's flag at the first core_clk edge of the
  lane's core reset. The lane's reset register falls at the fifth core_clk
  edge after core_rst_n is asserted, behind the two synchronizer stages,
  the top's core reset register and its lane reset register. The flag
  clears at the sixth edge and the status copy holds 0 from the seventh,
  so a read of SPARE whose address is accepted at the eighth edge of the
  reset or later, and in the first cycle after the reset ends, returns 0
  in every bit 4N.
- A ret reset of lane N alone, and a cfg reset alone, leave the flag as it
  was; a cfg reset clears SPARE_CONTROL and with it any clear that was
  held.
- After a core or ret reset the credit count reads 0 until it loads
  (above and section 5.2). The edges between a reset's release and
  that load never set the flag.
- The status copy has no reset, so a read of SPARE before the first core
  reset after power-up may return unknown values in bits 4N.

5.4 Read timing
---------------

The read timing of a lane is given below in rising edges of core_clk, for a
lane whose reads meet no other lane at the banks. LATENCY_MAX and the
stream show it at the ports.

A lane reads the D blocks of a group in decoder order, at most one a cycle.
A read enters the lane's request register at edge e, and without a fill
write to its bank pair its data reaches the lane's input register at edge
e + 6, a latency of 6. The first group of a sweep is read as soon as the
lane starts. Every later group waits for the group before it to start. The
start edge of a group is the edge at which the decoders take its blocks and
begin to decode it, and while the lane runs the first read of the next
group enters the request register at that same edge. Every earlier read has
reached the lane by then, so nothing holds that read back.

The start edge is seen in the stream. With the lane's transmitter idle and a
credit in hand, the first beat of a group's first burst is launched at
laneN_out at the 13th edge after the group's start edge at eight decoders,
and at the 21st at four.

A fill beat transferred at edge t takes its two bank pairs from the lanes
for the read grant that edge t + 2 loads (section 5.1). A read that waits
behind fill beats to its pair, of which the last is transferred at edge t,
therefore reaches the lane's input register at edge t + 7, and its latency
is t + 7 - e.
