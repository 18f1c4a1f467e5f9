#!/bin/bash
# piston_sweep.sh OUT THREADS: the bench's piston test over seeds 1 to 30 at three gain settings
set -euo pipefail
out=$1
threads=$2
signoff run signoff/cbc_chip.toml --only lock,design,bench -j "$threads" --out "$out/signoff"
program=$out/signoff/bench/obj/bench
mkdir -p "$out/logs"

# one run a setting and seed, from the project's root as the bench expects
for gains in "256 1024" "128 512" "256 512"; do
  for seed in $(seq 1 30); do
    echo $gains $seed
  done
done | xargs -P "$threads" -L 1 sh -c \
  "'$program' +verilator+seed+1 +test=piston +seed=\$2 +piston_kp=\$0 +piston_ki=\$1 +period_ns=7.142 \
     > '$out/logs/'\$0_\$1_\$2.log 2>&1 || true"

# A run without its closing count failed to run, which the sweep does not pass over.
status=0
for gains in "256 1024" "128 512" "256 512"; do
  set -- $gains
  failing=""
  worst=0
  for seed in $(seq 1 30); do
    log=$out/logs/$1_$2_$seed.log
    count=$(grep -Eo '^checks [0-9]+, failures [0-9]+' "$log" || true)
    restart=$(sed -n 's/^NOTE after restart: worst phase error \([0-9.]*\) turn.*/\1/p' "$log")
    if [ -z "$count" ] || [ -z "$restart" ]; then
      echo "piston sweep: kp $1 ki $2 seed $seed did not finish, see $log"
      status=1
      continue
    fi
    if [ "${count##* }" != 0 ]; then
      failing="$failing $seed"
    fi
    worst=$(echo "$worst $restart" | awk '{print ($2 > $1) ? $2 : $1}')
  done
  echo "piston sweep: kp $1 ki $2 failing seeds:${failing:- none}, worst phase error after restart $worst turn"
done
exit $status
