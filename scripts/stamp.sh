#!/bin/bash
# Content stamp of a flow stage's inputs: stamp.sh STAMP FILE... [-- WORD...]
# The stamp file is rewritten only when the hash of the files' content and of the words
# changes, so make reruns a stage on changed content and not on a fresh checkout's dates.
# A file that a level below has not built yet counts as missing, and the stamp changes
# once it is there.
set -euo pipefail
stamp=$1
shift
files=()
while [ $# -gt 0 ] && [ "$1" != "--" ]; do
  files+=("$1")
  shift
done
[ $# -gt 0 ] && shift
digest=$( { for file in "${files[@]}"; do
              printf '%s ' "$file"
              if [ -f "$file" ]; then sha256sum < "$file"; else echo missing; fi
            done
            printf '%s\n' "$@"; } | sha256sum | cut -d' ' -f1)
mkdir -p "$(dirname "$stamp")"
if [ ! -f "$stamp" ] || [ "$(cat "$stamp")" != "$digest" ]; then
  echo "$digest" > "$stamp"
fi
echo "$stamp"
