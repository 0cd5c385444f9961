#!/usr/bin/env bash
# ============================================================================
# prove.sh   Prove one netlist equal to the RTL with eqcheck
# ============================================================================
set -u

fail() {
  echo "eq $EQ_LABEL: FAILED, $*" >&2
  exit 1
}

: "${EQ_LABEL:?}" "${EQ_TOP:?}" "${EQ_NETLIST:?}" "${EQ_WORK:?}" "${EQ_RTL:?}" "${EQ_LIBS:?}" "${EQ_CLOCKS:?}"
EQ_THREADS=${EQ_THREADS:-2}
EQ_WALL=${EQ_WALL:-1800}
EQ_EXPECT=${EQ_EXPECT:-equivalent}
EQ_OPEN_ALLOWED=${EQ_OPEN_ALLOWED:-0}

# ----------------------------------------------------------------------------
# Work folder
# ----------------------------------------------------------------------------
# eqcheck refuses a path through a symbolic link and inputs that lie in its
# own working folder, so every path is resolved and the inputs go one folder
# below.
[ -f "$EQ_NETLIST" ] || fail "no netlist $EQ_NETLIST"
work=$(realpath -m "$EQ_WORK")
rm -rf "$work"
mkdir -p "$work/in" || fail "cannot make $work"

yaml_map() {
  local pair out=""
  for pair in "$@"; do
    out+="${out:+, }${pair%%=*}: ${pair#*=}"
  done
  echo "{$out}"
}

quoted_list() {
  local item out=""
  for item in "$@"; do
    out+="${out:+, }'$item'"
  done
  echo "[$out]"
}

libs=()
for lib in $EQ_LIBS; do
  [ -f "$lib" ] || fail "no library $lib"
  libs+=("$(realpath "$lib")")
done

# ----------------------------------------------------------------------------
# Reference
# ----------------------------------------------------------------------------
ref_options=(--top "$EQ_TOP" --threads "$EQ_THREADS")
for lib in "${libs[@]}"; do ref_options+=(--lib "$lib"); done
for param in ${EQ_PARAMS:-}; do ref_options+=(-G "$param"); done
for box in ${EQ_BLACKBOX:-}; do ref_options+=(--blackbox "$box"); done
for port in ${EQ_REMOVE_PORTS:-}; do ref_options+=(--remove-port "$port"); done

gatesyn ref "${ref_options[@]}" -o "$work/in/ref.v" --findings "$work/findings.txt" \
  $EQ_RTL > "$work/ref.txt" 2>&1 || { tail -5 "$work/ref.txt"; fail "reference not written"; }
[ -f "$work/in/ref.v.boxes" ] || fail "reference wrote no box list"

# Under golden_x: dont_care every x of the reference passes, so the count of
# open values that the findings name is held to the ones already read.
[ -f "$work/findings.txt" ] || fail "reference wrote no findings"
open_values=$(grep -c -E '^(x|z|undriven|full_case|parallel_case) ' "$work/findings.txt")
echo "eq $EQ_LABEL: reference has $open_values open values, $EQ_OPEN_ALLOWED allowed (findings.txt)"
[ "$open_values" -le "$EQ_OPEN_ALLOWED" ] || fail "new open values in the RTL, read $work/findings.txt"

# ----------------------------------------------------------------------------
# Candidate
# ----------------------------------------------------------------------------
if [ -n "${EQ_REMOVE_PORTS:-}" ]; then
  drop=()
  for port in $EQ_REMOVE_PORTS; do drop+=(--port "$port"); done
  python3 "$(dirname "$0")/drop_ports.py" "$EQ_NETLIST" "$work/in/net.v" --top "$EQ_TOP" "${drop[@]}" \
    || fail "ports not removed from the netlist"
else
  cp "$EQ_NETLIST" "$work/in/net.v" || fail "netlist not copied"
fi

# ----------------------------------------------------------------------------
# Jobs
# ----------------------------------------------------------------------------
# Mode replace holds every power-up of the netlist to some power-up of the
# RTL, and mode reset holds both from the reset, which adds the reset values.
write_job() {
  local mode=$1
  echo "input_paths:"
  echo "  - ['in/ref.v', 'in/ref.v.boxes']"
  echo "  - ['in/net.v', 'in/ref.v.boxes']"
  echo "verilog_design1_top: '$EQ_TOP'"
  echo "verilog_design2_top: '$EQ_TOP'"
  echo "liberty_files: $(quoted_list "${libs[@]}")"
  echo "mode: $mode"
  echo "golden_x: ${EQ_GOLDEN_X:-free}"
  echo "coarse_cells: true"
  echo "clock: $(quoted_list $EQ_CLOCKS)"
  if [ "$mode" = reset ]; then
    [ -n "${EQ_RESET:-}" ] || fail "mode reset needs EQ_RESET"
    echo "reset: $(yaml_map $EQ_RESET)"
    echo "reset_cycles: ${EQ_RESET_CYCLES:-4}"
  fi
  if [ -n "${EQ_CONSTANTS:-}" ]; then
    echo "constants: $(yaml_map $EQ_CONSTANTS)"
  fi
  for key in ${EQ_KEYS:-}; do
    echo "${key%%=*}: ${key#*=}"
  done
  if [ -n "${EQ_HINTS:-}" ]; then
    [ -d "$EQ_HINTS" ] || fail "no hints folder $EQ_HINTS"
    echo "hints: $(quoted_list "$(realpath "$EQ_HINTS")")"
  fi
  echo "threads: $EQ_THREADS"
  echo "budget_wall_s: $EQ_WALL"
  echo "report_json: report_$mode.json"
  echo "log_file: eqcheck_$mode.log"
}

# ----------------------------------------------------------------------------
# Proofs
# ----------------------------------------------------------------------------
# Only exit 0 with an EQUIVALENT verdict is a proof. The mutant run expects
# exit 1 with NOT-EQUIVALENT, which shows that the job can see a changed gate.
failed=0
for mode in ${EQ_MODES:-replace}; do
  write_job "$mode" > "$work/job_$mode.yaml"
  start=$(date +%s)
  ( cd "$work" && eqcheck --config "job_$mode.yaml" ) > "$work/eqcheck_$mode.txt" 2>&1
  status=$?
  seconds=$(( $(date +%s) - start ))
  verdict_line=$(grep -m1 'Verdict:' "$work/eqcheck_$mode.txt" | sed 's/.*Verdict: //')
  [ -n "$verdict_line" ] || verdict_line="no verdict (exit $status)"
  echo "eq $EQ_LABEL, mode $mode: ${verdict_line%%:*} in $seconds s"

  case $EQ_EXPECT in
    equivalent)
      [ $status -eq 0 ] && [[ $verdict_line == EQUIVALENT* ]] && continue ;;
    different)
      [ $status -eq 1 ] && [[ $verdict_line == NOT-EQUIVALENT* ]] && continue ;;
    *)
      fail "unknown expectation $EQ_EXPECT" ;;
  esac
  grep -E 'diagnosis|Verdict' "$work/eqcheck_$mode.txt" | head -12 | cut -c1-300 >&2
  echo "eq $EQ_LABEL, mode $mode: expected $EQ_EXPECT, eqcheck gave exit $status; see $work/eqcheck_$mode.txt" >&2
  failed=1
done
[ $failed -eq 0 ] || fail "see above"
