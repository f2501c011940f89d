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

The pictures show release 1.3's routed top of run spare-top-5 and routed
lane of run spare-lane-6, made by `make picture`: the four lanes along the
east edge beside the strip of port buffers, the SRAM field of four columns
of eight macros facing two pin channels, and the crossbar column between
the field and the lanes.

## Status

Each release and the runs that signed it off are listed below. Every
release stays buildable by its own targets.

| Release | Commit | Change | Sign-off runs | Status |
|---|---|---|---|---|
| 1.0 | 857a7e1 | both levels, first layout | lane-signoff-6, top-signoff-5, lane-release-1, top-release-1 | signed off |
| 1.1 | cf1e6bb | STATUS.ERROR and ID version 2, by an ECO on 1.0's routed top | eco-signoff-1, eco-release-1 | signed off |
| 1.2 | f868ff6 | fill port's data stages clock-gated, top laid out anew (78.9 mW against 84.3 mW) | lp-signoff-3, lp-release-1 | signed off |
| 1.3 | 774db5d | spare cells at both levels and the SPARE register path, lane and top laid out anew | spare-lane-signoff-3, spare-top-signoff-3, spare-lane-release-1, spare-top-release-1 | signed off |

Release 1.3 is the tape-out base for changes in the metal layers alone
(specification, section 9). It takes release 1.2's RTL with `spare/rtl.patch`,
which adds the SPARE register at 0x50 and four spare pins each way on the
lane, and places clusters of spare cells over both levels inside release
1.0's frames. Nothing changes at the top's ports, and ID keeps version 2.
The comparisons between releases and the figures of earlier releases are
in the runs document, section 2.26.

## Targets

The targets of the specification are listed below against release 1.3's
figures, from `make spare-signoff` in a clean checkout at commit
774db5d. Skew is the spread of the late clock arrivals in a group at
one corner.

| Target | Limit | koto_lane | koto_crd and across the levels | Run |
|---|---|---|---|---|
| Setup at SS | 0 ps or more | +14.7 ps | +0.7 ps; flat across both levels +11.8 ps | spare-lane-signoff-3, spare-top-signoff-3, flat timing |
| Hold at SS and FF | 0 ps or more | +13.3 ps SS, +8.9 ps FF; shift +5.1 ps FF | +0.3 ps SS, +9.1 ps FF; shift +9.1 ps FF; flat +10.9 ps SS | spare-lane-signoff-3, spare-top-signoff-3, flat timing |
| Uncertainty | setup 20 ps core_clk, 40 ps cfg_clk; hold 8 ps | in the SDC | in the SDC | spare-lane-signoff-3, spare-top-signoff-3 |
| core_clk skew in a partition | 60 ps | 10.4 ps | 45.7 ps SS, 44.3 ps FF | flat timing |
| core_clk skew across levels | 120 ps | | 54.5 ps SS, 69.4 ps FF | flat timing |
| Insertion delay | 640 ps to any flop or fwd_clk pin | flops 238.7 ps from the lane's pin | flops at most 446.1 ps, fwd_clk at most 531.7 ps | flat timing |
| Lane launch window | ±35 ps at SS and FF | -21.8 to +20.0 ps SS, lane alone | flat -16.1 to +22.2 ps SS, -9.1 to +14.6 ps FF; margins through the lanes' views +0.29 to +0.57 ps early, +0.65 to +1.17 ps late SS, +11.5 to +11.8 ps early, +13.2 to +14.0 ps late FF | spare-lane-6, launch window, spare-top-signoff-3 |
| SLVT share | 32% of cells | 3.85% | 29.00% top, 9.03% whole design | SLVT share |
| Read latency without contention | 7 cycles | 6 cycles | | spare-top-signoff-3, bench +test=latency |
| Sustained throughput, fill one beat in four | 90% of peak a lane | 98.7% (lowest lane) | | spare-top-signoff-3, bench +test=workload |
| Static IR drop | 3% a rail (1.0% lane, 2.0% top) | 0.260% VDD, 0.325% VSS | 0.797% VDD, 0.759% VSS; summed 1.057% VDD, 1.084% VSS | spare-lane-signoff-3, spare-top-signoff-3, IR sum |
| Partition utilization | 72% at the start | 72.1% at the floorplan, 76.6% routed | | partition report |
| Channels and outline | 10 um; 8,177 um2 lane, 104,130 um2 top | release 1.0's outline, frozen | channels 5.0 um; release 1.0's frame and lane places, frozen | spare-lane-signoff-3, spare-top-signoff-3, partition report |
| Cells | about 66,000 a lane, 30,000 top (estimates) | 37,040 synthesized, 40,520 placed, of them 504 spares | 14,716 synthesized, 42,031 placed, of them 658 spares | spare-lane-signoff-3, spare-top-signoff-3, spare report |
| Power on the workload | at most 80 mW, from release 1.2 | 10.35 mW | 77.9 mW | spare-top-signoff-3 |
| Spare reach, each kind | 20 um lane, 45 um top | 17.3 um | 44.6 um | spare report |

Each lane's launch window at SS and FF, flat and through the lanes' views,
is listed in the runs document, section 2.28.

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
`.ci/run` in a fresh clone with an empty HOME passed 19 of 19 steps in
1,102 s at commit 774db5d, beside the clean sign-off runs, and in 811 s
at commit 714cd75 (runs document, section 2.28).

The main targets are listed below. Each sign-off target rebuilds its
release from the checkout and runs the whole sign-off and the project's
own checks. The sign-off targets of releases 1.1 to 1.3 start from
release 1.0's databases, so they follow `make signoff`.

| Release | Sign-off | Benches | Views | Negative cases |
|---|---|---|---|---|
| 1.0 | `make signoff` | `make bench`, `make bench-n4` | `make handoff-1.0`, `make view-check` | `flat-timing-negative`, `launch-window-negative`, `scan-shift-negative`, `targets-negative`, `flow-check-negative` |
| 1.1 | `make eco-signoff` | `make eco-bench` | `make handoff-1.1`, `make view-check-1.1` | `eco-bench-negative` |
| 1.2 | `make lp-signoff` | `make lp-bench`, `make lp-fill-bench` | `make handoff-1.2`, `make view-check-1.2` | `lp-fill-bench-negative`, `lp-checks-negative` |
| 1.3 | `make spare-signoff` | `make spare-bench`, `make spare-unit-bench` | `make handoff-1.3`, `make view-check-1.3` | `spare-report-negative` |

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
in full in the runs document, section 2.26, and those of release 1.3 in
sections 2.27 and 2.28.

- The window through the lanes' views is the tightest target. Sign-off
  gives it +0.29 to +0.57 ps on the early side and +0.65 to +1.17 ps on
  the late side at SS in release 1.3, against about 2 ps in releases 1.0
  to 1.2, after the new lane needed other launch cells to meet it. The
  flow's own extraction reads -0.4 and -0.9 ps there (listed in
  `tb/pending`), and the launch window report's own estimate through the
  views, which it does not judge, reads -0.9 to +0.2 ps.
- Release 1.3's top has 3,805 more placed cells than release 1.2's, of
  them 658 spares, with 0.6% less cell area.
- Mutants 8 and 90 (lane) and 26 (top) survive and their proofs end
  undecided. Mutant 95 cannot be seen through the top.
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
  pins away, and no mutant of sign-off's draw can reach the path.
- The top has 47 clusters where the plan gave about 40, since the east
  strip's port buffers needed a column of their own, and its farthest
  logic cell is 44.6 um from a spare of each kind against 45 um.
- Release 1.3's lane keeps release 1.0's constraints on its ret reset
  synchronizer's first stage, listed with its reason; timing it at its
  cause was not tried.
- The spare control bits clear 8 core_clk cycles after the configuration
  reset is asserted just after a cfg_clk edge, exactly the bound that the
  interface gives.
