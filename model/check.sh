#!/bin/sh
# check.sh BUILD RUN [MUTANT SUBSTITUTION]
# A mutant run applies a perl substitution to the source and must find an error.

set -u
build=$1
run=$2
mutant=${3:-}
mutation=${4:-}
threads=${MODEL_THREADS:-4}
limit=${MODEL_TIMEOUT:-300}

# Configurations
case $run in
  ring_2)
    source=model/ring.m
    constants=''
    options='' ;;
  ring_1)
    source=model/ring.m
    constants='s/^  RING_SIZE: 2;/  RING_SIZE: 1;/'
    options='' ;;
  walker)
    source=model/walker.m
    constants=''
    options='--deadlock-detection off' ;;
  walker_budget)
    source=model/walker.m
    constants='s/^  BUDGET: 2;/  BUDGET: 1;/'
    options='--deadlock-detection off' ;;
  walker_invalidate)
    source=model/walker.m
    constants='s/^  QUEUES: 2;/  QUEUES: 1;/; s/^  CONTEXTS: 2;/  CONTEXTS: 1;/; s/^  INVALIDATIONS: false;/  INVALIDATIONS: true;/'
    options='--deadlock-detection off' ;;
  *)
    echo "FAIL $run: no such configuration"
    exit 1 ;;
esac

name=$run
if [ -n "$mutant" ]; then
  name=mutant_$mutant
fi
mkdir -p "$build"
model=$build/$name.m
perl -0pe "$mutation" "$source" | sed "$constants" > "$model" || exit 1
if [ -n "$mutant" ] && sed "$constants" "$source" | cmp -s - "$model"; then
  echo "FAIL $name: the substitution does not apply"
  exit 1
fi

rumur --quiet --threads "$threads" $options --output "$build/$name.c" "$model" || exit 1
cc -O2 -mcx16 -o "$build/$name" "$build/$name.c" -lpthread || exit 1

start=$(date +%s)
timeout "$limit" "$build/$name" > "$build/$name.log" 2>&1
status=$?
seconds=$(( $(date +%s) - start ))
states=$(grep -E 'states, [0-9]+ rules fired' "$build/$name.log" | tail -1 | sed 's/^[[:space:]]*//; s/ in .*//')
found=$(awk '/error trace for the error/ { getline; getline; print; exit }
             /violated/ { print; exit }' "$build/$name.log" | sed 's/^[[:space:]]*//; s/:$//')
unhit=$(grep 'not hit' "$build/$name.log" | head -1 | sed 's/^[[:space:]]*//')

# A time-out or a crash is never a pass
if [ $status -eq 124 ]; then
  echo "FAIL $name: ran past $limit s"
  exit 1
fi
if [ -n "$mutant" ]; then
  if [ $status -eq 1 ] && [ -n "$found" ]; then
    echo "ok $name: $found"
    exit 0
  fi
  echo "FAIL $name: not detected (exit $status, $states)"
  exit 1
fi
if [ $status -ne 0 ] || ! grep -q 'No error found' "$build/$name.log"; then
  echo "FAIL $name: ${found:-$unhit} (exit $status, see $build/$name.log)"
  exit 1
fi
echo "ok $name: $states in $seconds s"
