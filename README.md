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

<img src="doc/layout_north.png" alt="Release 1.2, routed: bottom row, four partitions, north region with the DAC macro at the top left" width="120">

## Status

The channel has three releases, each built into a folder of its own, as the
next table shows. Release 1.2 is the current release and the default build.

| release | arrangement | commit (RTL freeze) | build, levels | status | record |
|---|---|---|---|---|---|
| 1.2 | north: two paths per partition, 16 SRAMs, every lane passed through the partitions without a register, the top's logic beside the DAC macro (specification, section 14) | `bc692eb` (`8c6543d`) | `build/north`, `pathgroup_north`, `londrina_north` | signed off | `runs/release_1_2.rst` |
| 1.1 | dual-path strip: two paths per partition, 16 SRAMs, registered lanes, the top's logic below the partitions (section 13) | `515ae49` (`3aba3b4`) | `build/dual`, `pathgroup_dual`, `londrina_dual` | not signed off in full: the top's utilization | `runs/release_1_1.rst` |
| 1.0 | strip: one path per partition, 12 SRAMs (sections 2 to 12) | `639b0a1` (`bcddf78`) | `build`, `pathgroup`, `londrina` | signed off, with the SRAM count open | `runs/release_1_0.rst` |

**Release 1.2 is signed off.** Its figures come from the release commit
`bc692eb`. A clone of it with `build/` empty ran `make signoff` in 5,403 s
(runs `north-pg-signoff-7`, `north-top-signoff-7`, `north-checks-6`): SIGNOFF
PASS at `pathgroup_north` (29 checks) and `londrina_north` (30 checks) with
their die-area goals and the record check, and every own check passing, the
strict antenna check of the top included. Both GDS are equal byte for byte to
those of the working tree's runs `north-pg-signoff-5`, `north-top-signoff-5`
and `north-checks-4`, whose figures the targets table gives. In the same
clone the sign-off's release run passed at both levels (`north-pg-release-1`,
`north-top-release-1`), the 34 hand-off views were built (`north-handoff-1`)
and CI passed in 615 s alone on the machine (`ci-11`). Releases 1.0 and 1.1
rebuild from a second clone of the release commit to GDS equal byte for byte
to their hand-offs (run `release-gds-3`). The first pass is recorded in
`runs/north_first_pass.rst`, and the rise of the partition's setup margin
from +0.058 ns to +0.232 ns, once the flow's extraction read the corners as
the sign-off does, in `runs/north_partition_margin.rst`.

Closed in release 1.2: timing of both levels and flat, in both modes at both
corners, with the feedthrough budgets and the one-hop lanes by name, the DAC
macro's data pins, the partition clock pins within 0.1 ns, both die-area
goals, both utilization targets (the top's is the one that release 1.1
misses), the 4.07:1 strip, the 16 SRAMs of the memory list, latency and
throughput, IR with the macro's straps at their split share, EM, DRC, LVS and
antennas, coverage and the mutant bars, and the hand-off views.

The own checks of every release are flat timing of both levels in both modes
at both corners with the DAC macro's data pins and the partition clock pins,
the scan shift through all four chains, the four-state reset simulation, the
floorplan checks of both routed levels, the DAC macro's keep-out, EM and IR
check, and the strict antenna check of both merged layouts. Three inputs are
estimates: the DAC macro's views, written from its requirement figures, the
SRAMs' fast timing views at -55 C, and the kit's nominal extraction rules,
scaled by 1.12 and 0.88 for the max and min RC corners.

## Targets

The next table gives each target of the requirements with the figure
measured on the final layouts of release 1.2 and the run that gave it, beside
the figures of the earlier releases. Figures in three parts are the
partition's, the top's and flat timing's.

| target | required | release 1.2 | run (1.2) | release 1.1 | release 1.0 |
|---|---|---|---|---|---|
| setup slack, slow corner, 5% OCV | 137.5 MHz (7.272 ns), 0.22 ns uncertainty | +0.232, +0.591, +0.230 ns | north-pg-signoff-5, north-top-signoff-5, north-checks-4 | +0.311, +0.252, +0.252 ns | +0.492, +0.271, +0.195 ns |
| hold slack, fast corner, 50 ps uncertainty | >= 0 | +0.068, +0.120, +0.056 ns (`func`), flat +0.014 ns (`shift`) | same | +0.054, +0.056, +0.093 ns | +0.054, +0.044, +0.064 ns |
| scan shift | 25 MHz | flat setup +6.528 ns, four chains of 3,016 to 3,037 flops flushed | north-checks-4 | +6.502 ns, chains of 3,153 and 3,154 | +6.743 ns, chains of 1,887 to 1,918 |
| DAC data pins (setup 1.5, hold 0.4 ns) | met | setup +2.999 ns, hold +0.170 ns | north-checks-4 | +3.198, +0.140 ns | +3.400, +0.142 ns |
| partition clock pins, slow and fast | within 0.1 ns (own target) | 0.031 and 0.023 ns apart | north-checks-4 | 0.028, 0.021 ns | 0.028, 0.021 ns |
| input delay on the link | 3.3 ns | in the constraints, met | north-top-signoff-5 | met | met |
| latency, input to macro, less the delay | <= 20 cycles | 19 | bench in north-top-signoff-5 | 20 | 19 |
| throughput | 1 sample per cycle | 1000 per 1000 cycles | bench in north-top-signoff-5 | 1000 per 1000 | 1000 per 1000 |
| size | about 82,000 cells | 135,557 logic cells (4 x 29,899 + 15,961), twice the paths | north-pg-signoff-5, north-top-signoff-5 | 134,690 (4 x 30,221 + 13,806) | 80,648 (4 x 16,854 + 13,232) |
| SRAM macros | 16 | 16 | north-pg-signoff-5 | 16 | 12 (open) |
| outline | about 4:1 | 1,244.16 x 5,061.42 um, 4.07:1 | north-top-signoff-5 | 1,244.16 x 4,978.26 um, 4.00:1 | 984.00 x 3,844.26 um, 3.91:1 |
| die-area goals, partition and strip | within the goal | 1,382,660 um2 (<= 1,383,000), 6,297,216 um2 (<= 6,305,000) | north-pg-signoff-5, north-top-signoff-5 | 1,368,551 (<= 1,383,000), 6,193,752 (<= 6,245,000) | 781,099 (<= 785,000), 3,782,752 (<= 3,810,000) |
| utilization, partition | 54% of placeable area | 53.7% | north-checks-4 | 53.5% | 53.8% |
| utilization, top | 50% of free area | 50.2% | north-checks-4 | 48.8% (open) | 50.1% |
| channels between partitions | <= 40 um | 15 um, no cells | north-checks-4 | 15 um | 15 um |
| static IR drop per rail, partition and top | 3% (1.5% per level) | 0.07%, 0.94%, DAC pins 9.79 and 11.32 mV (strap share 6 mV, straps 5.20 and 5.49 mV) | north-pg-signoff-5, north-top-signoff-5, north-checks-4 | 0.05%, 0.97%, pins 9.87 and 11.67 mV | 0.04%, 0.95%, pins 9.76 and 11.40 mV |
| DAC supply straps at 20 mA | within the LEF's DC limits | at most 7.21 mA per strap (limit 150), 2.49 mA per cut (limit 10) | north-checks-4 | 7.25, 2.51 mA | 7.19, 2.49 mA |
| DRC, LVS, antennas | clean | 0 at both levels, strict antenna check 0 markers | sign-offs as above, north-checks-4 (partition), north-checks-6 (top) | 0, strict 0 | 0, strict 0 |
| coverage, mutants | 90%, 26 of 30, 14 of 20 | lines and branches 100%, mutants 100% at both levels | north-pg-signoff-5, north-top-signoff-5 | 100%, 100% | lines 99.7%, branches 99.2% (top), bars passed |

Release 1.1's figures come from runs `dual-pg-signoff-7`, `dual-top-signoff-5`
and `dual-checks-5` in a clean build of commit `515ae49`, and release 1.0's
from runs `pg-signoff-7`, `top-signoff-7` and `checks-7` in a clean build of
commit `639b0a1`, with its SRAM count from run `trial-paths` and its strict
antenna check from run `antenna-strict-1`. Each release's record gives its
runs in full.

## Open items and weaknesses

Release 1.2 has no row in `signoff/pending`. The two rows there are release
1.0's SRAM count (12 against 16) and release 1.1's top utilization (48.8%
against 50%, specification, section 13.4). The weaknesses are listed below,
and `runs/release_1_2.rst` gives the causes of release 1.2's. The nearest to
a miss are the second draw of mutants at the top and the flat hold in
`shift`.

Release 1.2:

- The second draw of mutants (seed 2) catches 25 of 30 at the top against the bar of 85% (run `north-top-mutants-3`), and the partition passes (run `north-pg-mutants-3`). Of the five survivors two are proved equivalent and three are argued from the RTL, not proved (record `runs/mutants_north_seed2.rst`).
- Flat hold in `shift` at the fast corner is +0.014 ns, from the `scan_en` pin to two bottom row registers (run `north-checks-4`).
- The partition's routed ECO stops at +0.105 ns in the flow, short of its 0.20 ns aim, while the sign-off reads +0.232 ns (run `north-pg-route-7`).
- The north region is clocked 0.40 to 0.43 ns after the partitions, within the budgets' 0.5 ns, and each feedthrough arc is timed against about 0.13 ns less than its 1.00 ns budget (run `north-checks-4`).
- The top's reset climbs 4.4 mm to the north region, so placement reads -2.37 ns until the clock-tree stage (run `north-top-route-1`).
- The partition stands at its die-area goal's 292 rows with 340 um2 to spare, so a taller partition needs a new goal (run `north-pg-signoff-5`).

Every release:

- At two paths, the bench sees the meetings of both paths on the trajectory memory's port only through the outputs.
- The bench cannot give the SRAMs random contents at each reset, so the reload rule and the sign-off's gate-level runs from random memories stand in (design review, row S5).
- At one path three mutants survive the draws, two in `poly_upsampler` and one in `path_sum`.
- The clock spine's coupling to the partitions' Metal5 is not extracted at the top (design review, row C6, about 0.04 ns).
- Equivalence rests on random cycles for part of the compare points, in release 1.2 486 of 9,227 in the partition and 269 of 6,294 in the top (runs `north-pg-release-1`, `north-top-release-1`), and the earlier releases' figures are in their records.
- The kit's extra DRC rules and density are not run at a release above 10,000 cells, as the sign-off allows.
- Release 1.1's latency is exactly at its bound of 20 cycles.

## Building

The project needs the installed `signoff` command (the sign-off), the open
tools OpenROAD, OpenSTA, Yosys, KLayout, Verilator, Magic and Netgen, Python 3
with pytest, the IHP SG13G2 kit under `$PDK_ROOT`, and the team's synthesis,
layout, simulation and equivalence tools. The notes on those tools, their
versions and the step each runs are in `tools/README.rst`. `build/` holds
every result and is not part of the repository. `RELEASE` selects the release
of every target below, and without it release 1.2 is built.

| command | what it does |
|---|---|
| `bash .ci/run` | the CI test, which runs `make ci`: for each of the three releases side by side, the model's tests (`python3 -m pytest tests/model`) and the sign-off's lock, design, bench, coverage and mutant checks, and for release 1.2 the partition and the top through placement with their floorplan checks, the partition's equivalence proof and the sign-off's early checks of both levels |
| `make` | prints the versions of the team's tools |
| `make gds-pathgroup views-pathgroup` | the partition to GDS, its final abstract and one timing view per corner |
| `make gds-londrina` | the top to GDS on those views |
| `make signoff` | both levels from a clean checkout to GDS, the sign-off of each level and the project's own checks |
| `make handoff HANDOFF_RUNS="pathgroup=RUN londrina=RUN"` | the hand-off views with a manifest of sources, checksums, commit and sign-off runs (release 1.2: `pathgroup=north-pg-signoff-7 londrina=north-top-signoff-7`) |
| `make RELEASE=1.1 signoff`, `make RELEASE=1.0 signoff` | the same for release 1.1 in `build/dual` and release 1.0 in `build` |

The records name the commands of their time. Before release 1.2, `make
signoff` built release 1.0 and `make PATHS=2 signoff` release 1.1, which it
still does, and `make PATHS=2 FLOORPLAN=north` builds release 1.2. Runs and
their records are in `runs/`, and open items in `signoff/pending`.
