"""Hold slack lost between the global-route estimate and extraction, by path class."""

import argparse
import csv
import re
import statistics
import sys

# A macro pin: u_macro at four lanes, u_macro_low and u_macro_high of the wide wrappers and g_high.u_macro at eight
SRAM_PIN = re.compile(r"u_macro(_low|_high)?/")
CLASSES = ("scan input", "port input", "test control", "scan hop, one leaf", "scan hop, two leaves", "SRAM input", "functional")


def read_paths(path):
    rows = {}
    with open(path) as handle:
        for row in csv.reader(handle, delimiter="\t"):
            if not row or row[0].startswith("#"):
                continue
            if len(row) != 6:
                sys.exit(f"FAIL unparsed line in {path}: {row}")
            endpoint, start, launch, capture, slow, fast = row
            rows[endpoint] = {
                "start": start,
                "launch": launch,
                "capture": capture,
                "slow": float(slow) if slow else None,
                "fast": float(fast) if fast else None,
            }
    if not rows:
        sys.exit(f"FAIL no paths in {path}")
    return rows


def path_class(endpoint, row):
    if row["launch"] == "port":
        if row["start"] in ("scan_en", "test_mode"):
            return "test control"
        if row["start"].startswith("scan_in"):
            return "scan input"
        return "port input"
    if endpoint.endswith("/SI"):
        if row["launch"] == row["capture"]:
            return "scan hop, one leaf"
        return "scan hop, two leaves"
    if SRAM_PIN.search(endpoint):
        return "SRAM input"
    return "functional"


def percentile(values, fraction):
    ordered = sorted(values)
    return ordered[min(len(ordered) - 1, int(fraction * len(ordered)))]


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--grt", required=True, help="hold paths at global route")
    parser.add_argument("--final", required=True, help="hold paths on extracted parasitics")
    parser.add_argument("--buffers", help="hold buffers and the endpoint that each delays")
    parser.add_argument("--near", type=float, default=35.0,
                        help="endpoints whose slack at global route was under this many ps, for the second table")
    args = parser.parse_args()

    grt = read_paths(args.grt)
    final = read_paths(args.final)

    losses = {name: {"slow": [], "fast": []} for name in CLASSES}
    near = {name: {"slow": [], "fast": []} for name in CLASSES}
    worst_final = {name: None for name in CLASSES}
    missing = 0
    for endpoint, row in final.items():
        before = grt.get(endpoint)
        if before is None:
            missing += 1
            continue
        kind = path_class(endpoint, row)
        for corner in ("slow", "fast"):
            if row[corner] is None or before[corner] is None:
                continue
            losses[kind][corner].append(before[corner] - row[corner])
            if before[corner] < args.near:
                near[kind][corner].append(before[corner] - row[corner])
        worst = min(value for value in (row["slow"], row["fast"]) if value is not None)
        if worst_final[kind] is None or worst < worst_final[kind]:
            worst_final[kind] = worst

    print(f"endpoints: {len(final)} extracted, {len(grt)} at global route, {missing} without a match")
    for title, table in (("every endpoint", losses), (f"endpoints under {args.near:g} ps at global route", near)):
        print()
        print(f"Hold slack lost (ps), {title}")
        print()
        print("| class | corner | endpoints | mean loss | median | 90% | 99% | largest | worst slack after |")
        print("|---|---|---|---|---|---|---|---|---|")
        for kind in CLASSES:
            for corner in ("slow", "fast"):
                values = table[kind][corner]
                if not values:
                    print(f"| {kind} | {corner} | 0 | | | | | | |")
                    continue
                print(f"| {kind} | {corner} | {len(values)} | {statistics.mean(values):.1f} | "
                      f"{statistics.median(values):.1f} | {percentile(values, 0.9):.1f} | "
                      f"{percentile(values, 0.99):.1f} | {max(values):.1f} | {worst_final[kind]:.1f} |")

    if args.buffers:
        counts = {name: 0 for name in CLASSES}
        counts["unmatched"] = 0
        with open(args.buffers) as handle:
            for row in csv.reader(handle, delimiter="\t"):
                if not row or row[0].startswith("#"):
                    continue
                endpoint = row[1].replace("\\", "")
                if endpoint in final:
                    counts[path_class(endpoint, final[endpoint])] += 1
                else:
                    counts["unmatched"] += 1
        print()
        print("| class | hold buffers |")
        print("|---|---|")
        for kind, count in counts.items():
            print(f"| {kind} | {count} |")


if __name__ == "__main__":
    main()
