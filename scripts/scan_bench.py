#!/usr/bin/env python3
# ============================================================================
# scan_bench.py  Inputs of the scan shift bench for a netlist
# ============================================================================

import argparse
import collections
import os
import re
import sys
from pathlib import Path

ROOT = Path(__file__).resolve().parent.parent
KIT_GROUPS = ("AO", "INVBUF", "OA", "SEQ", "SIMPLE")
SRAM_MODEL = ROOT / "sim" / "fakeram_256x128.v"
CLOCK_TO_OUTPUT_NS = 0.1
FLAVOUR = re.compile(r"_ASAP7_75t_([A-Z]+)\b")
SCAN_FLOP = re.compile(r"^\s*SDF\w+_ASAP7_75t_[A-Z]+\s+\S+\s*\(", re.M)


def fail(text):
    print(f"scan_bench.py: {text}", file=sys.stderr)
    sys.exit(1)


# ============================================================================
# Netlists
# ============================================================================
def modules_of(text):
    """Module name to its text, for every module of a netlist."""
    found = {}
    for match in re.finditer(r"^module\s+(\w+)\b(.*?)^endmodule", text, re.M | re.S):
        found[match.group(1)] = match.group(0)
    return found


def ports_of(module_text):
    """Declarations of a module's ports, as (direction, range, name)."""
    return re.findall(r"^\s*(input|output|inout)\s*(\[\d+:\d+\])?\s*(\w+)\s*;", module_text, re.M)


def shell_of(name, module_text):
    header = re.match(r"module\s+\w+\s*\((.*?)\);", module_text, re.S)
    if not header:
        fail(f"no port list in module {name}")
    lines = [f"module {name} ({header.group(1).strip()});"]
    for direction, bits, port in ports_of(module_text):
        lines.append(f"  {direction} {bits + ' ' if bits else ''}{port};")
    lines.append("endmodule")
    return "\n".join(lines) + "\n"


# ============================================================================
# Chain records
# ============================================================================
def read_record(argument):
    path, _, mapping = argument.partition("=")
    lengths = collections.Counter()
    positions = collections.defaultdict(list)
    with open(path) as record:
        header = record.readline().split("\t")
        if header[:3] != ["chain", "clock", "position"]:
            fail(f"{path} is no chain record")
        for line in record:
            fields = line.rstrip("\n").split("\t")
            if len(fields) < 4:
                fail(f"unreadable line in {path}: {line!r}")
            chain, position = int(fields[0]), int(fields[2])
            lengths[chain] += 1
            positions[chain].append(position)
    for chain, seen in positions.items():
        if sorted(seen) != list(range(len(seen))):
            fail(f"{path}: chain {chain} has gaps in its positions")
    if mapping:
        targets = [int(index) for index in mapping.split(",")]
        if len(targets) != len(lengths):
            fail(f"{path} holds {len(lengths)} chains, mapped to {len(targets)}")
        return {targets[chain]: lengths[chain] for chain in sorted(lengths)}
    return dict(lengths)


# ============================================================================
# Cell models
# ============================================================================
def write_models(out, flavours):
    stdcell = Path(os.environ.get("FLOW_HOME", "")) / "platforms" / "asap7" / "verilog" / "stdcell"
    if not stdcell.is_dir():
        fail(f"kit models not found in {stdcell} (FLOW_HOME)")
    files = []
    primitives = {}
    for group in KIT_GROUPS:
        matches = sorted(stdcell.glob(f"asap7sc7p5t_{group}_RVT_TT_*.v"))
        if len(matches) != 1:
            fail(f"expected one RVT model of {group} in {stdcell}, found {len(matches)}")
        text = matches[0].read_text()
        # The kit's tables are defined once, apart, since every flavour uses them
        for match in re.finditer(r"^primitive\s+(\w+).*?^endprimitive\b", text, re.M | re.S):
            primitives.setdefault(match.group(1), match.group(0))
        cells = re.sub(r"^primitive\b.*?^endprimitive\b", "", text, flags=re.M | re.S)
        # Register outputs get a delay: with none, a register behind a clock
        # gate or a clock tree can take its neighbour's new value on the same
        # edge, and a chain then seems shorter than it is.
        if group == "SEQ":
            cells, delayed = re.subn(r"\bbuf \((QN?),", rf"buf #{CLOCK_TO_OUTPUT_NS} (\1,", cells)
            if not delayed:
                fail(f"no register outputs found in {matches[0]}")
        for flavour in sorted(flavours):
            copy = out / f"{group}_{flavour}.v"
            copy.write_text(cells.replace("_ASAP7_75t_R", f"_ASAP7_75t_{flavour}"))
            files.append(copy)
    table_file = out / "primitives.v"
    table_file.write_text("`timescale 1ns/10ps\n" + "\n\n".join(primitives.values()) + "\n")
    files.insert(0, table_file)
    # Taps, fill and decap cells have no logic; routed netlists hold them in
    # every flavour
    empty = (stdcell / "empty.v").read_text()
    for flavour in sorted(set(flavours) | {"R"}):
        copy = out / f"empty_{flavour}.v"
        copy.write_text(empty.replace("_ASAP7_75t_R", f"_ASAP7_75t_{flavour}"))
        files.append(copy)
    return files


# ============================================================================
# Main
# ============================================================================
def main():
    parser = argparse.ArgumentParser(description="Inputs of the scan shift bench")
    parser.add_argument("--out", required=True, type=Path, help="folder of the bench's inputs")
    parser.add_argument("--top", required=True, help="module that the bench drives")
    parser.add_argument("--netlist", action="append", required=True, help="netlist to simulate")
    parser.add_argument("--shell", action="append", default=[],
                        help="netlist whose modules stand in as ports alone")
    parser.add_argument("--chains", action="append", required=True,
                        help="chain record of the stitch step; RECORD=3,4 numbers its chains 3 and 4")
    args = parser.parse_args()

    out = args.out.resolve()
    (out / "models").mkdir(parents=True, exist_ok=True)

    texts = {}
    modules = {}
    for path in args.netlist + args.shell:
        if not Path(path).is_file():
            fail(f"netlist {path} is missing")
        texts[path] = Path(path).read_text()
        for name, body in modules_of(texts[path]).items():
            if name in modules:
                fail(f"module {name} is defined twice")
            modules[name] = (path, body)
    if args.top not in modules:
        fail(f"no module {args.top} in the netlists")

    # Shells of the blocks that are not simulated
    shells = []
    for path in args.shell:
        for name, body in modules_of(texts[path]).items():
            shell = out / f"{name}_shell.v"
            shell.write_text(shell_of(name, body))
            shells.append(shell)

    # Expected chains
    expected = {}
    for argument in args.chains:
        for chain, length in read_record(argument).items():
            if chain in expected:
                fail(f"chain {chain} is given twice")
            expected[chain] = length

    # Every scan flop of the simulated netlists must be on a checked chain
    top_text = modules[args.top][1]
    flops = 0
    for name, (path, body) in modules.items():
        if path in args.shell:
            continue
        copies = 1 if name == args.top else len(re.findall(rf"^\s*{name}\s+\S+\s*\(", top_text, re.M))
        flops += copies * len(SCAN_FLOP.findall(body))
    if flops != sum(expected.values()):
        fail(f"the netlists hold {flops} scan flops, the checked chains {sum(expected.values())}")

    top_ports = {port: bits for _, bits, port in ports_of(top_text)}
    scan_bits = re.match(r"\[(\d+):0\]", top_ports.get("scan_in", ""))
    if not scan_bits:
        fail(f"{args.top} has no scan_in bus")
    chains = int(scan_bits.group(1)) + 1
    if max(expected) >= chains:
        fail(f"chain {max(expected)} is beyond {args.top}'s {chains} chains")

    with open(out / "expected.txt", "w") as listing:
        for chain in sorted(expected):
            listing.write(f"{chain} {expected[chain]}\n")

    flavours = set()
    for path in args.netlist:
        flavours.update(FLAVOUR.findall(texts[path]))
    sources = write_models(out / "models", flavours)
    if any("fakeram_256x128" in texts[path] for path in args.netlist):
        sources.append(SRAM_MODEL)
    sources += [Path(path).resolve() for path in args.netlist] + shells

    with open(out / "files.f", "w") as listing:
        listing.write(f"+define+SCAN_TOP={args.top}\n")
        listing.write(f"+define+SCAN_CHAINS={chains}\n")
        if "cfg_clk" in top_ports:
            listing.write("+define+SCAN_CONFIG_CLOCK\n")
        for source in sources:
            listing.write(f"{source}\n")

    print(f"{args.top}: {len(expected)} chains checked of {chains}, {flops} scan flops, "
          f"longest chain {max(expected.values())}, flavours {' '.join(sorted(flavours))}")


if __name__ == "__main__":
    main()
