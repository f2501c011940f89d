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
and returns credits to each lane on a clock of its own.

The block is a hard macro of 273.132 x 381.24 um in ASAP7, routed on M1 to
M7, with the four lane partitions stacked along its east edge. The ports
and registers are specified in the Koto-CRD interface, and the design,
floorplan and budgets in the Koto-CRD datasheet. Releases 1.0 to 1.3 are
signed off, release 1.3 being the tape-out base for changes in the metal
layers (section 13), and release 1.4 the first such change, signed off
as well; the items still open are listed in section 11.

2 Pins
======

Every signal pin lies on M4 at the west or east die edge. The pins are
listed below by edge, from south to north, with their span in um from the
die's south edge.

====  =================================================  ======  ================  ==================================
Edge  Ports                                              Layer   Span (um)         Placement
====  =================================================  ======  ================  ==================================
west  scan_in and scan_out 8 to 15 (lane 0)              M4      4.3 to 9.4        opposite lane 0's scan pins
west  scan_clk, scan_mode, scan_en, scan_in and          M4      12.5 to 96.8      test band
      scan_out 0 to 7
west  scan_in and scan_out 16 to 23 (lane 1)             M4      99.8 to 104.9     opposite lane 1's scan pins
west  core_clk, core_rst_n                               M4      109.4 to 109.5    below the fill port
west  fill_valid, fill_ready, fill_addr, fill_data       M4      111.0 to 192.2    between lanes 1 and 2
west  scan_in and scan_out 24 to 31 (lane 2)             M4      195.3 to 200.4    opposite lane 2's scan pins
west  cfg_clk, cfg_rst_n                                 M4      204.4 to 204.9    below the AXI4-Lite slave
west  s_axi_*                                            M4      206.5 to 287.7    between lanes 2 and 3
west  scan_in and scan_out 32 to 39 (lane 3)             M4      290.7 to 295.9    opposite lane 3's scan pins
east  lane0_out_*, lane0_fwd_clk, lane0_credit,          M4      4.5 to 90.0       opposite lane 0
      lane0_ret_rst_n, lane0_ret_clk
east  lane1_* as lane 0                                  M4      99.9 to 185.5     opposite lane 1
east  lane2_* as lane 0                                  M4      195.4 to 281.0    opposite lane 2
east  lane3_* as lane 0                                  M4      290.9 to 376.4    opposite lane 3
face  VDD, VSS                                           M7      full height       25 straps of each net, section 8
====  =================================================  ======  ================  ==================================

Within each lane's east group the 128 data bits fill most of the span,
with valid, fwd_clk and the two framing bits among them at mid-height, and
the four credit bits, ret_rst_n and ret_clk lie at the north end. Every east port
stands at the height of the lane pin that it serves, with one buffer of
the same cell for every stream bit and fwd_clk of a lane, so the wires
from the pins to the FFT cluster should be matched per lane.

The lane partitions add eight pins of their own in release 1.3, which do
not reach the die edge. They are listed below. They lie on M4 on the
lane's west edge, south of its last pin, scan_out[0], at a 0.192 um
pitch in the order listed, and the top wires lane N's to the SPARE
register (Koto-CRD interface, section 3).

==================  =========  =====  ==================================================
Lane pin            Direction  Width  Meaning
==================  =========  =====  ==================================================
spare_control       in         4      SPARE bits [4N+3:4N] of lane N, from core_clk
                                      registers at the top; from release 1.4 bit 0 is
                                      the CREDIT_WAIT clear, bits 1 to 3 are read by
                                      nothing in the lane
spare_status        out        4      to SPARE bits [4N+3:4N] on a read; from release
                                      1.4 bit 0 is CREDIT_WAIT from a core_clk register
                                      beside the pin, bits 1 to 3 are driven 0 by tie
                                      cells in the lane
==================  =========  =====  ==================================================

The top's ports, pins and pin order do not change in releases 1.3 and 1.4.

3 Clocks
========

The clocks that the SoC supplies or receives are listed below with what
each needs from the SoC.

==============  ================================  ==================================================
Clock           Source                            What the SoC provides
==============  ================================  ==================================================
core_clk        SoC PLL                           709.22 ps (1.41 GHz), the reference clock
cfg_clk         clock controller, same PLL        1,418.44 ps, rising with every second core_clk
                                                  rising edge at the pins
laneN_ret_clk   FFT cluster, one a lane           1,418.44 ps, any phase to core_clk, may stop
laneN_fwd_clk   Koto-CRD lane N, output           routed with lane N's stream to the FFT cluster
scan_clk        test port                         5,000 ps (200 MHz), in the shift mode only
==============  ================================  ==================================================

cfg_clk must be a divided copy of core_clk from the same PLL. The
constraints place its rising edges at the pins on every second rising
edge of core_clk and time every path between the two as synchronous, so
an offset between the two pins is not covered and takes slack from those
paths. The AXI4-Lite port is timed on cfg_clk, so the SoC's AXI fabric
must run on cfg_clk or on a clock of the same phase at the boundary.

laneN_ret_clk is asynchronous to core_clk, and only a Gray count crosses.
It may stop at any time, and a stopped ret_clk only stops that lane's
credits.

The modes are functional and scan shift. In the functional mode
scan_mode and scan_en must be 0 and scan_clk must be held low. In the
shift mode scan_mode and scan_en are 1, the clock muxes put scan_clk on
every domain, and core_clk, cfg_clk and every laneN_ret_clk must be held
low. The 40 chains are listed in the Koto-CRD interface, section 2.5.

4 Port budgets
==============

The port budgets of the constraints are listed below, in ps at the pins.
An input delay is the time that the SoC takes from the clock edge to the
pin, and an output delay the time that the SoC needs from the pin to its
capturing edge. For core_clk, cfg_clk and scan_clk the budgets count from
the mean arrival of that clock at Koto-CRD's registers, so the SoC must
balance its own tree to Koto-CRD's insertion delay (section 10). The
stream and credit budgets count from laneN_fwd_clk and laneN_ret_clk at
their pins.

=====================================  ==============  ==========  =========  ==========================================
Ports                                  Clock           Max delay   Min delay  SoC's side
=====================================  ==============  ==========  =========  ==========================================
fill_valid, fill_addr, fill_data       core_clk        320         0          arrive within 320 ps of the edge
fill_ready                             core_clk        320         0          320 ps from the pin to the capture flop
s_axi_* inputs                         cfg_clk         570         0          arrive within 570 ps of the edge
s_axi_* outputs                        cfg_clk         570         0          570 ps from the pin to the capture flop
scan_in, scan_out, functional mode     core_clk        350         0          hold, and setup on the cfg_clk chain
laneN_credit                           laneN_ret_clk   1,018.44    400        stable 400 ps before to 400 ps after
                                                                              each rising edge
laneN_out_*                            laneN_fwd_clk   -35         35         every bit within 35 ps of its edge
every port but credits, shift mode     scan_clk        1,000       0          arrive or capture within 1,000 ps
core_rst_n, cfg_rst_n,                 none            --          --         asynchronous, no timing window
laneN_ret_rst_n
=====================================  ==============  ==========  =========  ==========================================

A min delay of 0 means that the SoC's data may change at the clock edge
and not before it. The SoC's side of these paths must assume the same
conditions as Koto-CRD's own: setup uncertainty of 20 ps on core_clk and
40 ps on cfg_clk, 8 ps of hold uncertainty, and one flat 5% derate late
and early on every delay. Every input is driven in the constraints by a
BUFx4 (RVT) and every output loads 10 fF, so a stronger load or weaker
driver at the SoC's side must be checked in its own timing.

5 Forwarded-clock interface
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
FFT cluster's clock domain there. laneN_out_data and laneN_out_frame are 0
in every cycle in which laneN_out_valid is 0.

6 Credits
=========

The FFT cluster returns one credit for each burst that it frees, as a
4-bit Gray count on laneN_credit. The count steps at most once a cycle of
laneN_ret_clk, wraps from 15 to 0 and must be stable from 400 ps before to
400 ps after each rising edge of laneN_ret_clk, so it is best changed near
the falling edge. It must be 0 while laneN_ret_rst_n is asserted.

LANEn_CREDITS.INIT_CREDITS tells lane n how many bursts the FFT cluster can
hold for it, from 1 to 15. It reads 8 after a cfg reset, and a value of 0
acts as 1. A burst is eight beats of 128 bits. The lane loads the count
after each credit-link reset, at once if it is running and otherwise at
its next start, also when it is stopping or done, so a value written
after the resets is used. Full
throughput needs at least 6 credits, and the round trip that six credits
allow is derived in the Koto-CRD datasheet, section 8.5. Fewer credits are
legal and slow the lane down.

7 Resets
========

All three kinds of reset are active low, asserted asynchronously and
released through synchronizers inside Koto-CRD, so the SoC need not
synchronize them. At power-up core_rst_n, cfg_rst_n and every
laneN_ret_rst_n must be asserted together, and they can then be released
in any order. Each must be held for at least 16 core_clk cycles, and
laneN_ret_rst_n also for 4 laneN_ret_clk cycles while that clock runs
(Koto-CRD interface, section 1). core_clk must run during every reset, and
cfg_clk during cfg_rst_n, because the synchronous logic takes its reset
through a synchronizer on its own clock. laneN_ret_clk may be stopped.

The effect of each reset asserted alone is listed below. The full rules
are given in the Koto-CRD interface, section 5.3.

=================  ===================================================================
Reset              Effect seen by the SoC
=================  ===================================================================
core_rst_n         fill_ready falls at once and rises two or three core_clk edges
                   after release. The slab and the registers keep their content.
                   Every lane stops sending within a few core_clk edges, sets
                   STATUS.WAIT_RET and sends nothing more until a ret reset counts
                   for it.
cfg_rst_n          The AXI4-Lite readies and valids fall at once and a transfer in
                   progress is dropped. The registers take their reset values, so
                   ENABLE is cleared and every lane stops after its burst in progress.
laneN_ret_rst_n    Lane N stops sending within three core_clk cycles, mid-burst if
                   need be, and after release sends again, from their first beats,
                   the bursts that the FFT cluster had not taken whole. Its credit
                   count reloads from INIT_CREDITS (section 6), and WAIT_RET of lane
                   N falls.
=================  ===================================================================

The FFT cluster must hold its credit count for a lane at 0 while that
lane's ret reset is asserted and must drop a partial burst that a ret
reset or a core reset cuts off. At a ret reset it keeps every burst whose
eighth beat it took before the reset fell and drops every beat of the
others, which the lane sends again whole and in order. The edges, at the
lane's ports, are given in the Koto-CRD interface, section 5.3. BURSTS
counts each burst once, when it has been sent whole. After a core reset alone a lane cannot know
how many bursts the FFT cluster still holds, so the SoC should reset the
credit link, and with it the cluster's end, whenever it resets the core.
Which ret reset counts for a lane after a core reset is given in the
Koto-CRD interface, section 5.3. STATUS.WAIT_RET shows which lanes still
wait for one.

8 Power grid
============

Koto-CRD has one supply, VDD and VSS, with no power domains. The top lays
an M6 and M7 mesh over the whole die, SRAM field and lanes included, and
its supply pins are the M7 straps of that mesh. The straps are listed
below, with x in um from the die's west edge.

===========  =====  ===========  ==============  ========  ===============
Net          Layer  Straps       First strap x   Pitch     Width
===========  =====  ===========  ==============  ========  ===============
VDD          M7     25           4.928           10.8 um   0.288 um
VSS          M7     25           4.160           10.8 um   0.288 um
===========  =====  ===========  ==============  ========  ===============

Each strap runs vertically over the full height of the die. The SoC's
grid meets them from M8, with V7 cuts where its horizontal straps cross
them. The static IR analysis holds every M7 strap at the ideal supply over
its length, so the SoC must join all 50 straps, at an M8 pitch fine enough
that the drop along a strap stays within the SoC's own share. Inside the
block, M5 straps over each SRAM column join the macros' M4 supply stripes
to the M6 mesh, and the M7 straps join the lanes' M6 supply pins
(Koto-CRD datasheet, section 7.3).

9 IR drop and layers above the block
====================================

The static IR limit is 3% of the supply a rail inside Koto-CRD, measured
from its M7 straps. The drops of the two levels add, because a lane's
grid hangs from the top's, so the limit is shared as 2.0% in the top's
grid and 1.0% inside each lane, and the summed drop is checked apart
(Koto-CRD datasheet, section 8.4). The drop in the SoC's grid down to the
M7 straps is outside this budget and adds to it. The figures are listed
in section 10.

For the IR analysis each SRAM macro is counted at 3 mW when it is read
every cycle, an estimate. The macro clocks are gated by chip enable, so
the field draws power in proportion to its accesses, and the power of the
sustained workload, SRAM share included, comes from a macro model without
power data and is an estimate.

Koto-CRD routes signals on M2 to M7, and its grid uses M1, M2 and M5 to
M7, so the SoC must not route over it below M8. M8 and M9 are free above the whole
block, for the SoC's grid and its wires.

10 Measured figures
===================

The figures that the SoC needs from the layouts of release 1.3 are listed
below, each with the run that made it. The runs are recorded in the
Koto-CRD runs document, sections 2.27 and 2.28, where release 1.0's
figures also stand. Timing is at SS (0.63 V, 100 C) with the 5% derate
unless marked. For release 1.4 the flat timing, skew, insertion, power
and IR figures below were read again (metal-top-signoff-1,
metal-lane-signoff-1 and the flat timing of make metal-signoff) and are
the same to 0.1 ps and 0.1 mW, except the top's IR drop on VDD, 0.810%
(1.070% summed with the lane's). The window through the lanes' views was
read as sign-off's worst margins, +0.3 ps early and +0.7 ps late at SS,
as in release 1.3, and not lane by lane. The table of release 1.3
against 1.4 is in the runs document, section 2.29.

===========================================  ==================================  ====================================
Figure                                       Value                               Run
===========================================  ==================================  ====================================
register-to-register setup, flat             +11.8 ps                            flat timing on spare-top-5
register-to-register hold, flat              +10.9 ps SS, +8.0 ps FF             flat timing on spare-top-5
launch window at the pins, flat              -16.1 to +22.2 ps SS, -9.1 to       launch window on spare-top-5
                                             +14.6 ps FF
launch window through the lanes' views       margins +0.29 to +0.57 ps early,    spare-top-signoff-3
                                             +0.65 to +1.17 ps late at SS
shift-mode hold at FF                        +9.1 ps (+6.4 ps flat)              spare-top-signoff-3, flat timing
core_clk skew in the top                     45.7 ps SS, 44.3 ps FF              flat timing on spare-top-5
laneN_fwd_clk from the core_clk pin          at most 531.7 ps SS                 flat timing on spare-top-5
static IR drop, top grid                     0.797% VDD, 0.759% VSS              spare-top-signoff-3
static IR drop, lane grid                    0.260% VDD, 0.325% VSS              spare-lane-signoff-3
static IR drop, summed                       1.057% VDD, 1.084% VSS              IR sum on the two runs above
power on the sustained workload              77.9 mW: lanes 41.4 mW, SRAMs 19.5  spare-top-signoff-3, split by
                                             mW (estimate), top's standard       scripts/power_split.py
                                             cells 16.9 mW
die                                          273.132 x 381.24 um                 release 1.0's frame, frozen
===========================================  ==================================  ====================================

11 Views and open items
=======================

``make handoff`` writes the views listed below for both levels into
build/handoff from the final layouts, and ``make launch-window`` writes
the launch window report into build/launch_window. The SoC needs only those of
``koto_crd``. The lane's views serve flat timing across the hierarchy.

=====================  =========================================  ====================================
View                   File                                       Use
=====================  =========================================  ====================================
layout                 koto_crd.gds                               tape-out merge
abstract               koto_crd.lef                               SoC floorplan and routing
timing, functional     koto_crd_slow.lib, _typical, _fast         SoC timing with Koto-CRD as a macro
timing, shift          koto_crd_shift_slow.lib, _typical, _fast   SoC timing of the scan shift
netlist                koto_crd.v                                 SoC netlist and equivalence
parasitics             koto_crd_slow.spef, _typical, _fast        flat timing across the hierarchy
constraints            koto_crd.func.sdc, koto_crd.shift.sdc      both modes
launch window          launch_window.txt, launch_window.json      each lane at SS and FF against 35 ps
=====================  =========================================  ====================================

Each timing view is written from its mode's SDC less the driving cells,
one corner at a time. In the shift views scan_clk is the only clock.
scan_in and the functional inputs have setup and hold checks on it, and
the resets a setup check only. scan_out and the functional outputs have
clock-to-output arcs from it, and laneN_fwd_clk follows it through a
combinational arc. scan_en, scan_mode and the functional clocks are held
constant in this mode, so they have no arcs, and neither have the
credits, which the mode leaves untimed.

Release 1.1 changes only the top, by an ECO on its routed database.
``make handoff`` writes the same set of files for it into
build/handoff-1.1, with a manifest of its own. The top's files come from
the ECO's final database, and the lane's are copies of release 1.0's,
which the manifest confirms against build/handoff. ``make view-check-1.1``
compares the 1.1 top's views with its layout as section 12 describes.

Release 1.2 lays the top out anew, with the fill port's data stages
clock-gated, inside release 1.0's die and with its ports, pin shapes and
pin order, lane and SRAM places and power grid. Its lanes are release
1.0's. ``make handoff`` writes its set into build/handoff-1.2 with a
manifest of its own, the top's files from the new final database and its
functional views from release 1.2's constraints, in which the reset ports
are timed against the clocks of their synchronizers. ``make
view-check-1.2`` compares its views with its layout. Nothing at the ports
changes for the SoC, and the figures of release 1.2 that differ from
those of section 10 are given in the Koto-CRD runs document, section 2.26.

Release 1.3 lays out both levels anew in release 1.0's frames, with spare
cells at both levels and the spare register path of section 13. ``make
handoff-1.3`` writes its set with a manifest of its own, the views of both
levels from the new final databases. The lane's LEF carries the eight
spare pins. The top's die, ports, pin shapes and order and its M7 supply
straps are those of release 1.0, so the SoC takes the new set of views
while its floorplan, routing and supply connections stay as they are.
``make view-check-1.3`` compares the top's views with its layout as
section 12 describes. Release 1.3's figures are given in the README's
table of targets, in section 10 and in the runs document, section 2.28.

Release 1.4 is a change in the metal and via layers alone on release
1.3's layouts of both levels (Koto-CRD datasheet, section 10). ``make
handoff-1.4`` writes its set, and ``make view-check-1.4`` compares the
top's views with its layout. Every cell of release 1.3 keeps its master
and place, so the base layers of both GDS files are release 1.3's; the
die, ports, pins, pin order and supply straps are unchanged, and the SoC
takes the new views with nothing else. In the views, what changes is
listed below.

- The lane's timing views gain a setup and hold check at spare_control[0]
  against core_clk and a clock-to-output arc at spare_status[0], which
  were unconnected and constant in release 1.3. Its other arcs are
  release 1.3's, since no other path of the lane changed.
- The lane's and the top's netlists hold the used spares wired in, and
  the top's ID reads version 3. The GDS files differ from release 1.3's
  in the metal and via layers of the changed nets alone (59 nets at the
  top, 33 in each lane).
- The top's SPEF and timing views carry the changed nets' parasitics.

The views carry the caveats listed below.

- The SRAM macro has a typical view only. Every path that touches it
  takes a 10% derate in place of 5%, and its timing, the block's power and
  the IR drop are estimates.
- A lane's timing view gives no credit for the clock path that its stream
  and laneN_fwd_clk share inside the lane, so the window through the views
  is met with less to spare (section 10) than flat timing across both
  levels shows. The launch window report gives both.
- The static IR figures assume ideal supplies on the M7 straps
  (section 8).
- The DRC deck ran on a sample of the die's windows, and the LVS check
  traced the metal to the cells' and macros' pins without extracting
  devices, since the PDK has no LVS deck.

Both levels pass their whole sign-off (lane-signoff-6 and top-signoff-5),
and no sign-off item is open. The flow's own timing check reports
unconstrained endpoints (the lanes' pins timed through their views, unread
AXI4-Lite bits, laneN_fwd_clk and the first stages of the reset
synchronizers), which the sign-off's constrained check passes. Each is
named with its reason in a list a level under constraints/, and any other
endpoint fails the check.

12 Timing view against the layout
=================================

The top's Liberty view was timed in place of the top and compared with
the top's own layout at SS, TT and FF, by ``make view-check`` on the views
that ``make handoff`` wrote from the final layouts, top-final-22 on
lane-final-7 (the databases of top-signoff-5). The
layout side is the top's final netlist with its extracted parasitics and
the lanes' timing views, as the top's sign-off times it. The view side is
a wrapper netlist that holds one instance of ``koto_crd`` with the same
60 ports (1,012 bits). Both read the functional SDC, with the same clocks,
uncertainty, derates, drivers, loads and port delays, less the lines that
name the top's inner pins, one corner a session.

In both designs the port delays count from each clock's edge at its
port. Sign-off counts them from the register nearest the mean clock
arrival instead, which a view cannot name, so the slacks below are not
sign-off's own figures. Only the difference between the two designs is
used.

The difference in port slack, the view's less the layout's, is listed
below in ps. Data ports are every port but the clocks, the stream outputs
and laneN_fwd_clk, and their count is of the bits timed for setup and for
hold.

=======  ===========  ==============  ==============  ================  ================
Corner   Data timed   Data setup      Data hold       Stream setup      Stream hold
=======  ===========  ==============  ==============  ================  ================
SS       366 / 403    -0.92 to +0.13  -0.39 to +0.95  -41.97 to -39.87  -41.86 to -39.81
TT       366 / 403    -0.88 to +0.18  -0.29 to +0.98  -31.89 to -29.92  -31.81 to -29.89
FF       366 / 403    -0.63 to +0.19  -0.29 to +0.71  -26.98 to -24.97  -26.82 to -24.94
=======  ===========  ==============  ==============  ================  ================

The view times every data port within 2 ps of the layout at every corner,
which is the check's limit. The largest difference is 0.98 ps, at the hold
of scan_in[5] at TT. The 524 stream outputs time 25 to 42 ps worse
through the view, because a timing view gives no credit for the clock path
that the stream and laneN_fwd_clk share inside the top. That credit is
36.1 to 38.3 ps at SS in the top timed with the lanes' views (top-final-22),
most of the loss. The view is therefore safe but pessimistic on the
forwarded-clock interface, and the launch window report gives the figures
to use there.

The shift views were compared in the same way, from the shift SDC, in
which every port is timed against scan_clk. The differences are listed
below in ps, over 956 port bits timed for setup and 954 for hold. Stream
outputs and laneN_fwd_clk are data here, since scan_clk times them at its
port with no shared clock path to credit.

=======  ==============  ==============
Corner   Setup           Hold
=======  ==============  ==============
SS       -1.11 to +0.15  -0.77 to +0.95
TT       -1.06 to +0.11  -0.72 to +1.03
FF       -1.05 to +0.10  -0.36 to +0.84
=======  ==============  ==============

The items listed below were not compared.

- The clock ports (core_clk, cfg_clk, scan_clk and laneN_ret_clk), whose
  slack is that of the paths inside the block.
- 193 port sides that neither design times: the scan ports that the
  functional mode holds or leaves untimed, the reset ports' hold side,
  the unread AXI address, data and protection bits, the constant AXI response
  outputs, and laneN_fwd_clk, which is a clock output.
- laneN_ret_rst_n, which carries only a bound to the lane's inner pin.
  The view leaves out every exception that ends on an inner pin.
- Paths inside the block, pin capacitances, and the view's transition
  and capacitance limits.
- Parasitics other than the platform's one set of extraction rules, which
  serve all three corners.

13 Metal-only changes
=====================

From release 1.3 a functional fix can be made in the metal and via
layers alone, on the base layers of release 1.3. Such a change keeps the
die, the ports, the pins of both levels and the power grid, so the SoC's
floorplan, routing and supply connections need nothing new. The lane's
spare pins are frozen from release 1.3 on, with the lane's other pins,
so every later release of the lane keeps their names, places and order.

Besides the cells already in use, which it may wire anew, a change can
draw on the resources listed below. The clusters and their reach are
derived in the Koto-CRD datasheet, section 9.2.

==========================  =====================================  =========================================
Resource                    Where                                  Use
==========================  =====================================  =========================================
spare cluster, 14 cells     36 in each lane, on a 15 um grid over  two inverters, a buffer, two NAND2, two
                            its core; 47 in the top, on a 40 um    NOR2, an AOI22, an OAI22, an XOR2, an
                            pitch along the west strip, the pin    XNOR2, two scan flops and a tie-low cell
                            channels and the crossbar column,
                            and seven in the east strip
spare reach                 every logic cell                       a spare of each kind within 20 um in a
                                                                   lane and 45 um in the top
spare_control[3:0]          lane input pins, from SPARE            four bits a lane that software sets
                            [4N+3:4N] through two core_clk
                            registers at the top
spare_status[3:0]           lane output pins, to SPARE             four bits a lane that software reads,
                            [4N+3:4N]                              0 until a change drives them
==========================  =====================================  =========================================

Every input of a spare is tied to its cluster's tie-low cell, and every
output is open. A change takes a spare's input off the tie net before it
connects it. The spare flops are the scan flop that scan insertion uses,
with the clock pin tied low and on no chain, so a flop put to use needs
its clock connected to a clock net of its level, and a chain connection
in metal if it is to be scanned. A change that adds clock load or logic
must be timed again at both levels and through the top's views.

A write to SPARE reaches the lanes' spare_control pins two core_clk cycles
after the edge that raises s_axi_bvalid, and never more than four. The
bits are cleared by cfg_rst_n and kept by a core or ret reset, and are
unknown after power-up until the first cfg reset has reached the pins
(Koto-CRD interface, sections 3 and 5.3). A change that drives
spare_status makes its value readable in SPARE, where release 1.3 reads 0.
The top's sign-off of release 1.3 lists the spare status pins as a static
crossing into the read data register, since they are tied low; a change
that drives them from a lane register on core_clk makes them an ordinary
timed path, and that entry goes.

Release 1.4 uses control and status bit 0 of every lane for CREDIT_WAIT
(Koto-CRD datasheet, section 10), and with it 15 spares in each lane and 18
in the top, named in the spare reports of both levels. Bit 4N now reaches
the lane through one more core_clk register, from a spare flop on its
route, and the status bit returns through another, so the top's legs to
and from the lane pins each take one core_clk cycle; a later change that
uses bits 1 to 3 over the same routes needs registers of its own likewise.
What remains for a later change is listed below. The reach figures are
those of the spares that remain, measured by the spare report on release
1.4's final layouts.

==========================  ==============================  ==============================
Resource                    Lane                            Top
==========================  ==============================  ==============================
spares left                 489 of 504, in 36 clusters      640 of 658, in 47 clusters
reach on the spares left    within 20 um (the plan's        within 45 um (the plan's
                            reach), every kind              reach), every kind
spare pins                  spare_control[3:1],             none
                            spare_status[3:1]
==========================  ==============================  ==============================
