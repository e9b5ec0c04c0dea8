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

<img src="doc/layout_lp.png" alt="Release 1.4, routed: bottom row, four partitions, north region with the DAC macro at the top left" width="120">

## Status

The channel has five releases, each built into a folder of its own, as the
next table shows. Release 1.4 is the current release and the default build.

| release | arrangement | commit (RTL freeze) | build, levels | status | record |
|---|---|---|---|---|---|
| 1.4 | release 1.3 built again from its own RTL for lower power: clock gates on the register banks that load in few cycles, delay-line reads only while the path is enabled, the lane's configuration fields held between writes (specification, section 15; interface, section 14) | `60888a9` (`2f96848`) | `build/lp`, `pathgroup_lp`, `londrina_lp` | both levels SIGNOFF PASS by `make signoff` from a clean checkout; one own floorplan check open; no hand-off yet | `runs/release_1_4.rst`, `runs/power_breakdown.rst` |
| 1.3 | release 1.2 with the `CLEAR` packet, which clears `st_error` without a reset, as a functional ECO on release 1.2's routed top (section 14.10; interface, section 13) | `e0b9cc9` (patches in `eco/`) | `build/north_eco`, `pathgroup_north`, `londrina_north_eco` | signed off | `runs/release_1_3.rst`, `runs/eco_clear.rst` |
| 1.2 | north: two paths per partition, 16 SRAMs, every lane passed through the partitions without a register, the top's logic beside the DAC macro (section 14) | `bc692eb` (`8c6543d`) | `build/north`, `pathgroup_north`, `londrina_north` | signed off | `runs/release_1_2.rst` |
| 1.1 | dual-path strip: two paths per partition, 16 SRAMs, registered lanes, the top's logic below the partitions (section 13) | `515ae49` (`3aba3b4`) | `build/dual`, `pathgroup_dual`, `londrina_dual` | not signed off in full: the top's utilization | `runs/release_1_1.rst` |
| 1.0 | strip: one path per partition, 12 SRAMs (sections 2 to 12) | `639b0a1` (`bcddf78`) | `build`, `pathgroup`, `londrina` | signed off, with the SRAM count open | `runs/release_1_0.rst` |

**Release 1.4 signs off at both levels from a clean checkout, with one own
check open.** `make signoff` of commit `60888a9` in a clean clone rebuilt both
levels to GDS in 4,062 s, and both give SIGNOFF PASS (runs `lp-pg-signoff-5`,
29 checks, and `lp-top-signoff-4`, 30 checks with the levels check). The
project's own checks pass but one (run `lp-checks-5`): one of the 81 registers
that launch the broadcast lane stands 4 um outside the 200 um band over
`u_pg3`'s lane pins that the top's floorplan check holds it to, which stands
in `signoff/pending`, so `make signoff` exits with an error on that item. No
hand-off of release 1.4 has been built. The figures of this README for
release 1.4 come from commit `60888a9` and those runs, and equal those of the
working tree's runs `lp-pg-signoff-4`, `lp-top-signoff-3` and `lp-checks-4`.

**RTL freeze of release 1.4 is declared at commit `2f96848`**, the last
change to its RTL. On the locked workload, at the signed-off period and the
typical corner, the partition draws 27.00 mW on `u_pg3` against release
1.3's 39.50 mW on the same copy (runs `lp-pg-signoff-4`, `power-u-pg3-1`),
and the channel 148.00 mW against 200.68 mW with every copy at `u_pg3`'s
figure and the DAC macro at 24.0 mW (runs `lp-top-signoff-3`, `power-top-u-pg3-1`).
The aims were at most 35.55 mW (90 % of 39.50) and at most 183.01 mW (24.0
and 90 % of 176.68), and what is not the DAC macro falls by 29.8 %. Each
copy's own figure is 23.65, 24.15, 23.86 and 27.00 mW for `u_pg0` to
`u_pg3`, against 37.01 to 39.50 mW in release 1.3 (record
`runs/release_1_4.rst`, with the baseline's breakdown by unit and kind in
`runs/power_breakdown.rst`). The power goals join the limits from these
baseline figures.

Release 1.4 keeps release 1.3's function cycle for cycle at every pin of the
channel, and on its lanes but for the configuration fields between writes,
with release 1.3's ports, lanes, memories, latency, clock, modes and timing
targets. The locked bench and cases pass on its RTL and netlists with no
expected output changed. Each gate (16 in each partition, 25 at the top) has
a two-sided property and each held bank one more (`tb/lp/`). They run on the
RTL, and each is seen to fail with its gate forced open (`make properties`,
`make properties-bad`). A clean clone of
commit `d5de030` rebuilt releases 1.0 to 1.3 to GDS equal by SHA-256 to their
hand-offs (run `lp-rel-gds-1`), and CI passed in 672 s, measured alone, in a
clean clone of commit `60888a9` (run `ci-16`).

**Release 1.3 is signed off.** Its figures come from the release commit
`e0b9cc9`, whose clean clone ran `make signoff` in 5,436 s with SIGNOFF PASS at
both levels and every own check passing, and built the 34 hand-off views
(record `runs/release_1_3.rst`). The targets table gives its figures beside
release 1.4's.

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
measured on the final layouts of release 1.4 and the run that gave it, beside
the earlier releases. Figures in three parts are the partition's, the top's
and flat timing's.

| target | required | release 1.4 | run (1.4) | 1.3 | 1.2 | 1.1 | 1.0 |
|---|---|---|---|---|---|---|---|
| setup slack, slow corner, 5% OCV | 137.5 MHz (7.272 ns), 0.22 ns uncertainty | +0.250, +0.199, +0.199 ns | lp-pg-signoff-5, lp-top-signoff-4, lp-checks-5 | +0.232, +0.591, +0.230 | +0.232, +0.591, +0.230 | +0.311, +0.252, +0.252 | +0.492, +0.271, +0.195 |
| hold slack, fast corner, 50 ps uncertainty | >= 0 | +0.106, +0.090, +0.009 ns (`func`), flat +0.009 ns (`shift`) | same | +0.068, +0.121, +0.057, +0.015 | +0.068, +0.120, +0.056, +0.014 | +0.054, +0.056, +0.093 | +0.054, +0.044, +0.064 |
| scan shift | 25 MHz | flat setup +6.548 ns; chains of 3,037, 3,037, 3,037 and 3,019 flops flushed | lp-checks-5 | +6.527, 3,016 to 3,039 | +6.528 | +6.502 | +6.743 |
| DAC data pins (setup 1.5, hold 0.4 ns) | met | setup +3.115 ns, hold +0.172 ns | lp-checks-5 | +2.998, +0.170 | +2.999, +0.170 | +3.198, +0.140 | +3.400, +0.142 |
| partition clock pins, slow and fast | within 0.1 ns (own target) | 0.026 and 0.021 ns apart | lp-checks-5 | 0.031, 0.024 | 0.031, 0.023 | 0.028, 0.021 | 0.028, 0.021 |
| input delay on the link | 3.3 ns | in the constraints, met | lp-top-signoff-4 | met | met | met | met |
| latency, input to macro, less the delay | <= 20 cycles | 19 | bench in lp-top-signoff-4 | 19 | 19 | 20 | 19 |
| throughput | 1 sample per cycle | 1000 per 1000 cycles | bench in lp-top-signoff-4 | 1000 | 1000 | 1000 | 1000 |
| power on the workload, typical corner (release 1.4's aim) | partition <= 35.55 mW on `u_pg3`, channel <= 183.01 mW | 27.00 mW on `u_pg3`, channel 148.00 mW | lp-pg-signoff-5, lp-top-signoff-4 | 39.50, 200.68 (on `u_pg3`) | | | |
| size | about 82,000 cells | 135,872 logic cells (4 x 30,134 + 15,336 synthesized), twice the paths | lp-pg-signoff-5, lp-top-signoff-4 | 135,478 | 135,557 | 134,690 | 80,648 |
| SRAM macros | 16 | 16 | lp-pg-signoff-5 | 16 | 16 | 16 | 12 (open) |
| outline | about 4:1 | 1,244.16 x 4,966.92 um, 3.99:1 | lp-top-signoff-4 | 4.07:1 | 4.07:1 | 4.00:1 | 3.91:1 |
| die-area goals, partition and strip | within the goal | 1,354,442 um2 (<= 1,383,000), 6,179,643 um2 (<= 6,305,000) | lp-pg-signoff-5, lp-top-signoff-4 | met | met | met | met |
| utilization, partition and top | 54% of rows, 50% of free area | 54.2%, 49.7% | lp-checks-5 | 53.7%, 50.3% | 53.7%, 50.2% | 53.5%, 48.8% (open) | 53.8%, 50.1% |
| channels between partitions | <= 40 um | 15 um, no cells | lp-checks-5 | 15 um | 15 um | 15 um | 15 um |
| static IR drop per rail, partition and top | 3% (1.5% per level) | 0.06%, 0.94%, DAC pins 9.79 and 11.3 mV | lp-pg-signoff-5, lp-top-signoff-4 | 0.07%, 0.94% | same | 0.05%, 0.97% | 0.04%, 0.95% |
| DAC supply straps at 20 mA | within the LEF's DC limits | at most 7.20 mA per strap (limit 150), 2.49 mA per cut (limit 10) | lp-checks-5 | 7.21, 2.49 mA | same | 7.25, 2.51 mA | 7.19, 2.49 mA |
| DRC, LVS, antennas | clean | 0 at both levels, strict antenna check 0 markers at both levels | lp-pg-signoff-5, lp-top-signoff-4, lp-checks-5 | 0 | 0 | 0 | 0 |
| coverage, mutants | 90%, 26 of 30, 14 of 20 | lines and branches 100% at both levels; mutants 30 of 30 and 20 of 20 (partition), 30 of 30 and 19 of 20 (top) | lp-pg-signoff-5, lp-top-signoff-4 | 100%, 30 of 30, 20 of 20 | 100%, 100% | 100%, 100% | 99.7%, bars passed |

Release 1.3's figures come from runs `north-pg-signoff-5`,
`eco-top-signoff-1` and `eco-checks-1` (its partition is release 1.2's),
release 1.2's from `north-pg-signoff-5`, `north-top-signoff-5` and
`north-checks-4`, release 1.1's from `dual-pg-signoff-7`, `dual-top-signoff-5`
and `dual-checks-5`, and release 1.0's from `pg-signoff-7`, `top-signoff-7`
and `checks-7`. Each release's record gives its runs in full.

## Open items and weaknesses

Release 1.4 has one row in `signoff/pending`, the project's own floorplan
check on one lane register (`londrina_lp_lane_band`). Releases 1.3 and 1.2
have none. The other two rows are release 1.0's SRAM count (12 against 16)
and release 1.1's top utilization (48.8% against 50%, specification, section
13.4).

Release 1.4:

- One of the 81 registers that launch the broadcast lane (`u_resampler.u_farrow_i.y[8]`) stands 4 um outside the 200 um band over `u_pg3`'s lane pins that the top's floorplan check holds it to (run `lp-top-route-11`); a tighter band kept it inside but left nine routing faults at partition pins (run `lp-top-route-9`).
- No hand-off of release 1.4 has been built and no `signoff run --release` made.
- The gate properties bind nothing in the sign-off's mutant runs, which flatten the mutated level, so a mutant that only forces a gate open is caught there only where an output changes; the properties run on the RTL (`make properties`), each seen to fail with its gate forced open (`make properties-bad`), and five forced-open gates pass the locked bench alone.
- The top's control mutant 101 survives, undecided by the sign-off's proof: it delays a window's reload after a path is enabled again, by at most 31 cycles of the 150-cycle start-up, and a write that could show it falls in the 40 cycles after an enabling write in which the interface specification leaves the order free; a case with writes at every slot phase did not kill it and was not kept (run `lp-top-signoff-3`, record `runs/release_1_4.rst`).
- The partition's worst clock slew at the typical corner is 144.8 ps against the sign-off's 150 ps, at eight registers that a gate cell of the smallest size drives without a buffer (run `lp-pg-signoff-5`).
- Flat hold is +0.009 ns at the bottom row's inputs in both modes. The link registers' data pins and the bottom row's scan enable pins carry delay cells, because flat timing counts the input budgets from the channel's mean clock arrival, which the gated partitions moved 0.14 ns ahead of the bottom row, and the bottom row cannot move earlier: its reset register stands 0.425 ns before the top's mean against the port skew limit of 0.5 ns (runs `lp-checks-2` to `lp-checks-4`, `lp-top-signoff-3`).
- The power figures hold for the locked workload, which enables each path for part of the run; a channel with every path enabled throughout draws more and was not measured.
- The power breakdown record of release 1.3 was committed after the first commits of release 1.4's RTL, whose banks were chosen from the same runs' per-instance power.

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
- Equivalence rests on random cycles for part of the compare points, at release 1.4 486 of 9,230 in the partition and 267 of 6,303 in the top, all products of multipliers (runs `lp-pg-signoff-5`, `lp-top-signoff-4`).
- The kit's extra DRC rules and density are not run at a release above 10,000 cells, as the sign-off allows.
- Release 1.1's latency is exactly at its bound of 20 cycles, and at one path three mutants survive the draws.
- The Makefile, the placed floorplan check's recipe in `flow/londrina/londrina.mk` and its script are shared by every release; release 1.4's changes to them leave the earlier releases' stage inputs unchanged (run `lp-rel-gds-1` rebuilt releases 1.0 to 1.3 equal before the check's change).

## Building

The project needs the installed `signoff` command (the sign-off), the open
tools OpenROAD, OpenSTA, Yosys, KLayout, Verilator, Magic and Netgen, Python 3
with pytest, the IHP SG13G2 kit under `$PDK_ROOT`, and the team's synthesis,
layout, simulation and equivalence tools. The notes on those tools, their
versions and the step each runs are in `tools/README.rst`. `build/` holds
every result and is not part of the repository. `RELEASE` selects the release
of every target below, and without it release 1.4 is built.

| command | what it does |
|---|---|
| `bash .ci/run` | the CI test, which runs `make ci`: for each of the five releases side by side, the model's tests (`python3 -m pytest tests/model`, for releases 1.3 and 1.4 on the patched sources) and the sign-off's lock, design, bench, coverage and mutant checks, and for release 1.4 the partition and the top through placement with their floorplan checks, the partition's equivalence proof and the sign-off's early checks of both levels |
| `make` | both levels of the release to GDS; for release 1.4 in `build/lp` |
| `make signoff` | both levels from a clean checkout to GDS, the sign-off of each level and the project's own checks |
| `make properties`, `make properties-bad` | release 1.4's gate and held-register properties on the RTL, and each gate forced open in a copy, which must fail |
| `make power-copy-u_pg0` to `u_pg3`, `make power-top` | the sign-off's power check on one partition copy, and the top counted with `u_pg3`'s figure |
| `make handoff HANDOFF_RUNS="pathgroup=RUN londrina=RUN"` | the hand-off views with a manifest of sources, checksums, commit and sign-off runs |
| `make RELEASE=1.3 signoff`, `RELEASE=1.2`, `RELEASE=1.1`, `RELEASE=1.0` | the same for release 1.3 in `build/north_eco` (with release 1.2's database in `build/north`), 1.2 in `build/north`, 1.1 in `build/dual` and 1.0 in `build` |

The records name the commands of their time. Before release 1.4 `RELEASE`
defaulted to 1.3, before release 1.3 to 1.2, and `make` printed the tools'
versions then. `make PATHS=2 signoff` still builds release 1.1. Runs and their records are in `runs/`, and
open items in `signoff/pending`.
