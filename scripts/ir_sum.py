import argparse
import csv
import json
import re
import sys
from pathlib import Path


class Missing(Exception):
    pass


def read_json(path):
    if not path.is_file():
        raise Missing(f"no report {path}")
    with open(path) as handle:
        return json.load(handle)


def rail_drops(report, path):
    # worst drop of each supply net, in percent of the supply
    ir = report.get("checks", {}).get("ir")
    if not ir or not ir.get("items"):
        raise Missing(f"{path} has no ir check")
    drops = {}
    for item in ir["items"]:
        name = item.get("name", "")
        if not name.startswith("drop/"):
            continue
        match = re.match(r"\s*([0-9.eE+-]+)\s*%", item.get("text", ""))
        if not match:
            raise Missing(f"{path}: {name} gives no drop ({item.get('text', '')!r})")
        drops[name[len("drop/"):]] = float(match.group(1))
    if not drops:
        raise Missing(f"{path} gives no drop figure")
    return drops


def supply_volts(log):
    if not log.is_file():
        raise Missing(f"no analysis log {log}")
    match = re.search(r"Supply voltage\s*:\s*([0-9.eE+-]+)\s*V", log.read_text())
    if not match:
        raise Missing(f"{log} gives no supply voltage")
    return float(match.group(1))


def instance_cells(path):
    if not path.is_file():
        raise Missing(f"no instance table {path}")
    with open(path) as handle:
        return {row["instance"]: row["cell"] for row in csv.DictReader(handle, delimiter="\t")}


def instance_volts(path, instances):
    if not path.is_file():
        raise Missing(f"no voltage map {path}")
    volts = {}
    with open(path) as handle:
        for row in csv.DictReader(handle):
            if row["Instance"] in instances:
                volts[row["Instance"]] = float(row["Voltage"])
    return volts


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("top", type=Path, help="signoff output folder of the top")
    parser.add_argument("partitions", type=Path, nargs="+", help="signoff output folders of the partitions")
    parser.add_argument("--limit", type=float, default=3.0, help="static drop per rail, percent of the supply")
    args = parser.parse_args()

    try:
        top_drops = rail_drops(read_json(args.top / "report.json"), args.top / "report.json")
        levels = {}
        for folder in args.partitions:
            report = read_json(folder / "report.json")
            # A partition's cell is its design's top module; the final
            # revision's runs carry another name (cls_bank_final).
            levels[report.get("top") or report.get("name")] = (folder, rail_drops(report, folder / "report.json"))

        cells = instance_cells(args.top / "power" / "instances.tsv")
        partitions = sorted(name for name, cell in cells.items() if cell in levels)
        unmatched = sorted({cell for cell in cells.values() if cell.startswith("cls_") and cell not in levels})
        if not partitions:
            raise Missing(f"no instance of {', '.join(levels)} in the top")
        if unmatched:
            raise Missing(f"no partition report for {', '.join(unmatched)}")

        # supply of each rail, and the percent base of the power rail
        volts = {rail: supply_volts(args.top / "ir" / f"{rail}.log") for rail in top_drops}
        base = max(volts.values())
        if base <= 0:
            raise Missing("no rail above 0 V")

        rows = []
        for rail in sorted(top_drops):
            at = instance_volts(args.top / "ir" / f"{rail}.voltage.csv", partitions)
            for instance in partitions:
                if instance not in at:
                    raise Missing(f"{rail}.voltage.csv has no voltage at {instance}")
                level = cells[instance]
                folder, drops = levels[level]
                if rail not in drops:
                    raise Missing(f"{folder}/report.json gives no drop on {rail}")
                top = abs(volts[rail] - at[instance]) / base * 100
                rows.append((rail, instance, level, top, drops[rail], top + drops[rail]))
    except Missing as error:
        print(f"ir_sum: {error}")
        print("IR SUM FAIL (input)")
        return 2

    # TABLE
    print(f"{'rail':<5} {'instance':<10} {'level':<11} {'top %':>7} {'level %':>8} {'sum %':>7}")
    over = 0
    for rail, instance, level, top, own, total in rows:
        mark = "" if total <= args.limit else f"  over {args.limit:g}"
        over += total > args.limit
        print(f"{rail:<5} {instance:<10} {level:<11} {top:7.3f} {own:8.3f} {total:7.3f}{mark}")
    for rail in sorted(top_drops):
        worst = max((row for row in rows if row[0] == rail), key=lambda row: row[5])
        print(f"{rail}: worst sum {worst[5]:.3f}% at {worst[1]} (top worst {top_drops[rail]:.3f}%)")
    if over:
        print(f"IR SUM FAIL: {over} of {len(rows)} sums over {args.limit:g}%")
        return 1
    print(f"IR SUM PASS: {len(rows)} sums within {args.limit:g}%")
    return 0


if __name__ == "__main__":
    sys.exit(main())
