#!/usr/bin/env python3
import argparse
import concurrent.futures
import csv
import os
import pathlib
import subprocess
import sys

TOP = "daphne_me"
PARTITION = "credit_bank"
PARTITIONS = 8
SRAM = "fakeram_256x128"
SRAMS = 32
SDC = "constraints/daphne_me.sdc"
PARTITION_CONFIG = "flow/credit_bank/config.mk"
MODES = ("func", "shift")
CORNERS = {"slow": "SLOW_LIB_FILES", "fast": "FAST_LIB_FILES"}
PROCESS_CORNERS = {"slow": "SS", "fast": "FF"}
INSERTION_LIMIT_PS = 595.0
SKEW_LIMIT_PS = 100.0
SESSION_TIMEOUT_S = 3600

# Taps, fill and decap have no Liberty view, so they stay out of the netlist.
WRITE_NETLIST = r"""
read_db $::env(FLAT_DATABASE)
set block [ord::get_db_block]
set removed {}
foreach master [lsort -unique [lmap inst [$block getInsts] {$inst getMaster}]] {
  set signals 0
  foreach mterm [$master getMTerms] {
    incr signals [expr {[$mterm getSigType] ni {POWER GROUND}}]
  }
  if {!$signals || [$master isFiller] || [$master getType] eq "CORE_WELLTAP"} {
    lappend removed [$master getName]
  }
}
write_verilog -remove_cells $removed $::env(FLAT_NETLIST)
puts "block [$block getName], left out [join $removed {, }]"
"""


def liberty_files(flow_home, corner):
    """The partition flow's Liberty list of the corner, which holds the SRAM's view and no partition view."""
    variable = CORNERS[corner]
    output = subprocess.run(
        ["make", "--no-print-directory", "-f", f"{flow_home}/Makefile", f"FLOW_HOME={flow_home}",
         f"DESIGN_CONFIG={pathlib.Path(PARTITION_CONFIG).resolve()}", f"print-{variable}"],
        capture_output=True, text=True, check=True).stdout
    files = output.split(f"{variable}:", 1)[1].split()
    missing = [file for file in files if not os.path.isfile(file)]
    if missing or not any(pathlib.Path(file).name == f"{SRAM}.lib" for file in files):
        raise RuntimeError(f"the {corner} Liberty list lacks {missing or SRAM}")
    return files


def write_netlist(database, netlist, log):
    netlist.unlink(missing_ok=True)
    with open(log, "w") as stream:
        result = subprocess.run(["openroad", "-threads", "1", "-exit", "-no_splash", "-no_init", "/dev/stdin"],
                                input=WRITE_NETLIST, env=os.environ | {"FLAT_DATABASE": str(database),
                                                                      "FLAT_NETLIST": str(netlist)},
                                stdout=stream, stderr=subprocess.STDOUT, text=True)
    text = pathlib.Path(log).read_text()
    return result.returncode == 0 and netlist.is_file(), text


def run_session(mode, corner, settings, folder):
    folder.mkdir(parents=True, exist_ok=True)
    (folder / "figures.tsv").unlink(missing_ok=True)
    environment = os.environ | settings | {"FLAT_MODE": mode, "FLAT_CORNER": corner, "FLAT_REPORTS": str(folder)}
    with open(folder / "sta.log", "w") as log:
        try:
            result = subprocess.run(["sta", "-no_splash", "-exit", "scripts/flat_timing.tcl"], env=environment,
                                    stdout=log, stderr=subprocess.STDOUT, timeout=SESSION_TIMEOUT_S)
            status = result.returncode
        except subprocess.TimeoutExpired:
            status = "timeout"
    figures = {}
    if (folder / "figures.tsv").is_file():
        for row in csv.reader(open(folder / "figures.tsv"), delimiter="\t"):
            figures[row[0]] = (row[1], row[2] if len(row) > 2 else "")
    return status, figures


def number(figures, name):
    value = figures.get(name, ("",))[0]
    try:
        return float(value)
    except ValueError:
        return None


def clock_pins(folder):
    """{level: (least late arrival, greatest late arrival, its pin)} from the session's pin table."""
    levels = {}
    with open(folder / "clock_pins.tsv") as stream:
        for row in csv.DictReader(stream, delimiter="\t"):
            if row["late_ps"] == "":
                continue
            late = float(row["late_ps"])
            low, high, pin = levels.get(row["level"], (late, late, row["pin"]))
            levels[row["level"]] = (min(low, late), max(high, late), row["pin"] if late >= high else pin)
    return levels


def main():
    parser = argparse.ArgumentParser(description="Flat timing of the top with every partition instance.")
    parser.add_argument("--top-database", required=True)
    parser.add_argument("--partition-database", required=True)
    parser.add_argument("--top-spef", default="", help="{corner} stands for slow or fast, {CORNER} for SS or FF")
    parser.add_argument("--partition-spef", default="", help="{corner} stands for slow or fast, {CORNER} for SS or FF")
    parser.add_argument("--without-parasitics", action="store_true",
                        help="run even where a SPEF is missing; the run then fails")
    parser.add_argument("--out", default="build/checks/flat")
    parser.add_argument("--jobs", type=int, default=2)
    arguments = parser.parse_args()

    out = pathlib.Path(arguments.out)
    out.mkdir(parents=True, exist_ok=True)
    failures = []
    lines = [f"Flat timing of {TOP} with its {PARTITION} instances, {', '.join(MODES)} at {', '.join(CORNERS)}", ""]

    def say(line=""):
        print(line, flush=True)
        lines.append(line)

    # INPUTS
    databases = {TOP: pathlib.Path(arguments.top_database), PARTITION: pathlib.Path(arguments.partition_database)}
    for level, database in databases.items():
        if not database.is_file():
            failures.append(f"{level} database {database} is missing")
    spefs = {}
    for corner in CORNERS:
        for level, pattern in ((TOP, arguments.top_spef), (PARTITION, arguments.partition_spef)):
            path = pattern.replace("{corner}", corner).replace("{CORNER}", PROCESS_CORNERS[corner])
            if path and os.path.isfile(path):
                spefs[level, corner] = path
                continue
            spefs[level, corner] = ""
            failures.append(f"parasitics missing for {level} at {corner}: {path or 'no SPEF given'}")
    if failures and not (arguments.without_parasitics and all(database.is_file() for database in databases.values())):
        for failure in failures:
            print(f"FLAT TIMING FAIL: {failure}")
        return 1
    if failures:
        say("parasitics missing: " + ", ".join(f"{level} {corner}" for (level, corner), path in spefs.items() if not path)
            + "; their nets are timed without wire parasitics")

    # NETLISTS
    netlists = {}
    unwritten = []
    for level, database in databases.items():
        netlists[level] = out / "netlist" / f"{level}.v"
        netlists[level].parent.mkdir(exist_ok=True)
        written, log = write_netlist(database, netlists[level], out / "netlist" / f"{level}.log")
        if not written or f"block {level}," not in log:
            unwritten.append(f"no {level} netlist was written from {database}; see {out}/netlist/{level}.log")
        say(f"{level}: netlist {netlists[level]} from {database}")
    for corner in CORNERS:
        say(f"parasitics at {corner}: {TOP} {spefs[TOP, corner] or 'missing'}, "
            f"{PARTITION} {spefs[PARTITION, corner] or 'missing'} (read for each instance)")
    if unwritten:
        for failure in failures + unwritten:
            print(f"FLAT TIMING FAIL: {failure}")
        return 1

    # SESSIONS
    # One corner per session, so that no clock latency mixes two corners.
    flow_home = os.environ.get("FLOW_HOME", "/opt/orfs/flow")
    sessions = {}
    with concurrent.futures.ThreadPoolExecutor(max_workers=arguments.jobs) as pool:
        for corner in CORNERS:
            settings = {
                "FLAT_LIBERTY": " ".join(liberty_files(flow_home, corner)),
                "FLAT_NETLISTS": " ".join(str(netlists[level]) for level in (PARTITION, TOP)),
                "FLAT_TOP": TOP, "FLAT_PARTITION": PARTITION, "FLAT_SRAM": SRAM, "FLAT_SDC": SDC,
                "FLAT_TOP_SPEF": spefs[TOP, corner], "FLAT_PARTITION_SPEF": spefs[PARTITION, corner]}
            for mode in MODES:
                sessions[mode, corner] = pool.submit(run_session, mode, corner, settings, out / f"{mode}_{corner}")

    # JUDGEMENT
    say()
    say(f"{'mode':<6} {'corner':<6} {'setup WNS':>10} {'setup TNS':>11} {'hold WNS':>9} {'hold TNS':>10}"
        f" {'insertion':>10} {'skew':>7}  (ps; insertion and skew from late arrivals)")
    levels_by_session = {}
    boundary = {}
    instances = []
    for (mode, corner), future in sessions.items():
        status, figures = future.result()
        where = f"{mode} {corner}"
        folder = out / f"{mode}_{corner}"
        if status != 0 or "done" not in figures:
            failures.append(f"the {where} session stopped ({status}); see {folder}/sta.log")
            say(f"{mode:<6} {corner:<6} stopped")
            continue

        if number(figures, "unlinked_cells"):
            failures.append(f"{where}: {figures['unlinked_cells'][0]} cells have no Liberty view"
                            f" ({figures['unlinked_cells'][1]})")
        instances = figures["partition_instances"][1].split()
        if len(instances) != PARTITIONS:
            failures.append(f"{where}: {len(instances)} {PARTITION} instances, {PARTITIONS} expected")
        if spefs[TOP, corner] or spefs[PARTITION, corner]:
            for name in ("unannotated_drivers", "partially_unannotated_drivers"):
                count = number(figures, name)
                if count is None or count > 0:
                    failures.append(f"{where}: {name.replace('_', ' ')} {count if count is not None else 'not read'};"
                                    f" see {folder}/parasitics.rpt")

        slacks = [number(figures, name) for name in ("setup_wns", "setup_tns", "hold_wns", "hold_tns")]
        if None in slacks:
            failures.append(f"{where}: slack not reported; see {folder}/sta.log")
        else:
            for check, worst, total in (("setup", slacks[0], slacks[1]), ("hold", slacks[2], slacks[3])):
                if worst < 0:
                    failures.append(f"{where}: {check} WNS {worst:.1f} ps, TNS {total:.1f} ps")

        if number(figures, "clock_flops") in (None, 0):
            failures.append(f"{where}: no flop on clk was found")
        if number(figures, "clock_srams") != SRAMS:
            failures.append(f"{where}: {figures.get('clock_srams', ('none',))[0]} SRAM clock pins, {SRAMS} expected")
        for kind in ("flops", "srams"):
            if number(figures, f"clock_unclocked_{kind}") != 0:
                failures.append(f"{where}: {figures.get(f'clock_unclocked_{kind}', ('some',))[0]}"
                                f" {'flop' if kind == 'flops' else 'SRAM'} clock pins have no rising clk arrival")
        levels = clock_pins(folder)
        insertion = skew = None
        if levels:
            levels_by_session[mode, corner] = levels
            insertion, _, worst_pin = max((high, level, pin) for level, (low, high, pin) in levels.items())
            skew = insertion - min(low for low, _, _ in levels.values())
            if insertion > INSERTION_LIMIT_PS:
                failures.append(f"{where}: insertion delay {insertion:.1f} ps at {worst_pin},"
                                f" limit {INSERTION_LIMIT_PS:g} ps")
            if skew > SKEW_LIMIT_PS:
                failures.append(f"{where}: skew {skew:.1f} ps over both levels, limit {SKEW_LIMIT_PS:g} ps")
        else:
            failures.append(f"{where}: no clock pin has an arrival of clk")
        shown = [f"{value:>{width}.1f}" if value is not None else f"{'-':>{width}}"
                 for value, width in zip(slacks + [insertion, skew], (10, 11, 9, 10, 10, 7))]
        say(f"{mode:<6} {corner:<6} " + " ".join(shown))

        negative = []
        for instance in instances:
            value = number(figures, f"boundary_hold_{instance}")
            boundary[instance, mode, corner] = value
            if value is None:
                failures.append(f"{where}: no timed path across the ports of {instance}")
            elif value < 0:
                negative.append((value, instance, figures[f"boundary_hold_{instance}"][1]))
        if negative:
            value, instance, pin = min(negative)
            failures.append(f"{where}: hold across the partition ports fails in {len(negative)} of {len(instances)}"
                            f" instances, worst {value:.1f} ps in {instance} (at {pin})")

    # CLOCK ARRIVAL BY LEVEL
    if levels_by_session:
        say()
        say("clock arrival by level, least to greatest late arrival (ps)")
        names = sorted({level for levels in levels_by_session.values() for level in levels}, key=lambda name: (name != "top", name))
        say(f"{'level':<10}" + "".join(f" {mode + ' ' + corner:>16}" for mode, corner in levels_by_session))
        for name in names:
            cells = [levels.get(name) for levels in levels_by_session.values()]
            say(f"{name:<10}" + "".join(f" {f'{cell[0]:.0f} to {cell[1]:.0f}' if cell else '-':>16}" for cell in cells))

    # HOLD ACROSS THE PARTITION PORTS
    if boundary and instances:
        say()
        say("worst hold slack on paths across the partition ports (ps)")
        columns = [(mode, corner) for mode, corner in sessions if (instances[0], mode, corner) in boundary]
        say(f"{'instance':<10}" + "".join(f" {mode + ' ' + corner:>12}" for mode, corner in columns))
        for instance in instances:
            values = [boundary.get((instance, mode, corner)) for mode, corner in columns]
            say(f"{instance:<10}" + "".join(f" {value:>12.1f}" if value is not None else f" {'none':>12}" for value in values))

    # VERDICT
    say()
    for failure in failures:
        say(f"FLAT TIMING FAIL: {failure}")
    if not failures:
        worst_setup = min(number(future.result()[1], "setup_wns") for future in sessions.values())
        worst_hold = min(number(future.result()[1], "hold_wns") for future in sessions.values())
        insertion = max(high for levels in levels_by_session.values() for _, high, _ in levels.values())
        skew = max(max(high for _, high, _ in levels.values()) - min(low for low, _, _ in levels.values())
                   for levels in levels_by_session.values())
        say(f"FLAT TIMING PASS: setup WNS {worst_setup:.1f} ps, hold WNS {worst_hold:.1f} ps,"
            f" hold across the partition ports {min(boundary.values()):.1f} ps,"
            f" insertion delay {insertion:.1f} ps (limit {INSERTION_LIMIT_PS:g}), skew {skew:.1f} ps"
            f" (limit {SKEW_LIMIT_PS:g}), in every mode and corner")
    (out / "summary.txt").write_text("\n".join(lines) + "\n")
    print(f"summary in {out}/summary.txt, reports in {out}/MODE_CORNER/")
    return 1 if failures else 0


if __name__ == "__main__":
    sys.exit(main())
