#!/bin/sh
# Verdict of a unit bench run: unit_verdict.sh <misses file> <log folder> <case>...
# A case passes when its log has a PASS line. A case in the misses file must
# fail, and the file names each such case with its reason.
misses=$1
logs=$2
shift 2

test -f "$misses" || { echo "FAIL missing list of expected misses $misses"; exit 1; }

status=0
for t in "$@"; do
  reason=$(awk -v t="$t" '$1 == t { $1 = ""; sub(/^ +/, ""); print }' "$misses")
  if ! test -s "$logs/$t.log"; then
    echo "FAIL $t (no log)"; status=1
  elif grep -q "^PASS" "$logs/$t.log"; then
    if test -n "$reason"; then echo "FAIL $t (listed as a miss, but passed)"; status=1; else echo "PASS $t"; fi
  elif test -n "$reason"; then
    echo "MISS $t ($reason)"
  else
    echo "FAIL $t"; status=1
  fi
done

# every listed case is run and has a reason
for t in $(grep -v '^#' "$misses" | awk 'NF { print $1 }'); do
  case " $* " in
    *" $t "*) ;;
    *) echo "FAIL $t (listed as a miss, but not run)"; status=1 ;;
  esac
done
if grep -v '^#' "$misses" | awk 'NF == 1' | grep -q .; then
  echo "FAIL a listed miss has no reason"; status=1
fi
exit $status
