#!/usr/bin/env python3
import argparse
import csv
import json
import re
import subprocess
import sys
import tomllib
from pathlib import Path

ROOT = Path(__file__).resolve().parents[2]
SCRIPT = ROOT / "scripts" / "flat_ir.py"


# BAD INPUTS
# Each case writes its bad input into its own folder and returns the changed arguments,
# with the exit code and report line that flat_ir.py must give.
# Points within a 16 um pad of a bump's first point belong to that bump
def half_bumps(inputs, folder):
    sources = tomllib.loads(Path(inputs["feed_points"]).read_text())["power"]["sources"]
    text = "[power.sources]\n"
    for net, points in sources.items():
        bumps = []
        for point in sorted(points, key=lambda point: (point[2], point[1])):
            for bump in bumps:
                if abs(bump[0][1] - point[1]) < 16 and abs(bump[0][2] - point[2]) < 16:
                    bump.append(point)
                    break
            else:
                bumps.append([point])
        kept = [point for number, bump in enumerate(bumps) if number % 2 == 0 for point in bump]
        text += f"{net} = [\n" + "".join(f'  ["{layer}", {x}, {y}],\n' for layer, x, y in kept) + "]\n"
    path = folder / "bumps.toml"
    path.write_text(text)
    return {"feed_points": path}, 1, r"FAIL flat IR drop over"


def no_vss_sources(inputs, folder):
    text = Path(inputs["feed_points"]).read_text()
    path = folder / "bumps.toml"
    path.write_text(re.sub(r"VSS = \[.*?\n\]", "VSS = []", text, flags=re.S))
    return {"feed_points": path}, 2, r"ERROR .*no feed points for VSS"


def off_strap(inputs, folder):
    sources = tomllib.loads(Path(inputs["feed_points"]).read_text())["power"]["sources"]
    text = "[power.sources]\n"
    for net, points in sources.items():
        text += f"{net} = [\n" + "".join(f'  ["{layer}", {x + 3.1}, {y}],\n' for layer, x, y in points) + "]\n"
    path = folder / "bumps.toml"
    path.write_text(text)
    return {"feed_points": path}, 2, r"(\d+) of \1 feed points are on no wire of their net"


def hot_instance(inputs, folder):
    rows = list(csv.reader(open(inputs["partition_power"]), delimiter="\t"))
    power, cell = rows[0].index("total_w"), rows[0].index("cell")
    hottest = max((row for row in rows[1:] if not row[cell].startswith("fakeram")), key=lambda row: float(row[power]))
    hottest[power] = str(float(hottest[power]) * 100)
    path = folder / "instances.tsv"
    with open(path, "w") as table:
        csv.writer(table, delimiter="\t", lineterminator="\n").writerows(rows)
    return {"partition_power": path}, 1, r"FAIL flat IR drop over"


def unknown_instance(inputs, folder):
    text = Path(inputs["partition_power"]).read_text()
    path = folder / "instances.tsv"
    path.write_text(text + "u_no_such_cell\tINVx1_ASAP7_75t_R\t0.0\t0.0\t0.0\t1e-06\n")
    return {"partition_power": path}, 2, r"ERROR .*not in the layout, first u_no_such_cell"


def missing_power(inputs, folder):
    return {"partition_power": folder / "instances.tsv"}, 2, r"ERROR missing file"


# The partition's M4 to M5 vias are left out, so its rails hang loose from its straps. The
# power table is copied too, away from its run's record of the layout.
def open_grid(inputs, folder):
    text = Path(inputs["partition_def"]).read_text()
    start = text.index("\nSPECIALNETS")
    end = text.index("END SPECIALNETS")
    nets = re.sub(r"\n\s+NEW M4 0 \+ SHAPE STRIPE \( -?\d+ -?\d+ \) VIA45\S*", "", text[start:end])
    nets = re.sub(r"\+ ROUTED M4 0 \+ SHAPE STRIPE \( -?\d+ -?\d+ \) VIA45\S*\n\s+NEW", "+ ROUTED", nets)
    path = folder / "6_final.def"
    path.write_text(text[:start] + nets + text[end:])
    power = folder / "instances.tsv"
    power.write_text(Path(inputs["partition_power"]).read_text())
    return {"partition_def": path, "partition_power": power}, 2, r"Check connectivity failed on VDD"


# The partition grows by a channel's width, so it no longer fits the top's layout.
def other_outline(inputs, folder):
    text = Path(inputs["partition_def"]).read_text()
    match = re.search(r"^DIEAREA \( 0 0 \) \( (\d+) (\d+) \) ;", text, re.M)
    path = folder / "6_final.def"
    path.write_text(text.replace(match.group(0), f"DIEAREA ( 0 0 ) ( {int(match.group(1)) + 12000} {match.group(2)} ) ;"))
    power = folder / "instances.tsv"
    power.write_text(Path(inputs["partition_power"]).read_text())
    return {"partition_def": path, "partition_power": power}, 2, r"ERROR .*partitions of this outline overlap"


# THE TOP ALONE
# Cases of the comparison with the top's sign-off run, which set reconcile in their changes.
def signoff_report(inputs):
    return Path(inputs["top_power"]).resolve().parent.parent / "report.json"


def rewrite_items(inputs, folder, edit):
    report = json.loads(signoff_report(inputs).read_text())
    report["checks"]["ir"]["items"] = edit(report["checks"]["ir"]["items"])
    path = folder / "report.json"
    path.write_text(json.dumps(report, indent=1))
    return path


# The sign-off's drop read half as high again, which the same model cannot reproduce
def reconcile_apart(inputs, folder):
    def raise_drops(items):
        for item in items:
            value = re.match(r"\s*([0-9.]+) %", item["text"])
            item["text"] = f"{float(value.group(1)) * 1.5:.4f} %" + item["text"][value.end():]
        return items
    path = rewrite_items(inputs, folder, raise_drops)
    return {"reconcile": True, "signoff_report": path}, 1, r"FAIL the top alone differs from the sign-off's drop by more than"


def reconcile_no_drop(inputs, folder):
    path = rewrite_items(inputs, folder, lambda items: [item for item in items if item["name"] != "drop/VSS"])
    return {"reconcile": True, "signoff_report": path}, 2, r"ERROR .*gives no drop for VSS"


def reconcile_other_abstract(inputs, folder):
    path = folder / "prs_partition.lef"
    path.write_text(Path(inputs["partition_lef"]).read_text().replace("SIZE ", "SIZE  ", 1))
    return {"reconcile": True, "partition_lef": path}, 2, r"ERROR .*is not the partition abstract that the run of .* read"


# One action SRAM of the partition draws ten times its power
def reconcile_partition_power(inputs, folder):
    rows = list(csv.reader(open(inputs["partition_power"]), delimiter="\t"))
    power, cell = rows[0].index("total_w"), rows[0].index("cell")
    sram = next(row for row in rows[1:] if row[cell].startswith("fakeram"))
    sram[power] = str(float(sram[power]) * 10)
    path = folder / "instances.tsv"
    with open(path, "w") as table:
        csv.writer(table, delimiter="\t", lineterminator="\n").writerows(rows)
    return {"reconcile": True, "partition_power": path}, 2, r"ERROR the load is .* mW where the sign-off run drew"


def reconcile_scaled(inputs, folder):
    return {"reconcile": True, "scale": "1.25"}, 2, r"ERROR the sign-off's drop is taken at the workload's own power"


def reconcile_half_bumps(inputs, folder):
    changes, _, _ = half_bumps(inputs, folder)
    return {"reconcile": True, **changes}, 2, r"ERROR .*feed points for VDD, where the sign-off run had"


CASES = [half_bumps, no_vss_sources, off_strap, hot_instance, unknown_instance, missing_power, open_grid, other_outline,
         reconcile_apart, reconcile_no_drop, reconcile_other_abstract, reconcile_partition_power, reconcile_scaled,
         reconcile_half_bumps]


def main():
    parser = argparse.ArgumentParser(description="Runs flat_ir.py on bad inputs made from good ones")
    parser.add_argument("--top-def", required=True)
    parser.add_argument("--partition-def", required=True)
    parser.add_argument("--partition-power", required=True)
    parser.add_argument("--top-power")
    parser.add_argument("--top-stand-in", action="store_true", help="the default without --top-power")
    parser.add_argument("--feed-points", required=True)
    parser.add_argument("--partition-lef", required=True, help="the partition abstract that the top's sign-off run read")
    parser.add_argument("--out", default="build/ir/cases")
    parser.add_argument("cases", nargs="*", help="names of cases to run, default all")
    args = parser.parse_args()
    inputs = {"top_def": args.top_def, "partition_def": args.partition_def, "partition_power": args.partition_power,
              "top_power": args.top_power, "feed_points": args.feed_points, "partition_lef": args.partition_lef}

    passed = failed = 0
    for case in CASES:
        if args.cases and case.__name__ not in args.cases:
            continue
        folder = Path(args.out) / f"ir_{case.__name__}"
        folder.mkdir(parents=True, exist_ok=True)
        if case.__name__.startswith("reconcile") and not args.top_power:
            failed += 1
            print(f"FAIL ir_{case.__name__}: the top alone needs the top's power table (--top-power)")
            continue
        changes, expected_code, expected_line = case(inputs, folder)
        given = {**inputs, **changes}
        command = [sys.executable, str(SCRIPT), "--out", str(folder / "run")]
        if given.get("reconcile"):
            command += ["--reconcile", "--scale", given.get("scale", "1.0"), "--feed-points", str(given["feed_points"])]
            keys = ("top_def", "top_power", "partition_power", "partition_lef", "signoff_report")
        else:
            command += ["--partition-def", str(given["partition_def"]), "--feed-points", str(given["feed_points"])]
            keys = ("top_def", "partition_power", "top_power")
        for key in keys:
            if given.get(key):
                command += [f"--{key.replace('_', '-')}", str(given[key])]
        if not given["top_power"]:
            command.append("--top-stand-in")
        result = subprocess.run(command, capture_output=True, text=True)
        found = re.search(expected_line, result.stdout)
        if result.returncode == expected_code and found:
            passed += 1
            print(f"PASS ir_{case.__name__}: exit {result.returncode}, {found.group(0)}")
        else:
            failed += 1
            print(f"FAIL ir_{case.__name__}: exit {result.returncode}, wanted {expected_code} and '{expected_line}'")
            print("\n".join("    " + line for line in result.stdout.splitlines()[-8:]))
    print(f"{passed} passed, {failed} failed")
    return 1 if failed or not passed else 0


if __name__ == "__main__":
    sys.exit(main())
