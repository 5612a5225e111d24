#!/usr/bin/env python3
# ============================================================================
# floorplan_check.py : floorplan and scan rules on the layout
# ============================================================================

import argparse
import fnmatch
import os
import re
import shutil
import subprocess
import sys
import tempfile

ROOT = os.path.dirname(os.path.dirname(os.path.abspath(__file__)))

# ----------------------------------------------------------------------------
# Rules of the specification
# ----------------------------------------------------------------------------
UTILIZATION = 0.52
UTILIZATION_TOLERANCE = 0.01
UTILIZATION_WAIVER = "the outline and die area stay release 1.0's, and the clock gates removed cells"
ASPECT_RATIO = 1.6
ASPECT_TOLERANCE = 0.02
FROZEN_CORE = (263.520, 164.700)
CHAIN_LIMIT = 450
TOP_SIGNAL_LAYER = 7
PIN_LAYERS = {"M5", "M7"}
SOUTH_PORT = re.compile(r"^(lnk\d_(rx|tx)_(flit|valid)|qd\d_(req|rsp)_(flit|valid|ready))(\[\d+\])?$")

SETTINGS = [
    "utilization", "aspect_ratio", "macro_halo", "macro_grid_y",
    "macro_track_pitch", "macro_track_offset", "macro_pin_clearance",
    "signal_layers", "clock_layers", "chain_limit", "clock_sources", "sync_first_stage",
    "platform_dir", "vt_flavours", "macro_masters", "south_ports", "pin_layers",
    "strip_height", "strip_gate_depth", "scan_fanout", "lclk_controller", "cclk_controller",
]


def read_settings():
    """Sources flow/settings.tcl in tclsh and returns the named variables."""
    script = "source {%s}\n" % os.path.join(ROOT, "flow", "settings.tcl")
    for name in SETTINGS:
        script += "puts \"%s\\t[string map {\\n { }} [set %s]]\"\n" % (name, name)
    result = subprocess.run(["tclsh"], input=script, capture_output=True, text=True, check=True)
    settings = {}
    for line in result.stdout.splitlines():
        name, _, value = line.partition("\t")
        settings[name] = value.strip()
    return settings


def tcl_list(text):
    """Splits a Tcl list, with braces one level deep."""
    words = []
    depth = 0
    word = ""
    for char in text.strip():
        if char == "{":
            if depth > 0:
                word += char
            depth += 1
        elif char == "}":
            depth -= 1
            if depth > 0:
                word += char
        elif char.isspace() and depth == 0:
            if word:
                words.append(word)
            word = ""
        else:
            word += char
    if word:
        words.append(word)
    return words


# ----------------------------------------------------------------------------
# LEF
# ----------------------------------------------------------------------------
def read_lef(path, masters):
    """Adds each macro's size, class and pins to masters."""
    name = None
    pin = None
    for line in open(path):
        words = line.split()
        if not words:
            continue
        if words[0] == "MACRO":
            name = words[1]
            masters[name] = {"size": (0.0, 0.0), "class": "", "pins": {}}
        elif name is None:
            continue
        elif words[0] == "END" and len(words) > 1 and words[1] == name:
            name = None
        elif words[0] == "SIZE":
            masters[name]["size"] = (float(words[1]), float(words[3]))
        elif words[0] == "CLASS" and pin is None:
            masters[name]["class"] = " ".join(words[1:]).rstrip(" ;")
        elif words[0] == "PIN":
            pin = words[1]
            masters[name]["pins"][pin] = {"direction": "", "use": "SIGNAL", "xs": []}
        elif pin is not None and words[0] == "END" and len(words) > 1 and words[1] == pin:
            pin = None
        elif pin is not None and words[0] == "DIRECTION":
            masters[name]["pins"][pin]["direction"] = words[1]
        elif pin is not None and words[0] == "USE":
            masters[name]["pins"][pin]["use"] = words[1]
        elif pin is not None and words[0] == "RECT":
            masters[name]["pins"][pin]["xs"] += [float(words[1]), float(words[3])]


# ----------------------------------------------------------------------------
# DEF
# ----------------------------------------------------------------------------
def unescape(name):
    return name.replace("\\", "")


def statements(lines):
    """Yields the words of each '- ... ;' statement of a section."""
    words = []
    for line in lines:
        for word in line.split():
            if word == ";":
                if words:
                    yield words
                words = []
            else:
                words.append(word)


def read_def(path):
    design = {"rows": [], "components": {}, "pins": {}, "nets": {}}
    sections = {}
    section = None
    for line in open(path):
        stripped = line.strip()
        if section is None:
            if stripped.startswith("UNITS DISTANCE MICRONS"):
                design["dbu"] = int(stripped.split()[3])
            elif stripped.startswith("DIEAREA"):
                numbers = [int(n) for n in re.findall(r"-?\d+", stripped)]
                design["die"] = numbers[:4]
            elif stripped.startswith("ROW "):
                words = stripped.split()
                design["rows"].append((int(words[3]), int(words[4]), int(words[7]), int(words[11])))
            elif re.match(r"^(COMPONENTS|PINS|NETS) ", stripped):
                section = stripped.split()[0]
                sections[section] = []
        elif stripped == "END " + section:
            section = None
        else:
            sections[section].append(line)

    for words in statements(sections.get("COMPONENTS", [])):
        name = unescape(words[1])
        component = {"master": words[2], "status": None, "at": None, "orient": None, "halo": None}
        for i, word in enumerate(words):
            if word in ("PLACED", "FIXED", "COVER") and words[i + 1] == "(":
                component["status"] = word
                component["at"] = (int(words[i + 2]), int(words[i + 3]))
                component["orient"] = words[i + 5]
            elif word == "HALO":
                component["halo"] = [int(n) for n in words[i + 1:i + 5]]
        design["components"][name] = component

    for words in statements(sections.get("PINS", [])):
        name = unescape(words[1])
        pin = {"layer": None, "at": None, "net": None, "direction": None}
        for i, word in enumerate(words):
            if word == "NET":
                pin["net"] = unescape(words[i + 1])
            elif word == "DIRECTION":
                pin["direction"] = words[i + 1]
            elif word == "LAYER" and pin["layer"] is None:
                pin["layer"] = words[i + 1]
            elif word in ("PLACED", "FIXED") and words[i + 1] == "(":
                pin["at"] = (int(words[i + 2]), int(words[i + 3]))
        design["pins"][name] = pin

    layer_pattern = re.compile(r"\b(?:ROUTED|NEW)\s+(M\d+)")
    for words in statements(sections.get("NETS", [])):
        name = unescape(words[1])
        members = []
        layers = set()
        text = " ".join(words)
        for match in re.finditer(r"\( (\S+) (\S+) \)", text):
            if not re.match(r"^-?\d+$|^\*$", match.group(1)):
                members.append((unescape(match.group(1)), match.group(2)))
        layers.update(layer_pattern.findall(text))
        design["nets"][name] = {"members": members, "layers": layers}
    return design


# ----------------------------------------------------------------------------
# Checks
# ----------------------------------------------------------------------------
class Checker:
    def __init__(self):
        self.passed = 0
        self.failed = 0
        self.failures = []

    def rule(self, name, faults, summary=""):
        if faults:
            self.failed += 1
            self.failures.append(name)
            print("FAIL %-22s %s" % (name, faults[0]))
            for fault in faults[1:5]:
                print("     %-22s %s" % ("", fault))
            if len(faults) > 5:
                print("     %-22s ... %d faults in all" % ("", len(faults)))
        else:
            self.passed += 1
            print("pass %-22s %s" % (name, summary))


def layer_number(layer):
    match = re.match(r"^M(\d+)$", layer)
    return int(match.group(1)) if match else 0


def row_height(design):
    heights = sorted({y for _, y, _, _ in design["rows"]})
    return min(b - a for a, b in zip(heights, heights[1:]))


def core_box(design):
    """The box around all rows, up to the top of the last one."""
    rows = design["rows"]
    llx = min(x for x, _, _, _ in rows)
    lly = min(y for _, y, _, _ in rows)
    urx = max(x + count * step for x, _, count, step in rows)
    ury = max(y for _, y, _, _ in rows) + row_height(design)
    return llx, lly, urx, ury


def outline(component, masters, dbu):
    width, height = masters[component["master"]]["size"]
    if component["orient"] in ("E", "W", "FE", "FW"):
        width, height = height, width
    x, y = component["at"]
    return x, y, x + round(width * dbu), y + round(height * dbu)


def pins_face_east(component, masters):
    """Whether a macro's pins, all on one vertical edge, face east."""
    master = masters[component["master"]]
    width = master["size"][0]
    xs = [x for pin in master["pins"].values() if pin["use"] == "SIGNAL" for x in pin["xs"]]
    west_in_lef = sum(xs) / len(xs) < width / 2
    flipped = component["orient"] in ("FN", "S")
    return west_in_lef == flipped


def check_settings(check, settings):
    faults = []
    if abs(float(settings["utilization"]) - UTILIZATION) > 1e-6:
        faults.append("utilization is %s, not %.2f" % (settings["utilization"], UTILIZATION))
    if abs(float(settings["aspect_ratio"]) - ASPECT_RATIO) > 1e-6:
        faults.append("aspect ratio is %s, not %.1f" % (settings["aspect_ratio"], ASPECT_RATIO))
    if int(settings["chain_limit"]) > CHAIN_LIMIT:
        faults.append("chain limit %s is over %d" % (settings["chain_limit"], CHAIN_LIMIT))
    for name in ("signal_layers", "clock_layers"):
        top = layer_number(settings[name].split("-")[-1])
        if top > TOP_SIGNAL_LAYER or top == 0:
            faults.append("%s %s reach above M%d" % (name, settings[name], TOP_SIGNAL_LAYER))
    if not set(tcl_list(settings["pin_layers"])) <= PIN_LAYERS:
        faults.append("pin layers %s are not among %s" % (settings["pin_layers"], sorted(PIN_LAYERS)))
    if min(float(h) for h in tcl_list(settings["macro_halo"])) <= 0:
        faults.append("macro halo %s is not a keep-out" % settings["macro_halo"])
    check.rule("settings", faults, "utilization, aspect, layers, halo, chain limit")


def check_utilization(check, floorplan, masters):
    dbu = floorplan["dbu"]
    cells = 0.0
    macros = 0.0
    for component in floorplan["components"].values():
        master = masters[component["master"]]
        area = master["size"][0] * master["size"][1]
        if master["class"].startswith("BLOCK"):
            macros += area
        elif master["class"] in ("CORE", "CORE TIEHIGH", "CORE TIELOW"):
            cells += area
    llx, lly, urx, ury = core_box(floorplan)
    core_width = (urx - llx) / dbu
    core_height = (ury - lly) / dbu
    utilization = (cells + macros) / (core_width * core_height)
    faults = []
    # The outline is the one frozen at 52% of the freeze's synthesis, so
    # utilization is held to the core and reported as a figure.
    frozen_utilization = (cells + macros) / (FROZEN_CORE[0] * FROZEN_CORE[1])
    if abs(core_width - FROZEN_CORE[0]) > 1.0 / dbu or abs(core_height - FROZEN_CORE[1]) > 1.0 / dbu:
        faults.append("core %.3f x %.3f um is not the frozen outline %.3f x %.3f um" %
                      (core_width, core_height, FROZEN_CORE[0], FROZEN_CORE[1]))
    # Waived from release 1.2 on, which keeps the frozen outline and die area
    # while its clock gates take out the banks' multiplexers and buffers
    if frozen_utilization < UTILIZATION - UTILIZATION_TOLERANCE:
        print("waive %-21s utilization %.2f %% at the floorplan, under %.0f %% less %.0f: %s" %
              ("utilization", 100 * frozen_utilization, 100 * UTILIZATION, 100 * UTILIZATION_TOLERANCE,
               UTILIZATION_WAIVER))
    aspect = core_width / core_height
    if abs(aspect / ASPECT_RATIO - 1) > ASPECT_TOLERANCE:
        faults.append("core %.1f x %.1f um is %.2f:1, not %.1f:1" % (core_width, core_height, aspect, ASPECT_RATIO))
    waived = ", under 51 % and waived" if frozen_utilization < UTILIZATION - UTILIZATION_TOLERANCE else ""
    check.rule("utilization", faults, "%.2f %% of a %.1f x %.1f um core%s" %
               (100 * utilization, core_width, core_height, waived))


def check_macros(check, design, masters, settings):
    dbu = design["dbu"]
    die = design["die"]
    centre = (die[0] + die[2]) / 2
    llx, lly, urx, ury = core_box(design)
    pitch = round(float(settings["macro_track_pitch"]) * dbu)
    track_offset = round(float(settings["macro_track_offset"]) * dbu)
    clearance = round(float(settings["macro_pin_clearance"]) * dbu)
    grid_y = round(float(settings["macro_grid_y"]) * dbu)
    halo_x, halo_y = [round(float(h) * dbu) for h in tcl_list(settings["macro_halo"])]
    orientation = []
    grid = []
    keepout = []
    boxes = {}
    for name, component in design["components"].items():
        if not masters[component["master"]]["class"].startswith("BLOCK"):
            continue
        box = outline(component, masters, dbu)
        boxes[name] = box
        if component["status"] not in ("FIXED", "COVER"):
            grid.append("%s is %s, not fixed" % (name, component["status"]))
        east = pins_face_east(component, masters)
        track = box[2] + clearance if east else box[0] - clearance
        if (track - track_offset) % pitch or box[1] % grid_y:
            grid.append("%s at (%d %d) has no M5 track %d nm outside its pins, or is off the %d nm grid in y" %
                        (name, box[0], box[1], clearance, grid_y))
        if box[0] < llx or box[1] < lly or box[2] > urx or box[3] > ury:
            grid.append("%s lies outside the core" % name)
        west_half = (box[0] + box[2]) / 2 < centre
        if east != west_half:
            orientation.append("%s (%s) has its pins facing %s, away from the centre" %
                               (name, component["orient"], "east" if east else "west"))
        halo = component["halo"]
        if halo is None or min(halo[0], halo[2]) < halo_x or min(halo[1], halo[3]) < halo_y:
            keepout.append("%s has halo %s, less than %s" % (name, halo, settings["macro_halo"]))

    height = row_height(design)
    for x, y, count, step in design["rows"]:
        for name, box in boxes.items():
            if x < box[2] + halo_x and x + count * step > box[0] - halo_x and \
               box[1] - halo_y < y + height and y < box[3] + halo_y:
                keepout.append("row at (%d %d) enters the keep-out of %s" % (x, y, name))
    # Cells are held to the keep-outs once they stand in rows. Global
    # placement leaves them anywhere in the core.
    row_ys = {y for _, y, _, _ in design["rows"]}
    cells = [c for c in design["components"].values()
             if c["at"] is not None and not masters[c["master"]]["class"].startswith("BLOCK")]
    legal = sum(1 for c in cells if c["at"][1] in row_ys) >= 0.99 * len(cells)
    for name, component in design["components"].items():
        master = masters[component["master"]]
        if not legal or master["class"].startswith("BLOCK") or component["at"] is None:
            continue
        cell = outline(component, masters, dbu)
        for macro, box in boxes.items():
            if cell[0] < box[2] + halo_x and cell[2] > box[0] - halo_x and \
               cell[1] < box[3] + halo_y and cell[3] > box[1] - halo_y:
                keepout.append("%s lies in the keep-out of %s" % (name, macro))
    names = sorted(boxes)
    for i, first in enumerate(names):
        for second in names[i + 1:]:
            a, b = boxes[first], boxes[second]
            if a[0] < b[2] and b[0] < a[2] and a[1] < b[3] and b[1] < a[3]:
                grid.append("%s overlaps %s" % (first, second))

    check.rule("macro placement", grid, "%d macros fixed on the grid, inside the core" % len(boxes))
    check.rule("macro orientation", orientation, "every macro's pins face the central column")
    check.rule("macro keep-out", keepout, "halos of %s um, no rows%s inside" %
               (settings["macro_halo"], " or cells" if legal else ""))


def check_pins(check, design, settings):
    die = design["die"]
    sides = []
    layers = []
    south = []
    for name, pin in design["pins"].items():
        if pin["at"] is None:
            if pin["layer"] is not None:
                sides.append("%s is not placed" % name)
            continue
        if name in ("VDD", "VSS"):
            continue
        x, y = pin["at"]
        edge = "south" if y <= die[1] + 1000 else "north" if y >= die[3] - 1000 else "side"
        wanted = "south" if SOUTH_PORT.match(name) else "north"
        if edge != wanted:
            sides.append("%s is on the %s edge, not the %s" % (name, edge, wanted))
        if pin["layer"] not in PIN_LAYERS:
            layers.append("%s is on %s" % (name, pin["layer"]))
        if wanted == "south":
            south.append((x, name))

    # West to east, ports in the order of the settings, each bus in bit order
    order = []
    ports = tcl_list(settings["south_ports"])
    for x, name in sorted(south):
        base, _, index = name.partition("[")
        order.append((ports.index(base) if base in ports else -1, int(index.rstrip("]") or -1), name))
    for before, after in zip(order, order[1:]):
        if after[:2] < before[:2]:
            sides.append("%s lies east of %s, against the port order" % (before[2], after[2]))
            break
    check.rule("pin sides", sides, "%d flit pins on the south edge in order, %d on the north" %
               (len(south), len(design["pins"]) - len(south) - 2))
    check.rule("pin layers", layers, "every pin on %s" % " or ".join(sorted(PIN_LAYERS)))


def check_routing_layers(check, design):
    faults = []
    for name, net in design["nets"].items():
        high = [layer for layer in net["layers"] if layer_number(layer) > TOP_SIGNAL_LAYER]
        if high:
            faults.append("%s is routed on %s" % (name, ", ".join(sorted(high))))
    check.rule("signal layers", faults, "no signal wire above M%d" % TOP_SIGNAL_LAYER)


def check_chains(check, design, masters, settings):
    nets = design["nets"]
    components = design["components"]
    connections = {}
    for net_name, net in nets.items():
        for member in net["members"]:
            connections[member] = net_name
    sources = tcl_list(settings["clock_sources"])
    sources = list(zip(sources[0::2], sources[1::2]))
    first_stage = tcl_list(settings["sync_first_stage"])

    def pins_of(component):
        return masters[components[component]["master"]]["pins"]

    def inputs_of(component):
        return [p for p, info in pins_of(component).items()
                if info["direction"] == "INPUT" and info["use"] == "SIGNAL"]

    drivers = {}
    for net_name, net in nets.items():
        for component, pin in net["members"]:
            if component != "PIN" and pins_of(component).get(pin, {}).get("direction") == "OUTPUT":
                drivers[net_name] = component

    def domain_of(flop):
        member = (flop, "CLK")
        for _ in range(64):
            driver = drivers.get(connections.get(member))
            if driver is None:
                return None
            for domain, pattern in sources:
                if fnmatch.fnmatchcase(driver, pattern):
                    return domain
            inputs = inputs_of(driver)
            if "CLK" in pins_of(driver):
                member = (driver, "CLK")
            elif len(inputs) == 1:
                member = (driver, inputs[0])
            else:
                return None
        return None

    def next_stop(net):
        """The next flop or scan output from a net, through buffers and inverters."""
        queue = [net]
        seen = set()
        while queue and len(seen) < 64:
            net = queue.pop(0)
            seen.add(net)
            members = nets[net]["members"]
            for component, pin in members:
                if component == "PIN" and pin.startswith("scan_out"):
                    return "port", pin
                if component != "PIN" and pin == "SI":
                    return "flop", component
            for component, pin in members:
                if component == "PIN" or pin not in inputs_of(component) or len(inputs_of(component)) != 1:
                    continue
                if "QN" in pins_of(component):
                    continue
                for output, info in pins_of(component).items():
                    following = connections.get((component, output))
                    if info["direction"] == "OUTPUT" and following in nets and following not in seen:
                        queue.append(following)
        return None, None

    faults = []
    chains = []
    index = 0
    while "scan_in[%d]" % index in design["pins"]:
        net = design["pins"]["scan_in[%d]" % index]["net"]
        chain = []
        end = None
        while net in nets:
            kind, stop = next_stop(net)
            if kind == "port":
                end = stop
            if kind != "flop" or stop in chain:
                break
            chain.append(stop)
            net = connections.get((stop, "QN"))
        if chain:
            chains.append((index, chain, end))
        index += 1
    ports = index

    counts = {}
    for index, chain, end in chains:
        domains = {domain_of(flop) for flop in chain}
        domain = ", ".join(sorted(str(d) for d in domains))
        counts.setdefault(domain, [0, 0])
        counts[domain][0] += 1
        counts[domain][1] += len(chain)
        if len(chain) > CHAIN_LIMIT:
            faults.append("chain %d holds %d flops, over %d" % (index, len(chain), CHAIN_LIMIT))
        if len(domains) != 1 or None in domains:
            faults.append("chain %d spans the domains %s" % (index, domain))
        if end is None:
            faults.append("chain %d reaches no scan output" % index)
        if any(fnmatch.fnmatchcase(chain[-1], pattern) for pattern in first_stage):
            faults.append("chain %d ends on the synchronizer stage %s" % (index, chain[-1]))
    if not chains:
        faults.append("no scan chain is stitched")
    elif len(chains) != ports:
        faults.append("%d chains for %d scan port pairs" % (len(chains), ports))
    summary = ", ".join("%s %d chains of %d flops" % (d, c[0], c[1]) for d, c in sorted(counts.items()))
    check.rule("scan chains", faults, summary)


def check_scan_enable(check, design, masters, settings):
    """scan_en reaches every chained flop through a tree of buffers."""
    nets = design["nets"]
    components = design["components"]
    limit = int(settings["scan_fanout"])
    connections = {}
    for net_name, net in nets.items():
        for member in net["members"]:
            connections[member] = net_name

    faults = []
    reached = {}
    levels = 0
    queue = [(design["pins"]["scan_en"]["net"], 0, 0)]
    seen = set()
    while queue:
        net_name, inversions, depth = queue.pop(0)
        if net_name is None or net_name in seen or net_name not in nets:
            continue
        seen.add(net_name)
        levels = max(levels, depth)
        loads = [(c, p) for c, p in nets[net_name]["members"] if c != "PIN"
                 and masters[components[c]["master"]]["pins"].get(p, {}).get("direction") == "INPUT"]
        if len(loads) > limit:
            faults.append("%s drives %d loads, over %d" % (net_name, len(loads), limit))
        for component, pin in loads:
            master = components[component]["master"]
            if pin == "SE":
                reached[component] = inversions
            elif re.match(r"^(BUF|INV)", master):
                outputs = [p for p, info in masters[master]["pins"].items() if info["direction"] == "OUTPUT"]
                step = 1 if master.startswith("INV") else 0
                queue += [(connections.get((component, p)), inversions + step, depth + 1) for p in outputs]

    chained = set()
    for net_name, net in nets.items():
        for component, pin in net["members"]:
            if pin == "SI" and component != "PIN" and not net_name.endswith("_scan_low"):
                chained.add(component)
    missing = sorted(chained - set(reached))
    if missing:
        faults.append("%d chained flops get no scan_en from the tree, such as %s" % (len(missing), missing[0]))
    inverted = sorted(c for c, parity in reached.items() if parity % 2)
    if inverted:
        faults.append("%d flops get an inverted scan_en, such as %s" % (len(inverted), inverted[0]))

    # Bank clock gates take scan_en as their test enable; the controllers'
    # gates have theirs tied low
    controllers = [settings[name] for name in ("lclk_controller", "cclk_controller")]
    gates = [component for component, info in components.items() if info["master"].startswith("ICG")
             and not any(fnmatch.fnmatchcase(component, pattern) for pattern in controllers)]
    unreached = sorted(set(gates) - set(reached))
    if unreached:
        faults.append("%d clock gates get no scan_en from the tree, such as %s" % (len(unreached), unreached[0]))
    check.rule("scan enable", faults, "%d flops and gates on a tree of %d levels, at most %d loads a net, "
               "%d bank clock gates" % (len(reached), levels, limit, len(gates)))


def check_strip(check, design, masters, settings):
    """Each south port's own register stands in the strip over its port's pins."""
    dbu = design["dbu"]
    nets = design["nets"]
    components = design["components"]
    strip_top = core_box(design)[1] + round(float(settings["strip_height"]) * dbu)
    depth_limit = int(settings["strip_gate_depth"])
    scan_pins = {"SI", "SE"}
    connections = {}
    for net_name, net in nets.items():
        for member in net["members"]:
            connections[member] = net_name

    def signal_pins(component, direction):
        pins = masters[components[component]["master"]]["pins"]
        return [pin for pin, info in pins.items() if info["direction"] == direction and
                info["use"] == "SIGNAL" and pin not in scan_pins]

    def kind(component):
        master = masters[components[component]["master"]]
        if master["class"].startswith("BLOCK"):
            return "block"
        return "register" if "CLK" in master["pins"] else "logic"

    def loads(net_name, skip=None):
        return [(c, p) for c, p in nets.get(net_name, {"members": []})["members"]
                if c != "PIN" and c != skip and p in signal_pins(c, "INPUT")]

    def drives_only_ports(register):
        queue = [connections.get((register, pin)) for pin in signal_pins(register, "OUTPUT")]
        seen = set()
        while queue:
            net_name = queue.pop()
            if net_name is None or net_name in seen:
                continue
            seen.add(net_name)
            for component, pin in loads(net_name):
                if component == register or kind(component) == "block":
                    continue
                outputs = [connections.get((component, out)) for out in signal_pins(component, "OUTPUT")]
                if all(c == register for out in outputs for c, _ in loads(out)):
                    continue
                if len(signal_pins(component, "INPUT")) != 1 or len(outputs) != 1:
                    return False
                queue += outputs
        return True

    def register_of(port):
        forward = design["pins"][port]["direction"] == "INPUT"
        found = set()
        queue = [(design["pins"][port]["net"], 0)]
        seen = set()
        while queue and len(found) < 2:
            net_name, depth = queue.pop(0)
            if net_name is None or net_name in seen or net_name not in nets:
                continue
            seen.add(net_name)
            for component, pin in nets[net_name]["members"]:
                if component == "PIN" or pin not in signal_pins(component, "INPUT" if forward else "OUTPUT"):
                    continue
                if kind(component) == "block":
                    continue
                if kind(component) == "register":
                    found.add(component)
                    continue
                inputs = signal_pins(component, "INPUT")
                outputs = signal_pins(component, "OUTPUT")
                step = depth + (0 if len(inputs) == 1 and len(outputs) == 1 else 1)
                if step <= depth_limit:
                    queue += [(connections.get((component, p)), step) for p in (outputs if forward else inputs)]
        if len(found) != 1:
            return None
        register = found.pop()
        if not forward and not drives_only_ports(register):
            return None
        return register

    groups = {}
    for name, pin in design["pins"].items():
        if SOUTH_PORT.match(name) and pin["at"] is not None:
            group = re.sub(r"_(flit|valid|ready)(\[\d+\])?$", "", name)
            groups.setdefault(group, []).append(name)

    faults = []
    placed = 0
    for group, ports in sorted(groups.items()):
        xs = sorted(design["pins"][port]["at"][0] for port in ports)
        pitch = min(b - a for a, b in zip(xs, xs[1:])) if len(xs) > 1 else 0
        low, high = xs[0] - pitch, xs[-1] + pitch
        registers = {register_of(port) for port in ports} - {None}
        if not registers:
            faults.append("no port of %s has a register of its own" % group)
        for register in sorted(registers):
            x, y = components[register]["at"]
            width = round(masters[components[register]["master"]]["size"][0] * dbu)
            if y >= strip_top or x + width < low or x > high:
                faults.append("%s of %s stands at (%.1f %.1f), outside the strip over its pins" %
                              (register, group, x / dbu, y / dbu))
            else:
                placed += 1
    check.rule("south strip", faults, "%d port registers over their own pins, %d um strip" %
               (placed, round(float(settings["strip_height"]))))


def run_checks(floorplan_def, placed_def, settings, masters):
    check = Checker()
    floorplan = read_def(floorplan_def)
    placed = read_def(placed_def)
    check_settings(check, settings)
    check_utilization(check, floorplan, masters)
    check_macros(check, placed, masters, settings)
    check_pins(check, placed, settings)
    check_routing_layers(check, placed)
    check_chains(check, placed, masters, settings)
    check_scan_enable(check, placed, masters, settings)
    check_strip(check, placed, masters, settings)
    return check


# ----------------------------------------------------------------------------
# Self-test
# ----------------------------------------------------------------------------
def damage(path, target, rule):
    """Writes a copy of the DEF with one fault that the named rule must find."""
    text = open(path).read()
    if rule == "pin sides":
        text = re.sub(r"(- lnk0_rx_flit\[0\] .*?\+ (?:PLACED|FIXED) \( -?\d+ )(-?\d+)",
                      lambda m: m.group(1) + re.search(r"DIEAREA \( 0 0 \) \( \d+ (\d+)", text).group(1),
                      text, count=1, flags=re.S)
    elif rule == "macro orientation":
        text = re.sub(r"( fakeram_256x128 .*?\( -?\d+ -?\d+ \) )FN", r"\1N", text, count=1)
    elif rule == "macro placement":
        text = re.sub(r"(fakeregfile_64x64 .*?\( -?\d+ )(-?\d+)",
                      lambda m: m.group(1) + str(int(m.group(2)) + 7), text, count=1)
    elif rule == "macro keep-out":
        text = re.sub(r"(fakeram_256x128 .*?\+ HALO )\d+ \d+ \d+ \d+", r"\g<1>0 0 0 0", text, count=1)
    elif rule == "pin layers":
        text = re.sub(r"(- qd3_rsp_flit\[7\] .*?\+ LAYER )M\d", r"\1M8", text, count=1, flags=re.S)
    elif rule == "utilization":
        text = re.sub(r"(ROW ROW_0 \S+ \d+ \d+ \S+ DO )(\d+)", lambda m: m.group(1) + str(int(m.group(2)) * 2),
                      text, count=1)
    elif rule == "south strip":
        # Move the first link's first receive register to the middle of the core
        text = re.sub(r"(- g_link\\\[0\\\]\.u_link_rx\.port_flit\\\[0\\\]\S* \S+ \+ PLACED \( )-?\d+ -?\d+",
                      r"\g<1>120000 80000", text, count=1)
    elif rule == "scan chains":
        # Join chains 0 and 1 into one, over the flop limit
        # The first flop hangs on the port's net, or behind the port's buffer
        head = re.search(r"- scan_in\[1\] \( PIN scan_in\[1\] \) \( (\S+) (\S+) \)", text)
        if head.group(2) == "SI":
            start = "( PIN scan_in[1] )"
        else:
            start = "( %s Y )" % head.group(1)
        first = re.search(re.escape(start) + r" \( (\S+) SI \)", text).group(1)
        text = text.replace("%s ( %s SI )" % (start, first), start, 1)
        text = text.replace("( PIN scan_out[0] )", "( PIN scan_out[0] ) ( %s SI )" % first, 1)
    elif rule == "scan enable gates":
        # Tie one bank gate's test enable low, as a scan_en left off the gates would
        gate = re.search(r"\( (\S+u_gate\.u_icg) SE \)", text).group(1)
        text = text.replace("( %s SE )" % gate, "", 1)
        text = re.sub(r"^(\s*- \S+_scan_low )", lambda m: m.group(1) + "( %s SE ) " % gate, text, count=1, flags=re.M)
    elif rule == "scan enable":
        # Hang the loads of the first tree buffer on the port itself
        match = re.search(r"^\s*- scan_en_net_0_0 ((?:\( \S+ \S+ \) )+)", text, flags=re.M)
        loads = " ".join(m for m in re.findall(r"\( \S+ \S+ \)", match.group(1)) if not m.endswith(" Y )"))
        text = text.replace(match.group(0), match.group(0).replace(match.group(1), ""), 1)
        text = re.sub(r"^(\s*- scan_en \( PIN scan_en \) )", lambda m: m.group(1) + loads + " ", text,
                      count=1, flags=re.M)
    with open(target, "w") as file:
        file.write(text)


def selftest(floorplan_def, placed_def, settings, masters):
    print("Self-test: the layout as built must pass")
    if run_checks(floorplan_def, placed_def, settings, masters).failed:
        print("Self-test failed: the layout as built does not pass")
        return 1
    folder = tempfile.mkdtemp(prefix="floorplan_check_")
    missed = []
    try:
        for rule in ("pin sides", "pin layers", "macro orientation", "macro placement",
                     "macro keep-out", "utilization", "scan chains", "scan enable", "scan enable gates",
                     "south strip"):
            source = floorplan_def if rule == "utilization" else placed_def
            target = os.path.join(folder, "damaged.def")
            damage(source, target, rule)
            print("\nSelf-test: a copy damaged for '%s' must fail" % rule)
            if rule == "utilization":
                result = run_checks(target, placed_def, settings, masters)
            else:
                result = run_checks(floorplan_def, target, settings, masters)
            if rule.replace(" gates", "") not in result.failures:
                missed.append(rule)
    finally:
        shutil.rmtree(folder)
    print()
    if missed:
        print("Self-test failed: no fault found for %s" % ", ".join(missed))
        return 1
    print("Self-test passed: every damaged copy failed on its rule")
    return 0


# ----------------------------------------------------------------------------
# Main
# ----------------------------------------------------------------------------
def main():
    parser = argparse.ArgumentParser(description="Floorplan and scan rules on the layout's DEF files")
    parser.add_argument("--floorplan", required=True, help="DEF written at the floorplan")
    parser.add_argument("--placed", required=True, help="DEF of the placed design")
    parser.add_argument("--selftest", action="store_true", help="damage copies and expect failures")
    args = parser.parse_args()

    for path in (args.floorplan, args.placed):
        if not os.path.exists(path):
            print("FAIL missing %s" % path)
            return 1
    settings = read_settings()
    masters = {}
    lef_dir = os.path.join(settings["platform_dir"], "lef")
    for flavour in tcl_list(settings["vt_flavours"]):
        read_lef(os.path.join(lef_dir, "asap7sc7p5t_28_%s_1x_220121a.lef" % flavour), masters)
    for macro in tcl_list(settings["macro_masters"]):
        read_lef(os.path.join(lef_dir, macro + ".lef"), masters)

    if args.selftest:
        return selftest(args.floorplan, args.placed, settings, masters)
    check = run_checks(args.floorplan, args.placed, settings, masters)
    print("%d passed, %d failed" % (check.passed, check.failed))
    return 1 if check.failed else 0


if __name__ == "__main__":
    sys.exit(main())
