#!/usr/bin/env bash
# ---------------------------------------------------------------------------
# eqcheck_mutant.sh   Prove a partition mutant equal to the RTL
# ---------------------------------------------------------------------------
set -euo pipefail

usage() {
    echo "usage: $0 --work DIR [--patch FILE] [--budget SECONDS] [--threads N]" >&2
    exit 2
}

patch_file="" work="" budget=900 threads=4
while [ $# -gt 0 ]; do
    case "$1" in
        --patch)   patch_file="$(realpath "$2")"; shift 2 ;;
        --work)    work="$2"; shift 2 ;;
        --budget)  budget="$2"; shift 2 ;;
        --threads) threads="$2"; shift 2 ;;
        *)         usage ;;
    esac
done
[ -n "$work" ] || usage

root="$(cd "$(dirname "${BASH_SOURCE[0]}")/.." && pwd)"
sram_dir="$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_sram/lib"
libs=("$FLOW_HOME/platforms/ihp-sg13g2/lib/sg13g2_stdcell_slow_1p08V_125C.lib")
for macro in RM_IHPSG13_2P_256x32_c2_bm_bist RM_IHPSG13_1P_256x64_c2_bm_bist RM_IHPSG13_1P_256x16_c2_bm_bist; do
    libs+=("$sram_dir/${macro}_slow_1p08V_125C.lib")
done
lib_args=()
for lib in "${libs[@]}"; do
    lib_args+=(--lib "$lib")
done

# ---- original and mutant sources ---------------------------------------------
# eqcheck refuses paths through a symbolic link and inputs in its own folder.
mkdir -p "$work"
cd "$(realpath "$work")"
rm -rf original mutant in report.json eqcheck.log job.yaml
mkdir -p original/rtl in
cp -r "$root/rtl/dual" "$root/rtl/common" "$root/rtl/pathgroup" original/rtl/
cp -r original mutant

# Without a patch the RTL is compared with its own netlist, which shows what
# the search can settle in this setting.
if [ -n "$patch_file" ]; then
    (cd mutant && patch -p0 --quiet < "$patch_file")
fi

sources() {
    echo rtl/dual/londrina_pkg.sv rtl/common/clock_gate.sv rtl/common/rst_sync.sv
    ls rtl/common/sram_*.sv rtl/pathgroup/*.sv
}

# ---- reference of the original, netlist of the mutant ------------------------
(cd original && gatesyn ref --top pathgroup "${lib_args[@]}" --findings ../in/findings.txt \
    -o ../in/ref.v $(sources))
(cd mutant && gatesyn --top pathgroup "${lib_args[@]}" --threads "$threads" --same-polarity \
    --stages ../in/stages -o ../in/net.v $(sources)) > synthesis.log

# ---- job ---------------------------------------------------------------------
# Registers are free and both designs are compared after two cycles of reset,
# since a mutant may drop a reset or a register that the original keeps.
quoted_libs=$(for lib in "${libs[@]}"; do printf "'%s'\n" "$lib"; done | paste -sd, -)
cat > job.yaml <<JOB
input_paths:
  - ['in/ref.v', 'in/ref.v.boxes']
  - ['in/net.v', 'in/ref.v.boxes']
verilog_design1_top: 'pathgroup'
verilog_design2_top: 'pathgroup'
liberty_files: [$quoted_libs]
mode: reset
reset: {rst_n: 0}
reset_cycles: 2
coarse_cells: true
clock: ['clk']
constants: {scan_en: 0, test_mode: 0}
hints: ['in/stages']
threads: $threads
budget_wall_s: $budget
report_json: 'report.json'
log_file: 'eqcheck.log'
JOB

# Only exit 0 is a proof: 2 (no answer) can hide a real difference.
set +e
eqcheck --config job.yaml > eqcheck.out 2>&1
status=$?
set -e
grep -E 'Verdict' eqcheck.out || tail -3 eqcheck.out
echo "eqcheck exit $status ($(pwd))"
exit $status
