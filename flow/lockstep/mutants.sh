#!/bin/bash
set -u

# Each mutant of the list is made afresh from LOCKSTEP_MUTANT_BASE and run
# through the lockstep with every check, one after another, since two
# lockstep runs at once would share the reference's copy. The outcome seen
# is the check that stopped the first failing run, or lives.
cd "$(dirname "$0")/../.."
mkdir -p "$LOCKSTEP_MUTANT_BUILD" || exit 1
summary="$LOCKSTEP_MUTANT_BUILD/summary.txt"
rm -f "$summary"

stop() {
  echo "CHECK lockstep_mutants FAIL $1" | tee -a "$summary"
  exit 1
}

listed=$(${PYTHON:-python3} flow/lockstep/mutate.py "$LOCKSTEP_MUTANT_LIST") || stop "cannot read $LOCKSTEP_MUTANT_LIST"
names=${LOCKSTEP_MUTANTS:-$(echo "$listed" | cut -d' ' -f1)}

matched=0
missed=0
for name in $names; do
  expected=$(echo "$listed" | awk -v name="$name" '$1 == name {print $2}')
  [ -n "$expected" ] || stop "no mutant $name in $LOCKSTEP_MUTANT_LIST"
  folder="$LOCKSTEP_MUTANT_BUILD/$name"
  mkdir -p "$folder"
  if ! ${PYTHON:-python3} flow/lockstep/mutate.py "$LOCKSTEP_MUTANT_LIST" "$name" --base "$LOCKSTEP_MUTANT_BASE" \
       --target "$folder/src" > "$folder/mutate.log" 2>&1; then
    cat "$folder/mutate.log"
    stop "mutant $name could not be made"
  fi
  cat "$folder/mutate.log"

  $MAKE --no-print-directory lockstep LOCKSTEP_NEW="$folder/src" LOCKSTEP_BUILD="$folder/lockstep" \
    LOCKSTEP_HOLD=1 LOCKSTEP_CONTINUE= > "$folder/lockstep.log" 2>&1
  verdict=$(grep '^CHECK lockstep ' "$folder/lockstep.log" | tail -1)
  first=$(grep -m1 ' FAIL ' "$folder/lockstep/summary.txt" 2>/dev/null)

  case "$verdict" in
    "CHECK lockstep PASS "*)
      seen=lives
      detail="${verdict#CHECK lockstep }" ;;
    "CHECK lockstep FAIL "*)
      detail=$(echo "$first" | sed 's/  */ /g')
      if echo "$first" | grep -q 'first difference at .* u_lane[0-9] inner: '; then
        seen=inner
      elif echo "$first" | grep -q 'first difference at .* u_lane[0-9] hold: '; then
        seen=hold
      elif echo "$first" | grep -q 'first difference at .* u_lane[0-9] gate: '; then
        seen=gate
      elif echo "$first" | grep -q 'first difference at '; then
        seen=port
      elif echo "$first" | grep -q 'bench FAIL'; then
        seen=bench
      else
        seen=error
        detail="${verdict#CHECK lockstep }"
      fi ;;
    *)
      seen=error
      detail="no lockstep verdict, see $folder/lockstep.log" ;;
  esac

  if [ "$seen" = "$expected" ]; then
    matched=$((matched + 1))
    mark=as-listed
  else
    missed=$((missed + 1))
    mark=MISSED
  fi
  printf '%-16s listed %-6s seen %-6s %-9s %s\n' "$name" "$expected" "$seen" "$mark" "$(echo "$detail" | cut -c1-400)" \
    | tee -a "$summary"
done

total=$((matched + missed))
[ $total -gt 0 ] || stop "no mutant run"
if [ $missed -gt 0 ]; then
  stop "$missed of $total mutants not as listed"
fi
echo "CHECK lockstep_mutants PASS $total of $total mutants as listed" | tee -a "$summary"
