#!/usr/bin/env python3
# ============================================================================
# splice_netlist.py : frozen modules into the changed synthesis
# ============================================================================

import argparse
import re
import sys
from pathlib import Path

GLOBAL_INDEX = re.compile(r"\$\d+")
SOURCE_LINE = re.compile(r":\d+")
MODULE_NAME = re.compile(r"^module (\\\S+|[^\s(]+)", re.M)
INSTANCE = re.compile(r"^\s+(\\\S+|[A-Za-z_]\w*)\s+(\\\S+|[A-Za-z_]\w*)\s*\(", re.M)


def elaborated_modules(path):
    """Modules of a canonicalized RTLIL file, without source attributes and
    with Yosys's global indexes blanked, so that equal RTL compares equal."""
    modules = {}
    name = None
    lines = []
    for line in Path(path).read_text().splitlines():
        if line.startswith("module "):
            name = line.split()[1]
            lines = []
        elif line == "end" and name is not None:
            modules[name] = "\n".join(lines)
            name = None
        elif name is not None and "attribute \\src" not in line:
            lines.append(GLOBAL_INDEX.sub("$", SOURCE_LINE.sub("", line)))
    return modules


def netlist_modules(path):
    """Module texts of a Yosys netlist in file order, each with the
    attributes written above it."""
    text = Path(path).read_text()
    chunks = re.split(r"(?<=^endmodule\n)", text, flags=re.M)
    header = ""
    modules = {}
    for chunk in chunks:
        match = MODULE_NAME.search(chunk)
        if match is None:
            header = header or chunk
            continue
        modules[match.group(1)] = chunk
    return header, modules


def instance_paths(modules):
    """Hierarchical instance path of every module below the top, with / between
    levels as in the database, and "" for the top."""
    children = {}
    instantiated = set()
    for name, chunk in modules.items():
        for match in INSTANCE.finditer(chunk):
            if match.group(1) in modules:
                children.setdefault(name, []).append((match.group(2).lstrip("\\"), match.group(1)))
                instantiated.add(match.group(1))
    paths = {}
    pending = [(name, "") for name in modules if name not in instantiated]
    while pending:
        name, path = pending.pop()
        paths[name] = path
        for instance, child in children.get(name, []):
            pending.append((child, f"{path}/{instance}" if path else instance))
    return paths


def main():
    parser = argparse.ArgumentParser(description="Take the modules whose RTL did not change from the frozen "
                                                 "synthesis, and the others from the new one.")
    parser.add_argument("--frozen-rtlil", required=True)
    parser.add_argument("--frozen-netlist", required=True)
    parser.add_argument("--new-rtlil", required=True)
    parser.add_argument("--new-netlist", required=True)
    parser.add_argument("--out", required=True)
    parser.add_argument("--changed", required=True, help="list of the changed modules' instance paths")
    args = parser.parse_args()

    frozen_rtl = elaborated_modules(args.frozen_rtlil)
    new_rtl = elaborated_modules(args.new_rtlil)
    _, frozen_gates = netlist_modules(args.frozen_netlist)
    header, new_gates = netlist_modules(args.new_netlist)

    changed = []
    text = [header] if not MODULE_NAME.search(header) else []
    for name, chunk in new_gates.items():
        escaped = name if name.startswith("\\") else "\\" + name
        same_rtl = escaped in frozen_rtl and escaped in new_rtl and frozen_rtl[escaped] == new_rtl[escaped]
        if same_rtl and name in frozen_gates:
            text.append(frozen_gates[name])
        else:
            changed.append(name)
            text.append(chunk)
    if not changed:
        sys.exit("splice_netlist: no module changed")

    Path(args.out).write_text("".join(text))
    paths = instance_paths(new_gates)
    Path(args.changed).write_text("".join(f"{paths[name] or '-'}\n" for name in changed))
    for name in changed:
        print(f"splice_netlist: {name} from the new synthesis")
    print(f"splice_netlist: {len(new_gates) - len(changed)} modules from the frozen synthesis")


if __name__ == "__main__":
    main()
