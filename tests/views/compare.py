"""Compares the port slacks of a timing model at a top level with the block's own, and fails beyond a tolerance."""
import argparse
import sys

DRIVES = ("undriven", "driven")


def read_slacks(path):
    slacks = {}
    for number, line in enumerate(open(path), 1):
        fields = line.split()
        if len(fields) != 4 or fields[0] not in ("in", "out") or fields[2] not in ("setup", "hold"):
            sys.exit(f"{path}:{number}: cannot read '{line.rstrip()}'")
        direction, port, check, slack = fields
        try:
            slacks[(port, check)] = None if slack == "none" else float(slack)
        except ValueError:
            sys.exit(f"{path}:{number}: cannot read the slack '{slack}'")
    if not slacks:
        sys.exit(f"{path}: no ports")
    return slacks


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--tolerance", type=float, required=True, help="ps")
    parser.add_argument("--name", required=True)
    parser.add_argument("block", help="prefix of the block's tables")
    parser.add_argument("model", help="prefix of the model's tables")
    arguments = parser.parse_args()

    faults = []
    worst = (0.0, None)
    compared = 0
    for drive in DRIVES:
        block = read_slacks(f"{arguments.block}.{drive}")
        model = read_slacks(f"{arguments.model}.{drive}")
        if set(block) != set(model):
            faults.append(f"{drive}: ports {sorted({port for port, _ in set(block) ^ set(model)})} on one side only")
        print(f"{drive:9} {'port':20} {'check':6} {'block':>10} {'model':>10} {'difference':>10}")
        for key in sorted(set(block) & set(model)):
            port, check = key
            if block[key] is None and model[key] is None:
                continue
            if block[key] is None or model[key] is None:
                faults.append(f"{drive} {port} {check}: timed only in the {'model' if block[key] is None else 'block'}")
                print(f"{drive:9} {port:20} {check:6} {str(block[key]):>10} {str(model[key]):>10}")
                continue
            difference = model[key] - block[key]
            compared += 1
            if abs(difference) > abs(worst[0]):
                worst = (difference, f"{port} {check}, {drive}")
            if abs(difference) > arguments.tolerance:
                faults.append(f"{drive} {port} {check}: model {model[key]:.2f} ps, block {block[key]:.2f} ps")
            print(f"{drive:9} {port:20} {check:6} {block[key]:10.2f} {model[key]:10.2f} {difference:10.2f}")

    for fault in faults:
        print(f"FAIL  {fault}")
    if not compared:
        faults.append("no port is timed on both sides")
    verdict = "FAIL" if faults else "PASS"
    print(f"{verdict}  {arguments.name}: {compared} port checks, worst difference {worst[0]:+.2f} ps ({worst[1]}), "
          f"{len(faults)} beyond {arguments.tolerance:g} ps or timed on one side")
    return 1 if faults else 0


if __name__ == "__main__":
    sys.exit(main())
