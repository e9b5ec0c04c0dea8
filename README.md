# Londrina-CIP

Londrina-CIP is one channel of a four-channel fading-channel emulator for
satellite and high-speed-rail test sets, in IHP SG13G2 at 137.5 MHz. It takes
a 12-bit complex sample stream with an interleaved configuration byte stream
and resamples it for Doppler with a cubic Farrow resampler. Four hardened
partitions of two paths each delay the stream, fade it with a tap that a x32
polyphase upsampler and a cubic interpolator make from a coarse trajectory,
and multiply it. The top sums the eight paths, rounds the sum to 14 bits and
drives the DAC serializer macro at the top edge. The specification is
`doc/plan.rst`, the port and register behaviour `doc/interface.rst`, the
faults found in the specification and their fixes `doc/design_review.rst`, the
integration notes `doc/integration.rst` and the implementation report
`doc/implementation.rst`.

<img src="doc/layout_north_eco.png" alt="Release 1.3, routed: bottom row, four partitions, north region with the DAC macro at the top left" width="120">

## Status

The channel has four releases, each built into a folder of its own, as the
next table shows. Release 1.3 is the current release and the default build.

| release | arrangement | commit (RTL freeze) | build, levels | status | record |
|---|---|---|---|---|---|
| 1.3 | release 1.2 with the `CLEAR` packet, which clears `st_error` without a reset, as a functional ECO on release 1.2's routed top (specification, section 14.10; interface, section 13) | `e0b9cc9` (patches in `eco/`) | `build/north_eco`, `pathgroup_north`, `londrina_north_eco` | signed off | `runs/release_1_3.rst`, `runs/eco_clear.rst` |
| 1.2 | north: two paths per partition, 16 SRAMs, every lane passed through the partitions without a register, the top's logic beside the DAC macro (section 14) | `bc692eb` (`8c6543d`) | `build/north`, `pathgroup_north`, `londrina_north` | signed off | `runs/release_1_2.rst` |
| 1.1 | dual-path strip: two paths per partition, 16 SRAMs, registered lanes, the top's logic below the partitions (section 13) | `515ae49` (`3aba3b4`) | `build/dual`, `pathgroup_dual`, `londrina_dual` | not signed off in full: the top's utilization | `runs/release_1_1.rst` |
| 1.0 | strip: one path per partition, 12 SRAMs (sections 2 to 12) | `639b0a1` (`bcddf78`) | `build`, `pathgroup`, `londrina` | signed off, with the SRAM count open | `runs/release_1_0.rst` |

**Release 1.3 is signed off.** Its figures come from the release commit
`e0b9cc9`. A clone of it with `build/` empty ran `make signoff` in 5,436 s
(runs `eco-pg-signoff-1`, `eco-top-signoff-2`, `eco-checks-2`): SIGNOFF PASS
at `pathgroup_north` (29 checks) and `londrina_north_eco` (31 checks, with the
frozen table against release 1.2's routed top, the ECO's goals and the record
check), and every own check passing, the strict antenna check included. Both
GDS are equal byte for byte to the working tree's (runs `eco-top-signoff-1`
and `eco-checks-1`, whose figures the targets table gives), the partition's
to release 1.2's hand-off. In the same clone the release runs passed at both
levels (`eco-pg-release-1`, `eco-top-release-1`) and the 34 hand-off views
were built and compared with release 1.2's (`eco-handoff-1`). A second clone
rebuilt releases 1.0, 1.1 and 1.2 to GDS equal to their hand-offs
(`release-gds-5`), and CI passed in 790 s (`ci-12`) (record
`runs/release_1_3.rst`).

The ECO added 22 cells and removed 10 in release 1.2's top, and moved or
resized none: five registers take new next-state cones, two new registers
carry the clear pulse, and one new net crosses the strip in the TopMetal1
corridor beside the reset, scan enable and test mode. The partition is
release 1.2's, byte for byte. Every timing figure of the top is within a few
picoseconds of release 1.2's (`runs/eco_clear.rst`).

Closed in release 1.3, as in release 1.2: timing of both levels and flat, in
both modes at both corners, with the feedthrough budgets and the one-hop
lanes by name, the DAC macro's data pins, the partition clock pins within 0.1
ns, both die-area goals, both utilization targets, the 4.07:1 strip, the 16
SRAMs, latency and throughput, IR with the macro's straps, EM, DRC, LVS and
antennas, coverage and the mutant bars, and the hand-off views; and the ECO's
frozen table and goals.

The project's own checks are flat timing of both levels in both modes at both
corners with the DAC macro's data pins and the partition clock pins, the scan
shift through all four chains, the four-state reset simulation, the
floorplan checks of both routed levels, the DAC macro's keep-out, EM and IR
check, and the strict antenna check of both merged layouts. Three inputs are
estimates: the DAC macro's views, written from its requirement figures, the
SRAMs' fast timing views at -55 C, and the kit's nominal extraction rules,
scaled by 1.12 and 0.88 for the max and min RC corners.

## Targets

The next table gives each target of the requirements with the figure
measured on the final layouts of release 1.3 and the run that gave it, beside
the earlier releases. Figures in three parts are the partition's, the top's
and flat timing's; the partition's are release 1.2's, whose layout release
1.3 keeps.

| target | required | release 1.3 | run (1.3) | 1.2 | 1.1 | 1.0 |
|---|---|---|---|---|---|---|
| setup slack, slow corner, 5% OCV | 137.5 MHz (7.272 ns), 0.22 ns uncertainty | +0.232, +0.591, +0.230 ns | north-pg-signoff-5, eco-top-signoff-1, eco-checks-1 | +0.232, +0.591, +0.230 | +0.311, +0.252, +0.252 | +0.492, +0.271, +0.195 |
| hold slack, fast corner, 50 ps uncertainty | >= 0 | +0.068, +0.121, +0.057 ns (`func`), flat +0.015 ns (`shift`) | same | +0.068, +0.120, +0.056, +0.014 | +0.054, +0.056, +0.093 | +0.054, +0.044, +0.064 |
| scan shift | 25 MHz | flat setup +6.527 ns; chains of 3,037, 3,037, 3,039 and 3,016 flops flushed | eco-checks-1 | +6.528, 3,016 to 3,037 | +6.502 | +6.743 |
| DAC data pins (setup 1.5, hold 0.4 ns) | met | setup +2.998 ns, hold +0.170 ns | eco-checks-1 | +2.999, +0.170 | +3.198, +0.140 | +3.400, +0.142 |
| partition clock pins, slow and fast | within 0.1 ns (own target) | 0.031 and 0.024 ns apart | eco-checks-1 | 0.031, 0.023 | 0.028, 0.021 | 0.028, 0.021 |
| input delay on the link | 3.3 ns | in the constraints, met | eco-top-signoff-1 | met | met | met |
| latency, input to macro, less the delay | <= 20 cycles | 19 | bench in eco-top-signoff-1 | 19 | 20 | 19 |
| throughput | 1 sample per cycle | 1000 per 1000 cycles | bench in eco-top-signoff-1 | 1000 | 1000 | 1000 |
| size | about 82,000 cells | 135,478 logic cells (4 x 29,899 + 15,882 synthesized from the patched RTL), twice the paths | north-pg-signoff-5, eco-top-signoff-1 | 135,557 | 134,690 | 80,648 |
| SRAM macros | 16 | 16 | north-pg-signoff-5 | 16 | 16 | 12 (open) |
| outline | about 4:1 | 1,244.16 x 5,061.42 um, 4.07:1 | eco-top-signoff-1 | 4.07:1 | 4.00:1 | 3.91:1 |
| die-area goals, partition and strip | within the goal | 1,382,660 um2 (<= 1,383,000), 6,297,216 um2 (<= 6,305,000) | north-pg-signoff-5, eco-top-signoff-1 | met | met | met |
| utilization, partition and top | 54% of rows, 50% of free area | 53.7%, 50.3% | eco-checks-1 | 53.7%, 50.2% | 53.5%, 48.8% (open) | 53.8%, 50.1% |
| channels between partitions | <= 40 um | 15 um, no cells | eco-checks-1 | 15 um | 15 um | 15 um |
| static IR drop per rail, partition and top | 3% (1.5% per level) | 0.07%, 0.94%, DAC pins 9.79 and 11.32 mV | north-pg-signoff-5, eco-top-signoff-1, eco-checks-1 | same | 0.05%, 0.97% | 0.04%, 0.95% |
| DAC supply straps at 20 mA | within the LEF's DC limits | at most 7.21 mA per strap (limit 150), 2.49 mA per cut (limit 10) | eco-checks-1 | same | 7.25, 2.51 mA | 7.19, 2.49 mA |
| DRC, LVS, antennas | clean | 0 at both levels, strict antenna check 0 markers | eco-top-signoff-1, eco-checks-1 | 0 | 0 | 0 |
| coverage, mutants | 90%, 26 of 30, 14 of 20 | lines and branches 100%, mutants 30 of 30 and 20 of 20 | eco-top-signoff-1 | 100%, 100% | 100%, 100% | 99.7%, bars passed |

Release 1.2's figures come from runs `north-pg-signoff-5`, `north-top-signoff-5`
and `north-checks-4`, which its clean build repeated, release 1.1's from runs
`dual-pg-signoff-7`, `dual-top-signoff-5` and `dual-checks-5`, and release
1.0's from runs `pg-signoff-7`, `top-signoff-7` and `checks-7`. Each release's
record gives its runs in full.

## Open items and weaknesses

Releases 1.3 and 1.2 have no row in `signoff/pending`. The two rows there are
release 1.0's SRAM count (12 against 16) and release 1.1's top utilization
(48.8% against 50%, specification, section 13.4). The nearest to a miss are
the second draw of mutants at the top and the flat hold in `shift`.

Release 1.3:

- The ECO needs two new registers, not the one of the plan's first count, so that the clear meets the status register in the cycle of a decoder error (design review, row E3), and the resampler is unchanged, since it already reports an underrun in every cycle while the input is lost (row E1).
- The hand-off has no abstract or timing view of the top itself, as in release 1.2.
- The partition's hand-off constraints name the sign-off run that made them in their header, so they differ from release 1.2's in that line alone.

Releases 1.3 and 1.2:

- The second draw of mutants (seed 2) catches 25 of 30 at the top against the bar of 85% (run `north-top-mutants-3`); a draw at release 1.3 left the same five survivors. Survivors 5 and 29 are proved equal, and 0, 2 and 25 are proved equal at module level (`tests/mutants/prove_north.sh`, 7 minutes), 0 and 2 under the window rule that the interpolator asserts and the bench checks but no proof covers; the sign-off's own count still fails its bar (record `runs/mutants_north_seed2.rst`).
- Flat hold in `shift` at the fast corner is +0.015 ns, from the `scan_en` pin to two bottom row registers (run `eco-checks-1`).
- The partition's routed ECO stops at +0.105 ns in the flow, short of its 0.20 ns aim, while the sign-off reads +0.232 ns (run `north-pg-route-7`).
- The north region is clocked 0.40 to 0.43 ns after the partitions, within the budgets' 0.5 ns, and each feedthrough arc is timed against about 0.13 ns less than its 1.00 ns budget (run `north-checks-4`).
- The top's reset climbs 4.4 mm to the north region, so placement reads -2.37 ns until the clock-tree stage (run `north-top-route-1`).
- The partition stands at its die-area goal's 292 rows with 340 um2 to spare (run `north-pg-signoff-5`).

Every release:

- At two paths, the bench sees the meetings of both paths on the trajectory memory's port only through the outputs.
- The bench cannot give the SRAMs random contents at each reset, so the reload rule and the sign-off's gate-level runs from random memories stand in (design review, row S5).
- The clock spine's coupling to the partitions' Metal5 is not extracted at the top (design review, row C6, about 0.04 ns).
- Equivalence rests on random cycles for part of the compare points, at release 1.3 486 of 9,227 in the partition and 268 of 6,300 in the top (runs `north-pg-signoff-5`, `eco-top-signoff-1`).
- The kit's extra DRC rules and density are not run at a release above 10,000 cells, as the sign-off allows.
- Release 1.1's latency is exactly at its bound of 20 cycles, and at one path three mutants survive the draws.

## Building

The project needs the installed `signoff` command (the sign-off), the open
tools OpenROAD, OpenSTA, Yosys, KLayout, Verilator, Magic and Netgen, Python 3
with pytest, the IHP SG13G2 kit under `$PDK_ROOT`, and the team's synthesis,
layout, simulation and equivalence tools. The notes on those tools, their
versions and the step each runs are in `tools/README.rst`. `build/` holds
every result and is not part of the repository. `RELEASE` selects the release
of every target below, and without it release 1.3 is built.

| command | what it does |
|---|---|
| `bash .ci/run` | the CI test, which runs `make ci`: for each of the four releases side by side, the model's tests (`python3 -m pytest tests/model`, for release 1.3 on the patched sources) and the sign-off's lock, design, bench, coverage and mutant checks, and for release 1.2 the partition and the top through placement with their floorplan checks, the partition's equivalence proof and the sign-off's early checks of both levels |
| `make` | both levels of the release to GDS; for release 1.3, release 1.2's database in `build/north`, the patched sources and the ECO in `build/north_eco` |
| `make signoff` | both levels from a clean checkout to GDS, the sign-off of each level and the project's own checks |
| `make handoff HANDOFF_RUNS="pathgroup=RUN londrina=RUN"` | the hand-off views with a manifest of sources, checksums, commit and sign-off runs, for release 1.3 compared with release 1.2's hand-off |
| `make RELEASE=1.2 signoff`, `RELEASE=1.1`, `RELEASE=1.0` | the same for release 1.2 in `build/north`, 1.1 in `build/dual` and 1.0 in `build` |

The records name the commands of their time. Before release 1.3, `make`
printed the tools' versions and `RELEASE` defaulted to 1.2; `make PATHS=2
signoff` still builds release 1.1. Runs and their records are in `runs/`, and
open items in `signoff/pending`.
