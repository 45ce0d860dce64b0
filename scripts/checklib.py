# ==========================================================================
# checklib.py   Parsers and verdicts common to the checks
# ==========================================================================

import os
import re
import shlex
import subprocess
import sys
import traceback


# --------------------------------------------------------------------------
# Verdicts
# --------------------------------------------------------------------------

class CheckError(Exception):
    pass


class Verdict:
    def __init__(self, name):
        self.name = name
        self.failures = []
        self.passes = 0

    def fail(self, message):
        self.failures.append(message)
        print(f"FAIL {self.name}: {message}", flush=True)

    def ok(self, message):
        self.passes += 1
        print(f"ok   {self.name}: {message}", flush=True)

    def expect(self, condition, good, bad):
        if condition:
            self.ok(good)
        else:
            self.fail(bad)
        return condition

    def note(self, message):
        print(f"note {self.name}: {message}", flush=True)

    def figure(self, key, value, digits=3):
        if isinstance(value, float):
            value = f"{value:.{digits}f}"
        print(f"FIGURE {key} {value}", flush=True)

    def table(self, title, header, rows):
        print(f"note {self.name}: {title}", flush=True)
        rows = [header] + [[str(cell) for cell in row] for row in rows]
        widths = [max(len(row[column]) for row in rows)
                  for column in range(len(header))]
        numeric = [all(re.match(r"^[-+]?\d+(\.\d+)?$", row[column])
                       for row in rows[1:] if row[column])
                   for column in range(len(header))]
        for row in rows:
            cells = [cell.rjust(width) if right else cell.ljust(width)
                     for cell, width, right in zip(row, widths, numeric)]
            print("    " + "  ".join(cells).rstrip(), flush=True)

    def finish(self):
        if self.failures:
            print(f"CHECK {self.name} FAIL ({len(self.failures)} failed, "
                  f"{self.passes} passed)", flush=True)
            return 1
        if self.passes == 0:
            print(f"CHECK {self.name} FAIL (nothing was checked)", flush=True)
            return 1
        print(f"CHECK {self.name} PASS ({self.passes} passed)", flush=True)
        return 0


def run_main(name, main):
    try:
        code = main()
    except CheckError as error:
        print(f"FAIL {name}: {error}", flush=True)
        print(f"CHECK {name} FAIL (could not run)", flush=True)
        code = 2
    except Exception:
        traceback.print_exc()
        print(f"CHECK {name} FAIL (crashed)", flush=True)
        code = 2
    sys.exit(code)


# --------------------------------------------------------------------------
# Files and tools
# --------------------------------------------------------------------------

def need_file(path, what="file"):
    if not path or not os.path.isfile(path):
        raise CheckError(f"{what} not found: {path}")
    if os.path.getsize(path) == 0:
        raise CheckError(f"{what} is empty: {path}")
    return path


def read_text(path, what="file"):
    need_file(path, what)
    with open(path, errors="replace") as handle:
        return handle.read()


def work_dir(path):
    os.makedirs(path, exist_ok=True)
    return path


def run_tool(command, log_path, timeout):
    if isinstance(command, str):
        command = shlex.split(command)
    try:
        result = subprocess.run(command, stdout=subprocess.PIPE,
                                stderr=subprocess.STDOUT,
                                text=True, errors="replace",
                                timeout=timeout)
    except FileNotFoundError:
        raise CheckError(f"tool not found: {command[0]}")
    except subprocess.TimeoutExpired as expired:
        output = expired.stdout or ""
        if isinstance(output, bytes):
            output = output.decode(errors="replace")
        with open(log_path, "w") as log:
            log.write(output)
        raise CheckError(f"{command[0]} timed out after {timeout} s "
                         f"(log {log_path})")
    with open(log_path, "w") as log:
        log.write(result.stdout)
    if result.returncode != 0:
        tail = "\n".join(result.stdout.splitlines()[-15:])
        raise CheckError(f"{command[0]} exited {result.returncode} "
                         f"(log {log_path}):\n{tail}")
    return result.stdout


def tcl_list(items):
    return "{" + " ".join("{" + str(item) + "}" for item in items) + "}"


def corner_map(pairs, option):
    mapping = {}
    for pair in pairs or []:
        if "=" not in pair:
            raise CheckError(f"{option} wants CORNER=FILE, got {pair}")
        corner, path = pair.split("=", 1)
        mapping.setdefault(corner, []).append(path)
    return mapping


def marker_lines(text, tag):
    rows = []
    for line in text.splitlines():
        if line.startswith(tag + " "):
            rows.append(line[len(tag) + 1:].split())
    return rows


# --------------------------------------------------------------------------
# Geometry
# --------------------------------------------------------------------------

def transform_point(x, y, orient):
    table = {
        "N": (x, y), "R0": (x, y),
        "S": (-x, -y), "R180": (-x, -y),
        "W": (-y, x), "R90": (-y, x),
        "E": (y, -x), "R270": (y, -x),
        "FN": (-x, y), "MY": (-x, y),
        "FS": (x, -y), "MX": (x, -y),
        "FW": (y, x), "MX90": (y, x),
        "FE": (-y, -x), "MY90": (-y, -x),
    }
    if orient not in table:
        raise CheckError(f"unknown orientation {orient}")
    return table[orient]


def transform_side(side, orient):
    vectors = {"south": (0, -1), "north": (0, 1), "west": (-1, 0),
               "east": (1, 0)}
    names = {value: key for key, value in vectors.items()}
    return names[transform_point(*vectors[side], orient)]


def placed_box(width, height, x, y, orient):
    if orient in ("N", "S", "FN", "FS", "R0", "R180", "MX", "MY"):
        return (x, y, x + width, y + height)
    return (x, y, x + height, y + width)


def box_gap(first, second):
    dx = max(second[0] - first[2], first[0] - second[2], 0.0)
    dy = max(second[1] - first[3], first[1] - second[3], 0.0)
    return (dx * dx + dy * dy) ** 0.5


# --------------------------------------------------------------------------
# LEF and DEF tokens
# --------------------------------------------------------------------------

TOKEN = re.compile(r'"[^"]*"|[()]|;|[^\s();]+')


def file_tokens(path):
    with open(need_file(path), errors="replace") as handle:
        for line in handle:
            if "#" in line:
                line = line.split("#", 1)[0]
            yield from TOKEN.findall(line)


def statements(tokens):
    current = []
    pending_end = False
    for token in tokens:
        if pending_end:
            pending_end = False
            if token in ("END", "PORT"):
                yield ["END"]
            else:
                yield ["END", token]
                continue
        if not current and token == "END":
            pending_end = True
            continue
        if token == ";":
            yield current
            current = []
        else:
            current.append(token)
    if pending_end:
        yield ["END"]
    if current:
        yield current


def clean_name(name):
    return name.replace("\\", "")


# --------------------------------------------------------------------------
# LEF
# --------------------------------------------------------------------------

class LefPin:
    def __init__(self, name):
        self.name = name
        self.direction = "INPUT"
        self.use = "SIGNAL"
        self.shapes = []


class LefMacro:
    def __init__(self, name):
        self.name = name
        self.macro_class = ""
        self.width = None
        self.height = None
        self.pins = {}

    def signal_pins(self):
        return {name: pin for name, pin in self.pins.items()
                if pin.use not in ("POWER", "GROUND")}

    def pin_side(self):
        votes = {"south": 0, "north": 0, "west": 0, "east": 0}
        for pin in self.signal_pins().values():
            for _, x1, y1, x2, y2 in pin.shapes:
                gaps = {"south": y1, "north": self.height - y2,
                        "west": x1, "east": self.width - x2}
                votes[min(gaps, key=gaps.get)] += 1
        if not any(votes.values()):
            raise CheckError(f"macro {self.name} has no pin shapes")
        return max(votes, key=votes.get)


class Lef:
    def __init__(self):
        self.routing_layers = []
        self.sites = {}
        self.macros = {}

    def layer_index(self, name):
        if name not in self.routing_layers:
            raise CheckError(f"routing layer {name} is not in the LEF")
        return self.routing_layers.index(name)


def read_lef(paths, lef=None):
    lef = lef or Lef()
    for path in paths:
        _read_one_lef(path, lef)
    return lef


def _read_one_lef(path, lef):
    state = {"block": None, "macro": None, "pin": None, "port": False,
             "obs": False, "layer": None}
    for words in statements(file_tokens(path)):
        while words:
            words = _lef_statement(words, state, lef)


def _lef_statement(words, state, lef):
    head = words[0]
    macro = state["macro"]
    pin = state["pin"]

    # Blocks outside macros
    if state["block"] is not None:
        kind, name = state["block"]
        if head == "END" and len(words) > 1 and words[1] == name:
            state["block"] = None
        elif kind == "LAYER" and head == "TYPE" and words[1] == "ROUTING":
            lef.routing_layers.append(name)
        elif kind == "SITE" and head == "SIZE":
            lef.sites[name] = (float(words[1]), float(words[3]))
        return []
    if macro is None:
        if head in ("LAYER", "SITE", "VIA", "VIARULE", "NONDEFAULTRULE"):
            state["block"] = (head, words[1])
            return words[2:]
        if head in ("UNITS", "PROPERTYDEFINITIONS"):
            state["block"] = (head, head)
            return []
        if head == "MACRO":
            state["macro"] = LefMacro(clean_name(words[1]))
            lef.macros[state["macro"].name] = state["macro"]
            return words[2:]
        return []

    # Pin ports
    if state["port"]:
        if head == "END":
            state["port"] = False
        elif head == "LAYER":
            state["layer"] = words[1]
        elif head in ("RECT", "POLYGON"):
            numbers = [float(value) for value in words[1:]
                       if re.match(r"^-?[\d.]+(e-?\d+)?$", value)]
            if head == "RECT":
                numbers = numbers[-4:]
            xs = numbers[0::2]
            ys = numbers[1::2]
            pin.shapes.append((state["layer"], min(xs), min(ys),
                               max(xs), max(ys)))
        return []
    if pin is not None:
        if head == "END":
            state["pin"] = None
        elif head == "PORT":
            state["port"] = True
            return words[1:]
        elif head == "DIRECTION":
            pin.direction = words[1]
        elif head == "USE":
            pin.use = words[1]
        return []

    # Macro body
    if state["obs"]:
        if head == "END":
            state["obs"] = False
        return []
    if head == "END":
        state["macro"] = None
    elif head == "CLASS":
        macro.macro_class = " ".join(words[1:])
    elif head == "SIZE":
        macro.width = float(words[1])
        macro.height = float(words[3])
    elif head == "PIN":
        state["pin"] = LefPin(clean_name(words[1]))
        macro.pins[state["pin"].name] = state["pin"]
        return words[2:]
    elif head == "OBS":
        state["obs"] = True
        return words[1:] if words[1:2] != ["END"] else []
    return []


# --------------------------------------------------------------------------
# DEF
# --------------------------------------------------------------------------

class DefComponent:
    def __init__(self, name, master):
        self.name = name
        self.master = master
        self.x = None
        self.y = None
        self.orient = "N"
        self.halo = None


class DefPin:
    def __init__(self, name):
        self.name = name
        self.net = name
        self.use = "SIGNAL"
        self.special = False
        self.ports = []

    def boxes(self):
        found = []
        for layer, rect, status, x, y, orient in self.ports:
            if status is None or rect is None:
                continue
            x1, y1 = transform_point(rect[0], rect[1], orient)
            x2, y2 = transform_point(rect[2], rect[3], orient)
            found.append((layer, x + min(x1, x2), y + min(y1, y2),
                          x + max(x1, x2), y + max(y1, y2)))
        return found


class Def:
    def __init__(self):
        self.design = None
        self.units = None
        self.die = None
        self.rows = []
        self.components = {}
        self.pins = {}
        self.net_connections = {}
        self.net_layers = {}
        self.routed_nets = 0
        self.special_layers = {}

    def um(self, value):
        return float(value) / self.units


def read_def(path):
    design = Def()
    section = None
    for words in statements(file_tokens(path)):
        if not words:
            continue
        head = words[0]
        if head == "END":
            if len(words) > 1 and words[1] == section:
                section = None
            continue
        if section is None:
            if head == "DESIGN":
                design.design = clean_name(words[1])
            elif head == "UNITS":
                design.units = float(words[3])
            elif head == "DIEAREA":
                numbers = [design.um(value) for value in words[1:]
                           if value not in "()"]
                xs = numbers[0::2]
                ys = numbers[1::2]
                design.die = (min(xs), min(ys), max(xs), max(ys))
            elif head == "ROW":
                design.rows.append(words[1:])
            elif head in ("COMPONENTS", "PINS", "NETS", "SPECIALNETS",
                          "VIAS", "BLOCKAGES", "REGIONS", "GROUPS",
                          "NONDEFAULTRULES", "PROPERTYDEFINITIONS",
                          "FILLS", "STYLES", "SCANCHAINS", "COMPONENTMASKSHIFT",
                          "PINPROPERTIES"):
                section = head
            continue
        if head != "-":
            continue
        if section == "COMPONENTS":
            _def_component(design, words)
        elif section == "PINS":
            _def_pin(design, words)
        elif section == "NETS":
            _def_net(design, words)
        elif section == "SPECIALNETS":
            _def_special_net(design, words)
    if design.units is None or design.die is None:
        raise CheckError(f"{path} has no UNITS or DIEAREA")
    return design


def _def_component(design, words):
    component = DefComponent(clean_name(words[1]), words[2])
    index = 3
    while index < len(words):
        word = words[index]
        if word in ("PLACED", "FIXED", "COVER"):
            component.x = design.um(words[index + 2])
            component.y = design.um(words[index + 3])
            component.orient = words[index + 5]
            index += 6
            continue
        if word == "HALO":
            values = []
            step = index + 1
            if words[step] == "SOFT":
                step += 1
            while step < len(words) and re.match(r"^-?\d+$", words[step]):
                values.append(design.um(words[step]))
                step += 1
            component.halo = values
            index = step
            continue
        index += 1
    design.components[component.name] = component


def _def_pin(design, words):
    pin = DefPin(clean_name(words[1]))
    layer = None
    rect = None
    index = 2
    port_open = False
    while index < len(words):
        word = words[index]
        if word == "+" and index + 1 < len(words):
            key = words[index + 1]
            if key == "NET":
                pin.net = clean_name(words[index + 2])
            elif key == "USE":
                pin.use = words[index + 2]
            elif key == "SPECIAL":
                pin.special = True
            elif key == "PORT":
                if port_open:
                    pin.ports.append((layer, rect, None, 0, 0, "N"))
                layer = None
                rect = None
                port_open = True
            elif key == "LAYER":
                layer = words[index + 2]
                step = index + 3
                while words[step] != "(":
                    step += 1
                numbers = []
                while len(numbers) < 4:
                    if words[step] not in "()":
                        numbers.append(design.um(words[step]))
                    step += 1
                rect = numbers
                index = step
                continue
            elif key in ("PLACED", "FIXED", "COVER"):
                x = design.um(words[index + 3])
                y = design.um(words[index + 4])
                orient = words[index + 6]
                pin.ports.append((layer, rect, key, x, y, orient))
                port_open = False
                index += 7
                continue
            index += 2
            continue
        index += 1
    design.pins[pin.name] = pin


ROUTE_KEYS = ("ROUTED", "FIXED", "COVER", "NOSHIELD", "NEW")


def _def_net(design, words):
    name = clean_name(words[1])
    connections = []
    index = 2
    while index < len(words) and words[index] == "(":
        connections.append((clean_name(words[index + 1]),
                            clean_name(words[index + 2])))
        index += 4
    design.net_connections[name] = connections
    layers = set()
    while index < len(words):
        if words[index] in ROUTE_KEYS and index + 1 < len(words):
            layers.add(words[index + 1])
            index += 2
            continue
        index += 1
    if layers:
        design.routed_nets += 1
        design.net_layers[name] = layers


def _def_special_net(design, words):
    name = clean_name(words[1])
    layers = set()
    for index, word in enumerate(words[:-1]):
        if word in ROUTE_KEYS or (word in ("RECT", "POLYGON") and
                                  words[index - 1] == "+"):
            layers.add(words[index + 1])
    if layers:
        design.special_layers[name] = layers


def def_rows(design, lef):
    boxes = []
    for row in design.rows:
        site = row[1]
        x = design.um(row[2])
        y = design.um(row[3])
        count_x, count_y, step_x, step_y = 1, 1, 0.0, 0.0
        if "DO" in row:
            at = row.index("DO")
            count_x = int(row[at + 1])
            count_y = int(row[at + 3])
            if "STEP" in row:
                step_x = design.um(row[row.index("STEP") + 1])
                step_y = design.um(row[row.index("STEP") + 2])
        if site not in lef.sites:
            raise CheckError(f"row site {site} is not in the LEF")
        site_w, site_h = lef.sites[site]
        width = (count_x - 1) * max(step_x, site_w) + site_w
        height = (count_y - 1) * max(step_y, site_h) + site_h
        boxes.append((x, y, x + width, y + height))
    if not boxes:
        raise CheckError("the DEF has no rows, so the core is unknown")
    return boxes


def def_core(rows):
    return (min(box[0] for box in rows), min(box[1] for box in rows),
            max(box[2] for box in rows), max(box[3] for box in rows))


# --------------------------------------------------------------------------
# Liberty
# --------------------------------------------------------------------------

class LibGroup:
    def __init__(self, kind, args):
        self.kind = kind
        self.args = args
        self.attrs = {}
        self.groups = []

    def name(self):
        return self.args[0] if self.args else ""

    def children(self, kind):
        return [group for group in self.groups if group.kind == kind]

    def get(self, key, default=None):
        return self.attrs.get(key, default)


LIB_TOKEN = re.compile(r'"(?:[^"\\]|\\.)*"|[(){}:;,]|[^\s(){}:;,"]+')


def read_liberty(path):
    text = read_text(path, "Liberty")
    text = re.sub(r"/\*.*?\*/", " ", text, flags=re.S)
    text = text.replace("\\\n", " ")
    tokens = LIB_TOKEN.findall(text)
    root = LibGroup("root", [])
    stack = [root]
    index = 0
    count = len(tokens)
    try:
        while index < count:
            token = tokens[index]
            if token == "}":
                stack.pop()
                index += 1
                continue
            if token == ";":
                index += 1
                continue
            following = tokens[index + 1]
            if following == ":":
                value = tokens[index + 2]
                index += 3
                stack[-1].attrs[token] = value.strip('"')
                continue
            if following == "(":
                close = tokens.index(")", index + 2)
                args = [item.strip('"') for item in tokens[index + 2:close]
                        if item != ","]
                index = close + 1
                if index < count and tokens[index] == "{":
                    group = LibGroup(token, args)
                    stack[-1].groups.append(group)
                    stack.append(group)
                    index += 1
                else:
                    stack[-1].attrs.setdefault(token, args)
                continue
            raise CheckError(f"{path}: cannot parse Liberty near "
                             f"'{' '.join(tokens[index:index + 6])}'")
    except (IndexError, ValueError):
        raise CheckError(f"{path}: Liberty ends inside a statement")
    if len(stack) != 1:
        raise CheckError(f"{path}: Liberty has unbalanced braces")
    libraries = root.children("library")
    if not libraries:
        raise CheckError(f"{path}: no library group")
    return libraries[0]


def liberty_cells(library):
    return {cell.name(): cell for cell in library.children("cell")}


def liberty_bus_widths(library):
    widths = {}
    for bus_type in library.children("type"):
        width = bus_type.get("bit_width")
        if width is not None:
            widths[bus_type.name()] = int(float(width))
    return widths


def liberty_ports(library, cell):
    widths = liberty_bus_widths(library)
    for group in cell.groups:
        if group.kind == "type" and group.get("bit_width"):
            widths[group.name()] = int(float(group.get("bit_width")))
    ports = {}
    for group in cell.groups:
        if group.kind == "pin":
            for name in group.args:
                ports[clean_name(name)] = (group.get("direction", ""), 1)
        elif group.kind == "bus":
            bus_type = group.get("bus_type")
            if bus_type not in widths:
                raise CheckError(f"bus {group.name()} of {cell.name()} has "
                                 f"unknown bus_type {bus_type}")
            ports[group.name()] = (group.get("direction", ""),
                                   widths[bus_type])
    return ports


# --------------------------------------------------------------------------
# Structural Verilog
# --------------------------------------------------------------------------

class Module:
    def __init__(self, name):
        self.name = name
        self.port_order = []
        self.ports = {}
        self.wires = {}
        self.instances = []
        self.assigns = []

    def width(self, name):
        if name in self.ports:
            return self.ports[name][1]
        return self.wires.get(name)

    def bits(self, name):
        span = self.width(name)
        if span is None:
            return [name]
        high, low = span
        step = -1 if high >= low else 1
        return [f"{name}[{i}]" for i in range(high, low + step, step)]


VERILOG_TOKEN = re.compile(r"\\\S+|\d+'[bBhHdDoO][0-9a-fA-FxXzZ_]+|"
                           r"[A-Za-z_$][\w$]*|\d+|[()\[\]{}:;,.=#]|\S")


def read_verilog(paths):
    modules = {}
    for path in paths:
        text = read_text(path, "netlist")
        text = re.sub(r"/\*.*?\*/", " ", text, flags=re.S)
        text = re.sub(r"//[^\n]*", " ", text)
        text = re.sub(r"`[^\n]*", " ", text)
        tokens = VERILOG_TOKEN.findall(text)
        index = 0
        while index < len(tokens):
            if tokens[index] == "module":
                index = _verilog_module(tokens, index, modules, path)
            else:
                index += 1
    return modules


def _split_statements(tokens, start):
    statement = []
    index = start
    while index < len(tokens):
        token = tokens[index]
        index += 1
        if token == "endmodule":
            if statement:
                yield statement
            yield ["endmodule", index]
            return
        if token == ";":
            yield statement
            statement = []
        else:
            statement.append(token)
    raise CheckError("netlist ends inside a module")


def _verilog_module(tokens, index, modules, path):
    module = Module(clean_name(tokens[index + 1]))
    modules[module.name] = module
    statements_iter = _split_statements(tokens, index + 2)
    header = next(statements_iter)
    _verilog_header(module, header)
    for words in statements_iter:
        if words and words[0] == "endmodule":
            return words[1]
        if not words:
            continue
        head = words[0]
        if head in ("input", "output", "inout"):
            _verilog_declare(module, words, head)
        elif head in ("wire", "tri", "supply0", "supply1", "reg"):
            _verilog_declare(module, words, None)
        elif head == "assign":
            equal = words.index("=")
            module.assigns.append((words[1:equal], words[equal + 1:]))
        elif head in ("timeunit", "timeprecision", "parameter", "localparam"):
            continue
        else:
            _verilog_instance(module, words, path)
    return len(tokens)


def _range(words, at):
    if at < len(words) and words[at] == "[":
        close = words.index("]", at)
        high = int(words[at + 1])
        low = int(words[close - 1])
        return (high, low), close + 1
    return None, at


def _verilog_header(module, words):
    if "(" not in words:
        return
    inside = words[words.index("(") + 1:-1] if words[-1] == ")" else \
        words[words.index("(") + 1:]
    direction = None
    span = None
    at = 0
    while at < len(inside):
        word = inside[at]
        if word in ("input", "output", "inout"):
            direction = word
            span = None
            at += 1
            continue
        if word in ("wire", "logic", "reg", "signed"):
            at += 1
            continue
        if word == "[":
            span, at = _range(inside, at)
            continue
        if word == ",":
            at += 1
            continue
        name = clean_name(word)
        module.port_order.append(name)
        if direction:
            module.ports[name] = (direction, span)
        at += 1


def _verilog_declare(module, words, direction):
    at = 1
    span = None
    while at < len(words):
        word = words[at]
        if word in ("wire", "logic", "reg", "signed"):
            at += 1
            continue
        if word == "[":
            span, at = _range(words, at)
            continue
        if word == ",":
            at += 1
            continue
        if word == "=":
            break
        name = clean_name(word)
        if direction:
            module.ports[name] = (direction, span)
            if name not in module.port_order:
                module.port_order.append(name)
        else:
            module.wires[name] = span
        at += 1


def _verilog_instance(module, words, path):
    cell = clean_name(words[0])
    at = 1
    if words[at] == "#":
        depth = 0
        at += 1
        while True:
            if words[at] == "(":
                depth += 1
            elif words[at] == ")":
                depth -= 1
                if depth == 0:
                    at += 1
                    break
            at += 1
    name = clean_name(words[at])
    at += 1
    if words[at] != "(":
        raise CheckError(f"{path}: cannot read instance {name} of {cell}")
    connections = {}
    body = words[at + 1:-1]
    position = 0
    order = 0
    while position < len(body):
        if body[position] == ".":
            pin = clean_name(body[position + 1])
            depth = 0
            start = position + 2
            end = start
            while end < len(body):
                if body[end] == "(":
                    depth += 1
                elif body[end] == ")":
                    depth -= 1
                    if depth == 0:
                        break
                end += 1
            connections[pin] = body[start + 1:end]
            position = end + 1
        elif body[position] == ",":
            position += 1
        else:
            end = position
            while end < len(body) and body[end] != ",":
                end += 1
            connections[order] = body[position:end]
            order += 1
            position = end
    module.instances.append((cell, name, connections))


def expression_bits(module, words):
    if not words:
        return []
    if words[0] == "{":
        bits = []
        depth = 0
        part = []
        for word in words[1:-1]:
            if word == "{":
                depth += 1
            elif word == "}":
                depth -= 1
            if word == "," and depth == 0:
                bits += expression_bits(module, part)
                part = []
            else:
                part.append(word)
        bits += expression_bits(module, part)
        return bits
    literal = re.fullmatch(r"(\d+)'([bBhHdDoO])([0-9a-fA-FxXzZ_]+)",
                           "".join(words))
    if literal:
        width = int(literal.group(1))
        base = {"b": 2, "h": 16, "d": 10, "o": 8}[literal.group(2).lower()]
        digits = literal.group(3).replace("_", "")
        if re.search(r"[xXzZ]", digits):
            return ["1'bx"] * width
        value = int(digits, base)
        return [f"1'b{(value >> i) & 1}" for i in range(width - 1, -1, -1)]
    name = clean_name(words[0])
    if len(words) == 1:
        return module.bits(name)
    if words[1] == "[":
        if ":" in words:
            high = int(words[2])
            low = int(words[4])
            step = -1 if high >= low else 1
            return [f"{name}[{i}]" for i in range(high, low + step, step)]
        return [f"{name}[{words[2]}]"]
    raise CheckError(f"cannot read the expression {' '.join(words)}")


# --------------------------------------------------------------------------
# Timing tool sessions
# --------------------------------------------------------------------------

SCRIPTS = os.path.dirname(os.path.abspath(__file__))


def run_tcl(tool, work, name, variables, script, timeout, threads=4):
    if not tool or not tool.strip():
        raise CheckError("no timer command was given")
    driver = os.path.join(work, f"{name}.tcl")
    with open(driver, "w") as handle:
        for key, value in variables.items():
            if isinstance(value, (list, tuple)):
                value = tcl_list(value)
            else:
                value = "{" + str(value) + "}"
            handle.write(f"set {key} {value}\n")
        handle.write(f"source {{{os.path.join(SCRIPTS, 'load_design.tcl')}}}\n")
        handle.write(f"source {{{os.path.join(SCRIPTS, script)}}}\n")
    command = shlex.split(tool) + ["-no_init", "-exit", "-threads",
                                   str(threads), driver]
    output = run_tool(command, os.path.join(work, f"{name}.log"), timeout)
    if "CHECK_TCL_DONE" not in output:
        raise CheckError(f"{script} stopped before its end "
                         f"(log {os.path.join(work, name + '.log')})")
    for line in output.splitlines():
        if re.match(r"^(Error|\[ERROR)", line):
            raise CheckError(f"{tool} reported: {line}")
    return output


def parasitic_annotation(output, label):
    rows = marker_lines(output, "PARASITICS")
    if len(rows) != 1 or len(rows[0]) != 2:
        raise CheckError(f"the {label} printed no parasitic annotation "
                         f"summary")
    unannotated, partial = (int(value) for value in rows[0])
    if unannotated or partial:
        shown = ", ".join(row[1] for row in
                          marker_lines(output, "PARASITICS_MISSING")[:5])
        raise CheckError(f"the {label} left {unannotated} loaded drivers "
                         f"unannotated and {partial} partially annotated "
                         f"({shown})")


def absolute(paths):
    if isinstance(paths, str):
        return os.path.abspath(paths) if paths else ""
    return [os.path.abspath(path) for path in paths]


def design_variables(args):
    variables = {"libs": absolute(args.liberty), "sdc": absolute(args.sdc),
                 "spef": absolute(args.spef or ""),
                 "top": getattr(args, "top", "") or ""}
    for path in args.liberty + [args.sdc]:
        need_file(path)
    if args.spef:
        need_file(args.spef, "SPEF")
    if getattr(args, "netlist", None):
        for path in args.netlist:
            need_file(path, "netlist")
        if not variables["top"]:
            raise CheckError("a netlist needs --top")
        variables.update(source="netlist", netlists=absolute(args.netlist))
    elif getattr(args, "def_file", None):
        need_file(args.def_file, "DEF")
        if not args.lef:
            raise CheckError("a DEF needs --lef")
        variables.update(source="def", design_file=absolute(args.def_file),
                         lefs=absolute(args.lef))
    else:
        need_file(args.odb, "database")
        variables.update(source="odb", design_file=absolute(args.odb))
    return variables


def add_design_arguments(parser):
    source = parser.add_mutually_exclusive_group(required=True)
    source.add_argument("--def", dest="def_file", metavar="DEF")
    source.add_argument("--odb", metavar="ODB")
    source.add_argument("--netlist", nargs="+", metavar="V",
                        help="read by the timer instead of a layout")
    parser.add_argument("--lef", nargs="*", default=[], metavar="LEF")
    parser.add_argument("--top", help="top module of --netlist")
    parser.add_argument("--liberty", nargs="+", required=True, metavar="LIB",
                        help="cell and macro Liberty of one corner")
    parser.add_argument("--sdc", required=True)
    parser.add_argument("--spef", required=True)
