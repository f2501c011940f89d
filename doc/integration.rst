.. ============================================================
.. integration.rst
.. Koto-CRD notes for SoC integration
.. ============================================================

====================================
Koto-CRD integration notes
====================================

1 Design
========

Koto-CRD is the compressed radar-cube reader of the radar processor SoC,
one for each processing cluster. It holds a slab of 4,096 compressed
blocks in 32 SRAM macros, written through a fill port on its west edge,
and four lanes that send the decoded and corner-turned samples east to the
Doppler FFT cluster, each on its own forwarded clock. The FFT cluster
sits 2 mm east on a clock tree that is not balanced against Koto-CRD's,
and returns credits to each lane on a clock of its own. The ports and
registers are specified in the Koto-CRD interface, and the design in the
Koto-CRD datasheet.

2 Clocks
========

The clocks that the SoC supplies or receives are listed below with what
each needs from the SoC.

==============  ================================  ==============================================
Clock           Source                            Needs
==============  ================================  ==============================================
core_clk        SoC PLL                           1.41 GHz, reference for cfg_clk and the lanes
cfg_clk         clock controller, same PLL        705 MHz, rising with every second core_clk rise
laneN_ret_clk   FFT cluster, one a lane           705 MHz, any phase, may stop
laneN_fwd_clk   Koto-CRD lane N                   routed with lane N's data to the FFT cluster
scan_clk        test port                         200 MHz, used only with scan_mode at 1
==============  ================================  ==============================================

cfg_clk must be a divided copy of core_clk from the same PLL, with its
rising edges aligned to every second rising edge of core_clk, since every
path between the two is timed as synchronous. The AXI4-Lite port is timed
on cfg_clk, so the SoC's AXI fabric must run on that clock or its phase at
the boundary. laneN_ret_clk is treated as asynchronous to core_clk, and
only a Gray count crosses. In functional operation scan_mode and scan_en
must be 0.

3 Resets
========

All three kinds of reset are active low, asserted asynchronously and
released through synchronizers inside Koto-CRD, so the SoC need not
synchronize them. At power-up core_rst_n, cfg_rst_n and every
laneN_ret_rst_n must be asserted together, and they can then be released in
any order. Each must be held for at least 16 core_clk cycles, and
laneN_ret_rst_n also for 4 laneN_ret_clk cycles while that clock runs
(Koto-CRD interface, section 1). core_clk must run during every reset.

laneN_ret_rst_n resets the credit link of lane N at both ends. The FFT
cluster must hold its credit count for that lane at 0 while the reset is
asserted and must drop a partial burst that the reset cuts off, since the
lane sends that burst again from its first beat. After a core reset a lane
sends nothing until its laneN_ret_rst_n has been asserted, because only
that reset returns both ends to a known count. The SoC should therefore
reset the credit link whenever it resets the core, and STATUS.WAIT_RET
shows which lanes still wait for it. What each reset alone does is given
in the Koto-CRD interface, section 5.3.

4 Forwarded-clock interface
===========================

Each lane sends 128 data bits, a valid bit and two framing bits, single
data rate and edge-aligned with laneN_fwd_clk. At the pins every bit lies
within 35 ps of its laneN_fwd_clk rising edge, at the SS and FF corners.
The FFT cluster captures on the falling edge of laneN_fwd_clk. The eye at
the pins is derived below.

==================================================  ==========
Item                                                ps
==================================================  ==========
laneN_fwd_clk period                                709.22
falling edge after the rising edge                  354.61
data settles at most this late after a rising edge  35
setup room at the falling edge, at the pins         319.61
hold room at the falling edge, at the pins          319.61
==================================================  ==========

The SoC's routes over the 2 mm to the FFT cluster, including the mismatch
between each bit and its forwarded clock, the duty-cycle error of
laneN_fwd_clk and the setup and hold of the capture flops, must fit within
that room on each side. The lanes are not aligned with one another. Each
lane's data must be captured with its own laneN_fwd_clk and moved into the
FFT cluster's clock domain there.

5 Credits
=========

The FFT cluster returns one credit for each burst that it frees, as a
4-bit Gray count on laneN_credit. The count steps at most once a cycle of
laneN_ret_clk, wraps from 15 to 0 and must be stable from 400 ps before to
400 ps after each rising edge of laneN_ret_clk, so it is best changed near
the falling edge.

LANEn_CREDITS.INIT_CREDITS tells lane n how many bursts the FFT cluster can
hold for it, from 1 to 15. A burst is eight beats of 128 bits. The lane
loads the count after each credit-link reset, at its next start if it is
idle. Full throughput needs at least 6 credits, and the round trip that six
credits allow is derived in the Koto-CRD datasheet, section 8.5. Fewer
credits are legal and slow the lane down.

6 Fill port
===========

The fill port writes two blocks a beat. The block of chirp c and range
block rb lies at slab address a = c * R + rb, and beat f carries blocks 2f
and 2f+1, so a whole slab is 2,048 beats. Filled at one beat a cycle, a
slab takes 2,048 core_clk cycles (1.45 us), and at one beat in four it
takes 5.81 us. fill_ready is 0 only during and just after a core reset,
since the fill port has priority over the lanes at the banks.

The lanes' throughput is specified with the fill port writing one beat in
four. Faster filling is allowed but takes bank cycles from the lanes.
Blocks should be written before the lane that reads them starts, or into a
part of the slab that no running lane reads. A block written while a lane
reads it is returned whole, either old or new, and the order is not
defined (Koto-CRD interface, section 5.1).

7 Configuration sequence
========================

A lane is configured and started in the order listed below.

1. Write GEOMETRY with RANGE_LOG2 for the slab's layout.
2. Write LANEn_RANGE with FIRST_BLOCK and BLOCK_COUNT for each lane.
3. Write LANEn_CREDITS with the number of bursts the FFT cluster holds for
   each lane.
4. Write CONTROL with ENABLE set for the lanes to start.

Each write is answered before the next is issued, and a value reaches the
lanes three to five core_clk cycles after the edge that raises its response.
The lanes therefore see every value of steps 1 to 3 before ENABLE. A lane
whose STATUS.WAIT_RET is 1 starts only once its credit-link reset has been
asserted and released.
STATUS.DONE rises when the lane has sent its sweep. ENABLE must then be
cleared before the lane can start again.

To stop a lane, clear its ENABLE bit. The lane finishes the burst in
progress, discards everything else of the sweep, and clears STATUS.BUSY
when it is idle. New values of GEOMETRY and LANEn_RANGE can then be
written, and setting ENABLE again starts a fresh sweep from the first
group. A write to these registers while the lane runs takes effect only
at its next start. CONTROL holds the ENABLE bits of all four lanes, so a
change to one lane must keep the others' bits.

8 Hand-off views
================

``make handoff`` builds the views listed below for both levels from a
clean checkout and writes them to build/handoff/LEVEL/, where LEVEL is
koto_crd or koto_lane. The SoC needs only the top's views. The lane's
views are included for flat timing across the hierarchy.

=====================  ===============================  ===================================
View                   File                             Use
=====================  ===============================  ===================================
layout                 LEVEL.gds                        tape-out merge
abstract               LEVEL.lef                        SoC floorplan and routing
timing, SS and FF      LEVEL.ss.lib, LEVEL.ff.lib       SoC timing with Koto-CRD as a macro
netlist                LEVEL.v                          SoC netlist and equivalence
parasitics             LEVEL.spef                       flat timing across the hierarchy
constraints, func      LEVEL.func.sdc                   functional mode
constraints, shift     LEVEL.shift.sdc                  scan shift mode
launch window, SS, FF  koto_crd.launch.rpt              lane outputs against +/-35 ps
=====================  ===============================  ===================================

The top's supply pins are its M7 straps. Its lane outputs and credit
inputs lie on the east edge and everything else on the west edge.

9 Power and IR drop
===================

Static IR drop is held to 3% of the supply a rail inside Koto-CRD,
measured from its M7 supply straps. The drops of the two levels add, so
the limit is shared as 2.0% in the top's grid and 1.0% inside each lane.
The drop in the SoC's grid above the straps is outside this budget.

For the IR analysis each SRAM macro is counted at 3 mW when it is read
every cycle, an estimate. The macro clocks are gated by chip enable, so
the field draws power in proportion to its accesses. Four lanes at full
rate and the fill port at one beat in four make about five macro accesses
a cycle, counting a write as a read. That gives about 15 mW for the field,
an estimate, against 96 mW if all 32 macros were clocked every cycle. The
power of the logic comes from the activity of the sustained workload and
is to be measured.
