#!/bin/bash
# Proofs on slices of the design for the top's survivors, from a start of zeros.
#   tests/formal/slices.sh CASE     (CASE: lane_quiet, top_paths, gearbox_last, port_free, skid_ready,
#                                    or any of them with _control)
# Exits 0 when the proof closes, 1 on a counterexample and 2 when it does not close in time.
set -u
cd "$(dirname "$0")/../.."

case_name=${1:-}
limit=${PROVE_SECONDS:-600}
here=tests/formal
work=build/formal/$case_name
base=${case_name%_control}

# Parts cut out of a slice become free inputs, and the signals into them become outputs
lane_cut="lzc_compress_engine lzc_expand_engine lzc_page_buffer"
top_cut="lzc_lane lzc_noc_read lzc_noc_write lzc_cfg_bridge lzc_regfile lzc_sram256x256 lzc_gearbox_in"
paths_seen="w:g_path[*].u_spine_stage.u_dst.main_valid w:g_path[*].u_gearbox_out.in_ready
            w:g_path[*].u_lane_port.u_dst.main_valid w:g_path[*].u_spine_stage.u_dst.ready_q"

case "$base" in
  lane_quiet)
    kind=checker; top=lzc_lane; cut=$lane_cut; seen=""; changed=rtl/lane/lzc_lane_ctrl.sv
    ;;
  top_paths)
    kind=checker; top=lzc_top; cut=$top_cut; seen=$paths_seen; changed=rtl/top/lzc_dispatcher.sv
    ;;
  gearbox_last)
    kind=miter; top=lzc_gearbox_out; changed=rtl/top/lzc_gearbox_out.sv
    ;;
  port_free|skid_ready)
    kind=miter; top=lzc_skid_buffer; changed=rtl/top/lzc_skid_buffer.sv
    ;;
  *)
    echo "unknown case '$case_name'"
    exit 2
    ;;
esac

# Copies under build/, with the case's change and clock gates as load enables
rm -rf "$work"
mkdir -p "$work"
cp -r rtl "$work/rtl"
if [ -f "$here/$case_name.sed" ]; then
  sed -f "$here/$case_name.sed" "$changed" > "$work/$changed"
  if cmp -s "$changed" "$work/$changed"; then
    echo "$case_name: the sed script changed nothing"
    exit 2
  fi
fi
python3 "$here/gate_enables.py" "$work"/rtl/top/*.sv "$work"/rtl/lane/*.sv || exit 2

if [ "$kind" = checker ]; then
  boxes=""
  for module in $cut; do
    boxes="$boxes --blackboxed-module $module"
  done
  exposed=""
  for signal in $seen; do
    exposed="$exposed $top/$signal"
  done
  files="$work/rtl/common/*.sv $work/rtl/models/*.sv $work/rtl/lane/*.sv"
  [ "$top" = lzc_top ] && files="$files $work/rtl/top/*.sv"
  read="read_slang --top $top --ignore-assertions $boxes $files
        expose -evert $top/t:lzc_*
        ${exposed:+expose $exposed}
        read_verilog -sv -formal $here/$base.sv
        hierarchy -top $base"
else
  # The original beside a changed copy (the mutant, a control, or for skid_ready the original again)
  original=$work/original.sv
  cp "$changed" "$original"
  python3 "$here/gate_enables.py" "$original" || exit 2
  sed "s/\b$top\b/${top}_changed/" "$work/$changed" > "$work/changed.sv"
  read="read_slang --top ${base}_miter $work/rtl/common/lzc_icg.sv $original $work/changed.sv $here/${base}_miter.sv"
fi

if ! timeout "$limit" yosys -q -l "$work/model.log" -p "$read
    proc
    flatten
    memory_map
    opt_clean
    setundef -undriven -anyseq
    setundef -zero -init
    opt -keepdc -fast
    async2sync
    techmap
    opt -fast
    dffunmap
    abc -g AND
    opt_clean
    setundef -zero -init
    write_aiger -I -B -zinit -map $work/model.aim $work/model.aig" > /dev/null 2>&1; then
  echo "$case_name: the model was not built; see $work/model.log"
  exit 2
fi

# Registers that stay equal are merged by induction first, then PDR takes the rest
timeout "$limit" yosys-abc -c "read_aiger $work/model.aig; fold; strash; print_stats; &get; &scorr; &scl; &put;
    print_stats; pdr" > "$work/abc.log" 2>&1
grep -E 'i/o =|Property|asserted|Invariant' "$work/abc.log" | sed 's/\x1b\[[0-9;]*m//g'

if grep -q 'Property proved' "$work/abc.log"; then
  echo "$case_name: proved"
  exit 0
fi
if grep -q -E 'was asserted in frame|Property DISPROVED|Counter-example' "$work/abc.log"; then
  echo "$case_name: fails"
  exit 1
fi
echo "$case_name: not decided within $limit s; see $work/abc.log"
exit 2
