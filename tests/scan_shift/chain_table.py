"""Reader of the chain table that the scan stitch writes (chains.txt)."""

import re
import sys
from dataclasses import dataclass, field

CHAINS = 24
CLOCKS = ("clk", "cfg_clk", "tck")

FLOP = re.compile(r"(\d+)\s+(\d+)\s+(\w+)\s+([01])\s+(\S+)$")
LATCH = re.compile(r"(\d+)\s+-\s+(\w+)\s+-\s+(\S+) \(DLLx1, (\w+) to (\w+)\)$")
OUTPUT = re.compile(r"(\d+)\s+-\s+-\s+([01])\s+scan_out\[(\d+)\]$")
HEADING = re.compile(r"chain\s+index\s+clock\s+parity\s+cell$")


@dataclass
class Flop:
    cell: str
    clock: str
    parity: int


@dataclass
class Chain:
    flops: list = field(default_factory=list)
    latches: list = field(default_factory=list)
    parity: int = -1
    closed: bool = False


def read_chains(path):
    """Chains by index; any line that is not a comment, the heading or a row of the table stops the run."""
    chains = {}
    problems = []
    try:
        lines = path.read_text().splitlines()
    except OSError as error:
        sys.exit(f"chain table: {error}")
    for number, line in enumerate(lines, 1):
        line = line.strip()
        if not line or line.startswith("#") or HEADING.match(line):
            continue
        if match := FLOP.match(line):
            chain = chains.setdefault(int(match[1]), Chain())
            if chain.closed:
                problems.append(f"line {number}: flop after the chain's scan_out")
            if int(match[2]) != len(chain.flops):
                problems.append(f"line {number}: position {match[2]}, expected {len(chain.flops)}")
            if match[3] not in CLOCKS:
                problems.append(f"line {number}: unknown clock {match[3]}")
            chain.flops.append(Flop(match[5], match[3], int(match[4])))
        elif match := LATCH.match(line):
            chain = chains.setdefault(int(match[1]), Chain())
            chain.latches.append((len(chain.flops), match[3], match[4], match[5]))
        elif match := OUTPUT.match(line):
            chain = chains.setdefault(int(match[1]), Chain())
            if match[3] != match[1]:
                problems.append(f"line {number}: chain {match[1]} ends on scan_out[{match[3]}]")
            chain.parity = int(match[2])
            chain.closed = True
        else:
            problems.append(f"line {number}: not a row of the table: {line}")
    if sorted(chains) != list(range(CHAINS)):
        problems.append(f"chains {sorted(chains)} instead of 0 to {CHAINS - 1}")
    for index, chain in sorted(chains.items()):
        if not chain.closed:
            problems.append(f"chain {index} has no scan_out row")
        if not chain.flops:
            problems.append(f"chain {index} has no flops")
    if problems:
        sys.exit("chain table " + str(path) + ":\n  " + "\n  ".join(problems))
    return chains
