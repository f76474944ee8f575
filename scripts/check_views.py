#!/usr/bin/env python3
# Hand-off views against the layout

import json
import pathlib
import re
import sys

CORNERS = ("ss", "ff")
MODES = ("func", "shift")
SUPPLIES = {"VDD": "POWER", "VSS": "GROUND"}
SHOWN = 5


class ParseError(Exception):
    pass


def shown(names):
    names = sorted(names)
    text = " ".join(names[:SHOWN])
    if len(names) > SHOWN:
        text += f" and {len(names) - SHOWN} more"
    return text


def to_dbu(value, dbu):
    try:
        return round(float(value) * dbu)
    except ValueError:
        raise ParseError(f"'{value}' is not a number") from None


# LEF abstract

def read_lef(path, top, dbu):
    tokens = re.sub(r"#.*", "", path.read_text()).replace(";", " ; ").split()
    position = 0

    def take():
        nonlocal position
        if position >= len(tokens):
            raise ParseError(f"{path.name} ends inside MACRO {top}")
        position += 1
        return tokens[position - 1]

    def skip_statement(first):
        word = first
        while word != ";":
            word = take()

    while position + 1 < len(tokens) and not (tokens[position] == "MACRO" and tokens[position + 1] == top):
        position += 1
    if position + 1 >= len(tokens):
        raise ParseError(f"{path.name} has no MACRO {top}")
    position += 2

    size = None
    pins = {}
    while True:
        word = take()
        if word == "END":
            if take() != top:
                raise ParseError(f"{path.name}: MACRO {top} ends on another name")
            break
        if word == "ORIGIN":
            x, y = take(), take()
            if to_dbu(x, dbu) or to_dbu(y, dbu):
                raise ParseError(f"{path.name}: MACRO {top} has ORIGIN {x} {y}, which this check cannot read")
            skip_statement(take())
        elif word == "SIZE":
            width, by, height, end = take(), take(), take(), take()
            if by != "BY" or end != ";":
                raise ParseError(f"{path.name}: SIZE {width} {by} {height} {end}")
            size = (to_dbu(width, dbu), to_dbu(height, dbu))
        elif word == "PIN":
            name = take()
            pin = {"direction": None, "use": "SIGNAL", "shapes": []}
            while True:
                word = take()
                if word == "END":
                    if take() != name:
                        raise ParseError(f"{path.name}: PIN {name} ends on another name")
                    break
                if word in ("DIRECTION", "USE"):
                    pin[word.lower()] = take()
                    skip_statement(take())
                elif word == "PORT":
                    layer = None
                    while True:
                        word = take()
                        if word == "END":
                            break
                        if word == "LAYER":
                            layer = take()
                            skip_statement(take())
                        elif word == "RECT":
                            values = [take() for _ in range(4)]
                            if values[0] == "MASK":
                                values = values[2:] + [take(), take()]
                            if take() != ";" or layer is None:
                                raise ParseError(f"{path.name}: PIN {name} has a RECT out of place")
                            x0, y0, x1, y1 = (to_dbu(value, dbu) for value in values)
                            pin["shapes"].append((layer, min(x0, x1), min(y0, y1), max(x0, x1), max(y0, y1)))
                        else:
                            raise ParseError(f"{path.name}: PIN {name} has {word}, which this check cannot read")
                else:
                    skip_statement(word)
            pins[name] = pin
        elif word == "OBS":
            while take() != "END":
                pass
        else:
            skip_statement(word)
    if size is None:
        raise ParseError(f"{path.name} gives no SIZE for {top}")
    return size, pins


# DEF outline and pins

ORIENTATIONS = {
    "N": lambda x, y: (x, y), "S": lambda x, y: (-x, -y),
    "W": lambda x, y: (-y, x), "E": lambda x, y: (y, -x),
    "FN": lambda x, y: (-x, y), "FS": lambda x, y: (x, -y),
    "FW": lambda x, y: (y, x), "FE": lambda x, y: (-y, -x),
}


def read_def(path):
    dbu = None
    die = None
    pins = {}
    in_pins = False
    statement = []
    with path.open() as source:
        for line in source:
            words = line.split()
            if not words:
                continue
            if not in_pins:
                if words[0] == "UNITS":
                    dbu = int(words[3])
                elif words[0] == "DIEAREA":
                    points = re.findall(r"\(\s*(-?\d+)\s+(-?\d+)\s*\)", line)
                    if len(points) != 2:
                        raise ParseError(f"{path.name}: DIEAREA is not a rectangle")
                    (x0, y0), (x1, y1) = [(int(x), int(y)) for x, y in points]
                    die = (min(x0, x1), min(y0, y1), max(x0, x1), max(y0, y1))
                elif words[0] == "PINS":
                    in_pins = True
                continue
            if words[0] == "END" and words[1] == "PINS":
                break
            statement.extend(line.replace("(", " ( ").replace(")", " ) ").split())
            if statement[-1] == ";":
                name, pin = read_def_pin(statement, path)
                if pin["use"] in ("POWER", "GROUND") and pin["net"] in pins:
                    pins[pin["net"]]["shapes"].extend(pin["shapes"])
                else:
                    pins[pin["net"] if pin["use"] in ("POWER", "GROUND") else name] = pin
                statement = []
    if dbu is None or die is None or not in_pins:
        raise ParseError(f"{path.name} lacks UNITS, DIEAREA or PINS")
    return dbu, die, pins


def read_def_pin(words, path):
    if words[0] != "-":
        raise ParseError(f"{path.name}: a pin starts with {words[0]}")
    name = words[1]
    pin = {"net": name, "direction": None, "use": "SIGNAL", "shapes": []}
    ports = [[]]
    places = [None]
    index = 2
    while index < len(words):
        word = words[index]
        if word == "PORT":
            if ports[-1] or places[-1]:
                ports.append([])
                places.append(None)
        elif word in ("NET", "DIRECTION", "USE"):
            pin[word.lower()] = words[index + 1]
            index += 1
        elif word == "LAYER":
            layer = words[index + 1]
            try:
                index = words.index("(", index)
                x0, y0, x1, y1 = int(words[index + 1]), int(words[index + 2]), int(words[index + 5]), int(words[index + 6])
                if words[index + 3:index + 5] != [")", "("] or words[index + 7] != ")":
                    raise ValueError
            except (ValueError, IndexError):
                raise ParseError(f"{path.name}: pin {name} has a shape that this check cannot read") from None
            ports[-1].append((layer, x0, y0, x1, y1))
            index += 7
            continue
        elif word in ("PLACED", "FIXED", "COVER"):
            try:
                places[-1] = (int(words[index + 2]), int(words[index + 3]), words[index + 5])
            except (ValueError, IndexError):
                raise ParseError(f"{path.name}: pin {name} has a place that this check cannot read") from None
            index += 6
            continue
        elif word in ("POLYGON", "VIA"):
            raise ParseError(f"{path.name}: pin {name} has a {word}, which this check cannot read")
        index += 1
    for shapes, place in zip(ports, places):
        if shapes and place is None:
            raise ParseError(f"{path.name}: pin {name} is not placed")
        for layer, x0, y0, x1, y1 in shapes:
            x, y, orientation = place
            if orientation not in ORIENTATIONS:
                raise ParseError(f"{path.name}: pin {name} has orientation {orientation}")
            ax, ay = ORIENTATIONS[orientation](x0, y0)
            bx, by = ORIENTATIONS[orientation](x1, y1)
            pin["shapes"].append((layer, x + min(ax, bx), y + min(ay, by), x + max(ax, bx), y + max(ay, by)))
    return name, pin


def edge_of(shape, width, height):
    _, x0, y0, x1, y1 = shape
    if x0 < 0 or y0 < 0 or x1 > width or y1 > height:
        return "outside"
    edges = [edge for edge, touches in
             (("west", x0 == 0), ("east", x1 == width), ("south", y0 == 0), ("north", y1 == height)) if touches]
    return edges[0] if len(edges) == 1 else "inside" if not edges else "corner"


# Liberty pins of the top cell

LIBERTY_TOKEN = re.compile(
    r'(?P<group>[A-Za-z_]\w*)\s*\((?P<args>[^)]*)\)\s*\{'
    r'|(?P<complex>[A-Za-z_]\w*)\s*\([^)]*\)\s*;'
    r'|(?P<name>[A-Za-z_]\w*)\s*:\s*(?P<value>"[^"]*"|[^;]*?)\s*;'
    r'|(?P<close>\})'
    r'|(?P<space>[\s\\]+)')


def read_liberty(path, top):
    text = re.sub(r"/\*.*?\*/", " ", path.read_text(), flags=re.S)
    stack = []
    pins = {}
    cells = []
    position = 0
    while position < len(text):
        match = LIBERTY_TOKEN.match(text, position)
        if not match:
            line = text.count("\n", 0, position) + 1
            raise ParseError(f"{path.name}: line {line} cannot be read")
        position = match.end()
        if match["group"]:
            argument = match["args"].strip().strip('"')
            stack.append((match["group"], argument))
            if match["group"] == "cell":
                cells.append(argument)
            if match["group"] == "pin" and any(kind == "cell" and name == top for kind, name in stack):
                pins[argument] = None
        elif match["close"]:
            if not stack:
                raise ParseError(f"{path.name}: a brace closes no group")
            stack.pop()
        elif match["name"] == "direction" and stack and stack[-1][0] == "pin":
            if any(kind == "cell" and name == top for kind, name in stack):
                pins[stack[-1][1]] = match["value"].strip('"')
    if stack:
        raise ParseError(f"{path.name} ends inside {stack[-1][0]} {stack[-1][1]}")
    return cells, pins


# SPEF nets

def read_spef(path):
    names = {}
    nets = set()
    design = None
    section = None
    with path.open() as source:
        for line in source:
            words = line.split()
            if not words:
                continue
            if words[0] == "*DESIGN":
                design = words[1].strip('"')
            elif words[0] == "*NAME_MAP":
                section = "map"
            elif words[0].startswith("*") and words[0][1:].isdigit() and section == "map":
                names[words[0]] = words[1]
            elif words[0] in ("*D_NET", "*R_NET", "*D_PNET", "*R_PNET"):
                section = "nets"
                if len(words) < 3:
                    raise ParseError(f"{path.name}: {words[0]} without a name")
                net = words[1]
                if net.startswith("*") and net[1:].isdigit():
                    if net not in names:
                        raise ParseError(f"{path.name}: net {net} is not in the name map")
                    net = names[net]
                nets.add(net)
            elif words[0].startswith("*") and words[0] != "*END":
                section = None if section == "map" else section
    if design is None or not nets:
        raise ParseError(f"{path.name} has no *DESIGN or no *D_NET")
    return design, nets


# SDC clocks and port constraints

def sdc_statements(path):
    text = path.read_text().replace("\\\n", " ")
    return [line.strip() for line in text.splitlines() if line.strip() and not line.lstrip().startswith("#")]


def sdc_ports(statement):
    ports = set()
    for braced, bare in re.findall(r"get_ports\s+(?:\{([^}]*)\}|([^\s\]]+))", statement):
        ports.update((braced or bare).split())
    return ports


def read_sdc(path):
    clocks = {}
    propagated = set()
    inputs = set()
    outputs = set()
    for statement in sdc_statements(path):
        command = statement.split()[0]
        if command == "create_clock":
            name = re.search(r"-name\s+(\S+)", statement)
            period = re.search(r"-period\s+(\S+)", statement)
            try:
                value = period.group(1)
                clocks[name.group(1)] = None if value.startswith("$") else float(value)
            except (AttributeError, ValueError):
                raise ParseError(f"{path.name}: a clock without a -name or a -period in ps") from None
        elif command == "set_propagated_clock":
            found = re.findall(r"get_clocks\s+\{([^}]*)\}", statement)
            propagated.update(" ".join(found).split())
        elif command in ("set_input_delay", "set_case_analysis"):
            inputs |= sdc_ports(statement)
        elif command == "set_output_delay":
            outputs |= sdc_ports(statement)
        elif command == "set_max_delay":
            inputs |= sdc_ports(statement)
            outputs |= sdc_ports(statement)
    return clocks, propagated, inputs, outputs


class Check:
    def __init__(self):
        self.rows = []

    def judge(self, key, met, text):
        self.rows.append((f"check_views/{key}", "pass" if met else "fail", text))
        print(f"{'ok' if met else 'MISS':<4} {'check_views/' + key:<40} {text}", flush=True)

    def run(self, key, step):
        try:
            step()
        except (ParseError, OSError, UnicodeDecodeError, ValueError, IndexError, KeyError) as error:
            self.judge(key, False, f"could not be read: {error}")

    def misses(self):
        return sum(status != "pass" for _, status, _ in self.rows)


def main():
    if len(sys.argv) != 5:
        sys.exit("usage: check_views.py FINAL_FOLDER TOP ROWS_FILE DESIGN_FILE")
    final = pathlib.Path(sys.argv[1])
    top = sys.argv[2]
    rows_file = pathlib.Path(sys.argv[3])
    design_clocks = {clock["port"]: 1000.0 * clock["period_ns"]
                     for clock in json.loads(pathlib.Path(sys.argv[4]).read_text())["clocks"]}
    constraints = pathlib.Path("constraints")
    check = Check()

    views = {"def": final / f"{top}.def", "gds": final / f"{top}.gds", "lef": final / f"{top}.lef",
             "netlist": final / f"{top}.v"}
    for corner in CORNERS:
        views[f"liberty_{corner}"] = final / f"{top}_{corner}.lib"
        views[f"spef_{corner}"] = final / f"{top}_{corner}.spef"
    for mode in MODES:
        views[f"sdc_{mode}"] = final / f"{top}_{mode}.sdc"

    # Check that every view is there
    print(f"check views: {len(views)} files in {final}", flush=True)
    present = set()
    for view, path in views.items():
        size = path.stat().st_size if path.is_file() else -1
        if size < 0:
            check.judge(f"file/{view}", False, f"{path} is missing")
            continue
        if size == 0:
            check.judge(f"file/{view}", False, f"{path} is empty")
            continue
        with path.open("rb") as source:
            header = source.read(4)
        if view == "gds" and header != b"\x00\x06\x00\x02":
            check.judge(f"file/{view}", False, f"{path} does not start with a GDS header")
            continue
        if view == "netlist" and not re.search(rf"^\s*module\s+{re.escape(top)}\b", path.read_text(), re.M):
            check.judge(f"file/{view}", False, f"{path} defines no module {top}")
            continue
        present.add(view)
        check.judge(f"file/{view}", True, f"{path.name}, {size:,} bytes")

    # Compare the LEF with the DEF
    def compare_lef():
        print(f"check views: reading {views['def'].name} and {views['lef'].name}", flush=True)
        dbu, die, def_pins = read_def(views["def"])
        (width, height), lef_pins = read_lef(views["lef"], top, dbu)
        die_width, die_height = die[2] - die[0], die[3] - die[1]
        check.judge("lef/size", (width, height) == (die_width, die_height),
                    f"LEF SIZE {width / dbu} x {height / dbu} um, DEF DIEAREA {die_width / dbu} x {die_height / dbu} um")

        def moved(shape):
            layer, x0, y0, x1, y1 = shape
            return (layer, x0 - die[0], y0 - die[1], x1 - die[0], y1 - die[1])

        lef_signals = {name for name, pin in lef_pins.items() if pin["use"] == "SIGNAL"}
        def_signals = {name for name, pin in def_pins.items() if pin["use"] == "SIGNAL"}
        only_lef = lef_signals - def_signals
        only_def = def_signals - lef_signals
        text = f"{len(lef_signals)} signal pins in the LEF, {len(def_signals)} in the DEF"
        if only_def:
            text += f"; not in the LEF: {shown(only_def)}"
        if only_lef:
            text += f"; not in the DEF: {shown(only_lef)}"
        check.judge("lef/pins", not only_lef and not only_def and lef_signals, text)

        common = lef_signals & def_signals
        turned = [name for name in common if lef_pins[name]["direction"] != def_pins[name]["direction"]]
        check.judge("lef/direction", not turned,
                    f"{len(common) - len(turned)} of {len(common)} pins with the DEF's direction"
                    + (f"; differ: {shown(turned)}" if turned else ""))

        layers = [name for name in common
                  if sorted(shape[0] for shape in lef_pins[name]["shapes"])
                  != sorted(shape[0] for shape in def_pins[name]["shapes"])]
        check.judge("lef/layer", not layers,
                    f"{len(common) - len(layers)} of {len(common)} pins on the DEF's layer"
                    + (f"; differ: {shown(layers)}" if layers else ""))

        off_edge = []
        other_edge = []
        moved_pins = []
        for name in common:
            lef_shapes = sorted(lef_pins[name]["shapes"])
            def_shapes = sorted(moved(shape) for shape in def_pins[name]["shapes"])
            lef_edges = {edge_of(shape, width, height) for shape in lef_shapes}
            def_edges = {edge_of(shape, die_width, die_height) for shape in def_shapes}
            if not lef_shapes or len(lef_edges) != 1 or lef_edges & {"outside", "inside", "corner"}:
                off_edge.append(name)
            elif lef_edges != def_edges:
                other_edge.append(name)
            if lef_shapes != def_shapes:
                moved_pins.append(name)
        check.judge("lef/edge", not off_edge and not other_edge,
                    f"{len(common) - len(off_edge) - len(other_edge)} of {len(common)} pins inside the outline "
                    "on one edge, the DEF's"
                    + (f"; not on one edge: {shown(off_edge)}" if off_edge else "")
                    + (f"; on another edge: {shown(other_edge)}" if other_edge else ""))
        check.judge("lef/position", not moved_pins,
                    f"{len(common) - len(moved_pins)} of {len(common)} pin shapes where the DEF has them"
                    + (f"; moved: {shown(moved_pins)}" if moved_pins else ""))

        for supply, use in SUPPLIES.items():
            lef_pin = lef_pins.get(supply)
            def_pin = def_pins.get(supply)
            if lef_pin is None or lef_pin["use"] != use:
                check.judge(f"lef/supply/{supply}", False, f"the LEF has no {supply} pin of USE {use}")
                continue
            if def_pin is None:
                check.judge(f"lef/supply/{supply}", False, f"the DEF has no {supply} pin")
                continue
            lef_shapes = sorted(lef_pin["shapes"])
            def_shapes = sorted(moved(shape) for shape in def_pin["shapes"])
            counts = ", ".join(f"{sum(shape[0] == layer for shape in lef_shapes)} on {layer}"
                               for layer in sorted({shape[0] for shape in lef_shapes}))
            check.judge(f"lef/supply/{supply}", bool(lef_shapes) and lef_shapes == def_shapes,
                        f"USE {use}, {len(lef_shapes)} straps ({counts or 'none'}), "
                        + ("as in the DEF" if lef_shapes == def_shapes else f"the DEF has {len(def_shapes)} that differ"))
        return {name: lef_pins[name]["direction"] for name in lef_signals}

    signals = {}
    if {"def", "lef"} <= present:
        def keep_lef():
            signals.update(compare_lef())
        check.run("lef/read", keep_lef)

    # Compare the Liberty views
    def compare_liberty():
        found = {}
        for corner in CORNERS:
            print(f"check views: reading {views[f'liberty_{corner}'].name}", flush=True)
            cells, pins = read_liberty(views[f"liberty_{corner}"], top)
            if top not in cells:
                raise ParseError(f"{views[f'liberty_{corner}'].name} has no cell {top}")
            found[corner] = pins
        slow, fast = (found[corner] for corner in CORNERS)
        differ = set(slow) ^ set(fast)
        turned = [name for name in set(slow) & set(fast) if slow[name] != fast[name]]
        check.judge("liberty/pins", not differ and not turned and slow,
                    f"{len(slow)} pins at SS, {len(fast)} at FF"
                    + (f"; in one only: {shown(differ)}" if differ else "")
                    + (f"; direction differs: {shown(turned)}" if turned else ""))
        if signals:
            missing = set(signals) - set(slow)
            extra = set(slow) - set(signals)
            turned = [name for name in set(signals) & set(slow) if signals[name].lower() != (slow[name] or "").lower()]
            check.judge("liberty/lef", not missing and not extra and not turned,
                        f"{len(set(signals) & set(slow))} of {len(signals)} LEF signal pins in the Liberty view"
                        + (f"; missing: {shown(missing)}" if missing else "")
                        + (f"; not in the LEF: {shown(extra)}" if extra else "")
                        + (f"; direction differs: {shown(turned)}" if turned else ""))

    if {f"liberty_{corner}" for corner in CORNERS} <= present:
        check.run("liberty/read", compare_liberty)

    # Compare the parasitics of the two corners
    def compare_spef():
        found = {}
        for corner in CORNERS:
            print(f"check views: reading {views[f'spef_{corner}'].name}", flush=True)
            design, nets = read_spef(views[f"spef_{corner}"])
            if design != top:
                raise ParseError(f"{views[f'spef_{corner}'].name} is of design {design}")
            found[corner] = nets
        slow, fast = (found[corner] for corner in CORNERS)
        check.judge("spef/nets", slow == fast,
                    f"{len(slow)} nets at SS, {len(fast)} at FF"
                    + (f"; at SS only: {shown(slow - fast)}" if slow - fast else "")
                    + (f"; at FF only: {shown(fast - slow)}" if fast - slow else ""))

    if {f"spef_{corner}" for corner in CORNERS} <= present:
        check.run("spef/read", compare_spef)

    # Check the constraints of each mode as written
    def compare_sdc(mode):
        print(f"check views: reading {views[f'sdc_{mode}'].name}", flush=True)
        clocks, propagated, inputs, outputs = read_sdc(views[f"sdc_{mode}"])
        wanted, _, _, _ = read_sdc(constraints / f"{mode}.sdc")
        # Take a period that the constraints set by variable from the design description
        for name, period in wanted.items():
            if period is None:
                if name not in design_clocks:
                    raise ParseError(f"{mode}.sdc sets the period of {name} by variable, and the design gives none")
                wanted[name] = design_clocks[name]
        wrong = [name for name, period in wanted.items()
                 if name not in clocks or abs(clocks[name] - period) > 1e-3 or name not in propagated]
        check.judge(f"sdc/{mode}/clocks", bool(wanted) and not wrong,
                    f"{len(wanted) - len(wrong)} of {len(wanted)} clocks of {mode}.sdc with their periods, propagated"
                    + (f"; missing or changed: {shown(wrong)}" if wrong else ""))
        if signals:
            clock_ports = set()
            for statement in sdc_statements(views[f"sdc_{mode}"]):
                if statement.startswith("create_clock"):
                    clock_ports |= sdc_ports(statement)
            free_inputs = [name for name, direction in signals.items()
                           if direction == "INPUT" and name not in clock_ports and name not in inputs]
            free_outputs = [name for name, direction in signals.items()
                            if direction == "OUTPUT" and name not in outputs]
            check.judge(f"sdc/{mode}/ports", not free_inputs and not free_outputs,
                        f"{len(signals) - len(clock_ports) - len(free_inputs) - len(free_outputs)} of "
                        f"{len(signals) - len(clock_ports)} signal ports with a delay or a bound"
                        + (f"; inputs without: {shown(free_inputs)}" if free_inputs else "")
                        + (f"; outputs without: {shown(free_outputs)}" if free_outputs else ""))

    for mode in MODES:
        if f"sdc_{mode}" in present:
            check.run(f"sdc/{mode}/read", lambda mode=mode: compare_sdc(mode))

    # Write the results
    rows_file.parent.mkdir(parents=True, exist_ok=True)
    temporary = rows_file.with_suffix(".tmp")
    temporary.write_text("".join(f"{key}\t{status}\t{text}\n" for key, status, text in check.rows))
    temporary.replace(rows_file)
    print(f"check views: {len(check.rows)} checks, {check.misses()} missed")
    sys.exit(1 if check.misses() else 0)


main()
