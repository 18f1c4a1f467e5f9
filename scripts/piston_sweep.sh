#!/bin/bash
# piston_sweep.sh OUT THREADS: the bench's piston test over seeds 1 to 30 at three gain settings
# with random setpoints, and at the bench's gains with the extreme profiles
set -euo pipefail
out=$1
threads=$2
signoff run signoff/cbc_chip.toml --only lock,design,bench -j "$threads" --out "$out/signoff"
program=$out/signoff/bench/obj/bench
mkdir -p "$out/logs"
cases=("256 1024 random" "128 512 random" "256 512 random" "256 1024 extremes")

# one run a case and seed, from the project's root as the bench expects
for case in "${cases[@]}"; do
  for seed in $(seq 1 30); do
    echo $case $seed
  done
done | xargs -P "$threads" -L 1 sh -c \
  "'$program' +verilator+seed+1 +test=piston +seed=\$3 +piston_kp=\$0 +piston_ki=\$1 +piston_profiles=\$2 \
     +period_ns=7.142 > '$out/logs/'\$0_\$1_\$2_\$3.log 2>&1 || true"

# A run without its closing count failed to run, which the sweep does not pass over.
status=0
for case in "${cases[@]}"; do
  set -- $case
  failing=""
  worst=0
  for seed in $(seq 1 30); do
    log=$out/logs/$1_$2_$3_$seed.log
    count=$(grep -Eo '^checks [0-9]+, failures [0-9]+' "$log" || true)
    restart=$(sed -n 's/^NOTE after restart: worst phase error \([0-9.]*\) turn.*/\1/p' "$log")
    if [ -z "$count" ] || [ -z "$restart" ]; then
      echo "piston sweep: kp $1 ki $2 $3 profiles seed $seed did not finish, see $log"
      status=1
      continue
    fi
    if [ "${count##* }" != 0 ]; then
      failing="$failing $seed"
    fi
    worst=$(echo "$worst $restart" | awk '{print ($2 > $1) ? $2 : $1}')
  done
  echo "piston sweep: kp $1 ki $2 $3 profiles failing seeds:${failing:- none}, worst phase error after restart $worst turn"
done
exit $status
