#!/usr/bin/env bash
# ----------------------------------------------------------------------------
# release.sh  Full-size release runs and their record
# ----------------------------------------------------------------------------
set -uo pipefail
cd "$(dirname "$0")/.."

# Settings come from the Makefile's release target, which holds their defaults
build=$BUILD
seeds=$SEEDS
seed=$SEED
python=$PYTHON
make_args=(--no-print-directory BUILD="$build" PYTHON="$python")
record=$build/release/record.txt
mkdir -p "$build/release"
status=0

# ---- Record header ---------------------------------------------------------

{
    echo "commit       $(git rev-parse HEAD)$(git diff --quiet HEAD -- . || echo ' with uncommitted changes')"
    echo "started      $(date -u '+%Y-%m-%d %H:%M:%S UTC')"
    echo "host         $(nproc) cores, $(awk '/MemTotal/ {printf "%.0f GB", $2 / 1048576}' /proc/meminfo)"
    echo "yosys        $(yosys -V)"
    echo "nextpnr      $(nextpnr-ecp5 --version 2>&1 | head -1)"
    echo "ecppack      $(ecppack --version 2>&1 | grep -m1 Version)"
    echo "verilator    $(verilator --version)"
    echo "iverilog     $(iverilog -V 2>&1 | head -1)"
    echo "python       $($python --version 2>&1)"
    echo "committed seed $seed"
    echo "seeds        $seeds, place and route stopped after $PNR_LIMIT s"
} > "$record"

# Run one make stage without a limit, log it and note its wall time and result
stage() {
    local name=$1; shift
    flow/stage.sh "$record" "$name" 0 "$build/release/$name.out" make "${make_args[@]}" "$@"
}

# ---- Synthesis -------------------------------------------------------------

stage synth synth || { echo "release: synthesis failed, see $build/release/synth.out"; exit 1; }

# ---- Place and route beside the simulation runs ----------------------------

declare -A pnr_job pnr_result
for s in $seeds; do
    flow/stage.sh "$record" "pnr-seed$s" "$PNR_LIMIT" "$build/release/pnr-seed$s.out" \
        make "${make_args[@]}" pnr SEED="$s" &
    pnr_job[$s]=$!
done

# The seeds run in the background, where an interrupt does not reach them
trap 'kill -TERM "${pnr_job[@]}" 2>/dev/null; wait; echo "interrupted  $(date -u "+%H:%M:%S UTC")  FAIL" >> "$record"; exit 130' INT TERM HUP

if [ "$RELEASE_SIM" = yes ]; then
    for name in sim-full units cov xcheck netlist; do
        stage "$name" "$name" || status=1
    done
else
    echo "simulation   not run (RELEASE_SIM=$RELEASE_SIM), so this is no release run  FAIL" >> "$record"
    status=1
fi

for s in $seeds; do
    wait "${pnr_job[$s]}"
    pnr_result[$s]=$?
done
trap - INT TERM HUP

# ---- Routed checks of every finished seed ----------------------------------

for s in $seeds; do
    seed_dir=$build/pnr/seed$s
    if [ "${pnr_result[$s]}" -ne 0 ] || [ ! -s "$seed_dir/fhs_top.config" ]; then
        status=1
        echo "seed $s       not finished, no routed checks  FAIL" >> "$record"
        $python scripts/seed_record.py stopped "$seed_dir/nextpnr.log" >> "$record"
        continue
    fi
    stage "timing-seed$s" timing SEED="$s" || status=1
    stage "crossings-seed$s" crossings SEED="$s" || status=1
    stage "bit-seed$s" bit SEED="$s" || status=1
    usercode=$(sed -n 's/^USERCODE //p' "$build/release/bit-seed$s.out")
    echo "seed $s" >> "$record"
    $python scripts/seed_record.py routed "$seed_dir" "$usercode" >> "$record" || status=1
done

# ---- Packed counts ---------------------------------------------------------

packed_seed=$seed
[[ " $seeds " == *" $seed "* ]] || packed_seed=${seeds%% *}
echo "packed from  seed $packed_seed" >> "$record"
$python scripts/seed_record.py packed "$build/pnr/seed$packed_seed/nextpnr.log" >> "$record" || status=1

# ---- Committed seed --------------------------------------------------------

echo "finished     $(date -u '+%Y-%m-%d %H:%M:%S UTC')" >> "$record"
if grep -q "^timing-seed$seed  *[0-9]* s  pass$" "$record"; then
    echo "committed seed $seed met every clock, hold included" >> "$record"
elif grep -q "^timing-seed$seed " "$record"; then
    echo "committed seed $seed did not meet every clock, see $build/release/timing-seed$seed.out  FAIL" >> "$record"
    status=1
elif [[ " $seeds " == *" $seed "* ]]; then
    echo "committed seed $seed did not finish routing, so no clock was checked  FAIL" >> "$record"
    status=1
else
    echo "committed seed $seed was not among the seeds run, so no clock was checked  FAIL" >> "$record"
    status=1
fi
echo "release      $([ $status -eq 0 ] && echo pass || echo FAIL)" >> "$record"
cat "$record"
exit $status
