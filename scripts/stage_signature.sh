#!/usr/bin/env bash
# ===========================================================================
# stage_signature.sh : content signature of a flow stage's inputs
# ===========================================================================
#
# stage_signature.sh SIGNATURE SETTINGS INPUT...
#
# The signature holds the SHA-256 of each input, upstream signatures among
# them, and the stage's settings. It is rewritten only when that content
# changes, so make redoes a stage when its inputs change and never for a
# new checkout's file dates. Prints ok, or the reason it failed.

set -o pipefail

signature=$1
settings=$2
shift 2

mkdir -p "$(dirname "$signature")" || { echo "cannot make the folder of $signature"; exit 1; }

for input in "$@"; do
  if [ ! -f "$input" ]; then
    echo "missing input $input"
    exit 1
  fi
done

content=$(
  printf 'settings %s\n' "$settings"
  printf '%s\n' "$@" | sort -u | while read -r input; do
    sha256sum "$input" | awk -v name="$input" '{ print $1, name }'
  done
) || { echo "cannot hash the inputs of $signature"; exit 1; }

if [ -f "$signature" ] && [ "$(cat "$signature")" == "$content" ]; then
  echo ok
  exit 0
fi

printf '%s\n' "$content" > "$signature.tmp" && mv "$signature.tmp" "$signature" \
  || { echo "cannot write $signature"; exit 1; }
echo ok
