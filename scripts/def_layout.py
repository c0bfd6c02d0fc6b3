# Placed cells, rows and net connections of a DEF, with cell sizes and pins from the LEF, and the layout checks' common parts
import collections
import csv
import re
import sys

ROTATED = ("E", "W", "FE", "FW")
PHYSICAL_CLASSES = ("CORE SPACER", "CORE WELLTAP", "ENDCAP", "BLOCK")


class ReadError(Exception):
    pass


# A check that meets one of these fails with its message
READ_ERRORS = (ReadError, OSError, ValueError, KeyError)
SITE_COLUMNS = ["cluster", "x_um", "y_um", "region"]


Master = collections.namedtuple("Master", "name cell_class width height pins")
Component = collections.namedtuple("Component", "name master status x y orient")
Row = collections.namedtuple("Row", "name x y orient count step")


def plain(name):
    return name.replace("\\", "")


def read_lef(paths):
    masters = {}
    for path in paths:
        with open(path) as handle:
            macro = None
            pin = None
            for line in handle:
                words = line.split()
                if not words:
                    continue
                if words[0] == "MACRO" and len(words) == 2:
                    macro = {"name": words[1], "class": None, "size": None, "pins": {}}
                    pin = None
                elif macro is None:
                    continue
                elif words[0] == "CLASS" and pin is None:
                    macro["class"] = " ".join(words[1:]).rstrip(" ;")
                elif words[0] == "SIZE" and len(words) >= 4:
                    macro["size"] = (float(words[1]), float(words[3]))
                elif words[0] == "PIN" and len(words) == 2:
                    pin = words[1]
                    macro["pins"][pin] = {"direction": None, "use": "SIGNAL"}
                elif words[0] == "DIRECTION" and pin is not None:
                    macro["pins"][pin]["direction"] = words[1]
                elif words[0] == "USE" and pin is not None:
                    macro["pins"][pin]["use"] = words[1]
                elif words[0] == "END" and len(words) == 2:
                    if words[1] == pin:
                        pin = None
                    elif words[1] == macro["name"]:
                        if macro["class"] is None or macro["size"] is None:
                            raise ReadError(f"{path}: macro {macro['name']} has no CLASS or SIZE")
                        masters[macro["name"]] = Master(macro["name"], macro["class"], *macro["size"], macro["pins"])
                        macro = None
    if not masters:
        raise ReadError("no macros found in the LEF files")
    return masters


def statements(lines, path, first_number):
    """Statements of a DEF section up to its END line, each with its first line number"""
    statement = []
    start = None
    for number, line in lines:
        words = line.split()
        if not words:
            continue
        if not statement and words[0] == "END":
            return
        if not statement:
            start = number
        statement.extend(words)
        if words[-1] == ";":
            yield start, statement
            statement = []
    raise ReadError(f"{path}: section from line {first_number} has no END")


class Layout:
    def __init__(self, def_path, lef_paths):
        self.path = def_path
        self.masters = read_lef(lef_paths)
        self.units = None
        self.rows = []
        self.components = {}
        self.nets = {}
        self.pin_net = {}
        self.ports = {}
        sections = set()
        with open(def_path) as handle:
            lines = enumerate(handle, 1)
            for number, line in lines:
                words = line.split()
                if not words:
                    continue
                if words[0] == "UNITS" and words[1:3] == ["DISTANCE", "MICRONS"]:
                    self.units = int(words[3])
                elif words[0] == "ROW":
                    if len(words) < 11 or words[6] != "DO":
                        raise ReadError(f"{def_path}:{number}: cannot read '{line.strip()}'")
                    self.rows.append(Row(words[1], int(words[3]), int(words[4]), words[5], int(words[7]),
                                         int(words[11]) if len(words) > 11 and words[10] == "STEP" else 0))
                elif words[0] in ("COMPONENTS", "NETS", "PINS") and len(words) == 3:
                    section = words[0]
                    declared = int(words[1])
                    found = 0
                    for start, statement in statements(lines, def_path, number):
                        getattr(self, "_read_" + section.lower())(start, statement)
                        found += 1
                    if found != declared:
                        raise ReadError(f"{def_path}: {section} declares {declared}, the section holds {found}")
                    sections.add(section)
        for section in ("COMPONENTS", "NETS", "PINS"):
            if section not in sections:
                raise ReadError(f"{def_path}: no {section} section")
        if self.units is None or not self.rows:
            raise ReadError(f"{def_path}: no UNITS or no ROW")
        unknown = sorted({component.master for component in self.components.values()} - set(self.masters))
        if unknown:
            raise ReadError(f"{def_path}: {len(unknown)} masters in no LEF: {' '.join(unknown[:5])}")

    def _read_components(self, start, words):
        if words[0] != "-" or len(words) < 4:
            raise ReadError(f"{self.path}:{start}: cannot read component '{' '.join(words[:6])}'")
        name = plain(words[1])
        status = None
        x = y = None
        orient = None
        for index, word in enumerate(words):
            if word in ("PLACED", "FIXED", "COVER", "UNPLACED") and index > 0 and words[index - 1] == "+":
                status = word
                if word != "UNPLACED":
                    if words[index + 1] != "(" or words[index + 4] != ")":
                        raise ReadError(f"{self.path}:{start}: cannot read the place of {name}")
                    x, y = int(words[index + 2]), int(words[index + 3])
                    orient = words[index + 5]
        self.components[name] = Component(name, words[2], status, x, y, orient)

    def _read_nets(self, start, words):
        if words[0] != "-":
            raise ReadError(f"{self.path}:{start}: cannot read net '{' '.join(words[:6])}'")
        name = plain(words[1])
        pins = []
        index = 2
        while index < len(words) and words[index] not in ("+", ";"):
            if words[index] != "(" or index + 3 >= len(words) or words[index + 3] != ")":
                raise ReadError(f"{self.path}:{start}: cannot read the pins of net {name}")
            owner, pin = plain(words[index + 1]), plain(words[index + 2])
            pins.append((owner, pin))
            if owner != "PIN":
                self.pin_net[(owner, pin)] = name
            index += 4
        self.nets[name] = pins

    def _read_pins(self, start, words):
        if words[0] != "-":
            raise ReadError(f"{self.path}:{start}: cannot read pin '{' '.join(words[:6])}'")
        direction = words[words.index("DIRECTION") + 1] if "DIRECTION" in words else None
        self.ports[plain(words[1])] = direction

    # Geometry in microns
    def micron(self, value):
        return value / self.units

    def size(self, component):
        master = self.masters[component.master]
        if component.orient in ROTATED:
            return master.height, master.width
        return master.width, master.height

    def box(self, component):
        width, height = self.size(component)
        x, y = self.micron(component.x), self.micron(component.y)
        return x, y, x + width, y + height

    def centre(self, component):
        left, bottom, right, top = self.box(component)
        return (left + right) / 2, (bottom + top) / 2

    def row_at(self, component):
        for row in self.rows:
            right = row.x + row.count * row.step
            if row.y == component.y and row.x <= component.x < right:
                return row
        return None

    # Connectivity
    def pin_direction(self, component, pin):
        return self.masters[component.master].pins[pin]["direction"]

    def signal_pins(self, component):
        master = self.masters[component.master]
        return {pin: data["direction"] for pin, data in master.pins.items() if data["use"] not in ("POWER", "GROUND")}

    def is_physical(self, component):
        return self.masters[component.master].cell_class.startswith(PHYSICAL_CLASSES)

    def other_pins(self, net, own):
        return [entry for entry in self.nets.get(net, []) if entry != own]

    def loads(self, net, own=None):
        """Cell inputs and output ports on a net, other than own"""
        found = []
        for owner, pin in self.nets.get(net, []):
            if (owner, pin) == own:
                continue
            if owner == "PIN":
                if self.ports.get(pin) == "OUTPUT":
                    found.append((owner, pin))
                continue
            component = self.components.get(owner)
            if component is None:
                raise ReadError(f"{self.path}: net {net} names {owner}, which is no component")
            if self.pin_direction(component, pin) in ("INPUT", "INOUT"):
                found.append((owner, pin))
        return found

    def drivers(self, net):
        found = []
        for owner, pin in self.nets.get(net, []):
            if owner == "PIN":
                if self.ports.get(pin) == "INPUT":
                    found.append((owner, pin))
                continue
            component = self.components.get(owner)
            if component is not None and self.pin_direction(component, pin) == "OUTPUT":
                found.append((owner, pin))
        return found


def core_box(layout):
    """Core area in microns, from the rows: left, bottom, right, top"""
    ys = sorted({row.y for row in layout.rows})
    pitch = min(upper - lower for lower, upper in zip(ys, ys[1:])) if len(ys) > 1 else 0
    left = min(row.x for row in layout.rows)
    right = max(row.x + row.count * row.step for row in layout.rows)
    return (layout.micron(left), layout.micron(ys[0]), layout.micron(right), layout.micron(ys[-1] + pitch))


def csv_rows(path, header):
    """Rows of a CSV file after its header, each with its line number"""
    with open(path, newline="") as handle:
        reader = csv.reader(handle)
        if next(reader, None) != header:
            raise ReadError(f"{path}: header is not {','.join(header)}")
        yield from enumerate(reader, start=2)


def read_plan(path):
    """Spare kinds in plan order: kind -> (cell, count, tie)"""
    plan = {}
    for number, row in csv_rows(path, ["kind", "cell", "count", "tie"]):
        if len(row) != 4 or not re.fullmatch(r"[1-9][0-9]*", row[2]) or row[3] not in ("low", "high", ""):
            raise ReadError(f"{path}:{number}: unparsed row {row}")
        plan[row[0]] = (row[1], int(row[2]), row[3])
    if not plan:
        raise ReadError(f"{path}: no spare kinds")
    return plan


def spare_master(plan, kind, gate_vt, flop_vt, tie_vt):
    cell = plan[kind][0]
    if kind == "flip_flop":
        vt = flop_vt
    elif kind.startswith("tie_"):
        vt = tie_vt
    else:
        vt = gate_vt
    return f"{cell}_ASAP7_75t_{vt}"


SPARE_NAME = re.compile(r"spare_(c\d\d)_([a-z0-9_]+?)_(\d+)")


def spare_components(layout, plan):
    """Spare instances of the layout by name: (cluster, kind, index)"""
    found = {}
    for name in layout.components:
        if not name.startswith("spare_"):
            continue
        match = SPARE_NAME.fullmatch(name)
        if not match or match.group(2) not in plan:
            raise ReadError(f"{layout.path}: cannot read spare name {name}")
        found[name] = (match.group(1), match.group(2), int(match.group(3)))
    return found


def logic_components(layout, spares):
    """Every cell but fill, decap, taps, macros and spares, in DEF order"""
    for name, component in layout.components.items():
        if name not in spares and not layout.is_physical(component):
            yield name, component


# Last lines of a check
def verdict(check, errors, summary, most=None):
    """Print the errors (the first `most` of them) and the PASS or FAIL line, and return the exit status"""
    shown = errors if most is None else errors[:most]
    for error in shown:
        print(f"error: {error}")
    if len(errors) > len(shown):
        print(f"error: {len(errors) - len(shown)} more")
    print(f"{check} FAIL: {len(errors)} errors" if errors else f"{check} PASS: {summary}")
    return 1 if errors else 0


def run_check(main, check, caught=READ_ERRORS):
    """Exit with the status of main; an input that cannot be read fails the check"""
    try:
        sys.exit(main())
    except caught as error:
        print(f"error: {error}")
        print(f"{check} FAIL")
        sys.exit(1)
