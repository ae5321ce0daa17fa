#!/usr/bin/env bash
# CI steps side by side
set -u -o pipefail

if [ $# -ne 4 ]; then
  echo "usage: ci_steps.sh LOG_FOLDER THREADS MAKE_COMMAND THREAD_SETTINGS < table of STEP THREADS NEED QUEUE" >&2
  exit 2
fi
log=$1
limit=$2
make_command=$3
thread_settings=$4

# Read the table of steps
# A line that does not read as four fields stops the run, because a step that is left out must not pass unseen.
declare -a order=()
declare -A threads=() need=() queue=() state=() result=() seconds=()
while read -r step count needed line_queue extra; do
  [ -z "$step" ] && continue
  if [ -z "$line_queue" ] || [ -n "$extra" ] || ! [[ $count =~ ^[1-9][0-9]*$ ]]; then
    echo "ci: cannot read the step line '$step $count $needed $line_queue $extra'"
    exit 2
  fi
  if [ -n "${state[$step]:-}" ]; then
    echo "ci: step $step listed twice"
    exit 2
  fi
  order+=("$step")
  threads[$step]=$count
  need[$step]=$needed
  queue[$step]=$line_queue
  state[$step]=waiting
done
if [ ${#order[@]} -eq 0 ]; then
  echo "ci: no steps to run"
  exit 2
fi
for step in "${order[@]}"; do
  if [ "${need[$step]}" != - ] && [ -z "${state[${need[$step]}]:-}" ]; then
    echo "ci: $step needs ${need[$step]}, which is not a step"
    exit 2
  fi
done

# Record the end of one step
finish() {
  local step=$1
  result[$step]=$2
  seconds[$step]=$3
  state[$step]=done
  echo "ci: $step $2 in $3 s"
  echo "$step $2 $3" >> "$log/steps.txt"
}

# Start one step in the background, with every thread setting at its count
free=$limit
start() {
  local step=$1 settings=() setting
  for setting in $thread_settings; do
    settings+=("$setting=${threads[$step]}")
  done
  echo "ci: $step started on ${threads[$step]} threads, log in $log/$step.log"
  (
    begin=$(date +%s)
    $make_command --no-print-directory "$step" "${settings[@]}" 2>&1 | tee "$log/$step.log" | sed -u "s|^|$step: |"
    status=${PIPESTATUS[0]}
    echo "$status $(($(date +%s) - begin))" > "$log/$step.exit.new"
    mv -f "$log/$step.exit.new" "$log/$step.exit"
  ) &
  state[$step]=running
  free=$((free - threads[$step]))
}

# Tell whether an earlier step of the same queue is still to finish
queue_busy() {
  local step=$1 earlier
  [ "${queue[$step]}" = - ] && return 1
  for earlier in "${order[@]}"; do
    [ "$earlier" = "$step" ] && return 1
    if [ "${queue[$earlier]}" = "${queue[$step]}" ] && [ "${state[$earlier]}" != done ]; then
      return 0
    fi
  done
  return 1
}

# Collect the steps that have written their exit status
# A run writes its status beside the file and then renames it, so that a status is never read half written.
collect() {
  local step status time
  for step in "${order[@]}"; do
    [ "${state[$step]}" = running ] || continue
    [ -f "$log/$step.exit" ] || continue
    read -r status time < "$log/$step.exit"
    free=$((free + threads[$step]))
    if [ "$status" = 0 ]; then
      finish "$step" passed "$time"
    else
      finish "$step" failed "${time:-0}"
    fi
  done
}

# Run the steps
# A waiting step starts once its need has passed, the earlier steps of its queue have finished and its threads are free.
# Earlier steps in the list start first, and a later one that fits in the threads left may start before them.
begin=$(date +%s)
while :; do
  for step in "${order[@]}"; do
    [ "${state[$step]}" = waiting ] || continue
    needed=${need[$step]}
    if [ "$needed" != - ]; then
      [ "${state[$needed]}" = done ] || continue
      if [ "${result[$needed]}" != passed ]; then
        echo "ci: $step not run, because $needed failed"
        finish "$step" failed 0
        continue
      fi
    fi
    queue_busy "$step" && continue
    [ "${threads[$step]}" -le "$free" ] || continue
    start "$step"
  done

  running=0
  waiting=0
  for step in "${order[@]}"; do
    case ${state[$step]} in
      running) running=$((running + 1)) ;;
      waiting) waiting=$((waiting + 1)) ;;
    esac
  done
  [ $running -eq 0 ] && [ $waiting -eq 0 ] && break

  # Fail the steps that can never start
  if [ $running -eq 0 ]; then
    for step in "${order[@]}"; do
      [ "${state[$step]}" = waiting ] || continue
      echo "ci: $step not run, because it asks for ${threads[$step]} threads of $limit or waits on a step that never ends"
      finish "$step" failed 0
    done
    continue
  fi

  # Wait for a step to end
  wait -n
  collect

  # Fail a step whose run ended without an exit status
  if [ -z "$(jobs -rp)" ]; then
    for step in "${order[@]}"; do
      [ "${state[$step]}" = running ] || continue
      echo "ci: $step ended without an exit status"
      free=$((free + threads[$step]))
      finish "$step" failed 0
    done
  fi
done

# Print the summary in list order, the counts last
echo "ci: step, result and seconds"
total=0
passed=0
failed=0
for step in "${order[@]}"; do
  printf '  %-22s %-7s %6d\n' "$step" "${result[$step]}" "${seconds[$step]}"
  total=$((total + seconds[$step]))
  if [ "${result[$step]}" = passed ]; then
    passed=$((passed + 1))
  else
    failed=$((failed + 1))
  fi
done
echo "ci: $(($(date +%s) - begin)) s in all, $total s of steps side by side"
echo "$passed passed, $failed failed"
[ $failed -eq 0 ]
