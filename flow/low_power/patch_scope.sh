#!/bin/sh
set -u

# The low-power release may change RTL files and file lists alone.
patch_file=$1
test -s "$patch_file" || { echo "$patch_file is missing or empty"; exit 1; }
files=$(sed -n 's/^+++ b\///p' "$patch_file")
test -n "$files" || { echo "$patch_file names no file"; exit 1; }
outside=$(echo "$files" | grep -v -E '^(rtl/.*\.sv|design\.json)$')
if [ -n "$outside" ]; then
  echo "$patch_file changes files outside the RTL and its file lists:" $outside
  exit 1
fi
echo "$patch_file changes only RTL:" $files
