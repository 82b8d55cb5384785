#!/usr/bin/env bash
# Holds a layout to its release: each file must equal its release copy byte for byte.
set -uo pipefail

if (($# < 2 || $# % 2)); then
  echo "usage: scripts/check_unchanged.sh FILE RELEASE_FILE [FILE RELEASE_FILE]..." >&2
  exit 2
fi

failed=0
while (($#)); do
  file=$1
  release=$2
  shift 2
  for path in "$file" "$release"; do
    if [[ ! -s $path ]]; then
      echo "FAIL $file: $path is missing or empty"
      failed=1
      continue 2
    fi
  done
  if cmp -s "$file" "$release"; then
    echo "PASS $file equals $release ($(sha256sum < "$file" | cut -c1-16))"
  else
    echo "FAIL $file differs from $release: $(cmp "$file" "$release" 2>&1 | head -n 1)"
    failed=1
  fi
done
exit $failed
