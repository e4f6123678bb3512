#!/usr/bin/env bash
# Runs every check of the continuous integration, counts passes and failures, and fails if any check failed.
set -uo pipefail
cd "$(dirname "$0")/.."

budget=${CI_THREADS:-8}
log_dir=build/ci
mkdir -p "$log_dir"

# No step writes bytecode or a pytest cache into the checkout.
export PYTHONDONTWRITEBYTECODE=1

# THREAD SHARES
# The flow takes half of the budget and the function checks share the rest. After the flow, its half goes to the
# placement stages of the floorplan check and the early sign-off run takes the other half.
flow_threads=$(( (budget + 1) / 2 ))
side_threads=$(( budget - flow_threads > 0 ? budget - flow_threads : 1 ))

# HELPERS
expect_failure() {
  ! "$@"
}

signoff_verdict() {
  local out=$1
  local cores=$2
  shift 2
  rm -rf "$out"
  signoff run "${config:-signoff/kermesite_pc.toml}" "$@" -j "$cores" --out "$out" || return 1
  grep -q '"verdict": "\(PASS\|PARTIAL\)"' "$out/report.json"
}

# STEP TABLE
# Each step gives its name, its threads, the steps whose pass it needs, the steps that must have finished before it
# starts (whatever their result), and its command. The order is the start priority.
names=()
threads=()
needs=()
after=()
commands=()

step() {
  local count=$2
  names+=("$1")
  threads+=($(( count < 1 ? 1 : count > budget ? budget : count )))
  needs+=("$([ "$3" = - ] || echo "$3")")
  after+=("$([ "$4" = - ] || echo "$4")")
  shift 4
  commands+=("$(printf '%q ' "$@")")
}

# Steps that write build/flow (flow, floorplan_check, floorplan_check_bad) run one after another, and so do the two
# four-state runs, which share build/xcheck.

# FLOW THROUGH PLACEMENT
step flow "$flow_threads" - - make ci-flow FLOW_THREADS="$flow_threads"
step floorplan_check "$flow_threads" flow - make floorplan-check FLOW_THREADS="$flow_threads"
step signoff_early "$side_threads" flow - signoff_verdict build/ci/signoff_early "$side_threads" --early build/flow/7_global.odb
step floorplan_check_bad 1 flow floorplan_check make floorplan-check-bad FLOW_THREADS=1

# SIGN-OFF: FUNCTION
step signoff_function 2 - - signoff_verdict build/ci/signoff_function 2 --only lock,design,bench,coverage,mutants

# UNIT BENCHES
step unit_spectral 2 - - env THREADS=2 BUILD="$PWD/build/ci/unit_spectral" sh tests/unit/spectral/run.sh
step unit_control 2 - - make -C tests/unit/control sim THREADS=2 BUILD="$PWD/build/ci/unit_control"
step unit_lane 2 - - make -C tests/unit/lane sim THREADS=2 BUILD="$PWD/build/ci/unit_lane"
step unit_scheduler 2 - - env THREADS=2 BUILD="$PWD/build/ci/unit_scheduler" bash tests/unit/scheduler/run.sh
step unit_fft 2 - - make -C tests/unit/fft sim sim-bad rom-check THREADS=2 BUILD="$PWD/build/ci/unit_fft"
step unit_result 2 - - make -C tests/unit/result sim THREADS=2 BUILD="$PWD/build/ci/unit_result"

# FOUR-STATE RESET CHECK
step xcheck 1 - - sh tests/xcheck/run_xcheck.sh
step xcheck_bad 1 - xcheck expect_failure sh tests/xcheck/run_xcheck.sh tests/xcheck/cases/no_reset.txt

# PROOFS
# The equivalence proof's failing variants run for over ten minutes each, so CI runs the proof alone; their failing
# runs are in the run record Mutant survivors.
step mutant_total_low 1 - - bash tb/proofs/total_low_equivalence.sh "1'b1" build/ci/total_low
step proofs 1 - - env BUILD="$PWD/build/ci/proofs" bash tests/proofs/run_proofs.sh
step proofs_bad 1 - - expect_failure env BUILD="$PWD/build/ci/proofs_bad" bash tests/proofs/run_proofs.sh bad

# MODEL AND CASES
step model_tests 1 - - python3 -m pytest tests/model -q -p no:cacheprovider
step cases_regenerate 1 - - \
  bash -c "rm -rf build/ci/cases && python3 model/make_cases.py --output build/ci/cases && diff -r -q -x README.rst build/ci/cases tests/cases"


# SCHEDULER
# Each step runs in its own process group, so that an interrupted CI can stop the whole of every running step. Every
# step also sees its share in OMP_NUM_THREADS, OPENBLAS_NUM_THREADS and YOSYS_MAX_THREADS, because those libraries
# otherwise size their pools from the whole machine.
set -m
count=${#names[@]}
state=()
started=()
declare -A step_of_pid=()
free=$budget
passed=0
failed=0
failures=()

for ((index = 0; index < count; index++)); do
  state[index]=waiting
done

stop_steps() {
  local pid
  for pid in "${!step_of_pid[@]}"; do
    kill -TERM -- "-$pid" 2>/dev/null
  done
  echo "ci: interrupted, running steps stopped"
  exit 1
}
trap stop_steps INT TERM

finish() {
  local index=$1
  local status=$2
  local note=$3
  local name=${names[index]}
  if [ "$status" -eq 0 ]; then
    state[index]=passed
    passed=$((passed + 1))
    echo "ci: PASS $name ($((SECONDS - started[index])) s)"
  else
    state[index]=failed
    failed=$((failed + 1))
    failures+=("$name")
    echo "ci: FAIL $name ($((SECONDS - started[index])) s)${note}, last lines of $log_dir/$name.log:"
    tail -15 "$log_dir/$name.log" | sed 's/^/    /'
  fi
}

# A step starts once its threads are free and every step before it in needs and after has finished. When a step
# that it needs has failed, it is not run and counts as failed.
ready() {
  local index=$1
  local other
  for other in ${needs[index]//,/ } ${after[index]//,/ }; do
    case " ${names[*]} " in
      *" $other "*) ;;
      *) echo "unknown step $other"; return 2 ;;
    esac
    for ((position = 0; position < count; position++)); do
      [ "${names[position]}" = "$other" ] || continue
      case ${state[position]} in
        waiting|running) return 1 ;;
      esac
      if [ "${state[position]}" = failed ] && [[ ",${needs[index]}," == *",$other,"* ]]; then
        echo "$other failed"
        return 2
      fi
    done
  done
  return 0
}

launch() {
  local index=$1
  local share=${threads[index]}
  started[index]=$SECONDS
  state[index]=running
  free=$((free - share))
  echo "ci: start ${names[index]} (threads $share, free $free of $budget)"
  (
    export OMP_NUM_THREADS=$share OPENBLAS_NUM_THREADS=$share YOSYS_MAX_THREADS=$share
    eval "${commands[index]}"
  ) < /dev/null > "$log_dir/${names[index]}.log" 2>&1 &
  step_of_pid[$!]=$index
}

while :; do
  for ((index = 0; index < count; index++)); do
    [ "${state[index]}" = waiting ] || continue
    reason=$(ready "$index")
    case $? in
      0)
        [ "${threads[index]}" -le "$free" ] && launch "$index"
        ;;
      2)
        started[index]=$SECONDS
        echo "not run: $reason" > "$log_dir/${names[index]}.log"
        finish "$index" 1 " (not run: $reason)"
        ;;
    esac
  done
  [ "${#step_of_pid[@]}" -gt 0 ] || break
  wait -n -p finished_pid
  status=$?
  index=${step_of_pid[$finished_pid]}
  unset "step_of_pid[$finished_pid]"
  free=$((free + threads[index]))
  finish "$index" "$status" ""
done

# Every step must have passed or failed; one left waiting is a fault of the table and counts as failed.
for ((index = 0; index < count; index++)); do
  if [ "${state[index]}" = waiting ]; then
    started[index]=$SECONDS
    echo "not run: never became ready" > "$log_dir/${names[index]}.log"
    finish "$index" 1 " (never became ready)"
  fi
done

echo "ci: ${failures[*]:-no failures}"
echo "$passed passed, $failed failed"
echo "ci: wall time $SECONDS s with CI_THREADS=$budget"
[ "$failed" -eq 0 ] && [ "$passed" -eq "$count" ]
