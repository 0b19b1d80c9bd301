#!/usr/bin/env bash
# Stage runner with content stamps
set -euo pipefail

# An optional --threads N pins the stage's thread count: the command runs
# with THREADS=N whatever the caller exported, the count is written beside
# the stamp, and a stamp written at another count (or at none) is not reused.
threads=
if [ "${1:-}" = "--threads" ]; then
  threads=$2
  shift 2
  case $threads in
    ''|*[!0-9]*) echo "flow/stamp.sh: --threads wants a count, got '$threads'" >&2; exit 2 ;;
  esac
  export THREADS=$threads
fi

stage=$1
shift
outputs=()
while [ $# -gt 0 ] && [ "$1" != "--" ]; do
  outputs+=("$1")
  shift
done
shift
inputs=()
while [ $# -gt 0 ] && [ "$1" != "--" ]; do
  inputs+=("$1")
  shift
done
shift
if [ $# -eq 0 ]; then
  echo "usage: flow/stamp.sh [--threads N] STAGE OUTPUT... -- INPUT... -- COMMAND..." >&2
  exit 2
fi

build_dir=${BUILD_DIR:?BUILD_DIR is not set}
mkdir -p "$build_dir/stamps" "$build_dir/logs" "$build_dir/reports"
stamp_file=$build_dir/stamps/$stage.sha256
log_file=$build_dir/logs/$stage.log

# Hash the inputs and the command
digest() {
  for input in "${inputs[@]}"; do
    if [ ! -f "$input" ]; then
      echo "$stage: missing input $input" >&2
      return 1
    fi
    printf '%s %s\n' "$(sha256sum < "$input" | cut -d' ' -f1)" "$input"
  done
  printf 'command %s\n' "$*"
}
listing=$(digest "$@")
hash=$(printf '%s\n' "$listing" | sha256sum | cut -d' ' -f1)

# Skip an unchanged stage
# Dates are ignored, so a fresh checkout over an existing build folder reruns nothing.
# The thread count is not part of the content hash, so that pinning it leaves
# the stamps as they were; it is checked on its own line.
current=yes
for output in "${outputs[@]}"; do
  [ -e "$output" ] || current=no
done
if [ "$current" = yes ] && [ -f "$stamp_file" ] && [ "$(head -n1 "$stamp_file")" = "$hash" ]; then
  built=$(sed -n 's/^threads \([0-9]*\)$/\1/p' "$stamp_file")
  if [ -z "$threads" ] || [ "$built" = "$threads" ]; then
    echo "$stage: up to date${built:+ (built at $built threads)}"
    exit 0
  fi
  echo "$stage: the cached stage was built at ${built:-an unrecorded count of} threads, pinned at $threads: running it again"
fi

# Run the stage
echo "$stage: running at ${THREADS:-unset} threads, log in $log_file"
rm -f "$stamp_file"
start=$(date +%s)
if ! "$@" > "$log_file" 2>&1; then
  tail -n 30 "$log_file"
  echo "$stage: FAILED after $(( $(date +%s) - start )) s, see $log_file"
  exit 1
fi
for output in "${outputs[@]}"; do
  if [ ! -e "$output" ]; then
    echo "$stage: FAILED, $output was not written"
    exit 1
  fi
done
elapsed=$(( $(date +%s) - start ))
{
  echo "$hash"
  printf '%s\n' "$listing"
  echo "threads ${THREADS:-unset}"
} > "$stamp_file"
printf '%s %s s at %s threads\n' "$stage" "$elapsed" "${THREADS:-unset}" >> "$build_dir/logs/runtimes.txt"
echo "$stage: done in $elapsed s"
