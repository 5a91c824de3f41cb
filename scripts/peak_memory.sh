#!/bin/bash
# ============================================================================
# peak_memory.sh  Peak resident memory of a command and its children
# ============================================================================
#
# scripts/peak_memory.sh LOG COMMAND [ARGS..]
#
# Samples every 2 s the summed resident set of the command's process tree
# and the machine's used memory (total less available), and writes the
# peaks to LOG when the command ends. Exits with the command's status.

log=$1
shift
"$@" &
pid=$!

tree_rss() {
  local pids=$1 all=$1 next
  while [ -n "$pids" ]; do
    next=$(for p in $pids; do cat /proc/$p/task/*/children 2>/dev/null; done)
    all="$all $next"
    pids=$next
  done
  for p in $all; do awk '/^VmRSS:/ { print $2 }' /proc/$p/status 2>/dev/null; done | awk '{ s += $1 } END { print s + 0 }'
}

peak_tree=0
peak_used=0
start=$(date +%s)
while kill -0 $pid 2>/dev/null; do
  rss=$(tree_rss $pid)
  used=$(awk '/^MemTotal:/ { t = $2 } /^MemAvailable:/ { a = $2 } END { print t - a }' /proc/meminfo)
  [ "$rss" -gt "$peak_tree" ] && peak_tree=$rss
  [ "$used" -gt "$peak_used" ] && peak_used=$used
  sleep 2
done
wait $pid
status=$?
end=$(date +%s)

printf 'peak_memory: %s\n' "$*" > "$log"
printf 'peak_memory: process tree %.1f GB, machine in use %.1f GB, %d s, exit %d\n' \
  "$(echo "$peak_tree / 1048576" | bc -l)" "$(echo "$peak_used / 1048576" | bc -l)" $((end - start)) $status >> "$log"
cat "$log"
exit $status
