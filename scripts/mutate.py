#!/usr/bin/env python3
"""Planted faults: draw rows into tests/mutations.csv, or run every row.

`draw` picks lines at random from the target files and a fault for each from
the fixed operator list, and appends the rows; rows are never rewritten.
`run` plants each row's fault in a copy of the tree and runs the row's check,
which must fail. A row whose line is gone, or whose copy does not build, is
reported and left for removal from the table.
"""
import csv
import os
import random
import re
import shutil
import subprocess
import sys

TABLE = "tests/mutations.csv"
EQUIVALENT = "tests/mutations_equivalent.csv"
FIELDS = ["id", "file", "line", "operator", "original", "mutant", "check"]

OPERATORS = [
    ("invert_condition", re.compile(r"\bif \((?P<body>[^()]*(\([^()]*\)[^()]*)*)\)"),
     lambda m: m.group(0).replace("(" + m.group("body") + ")", "(!(" + m.group("body") + "))", 1)),
    ("plus_to_minus", re.compile(r"(?<=[\w)\]]) \+ (?=[\w(])"), lambda m: " - "),
    ("and_to_or", re.compile(r" && "), lambda m: " || "),
    ("constant_plus_one", re.compile(r"(?<![\w'.])(?P<value>[1-9][0-9]*)(?![\w'.])"),
     lambda m: str(int(m.group("value")) + 1)),
    ("assignment_to_zero", re.compile(r"(?<=<= )(?P<value>[^;]+)(?=;)"), lambda m: "0"),
    ("lpf_io_type", re.compile(r"IO_TYPE=LVDS\b"), lambda m: "IO_TYPE=LVCMOS25"),
    ("lpf_site", re.compile(r'SITE "(?P<ball>[A-Z]+)(?P<number>[0-9]+)"'),
     lambda m: f'SITE "{m.group("ball")}{int(m.group("number")) + 1}"'),
]

CHECKS = {
    "ctrl": "tests/unit/ctrl/run.sh",
    "aligner": "tests/unit/aligner/run.sh",
    "pins": "tests/unit/pins/run.sh",
    "front": "tests/unit/front/run.sh",
    "fft": "tests/unit/fft/run.sh",
    "comb": "tests/unit/comb/run.sh",
    "track": "tests/unit/track/run.sh",
    "mem": "tests/unit/mem/run.sh",
}

# target files per check; RTL rows only take RTL operators, the LPF only its own
TARGETS = {
    "ctrl": ["rtl/ctrl/ctrl_spi.v", "rtl/ctrl/ctrl_unit.v", "rtl/ctrl/ctrl_shadow.v"],
    "aligner": ["rtl/track/aligner.v", "rtl/track/align_farrow.v"],
    "pins": ["constraints/receiver.lpf"],
    "front": ["rtl/port/lvds_port.v", "rtl/dsp/chain_correction.v", "rtl/dsp/timeline.v"],
    "fft": ["rtl/dsp/fft1024.v"],
    "comb": ["rtl/dsp/comb_unit.v", "rtl/dsp/window_alloc.v"],
    "track": ["rtl/track/scheduler.v", "rtl/track/estimator.v"],
    "mem": ["rtl/mem/history_store.v", "rtl/mem/report_mac.v"],
}


def read_table():
    if not os.path.exists(TABLE):
        return []
    with open(TABLE) as handle:
        return [row for row in csv.DictReader(handle)]


def candidates(path):
    lpf = path.endswith(".lpf")
    with open(path) as handle:
        lines = handle.read().split("\n")
    found = []
    in_module = False
    for number, text in enumerate(lines, 1):
        if re.match(r"\s*module\b", text):
            in_module = True
        code = text.split("//", 1)[0]
        if not lpf and (not in_module or re.match(r"\s*(input|output|inout|parameter|localparam|wire|reg|integer|`)", code)):
            continue
        for name, pattern, replace in OPERATORS:
            if name.startswith("lpf_") != lpf:
                continue
            match = pattern.search(code)
            if match:
                mutant = code[:match.start()] + replace(match) + code[match.end():]
                if mutant != code:
                    found.append((number, name, text, mutant + text[len(code):]))
    return found


def draw(count, seed, checks):
    rows = read_table()
    generator = random.Random(seed)
    next_id = 1 + max([int(row["id"]) for row in rows] or [0])
    taken = {(row["file"], row["line"]) for row in rows}
    added = 0
    for check in checks:
        pool = []
        for path in TARGETS[check]:
            if os.path.exists(path):
                pool += [(path,) + item for item in candidates(path)]
        pool = [item for item in pool if (item[0], str(item[1])) not in taken]
        for path, number, operator, original, mutant in generator.sample(pool, min(count, len(pool))):
            rows.append(dict(id=next_id, file=path, line=number, operator=operator,
                             original=original, mutant=mutant, check=check))
            next_id += 1
            added += 1
    with open(TABLE, "w", newline="") as handle:
        writer = csv.DictWriter(handle, fieldnames=FIELDS)
        writer.writeheader()
        writer.writerows(rows)
    print(f"mutate: {added} rows added, {len(rows)} in {TABLE}")


def copy_tree(destination):
    if os.path.exists(destination):
        shutil.rmtree(destination)
    os.makedirs(destination)
    for entry in os.listdir("."):
        if entry in ("build", ".git"):
            continue
        source = os.path.join(".", entry)
        if os.path.isdir(source):
            shutil.copytree(source, os.path.join(destination, entry))
        else:
            shutil.copy2(source, destination)


UNIT_TOPS = {
    "ctrl": ["ctrl_unit"],
    "aligner": ["aligner"],
    "front": ["lvds_port", "timeline", "chain_correction"],
    "fft": ["fft1024"],
    "comb": ["comb_unit", "window_alloc"],
    "track": ["scheduler", "estimator"],
    "mem": ["history_store", "report_mac"],
}


def lint_ok(tree, path, check):
    if not path.startswith("rtl/"):
        return True
    files = subprocess.run(["sh", "scripts/rtl_files.sh"], cwd=tree, capture_output=True, text=True).stdout.split()
    for top in UNIT_TOPS[check]:
        result = subprocess.run(["verilator", "--lint-only", "-Wno-fatal", "-Wno-lint", "-Wno-style", "--top-module", top]
                                + files + ["tests/lint/ecp5_blackbox.v"], cwd=tree, capture_output=True, text=True)
        if result.returncode != 0:
            return False
    return True


def run():
    rows = read_table()
    equivalent = {}
    if os.path.exists(EQUIVALENT):
        with open(EQUIVALENT) as handle:
            equivalent = {row["id"]: row["reason"] for row in csv.DictReader(handle)}
    if not rows:
        print("FAIL mutants: the table is empty")
        return 1
    caught = 0
    failures = 0
    for row in rows:
        name = f"mutant_{row['id']}"
        if not os.path.exists(row["file"]):
            print(f"SKIP {name}: {row['file']} is gone, remove the row")
            continue
        with open(row["file"]) as handle:
            lines = handle.read().split("\n")
        number = int(row["line"])
        if number > len(lines) or lines[number - 1] != row["original"]:
            print(f"SKIP {name}: line {number} of {row['file']} has changed, remove the row")
            continue
        tree = os.path.join("/tmp", "gmunden-mutants", row["id"])
        copy_tree(tree)
        lines[number - 1] = row["mutant"]
        with open(os.path.join(tree, row["file"]), "w") as handle:
            handle.write("\n".join(lines))
        if not lint_ok(tree, row["file"], row["check"]):
            print(f"SKIP {name}: does not build, remove the row")
            continue
        check = CHECKS[row["check"]]
        if not os.path.exists(os.path.join(tree, check)):
            print(f"FAIL {name}: check {check} is missing")
            failures += 1
            continue
        try:
            result = subprocess.run(["./" + check], cwd=tree, capture_output=True, text=True, timeout=900)
            status = result.returncode
            output = result.stdout
        except subprocess.TimeoutExpired:
            status, output = 124, ""
        if status != 0:
            caught += 1
            first = next((line for line in output.split("\n") if line.startswith("FAIL")), f"exit {status}")
            print(f"PASS {name}: {row['operator']} at {row['file']}:{number} caught by {row['check']} ({first[:100]})")
        elif row["id"] in equivalent:
            print(f"NOTE {name}: survived, listed as equivalent ({equivalent[row['id']]})")
        else:
            failures += 1
            print(f"FAIL {name}: {row['operator']} at {row['file']}:{number} survived {row['check']}")
        shutil.rmtree(tree, ignore_errors=True)
    if caught < 3:
        print(f"FAIL mutants: only {caught} planted faults caught, at least three are required")
        failures += 1
    return 1 if failures else 0


if __name__ == "__main__":
    if len(sys.argv) >= 2 and sys.argv[1] == "draw":
        draw(int(sys.argv[2]), int(sys.argv[3]), sys.argv[4:])
    elif len(sys.argv) == 2 and sys.argv[1] == "run":
        sys.exit(run())
    else:
        sys.exit("usage: mutate.py draw COUNT SEED CHECK... | mutate.py run")
