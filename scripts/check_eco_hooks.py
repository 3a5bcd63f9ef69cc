#!/usr/bin/env python3
"""ECO hook check"""

import re
import sys

# nets and cells that the overflow ECO connects to
HOOK_NETS = [
    "res_overflow",
    "status_clear_pulse",
    "status_write_bit2",
    "status_read_select",
    "status_reserved_tie",
]
HOOK_REGISTERS = [
    "status_reserved_rdata_q",
]


def names_in(text):
    # collect declared wires and instance names, escaped or plain
    wires = set()
    for match in re.finditer(r"^\s*wire\s+(?:\[[^\]]*\]\s*)?(\\\S+|\w+)\s*;", text, re.M):
        wires.add(match.group(1).lstrip("\\"))
    instances = set()
    for match in re.finditer(r"^\s*(\w+)\s+(\\\S+|\w+)\s*\(", text, re.M):
        instances.add((match.group(1), match.group(2).lstrip("\\")))
    return wires, instances


def ends_with(name, hook):
    return re.search(rf"(^|[.$/]){re.escape(hook)}(\[\d+\])?(\$_\w+)?$", name) is not None


def main():
    if len(sys.argv) != 2:
        print("usage: check_eco_hooks.py NETLIST")
        return 2
    path = sys.argv[1]
    print(f"checking ECO hooks in {path}")
    try:
        text = open(path).read()
    except OSError as error:
        print(f"FAIL: cannot read the netlist: {error}")
        return 1
    if not re.search(r"^\s*module\s+\w+", text, re.M):
        print("FAIL: no module in the netlist")
        return 1
    wires, instances = names_in(text)
    missing = []
    for hook in HOOK_NETS:
        found = [name for name in wires if ends_with(name, hook)]
        print(f"  net {hook}: {', '.join(sorted(found)[:2]) or 'missing'}")
        if not found:
            missing.append(hook)
    for hook in HOOK_REGISTERS:
        found = [name for cell, name in instances if ends_with(name, hook) and "df" in cell]
        print(f"  register {hook}: {', '.join(sorted(found)[:2]) or 'missing'}")
        if not found:
            missing.append(hook)
    if missing:
        print(f"FAIL: {len(missing)} ECO hooks missing: {' '.join(missing)}")
        return 1
    print("PASS: every ECO hook is in the netlist")
    return 0


if __name__ == "__main__":
    sys.exit(main())
