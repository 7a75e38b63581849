#!/bin/bash
# Hand-off of both levels of one revision: handoff.sh REVISION PRODUCTS HANDOFF_DIR [NUM_CORES]
set -euo pipefail
cd "$(dirname "$0")/.."
revision=$1
products=$2
handoff_dir=$3
num_cores=${4:-2}
start=$SECONDS
levels="lzc_lane lzc_top"

fail() {
  echo "handoff: $*" >&2
  exit 1
}

# revision and checkout
[ -n "$revision" ] || fail "no revision given"
[ -n "$products" ] || fail "revision $revision has no build folder in the Makefile"
[ -d "$products/flow" ] || fail "revision $revision: no products in $products/flow"
commit=$(git rev-parse HEAD)
if [ -n "$(git status --porcelain)" ]; then
  git status --short >&2
  fail "the working tree has changes, so no commit describes the hand-off; commit or stash them"
fi

# products of both levels, all listed when any is missing
missing=()
for level in $levels; do
  for name in 6_final.odb 6_final.gds 6_final.def 6_final.v 6_final_pg.v 6_final.spef; do
    [ -f $products/flow/$level/$name ] || missing+=($products/flow/$level/$name)
  done
  [ -f $products/signoff/$level/report.json ] || missing+=($products/signoff/$level/report.json)
done
for corner in slow typical fast; do
  [ -f $products/flow/lzc_lane/views/lzc_lane_$corner.lib ] || missing+=($products/flow/lzc_lane/views/lzc_lane_$corner.lib)
done
[ -f $products/flow/lzc_lane/views/lzc_lane.lef ] || missing+=($products/flow/lzc_lane/views/lzc_lane.lef)
if [ ${#missing[@]} -gt 0 ]; then
  printf '  %s\n' "${missing[@]}" >&2
  fail "revision $revision lacks ${#missing[@]} products; build and sign off both levels first"
fi

output=$handoff_dir/$revision
[ ! -e $output ] || fail "$output exists; remove it to write the hand-off of $revision again"
work=$handoff_dir/work-$revision
rm -rf $work
mkdir -p $work/$revision/lzc_lane $work/$revision/lzc_top $work/flow/lzc_lane $work/flow/lzc_top
staging=$work/$revision

# The databases and parasitics must be the ones that the sign-off runs read, and the checkout
# the one whose RTL, constraints and bench they read.
echo "handoff: sign-off records of $revision"
python3 scripts/handoff.py provenance $products | tee $work/provenance.txt

# The flow's own stages write the views and constraints, with a scratch build folder that
# links the products in. Make writes its stage stamps there and not into the products.
for level in $levels; do
  ln -s $(realpath $products/flow/$level/6_final.odb) $work/flow/$level/6_final.odb
  ln -s $(realpath $products/flow/$level/6_final.spef) $work/flow/$level/6_final.spef
done
ln -s $(realpath $products/flow/lzc_lane/views) $work/flow/lzc_lane/views
block_make="make --no-print-directory -f flow/block.mk BUILD_DIR=$work/flow NUM_CORES=$num_cores"

# The top is timed with the routed lane's views, as from its tree stage on.
echo "handoff: timing views and abstract of lzc_top"
$block_make DESIGN=lzc_top VIEW_SET=cts do-views > $work/views_lzc_top.log 2>&1 ||
  { tail -n 20 $work/views_lzc_top.log >&2; fail "the views of lzc_top were not written (log $work/views_lzc_top.log)"; }
for corner in slow typical fast; do
  cp $work/flow/lzc_top/views/lzc_top_$corner.lib $staging/lzc_top/
done
cp $work/flow/lzc_top/views/lzc_top.lef $staging/lzc_top/

# The lane's views are the ones that the top was built and signed off with.
for corner in slow typical fast; do
  cp $products/flow/lzc_lane/views/lzc_lane_$corner.lib $staging/lzc_lane/
done
cp $products/flow/lzc_lane/views/lzc_lane.lef $staging/lzc_lane/

for level in $levels; do
  for mode in func shift; do
    echo "handoff: constraints of $level, mode $mode"
    $block_make DESIGN=$level VIEW_SET=cts FLOW_MODE=$mode TCL_CORNERS="slow fast" \
      SCRIPT=flow/scripts/handoff_sdc.tcl HANDOFF_SDC=$staging/$level/${level}_$mode.sdc tcl \
      > $work/sdc_${level}_$mode.log 2>&1 ||
      { tail -n 20 $work/sdc_${level}_$mode.log >&2; fail "the $mode constraints of $level were not written"; }
  done
done

# layout, netlists, parasitics and pin order
for level in $levels; do
  cp $products/flow/$level/6_final.gds $staging/$level/$level.gds
  cp $products/flow/$level/6_final.def $staging/$level/$level.def
  cp $products/flow/$level/6_final.v $staging/$level/$level.v
  cp $products/flow/$level/6_final_pg.v $staging/$level/${level}_pg.v
  cp $products/flow/$level/6_final.spef $staging/$level/$level.spef
  cp flow/pin_order.txt $staging/$level/pin_order.txt
done

{
  echo "Burzil-LZC hand-off, revision $revision"
  echo
  echo "commit      $commit (working tree clean)"
  echo "products    $(realpath $products)"
  echo "written     $(date -u '+%Y-%m-%d %H:%M UTC')"
  cat $work/provenance.txt
  echo
  echo "The parasitics were extracted once with the kit's RC rules, which hold one corner,"
  echo "and serve every corner. The constraints are in ps and fF."
} > $work/header.txt
python3 scripts/handoff.py manifest $staging $work/header.txt

mv $staging $output
du -b --max-depth=1 $output | sort -k2
echo "handoff: $revision written to $output in $((SECONDS - start)) s"
