#!/bin/bash
# Proves a level's last netlist equal to its RTL with eqcheck. eqcheck refuses a path through a
# symbolic link and inputs in its working folder, so it runs in the real folder with its inputs
# one folder below.
set -uo pipefail
work="$(realpath -m "${1:?usage: equiv.sh WORK_DIR (EQUIV_TOP, EQUIV_NETLIST, EQUIV_FILES, EQUIV_LIBS, EQUIV_SDC set)}")"
: "${EQUIV_TOP:?}" "${EQUIV_NETLIST:?}" "${EQUIV_FILES:?}" "${EQUIV_LIBS:?}" "${EQUIV_SDC:?}"
threads="${EQUIV_THREADS:-4}"
wall="${EQUIV_WALL_S:-1800}"
rm -rf "$work"
mkdir -p "$work/in"

libs=()
for lib in $EQUIV_LIBS; do
  libs+=(--lib "$(realpath "$lib")")
done
boxes=()
for box in ${EQUIV_BOXES:-}; do
  boxes+=(--blackbox "$box")
done

# REFERENCE
# The RTL ties the scan outputs, which the layout stitches, so they leave both sides.
gatesyn ref --top "$EQUIV_TOP" "${libs[@]}" "${boxes[@]}" --remove-port scan_out \
  --findings "$work/in/findings.txt" --threads "$threads" -o "$work/in/reference.v" $EQUIV_FILES \
  > "$work/reference.log" 2>&1 || { tail -20 "$work/reference.log"; exit 1; }

# SYNTHESIS STAGES
# From names and simulation alone eqcheck finds no register relation for these netlists and gives
# no answer, so synthesis runs again here as the flow runs it and writes its inner stages, which
# show how each register was built. They only guide the search, so a stale stage can cost the
# proof but never pass a difference.
blocks=()
if [ -n "${EQUIV_BOXES:-}" ]; then
  blocks=(SYNTH_BLOCKS="$EQUIV_BOXES" SYNTH_BLOCK_LIBS="${EQUIV_BLOCK_LIBS:?}" SYNTH_BLOCK_LEFS="${EQUIV_BLOCK_LEFS:?}")
fi
mkdir -p "$work/synth"
env SYNTH_TOP="$EQUIV_TOP" SYNTH_FILES="$EQUIV_FILES" SYNTH_SDC="$EQUIV_SDC" SYNTH_DIR="$work/synth" \
  SYNTH_NETLIST="$work/synth/synth.v" EQUIV_STAGES="$work/in/stages" "${blocks[@]}" \
  gatesyn tools/equiv_stages.tcl > "$work/synth.log" 2>&1 || { tail -20 "$work/synth.log"; exit 1; }

# The stages instantiate the black boxes without defining them, and eqcheck skips every stage
# that it cannot read, so each stage gets the boxes' ports from the reference.
if [ -n "${EQUIV_BOXES:-}" ]; then
  for stage in $(awk -F'\t' '$1 == "stage" { print $3 }' "$work/in/stages/ladder.txt"); do
    cat "$work/in/reference.v.boxes" >> "$work/in/stages/$stage" || exit 1
  done
fi

# NETLIST
scripts/netlist_copy.py "$EQUIV_NETLIST" "$work/in/netlist.v" --drop-output scan_out || exit 1

# JOB
# The reference holds x where a case has no default or an index can pass the end of its array
# (the findings list them), so such an x may take any value. The levels are compared in
# functional mode, with scan_en and test_mode held at 0, because the RTL has no scan path.
{
  echo "input_paths:"
  echo "  - ['in/reference.v', 'in/reference.v.boxes']"
  echo "  - ['in/netlist.v', 'in/reference.v.boxes']"
  echo "verilog_design1_top: '$EQUIV_TOP'"
  echo "verilog_design2_top: '$EQUIV_TOP'"
  echo "liberty_files: [$(for lib in $EQUIV_LIBS; do printf "'%s', " "$(realpath "$lib")"; done | sed 's/, $//')]"
  echo "mode: replace"
  echo "golden_x: dont_care"
  echo "coarse_cells: true"
  echo "clock: ['clk']"
  echo "constants: {scan_en: 0, test_mode: 0}"
  echo "hints: ['in/stages']"
  echo "threads: $threads"
  echo "budget_wall_s: $wall"
  echo "report_json: 'report.json'"
  echo "log_file: 'eqcheck.log'"
  # The top divides its clock and muxes it for test, which eqcheck counts as several clocks.
  # Its pulse rule is then left off, so glitches and crossings stay with the sign-off and the bench.
  if [ -n "${EQUIV_SEVERAL_CLOCKS:-}" ]; then
    echo "control_rule: off"
  fi
} > "$work/job.yaml"

# PROOF
# Only exit 0 is a proof: 2 (no answer) can hide a real difference.
cd "$work"
start=$SECONDS
eqcheck --config job.yaml > run.log 2>&1
status=$?
grep -h "Verdict:" run.log | tail -1 | sed 's/^.*\] //'
echo "equivalence of $EQUIV_TOP: exit $status after $((SECONDS - start)) s, netlist $EQUIV_NETLIST"
exit $status
