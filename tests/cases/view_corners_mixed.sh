#!/usr/bin/env bash
# A level's views with the fast view made from the slow one, as a session with several
# corners loaded writes it: scripts/check_view_corners.py must fail on them.
set -uo pipefail

if (($# != 3)); then
  echo "usage: tests/cases/view_corners_mixed.sh VIEWS_DIR LEVEL OUT_DIR" >&2
  exit 2
fi
views=$1
level=$2
out=$3
cd "$(dirname "$0")/../.."
for corner in ss tt; do
  [[ -f $views/${level}_$corner.lib ]] || {
    echo "view_corners_mixed.sh: no $views/${level}_$corner.lib"
    exit 2
  }
done
mkdir -p "$out"
sed "s/^library (${level}_ss)/library (${level}_ff)/" "$views/${level}_ss.lib" >"$out/${level}_ff.lib"
grep -q "^library (${level}_ff)" "$out/${level}_ff.lib" || {
  echo "view_corners_mixed.sh: the slow view's library line was not found"
  exit 2
}
scripts/check_view_corners.py --slow "$views/${level}_ss.lib" --typical "$views/${level}_tt.lib" \
  --fast "$out/${level}_ff.lib" >"$out/check.log" 2>&1
status=$?
tail -n 3 "$out/check.log"
if ((status == 1)) && grep -q '^VIEW CORNERS FAILED' "$out/check.log"; then
  echo "view corners case: the fast view made from the slow one failed as it must"
  exit 0
fi
echo "view corners case: the check gave exit $status on a fast view made from the slow one"
exit 1
