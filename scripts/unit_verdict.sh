#!/bin/sh
# Verdict of a unit bench run: unit_verdict.sh <misses file> <log folder> <case>...
# A case passes when its log has a PASS line. A case in the misses file must fail on exactly its listed
# checks: each line names the case, its checks joined by commas (check or check<=figure), then the reason.
# The log must then end on the bench's own verdict, with every error printed, each one a listed check
# ("[check name figure]") within its figure. A crash, a time-out or a missing log is never a listed miss.
misses=$1
logs=$2
shift 2

test -f "$misses" || { echo "FAIL missing list of expected misses $misses"; exit 1; }

# why a listed case's log is not its listed miss, or nothing when it is
judge() {
  awk -v checks="$2" '
    BEGIN {
      n = split(checks, item, ",")
      for (i = 1; i <= n; i++) {
        name = item[i]; bound = ""
        if (index(name, "<=")) { bound = substr(name, index(name, "<=") + 2); name = substr(name, 1, index(name, "<=") - 1) }
        listed[name] = 1; limit[name] = bound
      }
    }
    /^ERROR / {
      printed++
      if (match($0, /\[check [a-z_0-9]+ -?[0-9.]+\]$/)) {
        split(substr($0, RSTART + 1, RLENGTH - 2), tag, " ")
        if (!(tag[2] in listed)) { why = why "; unlisted check " tag[2]; next }
        seen[tag[2]] = 1
        if (limit[tag[2]] != "" && tag[3] + 0 > limit[tag[2]] + 0) why = why "; " tag[2] " at " tag[3] " beyond " limit[tag[2]]
        else found = found " " tag[2] "=" tag[3]
      } else why = why "; error outside the listed checks"
      next
    }
    /^test [^ ]+: .* errors, cycle/ {
      for (i = 1; i <= NF; i++) if ($(i + 1) ~ /^errors,?$/) counted = $i + 0
      summary = 1
    }
    /^FAIL / { verdict = 1 }
    END {
      if (!summary || !verdict) why = why "; no verdict of the bench (crash or time-out)"
      else if (counted != printed) why = why "; " counted " errors, " printed " printed"
      for (name in listed) if (!(name in seen)) why = why "; listed check " name " did not fail"
      if (why != "") print substr(why, 3)
      else print "ok" found
    }' "$1"
}

status=0
for t in "$@"; do
  line=$(awk -v t="$t" '$1 == t' "$misses" | grep -v '^#')
  checks=$(echo "$line" | awk '{ print $2 }')
  reason=$(echo "$line" | awk '{ $1 = ""; $2 = ""; sub(/^ +/, ""); print }')
  if ! test -s "$logs/$t.log"; then
    echo "FAIL $t (no log)"; status=1
  elif grep -q "^PASS" "$logs/$t.log"; then
    if test -n "$line"; then echo "FAIL $t (listed as a miss, but passed)"; status=1; else echo "PASS $t"; fi
  elif test -n "$line"; then
    found=$(judge "$logs/$t.log" "$checks")
    case $found in
      ok*) echo "MISS $t (checks${found#ok}: $reason)" ;;
      *) echo "FAIL $t (listed as a miss, but not as listed: $found)"; status=1 ;;
    esac
  else
    echo "FAIL $t"; status=1
  fi
done

# every listed case is run, with its checks and a reason
for t in $(grep -v '^#' "$misses" | awk 'NF { print $1 }'); do
  case " $* " in
    *" $t "*) ;;
    *) echo "FAIL $t (listed as a miss, but not run)"; status=1 ;;
  esac
done
if grep -v '^#' "$misses" | awk 'NF && (NF < 3 || $2 !~ /^[a-z_0-9]+(<=[0-9.]+)?(,[a-z_0-9]+(<=[0-9.]+)?)*$/)' | grep -q .; then
  echo "FAIL a listed miss has no checks or no reason"; status=1
fi
exit $status
