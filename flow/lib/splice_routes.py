#!/usr/bin/env python3
# ============================================================================
# splice_routes.py : copy routed nets into a DEF
# ============================================================================

import argparse
import re
import sys

CONNECTION = re.compile(r"\(\s*(\S+)\s+(\S+)\s*\)")


def nets_section(lines, path):
    start = end = None
    for index, line in enumerate(lines):
        if start is None and re.match(r"\s*NETS\s+\d+\s*;", line):
            start = index
        elif start is not None and re.match(r"\s*END\s+NETS\b", line):
            end = index
            break
    if start is None or end is None:
        sys.exit(f"splice: no NETS section in {path}")
    return start, end


def statements(lines, start, end, path):
    """Each net of the section as (name, first line, last line + 1)."""
    found = []
    index = start + 1
    while index < end:
        line = lines[index]
        if not line.strip():
            index += 1
            continue
        match = re.match(r"\s*-\s+(\S+)", line)
        if not match:
            sys.exit(f"splice: unparsed line {index + 1} of {path}: {line.rstrip()}")
        first = index
        while not lines[index].rstrip().endswith(";"):
            index += 1
            if index >= end:
                sys.exit(f"splice: net {match.group(1)} of {path} does not end")
        found.append((match.group(1), first, index + 1))
        index += 1
    return found


def connections(text):
    head = re.split(r"\+\s*(ROUTED|FIXED|COVER|NOSHIELD)\b", text)[0]
    return sorted(CONNECTION.findall(head))


# A path that ends on a point a few nm past the one before, with no
# extension ("( 764940 * ) ( 764937 * 0 ) ;"), lies wholly inside the
# extension of the segment before it. The database keeps both segments, and
# the stream writer merges them into one path that ends at the last point,
# without the extension, so that the stream lost the segment's end (three
# wires of the top, run 031). The last point is dropped, which leaves the
# drawn shape as it is.
STUB_END = re.compile(
    r"\(\s*(\*|-?\d+)\s+(\*|-?\d+)\s*\)(\s*)\(\s*(\*|-?\d+)\s+(\*|-?\d+)\s+0\s*\)(?=\s*(;|NEW\b))")
STUB_LENGTH = 9


def drop_stub_ends(lines):
    text = "".join(lines)

    def replace(match):
        x1, y1, _, x2, y2 = match.group(1, 2, 3, 4, 5)
        if y2 == "*" and x2 != "*" and x1 != "*":
            length = abs(int(x2) - int(x1))
        elif x2 == "*" and y2 != "*" and y1 != "*":
            length = abs(int(y2) - int(y1))
        else:
            return match.group(0)
        if length > STUB_LENGTH:
            return match.group(0)
        head = text[:match.start()].rsplit("NEW", 1)[-1].rsplit("ROUTED", 1)[-1]
        if "(" not in head:
            return match.group(0)
        return f"( {x1} {y1} )"

    fixed = STUB_END.sub(replace, text)
    return fixed.splitlines(keepends=True), fixed != text


def is_routed(text):
    return re.search(r"\+\s*(ROUTED|FIXED|COVER)\b", text) is not None


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--base", required=True)
    parser.add_argument("--routed", required=True)
    parser.add_argument("--nets", required=True)
    parser.add_argument("--out", required=True)
    args = parser.parse_args()

    with open(args.nets) as handle:
        wanted = {line.strip() for line in handle if line.strip()}
    if not wanted:
        sys.exit("splice: the list of routed nets is empty")

    with open(args.base) as handle:
        base = handle.readlines()
    with open(args.routed) as handle:
        routed = handle.readlines()

    base_start, base_end = nets_section(base, args.base)
    routed_start, routed_end = nets_section(routed, args.routed)

    replacement = {}
    stubs = 0
    for name, first, last in statements(routed, routed_start, routed_end, args.routed):
        if name in wanted:
            replacement[name], changed = drop_stub_ends(routed[first:last])
            stubs += changed
    missing = wanted - replacement.keys()
    if missing:
        sys.exit(f"splice: {len(missing)} nets not in {args.routed}, e.g. {sorted(missing)[:5]}")

    out = base[:base_start + 1]
    index = base_start + 1
    spliced = 0
    for name, first, last in statements(base, base_start, base_end, args.base):
        out.extend(base[index:first])
        text = "".join(base[first:last])
        if name in replacement:
            new = "".join(replacement[name])
            if not is_routed(new):
                sys.exit(f"splice: net {name} has no wires in {args.routed}")
            if connections(text) != connections(new):
                sys.exit(f"splice: net {name} connects other pins in {args.routed}")
            out.extend(replacement[name])
            spliced += 1
        else:
            out.extend(base[first:last])
        index = last
    out.extend(base[index:])

    if spliced != len(wanted):
        sys.exit(f"splice: {spliced} of {len(wanted)} nets found in {args.base}")
    with open(args.out, "w") as handle:
        handle.writelines(out)
    print(f"splice: {spliced} routed nets copied into {args.out}, stub ends dropped on {stubs}")


if __name__ == "__main__":
    main()
