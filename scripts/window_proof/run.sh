#!/usr/bin/env bash
# Masked mutant proof, own slot 5 position 5
#
# Usage: run.sh [--all]
# Builds the cluster pair from the RTL in RTL_ROOT (the checkout),
# proves that the stuck-at mutant is masked, and checks that the paired
# mutant is found to differ. --all also runs the checks that show which
# assumptions the proof needs. Exits 0 only if every check ends as expected.
set -u -o pipefail

here=$(cd "$(dirname "$0")" && pwd)
rtl_root=${RTL_ROOT:?RTL_ROOT must name the checkout}
build=$here/build
export TMPDIR=/tmp

# Apart bits: the position-5 amplitude of every own slot, and everything after the close select
apart=(
  --apart '\$driver\$mutant\.u_window\.own\[\d+\]\.pick\.u_slot\.store\[5\]\.value'
  --apart '\$driver\$mutant\.u_(own|border)_lane\..*'
  --apart '\$driver\$mutant\.(middle_)?tie_toggle'
)

units=(csc_cluster.v csc_window.v csc_own_slot.v csc_border_slot.v csc_time_match.v
  csc_oldest_pick.v csc_close_select.v csc_close_lane.v csc_winner_node.v)

failed=0
started=$(date +%s)

say() {
  echo "[$(date +%H:%M:%S)] $*"
}

# Take a unit from rtl_b/ where stepping B has it, else from rtl/
unit_path() {
  if [ -f "$rtl_root/rtl_b/$1" ]; then
    echo "$rtl_root/rtl_b/$1"
  else
    echo "$rtl_root/rtl/$1"
  fi
}

# Build the flat pair model of one check
#   build_model NAME PATCH CONDITION [SLANG_DEFINE...]
build_model() {
  local name=$1 patch_file=$2 condition=$3
  shift 3
  local dir=$build/$name
  rm -rf "$dir"
  mkdir -p "$dir/src"
  local unit sources=()
  for unit in "${units[@]}"; do
    cp "$(unit_path "$unit")" "$dir/src/$unit"
    sources+=("$dir/src/$unit")
  done
  patch --quiet --fuzz=0 -o "$dir/src/csc_own_slot.patched.v" "$rtl_root/rtl/csc_own_slot.v" "$here/$patch_file" || return 1
  python3 "$here/mutant_copy.py" --slot "$dir/src/csc_own_slot.patched.v" --window "$dir/src/csc_window.v" \
    --cluster "$dir/src/csc_cluster.v" --condition "$condition" --out "$dir/src" || return 1
  diff -u "$dir/src/csc_own_slot.v" "$dir/src/csc_own_slot.patched.v" | sed -n '/^@@/,$p' | grep '^[-+]' | sed 's/^/    /'
  yosys -q -l "$dir/elaborate.log" -p "read_slang $* --top cluster_pair ${sources[*]} $here/clock_gate_blackbox.v \
    $dir/src/csc_own_slot_mutant.v $dir/src/csc_window_mutant.v $dir/src/csc_cluster_mutant.v $here/cluster_pair.sv; \
    proc; opt_clean; write_json $dir/gated.json" || return 1
  python3 "$here/gates_to_enables.py" "$dir/gated.json" "$dir/enabled.json" cluster_pair | sed 's/^/    /' || return 1
  python3 "$here/merge_registers.py" "$dir/enabled.json" "$dir/model.json" "${apart[@]}" | sed 's/^/    /' || return 1
}

# Run one sby file and compare its verdict with the expected one
#   run_check NAME SBY EXPECTED
run_check() {
  local name=$1 sby_file=$2 expected=$3
  local workdir=$build/$name/sby
  local begin=$(date +%s)
  say "$name: sby $sby_file, expecting $expected"
  mkdir -p "$build/$name"
  rm -rf "$workdir"
  (cd "$here" && sby -f "$sby_file" -d "${workdir#$here/}") > "$build/$name/sby.log" 2>&1
  local verdict
  verdict=$(awk '{print $1}' "$workdir/status" 2>/dev/null || echo ERROR)
  grep -E "summary:|Assert failed|DONE" "$build/$name/sby.log" | sed 's/^/    /'
  say "$name: $verdict after $(( $(date +%s) - begin )) s"
  if [ "$verdict" != "$expected" ]; then
    say "$name: expected $expected"
    failed=1
    return 1
  fi
}

# Replay the first trace that ends in a failed output compare
#   replay_output_trace CHECK MODEL
replay_output_trace() {
  local check=$1 model=$2
  local trace
  trace=$(awk '/Assert failed/ { output = ($0 ~ /output_(halo_drop|close_valid|close_record)/) }
    /Writing trace to Yosys witness file/ && output { print $NF; exit }' "$build/$check/sby.log")
  if [ -z "$trace" ]; then
    say "$check: no failed output compare"
    return 1
  fi
  say "$check: replay $trace on the RTL with the clock gate cell model (Icarus)"
  python3 "$here/replay.py" "$build/$check/sby/$trace" "$build/$check/replay" --src "$build/$model/src" \
    --netlist "$build/$model/enabled.json" --rtl-root "$rtl_root" | sed 's/^/    /'
}

mkdir -p "$build"
say "RTL from $rtl_root ($(cd "$rtl_root" && git rev-parse --short HEAD 2>/dev/null || echo 'not a git tree'))"
for unit in "${units[@]}" csc_clock_gate.v; do
  echo "    $(unit_path "$unit" | sed "s#^$rtl_root/##")"
done

# Clock gate cell model against a register enable
say "icg: clock gate and cell model against an enable, multiclock"
rm -rf "$build/icg" && mkdir -p "$build/icg"
cp "$rtl_root/rtl/csc_clock_gate.v" "$rtl_root/tb/models/ICGx1_ASAP7_75t_L.v" "$build/icg/"
run_check icg icg_check.sby PASS

# Mutant 4, in own slot 5 only
say "masked: build, $(head -n 1 "$here/own_slot_5_stuck.patch")"
build_model masked own_slot_5_stuck.patch "slot == 5" || { say "masked: build failed"; exit 1; }
run_check masked masked.sby PASS

# Paired mutant, same miter
say "reload: build, $(head -n 1 "$here/own_slot_5_reload.patch")"
build_model reload own_slot_5_reload.patch "slot == 5" || { say "reload: build failed"; exit 1; }
run_check reload reload.sby FAIL

# Paired mutant from all registers at 0, until an output compare fails, and that trace replayed on the RTL
say "reload_outputs: search from all registers at 0 until the cluster outputs differ"
if run_check reload_outputs reload_outputs.sby FAIL; then
  replay_output_trace reload_outputs reload || failed=1
fi

# Self-test of the register merge: a change to a merged register must fail its next-value assertion
say "merge_check: build, $(head -n 1 "$here/selftest/own_slot_mask_extra.patch")"
build_model merge_check selftest/own_slot_mask_extra.patch "slot == 5" || { say "merge_check: build failed"; exit 1; }
if run_check merge_check selftest/merge_check.sby FAIL; then
  if ! grep -q "Assert failed.*merge_assert" "$build/merge_check/sby.log"; then
    say "merge_check: the failed assertion is not a next-value assertion"
    failed=1
  fi
fi

if [ "${1:-}" = "--all" ]; then
  # Mutant 4 in all 16 own slots at once
  say "masked_all: build, the patched slot in every own slot"
  build_model masked_all own_slot_5_stuck.patch "1" || { say "masked_all: build failed"; exit 1; }
  run_check masked_all masked_all.sby PASS

  # The cycle count assumption taken away: a search from all registers at 0
  say "free_cycle: mutant 4 with a free cycle count, from all registers at 0"
  run_check free_cycle free_cycle.sby FAIL && { replay_output_trace free_cycle masked || failed=1; }

  # W changed while own slots are open: a directed input sequence on the RTL
  say "window_change: mutant 4 with W changed from 16 to 2 while own slot 0 is open (directed, Icarus)"
  mkdir -p "$build/window_change"
  python3 "$here/window_change_stimulus.py" "$build/window_change/stimulus.json"
  python3 "$here/replay.py" "$build/window_change/stimulus.json" "$build/window_change/replay" --stimulus \
    --src "$build/masked/src" --netlist "$build/masked/enabled.json" --rtl-root "$rtl_root" | sed 's/^/    /' || failed=1
fi

say "total $(( $(date +%s) - started )) s"
if [ $failed -ne 0 ]; then
  say "RESULT: not as expected"
  exit 1
fi
say "RESULT: mutant 4 PROVED masked, paired mutant FAILS"
exit 0
