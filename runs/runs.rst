.. ============================================================
.. runs.rst
.. Table of layout and sign-off runs
.. ============================================================

====================================
Koto-CRD runs
====================================

1 Runs
======

Each run of the flow that decided something is listed below, with its
stage, timing at the SS corner (5% derate and uncertainty in), hold,
global-route overflow, router DRC count and area. Times are in ps, areas in
um2. Runs before the clock tree use ideal clocks. A record of each run,
with its paths and the fix that followed, is in the section named after it.

The runs are listed below. Setup is the worst register-to-register slack;
the stream outputs of the lane are listed apart before the clock tree,
since fwd_clk has no latency there yet.

=====================  ===========  ==========  ========  ===========  =====  ==============  ===  =========  ====================================
Run                    Level        Stage       WNS       TNS          Hold   Overflow        DRC  Area um2   Outcome
=====================  ===========  ==========  ========  ===========  =====  ==============  ===  =========  ====================================
lane-place-1           koto_lane    placement   -22.2     -129.0       -6.9   0               --   5,566      first full-size lane, 72.7% used
lane-place-2           koto_lane    placement   -66.3     -1,475.2     -8.9   0               --   5,566      new decoder, scan flops held at x1
lane-place-3           koto_lane    placement   -23.2     -130.2       -8.8   0               --   5,709      scan flops and clock gates sizable
top-place-1            koto_crd     placement   -181.2    -14,425.2    18.7   not read        --   60,507     first top, SLVT 40% of cells
top-place-2            koto_crd     placement   +1.9      0            -8.7   11.8% of die    --   about      fences, 24 um crossbar column,
                                                                                                   4,500      repair after placement, SLVT 31.9%
lane-final-1           koto_lane    routed      +14.8     0            +13.5  0               0    5,930      window -21.5/+20.2 ps SS, SLVT 7.2%
lane-signoff-3         koto_lane    sign-off    +14.8     0            +0.75  0               0    5,930      SIGNOFF PASS, whole run
top-final-2            koto_crd     routed      -106.9    -34,184.6    -18.0  not read        0    not read   clean rebuild in CI at commit ba51f69
top-final-1            koto_crd     routed      -21.5     -611.2       -14.2  24 edges         0    5,231      40 um crossbar column, SLVT 31.3%
top-final-3            koto_crd     routed      -106.9    -34,184.6    -18.0  not read        0    not read   rebuild of 2a64b58, as top-final-2
lane-final-5           koto_lane    routed      +8.0      0            +8.9   0               0    5,888      one-arc clock mux, window -26.1/+16.0 SS
lane-signoff-4         koto_lane    sign-off    +13.7     0            +4.9   0               0    5,888      SIGNOFF PASS at commit a558445
top-final-6            koto_crd     routed      -35.6     -13,870.7    -23.8  not read        0    not read   transport registers, inset lanes
top-final-10           koto_crd     routed      -8.5      -2,127.3     -11.5  not read        0    not read   one-arc mux, clock cells kept
top-final-11           koto_crd     routed      -8.6      -2,111.4     -11.5  not read        0    4,687      lane branches within 250 ps
top-signoff-2          koto_crd     sign-off    -9.4      --           -35.4  not read        0    4,687      whole run on top-final-11, FAIL
top-final-15           koto_crd     routed      -6.6      -2,058.8     -11.8  46              0    5,474      fences mended; registers all meet
top-signoff-3          koto_crd     sign-off    -5.8      --           -10.8  46              0    5,474      SIGNOFF OPEN, every miss pending
lane-final-6           koto_lane    routed      +8.5      0            +15.1  0               0    5,887      launch tree shortened, window -19.9/+20.5 SS
lane-signoff-5         koto_lane    sign-off    +14.4     --           -7.9   0               0    5,887      partial run, FAIL: slew, shift output hold
lane-final-7           koto_lane    routed      +9.3      0            +14.5  0               0    5,888      shift delays, case-analysis nets repaired
top-final-19           koto_crd     routed      -122.7    -61,492.3    +31.3  not read        0    not read   after the tree: delay step at the port
top-final-20           koto_crd     routed      -62.3     -62.3        +0.9   not read        0    not read   shift step on the cfg chain's scan input
top-final-22           koto_crd     routed      +0.8      0            +0.9   45              0    5,512      window through the views met, shift +9.5
top-signoff-4          koto_crd     sign-off    +1.9      --           +2.1   45              0    5,512      partial run: slack, electrical, placement, clocks
lane-signoff-6         koto_lane    sign-off    +14.7     --           +5.8   0               0    5,888      SIGNOFF PASS, make signoff at 857a7e1
top-signoff-5          koto_crd     sign-off    +1.9      --           +2.1   45              0    5,512      SIGNOFF PASS, make signoff at 857a7e1
lane-release-1         koto_lane    sign-off    +14.7     --           +5.8   0               0    5,888      SIGNOFF PASS with --release
top-release-1          koto_crd     sign-off    +1.9      --           +2.1   45              0    5,512      SIGNOFF PASS with --release
=====================  ===========  ==========  ========  ===========  =====  ==============  ===  =========  ====================================

The top's area column counts standard cells only, except in top-place-1,
which counts cells and macros together. The routed rows of the first
session give the sign-off command's setup and hold at SS (lane-signoff-2
and top-signoff-1 below). From top-final-3 on, a routed row gives the
flow's own extraction at SS, where the top's worst setup and hold from
top-final-10 on are the stream outputs timed through the lanes' views;
the sign-off rows give the sign-off command's worst figures in any mode.

For top-final-15, lane-final-7, top-final-22 and the sign-off runs on
their layouts, the overflow column gives the total of the global route's
final congestion report in tracks over the adjusted capacity, as
tools/route_overflow.py reads it from the level's route logs (the
incremental reroutes of later steps, which the script also lists, are not
counted).

2 Records
=========

2.1 lane-place-2: scan flops held at their smallest size
--------------------------------------------------------

The second placement of the lane, with the final decoder, lost 43 ps
against the first. The worst path ran from the decoder's working register
to its offset register, and its first two stages alone took 346 ps. These
lines are from the placement report.

::

    15   19.8  306.7  209.2  209.2 ^ gen_decoder[1].u_decoder/working[65]$_DFF_P_/QN (SDFHx1_ASAP7_75t_R)
    11    7.7  153.6  137.3  346.5 v gen_decoder[1].u_decoder/_3958_/Y (INVx1_ASAP7_75t_R)
                                                                     -66.3   slack (VIOLATED)

The scan swap puts in SDFH flops of the same drive as the flops that
synthesis chose, and the flow's cell bar listed every SDF and ICG cell, so
repair could not size a scan flop or a clock gate. The bar was narrowed to
the platform's own cells and DFFHQx4. lane-place-3 then read -23.2 ps on
the same netlist, against the target of -35 ps.

==========================  ===============  ===============
Figure                      lane-place-2     lane-place-3
==========================  ===============  ===============
register WNS at SS (ps)     -66.3            -23.2
register TNS at SS (ps)     -1,475.2         -130.2
LVT share of cells          13.0%            15.0%
==========================  ===============  ===============

2.2 top-place-1 and top-place-2: the crossbar across the SRAM field
-------------------------------------------------------------------

The first top placement missed by 181 ps. The crossbar registers opposite
the lanes (-105 ps), the bank command registers (-62.5 ps), the
configuration read data (-56 ps) and the lane configuration pins
(-87.6 ps) were the worst units, and 40% of the cells were SLVT against a
limit of 32%. Repair had strung weak buffers along the long wires from the
pin channels to the crossbar column.

The fix placed each lane's two 8-to-1 selects beside their half of the
field and the 2-to-1 select and output register opposite the lane, by
fences found from the netlist, kept the queues and arbiter at mid-height,
widened the crossbar column to 24 um, and stripped the weak buffer chains
after placement before buffering and repairing again. Every register path
of the top then met at SS with ideal clocks (+1.9 ps), with SLVT at 31.9%.
Global routing is still 11.8% over capacity in the crossbar column and at
the lanes' west pin edges, which the clock-tree and routing runs have to
resolve. A 32 um column gave worse timing and barely less congestion.

2.3 lane-final-1: clock tree, launch group and routing of the lane
------------------------------------------------------------------

Before the tree the 131 stream outputs read -62 ps, only because fwd_clk
had no latency. The tree builder alone left the launch registers spread
over the east half of the lane. The launch registers now stand in a 4 um
column at the east pins, each with the same inverter, port buffer and
load, and fwd_clk leaves through three delay buffers from the launch
tree's leaf, chosen to match the registers' clock-to-output and port
buffer. The figures below are from the lane's own launch-window report
(the layout stage) and sign-off run lane-signoff-2.

==============================  ==================  ==================
Figure                          SS                  FF
==============================  ==================  ==================
stream pins against fwd_clk     -21.5 to +20.2 ps   -17.5 to +12.4 ps
main tree insertion             180 to 236 ps       117 to 155 ps
main tree spread                56.7 ps             37.5 ps
launch registers from tx_clk    106 to 131 ps       67 to 83 ps
functional setup / hold         +14.8 / +13.5 ps    +22.6 / +9.6 ps
shift hold                      +35.0 ps            +0.75 ps
==============================  ==================  ==================

The launch tree is over the plan's 50 ps, of which about 30 ps is the
clock mux and 12 ps the port buffer. A single hand-built buffer tree
widened the spread to 48 ps and was dropped. The window still closes with
13 ps or more to spare at the lane alone.

2.4 lane-signoff-1 and lane-signoff-2: the lane's whole sign-off runs
---------------------------------------------------------------------

The first whole run failed its bench for want of the bank model, since
the lane is tested as lane 0 of the top's bench, its sdc check on ports
without a budget in the shift mode, its exceptions check on four
exceptions whose reason stood above a pair and not above each, and its
clocks check on a launch-group offset written with the wrong separator.
Slack, routing, DRC and LVS passed at once. After the fixes the second run
gave these lines.

::

    PASS  slack        42 of 42 items passed
    PASS  routing      6 of 6 items passed
    PASS  drc          3 of 3 items passed
    PASS  ir           2 of 2 items passed
    FAIL  bench        16 of 18 items passed
            fail run/test=latency: BENCH FAIL ... lane 0 sent 128 beats over 129 cycles

The bench failure came from a new check of the bench that was being
written during the run, and it also stopped coverage, mutants and gatesim.
Power was 10.4 mW and the static drop 0.48% on the lane alone.

2.5 top-final-1 and top-signoff-1: clock tree and routing of the top
--------------------------------------------------------------------

Global routing of the placed top was 12% over capacity, up to 720% in the
crossbar column. Synthesis had merged the two halves of each lane's select
into shared OR gates, and the fences pulled those gates opposite their
lane, so bank data from the whole field ran to every lane, and repair
buffers crowded into 2 um strips between fences. The gates that both halves
reach are now left unfenced, a free band runs between the selects and the
output registers, and the column is 40 um wide. Overflow fell to 24 edges,
all with free tracks, and the router left no DRC marker.

The first whole sign-off run of the top gave these lines, among others.

::

    FAIL  slack        27 of 42 items passed
            fail setup/func/SS: -0.021497 ns ... u_fill_port/write_pair[13] to g_queue[1].u_queue/entry_pair[5]
            fail hold/func/SS: -0.014227 ns ... fill_addr[5] to u_fill_port/write_row[2]
            fail output_setup/func/SS: -0.015599 ns ... u_lane2/out_data[123] to lane2_out_data[123]
    FAIL  parasitics   0 of 3 items passed
            fail SS: 552 of 41619 loaded nets have no or partial parasitics
    FAIL  electrical   6 of 13 items passed
            fail port_buffers: 549 ports meet logic with no buffer or pad between

The east ports stand on the lanes' own pins at the die edge, with no top
wire or buffer, which the parasitics and port-buffer checks refuse. The top
tree is 379 to 503 ps deep at SS against 250 ps, with 124 ps of skew, and
the lanes' launch window at the top misses by 15.6 ps of setup and 17.1 ps
of hold, since the top sees each lane through its timing view with no
credit for the clock path shared inside the lane.

2.6 lane-signoff-3: the lane's whole sign-off passes
----------------------------------------------------

With the bank model named, every port budgeted in both modes, the
exception reasons in place, the launch group listed under its netlist
names and the bench's new checks, the third whole run of the lane passed
every check on the layout of lane-final-1, and its figures were recorded in
runs/signoff.csv. These are its last lines.

::

    PASS  gatesim      24 of 24 items passed, 1361 s
    PASS  ir           2 of 2 items passed, 1407 s
    PASS  drc          3 of 3 items passed, 1414 s
    PASS  mutants      2 of 2 items passed, 1531 s
    PASS  clocks       13 of 13 items passed, 1728 s
    SIGNOFF PASS koto_lane: 26 passed; not applicable: frozen, macros, antenna, rebuilt, levels, goals, faults, record
    figures: ... power_mw=10.401 period_ns=0.70922 setup_slack_ns=0.01478 hold_slack_ns=0.000752

The worst hold is +0.75 ps, in the shift mode at FF on the west inputs
(cfg_init_credits and scan_in). Shift hold is repaired only at the clock
tree stage, so flat timing at the top may read a few ps worse there. The
run was made from a copy of the working tree at commit 16e5177, with the
bench of that commit.

Six mutants survive within the bars. Mutant 90 repeats in the decoder a
check that fetch already makes, so no input can show it. Mutants 95 and 97
delay a group's first read by a cycle or two, which the reads absorb, and
the interface gives no start-to-first-beat time to check. Mutant 110 shows
only when one decoder's read is the single longest, which the bench cannot
arrange. Mutant 8 loads a register half a cycle early with the same
value, and mutant 12 shows only in the shift mode, which the bench does
not run because scan_clk is left at rest.

2.7 top-signoff-1: the top's whole run
--------------------------------------

The first whole run of the top took 90 minutes on four threads, most of
it in the mutant and DRC checks, and ended as below.

::

    PASS  drc          3 of 3 items passed, 5400 s
    PASS  ir           2 of 2 items passed
    PASS  goals        2 of 2 items passed
    FAIL  levels       0 of 1 items passed
            fail koto_lane: build/signoff/koto_lane/report.json says FAIL
    SIGNOFF FAIL koto_crd (not signed off): 20 passed; failed: structure, crossings, placement,
      parasitics, slack, electrical, sdc, constrained, levels, record

Power on the workload was 81.8 mW, 61.2 mW of it in the SRAM macros, and
the static drop 1.49% with ideal supplies at the top's pins. The clock
latency that sign-off reads is 691 ps against the 640 ps limit, and the
skew 228 ps. The levels check read the lane's second run, whose bench had
failed; the lane's passing third run went to a folder of its own. The
structure, crossings and sdc misses were answered in the configuration
after this run started and have not been run again. Every miss stands in
signoff/pending.

2.8 top-final-2: a clean rebuild of the top
-------------------------------------------

A clean clone of the repository, built by CI's own entry point, passed
every step once the top's equivalence step read the lane's final view. Its
lane came out identical to lane-final-1, with the same slack to 0.1 ps.
Its top did not match top-final-1. The flow's own extraction reads these
figures (ps).

=========================  ============  ============
Figure                     top-final-1   top-final-2
=========================  ============  ============
setup WNS at SS            -17.0         -106.9
hold WNS at SS             -33.5         -18.0
setup WNS at FF            +3.0          +3.2
hold WNS at FF             -12.1         -2.2
=========================  ============  ============

top-final-1 was laid out before the SRAMs' 10% derate and the last shift
false paths entered the top's constraints, and its stages were not rerun
after that edit. The derate lengthens every path through the field, and
the write_pair to request-queue path now misses by about 107 ps. The top
has not been signed off on this layout. The repair of that path, or the
spare seventh read cycle, is the next work on the top.

2.9 top-final-3: the rebuild on a new machine, and the real cause
------------------------------------------------------------------

The build folder was rebuilt from the repository at commit 2a64b58 on a
new machine. The top came out with the same figures as top-final-2 to
0.1 ps (setup -106.9 ps at SS, hold -18.0 ps at SS and -2.2 ps at FF),
so the flow repeats. Reading the paths showed that the cause given in 2.8
was wrong. The worst paths were chains of hold buffers on functional
paths, which hold repair had added for the shift mode. These lines are
from the flow's own extraction at SS.

::

    u_config/block_count[0] -> u_config/lane_block_count[0]   17 hold buffers   -91.4 slack
    fill_data[5] -> u_fill_port/beat_data[5]                 11 hold buffers   -64.7 slack

In the shift mode scan_clk reached the two top clock muxes and the four
lanes over one unbuffered net, with 949 ps of slew at the cfg mux. Through
the muxes the flops then saw scan_clk between 243 ps (early) and 423 ps
(late), and the cfg tree, whose delay buffers stood ahead of its mux, was
300 ps ahead of the core tree in that mode. Repair mended the shift-mode
hold of the cfg-to-core copies and the fill inputs and broke their
functional setup. The same layout also showed the write_pair path into
the queues, the cfg-to-core copies to the lanes' cfg pins (-80.8 ps at the
clock tree) and the lanes' rst_n (-39.3 ps) across the die in one cycle.

2.10 lane-final-2 to lane-final-5: synchronizers, the clock mux and the launch window
-------------------------------------------------------------------------------------

The scan shift simulation found the lane's eight credit synchronizer flops
on lane chain 6 (lane-final-1), because the scan swap compared names with
escaped brackets against names without. With the fix (commit 2a2cebd) the
lane has chains of 929 flops and one of 131, and none holds a
synchronizer (lane-final-2).

The top's timing views of the lane gave each stream bit and fwd_clk two
arcs from tx_clk, 154 and 182 ps at SS, through the two inputs of the
synthesized clock mux that carry func_clk. The top timed the stream on
the slow one and fwd_clk on the fast one. The mux wrapper is now a kit
AO22 and an inverter (commit ff83246). The table below gives the lane's
own figures at SS from the flow's final report.

==============  ========================  ==============  ==================  =========================================
Run             Change                    Launch tree ps  Window ps           Note
==============  ========================  ==============  ==================  =========================================
lane-final-2    scan swap fixed           106 to 131      -22.5 to +19.1      synthesized mux
lane-final-3    AO22 mux                  65 to 82        -20.3 to +25.8      repair cloned the tx mux 196 times
lane-final-4    mux kept from repair      110 to 130      -41.2 to +1.8       hold window -6.2 ps, forward chain of 3
lane-final-5    forward chain of 2        110 to 130      -26.1 to +16.0      FF -17.7 to +11.7 ps (commit 7ef51cc)
==============  ========================  ==============  ==================  =========================================

2.11 top-final-6 to top-final-10: transport registers, scan_clk branch and clock balance
----------------------------------------------------------------------------------------

The top's RTL gained a transport register for the fill and for the lane
configuration, a reset copy for each lane, and a copy of the pair writes
for the arbiter. The lanes were inset by 16.4 um with a buffer at every
east port, scan_clk got a branch of its own, and the trees were centred.
Driving the lanes' clock pins from the top's mux output was tried and
dropped (the review table, L9). Figures are the flow's own
extraction at SS (ps).

=============  =========  =========  ===================================================================
Run            Setup SS   Hold SS    Worst paths and note
=============  =========  =========  ===================================================================
top-final-3    -106.9     -18.0      hold padding from the shift mode, as in 2.9
top-final-6    -35.6      -23.8      bank out_lane to crossbar, stream ports (window), write_pair to queues
top-final-8    -164.7     +2.2       AO22 mux cloned by repair, cfg tree split over clones
top-final-10   -8.5       -11.5      three crossbar endpoints; hold misses are the stream ports only
=============  =========  =========  ===================================================================

On top-final-10 (commit a558445) the flat timing across both levels reads
-8.5 ps of setup and +4.2 ps of hold at SS in the functional mode, and
each lane's window at the top's pins lies within -30.8 to +26.0 ps at SS
and -20.1 to +14.9 ps at FF. Timed through the lane's views, without
credit for the clock path shared inside a lane, the same pins miss by 6.5
ps (setup) and 11.5 ps (hold). The flat run also showed fwd_clk at 653.6 ps
at its port, over 640 ps, because the lane branches had been held back to
the top's deep register tree, and a shift-mode hold miss of -57.1 ps at
the credit inputs, whose capture register is in no chain.

2.12 lane-signoff-4 and the bench's new tests
---------------------------------------------

The lane's whole run at commit a558445, on lane-final-5, ended as below
(45 minutes on eight threads).

::

    SIGNOFF PASS koto_lane: 27 passed; not applicable: frozen, macros, antenna, rebuilt, levels, goals, faults
    figures: setup_slack_func_SS_ns=0.013663 hold_slack_func_SS_ns=0.008952 hold_slack_shift_FF_ns=0.004919
             ir_drop_pct=0.361 power_mw=10.54 lines_percent=99.5 branches_percent=99.4 control_mutants_percent=80.0

The bench then gained checks aimed at the surviving mutants (commit
5546ff6). Run alone on the lane (--only mutants), they raise the lane's
control mutants caught from 15 to 17 of 20, and the top's from 19 to 20 of
20. The survivors left are argued in the bench's notes as below. Mutants 8
and 90 and, at eight decoders, 95 cannot change what the ports see; 97
delays each group's first read by a cycle, which the interface does not
bound (throughput falls from 99.1% to 98.1%); 9 shows only while scan_clk
runs in the shift mode, which the bench does not drive, since the design
description gives scan_clk no period. The lane's whole run was not made
again with the new bench; its layout is unchanged since lane-signoff-4.

2.13 top-signoff-2: the whole run on top-final-11
-------------------------------------------------

The top's whole run on top-final-11 (commit a611588) took 75 minutes on
six threads. DRC, LVS, IR, power, clocks, routing, gate simulation,
mutants and coverage passed. These lines are from its report.

::

    fail legal: check_placement: region placement (86): g_bank[14].u_bank/_335_ ...
    fail slew/func/SS: 10 pins over; worst u_lane0/scan_mode 0.8742 ns (at most 0.3199)
    fail setup/func/SS: -0.009373 ns, g_bank[10].u_bank/out_data[38] to g_crossbar[3].u_crossbar/rd_data[38]
    fail output_setup/func/SS: -0.005419 ns, u_lane3/out_data[123] to lane3_out_data[123]
    fail output_hold/func/SS: -0.010612 ns, u_lane1/out_data[7] to lane1_out_data[7]
    fail hold/shift/FF: -0.035383 ns, scan_in[9] to u_lane0/scan_in[1]
    fail crossings/func: core_clk to cfg_clk: no bound on the paths to u_config/block_count[1]/SI

Its other failures were rows of the pending list under which nothing
failed any more (structure, crossings, parasitics, port buffers, sdc,
levels, record). The static drop was 1.08% on VDD and 1.19% on VSS, with
each lane counted at its own 10.54 mW, and power 82.9 mW.

The causes, read from the layout: the bank bands of rows 6 and 7
overlapped by 0.64 um; scan_mode ran unbuffered across the die; the fill
fence still named the transport registers write_pair and write_row,
which held them at the west pins; the lanes' reset copies stood in the
configuration fence; and the functional constraints cut the scan input of
the cfg_clk chain, leaving a crossing without a bound.

2.14 top-final-12 to top-final-15: scan branches, fences and the routed repair
------------------------------------------------------------------------------

Four more layouts of the top were made in a second build folder, so that
the whole run above could read its own files. Figures are the flow's own
extraction at SS (ps).

=============  =========  =========  ==============================================================
Run            Setup SS   Hold SS    Change and outcome
=============  =========  =========  ==============================================================
top-final-12   --         --         routed repair with the shift mode loaded: internal error
top-final-13   -87.3      -11.5      scan_mode as a clock-style branch; bank-to-crossbar paths lost 79 ps
top-final-14   -7.7       -11.5      scan_mode through a repeater, a trunk buffer and one buffer a lane
top-final-15   -6.6       -11.8      fences mended, cfg chain timed; every register path meets
=============  =========  =========  ==============================================================

On top-final-15 the register-to-register paths meet setup and hold at SS
and FF, and the worst figures are the stream outputs timed through the
lanes' views. Flat timing across both levels reads +5.4 ps of setup and
+3.9 ps of hold at SS in the functional mode, each lane's window within
-31.1 to +26.0 ps at SS and -20.3 to +14.9 ps at FF, fwd_clk at most
563.1 ps at its port, the lanes' core_clk pins at 207 to 212 ps, a skew of
60.0 ps inside the top and 72.0 ps across the levels at SS, and a
shift-mode hold miss of -7.3 ps at FF at the lanes' scan inputs. A
sign-off check of slack, electrical rules and placement on it
(--only) found the window through the views (-5.8 and -10.8 ps), two
shift-mode hold endpoints (-9.1 ps at FF), 14 slew misses at repair
buffers (worst 526 ps), one AXI output without its port buffer and 30
configuration cells outside their fence, which was too small once it held
the cfg-to-core copies.

2.15 top-signoff-3: the whole run on top-final-15
-------------------------------------------------

The top's whole run on top-final-15, from commit 6e762a2 with the pending
list of commit f302fc5, took 62 minutes on eight threads and wrote the
top's row of figures into runs/signoff.csv. It ended as below.

::

    SIGNOFF OPEN koto_crd (not signed off): 26 passed; open: placement, slack, electrical;
      not applicable: frozen, antenna, rebuilt, faults, record
    figures: power_mw=84.651 setup_slack_ns=-0.005791 hold_slack_ns=-0.010809 ir_drop_pct=1.298
             lines_percent=99.7 branches_percent=99.6 mutants_percent=96.7 control_mutants_percent=100.0

Every failing item is a row of signoff/pending: the launch window through
the lanes' views (-5.8 ps and -10.8 ps at SS), shift-mode hold at two
lanes' scan inputs (-9.1 ps at FF), 14 slew misses (worst 526 ps, on one
net where a BUFx2 drives ten loads over 173 um), s_axi_rdata[12] without
its port buffer, and 30 configuration cells outside their fence. The
static drop reads 1.30% on VDD and 1.11% on VSS in the top, and 1.62%
and 1.47% added to the lane's own drop (ir-sum). No layout was made after
this run, so none of these five was tried again. The next fixes are a
larger configuration fence, a slew repair after the routed repair, the
port buffer kept from repair, a shift-mode hold step on the routed top
that does not load both modes at once, and a shallower launch tree in the
lane to close the window through its views.

2.16 lane-final-6 and lane-final-7: the launch tree for the window through the views
------------------------------------------------------------------------------------

Through the lanes' views the top missed the window by 5.8 ps (late side)
and 10.8 ps (early side) at SS on top-final-15. The views of lane-final-5
give each stream bit and fwd_clk an arc of 170 to 190 ps from tx_clk. The
top derates each arc whole, and each arc holds an early and a late table
about 10 ps apart, because the kit's input pins have a range of
capacitance (0.94 to 1.20 fF on a BUFx6f in SLVT) and the view keeps both
ends. A view written without the derate lines gave the same tables, so
the split does not come from the view's constraints. A further 2 ps came
from the scan_mode arcs of the clock muxes, whose slow edges set the
muxes' late output slew in the view.

The launch tree was shortened at its root, where the tree builder had put
a buffer between the tx_clk mux and the trunk. Each change was judged by
writing the routed lane's views and timing top-final-15 with them, with
the flow's extraction at SS (ps).

========================================================  =========  ==========
Change                                                    Late side  Early side
========================================================  =========  ==========
lane-final-5 views, top-final-15 as signed off            -6.6       -11.8
root buffer out, mux in SLVT (launch tree 110-130 to      -3.3       -8.5
92-110 ps)
and the top's east buffers in SLVT (BUFx6f) for BUFx4     +3.7       -5.8
in RVT
and leaves of BUFx12f, trunk of BUFx16f, fwd_clk driver   -5.2       -1.2
in SLVT (dropped: the launch skew widened by 4 ps)
root buffer out, mux beside the trunk, tx_clk port        -1.1       -0.1
buffer of BUFx12f, fwd_clk driver in LVT (lane-final-6)
and the scan_mode arcs left out of the views              -0.1       +0.9
with lane-final-7 (below)                                 +0.9       +0.7
========================================================  =========  ==========

The lane's own whole run on lane-final-6, without the bench, mutant and
coverage checks (lane-signoff-5), then failed two items. Shift-mode hold at
the stream pins missed by 7.9 ps at SS, because the shorter launch tree
put the launch registers ahead of the scan_clk mean arrival, and two more
delay cells now stand ahead of the launch mux's scan_clk input. An INVx1
on scan_en's tree drove 22 fF at 358 ps of slew, where the flow read 34 ps,
since its repairs pass over nets held by case analysis; the repair after
the tree now buffers those nets too (repair_design -case_ports). Both went
into lane-final-7, whose own window reads -20.5 to +19.6 ps at SS.

2.17 top-final-16 to top-final-22: port buffers, slew, fences and shift hold
----------------------------------------------------------------------------

The top was laid out again with the lane of lane-final-7 and the fixes
below, each from a report of top-final-15 or of the run before it.

- Port buffers. On top-final-16 five AXI read data outputs met an AND2 with
  no buffer after placement, since the timing-driven placer and the
  resizing after it take out buffers. Port buffering now runs ahead of
  global placement and its buffers are kept from every repair. The
  floorplan check fails a port that meets logic without a buffer, after
  placement and on the final layout; on the placement of top-final-15 it
  fails at s_axi_rdata[12].
- Fences. The 30 configuration cells "outside their fence" stood where the
  fill and configuration fences overlapped by 5.8 um, which the legality
  check counts as outside both. The fences now meet halfway between their
  pin groups, each is checked to hold its cells at 50%, and no two may
  overlap (specification, section 7.4). Sign-off's legality check passed
  on top-final-21.
- Slew. The 526 ps net of top-final-15 read 265 ps in the flow's
  extraction, and the scan_mode trunk, which repair had sized down to
  BUFx2 (339 ps), reads 131 ps there. The scan_mode buffers are now kept as
  built, and the routed repair keeps a 20% slew margin. A 20% margin at
  placement (top-final-17) and a 150 um wire bound (top-final-16) were
  tried first: both strung long nets through chains of small buffers that
  setup repair kept (-83.7 and -201.7 ps) and were dropped.
- Skew. A tree bound of 25 ps (top-final-18) deepened the register tree,
  gave cfg_clk three more delay cells, and broke shift hold into the
  configuration by 101 ps, so the bound stays at 40 ps.
- Clock branches. On top-final-19 the register tree's one delay step stood
  at the core_clk port and drove the whole wire to the tree's root,
  155 ps for a 30 ps step, which left the top's registers 140 ps after the
  lanes'. It now stands beside the root; on top-final-20 the top's, cfg_clk
  and lane registers meet at 444, 444 and 443 ps at SS after the tree.
- Shift hold. The route stage now repairs shift-mode hold in a session of
  its own before the fill, with the shift constraints alone. On
  top-final-18 it put 6,731 hold buffers on functional paths (-445 ps of
  setup); fenced to scan-only nets (top-final-20) it still delayed the
  cfg_clk chain's scan input, which is timed in the functional mode
  (-62.3 ps); with the nets of functional paths within 150 ps of setup
  kept (top-final-21) it missed a branch that was not on its endpoint's
  worst path (-16.6 ps). Each net is now judged by its driver's slack.

On top-final-22 the top places 38,104 cells, 23,453 more than the 14,651
of synthesis, tap and edge cells left out. The kinds below are counted by
scripts/cell_kinds.py from the final DEF, by the names that the flow and
its scripts give to the cells they add.

========================  =======  ===============================================
Kind                      Cells    Added by
========================  =======  ===============================================
slew and load buffers     14,277   design repair after placement and on the routed
                                   top, on the long bank, fill and crossbar nets
timing repair buffers     4,881    setup repair after placement, the tree and routing
hold buffers              2,836    hold repair after the tree (both modes) and the
                                   shift-mode step on the routed top
port buffers              964      port buffering and the east port buffers
clock buffers             366      the tree builder and the hand-built branches
repair restructuring      172      setup repair
scan_mode buffers         9        the scan_mode tree
========================  =======  ===============================================

Each kind answers a violation that its repair found in a mode that needs
it, and none was found to serve no path. Whether single slew buffers could
go was not looked at buffer by buffer. Most of the slew buffers sit on the
fill data, which fans out to all sixteen bank pairs, and on the bank
outputs to the four crossbar selects.

2.18 The surviving mutants after the bench's new tests
------------------------------------------------------

The lane's mutant check of run lane-signoff-4 left mutants 8, 9, 90, 95,
97 and 110 uncaught, and the top's check of top-signoff-3 left mutant 26.
The tests of commit 5546ff6 catch 110. Of the rest, 97 and 9 change what
the ports see and now have tests, and 8, 90, 95 and 26 are argued to change
nothing that the bench can see. Each argument stands in the header of the
mutant's patch in tb/mutants, and ``make mutant-proofs`` (tools/) builds
each mutated copy and proves it against the RTL.

Mutant 97 inverts advance_early in the corner turn, so the first read of
every later group waits one cycle after the decoders start the group before
it. The interface did not say when that read goes, so nothing could hold
it. Section 5.4 of the interface now gives the start edge, its distance to
the group's first beat (13 edges at eight decoders) and the edge at which a
read held by fill beats arrives (the last beat's edge + 7). The latency run
holds the pair of the second group's first block on each lane in turn, and
LATENCY_MAX must equal the hold's last edge + 7 less the start edge. On a
simulator copy of the RTL with the mutant switched in, the same seed gives
the lines below.

::

    lane 0: start edge 4976, hold ends at edge 5008, LATENCY_MAX 39, expected 39     RTL
    lane 0: start edge 4976, hold ends at edge 5008, LATENCY_MAX 38, expected 39     mutant 97

Mutant 9 holds scan_clk at 0 at the lane's ret_clk mux, which shows only
while scan_mode is 1. The credits run now ends with lanes 0 and 2 waiting
on one credit, stops core_clk and cfg_clk, raises scan_mode with scan_en at
0 and runs scan_clk at its 5 ns period. The credits freed then must carry
both sweeps out within 400 scan_clk cycles. With the mutant, each lane
sends 1 of its 4 bursts. Section 2.5 of the interface says how the block
works in that mode. scan_en stays 0 because the chains exist only in the
layout's netlist, so a run with scan_en at 1 would behave differently on
the RTL and on the netlist that gatesim runs.

The mutant checks with the new bench (``signoff run --only mutants``, on
three threads, 546 s for the lane and 1,468 s for the top) give the
figures below, against the runs that left build/signoff.

=============================  =====================  ===================
Level and draw                 Before                 Now
=============================  =====================  ===================
koto_lane, all (of 30)         28 caught              29 caught
koto_lane, control (of 20)     16 caught              18 caught
koto_lane, survivors           8, 9, 90, 95, 97, 110  8, 90, 95
koto_crd, all (of 30)          29 caught              29 caught
koto_crd, control (of 20)      20 caught              20 caught
koto_crd, survivors            26                     26
=============================  =====================  ===================

::

    koto_lane: PASS  mutants  2 of 2 items passed, 546 s
    9,all,caught,test=credits,rtl/common/koto_clock_mux.sv:26: u_core_mux.scan_clk stuck at 0 at pin B1 of u_ret_mux.u_mux
    97,control,caught,test=latency,rtl/lane/koto_corner_turn.sv:54: 'decoded_valid && tile_full[target]' inverted ...
    koto_crd:  PASS  mutants  2 of 2 items passed, 1468 s

``--only bench,coverage`` passed coverage at both levels, and every bench
run passed, but the bench check failed at both levels on one item, since
the design files then gave scan_clk no period. Commit 50f94e1 gives it
5.0 ns.

::

    FAIL  bench  17 of 18 items passed, 343 s
          fail clock/scan_clk: period_ns is null; the runs applied 5.0 ns
    PASS  coverage  3 of 3 items passed, 347 s
    figures: bench_read_latency_cycles=6 bench_lane_throughput_pct=98.7

With that commit, ``--only bench`` passes at both levels::

    koto_lane: PASS  bench  18 of 18 items passed, 174 s
    koto_crd:  PASS  bench  21 of 21 items passed, 185 s

The proofs end as below.

No proof of the four was completed. ``make mutant-proofs`` ends each one
undecided, which fails, and lane mutant 95 turned out to differ at the
lane's own ports.

=======  ============  ==================================  ============================================
Mutant   Unit          Checker and budget, one thread      Outcome
=======  ============  ==================================  ============================================
8        koto_lane     equivalence checker, 1,500 s        undecided (exit 2), no relation found
90       koto_lane     equivalence checker, 1,500 s        undecided (exit 2), wall budget used up
95       koto_lane     equivalence checker, 1,500 s        NOT-EQUIVALENT (exit 1), req_addr, frame 58
26       koto_decoder  equivalence checker, 600 s, twice   undecided (exit 2), no relation found
26       koto_decoder  yosys-abc dprove, 1,800 s           undecided, clock gates as latches
26       koto_decoder  yosys-abc dprove, 1,400 s           undecided, clock gates as enables
97       koto_lane     equivalence checker (bad input)     NOT-EQUIVALENT (exit 1), as it must
=======  ============  ==================================  ============================================

Mutant 95 holds the first start of a sweep until the front counter has run
16 cycles. Through the top the first group's reads take exactly that long
at the least, so the bench cannot see it, but at the lane's ports a read
may return sooner, and the equivalence checker shows the difference there. Its argument
therefore needs the top's read latency, and it is left out of the proofs.
The miter of yosys-abc is weak on this decoder: a mutant of the same line
at position 61, which changes the decoded values, also ended undecided
after 300 s, and bounded model checking stopped at frame 8. The four stay
survivors, argued in their patches but not proved.

The new latency step was also run on a four-decoder simulator copy, where
it gives LATENCY_MAX as expected on all four lanes (43 to 45). That run
fails in the latency run's older peak check (128 beats over 248 cycles,
expected a beat every 2), which the bench's four-decoder build does not
run. Not run: gatesim of the scan-mode step on the synthesized and routed
netlists, and the whole sign-off at either level.

2.19 lane-signoff-6 and top-signoff-5: make signoff from a clean checkout
-------------------------------------------------------------------------

``make signoff NUM_CORES=8 SIGNOFF_FLAGS=--record`` ran in a fresh clone of
commit 857a7e1 with an empty build folder. It rebuilt both levels, whose
final DEFs equal those of lane-final-7 and top-final-22 byte for byte, ran
the whole sign-off of the lane and then of the top, and the project's own
checks. All 8 steps passed in 97 minutes. The two whole runs ended as
below, and wrote their figures into runs/signoff.csv.

::

    SIGNOFF PASS koto_lane: 27 passed; not applicable: frozen, macros, antenna, rebuilt, levels, faults, record
    SIGNOFF PASS koto_crd: 29 passed; not applicable: frozen, antenna, rebuilt, faults, record

The main figures of both runs are listed below.

=====================================  ==============  ==============
Figure                                 koto_lane       koto_crd
=====================================  ==============  ==============
worst setup, any mode and corner       +14.7 ps        +1.9 ps
worst hold, any mode and corner        +5.8 ps         +2.1 ps
hold at FF, functional and shift       +7.8, +5.8 ps   +5.0, +5.0 ps
static IR drop                         0.28%           1.13%
power on the workload                  10.5 mW         84.3 mW
lines and branches covered             99.5%, 99.4%    99.7%, 99.6%
mutants caught, all and control        96.7%, 90.0%    96.7%, 100.0%
placed cells                           39,784          38,104
die area                               8,176.3 um2     104,128.8 um2
=====================================  ==============  ==============

The top's worst setup and hold at SS are the stream ports timed through
the lanes' views (lane2_out_data[123] and lane1_out_data[117]), and its
hold at FF is a bank command register in both modes. The own checks gave
the figures below.

::

    vt_share:  koto_crd 29.16%, koto_lane 3.53%, koto_crd + 4 x koto_lane 8.48% SLVT: PASS
    ir_sum:    VDD 0.265% + 1.134% = 1.398%, VSS 0.276% + 1.048% = 1.324% (limit 3.0%): PASS
    partition: koto_lane 0.756 utilization, channels 5.022 um: PASS
    scan:      SCAN PASS: 40 chains of koto_crd, 1185 cycles
    flat:      setup +9.3, hold +12.5 ps SS; shift hold +8.3 ps FF; skew 56.3 ps in the top at SS
    window:    launch window: PASS (4 lanes at SS and FF within 35 ps across both levels)

The release runs followed on the same databases in the same clone
(``signoff run --release``, the lane on six threads and the top on eight,
side by side, 40 and 65 minutes). With the release bars, where an open item
fails, and the record check comparing each figure with runs/signoff.csv,
both passed.

::

    SIGNOFF PASS koto_lane: 28 passed; not applicable: frozen, macros, antenna, rebuilt, levels, faults
    SIGNOFF PASS koto_crd: 30 passed; not applicable: frozen, antenna, rebuilt, faults

The launch window report, written by make launch-window in that run, is
summarized below.

.. launch window table, written by make launch-window-table

The launch window of each lane in run top-signoff-5, make signoff on top-
final-22 (commit 857a7e1) is listed below. Offsets count from the lane's
fwd_clk edge at the top's pins, before uncertainty, and the margins to the
35 ps window keep 8 ps of uncertainty on the early side and 1 ps on the late
side. The first margins are flat across both levels, the others through the
lanes' timing views as the top's sign-off times the stream.

=====  ======  =======================  =======================  ==================  =====================================
Lane   Corner  Earliest bit             Latest bit               Margin early, late  Through the views, margin early, late
=====  ======  =======================  =======================  ==================  =====================================
lane0  SS      -14.3 ps, out_data[117]  +21.4 ps, out_data[87]   +12.7, +12.6 ps     +1.2, +1.2 ps
lane1  SS      -14.4 ps, out_data[117]  +21.3 ps, out_data[27]   +12.6, +12.7 ps     +0.9, +1.1 ps
lane2  SS      -14.3 ps, out_data[121]  +21.7 ps, out_data[123]  +12.7, +12.3 ps     +1.1, +0.8 ps
lane3  SS      -14.5 ps, out_data[117]  +21.4 ps, out_data[26]   +12.5, +12.6 ps     +1.0, +1.1 ps
lane0  FF      -8.7 ps, out_data[78]    +12.8 ps, out_data[123]  +18.3, +21.2 ps     +11.1, +14.1 ps
lane1  FF      -8.9 ps, out_data[47]    +12.7 ps, out_data[123]  +18.1, +21.3 ps     +10.7, +14.1 ps
lane2  FF      -8.7 ps, out_data[67]    +13.0 ps, out_data[123]  +18.3, +21.0 ps     +11.0, +13.8 ps
lane3  FF      -8.8 ps, out_data[46]    +12.7 ps, out_data[123]  +18.2, +21.3 ps     +10.8, +14.2 ps
=====  ======  =======================  =======================  ==================  =====================================

.. end of launch window table

