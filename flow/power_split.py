#!/usr/bin/env python3
"""usage: flow/power_split.py INSTANCES_TSV PLACES_TSV [TOP_RTL]

Flip-flops and macros are summed by unit, the spare islands' cells as one
group, clock-tree cells apart by kind
(clock gates, leaf buffers that clock flip-flops or macros, tree buffers
that drive only clock cells), and every other cell by the row or band that
holds its centre.
"""
import collections
import re
import sys
from pathlib import Path

# rows and bands, y in core (um)
BANDS = [
    ("pin strip", 0.0, 45.36),
    ("row S", 45.36, 182.33),
    ("band A", 182.33, 563.22),
    ("row M1", 563.22, 703.97),
    ("row M2", 703.97, 822.75),
    ("band B", 822.75, 1279.82),
    ("row N", 1279.82, 1398.60),
]

CLOCK_KINDS = {"gate": "clock gates", "leaf": "leaf buffers", "tree": "tree buffers"}

MACRO_GROUPS = {"u_wbuf": "write buffer", "u_rbuf": "read buffer", "u_cword": "check words", "u_cpar": "check words"}


# A register that drives a port of its unit keeps only the top-level net
# name after flattening, so it is traced back through the port connections.
def output_owners(top_rtl):
    text = Path(top_rtl).read_text()
    rtl_dir = Path(top_rtl).parent
    owners = {}
    pattern = re.compile(r"^\s{4}(iecc_\w+)\s*(?:#\s*\((?:[^;]*?)\)\s*)?(u_\w+)\s*\((.*?)\);", re.S | re.M)
    for module, instance, body in pattern.findall(text):
        source = rtl_dir / f"{module}.sv"
        if not source.exists():
            continue
        outputs = set(re.findall(r"^\s*output\s+logic\s*(?:\[[^\]]*\]\s*)?(\w+)", source.read_text(), re.M))
        for port, net in re.findall(r"\.(\w+)\s*\(\s*([\w\[\]:]*?)\s*\)", body):
            net = re.sub(r"\[.*$", "", net)
            if port in outputs and net:
                owners.setdefault(net, instance)
    return owners


def band_of(y):
    for name, low, high in BANDS:
        if low <= y < high:
            return name
    return "outside"


def main():
    instances, places = sys.argv[1], sys.argv[2]
    top_rtl = sys.argv[3] if len(sys.argv) > 3 else "rtl/larache_iecc.sv"
    owners = output_owners(top_rtl)

    where = {}
    with open(places) as stream:
        next(stream)
        for line in stream:
            fields = line.rstrip("\n").split("\t")
            if len(fields) != 6 or fields[4] not in ("0", "1") or (fields[4] == "1") != (fields[5] in CLOCK_KINDS):
                sys.exit(f"power_split: unread line in {places}: {line.strip()}")
            name, master, x, y, clock, kind = fields
            where[name.replace("\\", "")] = (float(y), CLOCK_KINDS.get(kind))

    units = collections.defaultdict(lambda: [0, 0.0, 0.0, 0.0])
    bands = collections.defaultdict(lambda: [0, 0.0, 0.0, 0.0])
    total = 0.0
    missing = 0
    with open(instances) as stream:
        next(stream)
        for line in stream:
            name, cell, internal, switching, leakage, power = line.rstrip("\n").split("\t")
            figures = [float(internal), float(switching), float(power)]
            total += figures[2]
            if name.startswith("spare_"):
                key = ("spares", "spare islands")
                target = units
            elif "sdfrbp" in cell:
                base = re.sub(r"\$_.*$", "", name)
                if "." in base:
                    key = ("flip-flops", base.split(".")[0])
                else:
                    key = ("flip-flops", owners.get(re.sub(r"\[.*$", "", base), "top"))
                target = units
            elif cell.startswith("RM_"):
                key = ("macros", MACRO_GROUPS.get(re.sub(r"_(\d|lo|hi|par)$", "", name.split(".")[0]), "?"))
                target = units
            else:
                if name not in where:
                    missing += 1
                    continue
                y, clock = where[name]
                if cell.startswith("sg13g2_fill") or cell.startswith("sg13g2_decap"):
                    continue
                key = ("clock tree", clock) if clock else ("other cells", band_of(y))
                target = bands
            entry = target[key]
            entry[0] += 1
            for index in range(3):
                entry[index + 1] += figures[index]

    print(f"total_mw\t{total * 1e3:.3f}")
    print(f"unplaced\t{missing}")
    print("kind\tname\tcells\tinternal_mw\tswitching_mw\ttotal_mw")
    for table in (units, bands):
        for (kind, name), (count, internal, switching, power) in sorted(table.items(), key=lambda item: -item[1][3]):
            print(f"{kind}\t{name}\t{count}\t{internal * 1e3:.3f}\t{switching * 1e3:.3f}\t{power * 1e3:.3f}")
    if missing:
        sys.exit(1)


if __name__ == "__main__":
    main()
