#!/usr/bin/env python3
import argparse
import mmap
import re
import sys
from pathlib import Path

failures = []


def fail(message):
    failures.append(message)
    print(f"FAIL: {message}")


def present(path):
    if not path.is_file():
        fail(f"{path.name} is missing")
        return False
    if path.stat().st_size == 0:
        fail(f"{path.name} is empty")
        return False
    return True


# netlist ports, one name per bit
def netlist_ports(path, design):
    text = path.read_text()
    header = re.search(rf"^module\s+{re.escape(design)}\s*\((.*?)\);(.*?)^endmodule", text, re.S | re.M)
    if not header:
        fail(f"{path.name} has no module {design}")
        return {}
    ports = {}
    for match in re.finditer(r"^\s*(input|output|inout)\s+(?:\[(\d+):(\d+)\]\s*)?([^;]+);", header.group(2), re.M):
        direction, high, low, names = match.groups()
        for name in names.split(","):
            name = name.strip()
            if high is None:
                ports[name] = direction
            else:
                for bit in range(min(int(high), int(low)), max(int(high), int(low)) + 1):
                    ports[f"{name}[{bit}]"] = direction
    if not ports:
        fail(f"{path.name} declares no ports for {design}")
    return ports


def check_names(path, kind, names, ports):
    for port in sorted(set(ports) - set(names)):
        fail(f"{path.name} lacks {kind} {port}")


# Liberty as nested groups: (type, arguments, attributes, children)
LIBERTY_TOKEN = re.compile(
    r'\s*(?:(?P<open>[\w.]+)\s*\((?P<group>[^)]*)\)\s*\{'
    r'|(?P<close>\})'
    r'|(?P<name>[\w.]+)\s*:\s*(?P<value>[^;]*);'
    r'|(?P<complex>[\w.]+)\s*\((?P<items>[^)]*)\)\s*;)')


def read_liberty(path):
    text = re.sub(r"/\*.*?\*/", "", path.read_text(), flags=re.S)
    text = text.replace("\\\n", " ")
    root = ("root", "", {}, [])
    stack = [root]
    position = 0
    while position < len(text):
        if text[position:].strip() == "":
            break
        match = LIBERTY_TOKEN.match(text, position)
        if not match:
            line = text.count("\n", 0, position) + 1
            raise ValueError(f"{path.name}: cannot read line {line}")
        position = match.end()
        if match.group("open"):
            group = (match.group("open"), match.group("group").strip().strip('"'), {}, [])
            stack[-1][3].append(group)
            stack.append(group)
        elif match.group("close"):
            stack.pop()
            if not stack:
                raise ValueError(f"{path.name}: unbalanced braces")
        elif match.group("name"):
            stack[-1][2][match.group("name")] = match.group("value").strip().strip('"')
        else:
            stack[-1][2][match.group("complex")] = match.group("items").strip()
    if len(stack) != 1:
        raise ValueError(f"{path.name}: unbalanced braces")
    return root


def children(group, kind):
    return [child for child in group[3] if child[0] == kind]


def table_values(group):
    values = group[2].get("values", "")
    return [float(value) for value in values.replace('"', "").replace("\\", "").split(",") if value.strip()]


def liberty_view(path, design):
    try:
        root = read_liberty(path)
    except ValueError as error:
        fail(str(error))
        return None
    libraries = children(root, "library")
    cells = [cell for library in libraries for cell in children(library, "cell")]
    if len(cells) != 1:
        fail(f"{path.name} holds {len(cells)} cells, expected one")
        return None
    if cells[0][1] != design:
        fail(f"{path.name} describes cell {cells[0][1]}, expected {design}")
        return None
    pins = {}
    for pin in children(cells[0], "pin") + [pin for bus in children(cells[0], "bus") for pin in children(bus, "pin")]:
        arcs = []
        for timing in children(pin, "timing"):
            tables = {table[0]: table_values(table) for table in timing[3]}
            arcs.append((timing[2].get("related_pin", ""), timing[2].get("timing_type", ""), tables))
        pins[pin[1]] = arcs
    return pins


def clock_to_output(arcs, clock):
    for related, kind, tables in arcs:
        if related == clock and kind == "rising_edge" and "cell_rise" in tables and "cell_fall" in tables:
            return tables["cell_rise"], tables["cell_fall"]
    return None


def lef_view(path, design):
    text = path.read_text()
    macros = re.findall(r"^MACRO\s+(\S+)", text, re.M)
    if macros != [design]:
        fail(f"{path.name} describes cell {' '.join(macros) or 'none'}, expected {design}")
        return None
    if not re.search(r"^\s*SIZE\s+[\d.]+\s+BY\s+[\d.]+\s*;", text, re.M):
        fail(f"{path.name} gives no size")
    if not re.search(r"^\s*LAYER\s+OVERLAP\s*;", text, re.M):
        fail(f"{path.name} has no outline on the overlap layer")
    return re.findall(r"^\s*PIN\s+(\S+)", text, re.M)


def spef_view(path, design):
    with path.open() as stream:
        mapped = mmap.mmap(stream.fileno(), 0, access=mmap.ACCESS_READ)
        end = mapped.find(b"\n*D_NET")
        head = mapped[:end if end >= 0 else len(mapped)].decode()
        mapped.close()
    found = re.search(r'^\*DESIGN\s+"([^"]*)"', head, re.M)
    if not found or found.group(1) != design:
        fail(f"{path.name} describes design {found.group(1) if found else 'none'}, expected {design}")
        return None
    if end < 0:
        fail(f"{path.name} has no net parasitics")
    names = {}
    for line in head.split("\n"):
        if re.match(r"^\*\d+\s", line):
            number, name = line.split(None, 1)
            names[number] = name.strip()
    ports = head.split("*PORTS", 1)
    if len(ports) != 2:
        fail(f"{path.name} has no port section")
        return None
    listed = []
    for line in ports[1].split("\n"):
        fields = line.split()
        if len(fields) >= 2 and fields[1] in ("I", "O", "B"):
            listed.append(names.get(fields[0], fields[0]).replace("\\", ""))
    return listed


def gds_holds(path, design):
    name = design.encode()
    if len(name) % 2:
        name += b"\0"
    record = (len(name) + 4).to_bytes(2, "big") + b"\x06\x06" + name
    with path.open("rb") as stream:
        mapped = mmap.mmap(stream.fileno(), 0, access=mmap.ACCESS_READ)
        found = mapped.find(record) >= 0
        mapped.close()
    if not found:
        fail(f"{path.name} has no cell {design}")


def sdc_view(path):
    text = path.read_text()
    for line in text.split("\n"):
        if re.match(r"^\s*source\s", line):
            fail(f"{path.name} sources another file: {line.strip()}")
    if not re.search(r"^\s*create_clock\s", text, re.M):
        fail(f"{path.name} creates no clock")


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--design", required=True)
    parser.add_argument("--corners", nargs="+", required=True)
    parser.add_argument("--modes", nargs="+", required=True)
    parser.add_argument("--folder", required=True, type=Path)
    parser.add_argument("--clock", default="core_clk")
    parser.add_argument("--outputs", default=r"tx\d+_(data\[\d+\]|valid|start|end)$")
    parser.add_argument("--shown", default="tx0_valid")
    arguments = parser.parse_args()
    design = arguments.design
    folder = arguments.folder

    def view(suffix):
        return folder / f"{design}{suffix}"

    ports = {}
    if present(view(".v")):
        ports = netlist_ports(view(".v"), design)
    print(f"netlist: {len(ports)} port bits")

    if present(view(".gds")):
        gds_holds(view(".gds"), design)

    if present(view(".lef")):
        pins = lef_view(view(".lef"), design)
        if pins is not None:
            check_names(view(".lef"), "pin", pins, ports)

    for corner in arguments.corners:
        path = view(f"_{corner}.spef")
        if present(path):
            listed = spef_view(path, design)
            if listed is not None:
                check_names(path, "port", listed, ports)

    timing = {}
    for corner in arguments.corners:
        path = view(f"_{corner}.lib")
        if not present(path):
            continue
        pins = liberty_view(path, design)
        if pins is None:
            continue
        check_names(path, "port", pins, ports)
        timing[corner] = pins
        kinds = [kind for arcs in pins.values() for _, kind, _ in arcs]
        print(f"{path.name}: {kinds.count('setup_rising')} setup, {kinds.count('hold_rising')} hold, "
              f"{kinds.count('rising_edge')} clock-to-output arcs")

    for mode in arguments.modes:
        path = view(f"_{mode}.sdc")
        if present(path):
            sdc_view(path)

    # The fast view must be faster than the slow one on every output of the
    # streams. A fast view written with the slow corner loaded is not.
    slow = next((corner for corner in arguments.corners if corner.startswith("slow")), None)
    fast = next((corner for corner in arguments.corners if corner.startswith("fast")), None)
    if slow is None or fast is None:
        fail("the corners must include a slow and a fast one")
    elif slow in timing and fast in timing:
        outputs = sorted(name for name in ports if re.match(arguments.outputs, name) and ports[name] == "output")
        if not outputs:
            fail(f"the netlist has no output matching {arguments.outputs}")
        for name in outputs:
            delays = {corner: clock_to_output(timing[corner].get(name, []), arguments.clock) for corner in timing}
            missing = [corner for corner, delay in delays.items() if delay is None]
            if missing:
                fail(f"{name} has no clock-to-output arc from {arguments.clock} at {' '.join(missing)}")
                continue
            if name == arguments.shown:
                figures = ", ".join(f"{corner} {delay[0][0]:.3f}/{delay[1][0]:.3f}" for corner, delay in delays.items())
                print(f"{name} clock-to-output at the smallest load, rise/fall ns: {figures}")
            for edge in (0, 1):
                pairs = zip(delays[fast][edge], delays[slow][edge])
                if len(delays[fast][edge]) != len(delays[slow][edge]) or any(f >= s for f, s in pairs):
                    fail(f"{name}: the fast corner's clock-to-output {delays[fast][edge][0]:.3f} ns "
                         f"is not below the slow corner's {delays[slow][edge][0]:.3f} ns")
                    break

    if failures:
        print(f"VIEWS FAIL: {len(failures)} problems")
        return 1
    print("VIEWS PASS")
    return 0


if __name__ == "__main__":
    sys.exit(main())
