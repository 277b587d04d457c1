#!/usr/bin/env python3
"""Write the stall check's bad input: a cluster netlist in which each hart's
response bit 16 register is clocked from the free clock leaf of that hart's
response count register, as a register outside the response's clock gate
would be. The register then takes a new value at every edge, so bit 16 can
change while a response is held, and the stall check must refuse it.

Generated at test time from the netlist under test; usage:
result_bit16_free_clock.py NETLIST OUT
"""
import re
import sys


def main():
    if len(sys.argv) != 3:
        sys.exit("usage: result_bit16_free_clock.py NETLIST OUT")
    text = open(sys.argv[1]).read()
    for hart in range(4):
        prefix = rf"\\u_result\.hart_buffer\[{hart}\]\."
        source = re.search(prefix + r"count\[0\]\$_DFF_P_\s+\(\.CLK\(([^)]*)\)", text)
        if not source:
            sys.exit(f"free_clock: FAIL no response count register of hart {hart} in {sys.argv[1]}")
        target = re.compile("(" + prefix + r"link_data\[16\]\$_DFF_P_\s+\(\.CLK\()([^)]*)(\))")
        text, count = target.subn(lambda m: m.group(1) + source.group(1) + m.group(3), text)
        if count != 1:
            sys.exit(f"free_clock: FAIL {count} response bit 16 registers of hart {hart} in {sys.argv[1]}")
        print(f"free_clock: hart {hart} bit 16 register clocked by {source.group(1)}")
    open(sys.argv[2], "w").write(text)


if __name__ == "__main__":
    main()
