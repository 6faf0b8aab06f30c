#!/usr/bin/env python3
"""Compares the chain lengths and inversions seen in the scan shift simulation with the chain table."""

import argparse
import re
import sys
from pathlib import Path

from chain_table import CHAINS, read_chains

SEEN = re.compile(r"CHAIN (\d+) LENGTH (\d+|none) INVERSION (\d+|none)(.*)$")
DONE = re.compile(r"SHIFT DONE (\d+) cycles$")


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("chains", type=Path, help="chain table of the scan stitch")
    parser.add_argument("log", type=Path, nargs="?", help="log of the scan shift simulation")
    parser.add_argument("--cycles", action="store_true", help="print the shift cycles that the table needs, and stop")
    options = parser.parse_args()

    chains = read_chains(options.chains)
    longest = max(len(chain.flops) for chain in chains.values())
    if options.cycles:
        print(longest + 256)
        return 0
    if options.log is None:
        parser.error("the simulation's log is required")

    seen = {}
    done = False
    try:
        lines = options.log.read_text(errors="replace").splitlines()
    except OSError as error:
        print(f"FAIL  no log of the simulation: {error}")
        return 1
    for line in lines:
        if match := SEEN.search(line):
            seen[int(match[1])] = match
        elif DONE.search(line):
            done = True
    if not done:
        print(f"FAIL  the simulation did not finish its shift (no SHIFT DONE in {options.log})")
        return 1

    failures = 0
    for index in range(CHAINS):
        chain = chains[index]
        listed = len(chain.flops)
        latches = f", {len(chain.latches)} lockup latches" if chain.latches else ""
        expected = f"listed {listed} flops and inversion {chain.parity}{latches}"
        match = seen.get(index)
        if match is None:
            print(f"FAIL  chain {index}: {expected}, not reported by the simulation")
            failures += 1
        elif match[2] == "none":
            print(f"FAIL  chain {index}: {expected}, no delay explains scan_out{match[4]}")
            failures += 1
        elif int(match[2]) != listed or int(match[3]) != chain.parity:
            print(f"FAIL  chain {index}: {expected}, seen {match[2]} cycles and inversion {match[3]}")
            failures += 1
        else:
            print(f"PASS  chain {index}: {listed} cycles, inversion {chain.parity}{latches}")

    total = sum(len(chain.flops) for chain in chains.values())
    shortest = min(len(chain.flops) for chain in chains.values())
    print(f"{CHAINS - failures} passed, {failures} failed: {CHAINS} chains, {total} flops, {shortest} to {longest} a chain")
    return 1 if failures else 0


if __name__ == "__main__":
    sys.exit(main())
