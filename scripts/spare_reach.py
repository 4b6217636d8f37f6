# Spare reach by kind, and the ECO table that uses spares

import re

import numpy

KINDS = ["flop", "xor", "aoi", "oai", "nand0", "nand1", "nor0", "nor1", "buf", "inv0", "inv1", "tiehi", "tielo"]
BRANCHES = ["always-on", "u_gate_fft", "u_gate_back", "u_gate_pair", "u_gate_bist"]
ALWAYS_ON = "u_gate_aon"
SPARE = re.compile(r"^spare_(\d+)_(\w+)$")
NOT_LOGIC = ("TAPCELL", "FILLER", "DECAP")
TABLE_HEADER = ["change", "cell", "pin", "from", "to"]
REACH_COLUMNS = ["kind", "clock_branch", "free", "used", "worst_um", "cell", "nearest_spare"]

# Tie level of every spare gate input, as the flow ties them
TIES = {
    "inv0": {"A": "lo"},
    "inv1": {"A": "hi"},
    "buf": {"A": "lo"},
    "nand0": {"A": "hi", "B": "hi"},
    "nand1": {"A": "hi", "B": "hi"},
    "nor0": {"A": "lo", "B": "lo"},
    "nor1": {"A": "lo", "B": "lo"},
    "aoi": {"A1": "lo", "A2": "lo", "B1": "lo", "B2": "lo"},
    "oai": {"A1": "hi", "A2": "hi", "B1": "hi", "B2": "hi"},
    "xor": {"A": "lo", "B": "hi"},
}
CLOCK_PASS = re.compile(r"^(BUF|HB|INV|CKINV)\w*_ASAP7")
CLOCK_GATE = re.compile(r"^ICG\w*_ASAP7")


class SpareError(Exception):
    """A table or layout that the reach or the table check cannot use."""


# ECO table

class EcoRow:
    def __init__(self, number, change, cell, pin, source, target):
        self.number = number
        self.change = change
        self.cell = cell
        self.pin = pin
        self.source = source
        self.target = target

    def text(self):
        return f"{self.change} {self.cell} {self.pin} {self.source} -> {self.target}"


def read_table(path):
    """Rows of an ECO table: change, cell, pin, from and to."""
    try:
        with open(path) as handle:
            lines = handle.read().splitlines()
    except OSError as error:
        raise SpareError(f"{path}: {error.strerror}")
    rows = []
    header = False
    seen = {}
    for number, line in enumerate(lines, 1):
        if not line.strip() or line.startswith("#"):
            continue
        fields = line.split("\t")
        if not header:
            if fields != TABLE_HEADER:
                raise SpareError(f"{path}:{number}: header is not {' '.join(TABLE_HEADER)}")
            header = True
            continue
        if len(fields) != 5 or not all(field.strip() == field and field for field in fields):
            raise SpareError(f"{path}:{number}: row without five fields: {line}")
        if fields[1] == "-" or fields[2] == "-":
            raise SpareError(f"{path}:{number}: row without a cell and pin: {line}")
        key = (fields[1], fields[2])
        if key in seen:
            raise SpareError(f"{path}:{number}: {fields[1]} {fields[2]} moved again (line {seen[key]})")
        seen[key] = number
        rows.append(EcoRow(number, *fields))
    if not header:
        raise SpareError(f"{path}: no header line")
    if not rows:
        raise SpareError(f"{path}: no rows")
    return rows


def escaped(name):
    """A name as the layout writes it, with bus brackets escaped."""
    return re.sub(r"(?<!\\)([\[\]])", r"\\\1", name)


def layout_name(name, names):
    """The layout's spelling of a table name, or None."""
    if name in names:
        return name
    spelled = escaped(name)
    return spelled if spelled in names else None


def used_spares(rows):
    """Spare cell: the changes that use it, in table order."""
    used = {}
    for row in rows:
        if SPARE.match(row.cell):
            changes = used.setdefault(row.cell, [])
            if row.change not in changes:
                changes.append(row.change)
    return used


# Clock branches of the spare flops

def net_driver(layout, masters, net):
    """Driving (instance, pin) of a net, ('PIN', port) for a port, or None."""
    drivers = []
    for instance, pin in layout.nets.get(net, []):
        if instance == "PIN":
            drivers.append((instance, pin))
            continue
        master = layout.components[instance][0]
        if masters[master]["pins"].get(pin, {}).get("direction") == "OUTPUT":
            drivers.append((instance, pin))
    outputs = [pair for pair in drivers if pair[0] != "PIN"]
    if len(outputs) == 1:
        return outputs[0]
    if not outputs and len(drivers) == 1:
        return drivers[0]
    return None


def clock_branch(layout, masters, flop):
    """Clock gate behind a register's clock pin, through clock buffers and inverters."""
    net = layout.pin_net.get((flop, "CLK"))
    path = []
    while net is not None and len(path) < 64:
        path.append(net)
        driver = net_driver(layout, masters, net)
        if driver is None:
            raise SpareError(f"{flop}: clock net {net} has no single driver")
        instance, pin = driver
        if instance == "PIN":
            return f"port {pin}"
        master = layout.components[instance][0]
        if CLOCK_GATE.match(master):
            gate = instance.rsplit(".", 1)[0] if "." in instance else instance
            return "always-on" if gate == ALWAYS_ON else gate
        if not CLOCK_PASS.match(master):
            raise SpareError(f"{flop}: clock net {net} is driven by {instance} ({master}), no buffer, inverter"
                             " or clock gate")
        inputs = [name for name, data in masters[master]["pins"].items()
                  if data["direction"] == "INPUT" and data["use"] in ("SIGNAL", "CLOCK")]
        if len(inputs) != 1:
            raise SpareError(f"{flop}: clock driver {instance} ({master}) has {len(inputs)} inputs")
        net = layout.pin_net.get((instance, inputs[0]))
    raise SpareError(f"{flop}: clock path ends open or runs over 64 stages ({' '.join(path[-3:])})")


def buffer_root(layout, masters, net):
    """Driver of a net behind its buffers and inverter pairs: ('PIN', port), (instance, pin) or None.

    Where an odd number of inverters stand in between, the driver comes back
    as ('INVERTED', name) and matches no port.
    """
    inverted = False
    for _ in range(64):
        driver = net_driver(layout, masters, net)
        if driver is None:
            return None
        master = layout.components[driver[0]][0] if driver[0] != "PIN" else ""
        if driver[0] == "PIN" or not re.match(r"^(BUF|HB|INV)\w*_ASAP7", master):
            return ("INVERTED", driver[1]) if inverted else driver
        inputs = [name for name, data in masters[master]["pins"].items() if data["direction"] == "INPUT"]
        if len(inputs) != 1:
            return ("INVERTED", driver[1]) if inverted else driver
        inverted ^= master.startswith("INV")
        net = layout.pin_net.get((driver[0], inputs[0]))
    return None


# Reach by kind

def logic_cells(layout, masters):
    """Names and centres of the placed standard cells that a fix can touch."""
    names = []
    points = []
    for name, (master, status, x, y, orientation) in layout.components.items():
        if not masters[master]["class"].startswith("CORE") or SPARE.match(name) or master.startswith(NOT_LOGIC):
            continue
        if x is None:
            raise SpareError(f"{name} is not placed")
        names.append(name)
        points.append(centre(layout, masters, name))
    if not names:
        raise SpareError("the layout holds no standard cell to measure from")
    return names, numpy.array(points)


def centre(layout, masters, name):
    master, status, x, y, orientation = layout.components[name]
    width, height = masters[master]["size"]
    if orientation in ("E", "W", "FE", "FW"):
        width, height = height, width
    return x / layout.units + width / 2, y / layout.units + height / 2


def reach(layout, masters, used):
    """Reach rows: the worst distance from a cell to the nearest free spare of each kind."""
    spares = {}
    for name in layout.components:
        match = SPARE.match(name)
        if match and match.group(2) in KINDS:
            spares.setdefault(match.group(2), []).append((int(match.group(1)), name))
    for kind in KINDS:
        if kind not in spares:
            raise SpareError(f"the layout holds no spare {kind}")
    branches = {name: clock_branch(layout, masters, name) for index, name in spares["flop"]}
    names, cells = logic_cells(layout, masters)

    groups = [(kind, "any" if kind == "flop" else "-", sorted(spares[kind])) for kind in KINDS]
    found = sorted(set(branches.values()) - set(BRANCHES))
    for branch in BRANCHES + found:
        groups.append(("flop", branch, sorted(pair for pair in spares["flop"] if branches[pair[1]] == branch)))
    rows = []
    for kind, branch, members in groups:
        free = [name for index, name in members if name not in used]
        row = {"kind": kind, "clock_branch": branch, "free": len(free), "used": len(members) - len(free),
               "worst_um": None, "cell": "-", "nearest_spare": "-"}
        if free:
            points = numpy.array([centre(layout, masters, name) for name in free])
            distance = (numpy.abs(cells[:, None, 0] - points[None, :, 0])
                        + numpy.abs(cells[:, None, 1] - points[None, :, 1]))
            nearest = distance.argmin(axis=1)
            near = distance[numpy.arange(len(names)), nearest]
            worst = int(near.argmax())
            row.update(worst_um=float(near[worst]), cell=names[worst], nearest_spare=free[nearest[worst]])
        rows.append(row)
    return rows, len(names), branches


def reach_fields(row):
    worst = "none free" if row["worst_um"] is None else f"{row['worst_um']:.2f}"
    return [row["kind"], row["clock_branch"], str(row["free"]), str(row["used"]), worst, row["cell"],
            row["nearest_spare"]]


def reach_line(row):
    """One reach row as a line of a log."""
    kind = row["kind"] if row["clock_branch"] in ("-", "any") else f"flop ({row['clock_branch']})"
    if row["worst_um"] is None:
        return f"{kind}: no free spare ({row['used']} used)"
    return (f"{kind}: worst {row['cell']} at {row['worst_um']:.2f} um from {row['nearest_spare']},"
            f" {row['free']} free, {row['used']} used")
