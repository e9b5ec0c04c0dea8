#!/usr/bin/env bash
# ---------------------------------------------------------------------------
# prove_north.sh   Proofs of the north top's surviving partition mutants
# ---------------------------------------------------------------------------
set -euo pipefail

here="$(cd "$(dirname "${BASH_SOURCE[0]}")" && pwd)"
root="$(cd "$here/../.." && pwd)"
work="${1:-$root/build/mutants}"

# patch writes no file through a symbolic link, such as build
mkdir -p "$work"
work="$(realpath "$work")"

# Name, miter, mutant patch, rules, invariants, search limits, engine and
# expected result. A control changes the function next to its survivor and
# must be told apart by the same miter under the same rules.
proofs=(
    "interp_filled_unreset|interp|interp_filled_unreset|-|interp_filled_unreset|-|dprove|equal"
    "interp_filled_kept|interp|interp_filled_kept|-|-|-|bmc3|differs"
    "interp_window_q_unreset|interp|interp_window_q_unreset|interp_window_rules|interp_window_q_unreset|-|sby-prove|equal"
    "interp_window_q_from_i|interp|interp_window_q_from_i|interp_window_rules|-|interp_search_hints|sby-search|differs"
    "north_restart_any_target|north|north_restart_any_target|north_path1_rules|north_restart_any_target|-|sby-prove|equal"
    "north_restart_enabled|north|north_restart_enabled|north_path1_rules|-|-|sby-search|differs"
)

interp_rtl=(rtl/pathgroup/cubic_interp.sv rtl/pathgroup/lagrange_coef.sv)
north_rtl=(
    rtl/north/londrina_pkg.sv rtl/common/clock_gate.sv rtl/common/rst_sync.sv
    rtl/common/sram_1p_256x16.sv rtl/common/sram_1p_256x32.sv rtl/common/sram_1p_256x64.sv
    rtl/common/sram_2p_256x32.sv rtl/pathgroup/cmul.sv rtl/pathgroup/cubic_interp.sv
    rtl/pathgroup/delay_line.sv rtl/pathgroup/lagrange_coef.sv rtl/north/pathgroup.sv
    rtl/pathgroup/poly_upsampler.sv
)

# an include file, or an empty one where the entry has none
include_file() {
    if [ "$1" = "-" ]; then
        : > "$2"
    else
        cp "$here/$1.svh" "$2"
    fi
}

failures=0
for entry in "${proofs[@]}"; do
    IFS='|' read -r name miter mutant rules invariants hints engine expected <<< "$entry"
    folder="$work/$name"
    rm -rf "$folder"
    mkdir -p "$folder"

    # ---- mutant and miter ----------------------------------------------------
    if [ "$miter" = "interp" ]; then
        for file in "${interp_rtl[@]}"; do
            cp "$root/$file" "$folder/"
        done
        cp "$here"/cubic_interp_miter.{sv,ys,sby} "$folder/"
        patch --quiet -o "$folder/cubic_interp_mutant.sv" "$root/rtl/pathgroup/cubic_interp.sv" "$here/$mutant.patch"
        job=cubic_interp_miter
    else
        for file in "${north_rtl[@]}"; do
            cp "$root/$file" "$folder/"
        done
        cp "$here"/formal_cells.sv "$here"/lane_rules.sv "$here"/pathgroup_miter.{sv,ys,sby} "$folder/"
        patch --quiet -o "$folder/pathgroup_mutant.sv" "$root/rtl/north/pathgroup.sv" "$here/$mutant.patch"
        job=pathgroup_miter
    fi
    include_file "$rules" "$folder/mutant_rules.svh"
    include_file "$invariants" "$folder/mutant_invariants.svh"
    include_file "$hints" "$folder/search_hints.svh"

    # ---- model and search ----------------------------------------------------
    start=$(date +%s)
    verdict="undecided"
    case "$engine" in
        dprove|bmc3)
            (cd "$folder" && yosys -q -l model.log "$job.ys" > /dev/null 2>&1)
            search="dprove"
            [ "$engine" = "bmc3" ] && search="bmc3 -F 200"
            (cd "$folder" && timeout 1200 yosys-abc -c "read_aiger $job.aig; fold; orpos; strash; $search; print_status" > search.log 2>&1) || true

            # ABC's status is 1 when the miter's output never rises and 0 with a trace
            status=$(sed -n 's/^Status = \(-\{0,1\}[0-9]\).*/\1/p' "$folder/search.log" | tail -1)
            case "$status" in
                1) verdict="equal" ;;
                0) verdict="differs" ;;
            esac
            ;;
        sby-prove|sby-search)
            if [ "$miter" = "north" ]; then
                (cd "$folder" && yosys -q -l model.log "$job.ys" > /dev/null 2>&1)
            fi
            task=prove
            [ "$engine" = "sby-search" ] && task=search
            (cd "$folder" && timeout 1300 sby -f "$job.sby" "$task" > search.log 2>&1) || true

            # a proof passes only as PASS, and a search tells a mutant apart only with a trace
            result=$(sed -n 's/.*DONE (\([A-Z]*\),.*/\1/p' "$folder/search.log" | tail -1)
            case "$task,$result" in
                prove,PASS)  verdict="equal" ;;
                *,FAIL)      verdict="differs" ;;
            esac
            ;;
    esac
    seconds=$(( $(date +%s) - start ))

    if [ "$verdict" = "$expected" ]; then
        echo "PASS  $name: $verdict after ${seconds} s ($engine)"
    else
        echo "FAIL  $name: $verdict after ${seconds} s ($engine)"
        failures=$((failures + 1))
    fi
done

exit $((failures > 0))
