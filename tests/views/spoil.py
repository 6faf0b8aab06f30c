"""Bad cases for the checks of dhe's hand-off views, made from the good views."""
import os
import re
import sys


def spoil_arc(library, port, picoseconds, output):
    text = open(library).read()
    pin = re.search(rf'^    pin\("{re.escape(port)}"\) {{\n.*?^    }}\n', text, re.S | re.M)
    if not pin:
        sys.exit(f"{library}: no pin {port}")

    def slower(table):
        values = re.sub(r"-?[\d.]+(?:e-?\d+)?", lambda number: f"{float(number.group(0)) + picoseconds:g}", table.group(2))
        return table.group(1) + values + table.group(3)

    body, count = re.subn(r"(cell_(?:rise|fall)\(\w+\) \{\s*values\()(.*?)(\);)", slower, pin.group(0), flags=re.S)
    if not count:
        sys.exit(f"{library}: pin {port} has no delay arcs")
    open(output, "w").write(text[:pin.start()] + body + text[pin.end():])
    print(f"{output}: {count} delay tables of {port} {picoseconds:+g} ps")


def spoil_layout(views, output):
    os.makedirs(output, exist_ok=True)
    lef = open(os.path.join(views, "dhe.lef")).read()
    size = re.search(r"SIZE ([\d.]+) BY ([\d.]+)", lef).groups()
    start = lef.index("\n  OBS\n")
    obstructions, blocked = re.subn(r"(    LAYER M4 ;\n)(?:\s+RECT[^;]*;\n)+", rf"\g<1>     RECT  0 0 {size[0]} {size[1]} ;\n",
                                    lef[start:])
    obstructions, removed = re.subn(r"    LAYER M6 ;\n(?:\s+RECT[^;]*;\n)+", "", obstructions)
    lef = lef[:start] + obstructions
    lef, moved = re.subn(r"(  PIN cfg_ack\n.*?LAYER )M\d( ;)", r"\g<1>M7\g<2>", lef, count=1, flags=re.S)
    if not (blocked and removed and moved):
        sys.exit(f"{views}/dhe.lef: cannot spoil (M4 {blocked}, M6 {removed}, cfg_ack {moved})")
    open(os.path.join(output, "dhe.lef"), "w").write(lef)

    powered = open(os.path.join(views, "dhe_pg.v")).read()
    powered, cut = re.subn(r"(\n TAPCELL\S+ \S+ \(\.VDD\(VDD\)),\s*\.VSS\(VSS\)\)", r"\g<1>)", powered, count=1)
    tap = re.search(r"\n (TAPCELL\S+) (\S+) \(", powered)
    if not cut or not tap:
        sys.exit(f"{views}/dhe_pg.v: no tap cell to take off VSS")
    open(os.path.join(output, "dhe_pg.v"), "w").write(powered)

    simulated = open(os.path.join(views, "dhe.v")).read()
    end = simulated.rindex("endmodule")
    open(os.path.join(output, "dhe.v"), "w").write(f"{simulated[:end]} {tap.group(1)} {tap.group(2)} ();\n{simulated[end:]}")
    print(f"{output}: keep-out blocked on M4, no M6 obstruction, cfg_ack on M7, {tap.group(2)} off VSS and in the "
          f"simulation netlist")


def main():
    if len(sys.argv) == 6 and sys.argv[1] == "arc":
        spoil_arc(sys.argv[2], sys.argv[3], float(sys.argv[4]), sys.argv[5])
    elif len(sys.argv) == 4 and sys.argv[1] == "layout":
        spoil_layout(sys.argv[2], sys.argv[3])
    else:
        sys.exit("usage: spoil.py arc LIBRARY PORT PS OUTPUT | spoil.py layout VIEWS OUTPUT")


if __name__ == "__main__":
    main()
