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

**Status: signed off, releases 1.0, 1.1 and 1.2.** Release 1.2 lowers
the top's power on the sustained workload from 84.3 mW to 78.9 mW, with
nothing changed at the ports or in any register that firmware reads (ID
keeps version 2). The fill port's three data stages, 768 flops that loaded
in every cycle while the workload fills a beat in four cycles on average,
now load only when they hold a beat, through twelve clock gates enabled by
fill_valid and by the pair-write registers (specification, sections 4.2
and 8.7). `lp/rtl.patch` is applied after release 1.1's patches to a copy
of the sources, and the top is laid out anew in release 1.0's frame: the
same die, ports, pin shapes and order, lane and SRAM places and power
grid, and release 1.0's lanes. Its constraints add a clock to each reset
port, so the reset synchronizers' first stages are timed at their cause.
A scripted step on the routed top sizes the cells on paths within 5 ps of
setup and brings the SLVT share back to 29% (runs document, section
2.23). Release 1.1 adds ERROR to STATUS, a bit a lane that reads 1 while
that lane's MALFORMED count is not 0, and version 2 in ID (interface,
sections 3 and 3.1), by an ECO on release 1.0's routed top (runs
document, section 2.20). Release 1.0's and 1.1's RTL, flow scripts,
constraints and locked limits are unchanged, and `make signoff` and
`make eco-signoff` still rebuild and sign them off.

From one clean checkout at commit f868ff6, `make signoff` gave SIGNOFF
PASS at `koto_lane` and `koto_crd` for release 1.0 with every own check
passing (8 of 8 steps, 46 minutes on eight threads). `make eco-signoff`
gave SIGNOFF PASS for release 1.1 (`koto_crd_eco`, 7 of 7 steps), and
`make lp-signoff` gave SIGNOFF PASS for release 1.2 (run lp-signoff-3,
configuration `signoff/koto_crd_lp.toml`, which includes the top's locked
limits and a goal of at most 80 mW) with all 12 steps passing, the own
checks on the new top among them. The release run on `koto_crd_lp`
passed (lp-release-1). Release 1.0 is commit 857a7e1, release 1.1 is
commit cf1e6bb and release 1.2 is commit f868ff6; the commits after it
mend two negative-case targets and add documents and records (runs
document, section 2.25).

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

Release 1.2 against release 1.1 is listed below, from the sign-off runs
eco-signoff-2 and lp-signoff-3 and the own checks of `make eco-signoff`
and `make lp-signoff` in one clean checkout at commit f868ff6. Power is
split by part from each sign-off's instance table by
`scripts/power_split.py`, with each lane at its own run's 10.5 mW.

| Figure | 1.1 | 1.2 |
|---|---|---|
| Setup, func SS and FF | +1.9, +14.9 ps | +2.0, +15.0 ps |
| Hold, func SS and FF | +2.1, +5.0 ps | +2.1, +5.8 ps |
| Setup, shift SS and FF | +515.8, +462.5 ps | +526.5, +456.9 ps |
| Hold, shift SS and FF | +28.3, +5.0 ps | +35.1, +5.8 ps |
| Flat setup and hold, func SS; hold func FF | +9.3, +12.5; +8.3 ps | +9.3, +12.5; +7.0 ps |
| Window margin through the lanes' views, SS | +0.8 to +1.2 ps | +0.9 to +1.2 ps |
| Window margin flat, SS and FF | +12.3, +18.1 ps | +12.4, +18.2 ps |
| core_clk skew in the top, flat, SS and FF | 56.3, 27.1 ps | 43.5, 28.9 ps |
| Insertion, flops and fwd_clk at SS (limit 640 ps) | 457.0, 530.4 ps | 460.1, 527.8 ps |
| Synthesized and placed cells, cell area | 15,432, 38,208, 5,521.3 um2 | 14,554, 38,226, 5,574.6 um2 |
| SLVT share, top and whole design | 29.23%, 8.51% | 29.00%, 8.46% |
| Static IR drop, top VDD; summed VDD and VSS | 1.133%; 1.398%, 1.324% | 1.305%; 1.570%, 1.514% |
| Power on the workload, whole top | 84.3 mW | 78.9 mW (goal 80 mW) |
| of it: lanes, SRAMs | 42.0, 19.5 mW | 42.0, 19.5 mW |
| of it: top's standard cells | 22.7 mW | 17.3 mW |
| of it: fill port, bank pairs, crossbar | 10.1, 2.7, 2.2 mW | 4.6, 2.7, 2.3 mW |
| of it: clock buffers, hold buffers, other buffers | 3.2, 0.9, 2.2 mW | 3.4, 0.9, 1.8 mW |

The 1.1 column's power split is that of release 1.0's top (top-signoff-5),
since the ECO changed six read data cones and the totals agree to 0.1 mW.
The summed IR drop of 1.2 rises with the new placement of the same grid
and stays under its 3% limit.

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

Power on the sustained workload is 10.5 mW a lane and, for the top with
its lanes, 84.3 mW in release 1.0: 42.0 mW in the four lanes, 19.5 mW in
the 32 SRAMs, an estimate since the SRAM model is typical only, and
22.7 mW in the top's standard cells. Release 1.2 draws 78.9 mW. Coverage is 99.5% of lines and 99.4% of branches at the lane and 99.7% and 99.6% at the top, and the
mutant checks catch 29 of 30 at each level, and 18 of 20 (lane) and 20 of 20 (top) in control logic.

## Open items and weaknesses

Nothing fails in either level's sign-off. The items below are open or
weak, each recorded in the runs document.

- The window through the lanes' views is met with 1.9 ps to spare at SS in
  sign-off (0.8 ps in the flow's own extraction, 0.9 ps in release 1.2).
  Flat timing across both levels leaves at least 12.3 ps a side.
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
  on any other. Releases 1.0 and 1.1 keep the reset synchronizers' first
  stages on it, since a clock on the reset ports changes the released
  layouts that the ECO of release 1.1 starts from (runs document, section
  2.21). Release 1.2 times them at their cause, and its list
  (`constraints/koto_crd_lp.unconstrained.toml`) no longer holds them.
- Release 1.2's fill port bench (`tb/unit/koto_fill_port_tb.sv`) runs on
  the RTL, in sign-off as an extra bench and in `make lp-fill-bench`, and
  not on the netlists. The locked bench's reset_core and refill runs cover
  the netlists in the gate simulation of lp-signoff-3. The bench fails on
  enables cleared by the asynchronous core reset (`make
  lp-fill-bench-negative`). An enable pipeline cleared by the port's
  synchronous reset copy, the case that design review R12 names, cannot be
  seen at the ports, because that copy reaches the fill path only after
  the last data stage has loaded.
- Sign-off's mutant draw on release 1.2 put one mutant in the fill port,
  in its address hash (caught), and none in the new enables, which rest on
  the fill port bench and the locked bench's fill and reset runs.
- Release 1.2's routed repair read setup 11 ps better on its working
  parasitics than the final extraction, and the new layout's repairs took
  SLVT for 35.1% of the top's cells. A scripted step on the routed top
  sizes the cells on the late paths and swaps SLVT cells with slack to LVT
  (runs document, section 2.23). The summed IR drop of release 1.2 is
  1.57% VDD against 1.40% in 1.0, with the same grid.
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
design and bench checks, its stage and its flow check. Release 1.2 adds its
lock, design and bench checks with the fill port bench and its negative
case, its top through detailed routing and the sizing step, and its flow
check. `.ci/run` in a fresh clone with an empty HOME passed all 15 steps
in 1,103 s at commit cd4e89e, run beside the sign-off runs of release 1.2.

`make signoff` rebuilds every level, runs the whole sign-off of both (a
level passes only on SIGNOFF PASS) and then the project's own checks:
`flat-timing` (flat timing across the levels with insertion and skew),
`launch-window` (each lane's window at SS and FF), `scan-shift` (the scan
shift simulation through all 40 chains), `ir-sum`, `vt-share` and
`partition-report`. `make signoff SIGNOFF_FLAGS=--record` also writes the
figures into `runs/signoff.csv`. It took 46 minutes on eight threads
from a clean checkout at commit f868ff6. Each own check has a negative target that feeds it a
bad input (`flat-timing-negative`, `launch-window-negative`,
`scan-shift-negative`, `targets-negative`, `flow-check-negative`).

`make eco-signoff` rebuilds release 1.1 after release 1.0's databases:
the patched sources, the ECO on the routed top (`make eco-final`), the
ECO's whole sign-off and the own checks on the ECO'd top. It took 33
minutes after `make signoff`, beside `make lp-signoff`. `make eco-bench` runs the bench on the
patched sources and `make eco-bench-negative` runs its error test on
release 1.0's RTL, where it must fail.

`make lp-signoff` rebuilds release 1.2 after release 1.0's top, whose
ports it takes: the patched sources, the new top's layout (`make
lp-final`), its whole sign-off and the own checks on it, which are flat
timing with insertion and skew, the launch window, the scan shift through
all 40 chains, the IR sum, the SLVT share, the partitions, release 1.0's
frame (`scripts/compare_frame.py`), the fill gates' timing and the power
by part (`scripts/power_split.py`). It took 39 minutes after `make
signoff`, beside `make eco-signoff`. `make lp-bench` and `make
lp-fill-bench` run the benches on the patched sources, and
`lp-fill-bench-negative` and `lp-checks-negative` feed the release's
checks bad inputs.

`make handoff` writes the hand-off views of both levels into
build/handoff (GDS, LEF, Liberty of both modes at SS, TT and FF, netlists,
SPEF, the SDC of both modes and a manifest), those of release 1.1 into
build/handoff-1.1 and those of release 1.2 into build/handoff-1.2, and
`make view-check`, `make view-check-1.1` and `make view-check-1.2`
compare the top's timing views with its own layout. Other targets: `make bench`, `make model`,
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
| `eco/` | release 1.1's patches to the RTL and the testbench |
| `lp/` | release 1.2's patch to the RTL, and the bad variant that its fill port bench must fail on |
| `constraints/` | SDC by level and mode |
| `lint/` | lint waivers, each with its reason |
| `flow/` | floorplan, power grid, scan, clock-tree, layout, flat-timing and hand-off scripts by level |
| `tools/` | tool command lines, synthesis, routed-repair and shift-hold scripts, tool notes |
| `signoff/` | sign-off configurations and limits |
| `designs/` | design descriptions for the sign-off command |
| `doc/` | datasheet, interface, integration notes, design review |
| `runs/` | table and records of the runs, sign-off figures |
| `scripts/` | floorplan, flow-result, scan-chain, flat-timing, launch-window, IR, SLVT, partition and cell-count checks |
