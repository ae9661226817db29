#!/usr/bin/env python3
import argparse
import json
import os
import pathlib
import re
import subprocess
import sys

import klayout.db

ROOT = pathlib.Path(__file__).resolve().parent.parent
FLOW_HOME = os.environ.get("FLOW_HOME", "/opt/orfs/flow")
TIMEOUT = 3600

# LEVELS
# The top's views are read with the partition's, which it instantiates eight times.
LEVELS = {
    "credit_bank": {"models": ["slow", "typical", "fast"], "clocks": {"clk"}},
    "daphne_me": {"models": ["slow", "fast"], "clocks": {"clk", "hclk"},
                  "partition": "credit_bank", "copies": 8},
}
EXTRACTIONS = ["slow", "typical", "fast"]
MODES = ["func", "shift"]
PARTITION_RTL_BLACK_BOX = "credit_bank"


class Report:
    def __init__(self):
        self.failures = 0

    def item(self, level, view, passed, text):
        print(f"VIEWS {'PASS' if passed else 'FAIL'}: {level} {view}: {text}", flush=True)
        self.failures += not passed


def flow_variable(level, name, settings=()):
    output = subprocess.run(
        ["make", "--no-print-directory", "-f", f"{FLOW_HOME}/Makefile", f"FLOW_HOME={FLOW_HOME}",
         f"DESIGN_CONFIG={ROOT}/flow/{level}/config.mk", *settings, f"print-{name}"],
        capture_output=True, text=True, check=True, timeout=TIMEOUT).stdout
    if f"{name}:" not in output:
        raise RuntimeError(f"the flow prints no {name} for {level}")
    return output.split(f"{name}:", 1)[1].split()


def view_files(level, folder):
    files = {"gds": f"{level}.gds", "lef": f"{level}.lef", "netlist": f"{level}.v"}
    files |= {f"lib_{corner}": f"{level}_{corner}.lib" for corner in LEVELS[level]["models"]}
    files |= {f"spef_{corner}": f"{level}_{corner}.spef" for corner in EXTRACTIONS}
    files |= {f"sdc_{mode}": f"{level}_{mode}.sdc" for mode in MODES}
    return {view: folder / name for view, name in files.items()}


# RTL PORTS
# The RTL top module's ports, elaborated by read_slang with the cells that the
# RTL instantiates (the SRAM and the clock gate) read from the partition's
# Liberty list, and the partition left a black box at the top.
def rtl_ports(level, liberty, out):
    sources = [ROOT / "rtl/daphne_pkg.sv"] + sorted(set((ROOT / "rtl").glob("*.sv")) - {ROOT / "rtl/daphne_pkg.sv"})
    black_box = [] if level == PARTITION_RTL_BLACK_BOX else ["--blackboxed-module", PARTITION_RTL_BLACK_BOX]
    target = out / f"{level}_rtl.json"
    script = (f"read_liberty -lib {' '.join(liberty)}; "
              f"read_slang {' '.join(map(str, sources))} --top {level} {' '.join(black_box)}; "
              f"select -module {level}; write_json -selected {target}")
    with open(out / f"{level}_rtl.log", "w") as log:
        subprocess.run(["yosys", "-q", "-p", script], stdout=log, stderr=subprocess.STDOUT,
                       check=True, timeout=TIMEOUT)
    module = json.loads(target.read_text())["modules"][level]
    ports = {}
    for name, port in module["ports"].items():
        offset = port.get("offset", 0)
        ports[name] = (port["direction"], sorted(range(offset, offset + len(port["bits"]))))
    return ports


# PORTS OF A VIEW
# Bits are gathered into buses by name, so that each view gives every port a
# direction and a list of bit indices, as the RTL does.
def gather(bits):
    ports = {}
    conflicts = []
    for name, direction in bits:
        match = re.fullmatch(r"(.+)\[(\d+)\]", name)
        base, index = (match.group(1), int(match.group(2))) if match else (name, 0)
        known = ports.setdefault(base, (direction, []))
        if known[0] != direction:
            conflicts.append(base)
        known[1].append(index)
    return {name: (direction, sorted(indices)) for name, (direction, indices) in ports.items()}, conflicts


def compare_ports(reference, ports):
    differences = []
    for name in sorted(set(reference) | set(ports)):
        if name not in ports:
            differences.append(f"missing {name}")
        elif name not in reference:
            differences.append(f"extra {name} ({ports[name][0]}, {len(ports[name][1])} bits)")
        else:
            (want_direction, want_bits), (direction, bits) = reference[name], ports[name]
            if direction != want_direction:
                differences.append(f"{name} is {direction}, the RTL's {want_direction}")
            if bits != want_bits:
                differences.append(f"{name} has {len(bits)} bits from {bits[0]} to {bits[-1]}, "
                                   f"the RTL's {len(want_bits)} from {want_bits[0]} to {want_bits[-1]}")
    return differences


def spef_ports(path):
    """Port names and directions from the SPEF header's name map and PORTS section."""
    names = {}
    ports = []
    section = None
    with open(path) as stream:
        for line in stream:
            line = line.strip()
            if line.startswith("*D_NET"):
                break
            if line.startswith("*NAME_MAP"):
                section = "map"
            elif line.startswith("*PORTS"):
                section = "ports"
            elif line and section == "map":
                key, value = line.split(None, 1)
                names[key] = value.replace("\\", "")
            elif line and section == "ports":
                fields = line.split()
                name = names.get(fields[0], fields[0])
                ports.append((name, {"I": "input", "O": "output", "B": "inout"}[fields[1]]))
    return ports


# OPENROAD SESSIONS
def openroad_session(name, environment, out):
    log = out / f"{name}.log"
    ports = out / f"{name}.tsv"
    ports.unlink(missing_ok=True)
    settings = {key: " ".join(map(str, value)) if isinstance(value, list) else str(value)
                for key, value in environment.items()}
    with open(log, "w") as stream:
        result = subprocess.run(
            ["openroad", "-threads", "1", "-exit", "-no_splash", "-no_init", str(ROOT / "scripts/views_check.tcl")],
            env=os.environ | settings | {"VIEWS_PORTS": str(ports)}, stdout=stream, stderr=subprocess.STDOUT,
            timeout=TIMEOUT)
    return result.returncode, log.read_text(), ports.read_text().splitlines() if ports.exists() else []


def sections(text):
    """{view: (lines, error)} for each view between its begin and end lines."""
    found = {}
    current = None
    for line in text.splitlines():
        if match := re.fullmatch(r"views-check: begin (\S+)", line):
            current = match.group(1)
            found[current] = [[], None, False]
        elif current and (match := re.fullmatch(r"views-check: error (\S+): (.*)", line)):
            found[current][1] = match.group(2)
        elif current and line == f"views-check: end {current}":
            found[current][2] = True
            current = None
        elif current:
            found[current][0].append(line)
    return found


def judge_session(report, level, views, returncode, text, log_name):
    found = sections(text)
    for view in views:
        if view not in found or not found[view][2]:
            report.item(level, view, False, f"not read to its end (session status {returncode}, {log_name})")
            continue
        lines, error, _ = found[view]
        complaints = [line for line in lines if re.match(r"\[(WARNING|ERROR)|Error", line)]
        if error:
            report.item(level, view, False, f"read failed: {error}")
        elif complaints:
            report.item(level, view, False, f"{len(complaints)} warnings or errors on reading, first: {complaints[0]}")
        else:
            report.item(level, view, True, "read in OpenROAD")
    return found


# GDS
# The kit's SRAM has no layout, and the flow streams it as an empty cell
# (GDS_ALLOW_EMPTY); any other empty cell fails.
def check_gds(report, level, path, lef_size, partition_gds, allow_empty):
    layout = klayout.db.Layout()
    layout.read(str(path))
    tops = [cell.name for cell in layout.top_cells()]
    if tops != [level]:
        report.item(level, "gds", False, f"top cells {tops}, not {level} alone")
        return
    top = layout.cell(level)
    box = top.bbox().to_dtype(layout.dbu)
    layers = layout.layer_indexes()
    empty = [cell.name for cell in layout.each_cell()
             if cell.child_cells() == 0 and all(cell.shapes(layer).is_empty() for layer in layers)]
    allowed = [name for name in empty if allow_empty and re.fullmatch(allow_empty, name)]
    empty = [name for name in empty if name not in allowed]
    size = (round(box.width(), 3), round(box.height(), 3))
    if box.empty() or empty:
        report.item(level, "gds", False, f"empty cells {empty[:10]}" if empty else "top cell is empty")
    elif lef_size and size != lef_size:
        report.item(level, "gds", False, f"outline {size[0]} x {size[1]} um, the LEF's {lef_size[0]} x {lef_size[1]}")
    else:
        report.item(level, "gds", True, f"top cell {level}, {size[0]} x {size[1]} um as the LEF, "
                                        f"{layout.cells()} cells, empty only {allowed or 'none'}")
    if not partition_gds:
        return
    partition, copies, partition_path = partition_gds
    cell = layout.cell(partition)
    placed = sum(1 for instance in top.each_inst() if instance.cell.name == partition)
    if cell is None:
        report.item(level, "gds partition", False, f"no cell {partition}")
        return
    own = klayout.db.Layout()
    own.read(str(partition_path))
    reference = own.cell(partition)
    shapes = sum(cell.shapes(layer).size() for layer in layers)
    reference_shapes = sum(reference.shapes(layer).size() for layer in own.layer_indexes())
    text = (f"{partition} placed {placed} times, {cell.child_cells()} child cells and {shapes} shapes of its own, "
            f"{partition}.gds has {reference.child_cells()} and {reference_shapes}")
    passed = placed == copies and shapes > 0 and (cell.child_cells(), shapes) == (reference.child_cells(),
                                                                                  reference_shapes)
    report.item(level, "gds partition", passed, text)


# LEVEL
def check_level(report, level, folder, views_root, substitutes, out):
    settings = LEVELS[level]
    partition = settings.get("partition")
    partition_folder = views_root / partition if partition else None
    files = view_files(level, folder)
    for view, path in files.items():
        if path.name in substitutes:
            files[view] = substitutes[path.name]

    # Presence
    for view, path in files.items():
        present = path.is_file() and path.stat().st_size > 0
        report.item(level, f"{view} file", present,
                    f"{path.name}, {path.stat().st_size} bytes" if present else f"{path} is missing or empty")

    flow_settings = [f"PARTITION={partition_folder}"] if partition else []
    lefs = flow_variable(level, "TECH_LEF") + flow_variable(level, "SC_LEF") + \
        flow_variable(level, "ADDITIONAL_LEFS", flow_settings)
    liberty = flow_variable(level, "SLOW_LIB_FILES", flow_settings)
    missing = [file for file in lefs + liberty if not os.path.isfile(file)]
    if missing:
        report.item(level, "libraries", False, f"missing {missing}")
        return
    try:
        reference = rtl_ports(level, flow_variable(PARTITION_RTL_BLACK_BOX, "SLOW_LIB_FILES"), out)
    except subprocess.CalledProcessError:
        report.item(level, "rtl", False, f"read_slang failed ({level}_rtl.log)")
        return
    print(f"{level}: {len(reference)} RTL ports, {sum(len(bits) for _, bits in reference.values())} bits "
          f"(read_slang of rtl/, top module {level})", flush=True)

    # Abstract and timing models
    models = [item for corner in settings["models"] for item in (corner, files[f"lib_{corner}"])]
    status, text, rows = openroad_session(f"{level}_abstract", {
        "VIEWS_LEVEL": level, "VIEWS_LEFS": lefs, "VIEWS_LIBERTY": [], "VIEWS_LEF": files["lef"],
        "VIEWS_MODELS": models}, out)
    judge_session(report, level, ["lef"] + [f"lib_{corner}" for corner in settings["models"]], status, text,
                  f"{level}_abstract.log")
    lef_size = None
    supplies = set()
    bits = {}
    for row in rows:
        fields = row.split("\t")
        if fields[0] == "lef_size":
            lef_size = (round(float(fields[1]), 3), round(float(fields[2]), 3))
        elif fields[0] == "lef_supply":
            supplies.add(fields[1])
        else:
            bits.setdefault(fields[0], []).append((fields[1], fields[2]))

    # Netlist, parasitics and constraints; each mode in a session of its own
    extractions = [item for corner in EXTRACTIONS for item in (corner, files[f"spef_{corner}"])]
    clocks = {}
    for mode in MODES:
        environment = {"VIEWS_LEVEL": level, "VIEWS_LEFS": lefs, "VIEWS_LIBERTY": liberty,
                       "VIEWS_NETLIST": files["netlist"], "VIEWS_SDC": files[f"sdc_{mode}"], "VIEWS_MODE": mode}
        judged = [f"sdc_{mode}"]
        if mode == MODES[0]:
            environment["VIEWS_SPEFS"] = extractions
            judged = ["netlist"] + [f"spef_{corner}" for corner in EXTRACTIONS] + judged
        status, text, rows = openroad_session(f"{level}_{mode}", environment, out)
        found = judge_session(report, level, judged, status, text, f"{level}_{mode}.log")
        annotation = {}
        for row in rows:
            fields = row.split("\t")
            if fields[0].startswith("clock_"):
                clocks.setdefault(mode, set()).add(fields[1])
            elif fields[0].startswith("annotation_"):
                annotation[fields[0].removeprefix("annotation_")] = fields[1:]
            elif mode == MODES[0]:
                bits.setdefault(fields[0], []).append((fields[1], fields[2]))
        for corner in EXTRACTIONS if mode == MODES[0] else []:
            if corner not in annotation:
                report.item(level, f"spef_{corner} annotation", False, "no annotation report")
                continue
            loaded, partial, unloaded, names = (annotation[corner] + [""])[:4]
            ports, dummies, ties, others = unloaded.split()
            report.item(level, f"spef_{corner} annotation", loaded == partial == "0",
                        f"{loaded} loaded drivers without parasitics{' (' + names + ')' if names else ''}, "
                        f"{partial} partly annotated; left out as they have no load: {ports} input ports, "
                        f"{dummies} clock-tree dummy loads, {ties} tie cells, {others} others")
    for mode in MODES:
        names = clocks.get(mode, set())
        report.item(level, f"sdc_{mode} clocks", names == settings["clocks"],
                    f"clocks {sorted(names)} on the linked netlist, expected {sorted(settings['clocks'])}")

    for corner in EXTRACTIONS:
        if files[f"spef_{corner}"].is_file():
            bits[f"spef_{corner}"] = spef_ports(files[f"spef_{corner}"])

    # Ports against the RTL
    for view in ["lef"] + [f"lib_{corner}" for corner in settings["models"]] + ["netlist"] + \
            [f"spef_{corner}" for corner in EXTRACTIONS]:
        if not bits.get(view):
            report.item(level, f"{view} ports", False, "no ports read")
            continue
        ports, conflicts = gather(bits[view])
        # write_timing_model writes the supply pins as plain inputs.
        left_out = sorted(supplies & set(ports)) if view.startswith("lib_") else []
        for name in left_out:
            del ports[name]
        differences = compare_ports(reference, ports) + [f"{name} has bits of both directions" for name in conflicts]
        note = f", supply pins {' '.join(left_out)} (inputs here) left out" if left_out else ""
        report.item(level, f"{view} ports", not differences,
                    f"ports differ from the RTL: {'; '.join(differences[:6])}" if differences else
                    f"{len(ports)} ports, {sum(len(b) for _, b in ports.values())} bits, as the RTL{note}")

    partition_gds = (partition, settings["copies"], partition_folder / f"{partition}.gds") if partition else None
    if files["gds"].is_file():
        allow_empty = " ".join(flow_variable(level, "GDS_ALLOW_EMPTY"))
        check_gds(report, level, files["gds"], lef_size, partition_gds, allow_empty)


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--views", required=True, help="folder with one subfolder of views a level")
    parser.add_argument("--out", required=True)
    parser.add_argument("--level", action="append", choices=sorted(LEVELS))
    parser.add_argument("--substitute", action="append", default=[], metavar="NAME=PATH",
                        help="read PATH in place of the view file NAME")
    arguments = parser.parse_args()
    views = pathlib.Path(arguments.views).resolve()
    out = pathlib.Path(arguments.out).resolve()
    out.mkdir(parents=True, exist_ok=True)
    substitutes = dict((name, pathlib.Path(path).resolve()) for name, path in
                       (item.split("=", 1) for item in arguments.substitute))
    report = Report()
    for level in arguments.level or list(LEVELS):
        check_level(report, level, views / level, views, substitutes, out)
    if report.failures:
        print(f"VIEWS CHECK FAIL: {report.failures} items failed")
        sys.exit(1)
    print("VIEWS CHECK PASS")


if __name__ == "__main__":
    main()
