#!/usr/bin/env bash
# Fails a layout stage whose log shows a constraint that matched nothing.
set -euo pipefail
log=$1
if grep -E "STA-0349|STA-0351|STA-0354|STA-0361|STA-0363|STA-0366|STA-0471" "$log"; then
  echo "$log: a constraint names an object that does not exist" >&2
  exit 1
fi
