#!/usr/bin/env python3
# Wiring of an ECO layout against its start

import argparse
import hashlib
import multiprocessing
import sys
import time

ORIENTATIONS = {"N", "S", "E", "W", "FN", "FS", "FE", "FW"}
ROUTE_STATUS = {"ROUTED", "FIXED", "COVER", "NOSHIELD"}
SEQUENTIAL = ("DFF", "SDF", "DHL", "DLL", "ICG")
BUFFERS = ("BUF", "INV", "CKINV", "HB")
NEW_NET_PREFIX = "eco14_"
LISTED = 20


class DefError(Exception):
    pass


def plain(name):
    return name.replace("\\", "")


def sections(text, path):
    """Body of each top-level section, by its keyword."""
    found = {}
    for keyword in ("VIAS", "NONDEFAULTRULES", "COMPONENTS", "PINS", "SPECIALNETS", "NETS"):
        head = text.find(f"\n{keyword} ")
        if head < 0:
            if keyword in ("VIAS", "NONDEFAULTRULES"):
                found[keyword] = ""
                continue
            raise DefError(f"{path}: no {keyword} section")
        body = text.index("\n", head + 1) + 1
        tail = text.find(f"\nEND {keyword}", body)
        if tail < 0:
            raise DefError(f"{path}: {keyword} section has no END, the file is cut short")
        found[keyword] = text[body:tail + 1]
    if "\nEND DESIGN" not in text:
        raise DefError(f"{path}: no END DESIGN, the file is cut short")
    return found


def statements(body, keyword, path):
    """Token lists of the statements of a section, each begun by '-' and ended by ';'."""
    result = []
    for chunk in body.split(";"):
        tokens = chunk.split()
        if not tokens:
            continue
        if tokens[0] != "-" or len(tokens) < 2:
            raise DefError(f"{path}: {keyword}: cannot read '{' '.join(tokens[:8])}'")
        result.append(tokens)
    return result


def header_lines(text):
    """Lines before the first section that describe the die, rows and tracks."""
    lines = {}
    for line in text[:text.find("\nCOMPONENTS ")].splitlines():
        words = line.split()
        if words and words[0] in ("UNITS", "DIEAREA", "ROW", "TRACKS", "GCELLGRID"):
            lines.setdefault(words[0], []).append(" ".join(words))
    return {keyword: sorted(found) for keyword, found in lines.items()}


def point(tokens, index, last, path, net):
    """Point at tokens[index] ('('), with '*' taken from the last point."""
    close = tokens.index(")", index)
    values = tokens[index + 1:close]
    if len(values) not in (2, 3):
        raise DefError(f"{path}: net {net}: bad point {' '.join(tokens[index:close + 1])}")
    if last is None and "*" in values[:2]:
        raise DefError(f"{path}: net {net}: '*' in the first point of a path")
    try:
        x = last[0] if values[0] == "*" else int(values[0])
        y = last[1] if values[1] == "*" else int(values[1])
        extension = None if len(values) == 2 else (last[2] if values[2] == "*" else int(values[2]))
    except ValueError:
        raise DefError(f"{path}: net {net}: bad point {' '.join(tokens[index:close + 1])}")
    return (x, y, extension), close + 1


def text_of(position):
    x, y, extension = position
    return f"{x},{y}" if extension is None else f"{x},{y},{extension}"


def polygon_key(points):
    """Vertex list in a fixed rotation and direction."""
    forms = []
    for order in (points, points[::-1]):
        for shift in range(len(order)):
            forms.append(tuple(order[shift:] + order[:shift]))
    return " ".join(text_of(position) for position in min(forms))


def read_path(tokens, index, status, special, path, net, elements):
    """One path after ROUTED/NEW: its wires, vias, rects and virtual parts added to elements."""
    layer = tokens[index]
    index += 1
    width = taper = shape = style = "-"
    if special and index < len(tokens) and tokens[index].lstrip("-").isdigit():
        width = tokens[index]
        index += 1
    mask = "-"
    last = None
    while index < len(tokens):
        word = tokens[index]
        if word == "NEW" or word == ";":
            break
        if word == "+":
            option = tokens[index + 1]
            if option in ("SHAPE", "STYLE", "MASK"):
                if option == "SHAPE":
                    shape = tokens[index + 2]
                elif option == "STYLE":
                    style = tokens[index + 2]
                else:
                    mask = tokens[index + 2]
                index += 3
                continue
            break
        if word == "TAPER":
            taper = "TAPER"
            index += 1
        elif word == "TAPERRULE":
            taper = "TAPERRULE=" + tokens[index + 1]
            index += 2
        elif word == "STYLE":
            style = tokens[index + 1]
            index += 2
        elif word == "MASK":
            mask = tokens[index + 1]
            index += 2
        elif word == "(":
            position, index = point(tokens, index, last, path, net)
            if last is not None:
                ends = sorted((text_of(last), text_of(position)))
                elements.add(f"W {status} {layer} {width} {taper} {shape} {style} {mask} {ends[0]} {ends[1]}")
            last = position
            mask = "-"
        elif word == "RECT":
            if last is None or tokens[index + 1] != "(" or tokens[index + 6] != ")":
                raise DefError(f"{path}: net {net}: bad RECT")
            dx1, dy1, dx2, dy2 = (int(value) for value in tokens[index + 2:index + 6])
            x, y = last[0], last[1]
            box = (min(x + dx1, x + dx2), min(y + dy1, y + dy2), max(x + dx1, x + dx2), max(y + dy1, y + dy2))
            elements.add(f"R {status} {layer} {taper} {shape} {style} {mask} {box[0]},{box[1]},{box[2]},{box[3]}")
            index += 7
            mask = "-"
        elif word == "VIRTUAL":
            if last is None:
                raise DefError(f"{path}: net {net}: VIRTUAL without a start point")
            position, index = point(tokens, index + 1, last, path, net)
            ends = sorted((text_of(last), text_of(position)))
            elements.add(f"X {status} {layer} {ends[0]} {ends[1]}")
            last = position
        else:
            # Name the via without the path's layer, which a writer may give as either of its own
            if last is None:
                raise DefError(f"{path}: net {net}: via {word} before any point")
            orient = "N"
            if index + 1 < len(tokens) and tokens[index + 1] in ORIENTATIONS:
                orient = tokens[index + 1]
                index += 1
            elements.add(f"V {status} {word} {orient} {taper} {shape} {style} {mask} {last[0]},{last[1]}")
            index += 1
            mask = "-"
            if index < len(tokens) and tokens[index] == "(":
                # A path that goes on after a via changes layer, which needs the via's layers
                raise DefError(f"{path}: net {net}: path continues after via {word}, which this script cannot follow")
    if last is None:
        raise DefError(f"{path}: net {net}: path on {layer} without a point")
    return index


def read_net(tokens, special, path):
    """Name, connections, attributes and routing elements of one net statement."""
    name = plain(tokens[1])
    connections = set()
    attributes = set()
    elements = set()
    index = 2
    while index < len(tokens) and tokens[index] != "+":
        if tokens[index] == "(":
            close = tokens.index(")", index)
            part = tokens[index + 1:close]
            if len(part) < 2:
                raise DefError(f"{path}: net {name}: bad connection {' '.join(tokens[index:close + 1])}")
            connections.add((plain(part[0]), plain(part[1])))
            if len(part) > 2:
                attributes.add("connection " + " ".join(part))
            index = close + 1
        elif tokens[index] == "MUSTJOIN":
            index += 1
        else:
            raise DefError(f"{path}: net {name}: cannot read '{tokens[index]}'")
    status = None
    while index < len(tokens):
        word = tokens[index]
        if word == "NEW":
            if status is None:
                raise DefError(f"{path}: net {name}: NEW outside a routing statement")
            index = read_path(tokens, index + 1, status, special, path, name, elements)
            continue
        if word != "+":
            raise DefError(f"{path}: net {name}: cannot read '{word}'")
        keyword = tokens[index + 1]
        if keyword in ROUTE_STATUS:
            status = keyword
            index = read_path(tokens, index + 2, status, special, path, name, elements)
        elif keyword == "SHIELD" and special:
            status = "SHIELD=" + tokens[index + 2]
            index = read_path(tokens, index + 3, status, special, path, name, elements)
        elif keyword in ("RECT", "POLYGON", "VIA") and special:
            index = read_shape(tokens, index + 1, status or "-", path, name, elements)
        else:
            status = None
            end = index + 2
            while end < len(tokens) and tokens[end] != "+":
                end += 1
            attributes.add(" ".join(tokens[index + 1:end]))
            index = end
    return name, connections, attributes, elements


def read_shape(tokens, index, status, path, net, elements):
    """A special net's + RECT, + POLYGON or + VIA part."""
    keyword = tokens[index]
    index += 1
    mask = "-"
    if keyword == "VIA":
        via = tokens[index]
        index += 1
        orient = "N"
        if tokens[index] in ORIENTATIONS:
            orient = tokens[index]
            index += 1
        while index < len(tokens) and tokens[index] == "(":
            position, index = point(tokens, index, None, path, net)
            elements.add(f"V {status} {via} {orient} - - - {mask} {position[0]},{position[1]}")
        return index
    layer = tokens[index]
    index += 1
    if tokens[index] == "+" and tokens[index + 1] == "MASK":
        mask = tokens[index + 2]
        index += 3
    points = []
    while index < len(tokens) and tokens[index] == "(":
        position, index = point(tokens, index, points[-1] if points else None, path, net)
        points.append(position)
    if keyword == "RECT":
        if len(points) != 2:
            raise DefError(f"{path}: net {net}: RECT needs two points")
        (x1, y1, _), (x2, y2, _) = points
        elements.add(f"R {status} {layer} - - - {mask} {min(x1, x2)},{min(y1, y2)},{max(x1, x2)},{max(y1, y2)}")
    else:
        elements.add(f"P {status} {layer} {mask} {polygon_key(points)}")
    return index


def read_component(tokens, path):
    name, master = plain(tokens[1]), tokens[2]
    place = ("UNPLACED", None, None, None)
    others = []
    index = 3
    while index < len(tokens):
        if tokens[index] != "+":
            raise DefError(f"{path}: component {name}: cannot read '{tokens[index]}'")
        keyword = tokens[index + 1]
        if keyword in ("PLACED", "FIXED", "COVER"):
            if tokens[index + 2] != "(" or tokens[index + 5] != ")" or tokens[index + 6] not in ORIENTATIONS:
                raise DefError(f"{path}: component {name}: bad place")
            place = (keyword, int(tokens[index + 3]), int(tokens[index + 4]), tokens[index + 6])
            index += 7
        elif keyword == "UNPLACED":
            index += 2
        else:
            end = index + 2
            while end < len(tokens) and tokens[end] != "+":
                end += 1
            others.append(" ".join(tokens[index + 1:end]))
            index = end
    return name, (master,) + place, tuple(sorted(others))


def read_pin(tokens):
    """A pin as its options and the set of its ports, each a set of shapes and places."""
    name = plain(tokens[1])
    options = []
    ports = []
    current = None
    index = 2
    while index < len(tokens):
        if tokens[index] == "+" and index + 1 < len(tokens) and tokens[index + 1] == "PORT":
            current = []
            ports.append(current)
            index += 2
            continue
        end = index + 1
        while end < len(tokens) and tokens[end] != "+":
            end += 1
        part = " ".join(tokens[index:end])
        if current is None and not part.startswith(("+ LAYER", "+ POLYGON", "+ VIA", "+ PLACED", "+ FIXED", "+ COVER")):
            options.append(part)
        else:
            if current is None:
                current = []
                ports.append(current)
            current.append(part)
        index = end
    return name, (tuple(sorted(options)), frozenset(frozenset(port) for port in ports))


def read_def(path):
    """Everything the comparison needs from one DEF, with the seconds it took."""
    started = time.time()
    digest = hashlib.sha256()
    with open(path, "rb") as handle:
        data = handle.read()
    digest.update(data)
    text = data.decode("utf-8", errors="strict")
    del data
    parts = sections(text, path)
    layout = {
        "path": path,
        "sha256": digest.hexdigest(),
        "header": header_lines(text),
        "vias": {},
        "rules": {},
        "components": {},
        "component_others": {},
        "pins": {},
        "nets": {},
        "special": set(),
    }
    del text
    for tokens in statements(parts["VIAS"], "VIAS", path):
        layout["vias"][tokens[1]] = " ".join(tokens[2:])
    for tokens in statements(parts["NONDEFAULTRULES"], "NONDEFAULTRULES", path):
        layout["rules"][tokens[1]] = " ".join(tokens[2:])
    for tokens in statements(parts["COMPONENTS"], "COMPONENTS", path):
        name, record, others = read_component(tokens, path)
        if name in layout["components"]:
            raise DefError(f"{path}: component {name} appears twice")
        layout["components"][name] = record
        if others:
            layout["component_others"][name] = others
    for tokens in statements(parts["PINS"], "PINS", path):
        name, record = read_pin(tokens)
        layout["pins"][name] = record
    for keyword, special in (("SPECIALNETS", True), ("NETS", False)):
        for tokens in statements(parts[keyword], keyword, path):
            name, connections, attributes, elements = read_net(tokens, special, path)
            if not special and name in layout["special"]:
                # Keep a net that is in both sections as two, the special part under its own key
                layout["nets"][name + " (special)"] = layout["nets"].pop(name)
                layout["special"].remove(name)
                layout["special"].add(name + " (special)")
            if name in layout["nets"]:
                raise DefError(f"{path}: net {name} appears twice")
            layout["nets"][name] = (frozenset(connections), frozenset(attributes), frozenset(elements))
            if special:
                layout["special"].add(name)
    layout["seconds"] = time.time() - started
    return layout


def read_def_safely(path):
    try:
        return read_def(path)
    except (DefError, OSError, UnicodeDecodeError, ValueError, IndexError) as error:
        return {"error": f"{path}: {error}" if not str(error).startswith(path) else str(error)}


def section_counts(path):
    """Counts that each section's header line declares."""
    counts = {}
    with open(path) as handle:
        for line in handle:
            words = line.split()
            if len(words) == 3 and words[0] in ("COMPONENTS", "PINS", "SPECIALNETS", "NETS", "VIAS") and words[2] == ";":
                counts[words[0]] = int(words[1])
    return counts


def read_table(path):
    """Rows of the ECO table as (change, cell, pin, from, to)."""
    rows = []
    header = None
    with open(path) as handle:
        for number, line in enumerate(handle, 1):
            if not line.strip() or line.startswith("#"):
                continue
            fields = line.rstrip("\n").split("\t")
            if header is None:
                header = fields
                if header != ["change", "cell", "pin", "from", "to"]:
                    raise DefError(f"{path}: header is '{' '.join(header)}', not 'change cell pin from to'")
                continue
            if len(fields) != 5 or not all(fields):
                raise DefError(f"{path}:{number}: cannot read '{line.rstrip()}'")
            rows.append(tuple(fields))
    if header is None or not rows:
        raise DefError(f"{path}: no rows")
    return rows


def clock_nets(layout):
    """Clock nets traced from the clock pins up through buffers and inverters, the ports reached and the muxes passed."""
    components = layout["components"]
    pins_of = {}
    inputs_of = {}
    for name, (connections, _, _) in layout["nets"].items():
        for cell, pin in connections:
            pins_of[(cell, pin)] = name
            if pin != "Y":
                inputs_of.setdefault(cell, []).append(name)

    def master(cell):
        return components[cell][0] if cell in components else ""

    def is_macro(cell):
        return cell in components and "_ASAP7_" not in master(cell)

    def buffer_drivers(net):
        return [cell for cell, pin in layout["nets"][net][0] if pin == "Y" and master(cell).startswith(BUFFERS)]

    sinks = set()
    gate_nets = set()
    for (cell, pin), net in pins_of.items():
        kind = master(cell)
        if kind.startswith("ICG"):
            gate_nets.add(net)
            if pin in ("CLK", "GCLK"):
                sinks.add(net)
        elif kind.startswith(SEQUENTIAL) and pin == "CLK":
            sinks.add(net)
        elif is_macro(cell) and "clk" in pin.lower():
            sinks.add(net)

    # Walk up from each clock net to its driving buffer's input
    traced = set(sinks)
    work = list(sinks)
    ports = set()
    passed = {}
    while work:
        net = work.pop()
        connections = layout["nets"][net][0]
        sources = []
        for cell in buffer_drivers(net):
            if (cell, "A") not in pins_of:
                raise DefError(f"clock trace: buffer {cell} on {net} has no A net")
            sources.append(pins_of[(cell, "A")])
        ports.update(pin for cell, pin in connections if cell == "PIN")
        drivers = [cell for cell, pin in connections if pin == "Y" and cell != "PIN"]
        if not sources and drivers:
            # Go through a clock mux only into the inputs that the clock tree's own buffers drive,
            # so that the mux's select, a test mode net with many other loads, stays out
            for cell in drivers:
                for other in inputs_of.get(cell, []):
                    if any(driver.startswith("clkbuf") for driver in buffer_drivers(other)):
                        sources.append(other)
                        passed.setdefault(f"{cell} ({master(cell)})", []).append(other)
        for source in sources:
            if source not in traced:
                traced.add(source)
                work.append(source)
    return traced | gate_nets, ports, passed


def describe(elements, limit=3):
    shown = sorted(elements)[:limit]
    more = len(elements) - len(shown)
    return "; ".join(shown) + (f"; and {more} more" if more > 0 else "")


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("start", help="DEF the ECO starts from")
    parser.add_argument("final", help="DEF after the ECO")
    parser.add_argument("--table", required=True, help="ECO table, tab-separated: change cell pin from to")
    parser.add_argument("--released", nargs="*", default=[], metavar="NET",
                        help="nets the router released and routed again")
    parser.add_argument("--jobs", type=int, default=2, choices=(1, 2))
    args = parser.parse_args()

    print(f"Wiring comparison of {args.final} against {args.start}", flush=True)
    try:
        rows = read_table(args.table)
    except (DefError, OSError) as error:
        print(f"FAIL table: {error}")
        print("Wiring comparison: FAIL")
        return 1
    touched = {net for row in rows for net in row[3:5] if net != "-"}
    print(f"table {args.table}: {len(rows)} rows, {len(touched)} nets, "
          f"{sum(net.startswith(NEW_NET_PREFIX) for net in touched)} of them new", flush=True)

    # Read both layouts side by side
    started = time.time()
    if args.jobs == 2:
        with multiprocessing.get_context("fork").Pool(2) as pool:
            start, final = pool.map(read_def_safely, [args.start, args.final])
    else:
        start, final = read_def_safely(args.start), read_def_safely(args.final)
    for layout in (start, final):
        if "error" in layout:
            print(f"FAIL read: {layout['error']}")
            print("Wiring comparison: FAIL")
            return 1
    for role, layout in (("start", start), ("final", final)):
        declared = section_counts(layout["path"])
        counts = {"COMPONENTS": len(layout["components"]), "PINS": len(layout["pins"]),
                  "SPECIALNETS": len(layout["special"]), "NETS": len(layout["nets"]) - len(layout["special"]),
                  "VIAS": len(layout["vias"])}
        for keyword, count in counts.items():
            if keyword in declared and declared[keyword] != count:
                print(f"FAIL read: {layout['path']}: {keyword} declares {declared[keyword]} and holds {count}")
                print("Wiring comparison: FAIL")
                return 1
        routed = sum(len(record[2]) for record in layout["nets"].values())
        print(f"read {role} {layout['path']}: sha256 {layout['sha256'][:16]}..., {counts['NETS']} nets, "
              f"{counts['SPECIALNETS']} special nets, {routed} routing elements, {counts['COMPONENTS']} components, "
              f"{counts['PINS']} pins ({layout['seconds']:.1f} s)", flush=True)
    print(f"both read in {time.time() - started:.1f} s", flush=True)

    failures = []

    # List the nets that may change
    released = {plain(net) for net in args.released}
    for net in sorted(released):
        if net not in start["nets"] and net not in final["nets"]:
            failures.append(f"released net {net} is in neither DEF")
    for net in sorted(touched):
        if not net.startswith(NEW_NET_PREFIX) and net not in start["nets"]:
            failures.append(f"table net {net} is not in the start DEF")
    expected = touched | released

    # Trace the clock nets of both layouts
    try:
        start_clocks, start_ports, start_muxes = clock_nets(start)
        final_clocks, _, _ = clock_nets(final)
    except DefError as error:
        print(f"FAIL {error}")
        print("Wiring comparison: FAIL")
        return 1
    clocks = start_clocks | final_clocks
    marked = {name for name, record in start["nets"].items() if "USE CLOCK" in record[1]}
    print(f"clock nets: {len(start_clocks)} in the start DEF, traced from the clock pins of flops, latches and "
          f"macros and every pin of a clock gate, up through buffers and inverters to ports "
          f"{', '.join(sorted(start_ports)) or 'none'}", flush=True)
    for cell, nets in sorted(start_muxes.items()):
        print(f"clock trace passes clock mux {cell} into {', '.join(sorted(nets))}")
    print(f"clock nets marked USE CLOCK in the start DEF: {len(marked)}, "
          f"{len(marked - start_clocks)} of them not traced"
          f"{': ' + ', '.join(sorted(marked - start_clocks)) if marked - start_clocks else ''}; "
          f"traced and not marked: {len(start_clocks - marked)}")

    # Compare net by net
    equal = []
    changed_expected = []
    unchanged_expected = []
    unexpected = []
    only_start = sorted(set(start["nets"]) - set(final["nets"]))
    only_final = sorted(set(final["nets"]) - set(start["nets"]))
    common = sorted(set(start["nets"]) & set(final["nets"]))
    for net in common:
        before, after = start["nets"][net], final["nets"][net]
        if before == after:
            (unchanged_expected if net in expected else equal).append(net)
            continue
        if net in expected:
            changed_expected.append(net)
            continue
        parts = []
        if before[2] != after[2]:
            parts.append(f"routing differs, {len(before[2] - after[2])} elements only in start, "
                         f"{len(after[2] - before[2])} only in final")
        if before[0] != after[0]:
            parts.append(f"connections differ, only in start {sorted(before[0] - after[0])}, "
                         f"only in final {sorted(after[0] - before[0])}")
        if before[1] != after[1]:
            parts.append(f"options differ, {sorted(before[1])} against {sorted(after[1])}")
        unexpected.append(net)
        kind = "clock net" if net in clocks else "net"
        failures.append(f"{kind} {net}: " + "; ".join(parts))
        if len(unexpected) <= LISTED and before[2] != after[2]:
            print(f"  {net} only in start: {describe(before[2] - after[2])}")
            print(f"  {net} only in final: {describe(after[2] - before[2])}")
    for net in only_start:
        failures.append(f"net {net}: in the start DEF only" + (" (clock net)" if net in clocks else ""))
    new_nets = [net for net in only_final if net.startswith(NEW_NET_PREFIX)]
    for net in only_final:
        if not net.startswith(NEW_NET_PREFIX):
            failures.append(f"net {net}: in the final DEF only")
    for net in new_nets:
        if net not in touched:
            print(f"note: new net {net} is not in the table")

    # Compare components, pins, vias and rows
    differing_components = []
    for name in sorted(set(start["components"]) | set(final["components"])):
        before, after = start["components"].get(name), final["components"].get(name)
        if before != after:
            differing_components.append(name)
            failures.append(f"component {name}: {before or 'missing'} in start, {after or 'missing'} in final")
    other_notes = sum(start["component_others"].get(name) != final["component_others"].get(name)
                      for name in set(start["component_others"]) | set(final["component_others"]))
    if other_notes:
        print(f"note: {other_notes} components differ in options other than master, place, orientation "
              f"and status (not judged)")
    differing_pins = []
    for name in sorted(set(start["pins"]) | set(final["pins"])):
        if start["pins"].get(name) != final["pins"].get(name):
            differing_pins.append(name)
            failures.append(f"pin {name}: differs" if name in start["pins"] and name in final["pins"]
                            else f"pin {name}: in one DEF only")
    for name in sorted(start["vias"]):
        if final["vias"].get(name) != start["vias"][name]:
            failures.append(f"via {name}: " + ("removed" if name not in final["vias"] else "definition differs"))
    added_vias = sorted(set(final["vias"]) - set(start["vias"]))
    if added_vias:
        print(f"note: via definitions new in the final DEF: {', '.join(added_vias)}")
    for name in sorted(set(start["rules"]) | set(final["rules"])):
        if start["rules"].get(name) != final["rules"].get(name):
            failures.append(f"non-default rule {name}: differs")
    for keyword in ("UNITS", "DIEAREA", "ROW", "TRACKS"):
        if start["header"].get(keyword) != final["header"].get(keyword):
            failures.append(f"{keyword} lines differ")
    if start["header"].get("GCELLGRID") != final["header"].get("GCELLGRID"):
        print("note: GCELLGRID lines differ (not judged)")

    # Sum up
    for failure in failures:
        print(f"FAIL {failure}")
    clock_common = [net for net in common if net in clocks]
    clock_equal = [net for net in clock_common if start["nets"][net] == final["nets"][net]]
    clock_expected = [net for net in changed_expected if net in clocks]
    clock_unexpected = [net for net in unexpected if net in clocks]
    print(f"nets compared: {len(common)} ({len(common) - len(start['special'] & set(common))} in NETS, "
          f"{len(start['special'] & set(common))} in SPECIALNETS)")
    print(f"nets equal: {len(equal) + len(unchanged_expected)} "
          f"({len(unchanged_expected)} of them expected to change)")
    print(f"nets changed as expected: {len(changed_expected)} of {len(expected & set(common))} expected "
          f"in both DEFs (table {len(touched)}, released {len(released)})"
          f"{': ' + ', '.join(changed_expected) if changed_expected else ''}")
    print(f"nets changed unexpectedly: {len(unexpected)}{': ' + ', '.join(unexpected) if unexpected else ''}")
    print(f"nets in one DEF only: {len(only_start)} in start, {len(only_final) - len(new_nets)} in final, "
          f"besides {len(new_nets)} new {NEW_NET_PREFIX}* nets")
    print(f"clock nets compared: {len(clock_common)}, equal: {len(clock_equal)}, "
          f"changed as expected: {len(clock_expected)}{' (' + ', '.join(clock_expected) + ')' if clock_expected else ''}, "
          f"changed unexpectedly: {len(clock_unexpected)}"
          f"{' (' + ', '.join(clock_unexpected) + ')' if clock_unexpected else ''}")
    print(f"components compared: {len(set(start['components']) | set(final['components']))}, "
          f"differing: {len(differing_components)}")
    print(f"pins compared: {len(set(start['pins']) | set(final['pins']))}, differing: {len(differing_pins)}")
    print(f"Wiring comparison: {'FAIL' if failures else 'PASS'} ({len(failures)} failures, "
          f"{time.time() - started:.0f} s)")
    return 1 if failures else 0


if __name__ == "__main__":
    sys.exit(main())
