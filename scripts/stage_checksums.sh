#!/usr/bin/env bash
# Stage checksums
# Usage: scripts/stage_checksums.sh RUN_DIR FILE...
# Prints the SHA-256 of each stage output of one build, for comparing two
# builds of one commit. A SPEF is summed without its *DATE line, which is the
# only line that changes between two extractions of one database. A missing
# file fails the script.
set -uo pipefail

run_dir=$1
shift
status=0
for file in "$@"; do
  path=$run_dir/$file
  if [ ! -f "$path" ]; then
    echo "checksums: missing $path" >&2
    status=1
    continue
  fi
  case $file in
    *.spef) sum=$(grep -v '^\*DATE ' "$path" | sha256sum | cut -d' ' -f1) ;;
    *) sum=$(sha256sum "$path" | cut -d' ' -f1) ;;
  esac
  echo "$sum  $file"
done
exit $status
