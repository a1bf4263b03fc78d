#!/usr/bin/env bash
# Proves a level's netlist equal to its RTL with eqcheck, scan held off.
# Usage: eqcheck_level.sh LEVEL NETLIST FILE_LIST PLATFORM_DIR OUT_DIR "MACROS" "VTS" THREADS
set -euo pipefail
level=$1 netlist=$2 file_list=$3 platform=$4 out=$5 macros=$6 vts=$7 threads=$8

lib_dir=$(realpath "$platform/lib/NLDM")
libs=()
for vt in $vts; do
  for pattern in AO_%s_SS_nldm_211120.lib.gz INVBUF_%s_SS_nldm_220122.lib.gz OA_%s_SS_nldm_211120.lib.gz \
                 SEQ_%s_SS_nldm_220123.lib SIMPLE_%s_SS_nldm_211120.lib.gz; do
    libs+=("$lib_dir/asap7sc7p5t_$(printf "$pattern" "$vt")")
  done
done
for macro in $macros; do
  libs+=("$lib_dir/$macro.lib")
done

# eqcheck refuses paths through links and inputs in its own folder.
rm -rf "$out"
mkdir -p "$out/in"
work=$(realpath "$out")

lib_flags=()
for lib in "${libs[@]}"; do
  lib_flags+=(--lib "$lib")
done
gatesyn ref --top "$level" "${lib_flags[@]}" --remove-port scan_out \
  --findings "$work/in/findings.txt" -o "$work/in/ref.v" $(grep -v '^\s*#' "$file_list") > "$work/ref.log" 2>&1
python3 "$(dirname "$0")/drop_ports.py" "$netlist" "$work/in/net.v" --port scan_out

{
  echo "input_paths:"
  echo "  - ['in/ref.v', 'in/ref.v.boxes']"
  echo "  - ['in/net.v', 'in/ref.v.boxes']"
  echo "verilog_design1_top: '$level'"
  echo "verilog_design2_top: '$level'"
  printf "liberty_files: ["
  separator=""
  for lib in "${libs[@]}"; do
    printf "%s'%s'" "$separator" "$lib"
    separator=", "
  done
  echo "]"
  echo "mode: replace"
  echo "golden_x: free"
  echo "coarse_cells: true"
  echo "clock: ['clk']"
  echo "constants: {scan_en: 0}"
  echo "threads: $threads"
  echo "budget_wall_s: 1800"
  echo "report_json: 'report.json'"
  echo "log_file: 'eqcheck.log'"
} > "$work/job.yaml"

# Only exit 0 is a proof; 2 is no answer.
status=0
(cd "$work" && eqcheck --config job.yaml > run.log 2>&1) || status=$?
grep -h "Verdict" "$work/run.log" || true
if [ "$status" -ne 0 ]; then
  echo "eqcheck: $level not proved (exit $status), see $work/run.log" >&2
  exit 1
fi
