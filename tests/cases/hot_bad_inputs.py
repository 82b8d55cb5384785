#!/usr/bin/env python3
import argparse
import csv
import re
import subprocess
import sys
from pathlib import Path

ROOT = Path(__file__).resolve().parents[2]
SCRIPT = ROOT / "scripts" / "hot_spots.py"
sys.path.insert(0, str(ROOT / "scripts"))

from flat_ir import cell_sizes, platform  # noqa: E402


def read_table(path):
    rows = list(csv.reader(open(path), delimiter="\t"))
    return rows[0], rows[1:]


def write_table(path, header, rows):
    with open(path, "w") as table:
        csv.writer(table, delimiter="\t", lineterminator="\n").writerows([header] + rows)
    return path


# Every cell, fill and decap included, at one power density, so that no bin can stand out
def uniform_rows(path):
    sizes = cell_sizes(platform()["cell_lefs"])
    header, rows = read_table(path)
    power, cell = header.index("total_w"), header.index("cell")
    for row in rows:
        if row[cell] in sizes:
            width, height = sizes[row[cell]]
            row[power] = str(width * height * 1e-6)
    return header, rows


# CASES
# Each case returns the changed arguments, with the exit code and report line that
# hot_spots.py must give.
def uniform(inputs, folder):
    changes = {"partition_power": write_table(folder / "partition.tsv", *uniform_rows(inputs["partition_power"]))}
    if inputs["top_power"]:
        changes["top_power"] = write_table(folder / "top.tsv", *uniform_rows(inputs["top_power"]))
    return changes, 0, r"PASS no bin above"


def uniform_hot_cell(inputs, folder):
    changes, _, _ = uniform(inputs, folder)
    header, rows = read_table(changes["partition_power"])
    power, cell = header.index("total_w"), header.index("cell")
    hot = next(row for row in rows if row[cell].startswith(("DFF", "SDF")))
    hot[power] = str(float(hot[power]) * 10000)
    changes["partition_power"] = write_table(folder / "partition_hot.tsv", header, rows)
    return changes, 1, r"FAIL \d+ bins above"


def unknown_instance(inputs, folder):
    header, rows = read_table(inputs["partition_power"])
    rows.append(["u_no_such_cell", "INVx1_ASAP7_75t_R", "0.0", "0.0", "0.0", "1e-06"])
    return {"partition_power": write_table(folder / "partition.tsv", header, rows)}, 2, r"ERROR .*not in the layout"


def missing_power(inputs, folder):
    return {"partition_power": folder / "instances.tsv"}, 2, r"ERROR missing file"


CASES = [uniform, uniform_hot_cell, unknown_instance, missing_power]


def main():
    parser = argparse.ArgumentParser(description="Runs hot_spots.py on a uniform control and on bad inputs")
    parser.add_argument("--top-def", required=True)
    parser.add_argument("--partition-def", required=True)
    parser.add_argument("--partition-power", required=True)
    parser.add_argument("--top-power")
    parser.add_argument("--top-stand-in", action="store_true", help="the default without --top-power")
    parser.add_argument("--out", default="build/ir/cases")
    parser.add_argument("cases", nargs="*", help="names of cases to run, default all")
    args = parser.parse_args()
    inputs = {"top_def": args.top_def, "partition_def": args.partition_def,
              "partition_power": args.partition_power, "top_power": args.top_power}

    passed = failed = 0
    for case in CASES:
        if args.cases and case.__name__ not in args.cases:
            continue
        folder = Path(args.out) / f"hot_{case.__name__}"
        folder.mkdir(parents=True, exist_ok=True)
        changes, expected_code, expected_line = case(inputs, folder)
        given = {**inputs, **changes}
        command = [sys.executable, str(SCRIPT), "--out", str(folder / "run")]
        for key in ("top_def", "partition_def", "partition_power", "top_power"):
            if given[key]:
                command += [f"--{key.replace('_', '-')}", str(given[key])]
        if not given["top_power"]:
            command.append("--top-stand-in")
        result = subprocess.run(command, capture_output=True, text=True)
        found = re.search(expected_line, result.stdout)
        if result.returncode == expected_code and found:
            passed += 1
            print(f"PASS hot_{case.__name__}: exit {result.returncode}, {found.group(0)}")
        else:
            failed += 1
            print(f"FAIL hot_{case.__name__}: exit {result.returncode}, wanted {expected_code} and '{expected_line}'")
            print("\n".join("    " + line for line in result.stdout.splitlines()[-8:]))
    print(f"{passed} passed, {failed} failed")
    return 1 if failed or not passed else 0


if __name__ == "__main__":
    sys.exit(main())
