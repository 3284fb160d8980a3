#!/usr/bin/env bash
# Runs a step of make signoff again only when the content of its inputs
# changed. The stamp holds the SHA-256 of every input file's name and content;
# it is written when the step passes and removed before it runs.
# Usage: flow/stamped.sh STAMP INPUT... -- COMMAND...
# A missing input fails the step.
set -euo pipefail

stamp="$1"
shift
inputs=()
while [[ $# -gt 0 && "$1" != "--" ]]; do
    inputs+=("$1")
    shift
done
if [[ $# -lt 2 ]]; then
    echo "stamped.sh: no command after --" >&2
    exit 2
fi
shift

sum=$(for input in "${inputs[@]}"; do
          if [[ ! -f "$input" ]]; then
              echo "stamped.sh: no input $input" >&2
              exit 1
          fi
          printf '%s %s\n' "$input" "$(sha256sum < "$input" | cut -d' ' -f1)"
      done | sha256sum | cut -d' ' -f1)
# A failed input read leaves the pipe's sum of nothing: check each again
for input in "${inputs[@]}"; do
    test -f "$input" || { echo "stamped.sh: no input $input" >&2; exit 1; }
done

if [[ -f "$stamp" && "$(cat "$stamp")" == "$sum" ]]; then
    echo "$(basename "$stamp" .sha256): inputs unchanged, kept"
    exit 0
fi
mkdir -p "$(dirname "$stamp")"
rm -f "$stamp"
"$@"
echo "$sum" > "$stamp"
