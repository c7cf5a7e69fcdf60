#!/usr/bin/env python3
"""Hold placed databases and the flow's settings to the floorplan and scan targets.

Run under openroad -python with one database per level; the level is the
database's folder name. --set LEVEL.NAME=VALUE replaces a flow setting.
"""

import argparse
import fnmatch
import os
import re
import sys
from collections import Counter, defaultdict

import odb

# Targets of the floorplan
MINIMUM_HALO = 1.0
MINIMUM_PIN_CHANNEL = 5.0
TARGETS = {
    "acc_bank": {
        "utilization": 0.51,
        "sides": [("upd_*", "west"), ("drn_*", "west"), ("blk_*", "east")],
        "macro_pins": "west",
        "chains": {"core_clk": 4},
        "signal_layers": ("M1", "M6"),
        "pin_layers": {"M4", "M5", "M6"},
        "supply_top": "M6",
    },
    "acc_readout": {
        "utilization": 0.54,
        "sides": [("blk[0-9]_*", "west"), ("fab_*", "east")],
        "macro_pins": "west",
        "chains": {"core_clk": 4},
        "signal_layers": ("M1", "M6"),
        "pin_layers": {"M4", "M5", "M6"},
        "supply_top": "M6",
    },
    "kingman_acc": {
        "utilization": None,
        "sides": [("mxu_*", "west"), ("fab_*", "east"), ("ahb_*", "east"),
                  ("core_clk", "south"), ("fabric_clk", "south"), ("core_rst_n", "south"),
                  ("fabric_rst_n", "south"), ("scan_*", "south")],
        "macro_pins": None,
        "chains": {"core_clk": 3, "fabric_clk": 1},
        "signal_layers": ("M1", "M7"),
        "pin_layers": {"M4", "M5", "M6", "M7"},
        "supply_top": "M9",
    },
}
LAYER_ORDER = [f"M{index}" for index in range(1, 10)]
FLOW_DIR = os.path.join(os.path.dirname(os.path.abspath(__file__)), "..", "flow")


def read_settings(level, overrides):
    """The flow's 'set NAME VALUE' lines, with brace lists as Python lists."""
    settings = {}
    for name in ("stack", level):
        path = os.path.join(FLOW_DIR, "settings", f"{name}.tcl")
        with open(path) as handle:
            text = handle.read()
        for match in re.finditer(r"^set (\w+) (\{(?:[^{}]|\{[^{}]*\})*\}|\S+)", text, re.M):
            settings[match.group(1)] = parse_value(match.group(2))
    for override in overrides:
        key, value = override.split("=", 1)
        override_level, name = key.split(".", 1)
        if override_level == level:
            settings[name] = parse_value(value)
    return settings


def parse_value(text):
    text = text.strip()
    if not text.startswith("{"):
        return number(text)
    items = re.findall(r"\{[^{}]*\}|\S+", text[1:-1])
    return [parse_value(item) for item in items]


def number(text):
    try:
        return float(text)
    except ValueError:
        return text


class Checker:
    def __init__(self, path, stage, overrides):
        self.path = path
        self.level = os.path.basename(os.path.dirname(os.path.abspath(path)))
        if self.level not in TARGETS:
            sys.exit(f"{path}: no targets for level {self.level}")
        self.target = TARGETS[self.level]
        self.settings = read_settings(self.level, overrides)
        self.stage = stage
        self.failures = []
        self.notes = []
        self.db = odb.dbDatabase.create()
        odb.read_db(self.db, path)
        self.block = self.db.getChip().getBlock()
        self.dbu = self.block.getDbUnitsPerMicron()

    def fail(self, text):
        self.failures.append(text)

    def um(self, value):
        return value / self.dbu

    def check_settings(self):
        target = self.target
        # The outline is fixed at RTL freeze, so the core must be the one that
        # the settings give
        core = self.block.getCoreArea()
        for name, size in (("core_width", core.dx()), ("core_height", core.dy())):
            setting = self.settings.get(name)
            if setting is None:
                continue
            if not isinstance(setting, float) or abs(setting - self.um(size)) > 1e-3:
                self.fail(f"core {name[5:]} {self.um(size):.3f} um, setting {name} is {setting}")
        if target["utilization"] is not None and "core_width" not in self.settings:
            self.fail("setting core_width is missing")
        low, high = target["signal_layers"]
        if self.settings.get("max_routing_layer") != high:
            self.fail(f"setting max_routing_layer is {self.settings.get('max_routing_layer')}, target {high}")
        halo = self.settings.get("macro_halo")
        if not isinstance(halo, list) or len(halo) != 2 or min(halo) < MINIMUM_HALO:
            self.fail(f"setting macro_halo is {halo}, at least {MINIMUM_HALO} um each way")
        chains = self.settings.get("scan_chains")
        counts = {}
        if isinstance(chains, list):
            for clock, ports in zip(chains[0::2], chains[1::2]):
                counts[clock] = len(ports) if isinstance(ports, list) else 1
        if counts != target["chains"]:
            self.fail(f"setting scan_chains gives {counts}, target {target['chains']}")

    def instances(self):
        return list(self.block.getInsts())

    def check_utilization(self):
        if self.target["utilization"] is None:
            return
        core = self.block.getCoreArea()
        core_area = self.um(core.dx()) * self.um(core.dy())
        used = 0.0
        for inst in self.instances():
            master = inst.getMaster()
            used += self.um(master.getWidth()) * self.um(master.getHeight())
        utilization = used / core_area
        self.notes.append(f"utilization {100 * utilization:.1f}% of a {self.um(core.dx()):.2f} x {self.um(core.dy()):.2f} um core")
        # Placed cells only grow through the tree, hold repair and routing,
        # so placement must already be within the routed limit
        if utilization > self.target["utilization"]:
            self.fail(f"utilization {100 * utilization:.1f}%, at most {100 * self.target['utilization']:.0f}%")

    def macros(self):
        return [inst for inst in self.instances() if inst.getMaster().isBlock()]

    def check_keepouts(self):
        halo = self.settings.get("macro_halo")
        if not isinstance(halo, list) or len(halo) != 2:
            return
        halo_x, halo_y = (int(round(value * self.dbu)) for value in halo)
        zones = []
        for macro in self.macros():
            box = macro.getBBox()
            zones.append((macro.getName(), box.xMin() - halo_x, box.yMin() - halo_y,
                          box.xMax() + halo_x, box.yMax() + halo_y))
        # Global placement still overlaps cells and macros, so before
        # legalization only the rows are judged
        intruders = Counter()
        legal = self.stage != "7_place"
        if not legal:
            self.notes.append("cells in keep-outs not judged before legalization, rows judged")
        for inst in self.instances():
            if not legal or inst.getMaster().isBlock() or not inst.isPlaced():
                continue
            box = inst.getBBox()
            for name, x0, y0, x1, y1 in zones:
                if box.xMin() < x1 and box.xMax() > x0 and box.yMin() < y1 and box.yMax() > y0:
                    intruders[name] += 1
        for name, count in sorted(intruders.items()):
            self.fail(f"{count} cells inside the keep-out of {name}")
        rows = Counter()
        for row in self.block.getRows():
            box = row.getBBox()
            for name, x0, y0, x1, y1 in zones:
                if box.xMin() < x1 and box.xMax() > x0 and box.yMin() < y1 and box.yMax() > y0:
                    rows[name] += 1
        for name, count in sorted(rows.items()):
            self.fail(f"{count} rows enter the keep-out of {name}")

    def pin_side(self, bterm):
        die = self.block.getDieArea()
        for bpin in bterm.getBPins():
            for box in bpin.getBoxes():
                if box.xMin() <= die.xMin():
                    return "west", box.getTechLayer().getName()
                if box.xMax() >= die.xMax():
                    return "east", box.getTechLayer().getName()
                if box.yMin() <= die.yMin():
                    return "south", box.getTechLayer().getName()
                if box.yMax() >= die.yMax():
                    return "north", box.getTechLayer().getName()
        return None, None

    def check_pins(self):
        wrong = defaultdict(list)
        layers = Counter()
        for bterm in self.block.getBTerms():
            if bterm.getSigType() in ("POWER", "GROUND"):
                continue
            name = bterm.getName().replace("\\", "")
            side, layer = self.pin_side(bterm)
            if side is None:
                self.fail(f"pin {name} is not on the die edge")
                continue
            if layer not in self.target["pin_layers"]:
                layers[layer] += 1
            for pattern, expected in self.target["sides"]:
                if fnmatch.fnmatchcase(name, pattern) and side != expected:
                    wrong[(pattern, expected)].append(f"{name} ({side})")
                    break
        for (pattern, expected), names in sorted(wrong.items()):
            self.fail(f"{len(names)} {pattern} pins not on the {expected} edge, e.g. {names[0]}")
        for layer, count in sorted(layers.items()):
            self.fail(f"{count} pins on {layer}, allowed {sorted(self.target['pin_layers'])}")

    def check_macros(self):
        expected = self.target["macro_pins"]
        core = self.block.getCoreArea()
        for macro in self.macros():
            if expected is None:
                if macro.getOrient() != "R0":
                    self.fail(f"{macro.getName()} is turned ({macro.getOrient()}); the stack needs R0")
                continue
            box = macro.getBBox()
            centre_x = (box.xMin() + box.xMax()) / 2
            centre_y = (box.yMin() + box.yMax()) / 2
            votes = Counter()
            for iterm in macro.getITerms():
                if iterm.getSigType() in ("POWER", "GROUND"):
                    continue
                pin = iterm.getBBox()
                dx = (pin.xMin() + pin.xMax()) / 2 - centre_x
                dy = (pin.yMin() + pin.yMax()) / 2 - centre_y
                if abs(dx) * box.getDY() >= abs(dy) * box.getDX():
                    votes["east" if dx > 0 else "west"] += 1
                else:
                    votes["north" if dy > 0 else "south"] += 1
            side = votes.most_common(1)[0][0]
            room = {"west": box.xMin() - core.xMin(), "east": core.xMax() - box.xMax(),
                    "south": box.yMin() - core.yMin(), "north": core.yMax() - box.yMax()}[side]
            if side != expected:
                self.fail(f"{macro.getName()} has its pins on the {side}, target {expected} ({macro.getOrient()})")
            elif self.um(room) < MINIMUM_PIN_CHANNEL:
                self.fail(f"{macro.getName()} has {self.um(room):.1f} um of logic room beside its pins")

    def clock_root(self, iterm):
        net = iterm.getNet()
        for _ in range(64):
            if net is None:
                return None
            bterms = list(net.getBTerms())
            if bterms:
                return bterms[0].getName()
            drivers = [item for item in net.getITerms() if item.isOutputSignal()]
            if not drivers:
                return None
            inst = drivers[0].getInst()
            source = inst.findITerm("CLK") or inst.findITerm("A")
            if source is None:
                return None
            net = source.getNet()
        return None

    def follow(self, net):
        """The scan input pins and ports that a net reaches through buffers and inverters."""
        found = []
        stack = [(net, 0)]
        while stack:
            net, depth = stack.pop()
            if net is None:
                continue
            for bterm in net.getBTerms():
                found.append(("port", bterm.getName()))
            for iterm in net.getITerms():
                if not iterm.isInputSignal():
                    continue
                inst = iterm.getInst()
                master = inst.getMaster()
                pin = iterm.getMTerm().getName()
                if master.isBlock():
                    found.append(("block", f"{inst.getName()}/{pin}"))
                elif pin == "SI":
                    found.append(("flop", inst))
                elif master.getName().startswith(("BUF", "INV", "HB")) and depth < 16:
                    for output in inst.getITerms():
                        if output.isOutputSignal():
                            stack.append((output.getNet(), depth + 1))
                elif master.getName().startswith("AND2") and depth < 16 and self.gated_by_scan_mode(inst, iterm):
                    # the gate that holds scan_out low outside test mode
                    for output in inst.getITerms():
                        if output.isOutputSignal():
                            stack.append((output.getNet(), depth + 1))
        return found

    @staticmethod
    def gated_by_scan_mode(inst, through):
        """Whether the AND's other input is the scan_mode port."""
        for other in inst.getITerms():
            if other.isInputSignal() and other.getMTerm().getName() != through.getMTerm().getName():
                net = other.getNet()
                if net is not None and any(bterm.getName() == "scan_mode" for bterm in net.getBTerms()):
                    return True
        return False

    def synchronizer_scopes(self):
        path = os.path.join(os.path.dirname(os.path.abspath(self.path)), "sync_stages.txt")
        if not os.path.isfile(path):
            self.fail(f"{path} is missing, so chain ends can't be judged")
            return []
        with open(path) as handle:
            return [".".join(line.split()) for line in handle if line.strip()]

    def check_chains(self):
        scopes = self.synchronizer_scopes()
        scan_flops = {inst.getName() for inst in self.instances() if inst.getMaster().getName().startswith("SDFH")}
        lengths = defaultdict(list)
        covered = set()
        for bterm in self.block.getBTerms():
            match = re.fullmatch(r"scan_in\\?\[(\d+)\\?\]", bterm.getName())
            if not match:
                continue
            port = match.group(1)
            reached = self.follow(bterm.getNet())
            if any(kind == "block" for kind, _ in reached):
                continue
            members = []
            end = None
            while True:
                flops = [item for kind, item in reached if kind == "flop"]
                ports = [item for kind, item in reached if kind == "port" and item.startswith("scan_out")]
                if ports and not flops:
                    end = ports[0]
                    break
                if len(flops) != 1:
                    break
                flop = flops[0]
                if flop.getName() in covered:
                    self.fail(f"chain {port} meets {flop.getName()} a second time")
                    break
                covered.add(flop.getName())
                members.append(flop)
                reached = self.follow(flop.findITerm("QN").getNet())
            if not members:
                continue
            if end is None or re.sub(r"\D", "", end) != port:
                self.fail(f"chain {port} does not end on scan_out[{port}] ({end})")
            last = members[-1].getName().replace("\\", "")
            if any(last.startswith(scope + ".") for scope in scopes):
                self.fail(f"chain {port} ends on synchronizer flop {last}")
            clocks = {self.clock_root(flop.findITerm("CLK")) for flop in members}
            if len(clocks) != 1:
                self.fail(f"chain {port} mixes clocks {sorted(str(clock) for clock in clocks)}")
            lengths[clocks.pop()].append(len(members))
        counts = {clock: len(values) for clock, values in lengths.items()}
        if counts != self.target["chains"]:
            self.fail(f"scan chains by clock {counts}, target {self.target['chains']}")
        for clock, values in sorted(lengths.items(), key=lambda item: str(item[0])):
            self.notes.append(f"{clock} chains {values}")
            if max(values) - min(values) > 1:
                self.fail(f"{clock} chains are unbalanced: {values}")
        missing = scan_flops - covered
        if missing:
            self.fail(f"{len(missing)} scan flops are on no chain, e.g. {sorted(missing)[0]}")

    def check_layers(self):
        order = LAYER_ORDER
        low, high = self.target["signal_layers"]
        supply_top = self.target["supply_top"]
        for net in self.block.getNets():
            special = net.getSigType() in ("POWER", "GROUND")
            limit = supply_top if special else high
            for swire in net.getSWires():
                for box in swire.getWires():
                    layer = box.getTechLayer()
                    if layer is None:
                        continue
                    name = layer.getName()
                    if name in order and order.index(name) > order.index(limit):
                        self.fail(f"net {net.getName()} has a shape on {name}, above {limit}")
                        return
        if self.level != "kingman_acc":
            return
        for net in self.block.getNets():
            if net.getSigType() not in ("POWER", "GROUND"):
                continue
            layers = {box.getTechLayer().getName() for swire in net.getSWires() for box in swire.getWires()
                      if box.getTechLayer() is not None}
            for needed in ("M8", "M9"):
                if needed not in layers:
                    self.fail(f"supply {net.getName()} has no {needed} mesh")

    def run(self):
        self.check_settings()
        self.check_utilization()
        self.check_keepouts()
        self.check_pins()
        self.check_macros()
        self.check_chains()
        self.check_layers()
        label = f"{self.level} ({os.path.basename(self.path)})"
        for note in self.notes:
            print(f"{label}: {note}")
        for failure in self.failures:
            print(f"{label}: FAIL {failure}")
        if not self.failures:
            print(f"{label}: floorplan and scan targets met")
        return not self.failures


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("databases", nargs="+")
    parser.add_argument("--stage", default="9_detail", help="stage of the databases; cells are placed legally after 7_place")
    parser.add_argument("--set", dest="overrides", action="append", default=[], metavar="LEVEL.NAME=VALUE")
    args = parser.parse_args()
    results = [Checker(path, args.stage, args.overrides).run() for path in args.databases]
    if not all(results):
        sys.exit(1)


if __name__ == "__main__":
    main()
