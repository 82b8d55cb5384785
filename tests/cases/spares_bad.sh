#!/usr/bin/env bash
set -u -o pipefail
if (($# < 2)); then
  echo "usage: tests/cases/spares_bad.sh GOOD.def CASE_DIR [CHECK_OPTION...]" >&2
  exit 2
fi
good=$1
cases=$2
shift 2
options=("$@")
script=$(dirname "$0")/../../scripts/check_spares.py
[[ -f $good ]] || { echo "no layout $good"; exit 2; }
mkdir -p "$cases"

# GOOD LAYOUT
"$script" --def "$good" "${options[@]}" > "$cases/good.log" 2>&1
status=$?
if ((status != 0)); then
  tail -n 3 "$cases/good.log"
  echo "the good layout gave exit $status, not a pass, so its bad copies would prove nothing"
  exit 2
fi

failures=0
expect() {
  local name=$1 reason=$2 output status
  output=$("$script" --def "$cases/$name.def" "${options[@]}" 2>&1)
  status=$?
  printf '%s\n' "$output" > "$cases/$name.log"
  if ((status == 1)) && grep -q -F -- "$reason" <<<"$output"; then
    echo "case $name: failed as it must: $(grep -F -- "$reason" <<<"$output" | head -n 1 | sed 's/^ *//')"
  else
    echo "case $name: exit $status, not the expected failure: $(tail -n 1 <<<"$output")"
    failures=$((failures + 1))
  fi
}

drop_pin() {
  awk -v pin="$1" '
    !done && (at = index($0, pin)) {
      $0 = substr($0, 1, at - 1) substr($0, at + length(pin) + 1)
      done = 1
    }
    { print }
    END { if (!done) exit 1 }
  ' "$good" > "$2"
}

# WHOLE GROUP REMOVED
# The group nearest the lower left corner has the fewest neighbours to cover for it.
group=$(awk '/^group [0-9]+: centre/ {
  gsub(/[(),:]/, " ")
  if (best == "" || $4 + $5 < low) { low = $4 + $5; best = $2 }
} END { print best }' "$cases/good.log")
[[ -n $group ]] || { echo "no spare group in the good layout's log"; exit 2; }
awk -v prefix="spare_g${group}_" '
  /^COMPONENTS / { section = "components" }
  /^NETS / { section = "nets" }
  /^END (COMPONENTS|NETS)/ { section = "" }
  FNR == NR { if (section == "components" && $1 == "-" && index($2, prefix) == 1) removed++; next }
  /^COMPONENTS / { $2 -= removed }
  section == "components" && $1 == "-" && index($2, prefix) == 1 { next }
  section == "nets" { gsub("\\( " prefix "[^ ]+ [^ ]+ \\) ?", "") }
  { print }
  END { if (!removed) exit 1 }
' "$good" "$good" > "$cases/group_removed.def" || { echo "group $group not found in $good"; exit 2; }
expect group_removed "logic cells are farther than"

# SPARE INPUT OFF THE TIE NET
input=$(awk '
  /^NETS / { nets = 1; next }
  nets && ($1 == "-" || /^END NETS/) && (net in tie) && (net in first) { print first[net]; exit }
  /^END NETS/ { nets = 0 }
  !nets && $1 == "-" && $2 ~ /^spare_g[0-9]+_/ && $3 !~ /^(SDFH|TIE)/ { logic[$2] = 1 }
  nets && $1 == "-" { net = $2 }
  nets && $1 != "NEW" && $1 != "+" {
    for (i = 1; i + 3 <= NF; i++) {
      if ($i != "(" || $(i + 3) != ")") continue
      if ($(i + 1) ~ /^spare_g[0-9]+_tie$/) tie[net] = 1
      else if (($(i + 1) in logic) && !(net in first)) first[net] = $(i + 1) " " $(i + 2)
    }
  }
' "$good")
[[ -n $input ]] || { echo "no spare input on a tie net in $good"; exit 2; }
drop_pin "( $input )" "$cases/input_off_tie.def" || { echo "pin $input not found in $good"; exit 2; }
expect input_off_tie "$input is on no net, not on the group's tie net"

# SPARE FLOP CLOCK OFF ITS LEAF
flop=$(awk '$1 == "-" && $2 ~ /^spare_g[0-9]+_/ && $3 == "SDFHx1_ASAP7_75t_R" { print $2; exit }' "$good")
[[ -n $flop ]] || { echo "no spare flop in $good"; exit 2; }
drop_pin "( $flop CLK )" "$cases/clock_off_leaf.def" || { echo "pin $flop CLK not found in $good"; exit 2; }
expect clock_off_leaf "$flop CLK is on no net, not on a clock leaf"

((failures == 0)) || { echo "$failures cases did not fail as they must"; exit 1; }
echo "all three bad copies failed as they must"
