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

The channel is built in three ways. Release 1.0, the default build (`make`),
has one path per partition, four paths and 12 SRAMs. Release 1.1, the
dual-path derivative (`make PATHS=2`, results in `build/dual`), has the two
paths per partition of the requirements, eight paths and 16 SRAMs. The north
derivative (`make PATHS=2 FLOORPLAN=north`, results in `build/north`), in
progress, has the same paths and memories, passes every lane through the
partitions without a register and puts the top's logic beside the DAC macro
at the top edge (specification, section 14). Every figure below names its
build.

<img src="doc/layout_north.png" alt="North derivative, routed: bottom row, four partitions, north region with the DAC macro at the top left" width="120">

## Status

- **North derivative (two paths, one-hop lanes), in progress: first full
  pass done, RTL frozen at commit `8c6543d`.** Figures are from commit
  `23d5429` (runs `north-pg-signoff-3`, `north-top-signoff-3` and
  `north-checks-2`, record `runs/north_first_pass.rst`). Both levels give
  SIGNOFF PASS (`pathgroup_north` 28 checks, `londrina_north` 30 checks), and
  the project's own checks pass on the routed layouts, the top's utilization
  (50.6% of its free area) included. The derivative's die-area goals join
  its limits at this freeze and have not been run against yet, and it has
  no release run or hand-off. A clean clone of commit `7fcb4e3` repeated the
  pass with `make PATHS=2 FLOORPLAN=north signoff`: SIGNOFF PASS at both
  levels with the record check, every own check passing and both GDS equal
  to those above (runs `north-pg-signoff-4`, `north-top-signoff-4`,
  `north-checks-3`). Releases 1.0 and
  1.1 rebuild from a clean clone of commit `83bd67a` to GDS equal byte for
  byte to their hand-offs (run `release-gds-1`).
- **Release 1.1 (two paths), not signed off in full.** Figures are from
  commit `515ae49`, built from a clean checkout by `make PATHS=2 signoff`
  (runs `dual-pg-signoff-7`, `dual-top-signoff-5` and `dual-checks-5`),
  which repeated every figure of the closing runs `dual-pg-signoff-6`,
  `dual-top-signoff-4` and `dual-checks-4`. Both levels give SIGNOFF PASS
  with their die-area goals (`pathgroup_dual` 29 checks, `londrina_dual` 30
  checks). The project's own checks pass except one: the top fills 48.8% of
  its free area against the 50% target. Three outlines were worked through
  (specification, section 13.4): at 4:1 the DAC row beside the macro is more
  than half of the free area that 50% allows, so 50% needs the input region
  99% full, and the densest input region that routed and closed is 94% full.
  The row stands in `signoff/pending`. RTL freeze: commit `3aba3b4`.
- **Release 1.0 (one path), signed off.** Figures are from commit `639b0a1`,
  built from a clean checkout by `make signoff` (runs `pg-signoff-7`,
  `top-signoff-7`, `checks-7`), on the RTL frozen at commit `bcddf78`: SIGNOFF
  PASS at both levels with their die-area goals, and every own check passing.
  A clean `make signoff` of commit `0ea7137`, after the last change of a build
  input, gave both GDS equal byte for byte to the release's hand-off and every
  recorded figure (runs `pg-signoff-11`, `top-signoff-11`, `checks-11`). Its
  one open row is the SRAM count: one path per partition places 12 SRAMs, not
  the 16 of the requirements' memory list (run `trial-paths`).
- **Own checks** (both releases): flat timing of both levels in both modes at
  both corners with the clock arrivals at the partitions and the DAC macro's
  data pins, the scan shift through all four chains, the four-state reset
  simulation, the floorplan checks of both levels on the routed layouts, the
  DAC macro's keep-out, EM and IR check, and the strict antenna check of both
  merged layouts.
- **Estimates:** the DAC macro's views are estimates from its requirement
  figures, the SRAMs' fast timing views are at -55 C, and the kit's
  extraction rules are nominal (max and min RC scaled by 1.12 and 0.88).
- **Known weaknesses:**
  - North derivative: the partition signs off at only +0.058 ns setup; its
    route stage leaves -0.299 ns that the routed ECO repairs, and the
    sign-off's extraction reads about 0.12 ns worse than the flow's. The
    top's reset climbs 4.4 mm from the bottom row to the north region, so
    placement reads -2.37 ns until the clock-tree stage routes the strip's
    nets in the TopMetal1 corridor. The one-hop lanes leave 1.01 ns (results
    from `u_pg0`) and 1.67 ns (broadcast to `u_pg0`) of the period (run
    `north-checks-2`).
  - Release 1.1's latency is exactly at its bound (20 cycles), and its
    partitions place 35,894 cells each against the 34,000 planned; the
    sign-off's size check counts 30,221 logic cells, buffers and ties aside,
    against its bound of 51,000.
  - At two paths the meetings of both paths on the trajectory memory's port
    depend on the RTL's slot timing, which the bench sees only through the
    outputs.
  - A second draw of mutants (seed 2) at release 1.1's top fails the bar of
    85%: it caught 24 of 30, and 25 of 30 after two cases were added at
    commit `44f58eb` (runs `dual-top-mutants-2` to `dual-top-mutants-4`).
    The sign-off's own proof gives no answer on any of the five survivors at
    the top, so none is replaced. Two are proved equivalent on the
    resampler (`tests/mutants/prove.sh`, record `runs/mutants_seed2.rst`):
    the product bit of the Farrow's cube, which can never reach the rounded
    cube and so needs no case, and the loss flag that the resampler's buffer
    state already implies. Three are argued equivalent from the RTL and the
    specification, not proved: a restart on a write to a disabled path, and
    two interpolator registers that every enabling restart refills. At the
    partition's ports the equivalence checker gave no answer on the two
    registers and found the restart's first difference at the address pins
    of an idle memory (run `dual-pg-equiv-1`). The default draws catch 30
    of 30 and 20 of 20 at both levels (runs `dual-pg-mutants-4`,
    `dual-top-mutants-5`).
  - The bench cannot give the SRAMs random contents at each reset, since a
    portable bench may not reach inside the design, so the reload rule and
    the sign-off's gate-level runs from random memories stand in (review row
    S5).
  - At one path three mutants survive the draws: two in `poly_upsampler` only
    move trajectory reads inside the order-free window after a restart, and
    one in `path_sum` cannot change its compare. Both levels of both releases
    pass the mutant bars.
  - The top's extraction sees the partition as its abstract, so the clock
    spine's coupling to the partitions' Metal5 below it is not extracted
    (review row C6, estimated at 0.04 ns alike for every partition).
  - Equivalence with the RTL rests on random cycles for part of the compare
    points (release 1.0: 271 of 5,551 in the partition and 269 of 4,610 in
    the top; release 1.1: 488 of 9,781 in the partition and 269 of 5,270 in
    the top).

## Targets

The table gives each target of the requirements with the figure measured on
the final layouts of each release and of the north derivative's first pass,
and the runs that gave it. Records of the runs are in `runs/`.

| target | required | release 1.0 (one path) | release 1.1 (two paths) | north (first pass) | runs (1.0; 1.1; north) |
|---|---|---|---|---|---|
| functional clock, slow corner with 5% OCV | 137.5 MHz (7.272 ns), setup 0.22 ns uncertainty | partition +0.492 ns, top +0.271 ns, flat +0.195 ns | partition +0.311 ns, top +0.252 ns, flat +0.252 ns | partition +0.058 ns, top +0.360 ns, flat +0.058 ns | pg-signoff-7, top-signoff-7, checks-7; dual-pg-signoff-7, dual-top-signoff-5, dual-checks-5; north-pg-signoff-3, north-top-signoff-3, north-checks-2 |
| hold, fast corner, 50 ps uncertainty | >= 0 | partition +0.054 ns, top +0.044 ns, flat +0.064 ns | partition +0.054 ns, top +0.056 ns, flat +0.093 ns | partition +0.059 ns, top +0.105 ns, flat +0.053 ns | same; same |
| scan shift | 25 MHz | flat setup +6.743 ns; four chains of 1,887 to 1,918 flops flushed | flat setup +6.502 ns; four chains of 3,153 and 3,154 flops flushed | flat setup +6.626 ns; four chains of 3,016 to 3,038 flops flushed | checks-7; dual-checks-5; north-checks-2 |
| DAC data pins (setup 1.5, hold 0.4 ns) | met | setup +3.400 ns, hold +0.142 ns | setup +3.198 ns, hold +0.140 ns | setup +3.176 ns, hold +0.105 ns | checks-7; dual-checks-5; north-checks-2 |
| partition clock pins | within 0.1 ns (own target) | 0.028 ns apart (slow), 0.021 ns (fast) | 0.028 ns apart (slow), 0.021 ns (fast) | 0.073 ns apart (slow), 0.053 ns (fast) | checks-7; dual-checks-5; north-checks-2 |
| input delay on the link | 3.3 ns | in the constraints, met | in the constraints, met | in the constraints, met | top-signoff-7; dual-top-signoff-5; north-top-signoff-3 |
| latency, input to macro, less the delay | <= 20 cycles | 19 | 20 | 19 | benches in top-signoff-7; dual-top-signoff-5; bench in north-top-signoff-3 |
| throughput | 1 sample per cycle | 1000 per 1000 cycles | 1000 per 1000 cycles | 1000 per 1000 cycles | same; same |
| size | about 82,000 cells | 80,648 logic cells (4 x 16,854 + 13,232) | 134,690 logic cells (4 x 30,221 + 13,806), twice the paths | 135,456 logic cells (4 x 29,899 + 15,860) | pg-signoff-7, top-signoff-7; dual-pg-signoff-7, dual-top-signoff-5; north-pg-signoff-3, north-top-signoff-3 |
| SRAM macros | 16 | 12 (open) | 16 | 16 | trial-paths; dual-pg-signoff-7; north-pg-signoff-3 |
| outline | about 4:1 | 984.00 x 3,844.26 um, 3.91:1 | 1,244.16 x 4,978.26 um, 4.00:1 | 1,244.16 x 5,012.28 um, 4.03:1 | top-signoff-7; dual-top-signoff-5; north-top-signoff-3 |
| die area goals | partition and strip at their utilization | 781,099 um2 (<= 785,000) and 3,782,752 um2 (<= 3,810,000) | 1,368,551 um2 (<= 1,383,000) and 6,193,752 um2 (<= 6,245,000) | 1,368,600 um2 and 6,236,100 um2 (goals join at the freeze, not yet judged) | pg-signoff-7, top-signoff-7; dual-pg-signoff-7, dual-top-signoff-5; north-pg-signoff-3, north-top-signoff-3 |
| utilization, partition | 54% of placeable area | 53.8% | 53.5% | 54.7% | checks-7; dual-checks-5; north-checks-2 |
| utilization, top | 50% of free area | 50.1% | 48.8% (open) | 50.6% | checks-7; dual-checks-5; north-checks-2 |
| channels between partitions | <= 40 um | 15 um, no cells | 15 um, no cells | 15 um, no cells | checks-7; dual-checks-5; north-checks-2 |
| static IR drop per rail | 3% (1.5% per level) | partition 0.04%, top 0.95%; DAC pins 9.76 and 11.40 mV | partition 0.05%, top 0.97%; DAC pins 9.87 and 11.67 mV | partition 0.05%, top 0.94%; DAC pins 9.81 and 11.33 mV (strap share 6 mV, straps 5.20 and 5.49 mV) | signoffs and checks as above; same |
| DAC supply straps at 20 mA | within the LEF's DC limits | at most 7.19 mA per strap, 2.49 mA per cut | at most 7.25 mA per strap (limit 150), 2.51 mA per cut (limit 10) | at most 7.22 mA per strap (limit 150), 2.50 mA per cut (limit 10) | checks-7; dual-checks-5; north-checks-2 |
| DRC, LVS, antennas | clean | 0 at both levels; strict antenna check 0 markers | 0 at both levels; strict antenna check 0 markers | 0 at both levels; strict antenna check 0 markers (partition and top) | signoffs; antenna-strict-1, dual-checks-5; signoffs; north-checks-2 |
| coverage, mutants | 90%, 26 of 30, 14 of 20 | lines 99.7%, branches 99.2% (top); bars passed | lines and branches 100%, mutants 100% at both levels | lines and branches 100%, mutants 100% at both levels | top-signoff-7; dual-top-signoff-5; north-top-signoff-3 |

## North derivative

The north derivative builds the channel at two paths per partition with the
top beside the DAC macro: its levels are `pathgroup_north` and
`londrina_north` (`make PATHS=2 FLOORPLAN=north`, results in `build/north`),
its specification is section 14 of `doc/plan.rst` and section 12 of
`doc/interface.rst`, and its review rows are N1 to N5 of
`doc/design_review.rst`. Every lane crosses the partitions as a buffered
feedthrough, so the broadcast runs the full length of the strip from the
resampler to `u_pg0` in one clock and the results run back up to `path_sum`
in one clock. The bottom row holds the pin, reset and status registers; the
north region holds the rest of the top's logic with the macro in its
north-west corner. Releases 1.0 and 1.1 build from files that the north build
leaves unchanged. The record of its first pass is `runs/north_first_pass.rst`.

| run | what | result |
|---|---|---|
| north-trial | trial synthesis of both levels | partition 31,210 cells (ceiling 34,000), top 16,413 (ceiling 28,000) |
| north-pg-signoff-3 | sign-off of the partition, `--record` | SIGNOFF PASS, 28 checks: setup +0.058 ns, hold +0.059 ns |
| north-top-signoff-2 | sign-off of the top, `--record` | SIGNOFF PASS, 30 checks: setup +0.397 ns, hold +0.066 ns |
| north-checks-1 | own checks on those layouts | all PASS but flat timing: the scan enable missed hold into the bottom row by 5 ps in shift mode at the fast corner |
| north-top-signoff-3 | sign-off of the top with the bottom row balanced halfway, `--record` | SIGNOFF PASS, 30 checks: setup +0.360 ns, hold +0.105 ns, port skew 0.311 ns |
| north-checks-2 | own checks on the layouts of north-pg-signoff-3 and north-top-signoff-3 | all PASS: floorplan checks of both levels, four-state reset, scan shift through four chains, DAC macro keep-out, EM and IR, flat timing with the one-hop lanes by name, strict antenna check |
| release-gds-1 | releases 1.0 and 1.1 to GDS from a clean clone of commit `83bd67a` | all four GDS equal to their hand-offs by SHA-256 |
| ci-8 | `HOME= bash .ci/run` in a clean clone of commit `bbaaf44` | PASS, 1,191 s beside the strict antenna check |
| north-pg-signoff-4, north-top-signoff-4, north-checks-3 | `make PATHS=2 FLOORPLAN=north signoff` in a clean clone of commit `7fcb4e3` | SIGNOFF PASS at both levels with the record check, all own checks PASS, both GDS equal to the working tree's, 5,904 s |

- **Closed in the first pass:** timing at both levels in both modes at both
  corners with the feedthrough budgets, and flat with the one-hop lanes by
  name; the partition at 54.7% and the top at 50.6% of their areas, the
  top's target that release 1.1 misses; the strip at 1,244.16 x 5,012.28 um
  (4.03:1); latency 19 cycles and 1000 samples per 1000 cycles; IR, the
  macro's straps at the split share, DRC, LVS and antennas; coverage and the
  mutant bars.
- **Open:** the derivative's die-area goals join its limits at this freeze
  and have not been run against; it has no release run or hand-off yet; its
  feedthrough arcs are timed against about 0.13 ns less than their budget,
  since the derates apply to the budgets' reference clock; the north region is
  clocked about 0.3 ns after the partitions' registers (flat timing), within
  the 0.5 ns of its budgets, and the bottom row is brought halfway to it by a
  chain of 13 delay buffers ahead of its tree.

## Release 1.1

Release 1.1 is the dual-path derivative at commit `515ae49`: the same RTL at
two paths per partition, with the path sum split into two registered halves
above four terms (RTL freeze `3aba3b4`), its levels `pathgroup_dual` and
`londrina_dual`, and its specification in section 13 of `doc/plan.rst` and
section 11 of `doc/interface.rst`. In a clone of it with `build/` empty,
`make PATHS=2 signoff` ran once, then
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
`make signoff` ran once (1,958 s, with CI in a second clone beside it), then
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
`build/` holds every result and is not part of the repository.

| command | what it does |
|---|---|
| `bash .ci/run` | the CI test: `make ci` (the model's tests and the sign-off's lock, design, bench, coverage and mutant checks at all three builds; the north build's partition and top through placement with their floorplan checks, the partition's equivalence proof and the early constraint checks of both levels) |
| `make gds-pathgroup views-pathgroup` | the partition to GDS, final abstract and one timing view per corner |
| `make gds-londrina` | the top to GDS on those views |
| `make signoff` | both levels from a clean checkout to GDS, the sign-off of each level and the project's own checks (floorplan, scan shift, four-state reset, flat timing, DAC macro, strict antenna) |
| `make handoff HANDOFF_RUNS="pathgroup=RUN londrina=RUN"` | the hand-off views under `build/handoff/` with a manifest of sources, checksums, commit and sign-off runs |
| `make PATHS=2 signoff` | the same for release 1.1, the dual-path derivative, in `build/dual` |
| `make PATHS=2 handoff HANDOFF_RUNS="pathgroup=RUN londrina=RUN"` | release 1.1's hand-off views under `build/dual/handoff/` |
| `make PATHS=2 FLOORPLAN=north signoff` | the same for the north derivative, in `build/north` |

Runs and their records are in `runs/`; open items are in `signoff/pending`.
