#!/bin/bash
# Equivalence of an RTL module and a copy changed by a sed script, from the same state
#   tests/formal/equal.sh RTL_FILE SED_SCRIPT [SECONDS]
set -u
cd "$(dirname "$0")/../.."

source=$1
change=$2
seconds=${3:-1800}
module=$(basename "$source" .sv)
work=build/formal/$(basename "$change" .sed)
rm -rf "$work"
mkdir -p "$work"

# Copies under build/, the RTL itself stays as it is
sed -e "s/^module $module\b/module gold/" "$source" > "$work/gold.sv"
sed -f "$change" "$source" | sed -e "s/^module $module\b/module gate/" > "$work/gate.sv"
if cmp -s "$work/gold.sv" <(sed "s/^module gate\b/module gold/" "$work/gate.sv"); then
  echo "FORMAL FAIL $change: the sed script changed nothing"
  exit 2
fi
diff "$work/gold.sv" "$work/gate.sv" > "$work/change.diff"

# Matched registers start equal, so equality in every state they share covers every state reached from reset
cat > "$work/equal.ys" << YS
read_verilog -sv $work/gold.sv
read_verilog -sv $work/gate.sv
proc
opt_clean
flatten
equiv_make gold gate equiv
hierarchy -top equiv
equiv_simple -seq 2
equiv_induct -seq 2
equiv_status -assert
YS

timeout "$seconds" yosys -q -l "$work/equal.log" "$work/equal.ys" > /dev/null 2>&1
rc=$?
grep -E "Found [0-9]+ \\\$equiv cells|Of those cells|unproven" "$work/equal.log" | head -5
if [ "$rc" = 124 ]; then
  echo "FORMAL FAIL $module with $change: no result within $seconds s"
  exit 1
elif [ "$rc" != 0 ]; then
  grep -o -E "Unproven .equiv [^ ]+: [^ ]+" "$work/equal.log" | sed -E 's/.*: \\?//; s/_gold$//' | sort -u | head -8 |
    sed 's/^/  unproven: /'
  echo "FORMAL FAIL $module with $change: not proved equal (see $work/equal.log)"
  exit 1
fi
echo "FORMAL PASS $module with $change: equal"
