"""Top level for the timing model check: one instance of dhe, every port wired to a top port of its name."""
import re
import sys


def main():
    netlist, top = sys.argv[1:]
    text = open(netlist).read()
    header = re.search(r"^module dhe\s*\((.*?)\);(.*?)^\s*(wire|[A-Za-z_]\w*\s+\S+\s*\()", text, re.S | re.M)
    if not header:
        sys.exit(f"{netlist}: no module dhe")
    ports = [port.strip() for port in header.group(1).split(",")]
    declarations = re.findall(r"^\s*((?:input|output|inout)\b[^;]*;)", header.group(2), re.M)
    declared = {declaration.split()[-1].rstrip(";") for declaration in declarations}
    if declared != set(ports):
        sys.exit(f"{netlist}: ports {sorted(set(ports) ^ declared)} are listed or declared, not both")
    with open(top, "w") as out:
        out.write(f"// Written by tests/views/top.py from {netlist}\n")
        out.write(f"module dhe_top ({', '.join(ports)});\n")
        for declaration in declarations:
            out.write(f"  {declaration}\n")
        out.write("  dhe u_dhe (\n")
        out.write(",\n".join(f"    .{port}({port})" for port in ports))
        out.write("\n  );\nendmodule\n")


if __name__ == "__main__":
    main()
