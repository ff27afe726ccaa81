#!/usr/bin/env bash
# ============================================================================
# run_bench.sh : builds the testbench and runs every entry of a run list
# ============================================================================
set -uo pipefail

root=$(cd "$(dirname "$0")/.." && pwd)
cd "$root" || exit 2

# Design file, run list and build folder, by default those of revision A
design_file=${1:-design.json}
run_list=${2:-tb/runs.txt}
build_dir=${3:-build/bench}
build_jobs=${BENCH_JOBS:-4}
period_ns=0.889
run_timeout=120

die() {
  echo "run_bench: $*" >&2
  exit 2
}

# ----------------------------------------------------------------------------
# Tools and files
# ----------------------------------------------------------------------------
for tool in verilator jq timeout; do
  command -v "$tool" >/dev/null 2>&1 || die "$tool not found"
done

if [[ -f $design_file ]]; then
  mapfile -t rtl_files < <(jq -r '.files[]' "$design_file") || die "$design_file has no file list"
else
  rtl_files=(rtl/vhe_pkg.sv)
  for file in rtl/*.sv; do
    [[ $file == rtl/vhe_pkg.sv ]] || rtl_files+=("$file")
  done
fi
[[ ${#rtl_files[@]} -gt 0 ]] || die "no design files"

model_files=(rtl/models/*.sv)
bench_files=(
  tb/cells/ICGx1_ASAP7_75t_R.sv
  model/vhe_ref_model.sv
  tb/vhe_stimulus_pkg.sv
  tb/vhe_port_checks.sv
  tb/vhe_tb.sv
)

for file in "${rtl_files[@]}" "${model_files[@]}" "${bench_files[@]}" "$run_list"; do
  [[ -f $file ]] || die "missing $file"
done

# ----------------------------------------------------------------------------
# Build
# ----------------------------------------------------------------------------
mkdir -p "$build_dir" || die "cannot create $build_dir"
rm -rf "$build_dir/obj"

if ! verilator --binary --timing -j "$build_jobs" -Wno-fatal --timescale 1ns/1ps \
       --top-module vhe_tb -Mdir "$build_dir/obj" -o vhe_bench \
       "${rtl_files[@]}" "${model_files[@]}" "${bench_files[@]}" \
       > "$build_dir/build.log" 2>&1; then
  tail -n 30 "$build_dir/build.log" >&2
  die "build failed, see $build_dir/build.log"
fi
[[ -x $build_dir/obj/vhe_bench ]] || die "no bench binary"

# ----------------------------------------------------------------------------
# Runs
# ----------------------------------------------------------------------------
run_count=0
fail_count=0

while IFS= read -r plusargs || [[ -n $plusargs ]]; do
  [[ -z ${plusargs// /} || $plusargs == \#* ]] && continue
  run_count=$((run_count + 1))
  log="$build_dir/run_$run_count.log"

  start=$(date +%s%N)
  # shellcheck disable=SC2086
  timeout "$run_timeout" "$build_dir/obj/vhe_bench" $plusargs "+period_ns=$period_ns" \
    > "$log" 2>&1
  status=$?
  elapsed_ms=$((($(date +%s%N) - start) / 1000000))

  last=$(tail -n 1 "$log")
  if [[ $status -eq 0 && $last == "BENCH PASS" ]] &&
     ! grep -q -e "BENCH FAIL" -e "%Error" -e "%Fatal" -e "Assertion failed" "$log"; then
    verdict=pass
  else
    verdict=FAIL
    fail_count=$((fail_count + 1))
  fi
  printf '%-4s %-44s %4d.%03d s  %s\n' "$verdict" "$plusargs" $((elapsed_ms / 1000)) \
    $((elapsed_ms % 1000)) "$last"
  grep '^FIGURE' "$log"
done < "$run_list"

[[ $run_count -gt 0 ]] || die "$run_list lists no run"
echo "run_bench: $((run_count - fail_count)) of $run_count runs passed"
[[ $fail_count -eq 0 ]]
