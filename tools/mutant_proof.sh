#!/bin/bash
# Proves a unit with a mutant equal to the same unit of the frozen RTL with eqcheck. eqcheck
# takes a netlist as the candidate, so the mutant is synthesized and the netlist is first proved
# equal to the mutant's own RTL, register by register from the reset. The mutant then stands for
# its netlist in the proof against the frozen RTL.
set -uo pipefail
work="$(realpath -m "${1:?usage: mutant_proof.sh WORK_DIR (PROOF_TOP, PROOF_GOLDEN, PROOF_CANDIDATE, PROOF_MODE, PROOF_RESET, EQUIV_LIBS set)}")"
: "${PROOF_TOP:?}" "${PROOF_GOLDEN:?}" "${PROOF_CANDIDATE:?}" "${PROOF_MODE:?}" "${PROOF_RESET:?}" "${EQUIV_LIBS:?}"
threads="${EQUIV_THREADS:-4}"
wall="${PROOF_WALL_S:-600}"
reset_cycles="${PROOF_RESET_CYCLES:-16}"
rm -rf "$work"
mkdir -p "$work/in"

libs=()
for lib in $EQUIV_LIBS; do
  libs+=(--lib "$(realpath "$lib")")
done
parameters=()
for parameter in ${PROOF_PARAMETERS:-}; do
  parameters+=(-G "$parameter")
done
golden_files=()
for file in $PROOF_GOLDEN; do
  golden_files+=("$(realpath "$file")")
done
candidate_files=()
for file in $PROOF_CANDIDATE; do
  candidate_files+=("$(realpath "$file")")
done

# REFERENCES AND NETLIST
gatesyn ref --top "$PROOF_TOP" "${libs[@]}" --findings "$work/in/golden_findings.txt" \
  -o "$work/in/golden.v" "${golden_files[@]}" > "$work/golden.log" 2>&1 || { tail -20 "$work/golden.log"; exit 1; }
gatesyn ref --top "$PROOF_TOP" "${parameters[@]}" "${libs[@]}" --findings "$work/in/mutant_findings.txt" \
  -o "$work/in/mutant.v" "${candidate_files[@]}" > "$work/mutant.log" 2>&1 || { tail -20 "$work/mutant.log"; exit 1; }
gatesyn --top "$PROOF_TOP" "${parameters[@]}" "${libs[@]}" --same-polarity --threads "$threads" \
  -o "$work/in/netlist.v" "${candidate_files[@]}" > "$work/synth.log" 2>&1 || { tail -20 "$work/synth.log"; exit 1; }

# A reference with x values would let them take any value, which no job here allows.
if grep -qE '^(x|z|undriven|full_case|parallel_case) ' "$work/in/golden_findings.txt" "$work/in/mutant_findings.txt"; then
  echo "a reference holds x values:"
  grep -hE '^(x|z|undriven|full_case|parallel_case) ' "$work/in/golden_findings.txt" "$work/in/mutant_findings.txt"
  exit 1
fi

# JOBS
# Arguments: job file, golden reference, mode.
write_job() {
  {
    echo "input_paths:"
    echo "  - ['in/$2', 'in/$2.boxes']"
    echo "  - ['in/netlist.v', 'in/$2.boxes']"
    echo "verilog_design1_top: '$PROOF_TOP'"
    echo "verilog_design2_top: '$PROOF_TOP'"
    echo "liberty_files: [$(for lib in $EQUIV_LIBS; do printf "'%s', " "$(realpath "$lib")"; done | sed 's/, $//')]"
    echo "mode: $3"
    echo "reset: {$PROOF_RESET: 1}"
    echo "reset_cycles: $reset_cycles"
    if [ -n "${PROOF_CONSTANTS:-}" ]; then
      echo "constants: {$PROOF_CONSTANTS}"
    fi
    echo "coarse_cells: true"
    echo "clock: ['clk']"
    echo "threads: $threads"
    echo "budget_wall_s: $wall"
    echo "report_json: '${1%.yaml}.json'"
    echo "log_file: '${1%.yaml}.log'"
    echo "trace_vcd: '${1%.yaml}.vcd'"
  } > "$work/$1"
}

write_job synthesis.yaml mutant.v reset
write_job proof.yaml golden.v "$PROOF_MODE"

# PROOFS
cd "$work"
start=$SECONDS
eqcheck --config synthesis.yaml > synthesis_run.log 2>&1
status=$?
echo "mutant netlist against the mutant: $(grep -h 'Verdict:' synthesis_run.log | tail -1 | sed 's/^.*Verdict: //')"
if [ $status -ne 0 ]; then
  echo "mutant proof of $PROOF_TOP: not run, the netlist check ended with exit $status"
  exit 1
fi

eqcheck --config proof.yaml > proof_run.log 2>&1
status=$?
verdict="$(grep -h 'Verdict:' proof_run.log | tail -1 | sed 's/^.*Verdict: //')"
echo "mutant against the frozen RTL, mode $PROOF_MODE: $verdict"
echo "mutant proof of $PROOF_TOP: ${verdict%%:*}, exit $status after $((SECONDS - start)) s"
exit $status
