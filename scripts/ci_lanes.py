#!/usr/bin/env python3
# ============================================================================
# ci_lanes.py  Run the CI steps side by side and count the results
# ============================================================================

import argparse
import os
import signal
import subprocess
import sys
import time

# ============================================================================
# Step table
# ============================================================================
# Each step is one make goal, with the thread counts that it reads pinned on
# the command line and the largest of them as its cores, since its commands
# run one after another. The steps running at once never hold more than
# --cores. A step starts once
# the steps that it follows have ended, in the table's order where several
# are ready. Every target that two steps could both build is built first by
# a step that both follow, so two makes never build the same target at once.

# Synthesis and layout keep the four threads with which the released
# layouts are rebuilt byte for byte
LAYOUT = "LAYOUT_THREADS=4 SYNTH_THREADS=4"


class Step:
    def __init__(self, name, cores, variables="", after=()):
        self.name = name
        self.cores = cores
        self.variables = variables.split()
        self.after = list(after)


STEPS = [
    # Testbench with coverage and mutants, the longest step. Seven threads
    # leave room for the layout chain and the early sign-off beside it.
    Step("bench", 7, "BENCH_THREADS=7 THREADS=4"),

    # Copies of rev C's and stepping A1's sources, made by their first
    # readers, which are short
    Step("revc-proof", 1),
    Step("model-fold-a1", 1),

    # Rev A's layout: the stage partition through placement, then the scale
    # partition, both routed with their views, and the top placed
    Step("place-wdec_stage", 4, LAYOUT),
    Step("place-wdec", 4, LAYOUT, after=["place-wdec_stage"]),

    # The top routed, rev B on rev A's final database, rev C on rev B's
    Step("route", 4, LAYOUT, after=["place-wdec"]),
    Step("route-wdec_revb", 4, LAYOUT, after=["route"]),
    Step("route-wdec_revc", 4, LAYOUT + " EQCHECK_THREADS=4", after=["route-wdec_revb", "revc-proof"]),

    # The folded derivative's sources are copied by its testbench, and its
    # top is placed over rev A's partition views
    Step("bench-fold", 4, "BENCH_THREADS=4"),
    Step("bench-fold-negative", 4, "FOLD_NEGATIVE_JOBS=4", after=["bench-fold"]),

    # Readers of rev A's placed and routed layouts, the early sign-off of
    # its three levels first
    Step("early", 4, "THREADS=4", after=["place-wdec"]),
    Step("place-wdec_fold", 4, LAYOUT, after=["bench-fold", "place-wdec"]),
    Step("floorplan-check-fold", 4, LAYOUT, after=["place-wdec_fold"]),
    Step("floorplan-check-fold-negative", 4, LAYOUT, after=["place-wdec_fold"]),
    Step("bumps-check-fold", 1, after=["place-wdec_fold"]),
    Step("floorplan-check-wdec_stage", 4, LAYOUT, after=["place-wdec_stage"]),
    Step("equivalence-placed-wdec_stage", 4, "EQCHECK_THREADS=4", after=["place-wdec_stage"]),
    Step("scan-shift", 1, "SCAN_THREADS=1", after=["place-wdec"]),
    Step("reset-x", 2, "SIM_THREADS=2", after=["place-wdec"]),
    Step("bumps-check", 1, after=["place-wdec"]),
    Step("slvt-share", 1, after=["route"]),

    # Readers of rev C's sources
    Step("bench-revc", 4, "BENCH_THREADS=4", after=["revc-proof"]),
    Step("bench-1200", 4, "BENCH_THREADS=4", after=["revc-proof"]),
    Step("place-wdec_stage_1200", 4, LAYOUT, after=["revc-proof"]),
    Step("floorplan-check-wdec_stage_1200", 4, LAYOUT, after=["place-wdec_stage_1200"]),
    Step("revc-proof-mutants", 1, after=["revc-proof"]),
    Step("revc-equivalence", 3, "REVC_EQUIV_THREADS=3", after=["revc-proof"]),

    # Readers of stepping A1's sources
    Step("bench-fold-a1", 4, "BENCH_THREADS=4", after=["model-fold-a1"]),
    Step("early-fold-a1", 4, "THREADS=4 SYNTH_THREADS=4", after=["model-fold-a1"]),

    # Steps that build nothing that another step builds
    Step("units", 3, "UNITS_THREADS=3"),
    Step("bench-checks", 2, "SIM_THREADS=2"),
    Step("model", 1),
    Step("cases", 1),
    Step("constraints-check-1200", 1),
    Step("constraints-check-1200-negative", 1),
    Step("revc-proof-frozen", 1),
]

# ============================================================================
# Runner
# ============================================================================

def parse_arguments():
    parser = argparse.ArgumentParser(description="Run make goals side by side and count the results.")
    parser.add_argument("--cores", type=int, default=15, help="threads that the running steps may hold")
    parser.add_argument("--logs", default="build/ci", help="folder of the steps' logs")
    parser.add_argument("steps", nargs="+")
    return parser.parse_args()


def emit(text):
    sys.stdout.write(text)
    sys.stdout.flush()


class Run:
    def __init__(self, step):
        self.step = step
        self.after = list(step.after)
        self.ancestors = set()
        self.alone = False
        self.process = None
        self.start = None
        self.passed = None


def plan(names):
    table = {step.name: step for step in STEPS}
    runs = {}
    for name in names:
        if name not in runs:
            runs[name] = Run(table.get(name) or Step(name, 0))
            # A goal missing from the table may build anything
            runs[name].alone = name not in table
    for run in runs.values():
        # Files that an absent step builds could be built by several of
        # its followers at once
        run.alone |= any(before not in runs for before in run.after)
        run.after = [before for before in run.after if before in runs]

    def ancestors(name, seen):
        for before in runs[name].after:
            if before not in seen:
                seen.add(before)
                ancestors(before, seen)
        return seen

    for name, run in runs.items():
        run.ancestors = ancestors(name, set())
    for run in runs.values():
        run.alone |= any(runs[before].alone for before in run.ancestors)
    return runs


def main():
    arguments = parse_arguments()
    os.makedirs(arguments.logs, exist_ok=True)
    runs = plan(arguments.steps)
    order = [step.name for step in STEPS if step.name in runs]
    order += [name for name in arguments.steps if name not in order]
    started = time.time()
    running = {}

    def stop(signum, frame):
        for run in running.values():
            try:
                os.killpg(run.process.pid, signal.SIGTERM)
            except ProcessLookupError:
                pass
        emit("=== stopped by signal %d\n" % signum)
        sys.exit(128 + signum)

    signal.signal(signal.SIGTERM, stop)
    signal.signal(signal.SIGINT, stop)

    def cores(run):
        return arguments.cores if run.alone else min(run.step.cores, arguments.cores)

    def ready(run):
        if run.start is not None or any(runs[before].passed is None for before in run.after):
            return False
        if run.alone:
            # Steps that may build what a failed or absent step left unbuilt
            # run at the end, one at a time, as run_steps.sh runs them
            return not running and all(other.start is not None for other in runs.values() if not other.alone)
        return sum(cores(other) for other in running.values()) + cores(run) <= arguments.cores

    def launch(run):
        command = ["make", "--no-print-directory", run.step.name] + run.step.variables
        run.command = " ".join(command[2:])
        with open(os.path.join(arguments.logs, run.step.name + ".log"), "w") as log:
            run.process = subprocess.Popen(command, stdout=log, stderr=subprocess.STDOUT,
                                           stdin=subprocess.DEVNULL, start_new_session=True)
        run.start = time.time()
        running[run.process.pid] = run
        emit("--- %s started at %d s, %d of %d cores held\n"
             % (run.step.name, run.start - started, sum(cores(other) for other in running.values()),
                arguments.cores))

    def finish(run, status, usage):
        run.process.returncode = os.waitstatus_to_exitcode(status)
        run.passed = run.process.returncode == 0
        if not run.passed:
            # Its followers may have to build what it left unbuilt
            for other in runs.values():
                if run.step.name in other.ancestors:
                    other.alone = True
        with open(os.path.join(arguments.logs, run.step.name + ".log"), errors="replace") as log:
            text = log.read()
        if text and not text.endswith("\n"):
            text += "\n"
        emit("=== make %s\n%s=== %s %s in %d s (%d s of CPU, ended at %d s)\n"
             % (run.command, text, run.step.name, "passed" if run.passed else "FAILED",
                time.time() - run.start, usage.ru_utime + usage.ru_stime, time.time() - started))

    while any(run.passed is None for run in runs.values()):
        for name in order:
            if ready(runs[name]):
                launch(runs[name])
        if not running:
            for run in runs.values():
                if run.passed is None:
                    emit("=== %s can not start: it follows %s\n" % (run.step.name, " ".join(run.after)))
                    run.passed = False
            break
        pid, status, usage = os.wait4(-1, 0)
        if pid in running:
            finish(running.pop(pid), status, usage)

    failed = [name for name in runs if not runs[name].passed]
    if failed:
        emit("failed steps: %s\n" % " ".join(failed))
    emit("%d passed, %d failed\n" % (len(runs) - len(failed), len(failed)))
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main())
