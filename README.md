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

<img src="doc/koto_crd.png" alt="Routed top level" width="240">

The picture shows the routed top level of run top-final-15, made by `make
picture`: the four lanes stacked along the east edge with the strip of
port buffers beside them, the SRAM field of four columns of eight macros
facing two pin channels, and the crossbar column between the field and
the lanes.

**Status: not signed off.** The lane partition `koto_lane` passes its
whole sign-off run (SIGNOFF PASS, run lane-signoff-4 at commit a558445).
Its layout has not changed since; the bench gained tests afterwards, and
the lane's whole run was not made again with them. The top `koto_crd`
reaches a routed layout and GDS, and its whole run (top-signoff-3, on the
layout top-final-15 at commit 6e762a2) ends SIGNOFF OPEN: 26 checks pass,
and placement, slack and the electrical rules fail on the items below,
each listed with its figure and cause in `signoff/pending`.

- The launch window through the lanes' timing views: -5.8 ps (setup side)
  and -10.8 ps (hold side) at SS. A view gives no credit for the clock path
  that the stream and fwd_clk share inside a lane. Flat timing across both
  levels puts every lane's window within -31.1 to +26.0 ps at SS and -20.3
  to +14.9 ps at FF.
- Shift-mode hold at two lanes' scan inputs: -9.1 ps at FF. The router's
  routed repair stops with an internal error when the shift mode is
  loaded, so that mode is repaired at the clock tree only.
- Slew: 14 pins over 320 ps at SS, the worst 526 ps on a net where one
  small buffer drives ten loads over 173 um.
- One AXI output, s_axi_rdata[12], without its port buffer.
- 30 configuration cells outside their placement fence, which grew too
  small once it held the cfg-to-core copies.

Every register-to-register path of the top meets setup and hold at SS and
FF, and DRC, LVS, static IR, power (84.7 mW on the workload), clocks,
crossings, equivalence, the bench, coverage (99.7% of lines, 99.6% of
branches) and mutants (29 of 30 caught, 20 of 20 in control) pass.

The project's own checks, run by `make signoff`, pass for the scan shift
simulation through all 40 chains, the summed static IR drop, the SLVT
share and the partition figures. Flat timing across both levels, on
top-final-15, puts every lane's launch window within ±35 ps at SS and FF
at the top's pins and meets insertion and skew, but misses shift-mode hold
by 7.3 ps at FF at the lanes' scan inputs. The RTL is frozen, and section
7.1 of the specification gives the outline that follows from it.

## Targets

The targets of the specification are listed below against what has been
measured. Skew is the spread of the late clock arrivals in a group at one
corner, the clock tree's own skew, since the budgets carry the 5% derate
apart from it.

| Target | Limit | koto_lane | koto_crd and across the levels | Run |
|---|---|---|---|---|
| Setup at SS | 0 ps or more | +13.7 ps | registers +5.4 ps flat; stream ports through the views -5.8 ps | lane-signoff-4, flat timing and top-signoff-3 on top-final-15 |
| Hold at SS and FF | 0 ps or more | +9.0 ps functional, +4.9 ps shift at FF | registers +3.9 ps at SS flat; stream ports through the views -10.8 ps; shift -9.1 ps at FF (-7.3 ps flat) | lane-signoff-4, top-signoff-3, flat timing |
| Uncertainty | setup 20 ps core_clk, 40 ps cfg_clk; hold 8 ps | in the SDC, sdc check passes | in the SDC, sdc check passes | lane-signoff-4, top-signoff-3 |
| core_clk skew in a partition | 60 ps | 13.3 ps | 60.0 ps at SS, 40.8 ps at FF | flat timing on top-final-15 |
| core_clk skew across levels | 120 ps | | 72.0 ps at SS, 69.7 ps at FF | flat timing on top-final-15 |
| Insertion delay | 640 ps to any flop or fwd_clk pin | flops 242 ps from the lane's pin | flops at most 454 ps, fwd_clk at most 563 ps at its port, lane pins 207 to 212 ps | flat timing on top-final-15 |
| Lane launch window | +/-35 ps at SS and FF | -26.1 to +16.0 ps SS, -17.7 to +11.7 ps FF | flat: -31.1 to +26.0 ps SS, -20.3 to +14.9 ps FF; through the views it misses by 5.8 and 10.8 ps at SS | lane-final-5, flat timing and top-signoff-3 on top-final-15 |
| SLVT share | 32% of cells | 3.6% | 28.5% in the top, 8.4% over the whole design | vt-share on lane-final-5 and top-final-15 |
| Read latency without contention | 7 cycles | 6 cycles | | bench, +test=latency |
| Sustained throughput, fill one beat in four | 90% of peak a lane | 98.7% (lowest lane) | | bench, +test=workload, in top-signoff-3 |
| Static IR drop | 3% a rail (1.0% lane, 2.0% top) | 0.32% VDD, 0.36% VSS | 1.30% VDD, 1.11% VSS; summed 1.62% and 1.47% | lane-signoff-4, top-signoff-3, ir-sum |
| Partition utilization | 72% at the start | 71.9% at the floorplan, 75.6% routed | | floorplan, partition-report |
| Channels between partitions | 10 um at most | 5.0 um | | partition-report |
| Cells | about 66,000 a lane, 30,000 top (estimates) | 36,790 synthesized, 39,814 placed | 14,597 synthesized, 37,996 placed | lane-signoff-4, top-signoff-3 |

## Building and testing

The test command, which CI runs through `.ci/run`, is

    make ci

It runs the sign-off command's lock, design, bench, mutant and coverage
checks at both levels, the layout flow of both levels through detailed
routing, the early sign-off checks on each placed layout, the equivalence
proof of each level's routed netlist against the RTL, and the checks of the
floorplan and of the flow's results against `signoff/pending`. It ends with
a line that counts the steps that passed and failed.

`make signoff` rebuilds every level, runs the whole sign-off of both and
then the project's own checks: `flat-timing` (flat timing across the
levels, with the launch window, insertion and skew), `scan-shift`,
`ir-sum`, `vt-share` and `partition-report`. A level's step passes only on
SIGNOFF PASS. It takes about three hours on eight threads, most of it in
the top's mutant and DRC checks. Each own check has a negative target that
feeds it a bad input (`flat-timing-negative`, `scan-shift-negative`,
`targets-negative`).
Other targets: `make bench` (every bench run in Verilator), `make model`
(reference model self-test and test cases), `make lane-place`,
`make lane-final`, `make top-place`, `make top-final`, `make equiv`,
`make picture`.

Tools needed: the `signoff` command (the project's sign-off), OpenROAD
flow scripts in `$FLOW_HOME` with the ASAP7 platform, Verilator, Python 3,
and the synthesis, layout, simulation and equivalence tools named in
`tools/README.rst`, which also gives their versions and the step each runs.

## RTL freeze

The RTL is frozen at commit 6e762a2. The last RTL change before it,
commit cf9331b, gave the arbiter its own copy of the fill's pair writes.
The outline that the frozen RTL gives at 72% partition utilization, a lane
of 90.40 x 90.45 um and a die of 273.13 x 381.24 um, is derived in section
7.1 of the specification. Any later RTL change needs a reason from a
report, a review or a failing test.

## Contents

| Folder | Contents |
|---|---|
| `rtl/` | SystemVerilog: `common/` wrappers, `lane/` the lane partition, `top/` the top level |
| `sim/` | simulation model of the SRAM macro |
| `model/` | Python reference model and the test-case generator |
| `tb/` | top-level testbench, unit benches in `tb/unit/`, scan shift bench in `tb/scan/` |
| `tests/cases/` | generated stimulus and expected streams |
| `constraints/` | SDC by level and mode, and the lane exceptions for flat timing |
| `flow/` | floorplan, power grid, scan, clock-tree, layout and flat-timing scripts by level |
| `tools/` | tool command lines, synthesis and routed-repair scripts, tool notes |
| `signoff/` | sign-off configurations, limits and the pending list |
| `designs/` | design descriptions for the sign-off command |
| `doc/` | datasheet, interface, integration notes, design review |
| `runs/` | table and records of the runs, sign-off figures |
| `scripts/` | floorplan, flow-result, scan-chain, flat-timing, IR, SLVT and partition checks |
