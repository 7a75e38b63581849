#!/bin/bash
# Shows the hand-off check failing on four spoilt copies of a small hand-off folder.
set -euo pipefail
cd "$(dirname "$0")/../.."
scratch=$(mktemp -d)
trap 'rm -rf $scratch' EXIT

# a hand-off of stand-in files, one line each
good=$scratch/good
for level in lzc_lane lzc_top; do
  mkdir -p $good/$level
  for name in $level.gds $level.lef ${level}_slow.lib ${level}_typical.lib ${level}_fast.lib $level.v \
      ${level}_pg.v $level.spef ${level}_func.sdc ${level}_shift.sdc $level.def pin_order.txt; do
    echo "$level $name" > $good/$level/$name
  done
done
echo "stand-in hand-off" > $scratch/header.txt
python3 scripts/handoff.py manifest $good $scratch/header.txt

spoil() {
  local copy=$scratch/$1 fault=$2 expected=$3 command=$4
  cp -r $good $copy
  (cd $copy && eval "$command")
  if python3 scripts/handoff.py check $copy > $copy.log; then
    echo "the hand-off check passed a folder with $fault"
    exit 1
  fi
  if ! grep -q "$expected" $copy.log; then
    cat $copy.log
    echo "the hand-off check failed on $fault, but not for it"
    exit 1
  fi
  echo "failed on $fault: $(grep -m1 "$expected" $copy.log)"
}

spoil changed "a changed byte" "lzc_top/lzc_top_fast.lib does not match its checksum" \
  "sed -i 's/lzc_top/lzc_tOp/' lzc_top/lzc_top_fast.lib"
spoil missing "a missing file" "lzc_lane/lzc_lane.spef is listed and missing" "rm lzc_lane/lzc_lane.spef"
spoil extra "a file not listed" "lzc_top/notes.txt is in the folder and not listed" "echo notes > lzc_top/notes.txt"
spoil dropped "a deliverable left out" "lzc_top/lzc_top_shift.sdc (constraints, mode shift) is not listed" \
  "sed -i '/lzc_top_shift.sdc/d' MANIFEST && rm lzc_top/lzc_top_shift.sdc"
echo "the hand-off check failed on every spoilt copy, as it must"
