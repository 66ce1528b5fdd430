# Port lists of a synthesized module

import pathlib
import re


def ports(netlist, module):
    """Ordered (name, direction, width) of a module's ports in a Yosys netlist."""
    text = pathlib.Path(netlist).read_text()
    start = re.search(rf"^module\s+\\?{re.escape(module)}\s*\(", text, re.M)
    if not start:
        raise SystemExit(f"module {module} not found in {netlist}")
    body = text[start.end():text.index("endmodule", start.end())]
    found = []
    for direction, msb, lsb, name in re.findall(
            r"^\s*(input|output|inout)\s+(?:wire\s+)?(?:\[(\d+):(\d+)\]\s+)?\\?(\w+)\s*;", body, re.M):
        width = abs(int(msb) - int(lsb)) + 1 if msb else 1
        found.append((name, direction, width))
    return found


def bits(port):
    """Bit names of a port, lowest bit first."""
    name, _, width = port
    return [name] if width == 1 else [f"{name}[{index}]" for index in range(width)]
