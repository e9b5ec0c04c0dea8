# Londrina-CIP

Londrina-CIP is one channel of a four-channel fading-channel emulator for
satellite and high-speed-rail test sets, in IHP SG13G2 at 137.5 MHz. It takes
a 12-bit complex sample stream with an interleaved configuration byte stream,
resamples it for Doppler with a cubic Farrow resampler, broadcasts it to four
hardened path-group partitions, each of which delays, fades (x32 polyphase
upsampler and cubic interpolator) and multiplies its path, sums the paths,
rounds the sum to 14 bits and drives the DAC serializer macro at the top edge.
The specification is `doc/plan.rst`, the port and register behaviour
`doc/interface.rst`, the review of the plan and its changes
`doc/design_review.rst`, the chip team's integration notes
`doc/integration.rst` and the implementation report `doc/implementation.rst`.

<img src="doc/layout.png" alt="Routed channel: input region at the bottom, four partitions, DAC row with the macro at the top left" width="120">

## Status

Release 1.0 (see below). Figures are from commit `639b0a1`, built from a
clean checkout by `make signoff` (runs `pg-signoff-7`, `top-signoff-7` and
`checks-7`, 24 December 2026), on the RTL frozen at commit `bcddf78`. Later
commits add the dual-path derivative beside it (section below) and change
documents, run records and the own checks; a clean `make signoff` of commit
`a8bbb24` gave the same GDS at both levels byte for byte and every recorded
figure (runs `pg-signoff-10`, `top-signoff-10`, `checks-10`).

- **Signed off:** `make signoff` from a clean checkout gives SIGNOFF PASS at
  both levels, the partition `pathgroup` (29 checks) and the top `londrina` (30 checks,
  including the partition's verdict through `levels`), with both die-area
  goals met. The project's own checks pass on the same layouts: flat timing
  of both levels in both modes at both corners with the clock arrivals at
  the partitions, the scan shift through all four chains, the four-state
  reset simulation, the floorplan checks of both levels on the routed
  layouts, the DAC macro's keep-out, EM and IR check, and the strict antenna
  check of both merged layouts (run `antenna-strict-1`).
- **Open:** one row stands in `signoff/pending`. At one path per partition
  the channel places 12 SRAM macros, not the 16 of the requirements' memory
  list, which assumes two paths per partition (the setting was chosen from
  the trial synthesis, as the size requirement allows; run `trial-paths`).
- **RTL freeze:** commit `bcddf78`. Later RTL changes need a reason from a
  report, a review or a failing test, given in the commit.
- **Estimates:** the DAC macro's views are estimates from its requirement
  figures, the SRAMs' fast timing views are at -55 C, and the kit's
  extraction rules are nominal (max and min RC scaled by 1.12 and 0.88).
- **Known weaknesses:**
  - The bench cannot give the SRAMs random contents at each reset, since a
    portable bench may not reach inside the design, so the reload rule and
    the sign-off's gate-level runs from random memories stand in (review row
    S5).
  - Three mutants survive the draws: two in `poly_upsampler` only move
    trajectory reads inside the order-free window after a restart, where no
    case from the specification can expect one outcome, and one in
    `path_sum` cannot change its compare, which the model tests show by
    enumeration. Both levels pass the mutant bars.
  - The top's extraction sees the partition as its abstract, so the clock
    spine's coupling to the partitions' Metal5 below it is not extracted
    (review row C6, estimated at 0.04 ns alike for every partition).
  - Equivalence with the RTL rests on random cycles for 271 of 5,551 compare
    points of the partition and 269 of 4,610 of the top.

## Targets

The table gives each target of the requirements with the figure measured on
the final layouts and the run that gave it. Records of the runs are in `runs/`.

| target | required | measured | run |
|---|---|---|---|
| functional clock, slow corner with 5% OCV | 137.5 MHz (7.272 ns), setup 0.22 ns uncertainty | partition +0.492 ns, top +0.271 ns, flat +0.195 ns | pg-signoff-7, top-signoff-7, checks-7 |
| hold, fast corner, 50 ps uncertainty | >= 0 | partition +0.054 ns, top +0.044 ns, flat +0.064 ns (slow +0.263 ns) | same |
| scan shift | 25 MHz | flat setup +6.743 ns, hold +0.064 ns; four chains of 1,887 to 1,918 flops flushed | checks-7 |
| DAC data pins (setup 1.5, hold 0.4 ns) | met | setup +3.400 ns (slow), hold +0.142 ns (fast) | checks-7 |
| partition clock pins | within 0.1 ns (own target) | 0.028 ns apart (slow), 0.021 ns (fast) | checks-7 |
| input delay on the link | 3.3 ns | in the constraints, met | top-signoff-7 |
| latency, input to macro, less the delay | <= 20 cycles | 19 (D = 0, 1, 127, 254 at r = 1; D = 0, 1, 254 at r = 0.5) | bench in top-signoff-7 |
| throughput | 1 sample per cycle | 1000 per 1000 cycles | bench in top-signoff-7 |
| size | about 82,000 cells | 80,648 logic cells (4 x 16,854 + 13,232); 96,251 placed | pg-signoff-7, top-signoff-7 |
| SRAM macros | 16 at two paths | 12 at one path per partition (open) | trial-paths |
| outline | about 4:1 | 984.00 x 3,844.26 um, 3.91:1; partition 984.00 x 793.80 um | top-signoff-7, pg-signoff-7 |
| die area goals | partition <= 785,000 um2, strip <= 3,810,000 um2 | 781,099 um2 and 3,782,752 um2 | pg-signoff-7, top-signoff-7 |
| utilization, partition | 54% of placeable area | 53.8% (274,263 of 509,895 um2) | checks-7 |
| utilization, top | 50% of free area | 50.1% (225,125 of 449,105 um2) | checks-7 |
| channels between partitions | <= 40 um | 15 um, no cells | checks-7 |
| static IR drop per rail | 3% (1.5% per level) | partition 0.04%, top 0.95%; DAC pins 9.76 mV VDD, 11.40 mV VSS | pg-signoff-7, top-signoff-7, checks-7 |
| DAC supply straps at 20 mA | within the LEF's DC limits | at most 7.19 mA per strap against 150 mA, 2.49 mA per cut against 10 mA | checks-7 |
| DRC, LVS, antennas | clean | 0 markers at both levels; strict antenna check of the merged GDS 0 markers | pg-signoff-7, top-signoff-7, antenna-strict-1 |
| coverage, mutants | 90%, 26 of 30, 14 of 20 | top lines 99.7%, branches 99.2%; partition 99.5%, 99.4%; mutant bars passed at both levels | pg-signoff-7, top-signoff-7 |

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
clean `make signoff` of commit `a8bbb24`, after the last change of a build
input (runs `pg-signoff-10`, `top-signoff-10`, `checks-10`, 4,402 s beside
other runs). The lock check reads not applicable in a clone outside the project's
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

## Dual-path derivative

The derivative builds the same RTL at two paths per partition
(`make PATHS=2 ...`, results in `build/dual`), so the channel sums eight paths
and places the 16 SRAMs of the requirements' memory list. Its levels are
`pathgroup_dual` and `londrina_dual`, and the specification is section 13 of
`doc/plan.rst` and section 11 of `doc/interface.rst`. Release 1.0 stays the
default build and rebuilds unchanged (section Release 1.0).

- **Status:** first full pass done, not signed off. Figures are from runs
  `dual-pg-signoff-3`, `dual-top-signoff-2` and `dual-checks-2` on the
  layouts that commit `f54d7e8` builds (record `runs/dual_first_pass.rst`).
  Both levels give SIGNOFF PASS; the top's utilization check fails. A clean
  `make PATHS=2 signoff` of commit `e5c1190` rebuilt the same partition GDS
  and passed both sign-offs with every recorded figure (runs
  `dual-pg-signoff-4`, `dual-top-signoff-3`).
- **RTL freeze:** commit `3aba3b4` (the path sum in two registered halves
  above four terms, the only RTL change for the derivative).
- **Outlines:** partition 1,244.16 x 1,107.54 um (1,377,957 um2), strip
  1,244.16 x 5,046.30 um (6,278,405 um2, 4.06:1), derived in section 13 of the
  specification.

| target | required | measured | run |
|---|---|---|---|
| SRAM macros | 16 | 16 (four per partition) | dual-pg-signoff-3 |
| cells after synthesis | partition <= 34,000, top <= 28,000 | 31,433 and 14,437 | dual-trial |
| setup, slow corner | >= 0 | partition +0.009 ns, top +0.169 ns, flat +0.010 ns | dual-pg-signoff-3, dual-top-signoff-2, dual-flat-3 |
| hold, fast corner | >= 0 | partition +0.058 ns, top +0.044 ns, flat +0.072 ns | same |
| DAC data pins, clock pins | met; within 0.1 ns | setup +3.221 ns, hold +0.117 ns; pins 0.026 ns apart | dual-flat-3 |
| static IR drop | 1.5% per level | partition 0.06%, top 0.97%; DAC pins 9.86 and 11.67 mV | dual-pg-signoff-3, dual-top-signoff-2, dual-checks-2 |
| latency less the delay | <= 20 cycles | 20 (D = 0, 1, 3, 33, 64, 127, 200, 254 at r = 1; 1 and 254 at r = 0.5) | bench in dual-top-signoff-2 |
| throughput | 1 sample per cycle | 1000 per 1000 cycles | same |
| utilization, partition | 54% | 53.4% | dual-checks-2 |
| utilization, top | 50% of free area | 44.6% (open) | dual-checks-2 |
| coverage, mutants | 90%, 26 of 30, 14 of 20 | 100% lines and branches; 30 of 30 and 20 of 20 at both levels | dual-top-signoff-2 |
| scan shift | 25 MHz | four chains of 3,155 and 3,156 elements flushed | dual-checks-2 |
| strict antenna check | clean | 0 markers at both levels | dual-antenna-1 |

- **Open:** the top's utilization, 44.6% of its free area against 50%, stands in
  `signoff/pending`: at 4:1 the DAC row beside the macro holds more than half
  of the free area that 50% allows (specification, section 13.4; review row
  D1). The derivative's closure and release are later work.
- **Weaknesses:**
  - The latency is exactly at its bound at two paths (20 cycles).
  - The partition's setup margin at sign-off is +0.009 ns, on complex
    multiplies that had +0.49 ns at one path.
  - Each partition places 36,312 cells against the ceiling of 34,000, which
    the sign-off holds to the synthesized count (31,429).
  - The meetings of the two paths on the trajectory memory's port depend on
    the RTL's slot timing, which the bench sees only through the outputs.
  - The partition's routed ECO sizes weak drivers by a rule of its own,
    because the timing repair declined to.
  - Only the sign-off's default mutant draws were run.

## Building and testing

The project needs the installed `signoff` command (the sign-off), the open
tools OpenROAD, OpenSTA, Yosys, KLayout, Verilator, Magic and Netgen, the IHP
SG13G2 kit under `$PDK_ROOT`, and the team's synthesis, layout, simulation and
equivalence tools, which `tools/README.rst` names with the step each runs.
`build/` holds every result and is not part of the repository.

| command | what it does |
|---|---|
| `bash .ci/run` | the CI test: `make ci` (model tests, sign-off of function and lock, both levels through placement with their floorplan checks, the partition's equivalence proof and the early constraint checks; then the same functional checks of the dual-path derivative and its partition through placement) |
| `make gds-pathgroup views-pathgroup` | the partition to GDS, final abstract and one timing view per corner |
| `make gds-londrina` | the top to GDS on those views |
| `make signoff` | both levels from a clean checkout to GDS, the sign-off of each level and the project's own checks (floorplan, scan shift, four-state reset, flat timing, DAC macro, strict antenna) |
| `make handoff HANDOFF_RUNS="pathgroup=RUN londrina=RUN"` | the hand-off views under `build/handoff/` with a manifest of sources, checksums, commit and sign-off runs |
| `make PATHS=2 signoff` | the same for the dual-path derivative, in `build/dual` |

Runs and their records are in `runs/`; open items are in `signoff/pending`.
