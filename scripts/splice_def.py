#!/usr/bin/env python3
"""Takes the listed nets, connections and wiring, from a routed DEF into another DEF of the same die.
Every other line of the base DEF is written out as it stands."""

import argparse
import re
import sys


def net_section(lines):
    start = next(index for index, line in enumerate(lines) if re.match(r"^NETS \d+ ;", line))
    end = next(index for index in range(start, len(lines)) if lines[index].startswith("END NETS"))
    return start, end


def entries(lines, start, end):
    """(name, text) of each net between the NETS and END NETS lines, in order."""
    found, name, text = [], None, []
    for line in lines[start + 1:end]:
        if name is None:
            match = re.match(r"^\s*- (\S+)", line)
            if not match:
                raise SystemExit(f"splice_def: cannot read the net at: {line[:80]}")
            name, text = match[1], []
        text.append(line)
        if line.rstrip().endswith(";"):
            found.append((name, text))
            name = None
    if name is not None:
        raise SystemExit(f"splice_def: net {name} does not end")
    return found


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--base", required=True)
    parser.add_argument("--routed", required=True)
    parser.add_argument("--nets", required=True, help="a file whose lines start with the names of the nets to take")
    parser.add_argument("--out", required=True)
    args = parser.parse_args()

    wanted = [line.split()[0] for line in open(args.nets) if line.strip()]
    base = open(args.base).read().splitlines(keepends=True)
    routed = open(args.routed).read().splitlines(keepends=True)
    base_start, base_end = net_section(base)
    routed_start, routed_end = net_section(routed)
    old = entries(base, base_start, base_end)
    new = dict(entries(routed, routed_start, routed_end))

    missing = [name for name in wanted if name not in new]
    if missing:
        raise SystemExit(f"splice_def: the routed DEF lacks {', '.join(missing[:5])}")
    unrouted = [name for name in wanted if "ROUTED" not in "".join(new[name]) and len(re.findall(r"\( \S+ \S+ \)", new[name][0])) > 1]
    if unrouted:
        raise SystemExit(f"splice_def: the routed DEF has no wiring for {', '.join(unrouted[:5])}")

    names = {name for name, _ in old}
    body = []
    taken = 0
    for name, text in old:
        if name in wanted:
            body += new[name]
            taken += 1
        else:
            body += text
    added = [name for name in wanted if name not in names]
    for name in added:
        body += new[name]
    count = len(old) + len(added)
    out = base[:base_start] + [f"NETS {count} ;\n"] + body + base[base_end:]
    with open(args.out, "w") as handle:
        handle.writelines(out)
    print(f"splice_def: {taken} nets replaced, {len(added)} added, {count} nets")


if __name__ == "__main__":
    sys.exit(main())
