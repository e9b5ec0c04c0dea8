# Londrina-CIP

Londrina-CIP is one channel of a four-channel fading-channel emulator for
satellite and high-speed-rail test sets, in IHP SG13G2 at 137.5 MHz. It takes
a 12-bit complex sample stream with an interleaved configuration byte stream,
resamples it for Doppler with a cubic Farrow resampler, broadcasts it to four
hardened path-group partitions, each of which delays, fades (x32 polyphase
upsampler and cubic interpolator) and multiplies its paths, sums the paths,
rounds the sum to 14 bits and drives the DAC serializer macro at the top edge.
The specification is `doc/plan.rst`, the port and register behaviour
`doc/interface.rst`, the review of the plan and its changes
`doc/design_review.rst`, the chip team's integration notes
`doc/integration.rst` and the implementation report `doc/implementation.rst`.

The channel has three releases, each built into a folder of its own.
Release 1.2, the default build (`make`, results in `build/north`), has two
paths per partition, eight paths and 16 SRAMs, passes every lane through the
partitions without a register and puts the top's logic beside the DAC macro
at the top edge (specification, section 14). Release 1.1 (`make RELEASE=1.1`,
`build/dual`) has the same paths and memories with registered lanes and the
top's logic below the partitions. Release 1.0 (`make RELEASE=1.0`, `build`)
has one path per partition, four paths and 12 SRAMs. Every figure below names
its release and run.

<img src="doc/layout_north.png" alt="Release 1.2, routed: bottom row, four partitions, north region with the DAC macro at the top left" width="120">

## Status

- **Release 1.2 (north, two paths), signed off.** Figures are from the
  release commit `bc692eb` (RTL frozen at commit `8c6543d`). A clone of it
  with `build/` empty ran `make signoff`: SIGNOFF PASS at `pathgroup_north`
  (29 checks) and `londrina_north` (30 checks) with their die-area goals and
  the record check, every own check passing, the strict antenna check of the
  top included, and both GDS equal byte for byte to those of the working
  tree's runs `north-pg-signoff-5`, `north-top-signoff-5` and
  `north-checks-4`, whose figures the table gives (runs `north-pg-signoff-7`,
  `north-top-signoff-7`, `north-checks-6`). The sign-off's release run passed
  at both levels and the hand-off views were built in that clone (record
  `runs/release_1_2.rst`). The partition's setup margin rose from +0.058 ns
  to +0.232 ns once the flow's extraction read the corners as the sign-off
  does (record `runs/north_partition_margin.rst`). Releases 1.0 and 1.1
  rebuild from a clean clone of the release commit to GDS equal byte for
  byte to their hand-offs (run `release-gds-3`).
- **Release 1.1 (two paths), not signed off in full.** Figures are from
  commit `515ae49`, built from a clean checkout by `make PATHS=2 signoff`
  (runs `dual-pg-signoff-7`, `dual-top-signoff-5` and `dual-checks-5`). Both
  levels give SIGNOFF PASS with their die-area goals (`pathgroup_dual` 29
  checks, `londrina_dual` 30 checks). The project's own checks pass except
  one: the top fills 48.8% of its free area against the 50% target, because
  at 4:1 the DAC row beside the macro is more than half of the free area that
  50% allows (specification, section 13.4). The row stands in
  `signoff/pending`. Release 1.2 is the arrangement that meets it.
- **Release 1.0 (one path), signed off.** Figures are from commit `639b0a1`,
  built from a clean checkout by `make signoff` (runs `pg-signoff-7`,
  `top-signoff-7`, `checks-7`), on the RTL frozen at commit `bcddf78`: SIGNOFF
  PASS at both levels with their die-area goals, and every own check passing.
  Its one open row is the SRAM count: one path per partition places 12 SRAMs,
  not the 16 of the requirements' memory list (run `trial-paths`).
- **Own checks** (every release): flat timing of both levels in both modes
  at both corners with the clock arrivals at the partitions and the DAC
  macro's data pins, the scan shift through all four chains, the four-state
  reset simulation, the floorplan checks of both levels on the routed
  layouts, the DAC macro's keep-out, EM and IR check, and the strict antenna
  check of both merged layouts.
- **Estimates:** the DAC macro's views are estimates from its requirement
  figures, the SRAMs' fast timing views are at -55 C, and the kit's
  extraction rules are nominal (max and min RC scaled by 1.12 and 0.88).
- **Known weaknesses of release 1.2:**
  - Flat hold in `shift` at the fast corner is +0.014 ns, from the `scan_en`
    pin to the scan enables of two bottom row registers, because flat timing
    counts the pin's minimum delay of 0 from a `u_pg0` register's clock
    (0.753 ns) and these registers take the clock at 0.848 ns (run
    `north-checks-4`).
  - The partition's routed ECO stops at +0.105 ns in the flow, short of its
    0.20 ns aim, because the flow's slow corner now reads up to 0.1 ns
    pessimistic on the multiplier paths; the sign-off reads +0.232 ns.
  - The north region is clocked 0.40 to 0.43 ns after the partitions'
    registers at the slow corner, within the 0.5 ns that the partition
    budgets allow, and each feedthrough arc is timed against about 0.13 ns
    less than its 1.00 ns budget, since the derates apply to the budgets'
    reference clock.
  - The top's reset climbs 4.4 mm from the bottom row to the north region,
    so placement reads -2.37 ns until the clock-tree stage routes the
    strip's nets in the TopMetal1 corridor (run `north-top-route-1`).
  - The partition stands at its die-area goal's 292 rows with 340 um2 to
    spare, so a taller partition needs a new goal.
  - A second draw of mutants (seed 2) catches 25 of 30 at the top against the
    bar of 85% (run `north-top-mutants-3`); the partition passes (run
    `north-pg-mutants-3`). The five survivors at the top are release 1.1's
    five: two are proved equivalent, three are argued equivalent from the RTL
    and the specification, not proved, and the sign-off's own proof gives no
    answer on any (record `runs/mutants_north_seed2.rst`). The default draws
    catch 30 of 30 and 20 of 20 at both levels.
- **Known weaknesses of every release:**
  - At two paths the meetings of both paths on the trajectory memory's port
    depend on the RTL's slot timing, which the bench sees only through the
    outputs.
  - The bench cannot give the SRAMs random contents at each reset, since a
    portable bench may not reach inside the design, so the reload rule and
    the sign-off's gate-level runs from random memories stand in (review row
    S5).
  - At one path three mutants survive the draws: two in `poly_upsampler` only
    move trajectory reads inside the order-free window after a restart, and
    one in `path_sum` cannot change its compare.
  - The top's extraction sees the partition as its abstract, so the clock
    spine's coupling to the partitions' Metal5 below it is not extracted
    (review row C6, estimated at 0.04 ns alike for every partition).
  - Equivalence with the RTL rests on random cycles for part of the compare
    points (release 1.2: 486 of 9,227 in the partition and 269 of 6,294 in
    the top; release 1.1: 488 of 9,781 and 269 of 5,270; release 1.0: 271
    of 5,551 and 269 of 4,610).
  - The kit's extra DRC rules and density are not run at a release above
    10,000 cells, as the sign-off allows.
  - Release 1.1's latency is exactly at its bound (20 cycles).

## Targets

The table gives each target of the requirements with the figure measured on
the final layouts of each release, and the runs that gave it. Records of the
runs are in `runs/`.

| target | required | release 1.2 (north) | release 1.1 (two paths) | release 1.0 (one path) | runs (1.2; 1.1; 1.0) |
|---|---|---|---|---|---|
| functional clock, slow corner with 5% OCV | 137.5 MHz (7.272 ns), setup 0.22 ns uncertainty | partition +0.232 ns, top +0.591 ns, flat +0.230 ns | partition +0.311 ns, top +0.252 ns, flat +0.252 ns | partition +0.492 ns, top +0.271 ns, flat +0.195 ns | north-pg-signoff-5, north-top-signoff-5, north-checks-4; dual-pg-signoff-7, dual-top-signoff-5, dual-checks-5; pg-signoff-7, top-signoff-7, checks-7 |
| hold, fast corner, 50 ps uncertainty | >= 0 | partition +0.068 ns, top +0.120 ns, flat +0.056 ns (`func`), +0.014 ns (`shift`) | partition +0.054 ns, top +0.056 ns, flat +0.093 ns | partition +0.054 ns, top +0.044 ns, flat +0.064 ns | same; same; same |
| scan shift | 25 MHz | flat setup +6.528 ns; four chains of 3,016 to 3,037 flops flushed | flat setup +6.502 ns; four chains of 3,153 and 3,154 flops flushed | flat setup +6.743 ns; four chains of 1,887 to 1,918 flops flushed | north-checks-4; dual-checks-5; checks-7 |
| DAC data pins (setup 1.5, hold 0.4 ns) | met | setup +2.999 ns, hold +0.170 ns | setup +3.198 ns, hold +0.140 ns | setup +3.400 ns, hold +0.142 ns | north-checks-4; dual-checks-5; checks-7 |
| partition clock pins | within 0.1 ns (own target) | 0.031 ns apart (slow), 0.023 ns (fast) | 0.028 ns apart (slow), 0.021 ns (fast) | 0.028 ns apart (slow), 0.021 ns (fast) | north-checks-4; dual-checks-5; checks-7 |
| input delay on the link | 3.3 ns | in the constraints, met | in the constraints, met | in the constraints, met | north-top-signoff-5; dual-top-signoff-5; top-signoff-7 |
| latency, input to macro, less the delay | <= 20 cycles | 19 | 20 | 19 | benches in north-top-signoff-5; dual-top-signoff-5; top-signoff-7 |
| throughput | 1 sample per cycle | 1000 per 1000 cycles | 1000 per 1000 cycles | 1000 per 1000 cycles | same; same; same |
| size | about 82,000 cells | 135,557 logic cells (4 x 29,899 + 15,961), twice the paths | 134,690 logic cells (4 x 30,221 + 13,806), twice the paths | 80,648 logic cells (4 x 16,854 + 13,232) | north-pg-signoff-5, north-top-signoff-5; dual-pg-signoff-7, dual-top-signoff-5; pg-signoff-7, top-signoff-7 |
| SRAM macros | 16 | 16 | 16 | 12 (open) | north-pg-signoff-5; dual-pg-signoff-7; trial-paths |
| outline | about 4:1 | 1,244.16 x 5,061.42 um, 4.07:1 | 1,244.16 x 4,978.26 um, 4.00:1 | 984.00 x 3,844.26 um, 3.91:1 | north-top-signoff-5; dual-top-signoff-5; top-signoff-7 |
| die area goals | partition and strip at their utilization | 1,382,660 um2 (<= 1,383,000) and 6,297,216 um2 (<= 6,305,000) | 1,368,551 um2 (<= 1,383,000) and 6,193,752 um2 (<= 6,245,000) | 781,099 um2 (<= 785,000) and 3,782,752 um2 (<= 3,810,000) | north-pg-signoff-5, north-top-signoff-5; dual-pg-signoff-7, dual-top-signoff-5; pg-signoff-7, top-signoff-7 |
| utilization, partition | 54% of placeable area | 53.7% | 53.5% | 53.8% | north-checks-4; dual-checks-5; checks-7 |
| utilization, top | 50% of free area | 50.2% | 48.8% (open) | 50.1% | north-checks-4; dual-checks-5; checks-7 |
| channels between partitions | <= 40 um | 15 um, no cells | 15 um, no cells | 15 um, no cells | north-checks-4; dual-checks-5; checks-7 |
| static IR drop per rail | 3% (1.5% per level) | partition 0.07%, top 0.94%; DAC pins 9.79 and 11.32 mV (strap share 6 mV, straps 5.20 and 5.49 mV) | partition 0.05%, top 0.97%; DAC pins 9.87 and 11.67 mV | partition 0.04%, top 0.95%; DAC pins 9.76 and 11.40 mV | sign-offs and checks as above; same; same |
| DAC supply straps at 20 mA | within the LEF's DC limits | at most 7.21 mA per strap (limit 150), 2.49 mA per cut (limit 10) | at most 7.25 mA per strap, 2.51 mA per cut | at most 7.19 mA per strap, 2.49 mA per cut | north-checks-4; dual-checks-5; checks-7 |
| DRC, LVS, antennas | clean | 0 at both levels; strict antenna check 0 markers | 0 at both levels; strict antenna check 0 markers | 0 at both levels; strict antenna check 0 markers | north-pg-signoff-5, north-top-signoff-5, north-checks-4 (partition), north-checks-6 (top); dual sign-offs, dual-checks-5; sign-offs, antenna-strict-1 |
| coverage, mutants | 90%, 26 of 30, 14 of 20 | lines and branches 100%, mutants 100% at both levels | lines and branches 100%, mutants 100% at both levels | lines 99.7%, branches 99.2% (top); bars passed | north-pg-signoff-5, north-top-signoff-5; dual-top-signoff-5; top-signoff-7 |

## Release 1.2

Release 1.2 is the north derivative at commit `bc692eb`: two paths per
partition with every lane passed through the partitions as a buffered
feedthrough, so that the broadcast runs the full length of the strip from the
resampler to `u_pg0` in one clock and the results run back up to `path_sum`
in one clock. Its levels are `pathgroup_north` and `londrina_north`, its
specification is section 14 of `doc/plan.rst` and section 12 of
`doc/interface.rst`, and its review rows are N1 to N5 of
`doc/design_review.rst`. The bottom row holds the pin, reset and status
registers, and the north region holds the rest of the top's logic with the
macro in its north-west corner. In a clone of the release commit with
`build/` empty, `make signoff` ran once, then
`make handoff HANDOFF_RUNS="pathgroup=north-pg-signoff-7 londrina=north-top-signoff-7"`
and the sign-off's release run of each level. The record is
`runs/release_1_2.rst`, the first pass is in `runs/north_first_pass.rst` and
the partition's setup margin in `runs/north_partition_margin.rst`.

| run | what | result |
|---|---|---|
| north-pg-signoff-5 | sign-off of the 292-row partition in the working tree, `--record` | SIGNOFF PASS, 29 checks: setup +0.232 ns, hold +0.068 ns, die-area goal met |
| north-top-signoff-5 | sign-off of the top on it, `--record` | SIGNOFF PASS, 30 checks: setup +0.591 ns, hold +0.120 ns, die-area goal met |
| north-checks-4 | own checks on those layouts | all PASS (the strict antenna check of the partition only) |
| north-pg-signoff-7, north-top-signoff-7, north-checks-6 | `make signoff` in a clean clone of commit `bc692eb` | SIGNOFF PASS at both levels with the record check, every own check PASS with the strict antenna check of the top, both GDS equal to the working tree's, 5,403 s |
| north-pg-release-1 | `signoff run signoff/pathgroup_north.toml --release` | SIGNOFF PASS with the release bars, 935 s |
| north-top-release-1 | `signoff run signoff/londrina_north.toml --release` | SIGNOFF PASS with the release bars, 764 s |
| north-handoff-1 | `make handoff` | 34 views and a manifest in `build/north/handoff/`, 82 s |
| release-gds-3 | releases 1.0 and 1.1 to GDS from a second clean clone of commit `bc692eb` | all four GDS equal to their hand-offs by SHA-256, 439 s |
| ci-11 | `HOME= bash .ci/run` in a clean clone of commit `bc692eb`, alone on the machine | PASS, 615 s |

- **Closed:** timing at both levels in both modes at both corners with the
  feedthrough budgets, and flat with the one-hop lanes by name; the DAC
  macro's data pins; the partition clock pins within 0.1 ns; both die-area
  goals; the partition at 53.7% and the top at 50.2% of their areas, the
  top's target that release 1.1 misses; the strip at 1,244.16 x 5,061.42 um
  (4.07:1); the 16 SRAMs of the memory list; latency 19 cycles and 1000
  samples per 1000 cycles; IR, the macro's straps at the split share, DRC,
  LVS and antennas; coverage and the mutant bars; the hand-off views.
- **Open:** nothing in `signoff/pending`. The weaknesses under Status stay,
  of which the second draw of mutants at the top (25 of 30) and the flat
  hold of +0.014 ns in `shift` are the nearest to a miss.
## Release 1.1

Release 1.1 is the dual-path derivative at commit `515ae49`: the same RTL at
two paths per partition, with the path sum split into two registered halves
above four terms (RTL freeze `3aba3b4`), its levels `pathgroup_dual` and
`londrina_dual`, and its specification in section 13 of `doc/plan.rst` and
section 11 of `doc/interface.rst`. In a clone of it with `build/` empty,
`make PATHS=2 signoff` ran once (`make RELEASE=1.1 signoff` since release
1.2), then
`make PATHS=2 handoff HANDOFF_RUNS="pathgroup=dual-pg-signoff-7 londrina=dual-top-signoff-5"`
and the sign-off's release run of each level. The record is
`runs/release_1_1.rst`, and the closing runs are in `runs/dual_closure.rst`.

| run | what | result |
|---|---|---|
| dual-pg-signoff-7 | sign-off of the partition in `make PATHS=2 signoff` | SIGNOFF PASS, 29 checks, goal met, record equal |
| dual-top-signoff-5 | sign-off of the top in `make PATHS=2 signoff` | SIGNOFF PASS, 30 checks, goals met, record equal |
| dual-checks-5 | own checks in `make PATHS=2 signoff` | partition floorplan, scan shift, four-state reset, flat timing, DAC macro, strict antenna: PASS; top floorplan: FAIL on utilization only (48.8%) |
| dual-handoff-1 | `make PATHS=2 handoff` | 34 views and a manifest in `build/dual/handoff/`, 128 s |
| dual-pg-release-1 | `signoff run signoff/pathgroup_dual.toml --release` | SIGNOFF PASS with the release bars, 987 s |
| dual-top-release-1 | `signoff run signoff/londrina_dual.toml --release` | SIGNOFF PASS with the release bars, 883 s |
| ci-5 | `HOME= bash .ci/run` in a clean clone of commit `4ca73d0` | PASS, 1,027 s beside other runs |
| ci-7 | the same at commit `f00923d`, with the bench cases added after the release | PASS, 1,019 s |

Both GDS of the clean build equal those of the closing runs byte for byte.
The release runs left out the kit's extra DRC rules and density, as the
sign-off does at a release of over 10,000 cells.

- **Closed:** timing at both levels and flat, in both modes at both corners,
  with the DAC macro's data pins and the partition clock pins; both outlines
  with their die-area goals; the partition's utilization; IR, EM at the
  macro's straps, DRC, LVS and antennas; coverage and mutant bars; latency
  and throughput; the 16 SRAMs of the memory list; the hand-off views.
- **Open:** the top's utilization, 48.8% of its free area against 50%, in
  `signoff/pending` (specification, section 13.4; review row D1). Release 1.1
  is therefore not signed off in full.
- **Changes since the first pass:** all memory views now come from the kit,
  since the platform's copy of the 256x64 Liberty views states a capacitance
  limit of 6.4e-14 pF on the read-data pins under which the repairs sized no
  driver behind them; the partition then signed off at +0.311 ns, not
  +0.009 ns. The partition repairs setup with a 0.20 ns margin for the
  sign-off's extraction, both levels get a timing repair on the routed
  database, and the top's input region is packed from 59 to 49 rows.

## Release 1.0

Release 1.0 is commit `639b0a1`. In a clone of it with `build/` empty,
`make signoff` ran once (the default build then, `make RELEASE=1.0 signoff`
since release 1.2) (1,958 s, with CI in a second clone beside it), then
`make handoff HANDOFF_RUNS="pathgroup=pg-signoff-7 londrina=top-signoff-7"`
and the sign-off's release run of each level. The record is
`runs/release_1_0.rst`, with excerpts in `runs/excerpts/`.

| run | what | result |
|---|---|---|
| pg-signoff-7 | sign-off of the partition in `make signoff` | SIGNOFF PASS, 29 checks |
| top-signoff-7 | sign-off of the top in `make signoff` | SIGNOFF PASS, 30 checks |
| checks-7 | own checks in `make signoff` | floorplan (both levels), scan shift, four-state reset, flat timing, DAC macro: all PASS |
| handoff-1 | `make handoff` | 26 views and a manifest in `build/handoff/` |
| pg-release-1 | `signoff run signoff/pathgroup.toml --release` | SIGNOFF PASS with the release bars, nothing not run |
| top-release-1 | `signoff run signoff/londrina.toml --release` | SIGNOFF PASS with the release bars, nothing not run |
| antenna-strict-1 | strict antenna check of both merged GDS | 0 markers |
| ci-1.0 | `HOME= bash .ci/run` in a clean clone | PASS, 510 s |
| ci-3 | the same at commit `0f7ac09`, which adds the derivative's checks | PASS, 1,019 s beside other runs |
| ci-4 | the same at commit `a8bbb24` | PASS, 1,035 s beside other runs |

Every figure of both sign-offs equalled its recorded figure (the `record`
check). After the derivative's build settings, the two-stage sum above four
terms and the top grid's tie corridors went in, a clone of commit `d2289cb`
with an empty build folder ran `make signoff` again: SIGNOFF PASS at both
levels with the `record` check, all own checks passing, and both GDS equal to
the hand-off's by SHA-256 (runs `pg-signoff-9`, `top-signoff-9`, `checks-9`,
`antenna-strict-3`; record `runs/dual_first_pass.rst`). The same held for a
clean `make signoff` of commit `a8bbb24` (runs `pg-signoff-10`,
`top-signoff-10`, `checks-10`, 4,402 s beside other runs) and, after release
1.1 took every memory view from the kit, for a clean `make signoff` of commit
`0ea7137` (runs `pg-signoff-11`, `top-signoff-11`, `checks-11`). The lock check reads not applicable in a clone outside the project's
working tree; `signoff lock` passes in it.

- **Closed:** timing at both levels and flat, in both modes at both corners;
  hold at the DAC macro's data pins; the partition clock pins within 0.1 ns;
  both outlines and their die-area goals; utilization of both levels within
  one point of its target; IR, EM at the macro's straps, DRC, LVS and
  antennas; coverage and mutant bars; latency and throughput; the hand-off
  views.
- **Open:** the SRAM count (12 against 16, in `signoff/pending`), and the
  known weaknesses listed under Status. The kit's extra DRC rules and density
  were not checked at a release of over 10,000 cells, as the sign-off allows.

## Building and testing

The project needs the installed `signoff` command (the sign-off), the open
tools OpenROAD, OpenSTA, Yosys, KLayout, Verilator, Magic and Netgen, the IHP
SG13G2 kit under `$PDK_ROOT`, and the team's synthesis, layout, simulation and
equivalence tools, which `tools/README.rst` names with the step each runs.
`build/` holds every result and is not part of the repository. `RELEASE`
selects the release of every target below; without it, release 1.2 is built.

| command | what it does |
|---|---|
| `bash .ci/run` | the CI test: `make ci`, which checks the three releases side by side (the model's tests and the sign-off's lock, design, bench, coverage and mutant checks of each, and release 1.2's partition and top through placement with their floorplan checks, the partition's equivalence proof and the early constraint checks of both levels) |
| `make gds-pathgroup views-pathgroup` | the partition to GDS, final abstract and one timing view per corner |
| `make gds-londrina` | the top to GDS on those views |
| `make signoff` | both levels from a clean checkout to GDS, the sign-off of each level and the project's own checks (floorplan, scan shift, four-state reset, flat timing, DAC macro, strict antenna) |
| `make handoff HANDOFF_RUNS="pathgroup=RUN londrina=RUN"` | the hand-off views with a manifest of sources, checksums, commit and sign-off runs |
| `make RELEASE=1.1 signoff` | the same for release 1.1, in `build/dual` (before release 1.2: `make PATHS=2 signoff`, which still builds it) |
| `make RELEASE=1.0 signoff` | the same for release 1.0, in `build` (before release 1.2: `make signoff`) |

The release records name the commands of their time: `make signoff` and
`make handoff` in release 1.0's record build release 1.0 only with
`RELEASE=1.0` now, and `make PATHS=2 FLOORPLAN=north` builds release 1.2 as
`make` does. Runs and their records are in `runs/`; open items are in
`signoff/pending`.
