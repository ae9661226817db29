#!/usr/bin/env python3
import argparse
import json
import math
import re
import sys

LIMIT_PCT = 3.0

# Item text of the ir check, for example "0.41235 % (at most 0.5), 2.6 mV at u_x (10.2, 30.4)".
DROP_TEXT = re.compile(r"^(?P<pct>[-+0-9.eE]+) % \(at most (?P<bar>[-+0-9.eE]+)\), (?P<mv>[-+0-9.eE]+) mV at (?P<where>.+)$")


class Missing(Exception):
    pass


def rail_drops(path):
    """The level's name and its worst drop per rail, {net: (percent, millivolts, where)}."""
    try:
        with open(path) as stream:
            report = json.load(stream)
    except FileNotFoundError:
        raise Missing(f"{path} is missing")
    except json.JSONDecodeError as error:
        raise Missing(f"{path} is no JSON report ({error})")
    name = report.get("name")
    ir = report.get("checks", {}).get("ir")
    if not name:
        raise Missing(f"{path} names no design")
    if ir is None:
        left_out = "ir" in report.get("not_run", [])
        raise Missing(f"{path} has no ir check" + (", since the run left it out" if left_out else ""))
    if ir.get("status") not in ("pass", "fail", "open"):
        raise Missing(f"the ir check of {name} has status {ir.get('status')}: {'; '.join(ir.get('notes', []))}")

    drops = {}
    for item in ir.get("items", []):
        if not item.get("name", "").startswith("drop/"):
            continue
        net = item["name"].split("/", 1)[1]
        found = DROP_TEXT.match(item.get("text", ""))
        if item.get("status") == "error" or not found:
            raise Missing(f"{name} has no drop for {net}: {item.get('text', '')!r}")
        drops[net] = (float(found["pct"]), float(found["mv"]), found["where"])
    if not drops:
        raise Missing(f"the ir check of {name} gives no drop per rail")

    # The figure is the worst rail, so it also shows that every rail was measured.
    figure = report.get("figures", {}).get("ir_drop_pct")
    worst = max(pct for pct, _, _ in drops.values())
    if figure is None:
        raise Missing(f"{name} has no figure ir_drop_pct, so not every rail was measured")
    if not math.isclose(figure, worst, rel_tol=1e-3, abs_tol=1e-4):
        raise Missing(f"{name} gives ir_drop_pct {figure}, but its worst rail reads {worst}")
    return name, drops


def main():
    parser = argparse.ArgumentParser(description="Sums the static IR drop of the top and the partition per rail.")
    parser.add_argument("top", help="the top's report.json")
    parser.add_argument("partition", help="the partition's report.json")
    arguments = parser.parse_args()

    failures = []
    levels = []
    for path in (arguments.top, arguments.partition):
        try:
            name, drops = rail_drops(path)
        except Missing as error:
            failures.append(str(error))
            continue
        levels.append((name, drops))
        rails = ", ".join(f"{net} {pct:.3f}% ({mv:.3g} mV at {where})" for net, (pct, mv, where) in sorted(drops.items()))
        print(f"{name} ({path}): {rails}")

    sums = {}
    if len(levels) == 2:
        (top_name, top), (partition_name, partition) = levels
        if top_name == partition_name:
            failures.append(f"both reports are of {top_name}")
        for net in sorted(top.keys() ^ partition.keys()):
            failures.append(f"rail {net} is in the report of {top_name if net in top else partition_name} only")
        for net in sorted(top.keys() & partition.keys()):
            sums[net] = top[net][0] + partition[net][0]
            print(f"{net}: {top[net][0]:.3f}% ({top_name}) + {partition[net][0]:.3f}% ({partition_name})"
                  f" = {sums[net]:.3f}% ({top[net][1] + partition[net][1]:.3g} mV)")
            if sums[net] > LIMIT_PCT:
                failures.append(f"{net} drops {sums[net]:.3f}% over both levels, limit {LIMIT_PCT:g}%")

    if failures:
        for failure in failures:
            print(f"IR SUM FAIL: {failure}")
        return 1
    net = max(sums, key=sums.get)
    print(f"IR SUM PASS: worst rail {net} {sums[net]:.3f}% over both levels (limit {LIMIT_PCT:g}%)")
    return 0


if __name__ == "__main__":
    sys.exit(main())
