#!/usr/bin/env python3
"""Compare the leaf arrivals of clk from two runs of scripts/leaf_arrivals.tcl."""
import argparse
import statistics
import sys


def read(path):
    clocks = {}
    leaves = {}
    with open(path) as handle:
        for line in handle:
            fields = line.split()
            if fields[0] == "clock":
                clocks[fields[1]] = [float(value) for value in fields[3:6]]
            elif fields[0] == "leaf":
                leaves[fields[1]] = {"kind": fields[2], "delayed": fields[3], "late": float(fields[4]),
                                     "input": float(fields[5])}
            else:
                sys.exit(f"leaf_compare: FAIL unread line in {path}: {line.strip()}")
    if not leaves or set(clocks) != {"clk", "fb_clk", "pclk"}:
        sys.exit(f"leaf_compare: FAIL {path} holds no leaves or misses a clock")
    return clocks, leaves


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("estimate", help="arrivals on an estimate")
    parser.add_argument("extracted", help="arrivals on extracted parasitics")
    args = parser.parse_args()
    estimate_clocks, estimate = read(args.estimate)
    extracted_clocks, extracted = read(args.extracted)
    missing = set(estimate) ^ set(extracted)
    if missing:
        sys.exit(f"leaf_compare: FAIL {len(missing)} leaves in one file only, such as {sorted(missing)[0]}")

    print("clock    insertion and skew, estimate    insertion and skew, extracted")
    for clock, (early, late, skew) in estimate_clocks.items():
        other = extracted_clocks[clock]
        print(f"{clock:8} {early:5.1f} to {late:5.1f}, {skew:4.1f} ps     "
              f"{other[0]:5.1f} to {other[1]:5.1f}, {other[2]:4.1f} ps")
    print()

    # Groups of leaves: kind of branch and whether a delay buffer drives the leaf
    groups = {}
    for name, leaf in estimate.items():
        groups.setdefault((leaf["kind"], extracted[name]["delayed"]), []).append(name)
    header = (f"{'leaves':24} {'count':>5} {'estimate':>15} {'extracted':>15} {'error mean':>10} {'sd':>5} "
              f"{'range':>15} {'at driver':>10} {'sd':>5}")
    print(header)
    print("-" * len(header))
    for (kind, delayed), names in sorted(groups.items()):
        before = [estimate[name]["late"] for name in names]
        after = [extracted[name]["late"] for name in names]
        errors = [b - a for a, b in zip(before, after)]
        upstream = [extracted[name]["input"] - estimate[name]["input"] for name in names]
        print(f"{kind + ', ' + delayed:24} {len(names):5} "
              f"{min(before):6.1f} to {max(before):5.1f} {min(after):6.1f} to {max(after):5.1f} "
              f"{statistics.mean(errors):10.1f} {statistics.pstdev(errors):5.1f} "
              f"{min(errors):6.1f} to {max(errors):5.1f} "
              f"{statistics.mean(upstream):10.1f} {statistics.pstdev(upstream):5.1f}")


if __name__ == "__main__":
    main()
