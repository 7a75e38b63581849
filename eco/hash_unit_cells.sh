#!/bin/bash
# Cells of the hash unit alone, base against ECO, with the lane's synthesis script and settings,
# and in generic two-input gates (build/eco/hash_unit/{base,eco}/synth_stat.txt, gates_stat.txt)
set -euo pipefail
cd "$(dirname "$0")/.."

make --no-print-directory eco-rtl
make --no-print-directory -f flow/block.mk DESIGN=lzc_lane libs > /dev/null

# The lane's synthesis settings, read from the flow's own files
setting() {
  make --no-print-directory -s -f flow/common.mk -f flow/lzc_lane/config.mk --eval 'print-%: ; @echo $($*)' "print-$1"
}
for name in SYNTH_LIBS SYNTH_MACRO_LIBS SYNTH_BLACKBOXES SYNTH_PARAMS SYNTH_DROP_PARAMS SYNTH_DFF_LIB DONT_USE_CELLS \
            ABC_SCRIPT ABC_DRIVER_CELL ABC_LOAD_IN_FF CLOCK_PERIOD TIEHI_CELL_AND_PORT TIELO_CELL_AND_PORT \
            MIN_BUF_CELL_AND_PORTS FLOW_DIR; do
  export "$name=$(setting "$name")"
done
export DESIGN=lzc_hash_unit

for revision in base eco; do
  rtl=rtl
  [ "$revision" = eco ] && rtl=build/eco/rtl
  export BLOCK_DIR=build/eco/hash_unit/$revision
  export RTL_FILES="$(echo $rtl/common/*.sv $rtl/lane/*.sv)"
  mkdir -p "$BLOCK_DIR"
  yosys -c flow/scripts/synth.tcl > "$BLOCK_DIR/synth.log" 2>&1 || { tail -20 "$BLOCK_DIR/synth.log"; exit 1; }
done

# The same RTL in two-input gates, without the delay-driven mapping that reshapes the
# whole unit, for the size of the change itself
for revision in base eco; do
  rtl=rtl
  [ "$revision" = eco ] && rtl=build/eco/rtl
  folder=build/eco/hash_unit/$revision
  yosys -q -p "read_liberty -lib $SYNTH_MACRO_LIBS
    read_slang -D SYNTHESIS --ignore-assertions --top lzc_hash_unit --blackboxed-module lzc_icg $(echo $rtl/common/*.sv $rtl/lane/*.sv)
    hierarchy -check -top lzc_hash_unit
    proc
    memory -nowiden
    synth -top lzc_hash_unit -flatten -noabc -noshare
    abc -g AND,NAND,OR,NOR,XOR,XNOR,ANDNOT,ORNOT,MUX
    opt_clean -purge
    tee -q -o $folder/gates_stat.txt stat" > "$folder/gates.log" 2>&1 || { tail -20 "$folder/gates.log"; exit 1; }
done

# Cells, flops and area of both
python3 - <<'PYTHON'
import re

def figures(revision):
    text = open(f"build/eco/hash_unit/{revision}/synth_stat.txt").read()
    cells = int(re.search(r"^\s*(\d+)\s+[\d.]+\s+cells$", text, re.M).group(1))
    area = float(re.search(r"Chip area for (?:top )?module.*?:\s*([\d.]+)", text).group(1))
    flops = sum(int(count) for count, name in re.findall(r"^\s*(\d+)\s+[\d.]+\s+(\S*DFF\S*)$", text, re.M))
    gates = open(f"build/eco/hash_unit/{revision}/gates_stat.txt").read()
    generic = int(re.search(r"^\s*(\d+)\s+cells$", gates, re.M).group(1))
    return cells, flops, area, generic

base = figures("base")
eco = figures("eco")
print(f"{'':8s} {'cells':>7s} {'flops':>6s} {'area um2':>9s} {'gates':>7s}")
for name, row in (("base", base), ("eco", eco)):
    print(f"{name:8s} {row[0]:7d} {row[1]:6d} {row[2]:9.2f} {row[3]:7d}")
print(f"{'change':8s} {eco[0] - base[0]:+7d} {eco[1] - base[1]:+6d} {eco[2] - base[2]:+9.2f} {eco[3] - base[3]:+7d}")
PYTHON
