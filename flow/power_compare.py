#!/usr/bin/env python3
"""Power of two builds side by side, at the workload and with no traffic,
as a reStructuredText table: the power check's figures by group from each
sign-off run's report.json, then the split by owner that
flow/power_split.py wrote from the same run's power/instances.tsv.

    power_compare.py LABEL_A REPORT_A_WORK SPLIT_A_WORK REPORT_A_IDLE SPLIT_A_IDLE
                     LABEL_B REPORT_B_WORK SPLIT_B_WORK REPORT_B_IDLE SPLIT_B_IDLE

Every input must exist and hold what is read from it; a split whose
owners do not add up to its own total within 0.01 mW stops the script."""
import json
import sys

GROUPS = ["power_mw", "clock_power_mw", "sequential_power_mw", "combinational_power_mw",
          "macro_power_mw", "internal_power_mw", "switching_power_mw", "leakage_power_mw"]


def figures(path):
    report = json.load(open(path))
    found = report["checks"]["power"]["figures"]
    missing = [name for name in GROUPS if name not in found]
    if missing:
        sys.exit(f"power_compare: {path} has no {', '.join(missing)}")
    return {name: found[name]["value"] for name in GROUPS}


def split(path):
    owners = {}
    total = None
    for line in open(path):
        fields = line.rstrip("\n").split("\t")
        if fields[0] == "total_mw":
            total = float(fields[1])
        elif fields[0] in ("unplaced", "kind"):
            continue
        elif len(fields) == 6:
            key = (fields[0], fields[1])
            owners[key] = (int(fields[2]), float(fields[5]))
        else:
            sys.exit(f"power_compare: unread line in {path}: {line.strip()}")
    if total is None or not owners:
        sys.exit(f"power_compare: {path} has no total or no owners")
    summed = sum(value for _, value in owners.values())
    if abs(summed - total) > 0.01:
        sys.exit(f"power_compare: {path} owners sum to {summed:.3f} mW, total {total:.3f}")
    return owners


def main(argv):
    if len(argv) != 10:
        sys.exit(__doc__)
    builds = []
    for start in (0, 5):
        label, work_report, work_split, idle_report, idle_split = argv[start:start + 5]
        builds.append((label, figures(work_report), split(work_split), figures(idle_report), split(idle_split)))
    (label_a, fig_aw, split_aw, fig_ai, split_ai), (label_b, fig_bw, split_bw, fig_bi, split_bi) = builds

    def table(header, rows):
        print(".. list-table::")
        print("   :header-rows: 1")
        print("   :widths: " + " ".join(["30"] + ["14"] * (len(header) - 1)))
        print()
        for row in [header] + rows:
            print("   * - " + row[0])
            for cell in row[1:]:
                print("     - " + cell)
        print()

    print("Power by group (mW)")
    print("~~~~~~~~~~~~~~~~~~~")
    print()
    table(["figure", f"{label_a}, workload", f"{label_b}, workload", f"{label_a}, idle", f"{label_b}, idle"],
          [[f"``{name}``", f"{fig_aw[name]:.3f}", f"{fig_bw[name]:.3f}", f"{fig_ai[name]:.3f}", f"{fig_bi[name]:.3f}"]
           for name in GROUPS])
    print("Power by owner (mW, cells in brackets)")
    print("~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~")
    print()
    keys = sorted(set(split_aw) | set(split_bw) | set(split_ai) | set(split_bi),
                  key=lambda key: -max(split_aw.get(key, (0, 0.0))[1], split_bw.get(key, (0, 0.0))[1]))
    rows = []
    for key in keys:
        cells = []
        for owners in (split_aw, split_bw, split_ai, split_bi):
            count, value = owners.get(key, (0, 0.0))
            cells.append(f"{value:.3f} ({count:,})" if count else "none")
        rows.append([f"{key[0]}, {key[1]}"] + cells)
    table(["owner", f"{label_a}, workload", f"{label_b}, workload", f"{label_a}, idle", f"{label_b}, idle"], rows)


if __name__ == "__main__":
    main(sys.argv[1:])
