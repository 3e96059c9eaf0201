#!/usr/bin/env python3
"""Check every cross-clock path in a nextpnr JSON report against the crossing list.

nextpnr reports the worst path of each clock pair. That path must end in the
first register of a listed crossing primitive, carry no logic between the
launching and capturing registers, and stay within the crossing's routed-delay
bound. A clock pair with no crossing in the list is an error.
"""
import argparse
import csv
import fnmatch
import json
import re
import sys


def domain_of(clock, domains):
    name = clock.split(" ", 1)[-1]
    for domain, pattern in domains:
        if re.search(pattern, name):
            return domain
    return None


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("report", help="nextpnr --report JSON")
    parser.add_argument("--clocks", default="constraints/clocks.csv")
    parser.add_argument("--crossings", default="constraints/crossings.csv")
    args = parser.parse_args()

    with open(args.clocks) as handle:
        domains = [(row["domain"], row["net_pattern"]) for row in csv.DictReader(handle)]
    with open(args.crossings) as handle:
        crossings = list(csv.DictReader(handle))
    with open(args.report) as handle:
        report = json.load(handle)
    if "critical_paths" not in report or "fmax" not in report:
        sys.exit(f"check_crossings: {args.report} has no critical_paths or fmax section")

    errors = []
    checked = 0
    for clock in report["fmax"]:
        if domain_of(clock, domains) is None:
            errors.append(f"clock {clock} matches no domain in {args.clocks}")

    for entry in report["critical_paths"]:
        source, target = entry["from"], entry["to"]
        if source == target:
            continue
        source_domain = domain_of(source, domains)
        target_domain = domain_of(target, domains)
        if source_domain is None or target_domain is None:
            errors.append(f"{source} -> {target}: clock matches no domain")
            continue
        if source_domain == target_domain:
            continue
        checked += 1
        rows = [row for row in crossings
                if fnmatch.fnmatch(source_domain, row["from"]) and fnmatch.fnmatch(target_domain, row["to"])]
        if not rows:
            errors.append(f"{source_domain} -> {target_domain}: no listed crossing")
            continue
        path = entry["path"]
        if not path:
            errors.append(f"{source_domain} -> {target_domain}: empty path")
            continue
        delay = sum(step["delay"] for step in path if step["type"] in ("clk-to-q", "routing", "logic"))
        logic = len([step for step in path if step["type"] == "logic"])
        capture = path[-1]["to"]["cell"] + "/" + path[-1]["to"]["port"]
        launch = path[0]["from"]["cell"]
        summary = f"{source_domain} -> {target_domain}: {launch} to {capture}, {delay:.2f} ns, {logic} logic levels"

        # the path must fit one of the crossings listed for its clock pair
        problems = []
        accepted = None
        for row in rows:
            reasons = []
            if not re.search(row["capture_pattern"], capture):
                reasons.append("captured outside a crossing primitive")
            if logic > int(row.get("max_logic") or 0):
                reasons.append(f"{logic} logic levels on a crossing path")
            if delay > float(row["bound_ns"]):
                reasons.append(f"over the {row['bound_ns']} ns bound")
            if not reasons:
                accepted = row
                break
            problems.append(f"{row['method']}: " + ", ".join(reasons))
        if accepted is None:
            errors.append(f"{summary}: " + "; ".join(problems))
        else:
            print(f"check_crossings: {summary} (bound {accepted['bound_ns']} ns, {accepted['method']})")

    for error in errors:
        print("check_crossings: ERROR " + error)
    print(f"check_crossings: {checked} clock pairs checked, {len(errors)} errors")
    sys.exit(1 if errors else 0)


if __name__ == "__main__":
    main()
