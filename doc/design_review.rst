.. ============================================================
.. design_review.rst
.. Faults found in the plan, their fixes and tests
.. ============================================================

====================================
Koto-CRD design review
====================================

1 Results
=========

The plan of Koto-CRD was reviewed against its requirements before design
work began, by working concrete cases through it and recomputing its
budgets. Cases R1 to R11 were found in the first plan and cases S1 to S4
in the plan as fixed. Every case below held, and each fix is part of the
Koto-CRD datasheet. Bench runs are named by their plusargs. Each case is
listed below with its failing case, severity, fix and the test or run that
covers it.

.. list-table::
   :header-rows: 1
   :widths: 5 34 7 30 24

   * - Case
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - R1
     - The kit's behavioural model of the macro ORs a write into the old
       word and starts unknown. A refill of 0x..F0 with 0x..0F reads back
       0x..FF, and a first fill leaves the exponent unknown.
     - high
     - The banks are simulated with the project's own model, in which a
       write replaces the word and the output is unknown after a cycle
       without chip enable.
     - +test=refill, passing on the RTL and in the gate-level runs of
       lane-signoff-4 and top-signoff-3
   * - R2
     - A 1,024-bit tile of 32 samples does not split into groups of 5, 6
       or 7 chirps. At N = 6 and r = 9 a lane runs at 67% of peak.
     - medium
     - NUM_DECODERS is built for 8 and 4 only. The N = 4 tile holds eight
       range bins of four chirps.
     - +test=workload at N = 8, 98.7% for the lowest lane (top-signoff-3),
       and the bench's N = 4 build (make bench-n4) with decode, malformed,
       reset_ret and workload
   * - R3
     - A ret reset steps the Gray count from 0101 to 0000, two bits at
       once. Per-bit synchronizers can show 7 or 1 for a cycle, and the
       lane gains 10 to 26 false credits.
     - high
     - laneN_ret_rst_n is synchronized into both domains. The ret_clk copy
       clears the capture register, and the core_clk copy holds the delta
       at 0 and reloads the count at release.
     - +test=reset_ret, each lane's ret reset alone in mid-burst with
       ret_clk stopped, passing
   * - R4
     - A core reset with six bursts still in the FFT cluster reloads 8
       credits, so 14 bursts go to 8 buffers.
     - high
     - After a core reset a lane sends nothing until its ret reset has run.
     - +test=reset_core, no burst before the ret reset and no overflow of
       the receiver model after it, passing
   * - R5
     - core_rst_n falls between edges, but a synchronously reset
       fill_ready stays 1 until the next edge. A beat is counted as
       accepted and then lost.
     - medium
     - fill_ready and the AXI4-Lite readies and valids are gated by the
       asynchronous copy of their domain's reset.
     - +test=reset_core and +test=reset_cfg, no handshake while a reset is
       asserted, passing
   * - R6
     - A chain ordered by placement runs through a credit synchronizer's
       first stage, which then feeds a second flop and fails the
       crossing check.
     - medium
     - Synchronizer flops and the credit capture register stay out of the
       chains.
     - Crossing check, passing at both levels (lane-signoff-4,
       top-signoff-3), and the chain trace of the scan shift simulation
       (make scan-shift), which fails on a synchronizer flop in a chain
   * - R7
     - At the top a lane is a timing abstract without common-path credit.
       Data and fwd_clk are two arcs of about 365 ps, and the 5% derate
       alone parts them by 36.5 ps against a 35 ps window.
     - high
     - Launch registers and the fwd_clk driver hang on their own clock
       input, tx_clk, with a local tree under 50 ps.
     - Lane alone: -26.1 to +16.0 ps at SS, -17.7 to +11.7 ps at FF
       (lane-final-5). Flat timing on top-final-15 puts every lane within
       -31.1 to +26.0 ps at SS. Through the lanes' views the window misses
       by 5.8 ps of setup and 10.8 ps of hold at SS (top-signoff-3,
       pending). The launch tree is 110 to 130 ps, not under 50 ps
   * - R8
     - M5 and M7 are both vertical and the SRAM field had no M7, so its M5
       straps reached the top's pins only through the gaps between lanes.
       One strap drops 3.6% against a 2% share.
     - high
     - An M6 and M7 mesh covers the whole die, and the macro clocks are
       gated by chip enable.
     - Grid and static drop checks pass at both levels with ideal
       supplies over the levels' pins (lane-signoff-4, top-signoff-3), and
       ir-sum adds the two to 1.62% on VDD. Bump or pad sources are not
       modelled
   * - R9
     - With flops at 600 ps, an edge-aligned fwd_clk arrives at about
       665 ps against the 640 ps limit.
     - medium
     - Flops are held to 560 ps, 250 ps in the top and 300 ps in the lane.
     - Flat timing on top-final-15: the lanes' core_clk pins at 207 to
       212 ps and fwd_clk at most 563.1 ps from the core_clk port at SS
   * - R10
     - 709.22 ps less 20 ps uncertainty, 60 ps skew, 30 ps clock derate
       and 25 ps setup, over 1.05, less 60 ps clock-to-output, leaves
       about 487 ps of logic, not the 550 ps planned.
     - medium
     - The RTL is pipelined for about 460 ps of logic at SS.
     - Routed at SS: lane +13.7 ps (lane-signoff-4), top register paths
       +5.4 ps in flat timing on top-final-15
   * - R11
     - The decoder's fallback, a registered next-offset table, adds 6,832
       flops (about 2,500 um2) a lane, which a lane sized at 72% without
       it cannot hold.
     - medium
     - The fallback's area is taken into the outline before RTL freeze if
       it is used.
     - Not used: the one-hot offset loop met timing without the fallback
       (lane-signoff-4), and lane-place-1 placed the lane at 72.7%
   * - S1
     - The ret reset asserted asynchronously into core_clk logic that keeps
       state, so its flops could see it at different edges and a burst
       could be lost or corrupted. A core reset did the same to the bank
       write command.
     - high
     - Synchronous logic uses reset copies that assert and release on clock
       edges. Asynchronous assertion is kept for the capture register and
       the ready gating. Two delay registers on the synchronized credit
       count make the mask arrive first.
     - +test=reset_ret and +test=reset_core pass, and the crossing check
       of lane-signoff-4 finds the raw ret reset only at synchronizer
       chains in the lane
   * - S2
     - A ret reset that ended before the lane's core reset, at power-up or
       with the FFT cluster leaving reset first, left the lane unable to
       send. INIT_CREDITS written after the resets was ignored.
     - high
     - ret_seen is set by an active ret reset and cleared only in the first
       cycle of a core reset, with set winning. The credit count loads at
       the first start after both resets.
     - +test=powerup, ret resets released before the core reset and
       INIT_CREDITS written after it, passing
   * - S3
     - The crossbar needed 2,048 vertical wires at mid-height in a column
       of fewer than 1,300 tracks.
     - high
     - Each lane has an 8-to-1 select in each half of the field and a
       2-to-1 opposite the lane, so 512 wires cross mid-height, still in
       one cycle. The seventh cycle stays in reserve.
     - top-final-1: 24 edges over the adjusted capacity, all with free
       tracks, and no router DRC marker. top-final-15 and the routing check
       of top-signoff-3 leave no router DRC marker
   * - S4
     - After a cfg reset, held data of the old run could lead the new
       stream, since a stop could be read as a pause or an abort.
     - medium
     - The lane finishes the burst in progress, then discards its tiles,
       decoder blocks and outstanding reads. The next start begins with
       the first group of the new configuration.
     - +test=restart, ENABLE cleared in mid-sweep and set again with a new
       RANGE_LOG2, and +test=reset_cfg, passing

2 Later changes
===============

The changes below depart from the plan. Each was worked through against
the case that it could break, and is listed with its cover. L5 to L10
were also read as a list of changes in a second review, which had only
the requirements and the plan. Its findings are given in the rows they
concern. L11 to L14 follow from the review of the landed design at the
close of the layout work. E1 to E3 are the hazards of the ECO of release
1.1 (STATUS.ERROR and ID version 2), each worked through against the case
given. R12 to R15 are the hazards of release 1.2, the clock-gated data
stages of the fill port on a new layout of the top. R16 to R20 were found
in the plan of release 1.3, spare cells at both levels and the spare
register path on new layouts of the lane and the top, and the plan was
fixed for each before the work began. R21 to R25 were found in the plan of
release 1.4, the CREDIT_WAIT flag made from spares in the metal layers on
release 1.3's base.

.. list-table::
   :header-rows: 1
   :widths: 5 34 7 30 24

   * - Case
     - Failing case
     - Severity
     - Change and reason
     - Covered by
   * - L1
     - Without the fill port's skid buffer, a beat offered while
       fill_ready falls would be lost.
     - low
     - The fill wins every pair, so a beat is never held and fill_ready
       depends on the reset alone. The buffer would be logic that never
       holds a beat.
     - +test=reset_core, no handshake while the reset is asserted, and
       every transferred beat read back, passing
   * - L2
     - One write-data register for all even pairs and one for all odd
       pairs must reach every pair of the field in one cycle.
     - medium
     - A beat's blocks always land on pairs 2m and 2m+1, so two 128-bit
       registers replace a copy in each of 16 command registers (1,792
       flops fewer).
     - Routed top-final-15: the write data and every other register path
       of the field meet setup at SS
   * - L3
     - The lane's east edge lies on the die edge, so the top could not
       reach a tx_clk pin there.
     - high
     - tx_clk enters on the lane's south edge, 3 um from the east corner,
       through the channel below each lane.
     - Routing check of top-signoff-3, which finds every net routed, and
       flat timing on top-final-15, which puts fwd_clk at most 563.1 ps
       from the core_clk port at SS
   * - L4
     - A lane that keeps only one group of reads ahead may fall below 90%
       when its pairs are busy.
     - medium
     - At most one block a decoder is in flight, so outstanding reads stay
       at N or fewer and each decoder's read age is one counter.
     - +test=workload with fill at one beat in four and all lanes reading,
       98.7% for the lowest lane
   * - L5
     - The east ports of the top stood on the lanes' own pins, with no top
       wire or buffer, and sign-off asks for a buffer at every port that
       switches.
     - high
     - The lanes move 16.4 um west of the die edge. Each east port stands
       on the edge at its lane pin's height and layer, with one BUFx4 (RVT)
       2 um inside the edge, the same cell for every stream bit and fwd_clk
       of a lane. The strip's rows are longer than 14 um, since the flow
       gives shorter rows beside a macro no tap cells. The second review
       found the strip far wider than its buffers need (6.4% of the die,
       low), and that the fwd_clk port now carries the buffer's delay
       against the 640 ps insertion limit (medium).
     - Sign-off port-buffer and parasitics checks at the top, passing for
       every east port (top-signoff-2); flat timing, with fwd_clk at
       most 563.1 ps at its port at SS (top-final-15)
   * - L6
     - From the fill input register at the west pins, across the field,
       through the arbiter's fill mask, grant and the queues' pop into the
       queue registers missed setup in one cycle (top-signoff-1).
     - high
     - A transport register beside the arbiter takes the pair writes and
       row at t+1, the bank command loads at t+2 and the SRAM writes at
       t+3, with the write data one stage later to match. The second
       review asked whether a beat taken just before core_rst_n falls is
       still written. The synchronous reset copy asserts through two
       flops and the logic reset register, so the bank command registers
       see the reset at t+4 at the earliest, after the write's command
       has loaded at t+2.
     - +test=reset_core and +test=conflict, passing; on top-final-15 the
       fill and queue paths meet setup at SS
   * - L7
     - The cfg-to-core copies of the lane configuration, at the west edge,
       and the lanes' cfg pins at the east edge are a die apart, and the
       copy path missed setup in one cycle.
     - medium
     - A second core_clk register takes the copies across the die in a
       cycle of their own. A register write reaches the lanes three to
       five core_clk cycles after s_axi_bvalid rises, and every field
       moves through the same stages, so their order holds.
     - +test=restart and +test=reset_cfg, with the stop bounds raised by
       one cycle, passing
   * - L8
     - The top's logic reset register at the west edge could not reach the
       lanes' rst_n pins in the cycle that the lanes' input budget leaves.
     - medium
     - One register a lane, beside the lane's pins, drives its rst_n. The
       lanes leave reset two cycles after the top's logic, which the plan
       allows (no earlier than the top).
     - +test=reset_core and +test=powerup, passing
   * - L9
     - In the shift mode, scan_clk reached the top's clock muxes and the
       lanes over one unbuffered net (949 ps of slew), so the top's flops
       and the lanes' were hundreds of ps apart, and hold repair for that
       mode padded the fill inputs and the cfg-to-core copies until their
       functional setup failed.
     - high
     - scan_clk gets a branch to the lanes' scan_clk pins built like the
       core_clk branches, and a buffer of its own at the port for the two
       top muxes. The cfg_clk delay buffers stand below the cfg mux, so
       both modes see them, and the lane branches and the top register
       tree are centred on one mean arrival. Driving the lanes' clock pins
       from the top's mux output was tried first and dropped, because the
       mux and the buffers ahead of it put the lanes' pins 311 ps from the
       port, over the top's 250 ps share. The second review noted that the
       fill inputs' shift-mode hold changes only by the sharper scan_clk
       edge at the mux, so their functional setup is checked again after
       repair.
     - Routed top timing in both modes: the fill inputs and cfg-to-core
       copies meet on top-final-15, and the shift-mode hold at two lanes'
       scan inputs misses by 9.1 ps at FF (top-signoff-3, pending); the
       scan shift simulation (make scan-shift), passing
   * - L10
     - The synchronizer flops listed to stay plain were matched by names
       with escaped bus brackets against names without, so the lane's
       eight credit synchronizer flops were swapped and chained.
     - medium
     - Names are compared without escapes, and the scan swap stops if a
       listed flop is not found.
     - The chain trace of the scan shift simulation (make scan-shift),
       which fails on a synchronizer flop in a chain, passing on both
       levels since lane-final-2
   * - L11
     - The plan puts the launch group on a local tree under 50 ps, but the
       built launch tree was 110 to 130 ps deep, so the arcs through a
       lane's view were 170 to 190 ps long and the window through the
       views missed by 5.8 and 10.8 ps at SS (top-signoff-3).
     - high
     - The tree builder's root buffer is taken out and the clock mux, now
       an SLVT cell, drives the trunk beside it; the fwd_clk driver is an
       LVT cell; the top's east buffers are SLVT cells; and the static
       scan_mode arcs are left out of the views (specification, section
       8.2).
     - The top's sign-off slack check, output setup and hold through the
       views (top-signoff-4 on top-final-22), and make launch-window, flat
       and through the views at SS and FF
   * - L12
     - The top's routed repair runs in the functional mode only, so shift
       hold at two lanes' scan inputs missed by 9.1 ps at FF, and a shift
       repair free to buffer any net broke functional setup (top-final-18,
       top-final-20, top-final-21).
     - medium
     - A step of its own on the routed top repairs shift hold with the
       shift constraints alone, and keeps every net through which a
       functional setup path has less than 150 ps of slack.
     - The top's sign-off slack check in both modes (top-signoff-4) and
       flat timing in both modes, passing
   * - L13
     - The fill and configuration fences overlapped by 5.8 um, and 30 cells
       there counted as outside both.
     - low
     - The fences meet halfway between their pin groups; each is checked
       to hold its cells at 50%, and no two may overlap (specification,
       section 7.4).
     - The sign-off placement check (top-signoff-4), passing
   * - L14
     - The top's core_clk skew was 60.0 ps at SS against the 60 ps limit
       (flat timing on top-final-15).
     - low
     - The register tree's delay step stands beside the tree's root; a
       tighter skew bound for the tree builder was tried and dropped, since
       it deepened the tree (top-final-18).
     - make flat-timing: 56.3 ps at SS on top-final-22
   * - E1
     - ERROR crosses from core_clk, where the lanes' MALFORMED counts are
       registered, into the cfg_clk read data register. A flag with a
       register of its own would lag the count, so a STATUS read and a
       LANEn_ERRORS read at one edge could disagree.
     - low
     - ERROR is the count compared with zero at the read multiplexer, from
       the same sample as the LANEn_ERRORS read (interface, section 3.1).
       The clocks are related 2:1 in phase, so the path is an ordinary
       single-cycle path of 709 ps, timed at every corner.
     - The bench's error test, run as malformed_error (STATUS against
       LANEn_ERRORS in traffic), and the ECO's sign-off slack and
       crossings checks (eco-signoff-1)
   * - E2
     - A core reset clears MALFORMED within seven core_clk edges, while a
       cfg or ret reset leaves it. A flag with state could keep a stale 1
       after a core reset, or be cleared by a cfg reset while the count
       stays.
     - low
     - ERROR holds no state, so each reset acts on it only through the
       count (interface, section 3.1).
     - The bench's error test in the malformed_error run: each reset alone
       in mid-traffic, and a read in the first cycle after each reset ends
   * - E3
     - On the routed top, the first ECO missed setup by 2.2 ps at SS (a
       five-level OR that synthesis built for area) and shift-mode hold by
       11.8 ps at SS (the sweep took out the old cones' hold buffers).
     - medium
     - The patched RTL is synthesized with a 150 ps bound from the lanes'
       counts to the read data registers, and hold is repaired on the new
       cells alone in both modes at SS and FF.
     - The ECO's sign-off: slack in both modes at SS, TT and FF, equiv
       and frozen (eco-signoff-1)
   * - R12
     - A separate beat-in-flight enable pipeline with a reset of its own
       loses a beat taken in the cycle before a core reset. Its pair
       write, which has no reset, still happens, with the previous beat's
       data.
     - high
     - The enables are the pair-write registers themselves (specification,
       section 4.2). A pipeline cleared by the port's synchronous reset
       copy would not show the fault, since that copy reaches the fill
       path no earlier than the second edge after the reset, when the last
       data stage has already loaded. One cleared by the asynchronous copy
       does, for a reset one or two cycles after the beat.
     - The fill port bench (tb/unit/koto_fill_port_tb.sv), core_rst_n in
       each of the three cycles after an accepted beat with blocks 2f and
       2f+1 read back, passing on 1.1 and 1.2 and failing on the
       asynchronous variant (make lp-fill-bench-negative). The locked
       bench's reset_core and refill runs on 1.2's RTL and on its
       synthesized and routed netlists (gate simulation of lp-signoff-3)
   * - R13
     - The workload holds fill_valid in 43.5% of cycles, so the data
       stages still load in about 44% of cycles and the saving is about
       half the fill port's power, not three quarters.
     - medium
     - The goal is at most 80 mW, against 84.3 mW for 1.0 and an
       expected 79 mW (specification, section 8.7).
     - The power by part of lp-signoff-3 against top-signoff-5
       (make lp-power-split)
   * - R14
     - The input register's gates take fill_valid 320 ps into the cycle,
       and a gate samples its enable a gate delay ahead of its flops, so
       about 290 ps remain for the port, the wire and setup.
     - medium
     - The four input gates join the fill fence beside the west fill pins
       (flow/koto_crd_lp/regions.tcl).
     - The fill gate report at placement and on the final layout at SS
       (make lp-fill-report) and the slack check of lp-signoff-3
   * - R15
     - The top is laid out anew, so its eight chains are stitched in a new
       order, and a pattern or chain table of 1.1 does not fit it.
     - low
     - The chains are stitched again from the new placement, and the
       shift simulation traces them from the final netlist.
     - The scan shift simulation through all 40 chains on 1.2's final
       netlist (make lp-scan-shift in lp-signoff-3)
   * - R16
     - The commonest metal fix adds a bit that software sets or reads,
       such as one that turns off a lane's burst restart after a ret
       reset. Software reaches a lane only through the top's registers and
       the lane's pins, and the plan froze the pins with no spare pin or
       register bit, so no spare inside a lane could be controlled or
       observed.
     - high
     - SPARE at 0x50 drives 16 control bits, four a lane, through two
       core_clk registers at the top to new lane input pins, and reads 16
       status bits from new lane output pins that are driven 0. SPARE
       then reads 0 as every unused address did, and the locked register
       test holds (specification, section 9.4).
     - The locked bench on 1.3's RTL and in the gate simulation of
       spare-lane-signoff-3 and spare-top-signoff-3, equivalence
       at both levels, and the spare path bench
       (tb/unit/koto_spare_tb.sv, make spare-unit-bench), in which each
       lane's spare_control pins follow writes to SPARE
   * - R17
     - The window through the lanes' views holds with about 1 ps at SS.
       Clusters kept out of the launch column take the nearest free place
       beside it, where the tx_clk tree goes, and 1 ps more skew in the
       launch group takes the margin.
     - medium
     - A keep-out band beside the launch column as wide as its tree, and
       the window judged through the views at SS and FF after the tree,
       before routing (specification, section 9.3).
     - The launch window of 1.3, flat and through the views, beside
       1.2's (make spare-signoff, spare-top-signoff-3). The band alone
       did not hold it: the new lane's tree gave fwd_clk 2.2 ps more
       latency and sign-off read -0.56 ps on the early side (spare-lane-2),
       so the lane's launch cells were chosen again on its routed layout
       (runs document, section 2.27)
   * - R18
     - Release 1.2 drew 78.9 mW against the 80 mW goal with the lanes at
       their 1.0 layout. The plan counted the spares' leakage only, but
       the four lanes are laid out anew, and a rise of 0.3 mW a lane
       misses the goal.
     - medium
     - The new lane's power on the workload is read from its own sign-off
       before the top's run, and the goal of at most 80 mW stands.
     - The power by part of spare-top-signoff-3 against lp-signoff-3,
       with each lane at spare-lane-signoff-3's figure: 77.9 mW against
       78.9 mW, each lane 10.35 mW against 10.51 mW
   * - R19
     - On a 15 um grid the farthest point from a cluster is 15 um away, so
       a 15 um reach holds only for clusters of no size standing exactly
       on their grid points, and the legalizer spreads them.
     - low
     - The reach, from each logic cell to the nearest spare of each kind,
       is 20 um in the lane and 45 um in the top (specification,
       section 9.2).
     - The spare report of both levels on spare-lane-6 and spare-top-5
       (scripts/spare_report.py in make spare-signoff), farthest logic
       cell 17.3 um in the lane and 44.6 um in the top, and make
       spare-report-negative
   * - R20
     - A cluster holds 14 cells where the plan counted 13, and the shares
       were not taken against the placed cells.
     - low
     - 36 clusters a lane (504 cells, 1.3% of 39,784) and about 40 in the
       top (560 cells, 1.5% of 38,226), with utilization taken from the
       cells' area (specification, section 9.2). The top came to 47
       clusters (658 cells), since the east strip's port buffers needed a
       column of their own to stay within the reach.
     - The spare report and the partition report in make spare-signoff
       (spare-lane-signoff-3 and spare-top-signoff-3)
   * - R21
     - The status path gets one core_clk period (709.22 ps, core_clk edge
       to the next cfg_clk edge), and the top's leg from the lane pins to
       the read data register at the west edge was laid out in release
       1.3 for a constant: up to 8 buffers, 390 um.
     - high
     - The flag flop stands beside the lane's pin. At the top, a core_clk
       copy from a spare flop splits each lane's status route, two
       thirds along its buffer chain, and the clear's route, three
       buffers before the lane, into two legs of one cycle each
       (specification, section 10.3). The copies without them missed by
       270 ps (status, first top try) and 121 ps (clear, second try); a
       copy after the last buffer, and one halfway, each left one leg
       short (runs document, section 2.29).
     - Sign-off setup and hold of both levels in both modes at SS and FF
       (metal-lane-signoff-1, metal-top-signoff-1), and flat timing across
       both levels in both modes (make metal-signoff), with each leg
       listed in the runs document, section 2.29
   * - R22
     - The window through the views had +0.29 ps at SS in release 1.3; a
       10 um wire beside a tx_clk leaf or fwd_clk adds about 0.5 fF, 0.3
       to 0.5 ps.
     - high
     - Changed nets are routed in a session of their own with every other
       net's shapes held, their wiring is spliced into release 1.3's DEF,
       and they keep 7 um clear of the lane's launch column and tx_clk
       tree and of the top's lanes, east strip and stream nets
       (specification, section 10.4).
     - The net comparison of each level's final DEF with release 1.3's
       (make metal-compare, and make metal-compare-negative), and the
       launch window flat and through the views at SS and FF beside
       release 1.3's, read on the lane's layout before the top was
       changed (runs document, section 2.29)
   * - R23
     - After a core or ret reset the credit count reads 0 until the next
       load, so a start with a full tile would set the flag with no
       credit withheld.
     - medium
     - The set term takes the lane controller's loaded state, the
       inverted credit-load request.
     - +test=credits_wait of the patched testbench: a core reset alone
       and each lane's ret reset alone in mid-traffic, each followed by
       SPARE reads that must be 0, and a read in the first cycle after
       each reset ends; make metal-bench-negative runs it on a copy of
       the RTL without the loaded state, which must fail
   * - R24
     - A clear held at 1 through an interconnect write gap of some 140
       cycles would hide a stall.
     - medium
     - The set wins over the clear.
     - +test=credits_wait: a stall read while the clear is held reads the
       flag; a stall that starts and ends while the clear is held, then
       SPARE read after its end (0, since the held clear acts once the
       stall has ended), and a stall that outlasts the clear (the flag
       stays); make metal-bench-negative runs it on a copy of the RTL in
       which the clear wins, which must fail. A stall wholly inside a held
       clear is not remembered after it, as the function specifies; this
       stays listed among the weaknesses
   * - R25
     - The locked testbench reads SPARE only with the lanes idle and
       expects ID version 2.
     - medium
     - A testbench patch of the release's own (metal/tb.patch), outside
       the locked files, expects version 3, withholds credits a lane at a
       time and reads SPARE, with the cases of R23 and R24, in one run
       with the credit tests (+test=credits_wait), since sign-off allows
       the bench twelve runs.
     - The patched testbench on the release's RTL and netlists in
       metal-lane-signoff-1 and metal-top-signoff-1 (bench, gatesim,
       coverage) and its mutant check there (29 of 30 caught at each
       level; the draw put no mutant in the new logic, so the spoiled
       copies of make metal-bench-negative stand in for it)
   * - L1
     - Release 1.5. A ret reset that falls after the launch of a burst's
       sixth or seventh beat reaches ret_active two rising edges later,
       after the last beat has left and freed its tile, so the burst is
       counted and never sent again while the FFT cluster, in reset, has
       dropped it. S1's synchronized copy moved the hazard into the
       synchronizer's delay.
     - high
     - The core_clk copy's first stage samples on the falling edge, a
       freed tile's release settles two edges later and is taken back if
       the copy is asserted then, no slot of a freed tile is written
       before that, and only settled bursts count (specification,
       section 11).
     - +test=reset_ret_link on the RTL and on both levels' netlists in
       link-lane-signoff-1 and link-top-signoff-1; make
       link-bench-negative runs it on release 1.4's RTL, which must fail
   * - L2
     - Release 1.5. A ret reset released in DONE or STOP loads the credit
       count at once, so INIT_CREDITS written after it is not used at the
       next start.
     - medium
     - The count loads in RUN only.
     - +test=credits_link, and make link-bench-negative on release 1.4's
       RTL
   * - L3
     - Release 1.5. With the falling-edge stage, whether a ret reset
       counts after a core reset is decided half a cycle later than in
       release 1.4: one released between the fourth rising edge after
       core_rst_n falls and the falling edge after it no longer counts.
     - medium
     - None in the design, which is safe in either form. The interface,
       section 5.3, and the datasheet, section 6.2, give the falling
       edge.
     - A directed lane-level simulation outside the project's bench
       (releases 300 ps and 400 ps after the fourth edge); the project's
       bench has no case at that edge, which stays listed
   * - L4
     - Release 1.5. The falling-edge first stage leaves the synchronizer
       half a cycle to resolve: 193.8 ps of setup slack from the first to
       the second stage at SS on link-lane-3, against 517.0 ps in release
       1.4, with an inverter between the stages, since the falling-edge
       flop has only QN.
     - low
     - None. The input changes twice for each ret reset, a rare event,
       so the rate of sampling events is that of the resets, not of a
       clock. No MTBF is computed, since the kit gives no resolution
       time constant.
     - Sign-off's crossing check finds the stages as a synchronizer, and
       its setup check meets the path; the figure stays listed
   * - L5
     - Release 1.5. The falling edge F of the interface is exact at the
       first stage only. At the lane's pins the sample lies between about
       13 ps before and 47 ps after the falling edge of laneN_fwd_clk at
       SS on link-lane-3, so a fall near that edge may be placed against
       the wrong beat.
     - low
     - The interface, section 5.3, gives the window at the pins as a
       figure, and the FFT cluster must keep its reset's fall out of it
       for an exact result.
     - The lane's timing at SS only; FF was not read
