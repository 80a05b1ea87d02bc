#!/usr/bin/env bash
################################################################################
# stage.sh : run a flow stage when its inputs' content changes
################################################################################
# Usage: [STAGE_SETTINGS=...] flow/stage.sh STAMP "INPUT FILES" COMMAND...

set -euo pipefail

stamp=$1
inputs=$2
shift 2

# Upstream stamps are among the inputs, so a change reaches every later stage.
key=$(
  for file in $inputs; do
    if [[ ! -f $file ]]; then
      echo "stage.sh: input $file is missing" >&2
      exit 1
    fi
    printf '%s ' "$file"
    sha256sum < "$file"
  done
  # The command names the checkout's own folder; a clone elsewhere, with the
  # same build folder linked in, then finds the same key.
  command="$*"
  printf '%s\n' "${command//"$PWD"/.}" "${STAGE_SETTINGS:-}"
)
key=$(sha256sum <<< "$key" | cut -d' ' -f1)

if [[ -f $stamp && $(cat "$stamp") == "$key" ]]; then
  echo "stage.sh: $(basename "$stamp" .sha256) is up to date"
  exit 0
fi

# make -n still runs recipes that call make, so a dry run only shows the stage.
if [[ ${MAKEFLAGS:-} =~ ^-?[a-zA-Z]*n ]]; then
  echo "$*"
  exit 0
fi

rm -f "$stamp"
mkdir -p "$(dirname "$stamp")"
"$@"
echo "$key" > "$stamp"
