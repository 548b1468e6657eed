#!/usr/bin/env bash
# Sign-off reports for the hand-off
set -euo pipefail

level=$1
source=$2
target=$3
shift 3
modes=("$@")

fail() {
  echo "reports: FAIL $level $*"
  exit 1
}

# Read the run's verdict
report=$source/report.json
[[ -s $report ]] || fail "no sign-off report $report"
verdict=$(jq -r '.verdict // empty' "$report" 2> /dev/null) || fail "$report is not JSON"
[[ -n $verdict ]] || fail "$report has no verdict"
[[ $(jq -r '.early // false' "$report") == false ]] || fail "$report is from an early run, not from the final database"
for check in slack electrical ir; do
  jq -e --arg check "$check" '.checks[$check].items | length > 0' "$report" > /dev/null \
    || fail "$report has no items of the check $check"
done

# Check that the run judged the files of this checkout
# report.json keeps the SHA-256 of each input under the project's root, final GDS and database included.
for file in "build/$level/final.gds" "build/$level/final.odb"; do
  jq -e --arg file "$file" '.inputs | has($file)' "$report" > /dev/null || fail "$report does not list $file among its inputs"
done
stale=$(jq -r '.inputs | to_entries[] | "\(.value)  \(.key)"' "$report" | sha256sum --check --quiet 2>&1 | grep -oE '^[^:]+: FAILED' | cut -d : -f 1 || true)
[[ -z $stale ]] || fail "the sign-off run read other versions of $(echo $stale)"

not_run=$(jq -r '.not_run | join(" ")' "$report")
echo "reports: $level sign-off verdict $verdict${not_run:+, not run: $not_run}"
mkdir -p "$target"
cp "$report" "$target/report.json"

# Item status and text, $1 check, $2 item
item() {
  jq -r --arg check "$1" --arg name "$2" \
    '[.checks[$check].items[] | select(.name == $name)] | if length == 1 then "\(.[0].status),\"\(.[0].text | gsub("\""; "'"'"'"))\"" else empty end' \
    "$report"
}

# Copy the worst paths, slews and loads of each mode and corner
summary=$target/timing_summary.csv
echo "mode,corner,setup_slack_ns,hold_slack_ns,setup,setup_text,hold,hold_text,slew,slew_text,capacitance,capacitance_text" > "$summary"
for mode in "${modes[@]}"; do
  [[ -d $source/timing/$mode ]] || fail "no timing reports of mode $mode in $source/timing"
  corners=$(find "$source/timing/$mode" -mindepth 1 -maxdepth 1 -type d -printf '%f\n' | LC_ALL=C sort)
  [[ -n $corners ]] || fail "no corner of mode $mode in $source/timing/$mode"
  for corner in $corners; do
    mkdir -p "$target/timing/$mode/$corner"
    for file in setup.rpt hold.rpt max_slew.rpt max_capacitance.rpt; do
      [[ -s $source/timing/$mode/$corner/$file ]] || fail "no $file of mode $mode at $corner"
      cp "$source/timing/$mode/$corner/$file" "$target/timing/$mode/$corner/"
    done
    row="$mode,$corner"
    for side in setup hold; do
      figure=$(jq -r --arg key "${side}_slack_${mode}_${corner}_ns" '.figures[$key] // empty' "$report")
      [[ -n $figure ]] || fail "$report has no ${side}_slack_${mode}_${corner}_ns"
      row="$row,$figure"
    done
    for entry in slack:setup slack:hold electrical:slew electrical:capacitance; do
      found=$(item "${entry%%:*}" "${entry#*:}/$mode/$corner")
      [[ -n $found ]] || fail "$report has no item ${entry#*:}/$mode/$corner"
      row="$row,$found"
    done
    echo "$row" >> "$summary"
  done
done
echo "reports: $level timing of $(($(wc -l < "$summary") - 1)) modes and corners in $summary"

# Copy the static drop of each rail
summary=$target/ir_summary.csv
echo "rail,status,text" > "$summary"
rails=$(jq -r '.checks.ir.items[].name | select(startswith("drop/")) | ltrimstr("drop/")' "$report")
[[ -n $rails ]] || fail "$report has no drop of any rail"
mkdir -p "$target/ir"
for rail in $rails; do
  for file in "$rail.log" "$rail.voltage.csv"; do
    [[ -s $source/ir/$file ]] || fail "no $file in $source/ir"
    cp "$source/ir/$file" "$target/ir/"
  done
  echo "$rail,$(item ir "drop/$rail")" >> "$summary"
done
echo "reports: $level drop of rails $(echo $rails) in $summary"
