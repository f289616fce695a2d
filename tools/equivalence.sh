#!/usr/bin/env bash
# Equivalence of a netlist against the RTL
set -euo pipefail

# The checker refuses paths through a link and inputs in its own folder, so the run
# takes the real path of its folder and keeps its inputs one folder below.
mkdir -p "$EQUIV_WORK"
work=$(realpath "$EQUIV_WORK")
rm -rf "$work/in"
mkdir -p "$work/in"

echo "equivalence: copy the netlist and the synthesis stages"
cp "$EQUIV_NETLIST" "$work/in/net.v"
cp -r "$EQUIV_HINTS" "$work/in/stages"

echo "equivalence: write the reference from the RTL"
lib_args=()
for library in $EQUIV_LIBS; do
  lib_args+=(--lib "$library")
done
rtl=()
for source in $EQUIV_RTL; do
  rtl+=("$(realpath "$source")")
done
"$SYNTH_EXE" ref --top "$EQUIV_TOP" "${lib_args[@]}" --threads "$EQUIV_THREADS" \
  --findings "$work/in/ref.findings" -o "$work/in/ref.v" "${rtl[@]}" > "$work/ref.log" 2>&1

# quote the items of a list
quoted() {
  local items=()
  for item in "$@"; do
    items+=("'$item'")
  done
  local IFS=,
  echo "[${items[*]}]"
}

clocks=($EQUIV_CLOCKS)
constants=()
for pair in $EQUIV_CONSTANTS; do
  constants+=("${pair%%=*}: ${pair#*=}")
done

echo "equivalence: write the job"
{
  echo "input_paths:"
  echo "  - ['in/ref.v', 'in/ref.v.boxes']"
  echo "  - ['in/net.v', 'in/ref.v.boxes']"
  echo "verilog_design1_top: '$EQUIV_TOP'"
  echo "verilog_design2_top: '$EQUIV_TOP'"
  echo "liberty_files: $(quoted $EQUIV_LIBS)"
  echo "mode: replace"
  echo "golden_x: free"
  echo "coarse_cells: true"
  echo "clock: $(quoted "${clocks[@]}")"
  if [ ${#clocks[@]} -gt 1 ]; then
    # Glitches and crossings between the clocks are then not checked here.
    echo "control_rule: off"
  fi
  if [ ${#constants[@]} -gt 0 ]; then
    (IFS=,; echo "constants: {${constants[*]}}")
  fi
  echo "hints: ['in/stages']"
  echo "threads: $EQUIV_THREADS"
  echo "budget_wall_s: 1800"
  echo "report_json: report.json"
  echo "log_file: eqcheck.log"
} > "$work/job.yaml"

echo "equivalence: prove $EQUIV_NETLIST against the RTL of $EQUIV_TOP"
cd "$work"
status=0
"$EQUIV_EXE" --config job.yaml > run.log 2>&1 || status=$?
tail -n 5 run.log
case $status in
  0) echo "equivalence: PASS" ;;
  1) echo "equivalence: FAIL, the netlist differs from the RTL (see $work/run.log)" ;;
  2) echo "equivalence: FAIL, no answer within the budget (see $work/run.log)" ;;
  *) echo "equivalence: FAIL, the checker stopped with code $status (see $work/run.log)" ;;
esac
exit $status
