#!/usr/bin/env python3
# ============================================================================
# handoff_parasitics.py  Sign-off parasitics of a level, by corner
# ============================================================================

import argparse
import hashlib
import json
import os
import shutil
import sys

# The sign-off names its corners by the kit's tags, the hand-off by the
# layout's corner names
CORNERS = (("SS", "slow"), ("TT", "typical"), ("FF", "fast"))


def fail(text):
    print(f"handoff_parasitics.py: {text}", file=sys.stderr)
    sys.exit(1)


def digest(path):
    hasher = hashlib.sha256()
    with open(path, "rb") as source:
        for block in iter(lambda: source.read(1 << 20), b""):
            hasher.update(block)
    return hasher.hexdigest()


def spef_design(path):
    with open(path) as source:
        for number, line in enumerate(source):
            if line.startswith("*DESIGN"):
                return line.split(None, 1)[1].strip().strip('"')
            if number > 50:
                break
    return None


def copy_without_date(source, target):
    """Copies a SPEF file with an empty *DATE. The extractor stamps the time
    of the run there, and a rebuilt hand-off must equal its manifest."""
    with open(source, "rb") as reader, open(target, "wb") as writer:
        stamped = False
        for line in reader:
            if not stamped and line.startswith(b"*DATE "):
                line = b'*DATE ""\n'
                stamped = True
            writer.write(line)
            if line.startswith(b"*NAME_MAP") or line.startswith(b"*PORTS"):
                shutil.copyfileobj(reader, writer)
                break
        if not stamped:
            fail(f"{source} has no *DATE line in its header")


def main():
    parser = argparse.ArgumentParser(description="Copy a whole sign-off run's parasitics for the hand-off")
    parser.add_argument("--run", required=True, help="folder of the level's whole sign-off run")
    parser.add_argument("--design", required=True, help="top module that the run must have judged")
    parser.add_argument("--input", action="append", default=[], metavar="NAME=PATH",
                        help="an input of the run, as its report names it, and the file that it must equal")
    parser.add_argument("--out", required=True, help="output prefix; CORNER.spef is appended")
    arguments = parser.parse_args()

    # The run and what it judged
    report_path = os.path.join(arguments.run, "report.json")
    try:
        with open(report_path) as source:
            report = json.load(source)
    except (OSError, ValueError) as error:
        fail(f"cannot read {report_path}: {error}")
    if report.get("top") != arguments.design:
        fail(f"{report_path} judged {report.get('top')!r}, not {arguments.design!r}")
    inputs = report.get("inputs")
    if not isinstance(inputs, dict) or not inputs:
        fail(f"{report_path} lists no inputs")
    if not arguments.input:
        fail("no --input given, so the run cannot be tied to the layout")

    # The parasitics belong to the layout only if the run read these files
    for pair in arguments.input:
        name, _, path = pair.partition("=")
        if not path:
            fail(f"--input {pair} is not NAME=PATH")
        if name not in inputs:
            fail(f"{report_path} has no input {name}")
        if not os.path.isfile(path):
            fail(f"{path} is missing")
        if inputs[name] != digest(path):
            fail(f"{path} differs from the {name} that the run in {arguments.run} judged: "
                 f"run the level's whole sign-off again")

    for tag, corner in CORNERS:
        source = os.path.join(arguments.run, "parasitics", f"{tag}.spef")
        if not os.path.isfile(source):
            fail(f"{source} is missing")
        design = spef_design(source)
        if design != arguments.design:
            fail(f"{source} is of design {design!r}, not {arguments.design!r}")
        target = f"{arguments.out}.{corner}.spef"
        os.makedirs(os.path.dirname(target) or ".", exist_ok=True)
        copy_without_date(source, target + ".tmp")
        os.replace(target + ".tmp", target)
        print(f"wrote {target} from {source}")

    print(f"{arguments.run} judged these {len(arguments.input)} files of {arguments.design}")


if __name__ == "__main__":
    main()
