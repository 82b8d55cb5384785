#!/usr/bin/env bash
# Compares a release's layout files (DEF, netlist and SPEF of both levels) with the sha256 on
# record in releases/RELEASE.sha256, and fails on any file that differs or is missing.
# ROOT names another folder that holds the files at the same paths, such as a bad case.
set -u -o pipefail
cd "$(dirname "$0")/.."

release=${1:-}
root=${2:-.}
manifest=$PWD/releases/$release.sha256
if [[ -z $release || ! -f $manifest ]]; then
  echo "usage: scripts/check_release_files.sh RELEASE [ROOT], with releases/RELEASE.sha256 on record" >&2
  exit 2
fi

listed=0
failed=0
while read -r digest path; do
  [[ -z $digest || $digest == \#* ]] && continue
  if [[ ! $digest =~ ^[0-9a-f]{64}$ || -z $path ]]; then
    echo "FAIL unreadable line in $manifest: $digest $path"
    exit 2
  fi
  listed=$((listed + 1))
  file=$root/$path
  if [[ ! -f $file ]]; then
    echo "FAIL $path: missing"
    failed=$((failed + 1))
    continue
  fi
  actual=$(sha256sum "$file" | cut -d' ' -f1)
  if [[ $actual == "$digest" ]]; then
    echo "same $path ${digest:0:16}"
  else
    echo "FAIL $path: ${actual:0:16}, release $release has ${digest:0:16}"
    failed=$((failed + 1))
  fi
done < "$manifest"

if ((listed == 0)); then
  echo "FAIL $manifest lists no file"
  exit 2
fi
if ((failed)); then
  echo "release $release: $failed of $listed files differ from the record or are missing"
  exit 1
fi
echo "release $release: all $listed files equal the record"
