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

The pictures show the routed top level of run top-final-22 and the routed
lane of run lane-final-7, made by `make picture`: the four lanes stacked
along the east edge with the strip of port buffers beside them, the SRAM
field of four columns of eight macros facing two pin channels, and the
crossbar column between the field and the lanes.

**Status: signed off, releases 1.0 and 1.1.** Release 1.1 adds ERROR to
STATUS, a bit a lane that reads 1 while that lane's MALFORMED count is not
0, so that one read tells firmware whether any lane has decoded a
malformed block, and reads 2 in ID's version field (interface, sections 3
and 3.1). The lanes do not change. It is an ECO on release 1.0's routed
top: `eco/rtl.patch` and `eco/tb.patch` are applied to a copy of the
sources, the patched top is synthesized, and the six read data registers'
cones that changed are copied into 1.0's final database, with 141 cells
added, 37 swept, no released cell moved and 329 nets routed again (runs
document, section 2.20). Release 1.0's RTL, flow scripts and locked limits
are unchanged, and `make signoff` still rebuilds and signs it off.

From one clean checkout at commit cf1e6bb, `make signoff` gave SIGNOFF
PASS at `koto_lane` and `koto_crd` for release 1.0 with every own check
passing (8 of 8 steps, 100 minutes on eight threads), on final DEFs equal
to those of lane-final-7 and top-final-22 byte for byte. `make
eco-signoff` then rebuilt the ECO on that database and gave SIGNOFF PASS
for the ECO'd top (run eco-signoff-1, configuration
`signoff/koto_crd_eco.toml`, which includes the top's locked limits), with
every own check passing on it, and the release run on the ECO
configuration passed (eco-release-1). Release 1.0 is commit 857a7e1 and
release 1.1 is commit cf1e6bb; the commits after it add documents,
records and the CI package list only. The release runs of 1.0 (lane-
release-1 and top-release-1) are recorded in the runs document, section
2.19.

## Targets

The targets of the specification are listed below against what has been
measured. The sign-off figures come from one `make signoff` from a clean
checkout at commit 857a7e1, which rebuilt both levels (lane-final-7 and
top-final-22, whose final DEFs match the earlier runs of those names byte
for byte) and ran the whole sign-off of the lane (lane-signoff-6) and of the
top (top-signoff-5) and the project's own checks. The same run at commit
cf1e6bb rebuilt the same DEFs and gave the same figures. Release 1.1's
figures follow the table. Skew is the spread of the late clock arrivals in
a group at one corner.

| Target | Limit | koto_lane | koto_crd and across the levels | Run |
|---|---|---|---|---|
| Setup at SS | 0 ps or more | +14.7 ps | +1.9 ps in any mode, at the stream ports through the lanes' views; flat across both levels +9.3 ps | lane-signoff-6, top-signoff-5, flat-timing |
| Hold at SS and FF | 0 ps or more | +14.5 ps SS, +7.8 ps FF functional; +5.8 ps shift at FF | +2.1 ps at SS (stream ports through the lanes' views); +5.0 ps at FF in both modes; flat +12.5 ps at SS, shift +8.3 ps at FF | lane-signoff-6, top-signoff-5, flat-timing |
| Uncertainty | setup 20 ps core_clk, 40 ps cfg_clk; hold 8 ps | in the SDC, sdc check passes | in the SDC, sdc check passes | lane-signoff-6, top-signoff-5 |
| core_clk skew in a partition | 60 ps | 12.8 ps | 56.3 ps at SS, 27.1 ps at FF | flat-timing |
| core_clk skew across levels | 120 ps | | 56.3 ps at SS, 55.7 ps at FF | flat-timing |
| Insertion delay | 640 ps to any flop or fwd_clk pin | flops 240 ps from the lane's pin | flops at most 457 ps, fwd_clk at most 530 ps at its port, lane pins 209 to 212 ps | flat-timing |
| Lane launch window | +/-35 ps at SS and FF | -20.5 to +19.6 ps SS (lane alone) | at the top's pins, flat: -14.5 to +21.7 ps SS, -8.9 to +13.0 ps FF; through the lanes' views, as sign-off times them: +1.9 ps late side, +2.1 ps early side at SS | lane-final-7, launch-window, top-signoff-5 |
| SLVT share | 32% of cells | 3.5% | 29.2% in the top, 8.5% over the whole design | vt-share |
| Read latency without contention | 7 cycles | 6 cycles | | bench, +test=latency |
| Sustained throughput, fill one beat in four | 90% of peak a lane | 98.7% (lowest lane) | | bench, +test=workload |
| Static IR drop | 3% a rail (1.0% lane, 2.0% top) | 0.28% | 1.13% VDD, 1.05% VSS; summed 1.40% VDD and 1.32% VSS | lane-signoff-6, top-signoff-5, ir-sum |
| Partition utilization | 72% at the start | 71.9% at the floorplan, 75.6% routed | | floorplan, partition-report |
| Channels between partitions | 10 um at most | 5.0 um | | partition-report |
| Outline | 8,177 um2 lane, 104,130 um2 top | 8,176.3 um2 | 104,128.8 um2 | lane-signoff-6, top-signoff-5 |
| Cells | about 66,000 a lane, 30,000 top (estimates) | 36,790 synthesized, 39,784 placed | 14,651 synthesized, 38,104 placed | lane-signoff-6, top-signoff-5 |

Release 1.1 against release 1.0 is listed below, from the sign-off runs
top-signoff-5 and eco-signoff-1 in one clean checkout at commit cf1e6bb and
from the own checks of `make signoff` and `make eco-signoff` there. Slack
is the sign-off command's worst in each mode and corner.

| Figure | 1.0 | 1.1 |
|---|---|---|
| Setup, func SS and FF | +1.9, +14.9 ps | +1.9, +14.9 ps |
| Hold, func SS and FF | +2.1, +5.0 ps | +2.1, +5.0 ps |
| Hold, shift SS and FF | +28.3, +5.0 ps | +28.3, +5.0 ps |
| Window margin through the lanes' views, SS | +0.8 to +1.2 ps | +0.8 to +1.2 ps |
| Window margin flat, SS and FF | +12.3, +18.1 ps | +12.3, +18.1 ps |
| core_clk skew, flat, SS | 56.3 ps | 56.3 ps |
| Placed cells, cell area | 38,104, 5,511.7 um2 | 38,208, 5,521.3 um2 |
| Static IR drop summed, VDD and VSS | 1.398%, 1.324% | 1.398%, 1.324% |
| Power on the workload | 84.3 mW | 84.3 mW |
| SLVT share, whole design | 8.48% | 8.51% |
| ECO size: cells added, removed, moved; nets rerouted | | 141, 37, 0; 329 (goals 150, 0, 400) |

Each lane's launch window, flat across both levels and through the
lanes' views, is written by `make launch-window` into
build/launch_window, and by `make eco-signoff` for release 1.1 into
build/signoff-eco/launch_window. Release 1.1 gives the same figures as
1.0 in every cell of the table below, which is the summary for the final
layouts.

<!-- launch window table, written by make launch-window-table -->

The launch window of each lane in run top-signoff-5, make signoff on top-
final-22 (commit 857a7e1) is listed below. Offsets count from the lane's
fwd_clk edge at the top's pins, before uncertainty, and the margins to the
35 ps window keep 8 ps of uncertainty on the early side and 1 ps on the late
side. The first margins are flat across both levels, the others through the
lanes' timing views as the top's sign-off times the stream.

| Lane | Corner | Earliest bit | Latest bit | Margin early, late | Through the views, margin early, late |
|---|---|---|---|---|---|
| lane0 | SS | -14.3 ps, out_data[117] | +21.4 ps, out_data[87] | +12.7, +12.6 ps | +1.2, +1.2 ps |
| lane1 | SS | -14.4 ps, out_data[117] | +21.3 ps, out_data[27] | +12.6, +12.7 ps | +0.9, +1.1 ps |
| lane2 | SS | -14.3 ps, out_data[121] | +21.7 ps, out_data[123] | +12.7, +12.3 ps | +1.1, +0.8 ps |
| lane3 | SS | -14.5 ps, out_data[117] | +21.4 ps, out_data[26] | +12.5, +12.6 ps | +1.0, +1.1 ps |
| lane0 | FF | -8.7 ps, out_data[78] | +12.8 ps, out_data[123] | +18.3, +21.2 ps | +11.1, +14.1 ps |
| lane1 | FF | -8.9 ps, out_data[47] | +12.7 ps, out_data[123] | +18.1, +21.3 ps | +10.7, +14.1 ps |
| lane2 | FF | -8.7 ps, out_data[67] | +13.0 ps, out_data[123] | +18.3, +21.0 ps | +11.0, +13.8 ps |
| lane3 | FF | -8.8 ps, out_data[46] | +12.7 ps, out_data[123] | +18.2, +21.3 ps | +10.8, +14.2 ps |

<!-- end of launch window table -->

Power on the sustained workload is 10.5 mW a lane and 84.3 mW for
the top with its lanes, 61.6 mW of it in the SRAMs, an estimate since the SRAM model is typical only. Coverage is 99.5% of lines and 99.4% of branches at the lane and 99.7% and 99.6% at the top, and the
mutant checks catch 29 of 30 at each level, and 18 of 20 (lane) and 20 of 20 (top) in control logic.

## Open items and weaknesses

Nothing fails in either level's sign-off. The items below are open or
weak, each recorded in the runs document.

- The window through the lanes' views is met with 1.9 ps to spare at SS in
  sign-off (0.8 ps in the flow's own extraction). Flat timing across both
  levels leaves at least 12.3 ps a side.
- Mutants 8 and 90 (lane) and 26 (top) survive, each argued in its patch
  in `tb/mutants/`, and their proofs (`make mutant-proofs`) end undecided,
  which the target counts as a failure. Mutant 95 (lane) differs at the
  lane's own ports; through the top at eight decoders the bench cannot see
  it, which nothing proves. The mutant checks pass their bars all the same.
- The four-decoder bench (`make bench-n4`, which now runs the latency
  test) is not part of CI or `make signoff`, since its own simulator build
  takes about 17 minutes on two threads.
- The scan shift simulation has no delays, so it checks the chains'
  order and polarity, not their timing, which sign-off checks.
- The flow's own timing check names every unconstrained endpoint in a
  list a level under `constraints/`, each group with its reason, and fails
  on any other. The reset synchronizers' first stages stay on it: a clock
  on the reset ports would time them at their cause, but it changes the
  released layouts that the ECO of release 1.1 starts from (runs
  document, section 2.21).
- The SPEF of every corner comes from the platform's one set of
  extraction rules.
- Release 1.1's error test reaches MALFORMED counts of 2^n for n up to 8,
  so a fault that drops one of bits 9 to 15 from ERROR would pass it, and
  saturation at 65,535 is not simulated. A lag of ERROR behind MALFORMED
  by a cycle cannot be seen at the ports, since the specification gives no
  cycle at which MALFORMED changes.
- The ECO's new cones meet setup because their synthesis has a bound of
  its own (`constraints/koto_crd.eco_synth.sdc`); without it synthesis
  builds them for area and they miss by 2.2 ps at SS (runs document,
  section 2.20). Its [frozen] exceptions name the cells that the ECO
  sweeps from release 1.0's layout, so they hold only while make rebuilds
  that layout unchanged.
- The locked cell limits (132,000 and 60,000) are twice the requirements'
  estimates, and ret_clk, fwd_clk and scan_clk carry 1 ps of setup
  uncertainty where the limits give 0, which sign-off refuses.

## Building and testing

The test command, which CI runs through `.ci/run`, is

    make ci

It runs, side by side on the machine's cores, lint, the sign-off
command's lock, design, bench, mutant and coverage checks at both levels,
the layout flow of both levels through detailed routing, the early
sign-off checks on each placed layout, the equivalence proof of each
level's routed netlist against the RTL, and the checks of the floorplan and
of the flow's results against the open items in `tb/pending`. It ends with a line that
counts the steps that passed and failed. Release 1.1 adds the ECO's lock,
design and bench checks, its stage and its flow check. `.ci/run` in a fresh
clone with an empty HOME passed all 12 steps in 1,545 s at commit 21352f0,
run beside the sign-off runs of release 1.1.

`make signoff` rebuilds every level, runs the whole sign-off of both (a
level passes only on SIGNOFF PASS) and then the project's own checks:
`flat-timing` (flat timing across the levels with insertion and skew),
`launch-window` (each lane's window at SS and FF), `scan-shift` (the scan
shift simulation through all 40 chains), `ir-sum`, `vt-share` and
`partition-report`. `make signoff SIGNOFF_FLAGS=--record` also writes the
figures into `runs/signoff.csv`. It took 100 minutes on eight threads
from a clean checkout. Each own check has a negative target that feeds it a
bad input (`flat-timing-negative`, `launch-window-negative`,
`scan-shift-negative`, `targets-negative`, `flow-check-negative`).

`make eco-signoff` rebuilds release 1.1 after release 1.0's databases:
the patched sources, the ECO on the routed top (`make eco-final`), the
ECO's whole sign-off and the own checks on the ECO'd top. It took 56
minutes after `make signoff`. `make eco-bench` runs the bench on the
patched sources and `make eco-bench-negative` runs its error test on
release 1.0's RTL, where it must fail.

`make handoff` writes the hand-off views of both levels into
build/handoff (GDS, LEF, Liberty of both modes at SS, TT and FF, netlists,
SPEF, the SDC of both modes and a manifest) and those of release 1.1 into
build/handoff-1.1, and `make view-check` and `make view-check-1.1` compare
the top's timing views with its own layout. Other targets: `make bench`, `make model`,
`make lint`, `make lane-final`, `make top-final`, `make equiv`,
`make mutant-proofs`, `make picture`.

Tools needed: the `signoff` command (the project's sign-off), OpenROAD
flow scripts in `$FLOW_HOME` with the ASAP7 platform, Verilator, Python 3,
and the synthesis, layout, simulation and equivalence tools named in
`tools/README.rst`, which also gives their versions and the step each runs.

## RTL freeze

The RTL is frozen at commit 6e762a2. The outline that the frozen RTL gives
at 72% partition utilization, a lane of 90.40 x 90.45 um and a die of
273.13 x 381.24 um, is derived in section 7.1 of the specification and
stands in the limits as a goal on the die area. Any later RTL change needs a
reason from a report, a review or a failing test.

## Contents

| Folder | Contents |
|---|---|
| `rtl/` | SystemVerilog: `common/` wrappers, `lane/` the lane partition, `top/` the top level |
| `sim/` | simulation model of the SRAM macro |
| `model/` | Python reference model and the test-case generator |
| `tb/` | top-level testbench, unit benches in `tb/unit/`, scan shift bench in `tb/scan/`, mutant patches in `tb/mutants/`, open items in `tb/pending` |
| `tests/cases/` | generated stimulus and expected streams |
| `constraints/` | SDC by level and mode |
| `lint/` | lint waivers, each with its reason |
| `flow/` | floorplan, power grid, scan, clock-tree, layout, flat-timing and hand-off scripts by level |
| `tools/` | tool command lines, synthesis, routed-repair and shift-hold scripts, tool notes |
| `signoff/` | sign-off configurations and limits |
| `designs/` | design descriptions for the sign-off command |
| `doc/` | datasheet, interface, integration notes, design review |
| `runs/` | table and records of the runs, sign-off figures |
| `scripts/` | floorplan, flow-result, scan-chain, flat-timing, launch-window, IR, SLVT, partition and cell-count checks |
