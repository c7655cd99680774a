#!/usr/bin/env python3
# ============================================================================
# fold_a1_points.py  Cut points and spare-gate map of stepping A1
# ============================================================================
import argparse
import re
import sys

# Liberty, netlist, signature and diagram code is shared with the rev C
# patch script: everything above its main section is read from it.
ECO_PATCH = __file__.replace("fold_a1_points.py", "eco_patch.py")
with open(ECO_PATCH) as handle:
    shared = handle.read()
shared = shared[:shared.index("parser = argparse.ArgumentParser")]
exec(compile(shared, ECO_PATCH, "exec"))

parser = argparse.ArgumentParser(description="cut points and spare-gate map of stepping A1")
parser.add_argument("routed", help="A0's final netlist")
parser.add_argument("synthesized", help="netlist of the patched RTL")
parser.add_argument("--top", default="wdec")
parser.add_argument("--liberty-list", required=True)
parser.add_argument("--boxes", required=True)
parser.add_argument("--def", dest="def_file", required=True, help="A0's final DEF")
parser.add_argument("--edits", required=True, help="Tcl list of the edits, for the layout stage")
parser.add_argument("--report", required=True)
parser.add_argument("--seed", type=int, default=1)
parser.add_argument("--exact-limit", type=int, default=4000000)
parser.add_argument("--wrong-point", help="NAME=NET: force a cut point, to see the proof refuse it")
arguments = parser.parse_args()

report_lines = []


def note(text=""):
    report_lines.append(text)
    print(text)


def finish(ok):
    with open(arguments.report, "w") as handle:
        handle.write("\n".join(report_lines) + "\n")
    if not ok:
        sys.exit(1)


def refuse(text):
    note("FAIL  " + text)
    finish(False)


# ============================================================================
# Both netlists
# ============================================================================
cells = {}
with open(path_checked(arguments.liberty_list)) as handle:
    for line in handle:
        if line.strip():
            read_liberty(path_checked(line.strip()), cells)
with open(path_checked(arguments.boxes)) as handle:
    box_text = re.sub(r"\(\*.*?\*\)", "", re.sub(r"/\*.*?\*/", "", handle.read(), flags=re.S), flags=re.S)
box_tokens = re.findall(r"\\\S+|[A-Za-z_][\w$]*|\d+'[bdhoBDHO][0-9a-fA-FxzXZ_]+|\d+|[()\[\]{};,.:=]", box_text)
boxes = {name: module["ports"] for name, module in parse_modules(box_tokens, arguments.boxes).items()}

# Scan is compared in functional mode
constants = {"scan_en": 0}
routed = Netlist(arguments.routed, arguments.top, cells, boxes)
synthesized = Netlist(arguments.synthesized, arguments.top, cells, boxes)
old = Model(routed, cells, constants, arguments.seed)
new = Model(synthesized, cells, constants, arguments.seed)
places = read_places(arguments.def_file)

# ============================================================================
# Registers whose next state changes
# ============================================================================
before = registers(routed, old)
after = registers(synthesized, new)
if set(before) != set(after):
    refuse("the registers differ: %d only in A0, %d only in the patched RTL"
           % (len(set(before) - set(after)), len(set(after) - set(before))))
changed = sorted(name for name in before if before[name]["next"] != after[name]["next"]
                 or before[name]["enable"] != after[name]["enable"])
note("Registers whose next state differs between A0's final netlist and the patched RTL's synthesis:")
for name in changed:
    note("  %s" % name)
note()

DROP_EVENTS = ["u_ingress.drop_event[0]$_SDFF_PP0_", "u_ingress.drop_event[1]$_SDFF_PP0_"]
READ_DATA = {bit: "u_regfile.reg_rdata[%d]$_DFFE_PP_" % bit for bit in (0, 5, 7)}
if changed != sorted(DROP_EVENTS + list(READ_DATA.values())):
    refuse("the map below covers the drop events and read-data bits 0, 5 and 7 only")

# ============================================================================
# Functions of the cut points over register outputs
# ============================================================================
# Each is written from the RTL over registers, whose names both netlists
# keep. A register's leaf is its QN net, so Q is the leaf inverted.
registers_by_name = {}
for name in before:
    base = re.sub(r"\$_\w+_$", "", name)
    registers_by_name[base] = name


def register(base):
    if base not in registers_by_name:
        refuse("no register %s" % base)
    return registers_by_name[base]


class Functions:
    def __init__(self, ops, leaf):
        self.ops = ops
        self.leaf = leaf

    def q(self, base):
        return self.ops.invert(self.leaf("reg:" + register(base)))

    def all_of(self, *values):
        result = values[0]
        for value in values[1:]:
            result = self.ops.both(result, value)
        return result

    def any_of(self, *values):
        result = values[0]
        for value in values[1:]:
            result = self.ops.either(result, value)
        return result

    # The pending row's header field bit, selected by the one-hot pend_select
    def field(self, bit):
        return self.any_of(*[self.ops.both(self.q("u_ingress.pend_select[%d]" % row),
                                           self.q("u_ingress.row_data[%d][%d]" % (row, 224 + bit)))
                             for row in range(4)])

    def kind(self, bit):
        return self.field(28 + bit)

    def kind_is(self, value):
        terms = [self.kind(bit) if (value >> bit) & 1 else self.ops.invert(self.kind(bit)) for bit in range(4)]
        return self.all_of(*terms)

    def load_enable(self):
        return self.q("u_ingress.u_load_enable_sync.sync_stage2")

    # header_beats > ~header_entry, most significant bit first
    def past(self):
        ops = self.ops
        beats = [self.field(bit) for bit in range(9)]
        entry = [self.field(16 + bit) for bit in range(8)] + [self.field(27)]
        greater, equal = ops.zero, ops.one
        for bit in reversed(range(9)):
            limit = ops.invert(entry[bit])
            greater = ops.either(greater, self.all_of(equal, beats[bit], ops.invert(limit)))
            equal = ops.both(equal, ops.invert(ops.differ(beats[bit], limit)))
        return greater

    def drop(self):
        ops = self.ops
        load = self.all_of(self.kind_is(2), self.load_enable(), ops.invert(self.past()))
        return self.all_of(ops.invert(self.kind_is(1)), ops.invert(load))

    def cut(self):
        return self.any_of(self.q("u_ingress.mode[0]"), self.q("u_ingress.mode[1]"))


class DiagramOps:
    def __init__(self, diagram):
        self.diagram = diagram
        self.zero = 0
        self.one = 1

    def invert(self, value):
        return self.diagram.invert(value)

    def both(self, left, right):
        return self.diagram.both(left, right)

    def either(self, left, right):
        return self.diagram.either(left, right)

    def differ(self, left, right):
        return self.diagram.differ(left, right)


def word_leaf(key):
    if key not in old.leaf_words:
        old.leaf_words[key] = leaf_word(key, old.seed)
    return old.leaf_words[key]


diagram = Diagram(arguments.exact_limit)
words = Functions(WordOps, word_leaf)
exacts = Functions(DiagramOps(diagram), diagram.variable)

# The cut points: name, function, polarity sought, and the cluster that
# reads it. A complement is of no use here, since each gate's inputs are
# chosen for the polarity that the routed netlist was seen to carry.
POINTS = [
    ("kind1_n",        lambda f: f.ops.invert(f.kind(1)),                     "free 0.30"),
    ("kind0_n",        lambda f: f.ops.invert(f.kind(0)),                     "free 0.30"),
    ("kind32_n",       lambda f: f.ops.invert(f.any_of(f.kind(3), f.kind(2))), "free 0.30"),
    ("load_enable_n",  lambda f: f.ops.invert(f.load_enable()),               "free 0.30"),
    ("drop",           lambda f: f.drop(),                                     "free 0.30"),
    ("select1",        lambda f: f.q("u_regfile.core_select[1]"),              "spine 0.10"),
    ("select0_n",      lambda f: f.ops.invert(f.q("u_regfile.core_select[0]")), "spine 0.10"),
    ("page_local",     lambda f: f.all_of(f.ops.invert(f.q("u_regfile.held_page[1]")),
                                          f.ops.invert(f.q("u_regfile.held_page[0]"))), "spine 0.10"),
    ("setup",          lambda f: f.q("u_regfile.setup"),                       "spine 0.10"),
]

# ============================================================================
# Nets of A0 by function
# ============================================================================
# Clock nets and port nets are not taken
clock_nets = set()
for name, (master, pins) in routed.instances.items():
    if routed.kinds[name] in ("flop", "gate"):
        clock_path(routed, old, pins["CLK"], clock_nets)
by_word = {}
for net, driver in routed.driver.items():
    if net in clock_nets or driver[0] in ("port", "alias"):
        continue
    if routed.kinds.get(driver[0]) not in ("logic", "flop", "macro", "tie"):
        continue
    by_word.setdefault(old.word(net), []).append(net)


def microns(place):
    return "(%.1f, %.1f)" % (place[0] / 1000.0, place[1] / 1000.0)


SITES = {"spine 0.10": 0, "free 0.30": 9, "free 0.70": 10, "west south": 13}


def site_place(site):
    tie = places.get("spare_tie_%d" % SITES[site])
    if tie is None:
        refuse("the DEF has no tie cell at site %s" % site)
    return tie


def distance(net, near):
    here = places.get(routed.driver[net][0])
    if here is None:
        return 0
    return abs(here[0] - near[0]) + abs(here[1] - near[1])


forced = {}
if arguments.wrong_point:
    name, net = arguments.wrong_point.split("=")
    forced[name] = net

old_exact = {}
points = {}
note("Cut points, matched by signature over %d random patterns and confirmed by an exact diagram:" % WIDTH)
note("%-15s %-12s %-28s %-14s %s" % ("point", "net", "driver", "at (um)", "other matches"))
for name, function, site in POINTS:
    target = function(words)
    candidates = sorted(by_word.get(target, []), key=lambda net: (distance(net, site_place(site)), net))
    if name in forced:
        candidates = [forced[name]]
    chosen = None
    try:
        target_exact = function(exacts)
        for net in candidates:
            if exact(old, diagram, net, old_exact) == target_exact:
                chosen = net
                break
    except OverflowError:
        refuse("the exact diagram of %s passed %d nodes" % (name, arguments.exact_limit))
    if chosen is None:
        refuse("no net of A0 carries %s (%d signature matches, none proved)" % (name, len(candidates)))
    driver = routed.driver[chosen][0]
    master = routed.instances[driver][0] if driver in routed.instances else driver
    note("%-15s %-12s %-28s %-14s %d" % (name, chosen, master.replace("_ASAP7_75t", ""),
                                         microns(places.get(driver, (0, 0))), len(candidates) - 1))
    points[name] = chosen
note()

# ============================================================================
# Spare-gate map
# ============================================================================
# Gates by site and master, in the order of their names. A source is a cut
# point, an earlier gate's output ("=NAME") or "low" (the site's tie).
MAP = [
    # The drop term without the disabled load: drop & ~(kind == 2 & ~LOAD_EN)
    ("kind_other",     "free 0.30",  "NAND2x1", {"A": "kind0_n", "B": "kind32_n"}),
    ("kind_load",      "free 0.30",  "AOI21x1", {"A1": "kind1_n", "A2": "kind1_n", "B": "=kind_other"}),
    ("enabled_n",      "free 0.30",  "NAND2x1", {"A": "=kind_load", "B": "load_enable_n"}),
    ("drop_counted",   "free 0.30",  "AO22x1",  {"A1": "drop", "A2": "=enabled_n", "B1": "low", "B2": "low"}),
    # STEPPING read: setup & held address 0x2
    ("address_n",      "spine 0.10", "NAND2x1", {"A": "select1", "B": "select0_n"}),
    ("setup_local_n",  "spine 0.10", "NAND2x1", {"A": "page_local", "B": "setup"}),
    ("stepping",       "spine 0.10", "NOR2x1",  {"A": "=address_n", "B": "=setup_local_n"}),
    ("read0_n",        "spine 0.10", "NOR2x1",  {"A": "@reg_rdata0", "B": "=stepping"}),
    ("read0",          "spine 0.10", "AOI21x1", {"A1": "=read0_n", "A2": "=read0_n", "B": "low"}),
    ("read5",          "spine 0.10", "AO22x1",  {"A1": "=stepping", "A2": "=stepping", "B1": "@reg_rdata5", "B2": "@reg_rdata5"}),
    # Bit 7's register sits 100 um from the west column's cluster. The
    # decode's 135 um wire there is driven by the spine cluster's INVx2 as
    # its complement: from the NOR2 it read 317 ps of slew at SS against the
    # library's 320 ps, and a spare buffer in its place made the router move
    # the read-data clock gate's wire. The AO22 drove the wire back at
    # 272 ps, so a spare buffer drives that one.
    ("stepping_west_n", "spine 0.10", "INVx2",  {"A": "=stepping"}),
    ("read7_old_n",    "west south", "INVx2",   {"A": "@reg_rdata7"}),
    ("read7",          "west south", "NAND2x1", {"A": "=read7_old_n", "B": "=stepping_west_n"}),
    ("read7_drive",    "west south", "BUFx2",   {"A": "=read7"}),
]
READ_DRIVERS = {0: "read0", 5: "read5", 7: "read7_drive"}

# The read-data registers' present data inputs
for bit, name in READ_DATA.items():
    points["@reg_rdata%d" % bit] = routed.instances[name][1]["D"]

spares = {}
for name, (master, pins) in routed.instances.items():
    match = re.match(r"spare_(\d+)_\d+$", name)
    if match:
        spares.setdefault(int(match.group(1)), []).append(name)
ties = {}
for site, index in SITES.items():
    tie = "spare_tie_%d" % index
    if tie not in routed.instances:
        refuse("no tie cell %s" % tie)
    ties[site] = [net for pin, net in routed.instances[tie][1].items() if net is not None][0]

used = {}
gate_of = {}
for gate, site, kind, inputs in MAP:
    pool = sorted((name for name in spares.get(SITES[site], [])
                   if routed.instances[name][0].startswith(kind + "_") and name not in used),
                  key=lambda name: int(name.split("_")[-1]))
    if not pool:
        refuse("no free %s left at site %s for %s" % (kind, site, gate))
    used[pool[0]] = gate
    gate_of[gate] = pool[0]

NET_PREFIX = "stepping_a1_"


def source_net(source, site):
    if source == "low":
        return ties[site]
    if source.startswith("="):
        return NET_PREFIX + source[1:]
    return points[source]


edits = []
for gate, site, kind, inputs in MAP:
    instance = gate_of[gate]
    master, pins = routed.instances[instance]
    output = list(cells[master].outputs)[0]
    for pin, source in inputs.items():
        if pin not in cells[master].inputs:
            refuse("%s has no pin %s" % (master, pin))
        edits.append((instance, pin, source_net(source, site)))
    edits.append((instance, output, NET_PREFIX + gate))

# The drop term's loads inside the drop events' cone take the new term.
# They are found from the data inputs back: every cell on the way that
# reads the drop term.
drop_net = points["drop"]
cone = set()
stack = [routed.instances[name][1]["D"] for name in DROP_EVENTS]
while stack:
    net = stack.pop()
    if net == drop_net or net in cone:
        continue
    cone.add(net)
    source = routed.driver.get(net)
    if source is None or source[0] in ("port", "alias") or routed.kinds[source[0]] != "logic":
        continue
    stack.extend(old.inputs_of(net))
rewired = []
for load, pin in routed.loads.get(drop_net, []):
    if load in routed.instances and routed.kinds[load] == "logic":
        output = [key for key in routed.instances[load][1] if key in cells[routed.instances[load][0]].outputs][0]
        if routed.instances[load][1][output] in cone:
            rewired.append((load, pin))
            edits.append((load, pin, NET_PREFIX + "drop_counted"))
for bit, name in READ_DATA.items():
    edits.append((name, "D", NET_PREFIX + READ_DRIVERS[bit]))

# ============================================================================
# Proof of the patched netlist
# ============================================================================
# The edits are applied to A0's netlist, and every register's next state is
# compared with the patched RTL's synthesis: all by signature, the changed
# ones by exact diagram as well.
for instance, pin, net in edits:
    routed.instances[instance][1][pin] = net
routed.connect()
patched = Model(routed, cells, constants, arguments.seed)
patched_registers = registers(routed, patched)
differing = [name for name in after if patched_registers[name]["next"] != after[name]["next"]]
if differing:
    refuse("the patched netlist's next state differs by signature at %s" % ", ".join(differing[:5]))
new_exact = {}
patched_exact = {}
for name in changed:
    try:
        for pin in ("D",):
            left = exact(patched, diagram, routed.instances[name][1][pin], patched_exact)
            right = exact(new, diagram, synthesized.instances[name][1][pin], new_exact)
            gates_before = [exact(patched, diagram, patched.netlist.instances[gate][1]["ENA"], patched_exact)
                            for gate in patched_registers[name]["gates"]]
            gates_after = [exact(new, diagram, synthesized.instances[gate][1]["ENA"], new_exact)
                           for gate in after[name]["gates"]]
    except OverflowError:
        refuse("the exact diagram of %s passed %d nodes" % (name, arguments.exact_limit))
    enable_before = diagram.one
    for value in gates_before:
        enable_before = diagram.both(enable_before, value)
    enable_after = diagram.one
    for value in gates_after:
        enable_after = diagram.both(enable_after, value)
    if diagram.both(enable_before, left) != diagram.both(enable_after, right) or enable_before != enable_after:
        refuse("the patched netlist differs from the patched RTL at %s (exact)" % name)
note("Proof: the patched A0 netlist equals the patched RTL's synthesis at every one of %d registers by"
     " signature, and at the %d changed ones by exact diagram (data where enabled, and the enable)."
     % (len(after), len(changed)))
note()

# ============================================================================
# Edit list and report
# ============================================================================
note("Spare gates used:")
note("%-14s %-16s %-12s %-14s %s" % ("site", "gate", "instance", "master", "inputs"))
for gate, site, kind, inputs in MAP:
    instance = gate_of[gate]
    note("%-14s %-16s %-12s %-14s %s" % (site, gate, instance, kind,
                                         ", ".join("%s=%s" % (pin, source) for pin, source in inputs.items())))
note()
note("Pins moved to the new nets:")
for load, pin in rewired:
    note("  %s/%s  drop term %s -> %sdrop_counted" % (load, pin, drop_net, NET_PREFIX))
for bit, name in READ_DATA.items():
    note("  %s/D  %s -> %s%s" % (name, points["@reg_rdata%d" % bit], NET_PREFIX, READ_DRIVERS[bit]))
note()
note("Spare gates left, by site:")
for site, index in sorted(SITES.items(), key=lambda item: item[1]):
    left = [name for name in spares.get(index, []) if name not in used]
    note("  %-12s %d of %d" % (site, len(left), len(spares.get(index, []))))
total = sum(len(names) for names in spares.values())
note("  all sites    %d of %d" % (total - len(used), total))

with open(arguments.edits, "w") as handle:
    handle.write("# Edits of stepping A1, written by scripts/fold_a1_points.py: instance pin net\n")
    handle.write("set stepping_edits {\n")
    for instance, pin, net in edits:
        handle.write("  {%s %s %s}\n" % (instance, pin, net))
    handle.write("}\n")
    handle.write("set stepping_new_nets {%s}\n" % " ".join(NET_PREFIX + gate for gate, *_ in MAP))
    handle.write("set stepping_registers {%s}\n" % " ".join("{%s}" % name for name in changed))
finish(True)
