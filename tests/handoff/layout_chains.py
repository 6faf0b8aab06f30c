"""Scan chains of a stitched DEF of dhe, traced from scan_in to scan_out through the SI nets."""

import re
from dataclasses import dataclass, field

CHAINS = 24
CLOCKS = ("clk", "cfg_clk", "tck")
OUTPUT_PINS = {"Y", "Q", "QN", "GCLK", "CON", "SN", "H", "L"}
PASSING = re.compile(r"(BUF|HB|INV|CKINV)")
INVERTING = re.compile(r"(INV|CKINV)")


class LayoutError(Exception):
    pass


@dataclass
class Element:
    """A flop or lockup latch, with the inversions from scan_in to its data input."""

    kind: str
    name: str
    master: str
    clock: str
    edge: str
    parity: int


@dataclass
class Chain:
    index: int
    elements: list = field(default_factory=list)
    parity: int = 0

    @property
    def flops(self):
        return [element for element in self.elements if element.kind == "flop"]

    @property
    def latches(self):
        return [element for element in self.elements if element.kind == "latch"]


def plain(name):
    """A DEF name as the netlist's instance name, without DEF's escapes."""
    return name.replace("\\", "")


def read_def(path):
    masters = {}
    directions = {}
    nets = {}
    section = None
    pin = None
    net = None
    connections = None
    with open(path) as lines:
        for line in lines:
            if line.startswith("COMPONENTS "):
                section = "components"
                continue
            if line.startswith("PINS "):
                section = "pins"
                continue
            if line.startswith("NETS "):
                section = "nets"
                continue
            if line.startswith("END "):
                section = None
                continue
            if section == "components":
                words = line.split()
                if len(words) > 2 and words[0] == "-":
                    masters[words[1]] = words[2]
            elif section == "pins":
                words = line.split()
                if words and words[0] == "-":
                    pin = words[1]
                if "+ DIRECTION" in line and pin is not None:
                    directions[pin] = line.split("+ DIRECTION")[1].split()[0]
            elif section == "nets":
                stripped = line.strip()
                if stripped.startswith("- "):
                    net = stripped.split()[1]
                    connections = nets.setdefault(net, [])
                    text = stripped[2 + len(net) + 1:]
                elif stripped.startswith("(") and connections is not None:
                    text = stripped
                else:
                    connections = None
                    continue
                head = text.split(" + ")[0]
                if text.startswith("+"):
                    head = ""
                connections += re.findall(r"\( (\S+) (\S+) \)", head)
                if " + " in text or text.startswith("+") or text.endswith(";"):
                    connections = None
    if not masters or not directions or not nets:
        raise LayoutError(f"{path}: no COMPONENTS, PINS or NETS section")
    return masters, directions, nets


class Layout:
    def __init__(self, path):
        self.path = path
        self.masters, self.directions, nets = read_def(path)
        self.net_of = {}
        self.driver = {}
        for net, pins in nets.items():
            for instance, pin in pins:
                self.net_of[(instance, pin)] = net
                if instance == "PIN":
                    if self.directions.get(pin) == "INPUT":
                        self.driver[net] = (instance, pin)
                elif pin in OUTPUT_PINS:
                    self.driver[net] = (instance, pin)

    def back(self, net, through):
        """Source of a net through buffers and inverters: (instance, pin, inversions)."""
        inversions = 0
        for _ in range(64):
            instance, pin = self.driver.get(net, (None, None))
            if instance is None:
                return None, None, inversions
            master = self.masters.get(instance, "")
            if instance != "PIN" and through.match(master):
                if INVERTING.match(master):
                    inversions += 1
                net = self.net_of.get((instance, "CLK" if master.startswith("ICG") else "A"))
                continue
            return instance, pin, inversions
        return None, None, inversions

    def clock(self, instance):
        """Clock port behind a clock pin, and the edge that the cell sees."""
        net = self.net_of.get((instance, "CLK"))
        source, pin, inversions = self.back(net, re.compile(r"(BUF|HB|INV|CKINV|ICG)"))
        if source != "PIN" or pin not in CLOCKS:
            raise LayoutError(f"{plain(instance)}: clock pin traces to {source} {pin}, not to a clock port")
        return pin, "fall" if inversions % 2 else "rise"

    def chains(self):
        """Every chain from scan_in[i], element by element, to scan_out[i]."""
        feeders = {}
        for (instance, pin), net in self.net_of.items():
            master = self.masters.get(instance, "")
            if (pin == "SI" and master.startswith("SDFH")) or (pin == "D" and master.startswith("DLL")):
                feeders[instance] = self.back(net, PASSING)
        successor = {}
        for instance, (source, pin, inversions) in feeders.items():
            key = f"port {pin}" if source == "PIN" else source
            if key in successor:
                raise LayoutError(f"{plain(key)} feeds both {plain(successor[key])} and {plain(instance)}")
            successor[key] = instance

        chains = []
        used = 0
        for index in range(CHAINS):
            chain = Chain(index)
            head = f"port scan_in[{index}]"
            instance = successor.get(head)
            if instance is None:
                raise LayoutError(f"scan_in[{index}] feeds no scan flop")
            parity = 0
            while instance is not None:
                if len(chain.elements) > len(feeders):
                    raise LayoutError(f"chain {index} loops")
                master = self.masters[instance]
                source, pin, inversions = feeders[instance]
                parity = (parity + inversions) % 2
                clock, edge = self.clock(instance)
                kind = "latch" if master.startswith("DLL") else "flop"
                chain.elements.append(Element(kind, instance, master, clock, edge, parity))
                if kind == "flop":
                    parity ^= 1
                instance = successor.get(instance)
            used += len(chain.elements)

            last = chain.elements[-1]
            port = f"scan_out[{index}]"
            source, pin, inversions = self.back(self.net_of.get(("PIN", port)), PASSING)
            if source != last.name or last.kind != "flop":
                raise LayoutError(f"chain {index} ends at {plain(last.name)}, but {port} takes {source}")
            chain.parity = (parity + inversions) % 2
            chains.append(chain)
        if used != len(feeders):
            raise LayoutError(f"{len(feeders) - used} scan flops or latches are on no chain from a scan_in port")
        return chains
