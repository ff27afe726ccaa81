#!/usr/bin/env python3
# ============================================================================
# check_revb_registers.py : revision B pick registers survive synthesis
# ============================================================================
"""Counts the per-vDSP memory-hit, prefetchable-hit and mse flip-flops of
the pick stage in a synthesised netlist. The revision B ECO needs all of
them, and revision A must keep them for its own use."""

import re
import sys

NAMES = ("pick_mem_hit", "pick_pref_hit", "pick_mse")


def num_vdsp(package_path):
    with open(package_path) as package:
        match = re.search(r"localparam\s+int\s+NUM_VDSP\s*=\s*(\d+)\s*;", package.read())
    if not match:
        sys.exit(f"check_revb_registers: NUM_VDSP not found in {package_path}")
    return int(match.group(1))


def main():
    if len(sys.argv) != 3:
        sys.exit("usage: check_revb_registers.py NETLIST PACKAGE")
    netlist_path, package_path = sys.argv[1:]
    expected = num_vdsp(package_path)
    try:
        with open(netlist_path) as netlist:
            text = netlist.read()
    except OSError as error:
        sys.exit(f"check_revb_registers: {error}")

    failed = False
    for name in NAMES:
        # Flip-flop instances keep the register name and bit, for example
        # u_pick.pick_mse[3]$_DFF_P_ (escaped brackets in some netlists)
        pattern = rf"u_pick\.{name}\\?\[(\d+)\\?\]\$_\w*DFF\w*"
        bits = {int(bit) for bit in re.findall(pattern, text)}
        missing = sorted(set(range(expected)) - bits)
        status = "ok" if not missing else f"missing bits {missing}"
        print(f"{name:<16} {len(bits):>3} of {expected}  {status}")
        failed |= bool(missing)

    if failed:
        sys.exit("check_revb_registers: FAIL")
    print("check_revb_registers: PASS")


if __name__ == "__main__":
    main()
