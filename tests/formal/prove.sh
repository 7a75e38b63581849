#!/bin/bash
# Equivalence of a module and a mutated copy of it, from a start of zeros.
#   tests/formal/prove.sh CASE      (CASE: decoder_known, ack_error, or either with _control)
# Exits 0 when the proof closes, 1 on a counterexample and 2 when it does not close in time.
set -u
cd "$(dirname "$0")/../.."

case_name=${1:-}
limit=${PROVE_SECONDS:-600}
here=tests/formal
work=build/formal/$case_name

case "$case_name" in
  decoder_known|decoder_known_control)
    top=lzc_boundary_decoder
    changed=rtl/lane/lzc_boundary_decoder.sv
    ;;
  ack_error|ack_error_control)
    top=lzc_cfg_slice
    changed=rtl/top/lzc_regfile.sv
    ;;
  *)
    echo "unknown case '$case_name'"
    exit 2
    ;;
esac

# Mutated copy
rm -rf "$work"
mkdir -p "$work/mutated"
cp -r rtl "$work/mutated/"
if ! patch -s -d "$work/mutated" -p1 < "$here/$case_name.patch"; then
  echo "$case_name: the patch does not apply"
  exit 2
fi
module=$(basename "$changed" .sv)
sed "s/\b$module\b/${module}_mutant/" "$work/mutated/$changed" > "$work/${module}_mutant.sv"

# Miter as an AIGER file
if [ "$top" = lzc_cfg_slice ]; then
  # Two clocks: clk2fflogic steps both from one global clock, as the miter drives them
  sed "s/\blzc_regfile\b/lzc_regfile_mutant/; s/\blzc_cfg_slice\b/lzc_cfg_slice_mutant/" \
    "$here/cfg_slice.sv" > "$work/cfg_slice_mutant.sv"
  files="rtl/common/lzc_icg.sv rtl/top/lzc_cfg_bridge.sv rtl/top/lzc_regfile.sv $work/lzc_regfile_mutant.sv"
  files="$files $here/cfg_slice.sv $work/cfg_slice_mutant.sv"
  script="read_slang --top lzc_cfg_slice --top lzc_cfg_slice_mutant $files
          read_verilog -formal $here/cfg_miter.v
          prep -top lzc_cfg_miter
          flatten
          memory_map
          setundef -zero -init
          clk2fflogic"
else
  script="read_slang --top $top --top ${top}_mutant rtl/lane/$top.sv $work/${top}_mutant.sv
          read_verilog -formal $here/decoder_miter.v
          prep -top lzc_decoder_miter
          flatten"
fi

if ! timeout "$limit" yosys -q -l "$work/miter.log" -p "$script
    memory_map
    setundef -zero -init
    opt -keepdc -fast
    setundef -undriven -zero w:*rdmux*
    setundef -undriven -anyseq
    async2sync
    techmap
    opt -fast
    dffunmap
    abc -g AND
    opt_clean
    setundef -zero -init
    write_aiger -I -B -zinit -map $work/miter.aim $work/miter.aig" > /dev/null 2>&1; then
  echo "$case_name: the miter was not built; see $work/miter.log"
  exit 2
fi

# Registers of the two copies that stay equal are merged by induction first, then PDR takes the rest
timeout "$limit" yosys-abc -c "read_aiger $work/miter.aig; fold; strash; print_stats; &get; &scorr; &scl; &put;
    print_stats; pdr" > "$work/abc.log" 2>&1
grep -E 'i/o =|Property|asserted|Invariant' "$work/abc.log"

if grep -q 'Property proved' "$work/abc.log"; then
  echo "$case_name: equal"
  exit 0
fi
if grep -q -E 'was asserted in frame|Property DISPROVED|Counter-example' "$work/abc.log"; then
  echo "$case_name: different"
  exit 1
fi
echo "$case_name: not decided within $limit s; see $work/abc.log"
exit 2
