#!/usr/bin/env python3
"""Compare the pins of revision A and revision B of ptu from their DEF."""
import argparse
import sys


class DefError(Exception):
    pass


# orientation of a placed pin, applied to its shape offsets
TRANSFORMS = {
    "N": lambda x, y: (x, y),
    "S": lambda x, y: (-x, -y),
    "W": lambda x, y: (-y, x),
    "E": lambda x, y: (y, -x),
    "FN": lambda x, y: (-x, y),
    "FS": lambda x, y: (x, -y),
    "FW": lambda x, y: (y, x),
    "FE": lambda x, y: (-y, -x),
}


class Layout:
    def __init__(self):
        self.units = None
        self.die = None
        self.core_bottom = None
        self.pins = {}
        self.supplies = set()


def expect(stream, word, path):
    number, token = next(stream, (None, None))
    if token != word:
        raise DefError(f"{path}: line {number}: expected '{word}', found '{token}'")


def point(stream, path):
    expect(stream, "(", path)
    values = []
    for _ in range(2):
        number, token = next(stream, (None, None))
        try:
            values.append(int(token))
        except (TypeError, ValueError):
            raise DefError(f"{path}: line {number}: expected a coordinate, found '{token}'")
    expect(stream, ")", path)
    return tuple(values)


def parse_pin(statement, path):
    first = statement[0][0]
    stream = iter(statement)
    expect(stream, "-", path)
    _, name = next(stream, (None, None))
    if name is None:
        raise DefError(f"{path}: line {first}: pin without a name")
    name = name.replace("\\", "")
    ports = []
    port = None
    supply = False
    for number, token in stream:
        if token != "+":
            raise DefError(f"{path}: line {number}: unexpected '{token}' in pin {name}")
        _, keyword = next(stream, (None, None))
        if keyword == "NET":
            next(stream, None)
        elif keyword == "SPECIAL":
            supply = True
        elif keyword == "DIRECTION":
            next(stream, None)
        elif keyword == "USE":
            _, use = next(stream, (None, None))
            supply = supply or use in ("POWER", "GROUND")
        elif keyword == "PORT":
            port = {"shapes": [], "place": None}
            ports.append(port)
        elif keyword == "LAYER":
            if port is None:
                port = {"shapes": [], "place": None}
                ports.append(port)
            _, layer = next(stream, (None, None))
            corner_a = point(stream, path)
            corner_b = point(stream, path)
            port["shapes"].append((layer, corner_a, corner_b))
        elif keyword in ("PLACED", "FIXED", "COVER"):
            if port is None or port["place"] is not None:
                raise DefError(f"{path}: line {number}: placement without a shape in pin {name}")
            origin = point(stream, path)
            _, orientation = next(stream, (None, None))
            if orientation not in TRANSFORMS:
                raise DefError(f"{path}: line {number}: orientation '{orientation}' in pin {name}")
            port["place"] = (origin, orientation)
        else:
            raise DefError(f"{path}: line {number}: unparsed '+ {keyword}' in pin {name}")
    if not ports:
        raise DefError(f"{path}: line {first}: pin {name} has no shape")
    placed = []
    for port in ports:
        if not port["shapes"] or port["place"] is None:
            raise DefError(f"{path}: line {first}: pin {name} has a port without a placed shape")
        (origin_x, origin_y), orientation = port["place"]
        for layer, corner_a, corner_b in port["shapes"]:
            a = TRANSFORMS[orientation](*corner_a)
            b = TRANSFORMS[orientation](*corner_b)
            box = (min(a[0], b[0]) + origin_x, min(a[1], b[1]) + origin_y,
                   max(a[0], b[0]) + origin_x, max(a[1], b[1]) + origin_y)
            placed.append((layer, box))
    return name, placed, supply


def read_def(path):
    layout = Layout()
    try:
        with open(path) as stream:
            lines = list(enumerate(stream, 1))
    except OSError as error:
        raise DefError(f"{path}: cannot read: {error.strerror}")

    count = None
    statement = []
    in_pins = False
    row_bottoms = []
    for number, line in lines:
        words = line.split()
        if not words:
            continue
        if not in_pins:
            try:
                if words[:3] == ["UNITS", "DISTANCE", "MICRONS"]:
                    layout.units = int(words[3])
                elif words[0] == "DIEAREA":
                    values = [int(word) for word in words if word.lstrip("-").isdigit()]
                    if len(values) != 4:
                        raise DefError(f"{path}: line {number}: die area is not a rectangle")
                    layout.die = tuple(values)
                elif words[0] == "ROW":
                    row_bottoms.append(int(words[4]))
                elif words[0] == "PINS":
                    count = int(words[1])
                    in_pins = True
            except (IndexError, ValueError):
                raise DefError(f"{path}: line {number}: unparsed '{line.strip()}'")
            continue
        if words == ["END", "PINS"]:
            in_pins = False
            if statement:
                raise DefError(f"{path}: line {number}: pin entry without its ';'")
            continue
        for word in words:
            if word == ";":
                name, shapes, supply = parse_pin(statement, path)
                if name in layout.pins:
                    raise DefError(f"{path}: pin {name} is given twice")
                layout.pins[name] = shapes
                if supply:
                    layout.supplies.add(name)
                statement = []
            else:
                statement.append((number, word))
    if in_pins:
        raise DefError(f"{path}: no END PINS")
    if layout.units is None or layout.die is None or count is None:
        raise DefError(f"{path}: units, die area or PINS section missing")
    if count != len(layout.pins):
        raise DefError(f"{path}: PINS gives {count} pins, {len(layout.pins)} parsed")
    layout.core_bottom = min(row_bottoms) if row_bottoms else layout.die[1]
    return layout


def edge_of(box, die):
    edges = []
    if box[0] == die[0]:
        edges.append("west")
    if box[2] == die[2]:
        edges.append("east")
    if box[3] == die[3]:
        edges.append("north")
    if box[1] == die[1]:
        edges.append("south")
    return edges[0] if len(edges) == 1 else None


def microns(value, layout):
    return f"{value / layout.units:.3f}"


def describe(box, layout):
    return "(" + ", ".join(microns(value, layout) for value in box) + ")"


def from_north_west(box, die):
    return (box[0] - die[0], box[1] - die[3], box[2] - die[0], box[3] - die[3])


def compare(rev_a, rev_b):
    faults = []
    if rev_a.units != rev_b.units:
        return [f"database units differ: {rev_a.units} and {rev_b.units} a micron"]
    if (rev_a.die[0], rev_a.die[2]) != (rev_b.die[0], rev_b.die[2]):
        faults.append(f"die west or east edge moved: {describe(rev_a.die, rev_a)} to {describe(rev_b.die, rev_b)}")
    cut = (rev_a.die[3] - rev_a.die[1]) - (rev_b.die[3] - rev_b.die[1])
    if cut <= 0:
        faults.append(f"south edge not moved north: die {describe(rev_a.die, rev_a)} to {describe(rev_b.die, rev_b)}")

    for name in sorted(set(rev_a.pins) - set(rev_b.pins)):
        faults.append(f"pin {name} lost in revision B")
    for name in sorted(set(rev_b.pins) - set(rev_a.pins)):
        faults.append(f"pin {name} added in revision B")

    # signal pins
    south = {"A": [], "B": []}
    counts = {}
    for name in sorted(set(rev_a.pins) & set(rev_b.pins)):
        if name in rev_a.supplies or name in rev_b.supplies:
            continue
        shapes_a = rev_a.pins[name]
        shapes_b = rev_b.pins[name]
        if len(shapes_a) != 1 or len(shapes_b) != 1:
            faults.append(f"pin {name} has {len(shapes_a)} shapes in revision A and {len(shapes_b)} in revision B")
            continue
        (layer_a, box_a), (layer_b, box_b) = shapes_a[0], shapes_b[0]
        edge_a = edge_of(box_a, rev_a.die)
        edge_b = edge_of(box_b, rev_b.die)
        if edge_a is None or edge_b is None:
            faults.append(f"pin {name} is not on exactly one edge: {describe(box_a, rev_a)} in revision A, {describe(box_b, rev_b)} in revision B")
            continue
        if edge_a != edge_b:
            faults.append(f"pin {name} moved from the {edge_a} edge to the {edge_b} edge")
            continue
        counts[edge_a] = counts.get(edge_a, 0) + 1
        if edge_a == "east":
            faults.append(f"pin {name} is on the east edge")
        if layer_a != layer_b:
            faults.append(f"{edge_a} pin {name} changed layer from {layer_a} to {layer_b}")
        if edge_a == "south":
            south["A"].append(((box_a[0] + box_a[2]), name))
            south["B"].append(((box_b[0] + box_b[2]), name))
            if (box_a[0], box_a[2]) != (box_b[0], box_b[2]):
                faults.append(f"south pin {name} moved in x from {microns(box_a[0], rev_a)} to {microns(box_b[0], rev_b)} um")
            height_a = (box_a[1] - rev_a.die[1], box_a[3] - rev_a.die[1])
            height_b = (box_b[1] - rev_b.die[1], box_b[3] - rev_b.die[1])
            if height_a != height_b:
                faults.append(f"south pin {name} lies {microns(height_b[0], rev_b)} um above the south edge, "
                              f"{microns(height_a[0], rev_a)} um in revision A")
        else:
            relative_a = from_north_west(box_a, rev_a.die)
            relative_b = from_north_west(box_b, rev_b.die)
            if relative_a != relative_b:
                faults.append(f"{edge_a} pin {name} moved from {describe(relative_a, rev_a)} to "
                              f"{describe(relative_b, rev_b)} um from the north-west corner")

    order_a = [name for _, name in sorted(south["A"])]
    order_b = [name for _, name in sorted(south["B"])]
    for position, (name_a, name_b) in enumerate(zip(order_a, order_b)):
        if name_a != name_b:
            faults.append(f"south pin order differs at position {position}: {name_a} in revision A, {name_b} in revision B")

    # supply shapes, matched by place from the north-west corner. Revision B
    # may lose the straps that its shorter core no longer holds, and no other.
    supply_shapes = 0
    core_bottom = rev_b.core_bottom - rev_b.die[3]
    for name in sorted((rev_a.supplies | rev_b.supplies) & set(rev_a.pins) & set(rev_b.pins)):
        shapes_a = {(layer, from_north_west(box, rev_a.die)) for layer, box in rev_a.pins[name]}
        shapes_b = {(layer, from_north_west(box, rev_b.die)) for layer, box in rev_b.pins[name]}
        supply_shapes += len(shapes_b)
        for layer, box in sorted(shapes_b - shapes_a):
            faults.append(f"supply pin {name} has a {layer} shape at {describe(box, rev_b)} um "
                          f"from the north-west corner that revision A lacks")
        for layer, box in sorted(shapes_a - shapes_b):
            if box[1] >= core_bottom:
                faults.append(f"supply pin {name} lost its {layer} shape at {describe(box, rev_a)} um "
                              f"from the north-west corner")
        die = rev_b.die
        for layer, box in rev_b.pins[name]:
            on_side = box[0] == die[0] or box[2] == die[2]
            on_end = box[1] == die[1] or box[3] == die[3]
            if on_end or not on_side:
                faults.append(f"supply pin {name} has a {layer} shape at {describe(box, rev_b)} um "
                              f"off the west and east edges")

    summary = ", ".join(f"{edge} {counts.get(edge, 0)}" for edge in ("north", "south", "west", "east"))
    print(f"pins: {len(rev_a.pins)} in revision A, {len(rev_b.pins)} in revision B; signal pins {summary}; "
          f"{supply_shapes} supply shapes in revision B; south edge moved north by {microns(cut, rev_a)} um")
    return faults


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("revision_a", help="DEF of revision A")
    parser.add_argument("revision_b", help="DEF of revision B")
    arguments = parser.parse_args()
    try:
        rev_a = read_def(arguments.revision_a)
        rev_b = read_def(arguments.revision_b)
    except DefError as error:
        print(f"ERROR: {error}")
        print("pin comparison: FAIL (input not read)")
        return 2
    faults = compare(rev_a, rev_b)
    for fault in faults:
        print(f"FAIL: {fault}")
    print(f"pin comparison: {'FAIL' if faults else 'PASS'} ({len(faults)} fault{'' if len(faults) == 1 else 's'})")
    return 1 if faults else 0


if __name__ == "__main__":
    sys.exit(main())
