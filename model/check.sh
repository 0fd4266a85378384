#!/bin/sh
# Generate, build and run one Murphi model with rumur.
#
#   check.sh MODEL OUTDIR NAME [SETTING=VALUE ...] [--expect "MESSAGE"] [--flags "RUMUR OPTIONS"]
#
# SETTING=VALUE replaces a constant of the model before generation. With
# --expect the run passes only if the verifier stops on an error whose text
# contains MESSAGE, which is how the variants that must fail are checked.
set -u

model=$1 outdir=$2 name=$3
shift 3
expect=
flags=
# A run is limited by its processor time, which the machine's load does not
# change, and by a wall-clock guard against a run that stops making progress.
cpu_limit=${MODEL_CPU_LIMIT:-1800}
limit=${MODEL_TIME_LIMIT:-3600}
threads=${MODEL_THREADS:-4}

mkdir -p "$outdir" || exit 1
src=$outdir/$name.m
cp "$model" "$src" || exit 1
while [ $# -gt 0 ]; do
  case $1 in
    --expect) expect=$2; shift 2 ;;
    --flags) flags=$2; shift 2 ;;
    *=*)
      key=${1%%=*} value=${1#*=}
      grep -q "^ *$key: " "$src" || { echo "$name: no constant $key in $model"; exit 1; }
      sed -i "s/^\( *$key: \)[^;]*;/\1$value;/" "$src"
      shift ;;
    *) echo "$name: bad argument $1"; exit 1 ;;
  esac
done

# Generate and compile
rumur --threads "$threads" --set-capacity 2000000000 $flags --output "$outdir/$name.c" "$src" \
  > "$outdir/$name.gen.log" 2>&1 || { echo "$name: rumur failed"; cat "$outdir/$name.gen.log"; exit 1; }
cc -std=c11 -O2 -mcx16 -o "$outdir/$name" "$outdir/$name.c" -lpthread \
  > "$outdir/$name.cc.log" 2>&1 || { echo "$name: compile failed"; cat "$outdir/$name.cc.log"; exit 1; }

# Run
log=$outdir/$name.log
start=$(date +%s)
( ulimit -t "$cpu_limit" && exec timeout "$limit" "$outdir/$name" ) > "$log" 2>&1
rc=$?
seconds=$(( $(date +%s) - start ))
states=$(grep -E '^[[:space:]]*[0-9]+ states, [0-9]+ rules fired' "$log" | tail -1 | sed 's/^[[:space:]]*//')

if [ $rc -eq 124 ]; then
  echo "$name: FAIL, did not finish in $limit s"
  exit 1
fi
if [ $rc -eq 152 ] || [ $rc -eq 137 ]; then
  echo "$name: FAIL, stopped at its limit of $cpu_limit s of processor time (exit $rc)"
  exit 1
fi
if [ -z "$states" ]; then
  echo "$name: FAIL, no state count in $log (exit $rc)"
  exit 1
fi

if [ -z "$expect" ]; then
  if [ $rc -eq 0 ] && grep -q 'No error found' "$log"; then
    echo "$name: pass, $states, $seconds s"
    exit 0
  fi
  echo "$name: FAIL, $( (grep -m1 -E 'Assertion failed|violated' "$log" || grep -m1 -E 'failed|error' "$log") | sed 's/^[[:space:]]*//')"
  exit 1
fi

if [ $rc -ne 0 ] && grep -q -F "$expect" "$log"; then
  echo "$name: fails as expected ($expect), $states, $seconds s"
  exit 0
fi
echo "$name: FAIL, expected an error with \"$expect\" (exit $rc)"
grep -m1 -E 'failed|violated|No error' "$log"
exit 1
