#!/bin/sh
# Content stamp for one stage
# Usage: stamp.sh STAMP SETTINGS FILE...
# The stamp is rewritten only when the content of its inputs changes, so make
# reruns a stage after an edit and not after a fresh checkout.

stamp=$1
settings=$2
shift 2
mkdir -p "$(dirname "$stamp")"
for file in "$@"; do
  if [ ! -f "$file" ]; then
    echo "stamp: missing input $file" >&2
    exit 1
  fi
done
new=$( { echo "$settings"; sha256sum "$@" | sed 's/ .*//'; } | sha256sum | cut -d' ' -f1)
if [ ! -f "$stamp" ] || [ "$(cat "$stamp")" != "$new" ]; then
  echo "$new" > "$stamp"
  echo "stamp: $(basename "$stamp") changed"
fi
