#!/usr/bin/env python3
"""Clock gates as load enables, for the formal copies of the RTL under build/formal.

The register block that follows each lzc_icg instance is clocked by the gate's clock input
and loads only when the gate's enable (or test enable) is high, which is what the gate lets
through at that edge. A single-clock model checker can then read the design.
"""
import re
import sys

gate = re.compile(r"lzc_icg\s+\w+\s*\(\s*\.clk\s*\((.*?)\),\s*\.enable\s*\((.*?)\),\s*"
                  r"\.test_enable\s*\((.*?)\),\s*\.gated_clk\s*\((\w+)\)\s*\);", re.S)

for path in sys.argv[1:]:
    with open(path) as source:
        text = source.read()

    position = 0
    while True:
        found = gate.search(text, position)
        if not found:
            break
        clock, enable, test_enable, gated = found.groups()
        block = "always_ff @(posedge %s) begin" % gated
        start = text.find(block, found.end())
        if start < 0:
            sys.exit("%s: no register block behind the gate of %s" % (path, gated))
        loaded = "always_ff @(posedge %s) if ((%s) | (%s)) begin" % (clock, " ".join(enable.split()), test_enable)
        text = text[:start] + loaded + text[start + len(block):]
        position = found.end()

    with open(path, "w") as target:
        target.write(text)
