#!/usr/bin/env bash
# ---------------------------------------------------------------------------
# prove.sh   Equivalence proofs of the resampler's surviving mutants
# ---------------------------------------------------------------------------
set -euo pipefail

here="$(cd "$(dirname "${BASH_SOURCE[0]}")" && pwd)"
root="$(cd "$here/../.." && pwd)"
work="${1:-$root/build/mutants}"

# patch writes no file through a symbolic link, such as build
mkdir -p "$work"
work="$(realpath "$work")"

# Mutant, expected status (1 equal, 0 differs) and search. Bit 16 of the same
# product reaches the rounded cube, so that mutant must be told apart, which
# shows that the miter is not empty.
proofs=(
    "cube_product_bit4|1|scorr; dprove"
    "lost_stuck_low|1|scorr; dprove"
    "cube_product_bit16|0|bmc3 -F 30"
)

failures=0
for entry in "${proofs[@]}"; do
    IFS='|' read -r name expected search <<< "$entry"
    folder="$work/$name"
    rm -rf "$folder"
    mkdir -p "$folder"

    # ---- mutant and miter ----------------------------------------------------
    cp "$root/rtl/top/resampler.sv" "$root/rtl/top/farrow.sv" "$folder/"
    cp "$here/resampler_miter.sv" "$here/resampler_miter.ys" "$folder/"
    patch --quiet -o "$folder/resampler_mutant.sv" "$root/rtl/top/resampler.sv" "$here/$name.patch"

    # ---- model and search ----------------------------------------------------
    (cd "$folder" && yosys -q -l model.log resampler_miter.ys > /dev/null 2>&1)
    start=$(date +%s)
    (cd "$folder" && yosys-abc -c "read_aiger resampler_miter.aig; fold; strash; $search; print_status" > search.log 2>&1) || true
    seconds=$(( $(date +%s) - start ))

    # ABC's status is 1 when the miter's output never rises and 0 with a trace
    status=$(sed -n 's/^Status = \(-\{0,1\}[0-9]\).*/\1/p' "$folder/search.log" | tail -1)
    case "$status" in
        1) verdict="equal" ;;
        0) verdict="differs" ;;
        *) verdict="undecided" ;;
    esac
    if [ "$status" = "$expected" ]; then
        echo "PASS  $name: $verdict after ${seconds} s ($search)"
    else
        echo "FAIL  $name: $verdict after ${seconds} s ($search)"
        failures=$((failures + 1))
    fi
done

exit $((failures > 0))
