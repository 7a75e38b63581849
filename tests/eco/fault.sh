#!/bin/bash
# Shows scripts/cells_moved.py failing on a copy of a lane DEF with 301 cells shifted by
# one site, and counting exactly the cells that a second copy moved, removed and added.
#   tests/eco/fault.sh [lane DEF]   (default: build/flow/lzc_lane/6_final.def)
set -euo pipefail
cd "$(dirname "$0")/../.."
source=${1:-build/flow/lzc_lane/6_final.def}
[ -r "$source" ] || { echo "cannot read $source"; exit 1; }
scratch=$(mktemp -d /tmp/cells_moved_fault.XXXXXX)
trap 'rm -rf "$scratch"' EXIT

# Copies: 301 logic cells one site east; 5 moved, 3 removed and 2 added.
python3 - "$source" "$scratch" <<'PYTHON'
import re
import sys

source, scratch = sys.argv[1:]
text = open(source).read()
start = re.search(r"^COMPONENTS\s+(\d+)\s*;", text, re.M)
end = text.index("END COMPONENTS")
statements = text[start.end():end].split(";")[:-1]
logic = [index for index, statement in enumerate(statements)
         if re.search(r"- \S+ (?!FILLER|DECAP|TAPCELL)\S+ .*\+ PLACED", " ".join(statement.split()))]
if len(logic) < 400:
    sys.exit(f"{source} holds only {len(logic)} placed logic cells")


def shift(statement):
    return re.sub(r"\( (-?\d+) (-?\d+) \)", lambda match: f"( {int(match.group(1)) + 54} {match.group(2)} )", statement, count=1)


def write(name, changed, count_change):
    header = f"COMPONENTS {int(start.group(1)) + count_change} ;"
    open(f"{scratch}/{name}.def", "w").write(text[:start.start()] + header + ";".join(changed) + ";\n" + text[end:])


shifted = list(statements)
for index in logic[:301]:
    shifted[index] = shift(shifted[index])
write("shifted", shifted, 0)

mixed = list(statements)
for index in logic[:5]:
    mixed[index] = shift(mixed[index])
removed = set(logic[10:13])
added = [re.sub(r"- (\S+)", r"- \1_copy", mixed[index], count=1) for index in logic[20:22]]
mixed = [statement for index, statement in enumerate(mixed) if index not in removed] + added
write("mixed", mixed, -3 + 2)
PYTHON

# 301 moved against a limit of 300: the count must fail
if python3 scripts/cells_moved.py "$source" "$scratch/shifted.def" --max-moved 300 > "$scratch/shifted.log"; then
  cat "$scratch/shifted.log"
  echo "cells_moved.py passed a placement with 301 moved cells"
  exit 1
fi
cat "$scratch/shifted.log"
grep -q '^cells_moved 301$' "$scratch/shifted.log" || { echo "cells_moved.py failed, but did not count 301 moved cells"; exit 1; }

# 5 moved, 3 removed, 2 added: the count must say so and pass the limit
python3 scripts/cells_moved.py "$source" "$scratch/mixed.def" --max-moved 300 > "$scratch/mixed.log"
cat "$scratch/mixed.log"
for figure in "cells_moved 5" "cells_removed 3" "cells_added 2"; do
  grep -q "^$figure\$" "$scratch/mixed.log" || { echo "cells_moved.py did not report $figure"; exit 1; }
done
echo "cells_moved.py failed on the shifted copy and counted the mixed one exactly, as it must"
