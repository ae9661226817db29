#!/usr/bin/env python3
import argparse
import concurrent.futures
import os
import pathlib
import re
import subprocess
import sys

sys.path.insert(0, str(pathlib.Path(__file__).resolve().parent))
from flat_timing import PARTITION, PROCESS_CORNERS, SDC, SRAM, TOP, liberty_files, write_netlist  # noqa: E402

PARTITION_SDC = "constraints/credit_bank.sdc"
PORT_TO_ROOT_PS = 60.0
ROOT_TO_PIN_PS = 170.0
PIN_TO_REGISTER_PS = 300.0


def session(name, settings, out):
    log = out / f"{name}.log"
    with open(log, "w") as stream:
        result = subprocess.run(["sta", "-no_splash", "-exit", "scripts/clock_segments.tcl"],
                                env=os.environ | settings, stdout=stream, stderr=subprocess.STDOUT)
    lines = [line for line in log.read_text().splitlines() if line.startswith("segment ")]
    if result.returncode != 0 or not lines:
        raise RuntimeError(f"the {name} session stopped ({result.returncode}); see {log}")
    return lines


def main():
    parser = argparse.ArgumentParser(description="Clock insertion by segment across both levels.")
    parser.add_argument("--top-database", required=True)
    parser.add_argument("--partition-database", required=True)
    parser.add_argument("--top-spef", required=True, help="{corner} stands for slow or fast, {CORNER} for SS or FF")
    parser.add_argument("--partition-spef", required=True)
    parser.add_argument("--out", default="build/checks/clock_segments")
    parser.add_argument("--jobs", type=int, default=2)
    arguments = parser.parse_args()
    out = pathlib.Path(arguments.out)
    out.mkdir(parents=True, exist_ok=True)

    netlists = {}
    for level, database in ((TOP, arguments.top_database), (PARTITION, arguments.partition_database)):
        netlists[level] = out / f"{level}.v"
        written, log = write_netlist(pathlib.Path(database), netlists[level], out / f"{level}_netlist.log")
        if not written:
            raise RuntimeError(f"no {level} netlist from {database}:\n{log}")

    flow_home = os.environ.get("FLOW_HOME", "/opt/orfs/flow")
    common = {"SEGMENT_PARTITION": PARTITION, "SEGMENT_SRAM": SRAM, "SEGMENT_SDC": SDC}
    spef = {}
    for corner in PROCESS_CORNERS:
        for level, pattern in ((TOP, arguments.top_spef), (PARTITION, arguments.partition_spef)):
            spef[level, corner] = pattern.replace("{corner}", corner).replace("{CORNER}", PROCESS_CORNERS[corner])
    liberty = {corner: " ".join(liberty_files(flow_home, corner)) for corner in PROCESS_CORNERS}

    # FLAT SESSIONS
    results = {}
    with concurrent.futures.ThreadPoolExecutor(max_workers=arguments.jobs) as pool:
        for corner in PROCESS_CORNERS:
            settings = common | {
                "SEGMENT_CORNER": corner, "SEGMENT_LIBERTY": liberty[corner], "SEGMENT_TOP": TOP,
                "SEGMENT_NETLISTS": f"{netlists[PARTITION]} {netlists[TOP]}",
                "SEGMENT_TOP_SPEF": spef[TOP, corner], "SEGMENT_PARTITION_SPEF": spef[PARTITION, corner]}
            results["flat", corner] = pool.submit(session, f"flat_{corner}", settings, out)
        flat = {corner: results["flat", corner].result() for corner in PROCESS_CORNERS}

        # PARTITION ALONE
        # Read with its own SDC, as its sign-off reads it, for the wire delay
        # from its port to the port's loads and for its own register arrivals.
        for corner in PROCESS_CORNERS:
            settings = common | {
                "SEGMENT_CORNER": corner, "SEGMENT_LIBERTY": liberty[corner], "SEGMENT_TOP": PARTITION,
                "SEGMENT_NETLISTS": str(netlists[PARTITION]), "SEGMENT_TOP_SPEF": "", "SEGMENT_SDC": PARTITION_SDC,
                "SEGMENT_PARTITION_SPEF": spef[PARTITION, corner]}
            results["alone", corner] = pool.submit(session, f"partition_{corner}", settings, out)
        alone = {key: future.result() for key, future in results.items() if key[0] != "flat"}

    report = []
    over = []
    for corner in PROCESS_CORNERS:
        report += [f"{corner}: raw lines"] + flat[corner] + alone["alone", corner]
    for corner in PROCESS_CORNERS:
        text = "\n".join(flat[corner])
        root = float(re.search(r"port to root ([0-9.]+) ps", text).group(1))
        wire = {load: float(time) for load, time in
                re.findall(rf"segment {corner} {PARTITION} port load (\S+) at ([-0-9.]+) ps", "\n".join(alone["alone", corner]))}
        own = {kind: [float(value) for value in re.search(
            rf"segment {corner} {PARTITION} {kind} from port: (\S+) (\S+) (\S+)", "\n".join(alone["alone", corner])).groups()]
            for kind in ("flop", "sram")}
        report += ["", f"{corner} ({PROCESS_CORNERS[corner]}), late rising arrivals in ps; the pin is the flat arrival at"
                   f" the port's loads less their wire delay in the partition alone",
                   f"{'instance':<10} {'port-root':>9} {'root-pin':>9} {'pin':>7} {'flops from pin':>16}"
                   f" {'SRAMs from pin':>16} {'registers from port':>20}"]
        lows, highs, pins = [], [], []
        for instance in sorted(set(re.findall(rf"segment {corner} (u_\S+) port load", text))):
            loads = re.findall(rf"segment {corner} {re.escape(instance)} port load (\S+) at ([-0-9.]+) ps", text)
            pin = sum(float(time) - wire[load] for load, time in loads) / len(loads)
            flop = [float(value) for value in re.search(
                rf"segment {corner} {re.escape(instance)} flop from port: (\S+) (\S+) (\S+)", text).groups()]
            sram = [float(value) for value in re.search(
                rf"segment {corner} {re.escape(instance)} sram from port: (\S+) (\S+) (\S+)", text).groups()]
            low, high = min(flop[0], sram[0]), max(flop[1], sram[1])
            lows.append(low)
            highs.append(high)
            pins.append(pin)
            report.append(f"{instance:<10} {root:>9.1f} {pin - root:>9.1f} {pin:>7.1f}"
                          f" {flop[0] - pin:>7.1f} to {flop[1] - pin:>5.1f} {sram[0] - pin:>7.1f} to {sram[1] - pin:>5.1f}"
                          f" {low:>11.1f} to {high:>5.1f}")
            if corner == "slow":
                for name, value, limit in (("port to root", root, PORT_TO_ROOT_PS), ("root to pin", pin - root, ROOT_TO_PIN_PS),
                                           ("pin to register", high - pin, PIN_TO_REGISTER_PS)):
                    if value > limit:
                        over.append(f"{corner} {instance}: {name} {value:.1f} ps over {limit:g} ps")
        top = re.search(r"top: flops (\S+) to (\S+) \(mean (\S+)\)", text).groups()
        report += [f"{'alone':<10} {'':>9} {'':>9} {0.0:>7.1f} {own['flop'][0]:>7.1f} to {own['flop'][1]:>5.1f}"
                   f" {own['sram'][0]:>7.1f} to {own['sram'][1]:>5.1f}   (partition alone, its own SDC)",
                   f"partition pins {min(pins):.1f} to {max(pins):.1f} ps (spread {max(pins) - min(pins):.1f});"
                   f" partition registers {min(lows):.1f} to {max(highs):.1f} ps (spread {max(highs) - min(lows):.1f});"
                   f" top flops {top[0]} to {top[1]} ps, mean {top[2]}"]
    report += [f"over budget (slow): {item}" for item in over] or ["over budget (slow): none"]
    (out / "segments.txt").write_text("\n".join(report) + "\n")
    print("\n".join(report))
    return 0


if __name__ == "__main__":
    sys.exit(main())
