#!/usr/bin/env python3
# ============================================================================
# sby_result.py  Verdict of a formal run against its expectation
# ============================================================================

import argparse
import pathlib
import re
import sys
import xml.etree.ElementTree as ElementTree

COUNTERS = ("group", "load", "drop", "stall")
CHECKS   = ("reset_to_zero", "clear_over_event", "saturation", "no_wrap", "next_value")


def fail(message):
    sys.exit("sby_result: " + message)


parser = argparse.ArgumentParser()
parser.add_argument("expect", choices=("proof", "counterexample"))
parser.add_argument("run_dir", type=pathlib.Path)
parser.add_argument("--property", action="append", default=[],
                    help="an assertion that the counterexample has to break")
arguments = parser.parse_args()
run_dir = arguments.run_dir

# Status and property list
status_file = run_dir / "status"
if not status_file.is_file():
    fail(f"no status in {run_dir}, the run did not finish")
status = status_file.read_text().split()
if not status:
    fail(f"empty status in {run_dir}")

reports = sorted(run_dir.glob("*.xml"))
if len(reports) != 1:
    fail(f"expected one JUnit report in {run_dir}, found {len(reports)}")
properties = {case.get("id") for case in ElementTree.parse(reports[0]).iter("testcase")
              if case.get("type") == "ASSERT"}
expected = {f"u_props.u_{counter}.{check}" for counter in COUNTERS for check in CHECKS}
missing = sorted(expected - properties)
if missing:
    fail(f"{len(missing)} assertions missing from the model: {', '.join(missing)}")

# Proof
if arguments.expect == "proof":
    if status[0] != "PASS":
        fail(f"status {status[0]}, not PASS")
    log = (run_dir / "logfile.txt").read_text()
    if "successful proof by k-induction" not in log:
        fail("no k-induction proof in logfile.txt")
    print(f"PASS {len(properties)} assertions proved by k-induction in {run_dir}")
    sys.exit(0)

# Counterexample
if status[0] != "FAIL":
    fail(f"status {status[0]}, not FAIL")
basecase = run_dir / "engine_0" / "logfile_basecase.txt"
if not basecase.is_file():
    fail(f"no base case log in {run_dir}")
broken = set(re.findall(r"Assert failed in \S+: (\S+)", basecase.read_text()))
traces = sorted(path.name for path in (run_dir / "engine_0").glob("trace*.vcd")
                if not path.name.startswith("trace_induct"))
if not traces:
    fail("no counterexample trace from the base case")
unbroken = [name for name in arguments.property if name not in broken]
if unbroken:
    fail(f"no counterexample breaks {', '.join(unbroken)}")
for name in sorted(broken):
    print(f"counterexample breaks {name}")
print(f"FAIL as expected: {len(broken)} assertions broken from a base case, traces {' '.join(traces)}")
