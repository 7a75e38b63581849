#!/bin/bash
# Shows scripts/scan_sim.py failing on two broken copies of the placed lane netlist.
#   tests/scan/fault.sh [lane netlist]   (default: written from build/flow/lzc_lane/3_place.odb)
set -euo pipefail
cd "$(dirname "$0")/../.."
scratch=build/scan_sim/fault
mkdir -p $scratch

netlist=${1:-}
if [ -z "$netlist" ]; then
  netlist=$scratch/lzc_lane.v
  printf 'read_db build/flow/lzc_lane/3_place.odb\nwrite_verilog %s\n' $netlist > $scratch/write_lane.tcl
  openroad -no_init -exit $scratch/write_lane.tcl > $scratch/write_lane.log 2>&1
fi

# Flop 1000 of the netlist gets the scan input of flop 3000 in one copy, and its scan
# enable on rst_core_n, which the bench holds low, in the other.
python3 - "$netlist" $scratch <<'PYTHON'
import re
import sys

netlist, scratch = sys.argv[1:]
text = open(netlist).read()
flops = list(re.finditer(r'SDFH\w+\s+(\S+)\s*\((.*?)\);', text, re.S))
if len(flops) < 3000:
    sys.exit(f'{netlist} holds only {len(flops)} scan flops')
victim, donor = flops[999], flops[2999]
other_input = re.search(r'\.SI\((.*?)\)', donor.group(2)).group(1)


def rewrite(pin, net, name):
    pins, count = re.subn(rf'\.{pin}\(.*?\)', f'.{pin}({net})', victim.group(2))
    if count != 1:
        sys.exit(f'{victim.group(1)} has no {pin} pin')
    body = victim.group(0).replace(victim.group(2), pins)
    open(f'{scratch}/{name}.v', 'w').write(text[:victim.start()] + body + text[victim.end():])


rewrite('SI', other_input, 'moved_input')
rewrite('SE', 'rst_core_n', 'stuck_enable')
print(f'{victim.group(1)}: SI moved to {other_input.strip()}, or SE moved to rst_core_n')
PYTHON

# moved scan input: the trace must fail
if python3 scripts/scan_sim.py lane $scratch/moved_input.v --build $scratch/moved_input > $scratch/moved_input.log; then
  cat $scratch/moved_input.log
  echo "scan_sim.py passed a lane with a moved scan input"
  exit 1
fi
cat $scratch/moved_input.log
if ! grep -q 'flops are in no chain' $scratch/moved_input.log; then
  echo "scan_sim.py failed on the moved scan input, but did not find the flop left out"
  exit 1
fi

# stuck scan enable: the trace passes and the shift fails on one chain
if python3 scripts/scan_sim.py lane $scratch/stuck_enable.v --build $scratch/stuck_enable > $scratch/stuck_enable.log; then
  cat $scratch/stuck_enable.log
  echo "scan_sim.py passed a lane with a flop out of shift mode"
  exit 1
fi
cat $scratch/stuck_enable.log
if ! grep -q '^traced 4 chains' $scratch/stuck_enable.log \
  || [ "$(grep -c ': FAIL$' $scratch/stuck_enable.log)" != 1 ] \
  || [ "$(grep -c ': pass$' $scratch/stuck_enable.log)" != 3 ]; then
  echo "scan_sim.py failed on the stuck scan enable, but not on exactly one of four traced chains"
  exit 1
fi
echo "scan_sim.py failed on both broken lanes, as it must"
