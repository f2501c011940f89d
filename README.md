# Koto-CRD

Koto-CRD is the compressed radar-cube reader of the radar processor SoC. It
holds a slab of 4,096 fixed-rate 128-bit blocks in 32 single-port SRAM
macros, written through a 256-bit fill port, and four lanes that read the
slab along the Doppler axis, decode its exponential-Golomb codewords into
16-bit I/Q samples, corner-turn them into chirp-ordered streams per range
bin and send them east to the Doppler FFT cluster on forwarded clocks, paced
by credits. It is built in ASAP7 at 1.41 GHz as two levels: the lane
partition `koto_lane`, hardened once and placed four times, and the top
`koto_crd`.

<img src="doc/koto_crd.png" alt="Routed top level" width="240"> <img src="doc/koto_lane.png" alt="Routed lane" width="120">

The pictures show release 1.5's routed top, which is release 1.4's of run
metal-top-5 unchanged, and its routed lane of run link-lane-3, made by
`make picture`: the four lanes along the east edge beside the strip of
port buffers, the SRAM field of four columns of eight macros facing two
pin channels, and the crossbar column between the field and the lanes.

## Status

Each release and the runs that signed it off are listed below. Every
release stays buildable by its own targets.

| Release | Commit | Change | Sign-off runs | Status |
|---|---|---|---|---|
| 1.0 | 857a7e1 | both levels, first layout | lane-signoff-6, top-signoff-5, lane-release-1, top-release-1 | signed off |
| 1.1 | cf1e6bb | STATUS.ERROR and ID version 2, by an ECO on 1.0's routed top | eco-signoff-1, eco-release-1 | signed off |
| 1.2 | f868ff6 | fill port's data stages clock-gated, top laid out anew (78.9 mW against 84.3 mW) | lp-signoff-3, lp-release-1 | signed off |
| 1.3 | 774db5d | spare cells at both levels and the SPARE register path, lane and top laid out anew | spare-lane-signoff-3, spare-top-signoff-3, spare-lane-release-1, spare-top-release-1 | signed off |
| 1.4 | 53e1d1d | CREDIT_WAIT a lane and ID version 3, a change in the metal layers alone on 1.3's routed lane and top | metal-lane-signoff-1, metal-top-signoff-1, metal-lane-release-1, metal-top-release-1 | signed off |
| 1.5 | 342bb50 | the credit link at a ret reset: every burst that the FFT cluster did not take whole is sent again, and the credit count loads in RUN only; lane laid out anew, release 1.4's top kept | link-lane-signoff-1, link-top-signoff-1, link-lane-signoff-2, link-top-signoff-2 | signed off |

Release 1.3 is the tape-out base for changes in the metal layers alone
(specification, section 9). It takes release 1.2's RTL with `spare/rtl.patch`,
which adds the SPARE register at 0x50 and four spare pins each way on the
lane, and places clusters of spare cells over both levels inside release
1.0's frames. Nothing changes at the top's ports, and ID keeps version 2.
The comparisons between releases and the figures of earlier releases are
in the runs document, section 2.26.

Release 1.5 (specification, section 11) mends two faults of the credit
link. A ret reset that fell in the last beats of a burst lost that burst,
and a ret reset released in DONE or STOP loaded the credit count before
the next start, so INIT_CREDITS written after the reset was not used. The
lane now samples the ret reset on the falling edge, at which the FFT
cluster takes the beats, lets a tile's release settle two edges later and
takes it back if the reset came before the burst's last beat was taken,
and loads the credit count in RUN only (interface, section 5.3). The
lane has 135 more registers and is laid out anew by release 1.3's lane
flow, with its frame, pins and spare clusters; the top is release 1.4's
routed top, unchanged, finished again only to merge the new lane's GDS,
and its final DEF equals release 1.4's. Its RTL is release 1.4's sources
with `link/rtl.patch`, and its bench adds `link/tb.patch`. Release 1.4's
ECO stages stay in the build, since they make the top that release 1.5
keeps; release 1.4's lane ECO is still built for that top's layout, and
no layout of release 1.5 uses its result otherwise.

Release 1.4 is the first change in the metal and via layers alone on
release 1.3's base (specification, section 10). Each lane gains a
CREDIT_WAIT flag, set when the lane would start a burst but for a credit
count of 0, read in SPARE bit 4N and cleared through SPARE bit 4N, and ID
reads version 3. It uses 15 spares in each lane and 18 in the top; every
cell of release 1.3 keeps its master and place at both levels, and only
the changed nets (33 in a lane, 59 in the top) differ in the metal. Its
RTL is release 1.3's sources with `metal/rtl.patch`, and its bench adds
`metal/tb.patch`. Two rebuilds from empty build folders give the same
final DEFs (runs document, section 2.29).

## Targets

The targets of the specification are listed below against release 1.5's
figures, from `make link-signoff SIGNOFF_FLAGS=--record` in a clean
checkout at commit 342bb50 (runs link-lane-signoff-2, link-top-signoff-2
and the release's own checks), as the same runs in the working build gave
them (link-lane-signoff-1, link-top-signoff-1). Skew is the spread of the
late clock arrivals in a group at one corner. Release 1.4's table is in
the runs document, section 2.30.

| Target | Limit | koto_lane | koto_crd and across the levels | Run |
|---|---|---|---|---|
| Setup at SS | 0 ps or more | +14.6 ps | +0.25 ps (stream window); registers +9.5 ps; flat across both levels +11.9 ps | link-lane-signoff-2, link-top-signoff-2, flat timing |
| Hold at SS and FF | 0 ps or more | +13.2 ps SS, +9.1 ps FF; shift +3.7 ps FF against a scan input budget 20 ps tighter | +0.37 ps SS (stream window), +9.1 ps FF; shift +9.1 ps FF; flat +11.1 ps SS | link-lane-signoff-2, link-top-signoff-2, flat timing |
| Uncertainty | setup 20 ps core_clk, 40 ps cfg_clk; hold 8 ps | in the SDC | in the SDC | link-lane-signoff-2, link-top-signoff-2 |
| core_clk skew in a partition | 60 ps | 24.1 ps SS, 22.8 ps FF | 45.7 ps SS, 44.3 ps FF | flat timing |
| core_clk skew across levels | 120 ps | | 55.9 ps SS, 68.1 ps FF | flat timing |
| Insertion delay | 640 ps to any flop or fwd_clk pin | flops 240.0 ps from the lane's pin | flops at most 443.7 ps, fwd_clk at most 530.9 ps | flat timing |
| Lane launch window | ±35 ps at SS and FF | -21.7 to +20.0 ps SS, -16.7 to +12.9 ps FF, lane alone | flat -15.9 to +22.1 ps SS, -10.2 to +13.4 ps FF; through the lanes' views +0.25 ps setup, +0.37 ps hold at SS | link-lane-3, launch window, link-top-signoff-2 |
| SLVT share | 32% of cells | 4.44% | 29.00% top, 9.56% whole design | SLVT share |
| Read latency without contention | 7 cycles | 6 cycles | | link-top-signoff-2, bench +test=latency |
| Sustained throughput, fill one beat in four | 90% of peak a lane | 98.7% (lowest lane) | | link-top-signoff-2, bench +test=workload |
| Static IR drop | 3% a rail (1.0% lane, 2.0% top) | 0.336% VDD, 0.292% VSS | 0.810% VDD, 0.759% VSS; summed 1.146% VDD, 1.051% VSS | link-lane-signoff-2, link-top-signoff-2, IR sum |
| Partition utilization | 72% at the start | 73.6% placed, 76.6% routed | | partition report |
| Channels and outline | 10 um; 8,177 um2 lane, 104,130 um2 top | release 1.0's outline and pins | channels 5.0 um; release 1.4's top, release 1.3's base layers frozen | link-lane-signoff-2, link-top-signoff-2, partition report |
| Cells | about 66,000 a lane, 30,000 top (estimates) | 36,182 synthesized, 39,858 placed, 504 spares, none used | 14,748 synthesized, 42,031 placed, 18 spares used | link-lane-signoff-2, link-top-signoff-2, spare report |
| Power on the workload | at most 80 mW | 10.64 mW | 79.0 mW | link-top-signoff-2 |
| Spare reach on the spares left, each kind | 20 um lane, 45 um top | 18.0 um | 44.6 um | spare report |

Each lane's launch window at SS and FF, flat and through the lanes' views,
is listed in the runs document, section 2.30, and each leg of release
1.4's status and clear paths, which release 1.5's top keeps, in section
2.29.

## Building and testing

The test command, which CI runs through `.ci/run`, is

    make ci

It runs lint, the sign-off command's lock, design, bench, mutant and
coverage checks, the early sign-off checks, equivalence of each routed
netlist and the flow checks against `tb/pending`, and ends with a count of
the steps that passed and failed. The layout flows that it runs are
release 1.0's lane and top, the ECO of release 1.1 on that top, and
release 1.3's lane and top, each through detailed routing and its final
layout, with their flow checks and the spare reports. Release 1.2's top is
left out, since release 1.3 lays the top out anew in the same way and
supersedes it; its lock, design and bench checks and its fill port bench
stay. Release 1.3's spare path bench and its negative case run there too.
For release 1.4, CI runs its lock, design and bench checks at both levels
with its spare path bench, its two ECO stages on release 1.3's routed
lane and top, the flow checks of both changed layouts, the spare reports
with the used spares, the net comparisons with their negative cases, and
the sign-off command's equivalence check of both levels (`signoff run
--only equiv`). For release 1.5, CI runs its lock, design and bench checks
at both levels with its spare path bench, the new lane's flow through its
final views with its early check, the top's finishing stage on release
1.4's routed top, the flow checks of both levels, the new lane's spare
report and equivalence of both levels. Every level's flow checks time
both modes, setup at SS and hold at SS and FF in each, and a row of
`tb/pending` covers only the miss that it names, with its figure and
ports. `.ci/run` in a fresh clone with an empty HOME passed 30 of 30
steps in 1,360 s at commit 743b0e6, alone on the machine, against the
30-minute aim (runs document, section 2.30).

The main targets are listed below. Each sign-off target rebuilds its
release from the checkout and runs the whole sign-off and the project's
own checks. The sign-off targets of releases 1.1 to 1.3 start from
release 1.0's databases, so they follow `make signoff`; release 1.4's
starts from release 1.3's routed databases, which it builds first, and
release 1.5's from release 1.4's routed top and release 1.0's lane frame.

| Release | Sign-off | Benches | Views | Negative cases |
|---|---|---|---|---|
| 1.0 | `make signoff` | `make bench`, `make bench-n4` | `make handoff-1.0`, `make view-check` | `flat-timing-negative`, `launch-window-negative`, `scan-shift-negative`, `targets-negative`, `flow-check-negative` |
| 1.1 | `make eco-signoff` | `make eco-bench` | `make handoff-1.1`, `make view-check-1.1` | `eco-bench-negative` |
| 1.2 | `make lp-signoff` | `make lp-bench`, `make lp-fill-bench` | `make handoff-1.2`, `make view-check-1.2` | `lp-fill-bench-negative`, `lp-checks-negative` |
| 1.3 | `make spare-signoff` | `make spare-bench`, `make spare-unit-bench` | `make handoff-1.3`, `make view-check-1.3` | `spare-report-negative` |
| 1.4 | `make metal-signoff` | `make metal-bench`, `make metal-unit-bench` | `make handoff-1.4`, `make view-check-1.4` | `metal-compare-negative`, `metal-spare-negative` |
| 1.5 | `make link-signoff` | `make link-bench`, `make link-bench-n4`, `make link-unit-bench` | `make handoff-1.5`, `make view-check-1.5` | `link-bench-negative`, `metal-flow-check-negative` |

`make spare-signoff` runs every own check on both new levels, the spare
report of each level (`scripts/spare_report.py`) among them. Other
targets: `make model`, `make lint`, `make lane-final`, `make top-final`,
`make equiv`, `make mutant-proofs`, `make launch-window`,
`make launch-window-table` and `make picture`. The tools, their versions
and the step that each runs are given in `tools/README.rst`. The flow also
needs the `signoff` command, OpenROAD flow scripts in `$FLOW_HOME` with the
ASAP7 platform, Verilator and Python 3.

## Open items and weaknesses

The items below are open or weak. Those of releases 1.0 to 1.2 are given
in full in the runs document, section 2.26, those of release 1.3 in
sections 2.27 and 2.28, those of release 1.4 in section 2.29, and those
of release 1.5 in section 2.30.

- The window through the lanes' views is the tightest target. Sign-off
  gives it +0.25 ps on the late side and +0.37 ps on the early side at SS
  in release 1.5 (+0.7 and +0.3 ps in releases 1.3 and 1.4, about 2 ps in
  releases 1.0 to 1.2), after the new lane needed other launch cells; of
  the fourteen sets of cells tried, none gave both sides more. The flow's
  own extraction reads -1.1 and -0.7 ps there (listed in `tb/pending`),
  and the launch window report's own estimate through the views, which it
  does not judge, reads -0.7 to -0.4 ps of margin.
- In the shift mode the flow's own timing reads hold of -15.0 ps at SS
  and -5.5 ps at FF on the lane's 132 stream ports in every release, where
  sign-off's extraction and reference register meet it; CI times the
  shift mode from release 1.5 on, and the rows stand in `tb/pending`.
- Release 1.5's lane samples the ret reset on the falling edge, so which
  ret reset counts after a core reset is decided at the falling edge after
  the fourth rising edge, half a cycle later than in release 1.4 (design
  review L3). No case of the project's bench releases a ret reset between
  those two edges; a directed lane-level simulation did.
- The falling-edge synchronizer stage has 193.8 ps to resolve at SS
  (design review L4), and at the lane's pins it samples the ret reset
  between about 13 ps before and 47 ps after the falling edge of
  laneN_fwd_clk at SS, read on the lane's timing; FF was not read (L5).
- Release 1.4's behaviour at four decoders was checked in the simulator
  only, not in a Verilator build; release 1.5's runs pass in both.
- Release 1.3's top has 3,805 more placed cells than release 1.2's, of
  them 658 spares, with 0.6% less cell area.
- Mutants 8 and 90 (lane) and 26 (top) survive and their proofs end
  undecided. Release 1.5's draw has the same lane mutant 8 (decoder 3's
  spare clock inverted) as its one survivor in each configuration's
  draw of 30; its new logic drew nine mutants, all caught. Mutant 95 cannot be seen through the top.
- The four-decoder bench (`make bench-n4`) runs in neither CI nor
  sign-off, because its simulator build takes about 17 minutes.
- The scan shift simulation has no delays, so it checks the chains' order
  and polarity only.
- Releases 1.0 and 1.1 leave the reset synchronizers' first stages
  unconstrained, listed with their reason. Release 1.2 times them.
- The fill port bench runs on the RTL only, and the enable fault of design
  review R12 behind the synchronous reset copy cannot be seen at the ports.
- Sign-off's mutant draw on release 1.2 put no mutant in the new fill
  enables.
- Release 1.2's routed repair read setup 11 ps better than the final
  extraction, so a sizing and SLVT step follows it on the routed top.
- Every corner's SPEF comes from the platform's one set of extraction
  rules.
- Release 1.1's error test reaches MALFORMED counts up to 2^8 and does not
  simulate saturation.
- The ECO's cones meet setup only with their own synthesis bound, and its
  frozen exceptions hold only while release 1.0's layout is rebuilt
  unchanged.
- The locked cell limits are twice the estimates, and ret_clk, fwd_clk and
  scan_clk carry 1 ps of setup uncertainty where the limits give 0.
- In release 1.3 nothing in a lane reads spare_control and SPARE reads 0,
  so the spare path is seen only by its own bench at the lane's pins. That
  bench runs on the RTL, outside sign-off, whose mutant runs flatten the
  pins away, and no mutant of sign-off's draw can reach the path. Release
  1.4 closes this for bit 4N: its patched testbench (+test=credits_wait)
  sets, reads and clears CREDIT_WAIT through SPARE on the RTL and on both
  levels' netlists in sign-off (bench, gatesim and coverage of
  metal-lane-signoff-1 and metal-top-signoff-1). Sign-off's mutant draw
  put no mutant in the new logic in either run (their mutants.csv), so
  the bench's catch of faults there was seen only on the hand-spoiled RTL
  copies of its first writing, not by sign-off. Bits 1 to 3 are still
  seen only by the spare path bench on the RTL.
- The top has 47 clusters where the plan gave about 40, since the east
  strip's port buffers needed a column of their own, and its farthest
  logic cell is 44.6 um from a spare of each kind against 45 um.
- Release 1.3's lane keeps release 1.0's constraints on its ret reset
  synchronizer's first stage, listed with its reason. Release 1.4's lane
  times it at its cause with a constraint change only, and meets it.
- The spare control bits clear 8 core_clk cycles after the configuration
  reset is asserted just after a cfg_clk edge, exactly the bound that the
  interface gives; in release 1.4 bit 4N clears one cycle later, within
  the interface's bound of 9, which the spare path bench holds it to.
- CREDIT_WAIT follows the specification's clear: while the clear is held
  at 1 the flag is cleared at every edge that does not set it, so a stall
  that begins and ends inside a held clear is not remembered once it
  ends (design review R24). Software should write the clear as 1 and then
  0 at once, as the testbench does.
- The top's spares left keep the reach with little to spare, 44.6 um
  against 45 um, as in release 1.4. Release 1.5's new lane has all 504 of
  its spares free, 18.0 um against 20 um.
- Each further bit of SPARE on the same routes needs a core_clk copy of
  its own at the top, as bit 4N has (design review R21), and one more
  cycle of latency.
- The timing of each leg of the status and clear paths in the runs
  document comes from the flow's own timing session with the lanes'
  views; sign-off times them among all paths and passes, but does not
  list them apart.
- The project's own equivalence target for release 1.4 (`make
  metal-equiv`) ended undecided on the lane in its one try, after 2,276 s.
  Equivalence of both levels is the sign-off command's check, in sign-off
  and in CI.
- The flow's own extraction reads the top's window -0.4 and -0.9 ps at SS
  in release 1.4 as in 1.3; both are listed in `tb/pending` for
  koto_crd_metal as well.
- Sign-off's mutant draws on release 1.5 leave two mutants of the corner
  turn alive through the top: 97 ('decoded_valid && advance' stuck at 1 in
  lane 0's consume) and 110 (the block of tile 0's slot 4 stuck open in
  lane 2). 97 can be seen at the ports: after a credit stall with both
  tiles full, its held codeword waits two edges in the first-slot stage,
  and the third burst after the stall comes 2 cycles late. A credits_link
  case that checks that spacing caught it in the simulator at 8 and 4
  decoders (commit 33aaf72), but it was not built in Verilator nor run in
  sign-off, so it was taken back out (commit after 33aaf72) and the
  released bench does not hold it. 110 cannot act by reasoning, since only
  slots 0 and 1 of a tile can be waiting while it is blocked; a bounded
  equivalence check ended undecided after 420 s. The other survivors are
  those of the locked proofs (lane 8, 90 and 95, top 26, under new
  numbers).
- For release 1.5, `make signoff`, `make eco-signoff`, `make lp-signoff`,
  `make spare-signoff` and `make metal-signoff` were not run again; the
  clean checkout rebuilt releases 1.0, 1.3 and 1.4 with the same final
  DEFs as before.
