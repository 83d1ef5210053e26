#!/usr/bin/env bash
set -euo pipefail
stamp=$1
settings=$2
shift 2
mkdir -p "$(dirname "$stamp")"
# The stamp is rewritten only when the settings or the inputs' content differ; paths are left out
digest=$( { echo "$settings"; sha256sum "$@" | cut -d' ' -f1; } | sha256sum | cut -d' ' -f1)
if [ ! -f "$stamp" ] || [ "$(cat "$stamp")" != "$digest" ]; then
  echo "$digest" > "$stamp"
  echo "inputs of $(basename "$stamp" .hash) changed"
fi
