#!/usr/bin/env bash
# ----------------------------------------------------------------------------
# netlist.sh  Smoke case on the synthesized netlist
# ----------------------------------------------------------------------------
#
# Usage: tb/netlist.sh [--rtl] [--replace FILE]... [--build DIR]
#
# --replace FILE synthesizes FILE in place of the rtl/ file of the same name,
# and --rtl runs the same readback flow on the RTL instead of a netlist.

set -euo pipefail

root=$(cd "$(dirname "$0")/.." && pwd)
cd "$root"
export TMPDIR=/tmp
export PYTHONPATH="$root/tests/model${PYTHONPATH:+:$PYTHONPATH}"

build=build/netlist
use_rtl=0
replacements=()
while [ $# -gt 0 ]; do
    case $1 in
        --rtl)     use_rtl=1; shift ;;
        --replace) replacements+=("$2"); shift 2 ;;
        --build)   build=$2; shift 2 ;;
        *) echo "usage: tb/netlist.sh [--rtl] [--replace FILE]... [--build DIR]" >&2; exit 2 ;;
    esac
done
mkdir -p "$build"
started=$(date +%s)

fail() {
    echo "netlist: $1"
    echo "netlist: FAILED"
    exit 1
}

# ============================================================================
# Synthesis
# ============================================================================

netlist=$build/fhs_top_netlist.v
script=$build/synth.ys
synth_seconds=0

if [ $use_rtl = 0 ]; then
    sed "s#build/synth/#$build/#g" flow/synth.ys > "$script.new"
    for file in "${replacements[@]}"; do
        [ -f "$file" ] || fail "no file $file"
        original=rtl/$(basename "$file")
        awk -v old="$original" -v new="$file" \
            '{ for (i = 1; i <= NF; i++) if ($i == old) { $i = new; found = 1 } print }
             END { exit !found }' "$script.new" > "$script.tmp" \
            || fail "$original is not read by flow/synth.ys"
        mv "$script.tmp" "$script.new"
    done
    echo "write_verilog -noattr -noexpr $netlist" >> "$script.new"
    mv "$script.new" "$script"

    synth_start=$(date +%s)
    python3 scripts/cached.py "$build/synth.stamp" --in rtl/*.v rtl/*.vh flow/carry_map.v "$script" "${replacements[@]}" \
        --out "$netlist" -- yosys -q -l "$build/yosys.log" "$script" \
        || fail "synthesis failed, see $build/yosys.log"
    synth_seconds=$(( $(date +%s) - synth_start ))
fi

# ============================================================================
# Cell models
# ============================================================================

# Logic cells and the tristate buffers left on the pins come from the
# installed Yosys library, IO-logic and clocking primitives from sim/prims.
# The Yosys DP16KD is a black box, so the wrapper takes only the files with
# the logic cells and the block RAM comes from tb/netlist/DP16KD.v. The check
# below fails the run if a module is defined twice or not at all.
yosys_share=$(yosys-config --datdir)
cells=$yosys_share/ecp5
wrapper=$build/ecp5_cells.v
printf '`include "%s"\n' common_sim.vh ccu2c_sim.vh > "$wrapper.new"
cmp -s "$wrapper.new" "$wrapper" && rm "$wrapper.new" || mv "$wrapper.new" "$wrapper"
libraries="$wrapper $yosys_share/simcells.v tb/netlist/DP16KD.v $(ls sim/prims/*.v)"

if [ $use_rtl = 1 ]; then
    sources="$(ls rtl/*.v) $(ls sim/prims/*.v)"
else
    sources="$netlist $libraries"
    defined=$(cat "$cells"/common_sim.vh "$cells"/ccu2c_sim.vh "$yosys_share/simcells.v" tb/netlist/DP16KD.v \
              sim/prims/*.v "$netlist" \
              | sed -n 's/^[[:space:]]*module[[:space:]]\+\([A-Za-z0-9_\\$]\+\).*/\1/p' | sort)
    duplicates=$(echo "$defined" | uniq -d)
    [ -z "$duplicates" ] || fail "modules defined twice: $duplicates"

    # Every instance line of write_verilog starts with its cell type
    used=$(sed -n 's/^  \(\\[^ ]*\|[A-Za-z_][A-Za-z0-9_$]*\) \+\(#(\|[A-Za-z_\\]\).*/\1/p' "$netlist" \
           | grep -vxE 'input|output|inout|wire|reg|assign|always|initial|module|endmodule' | sort -u)
    missing=$(comm -23 <(echo "$used") <(echo "$defined" | sort -u))
    [ -z "$missing" ] || fail "no simulation model for $missing"
    echo "netlist: cells $(echo "$used" | tr '\n' ' ')"
fi

# ============================================================================
# Simulation
# ============================================================================

# The case gets host reads that stand in for the probes, outside its own
# transfers and after its last frame where no gap is left.
case_file=${NETLIST_CASE:-tests/cases/smoke.stim}
name=$(basename "$case_file" .stim)
python3 tb/netlist/readback.py stim "$case_file" "$build/$name.stim" || fail "readback plan failed"

tb_build=$build/tb
raw_log=$tb_build/$name.raw.log
binary=$tb_build/obj_verilator/Vtb_top
mkdir -p "$tb_build"
run_start=$(date +%s)

set +e
DUT_SOURCES="$sources" TB_BUILD="$tb_build" \
TB_DEFINES="+define+FHS_NO_PROBES -I$cells --verilate-jobs 1 --build-jobs ${NETLIST_JOBS:-3} \
            -MAKEFLAGS OPT_FAST=-O1 -MAKEFLAGS OPT_SLOW=-O0" \
    tb/run_case.sh "$build/$name.stim" "$raw_log" > "$build/run_case.txt" 2>&1
run_status=$?
set -e

grep -E '^(run_case: (building|build failed|simulation did not|[0-9.]+ us simulated)|tb_top: end)' \
    "$build/run_case.txt" || true
[ $run_status != 2 ] || { tail -30 "$build/run_case.txt"; fail "build or simulation did not complete"; }

if [ -x "$binary" ] && [ "$(stat -c %Y "$binary")" -ge "$run_start" ]; then
    echo "netlist: model built in $(( $(stat -c %Y "$binary") - run_start )) s"
else
    echo "netlist: model up to date"
fi

# ============================================================================
# Checks
# ============================================================================

# run_case.sh judged the raw log, which has no probe records, so its verdict
# is replaced by the same checks on the completed log against the original case.
log=$build/$name.log
python3 tb/netlist/readback.py log "$case_file" "$raw_log" "$log" || fail "readback failed"

status=0
failures=$(grep -c '^# fail' "$log" || true)
if [ "$failures" != 0 ]; then
    echo "netlist: $failures testbench failures in $log"
    grep '^# fail' "$log" | head -20
    status=1
fi

echo "netlist: model comparison"
python3 -m fhs_model.compare "$case_file" "$log" > "$build/compare.txt" || status=1
tail -25 "$build/compare.txt"

echo "netlist: latency"
python3 tb/latency.py "$case_file" "$log" > "$build/latency.txt" || status=1
tail -10 "$build/latency.txt"

echo "netlist: synthesis $synth_seconds s, total $(( $(date +%s) - started )) s"
if [ $status = 0 ]; then
    echo "netlist: $name passed"
else
    echo "netlist: $name FAILED"
fi
exit $status
