#!/usr/bin/env python3
import argparse
import os
import re
import signal
import subprocess
import sys
import time
from pathlib import Path


def file_name(index, name):
    return f"{index:02d}_{re.sub(r'[^a-z0-9]+', '_', name.lower()).strip('_')}.log"


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--logs", required=True, help="folder for one log a step")
    parser.add_argument("steps", nargs="*", help="name, the steps it waits for (comma-separated), command; repeated")
    options = parser.parse_args()
    if not options.steps or len(options.steps) % 3:
        parser.error("steps come in threes: name, the steps it waits for, command")

    # STEPS
    steps = []
    names = set()
    for index in range(0, len(options.steps), 3):
        name, after, command = options.steps[index:index + 3]
        waits = [word.strip() for word in after.split(",") if word.strip()]
        for wait in waits:
            if wait not in names:
                parser.error(f"step '{name}' waits for '{wait}', which is not an earlier step")
        if name in names:
            parser.error(f"step '{name}' is given twice")
        names.add(name)
        steps.append({"name": name, "after": waits, "command": command, "state": "waiting"})

    logs = Path(options.logs)
    logs.mkdir(parents=True, exist_ok=True)
    for old in logs.glob("*.log"):
        old.unlink()
    for index, step in enumerate(steps, 1):
        step["log"] = logs / file_name(index, step["name"])

    # STOP
    # A stopped run ends every step that is still going, with its children.
    def stop(number, frame):
        for step in steps:
            if step["state"] == "running":
                try:
                    os.killpg(step["process"].pid, signal.SIGTERM)
                except ProcessLookupError:
                    pass
        print(f"stopped by signal {number}", flush=True)
        sys.exit(1)

    signal.signal(signal.SIGTERM, stop)
    signal.signal(signal.SIGINT, stop)

    # RUN
    start = time.monotonic()
    state = {step["name"]: step for step in steps}
    while any(step["state"] in ("waiting", "running") for step in steps):
        for step in steps:
            if step["state"] != "waiting":
                continue
            before = [state[wait]["state"] for wait in step["after"]]
            if any(result in ("failed", "not run") for result in before):
                step["state"] = "not run"
                step["reason"] = ", ".join(wait for wait in step["after"] if state[wait]["state"] in ("failed", "not run"))
                print(f"=== {step['name']}: not run, since {step['reason']} did not pass", flush=True)
            elif all(result == "passed" for result in before):
                step["begin"] = time.monotonic()
                step["output"] = open(step["log"], "w")
                step["process"] = subprocess.Popen(["bash", "-c", step["command"]], stdin=subprocess.DEVNULL,
                                                   stdout=step["output"], stderr=subprocess.STDOUT,
                                                   start_new_session=True)
                step["state"] = "running"
                print(f"=== {step['name']}: started at {step['begin'] - start:.0f} s ({step['log']})", flush=True)
        time.sleep(1)
        for step in steps:
            if step["state"] != "running" or step["process"].poll() is None:
                continue
            step["end"] = time.monotonic()
            step["output"].close()
            step["state"] = "passed" if step["process"].returncode == 0 else "failed"
            seconds = step["end"] - step["begin"]
            # Each log is printed whole when its step ends, so that steps
            # running side by side do not mix their lines.
            print(f"=== {step['name']}", flush=True)
            sys.stdout.write(step["log"].read_text(errors="replace"))
            label = "passed" if step["state"] == "passed" else "FAILED"
            print(f"=== {step['name']}: {label} in {seconds:.0f} s", flush=True)

    # SUMMARY
    print(f"\nstep times (s from the start of {Path(sys.argv[0]).name}):")
    print(f"  {'start':>6} {'end':>6} {'time':>6}  result   step")
    for step in steps:
        if "begin" in step:
            print(f"  {step['begin'] - start:6.0f} {step['end'] - start:6.0f} {step['end'] - step['begin']:6.0f}"
                  f"  {step['state']:<8} {step['name']}")
        else:
            print(f"  {'':6} {'':6} {'':6}  {step['state']:<8} {step['name']}")
    print(f"  total {time.monotonic() - start:.0f} s")
    passed = sum(step["state"] == "passed" for step in steps)
    failed = len(steps) - passed
    for step in steps:
        if step["state"] == "failed":
            print(f"failed step: {step['name']}")
        elif step["state"] == "not run":
            print(f"failed step: {step['name']} (not run, since {step['reason']} did not pass)")
    print(f"{passed} passed, {failed} failed")
    sys.exit(1 if failed else 0)


main()
