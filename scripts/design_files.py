"""Readers for the LEF, DEF and structural Verilog that the analysis scripts share."""

import gzip
import re


class FormatError(Exception):
    pass


def open_text(path):
    if str(path).endswith(".gz"):
        return gzip.open(path, "rt")
    return open(path)


def pending_reason(key, path="signoff/pending"):
    """The reason given for KEY in the list of open items, or None when it has no row."""
    try:
        with open(path) as handle:
            lines = handle.read().splitlines()
    except FileNotFoundError:
        return None
    for line in lines:
        if not line.strip() or line.lstrip().startswith("#"):
            continue
        name, _, reason = line.strip().partition(" ")
        if name == key:
            return reason.strip() or "no reason given"
    return None


def verdict(key, ok, pending="signoff/pending"):
    """Exit status of a check under the list of open items, with its line."""
    reason = pending_reason(key, pending)
    if ok and reason is not None:
        print("error: nothing fails under the pending row %s: remove the row" % key)
        return 1
    if not ok and reason is not None:
        print("OPEN  %s [open: %s]" % (key, reason))
        return 0
    return 0 if ok else 1


def plain_name(name):
    return name.replace("\\", "")


# LEF

class Master:
    def __init__(self, name):
        self.name = name
        self.kind = ""
        self.width = 0.0
        self.height = 0.0
        self.pins = {}          # name -> direction
        self.uses = {}          # name -> use
        self.shapes = {}        # name -> [(x0, y0, x1, y1)]

    @property
    def is_block(self):
        return self.kind.startswith("BLOCK")

    @property
    def is_standard(self):
        return self.kind.startswith("CORE")

    def signal_pins(self, direction=None):
        return [pin for pin, d in self.pins.items()
                if self.uses.get(pin, "SIGNAL") in ("SIGNAL", "CLOCK")
                and (direction is None or d == direction)]


def read_lef(paths, masters=None):
    masters = {} if masters is None else masters
    for path in paths:
        with open_text(path) as handle:
            master = pin = None
            in_obs = False
            in_properties = False
            for raw in handle:
                line = raw.split("#", 1)[0].strip()
                if not line:
                    continue
                words = line.replace(";", " ").split()
                if not words:
                    continue
                key = words[0]
                if key == "PROPERTYDEFINITIONS":
                    in_properties = True
                elif in_properties:
                    in_properties = words[:2] != ["END", "PROPERTYDEFINITIONS"]
                elif key == "MACRO" and master is None:
                    master = Master(words[1])
                elif master is None:
                    continue
                elif key == "END" and len(words) > 1 and words[1] == master.name:
                    masters[master.name] = master
                    master = pin = None
                elif key == "CLASS" and pin is None:
                    master.kind = " ".join(words[1:])
                elif key == "SIZE":
                    master.width, master.height = float(words[1]), float(words[3])
                elif key == "PIN":
                    pin = plain_name(words[1])
                    master.pins[pin] = "INPUT"
                    master.shapes[pin] = []
                elif key == "OBS":
                    in_obs = True
                elif pin is not None and key == "END" and len(words) > 1 and plain_name(words[1]) == pin:
                    pin = None
                elif key == "END" and in_obs and len(words) == 1:
                    in_obs = False
                elif pin is not None and key == "DIRECTION":
                    master.pins[pin] = words[1]
                elif pin is not None and key == "USE":
                    master.uses[pin] = words[1]
                elif pin is not None and key == "RECT" and not in_obs:
                    values = [float(w) for w in words[1:] if _is_number(w)]
                    if len(values) == 4:
                        master.shapes[pin].append(tuple(values))
    return masters


def _is_number(word):
    try:
        float(word)
        return True
    except ValueError:
        return False


# DEF

ORIENT_VECTORS = {
    "N": lambda a, b: (a, b),
    "W": lambda a, b: (-b, a),
    "S": lambda a, b: (-a, -b),
    "E": lambda a, b: (b, -a),
    "FN": lambda a, b: (-a, b),
    "FS": lambda a, b: (a, -b),
    "FW": lambda a, b: (b, a),
    "FE": lambda a, b: (-b, -a),
}

SIDE_VECTORS = {"west": (-1, 0), "east": (1, 0), "south": (0, -1), "north": (0, 1)}


def turn_side(side, orient):
    vector = ORIENT_VECTORS[orient](*SIDE_VECTORS[side])
    for name, value in SIDE_VECTORS.items():
        if value == vector:
            return name
    raise FormatError("orientation %s" % orient)


class Component:
    def __init__(self, name, master):
        self.name = name
        self.master = master
        self.status = "UNPLACED"
        self.x = self.y = 0
        self.orient = "N"
        self.halo = None


class Pin:
    def __init__(self, name):
        self.name = name
        self.net = name
        self.direction = "INPUT"
        self.use = "SIGNAL"
        self.layers = []
        self.status = "UNPLACED"
        self.x = self.y = 0
        self.orient = "N"


class Def:
    def __init__(self):
        self.design = ""
        self.units = 1000
        self.die = (0, 0, 0, 0)
        self.rows = []
        self.components = {}
        self.pins = {}
        self.placement_blockages = []
        self.nets = {}
        self.net_layers = {}
        self.unknown_sites = set()

    def um(self, value):
        return value / self.units

    @property
    def die_um(self):
        return tuple(self.um(v) for v in self.die)

    def core_um(self):
        if self.unknown_sites:
            raise FormatError("rows use sites that no LEF given defines: %s" % ", ".join(sorted(self.unknown_sites)))
        if not self.rows:
            return self.die_um
        x0 = min(r[0] for r in self.rows)
        y0 = min(r[1] for r in self.rows)
        x1 = max(r[2] for r in self.rows)
        y1 = max(r[3] for r in self.rows)
        return tuple(self.um(v) for v in (x0, y0, x1, y1))


_SECTIONS = "COMPONENTS|PINS|NETS|BLOCKAGES|SPECIALNETS|VIAS|GROUPS|REGIONS|PROPERTYDEFINITIONS|" \
    "NONDEFAULTRULES|SCANCHAINS|FILLS|STYLES|PINPROPERTIES|DESIGN"


def read_def(path, with_nets=True, sites=None):
    with open_text(path) as handle:
        text = handle.read()
    text = re.sub(r"#[^\n]*", "", text)
    text = re.sub(r"\bEND\s+(%s)\b" % _SECTIONS, r"END \1 ;", text)
    design = Def()
    section = None
    sites = sites or {}
    readers = {"COMPONENTS": _read_component, "PINS": _read_pin, "BLOCKAGES": _read_blockage}
    if with_nets:
        readers["NETS"] = _read_net
    for statement in text.split(";"):
        words = statement.split()
        if not words:
            continue
        key = words[0]
        if key == "END":
            section = None
            continue
        if section is not None:
            if key == "-" and section in readers:
                readers[section](design, words)
            continue
        if key == "DESIGN":
            design.design = words[1]
        elif key == "UNITS":
            design.units = int(words[3])
        elif key == "DIEAREA":
            numbers = [int(w) for w in words if re.fullmatch(r"-?\d+", w)]
            xs, ys = numbers[0::2], numbers[1::2]
            design.die = (min(xs), min(ys), max(xs), max(ys))
        elif key == "ROW":
            _read_row(design, words, sites)
        elif re.fullmatch(_SECTIONS, key) and key != "DESIGN":
            section = key
    return design


def read_sites(paths):
    """Site sizes in microns from LEF files."""
    sites = {}
    for path in paths:
        with open_text(path) as handle:
            name = None
            for raw in handle:
                line = raw.split("#", 1)[0]
                words = line.replace(";", " ").split()
                if len(words) == 2 and words[0] == "SITE" and ";" not in line:
                    name = words[1]
                elif name and words and words[0] == "SIZE":
                    sites[name] = (float(words[1]), float(words[3]))
                elif name and len(words) >= 2 and words[0] == "END" and words[1] == name:
                    name = None
    return sites


def _read_row(design, words, sites):
    # ROW name site x y orient DO nx BY ny STEP sx sy
    x, y = int(words[3]), int(words[4])
    nx = int(words[7]) if len(words) > 7 else 1
    ny = int(words[9]) if len(words) > 9 else 1
    sx = int(words[11]) if len(words) > 11 else 0
    sy = int(words[12]) if len(words) > 12 else 0
    if words[2] not in sites:
        design.unknown_sites.add(words[2])
        return
    width, height = (round(v * design.units) for v in sites[words[2]])
    x1 = x + (nx - 1) * max(sx, width) + width
    y1 = y + (ny - 1) * sy + height
    design.rows.append((x, y, x1, y1, words[2]))


def _read_component(design, words):
    component = Component(plain_name(words[1]), words[2])
    i = 3
    while i < len(words):
        word = words[i]
        if word == "+" and i + 1 < len(words):
            key = words[i + 1]
            if key in ("PLACED", "FIXED", "COVER"):
                component.status = key
                component.x, component.y = int(words[i + 3]), int(words[i + 4])
                component.orient = words[i + 6]
                i += 7
                continue
            if key == "HALO":
                j = i + 2
                if words[j] == "SOFT":
                    j += 1
                component.halo = tuple(int(v) for v in words[j:j + 4])
                i = j + 4
                continue
        i += 1
    design.components[component.name] = component


def _read_pin(design, words):
    pin = Pin(plain_name(words[1]))
    i = 2
    while i < len(words):
        if words[i] == "+" and i + 1 < len(words):
            key = words[i + 1]
            if key == "NET":
                pin.net = plain_name(words[i + 2])
            elif key == "DIRECTION":
                pin.direction = words[i + 2]
            elif key == "USE":
                pin.use = words[i + 2]
            elif key == "LAYER":
                pin.layers.append(words[i + 2])
            elif key in ("PLACED", "FIXED", "COVER"):
                pin.status = key
                pin.x, pin.y = int(words[i + 3]), int(words[i + 4])
                pin.orient = words[i + 6]
        i += 1
    design.pins[pin.name] = pin


def _read_blockage(design, words):
    if len(words) < 2 or words[1] != "PLACEMENT":
        return
    if "+" in words and "SOFT" in words:
        return
    if "PARTIAL" in words:
        return
    numbers = [int(w) for w in words if re.fullmatch(r"-?\d+", w)]
    for k in range(0, len(numbers) - 3, 4):
        x0, y0, x1, y1 = numbers[k:k + 4]
        design.placement_blockages.append((min(x0, x1), min(y0, y1), max(x0, x1), max(y0, y1)))


def _read_net(design, words):
    name = plain_name(words[1])
    terminals = []
    layers = set()
    routing = False
    i = 2
    while i < len(words):
        word = words[i]
        if word == "+":
            routing = True
        if not routing and word == "(" and i + 3 < len(words) and words[i + 3] == ")":
            terminals.append((plain_name(words[i + 1]), plain_name(words[i + 2])))
            i += 4
            continue
        if word in ("ROUTED", "NEW", "FIXED", "COVER") and i + 1 < len(words):
            layers.add(words[i + 1])
        i += 1
    design.nets[name] = terminals
    if layers:
        design.net_layers[name] = layers


def rect_union_area(rects):
    """Area of the union of axis-parallel rectangles (x0, y0, x1, y1)."""
    rects = [r for r in rects if r[2] > r[0] and r[3] > r[1]]
    if not rects:
        return 0.0
    xs = sorted({r[0] for r in rects} | {r[2] for r in rects})
    area = 0.0
    for left, right in zip(xs, xs[1:]):
        spans = sorted((r[1], r[3]) for r in rects if r[0] <= left and r[2] >= right)
        covered = 0.0
        top = None
        for y0, y1 in spans:
            if top is None or y0 > top:
                covered += y1 - y0
                top = y1
            elif y1 > top:
                covered += y1 - top
                top = y1
        area += covered * (right - left)
    return area


def clip(rect, bounds):
    return (max(rect[0], bounds[0]), max(rect[1], bounds[1]),
            min(rect[2], bounds[2]), min(rect[3], bounds[3]))


def placed_box(component, master, units):
    """The component's outline in database units."""
    width = round(master.width * units)
    height = round(master.height * units)
    if component.orient in ("W", "E", "FW", "FE"):
        width, height = height, width
    return (component.x, component.y, component.x + width, component.y + height)


# structural Verilog

_TOKEN = re.compile(r"""
    (?P<escaped>\\\S+)
  | (?P<number>\d*'[sS]?[bBoOdDhH][0-9a-fA-FxXzZ_?]+|\d+)
  | (?P<name>[A-Za-z_$][A-Za-z0-9_$]*)
  | (?P<symbol>[()\[\]{}.,;:=#])
""", re.VERBOSE)


def _tokens(text):
    text = re.sub(r"/\*.*?\*/", " ", text, flags=re.S)
    text = re.sub(r"//[^\n]*", " ", text)
    text = re.sub(r"\(\*.*?\*\)", " ", text, flags=re.S)
    position = 0
    for match in _TOKEN.finditer(text):
        gap = text[position:match.start()]
        if gap.strip():
            raise FormatError("unreadable text near %r" % gap.strip()[:40])
        position = match.end()
        kind = match.lastgroup
        value = match.group()
        if kind == "escaped":
            value = value[1:]
            kind = "name"
        yield kind, value
    if text[position:].strip():
        raise FormatError("unreadable text near %r" % text[position:].strip()[:40])


class Module:
    def __init__(self, name):
        self.name = name
        self.ports = []          # names in order
        self.directions = {}     # name -> input/output/inout
        self.ranges = {}         # name -> (msb, lsb)
        self.instances = []      # (cell, name, {pin: [bit nets]})
        self.assigns = []        # ([bits], [bits])


class Netlist:
    def __init__(self):
        self.modules = {}

    def top(self, name=None):
        if name:
            if name not in self.modules:
                raise FormatError("no module %s in the netlist" % name)
            return self.modules[name]
        used = {cell for module in self.modules.values() for cell, _, _ in module.instances}
        tops = [m for m in self.modules.values() if m.name not in used]
        if len(tops) != 1:
            raise FormatError("cannot tell the top module among %s" % ", ".join(m.name for m in tops))
        return tops[0]


def read_verilog(paths):
    netlist = Netlist()
    for path in paths:
        with open_text(path) as handle:
            tokens = list(_tokens(handle.read()))
        _parse_modules(tokens, netlist)
    return netlist


class _Stream:
    def __init__(self, tokens):
        self.tokens = tokens
        self.position = 0

    def peek(self, offset=0):
        index = self.position + offset
        return self.tokens[index] if index < len(self.tokens) else ("end", "")

    def next(self):
        token = self.peek()
        self.position += 1
        return token

    def expect(self, value):
        kind, got = self.next()
        if got != value:
            raise FormatError("expected %r, found %r" % (value, got))


def _parse_modules(tokens, netlist):
    stream = _Stream(tokens)
    while stream.peek()[0] != "end":
        kind, value = stream.next()
        if value == "module":
            module = _parse_module(stream)
            netlist.modules[module.name] = module
        elif value in ("timescale",):
            continue


def _parse_range(stream):
    stream.expect("[")
    msb = int(stream.next()[1])
    stream.expect(":")
    lsb = int(stream.next()[1])
    stream.expect("]")
    return msb, lsb


def _parse_module(stream):
    module = Module(stream.next()[1])
    if stream.peek()[1] == "#":
        raise FormatError("parameterized module %s in a netlist" % module.name)
    if stream.peek()[1] == "(":
        stream.next()
        direction = None
        width = None
        while stream.peek()[1] != ")":
            kind, value = stream.next()
            if value in ("input", "output", "inout"):
                direction = value
                width = None
            elif value in ("wire", "reg", "logic"):
                continue
            elif value == "[":
                stream.position -= 1
                width = _parse_range(stream)
            elif value == ",":
                continue
            elif kind == "name":
                module.ports.append(value)
                if direction:
                    module.directions[value] = direction
                    if width:
                        module.ranges[value] = width
        stream.expect(")")
    stream.expect(";")
    while True:
        kind, value = stream.next()
        if kind == "end":
            raise FormatError("module %s has no endmodule" % module.name)
        if value == "endmodule":
            return module
        if value in ("input", "output", "inout", "wire", "reg", "tri", "supply0", "supply1", "logic"):
            width = None
            if stream.peek()[1] == "[":
                width = _parse_range(stream)
            while True:
                kind, name = stream.next()
                if value in ("input", "output", "inout"):
                    module.directions[name] = value
                if width:
                    module.ranges[name] = width
                separator = stream.next()[1]
                if separator == ";":
                    break
                if separator != ",":
                    raise FormatError("declaration of %s" % name)
        elif value == "assign":
            left = _parse_expression(stream)
            stream.expect("=")
            right = _parse_expression(stream)
            stream.expect(";")
            module.assigns.append((left, right))
        elif kind == "name":
            _parse_instance(stream, module, value)
        else:
            raise FormatError("unexpected %r in module %s" % (value, module.name))


def _parse_instance(stream, module, cell):
    if stream.peek()[1] == "#":
        stream.next()
        depth = 0
        while True:
            value = stream.next()[1]
            if value == "(":
                depth += 1
            elif value == ")":
                depth -= 1
                if depth == 0:
                    break
    name = stream.next()[1]
    if stream.peek()[1] == "[":
        raise FormatError("instance array %s" % name)
    stream.expect("(")
    connections = {}
    while stream.peek()[1] != ")":
        if stream.peek()[1] == ",":
            stream.next()
            continue
        if stream.peek()[1] != ".":
            raise FormatError("instance %s connects by order" % name)
        stream.next()
        pin = stream.next()[1]
        stream.expect("(")
        if stream.peek()[1] == ")":
            connections[pin] = []
        else:
            connections[pin] = _parse_expression(stream)
        stream.expect(")")
    stream.expect(")")
    stream.expect(";")
    module.instances.append((cell, name, connections))


def _parse_expression(stream):
    """A list of terms, most significant first: ('net', name, index or None, (msb, lsb) or None), ('const', bit)."""
    kind, value = stream.peek()
    if value == "{":
        stream.next()
        terms = []
        while True:
            terms.extend(_parse_expression(stream))
            separator = stream.next()[1]
            if separator == "}":
                return terms
            if separator != ",":
                raise FormatError("concatenation")
    if kind == "number":
        stream.next()
        return [("const", value)]
    if kind == "name":
        stream.next()
        if stream.peek()[1] == "[":
            stream.next()
            first = int(stream.next()[1])
            if stream.peek()[1] == ":":
                stream.next()
                second = int(stream.next()[1])
                stream.expect("]")
                return [("net", value, None, (first, second))]
            stream.expect("]")
            return [("net", value, first, None)]
        return [("net", value, None, None)]
    raise FormatError("expression starting with %r" % value)


def _const_bits(text):
    if "'" not in text:
        width, digits, base = 32, text, 10
    else:
        size, rest = text.split("'", 1)
        rest = rest.lstrip("sS")
        base = {"b": 2, "o": 8, "d": 10, "h": 16}[rest[0].lower()]
        digits = rest[1:].replace("_", "")
        width = int(size) if size else 32
    if any(c in "xXzZ?" for c in digits):
        return ["1'bx"] * width
    value = int(digits, base)
    return ["1'b%d" % ((value >> k) & 1) for k in reversed(range(width))]


def bits(module, terms):
    """Expand an expression into bit nets, most significant first."""
    out = []
    for term in terms:
        if term[0] == "const":
            out.extend(_const_bits(term[1]))
            continue
        _, name, index, span = term
        if index is not None:
            out.append("%s[%d]" % (name, index))
        elif span is not None:
            step = -1 if span[0] >= span[1] else 1
            out.extend("%s[%d]" % (name, k) for k in range(span[0], span[1] + step, step))
        elif name in module.ranges:
            msb, lsb = module.ranges[name]
            step = -1 if msb >= lsb else 1
            out.extend("%s[%d]" % (name, k) for k in range(msb, lsb + step, step))
        else:
            out.append(name)
    return out


class FlatDesign:
    """A flat view: cells with pin-to-net maps, nets joined through assigns and hierarchy."""

    def __init__(self):
        self.cells = []            # (path, cell, {pin: net})
        self.ports = {}            # bit name -> direction
        self._parent = {}

    def find(self, net):
        parent = self._parent.get(net, net)
        if parent == net:
            return net
        root = self.find(parent)
        self._parent[net] = root
        return root

    def join(self, a, b):
        ra, rb = self.find(a), self.find(b)
        if ra == rb:
            return
        # keep constants and ports as representatives
        if rb.startswith("1'b") or rb in self.ports:
            ra, rb = rb, ra
        self._parent[rb] = ra


def flatten(netlist, top=None, separator="/"):
    module = netlist.top(top)
    flat = FlatDesign()
    for port in module.ports:
        direction = module.directions.get(port, "input")
        for bit in bits(module, [("net", port, None, None)]):
            flat.ports[bit] = direction
    _flatten_into(netlist, module, "", flat, separator)
    flat.cells = [(path, cell, {pin: flat.find(net) for pin, net in pins.items()})
                  for path, cell, pins in flat.cells]
    return flat


def _flatten_into(netlist, module, prefix, flat, separator):
    def local(net):
        return net if net.startswith("1'b") or not prefix else prefix + net

    for left, right in module.assigns:
        lbits, rbits = bits(module, left), bits(module, right)
        if len(rbits) < len(lbits):
            rbits = ["1'b0"] * (len(lbits) - len(rbits)) + rbits
        for a, b in zip(lbits, rbits[-len(lbits):] if lbits else []):
            flat.join(local(a), local(b))
    for cell, name, connections in module.instances:
        path = prefix + name
        if cell in netlist.modules:
            child = netlist.modules[cell]
            for pin, terms in connections.items():
                outer = bits(module, terms)
                inner = bits(child, [("net", pin, None, None)])
                if len(outer) < len(inner):
                    outer = ["1'bx"] * (len(inner) - len(outer)) + outer
                for a, b in zip(inner, outer[-len(inner):]):
                    flat.join(path + separator + a, local(b))
            _flatten_into(netlist, child, path + separator, flat, separator)
        else:
            pins = {}
            for pin, terms in connections.items():
                expanded = bits(module, terms)
                if len(expanded) == 1:
                    pins[pin] = local(expanded[0])
                else:
                    for k, net in enumerate(reversed(expanded)):
                        pins["%s[%d]" % (pin, k)] = local(net)
            flat.cells.append((path, cell, pins))
