#!/usr/bin/env python3
import re
import sys

DESIGN = "baradero_sce"


class Unparsed(Exception):
    pass


def read_lef(path, design):
    with open(path) as handle:
        text = handle.read()
    start = re.search(r"^\s*MACRO\s+" + re.escape(design) + r"\s*$", text, re.M)
    if start is None:
        raise Unparsed(f"no MACRO {design} in {path}")
    end = re.search(r"^\s*END\s+" + re.escape(design) + r"\s*$", text[start.end():], re.M)
    if end is None:
        raise Unparsed(f"MACRO {design} in {path} has no END")
    body = text[start.end():start.end() + end.start()]

    # blocks are closed by END lines, which carry no semicolon
    size = None
    pins = {}
    pin = None
    layer = None
    in_port = False
    in_obs = False
    pending = ""
    for line in body.splitlines():
        words = line.split()
        if not words:
            continue
        if words[0] == "PIN" and pin is None and not in_obs:
            pin = words[1]
            pins[pin] = {"direction": None, "use": "SIGNAL", "shapes": []}
            continue
        if words[0] == "OBS" and pin is None:
            in_obs = True
            continue
        if words[0] == "PORT" and pin is not None:
            in_port = True
            layer = None
            continue
        if words[0] == "END":
            if in_port:
                in_port = False
            elif in_obs:
                in_obs = False
            elif pin is not None and words[1:] == [pin]:
                pin = None
            else:
                raise Unparsed(f"{path}: stray line '{line.strip()}'")
            continue
        pending += " " + line.strip()
        if not pending.rstrip().endswith(";"):
            continue
        words = pending.replace(";", " ").split()
        pending = ""
        key = words[0]
        if in_obs:
            continue
        if pin is None:
            if key == "SIZE" and len(words) == 4 and words[2] == "BY":
                size = (round(float(words[1]) * 1000), round(float(words[3]) * 1000))
            elif key == "ORIGIN" and [float(word) for word in words[1:]] != [0.0, 0.0]:
                raise Unparsed(f"{path}: origin {words[1:]} is not 0 0")
            elif key not in ("CLASS", "FOREIGN", "ORIGIN", "SYMMETRY", "SITE", "PROPERTY"):
                raise Unparsed(f"{path}: macro statement '{' '.join(words)}'")
        elif in_port:
            if key == "LAYER":
                layer = words[1]
            elif key == "RECT" and layer is not None and len(words) == 5:
                box = tuple(round(float(word) * 1000) for word in words[1:])
                pins[pin]["shapes"].append((layer,) + box)
            else:
                raise Unparsed(f"{path}: pin {pin} port statement '{' '.join(words)}'")
        elif key == "DIRECTION":
            pins[pin]["direction"] = words[1]
        elif key == "USE":
            pins[pin]["use"] = words[1]
        elif key.startswith("ANTENNA") or key == "SHAPE":
            continue
        else:
            raise Unparsed(f"{path}: pin {pin} statement '{' '.join(words)}'")
    if pin is not None or in_port or pending.strip():
        raise Unparsed(f"{path}: MACRO {design} ends inside pin {pin}")
    if size is None:
        raise Unparsed(f"{path}: MACRO {design} has no SIZE")
    return size, pins


def micron(value):
    text = f"{value / 1000:.4f}".rstrip("0").rstrip(".")
    return "0" if text == "-0" else text


def edge_of(box, size):
    """The die edge that a shape touches; "across" for a supply strap that
    touches both the west and the east edge."""
    lx, ly, ux, uy = box
    touched = [edge for edge, hit in (("west", lx == 0), ("east", ux == size[0]),
                                      ("south", ly == 0), ("north", uy == size[1])) if hit]
    if touched == ["west", "east"]:
        return "across"
    return touched[0] if len(touched) == 1 else None


def read_pin_file(path):
    outline = None
    pins = {}
    with open(path) as handle:
        for number, line in enumerate(handle, 1):
            words = line.split()
            if words[:2] == ["#", "outline"] and len(words) == 4:
                outline = tuple(round(float(word) * 1000) for word in words[2:])
                continue
            if not words or words[0].startswith("#"):
                continue
            if len(words) != 12 or words[1] not in ("signal", "power", "ground", "clock"):
                raise Unparsed(f"{path} line {number}: '{line.strip()}'")
            name, use, edge, layer = words[:4]
            box = tuple(round(float(word) * 1000) for word in words[4:8])
            pin = pins.setdefault(name, {"use": use.upper(), "shapes": [], "edges": []})
            pin["shapes"].append((layer,) + box)
            pin["edges"].append(edge)
    if outline is None:
        raise Unparsed(f"{path}: no outline line")
    if not pins:
        raise Unparsed(f"{path}: no pins")
    return outline, pins


ORIENT = {
    "N": lambda x, y: (x, y), "S": lambda x, y: (-x, -y),
    "FN": lambda x, y: (-x, y), "FS": lambda x, y: (x, -y),
}


def read_def(path):
    units = die = None
    pins = {}
    text = []
    with open(path) as handle:
        for line in handle:
            if units is None and line.startswith("UNITS DISTANCE MICRONS"):
                units = int(line.split()[3])
            elif die is None and line.startswith("DIEAREA"):
                die = [int(value) for value in re.findall(r"-?\d+", line)]
            elif line.startswith("PINS"):
                count = int(line.split()[1])
                break
        else:
            raise Unparsed(f"no PINS section in {path}")
        for line in handle:
            if line.startswith("END PINS"):
                break
            text.append(line)
        else:
            raise Unparsed(f"PINS section of {path} has no END")
    if units != 1000 or die is None or len(die) != 4 or die[:2] != [0, 0]:
        raise Unparsed(f"{path}: units {units} and die area {die} are not 1000 and from 0 0")

    for statement in "".join(text).split(";"):
        words = statement.split()
        if not words:
            continue
        if words[0] != "-":
            raise Unparsed(f"{path}: pin statement '{' '.join(words[:6])}'")
        name = words[1]
        pin = {"direction": None, "use": "SIGNAL", "shapes": []}
        ports = []
        at = 2
        while at < len(words):
            if words[at] != "+":
                raise Unparsed(f"{path}: pin {name} at '{' '.join(words[at:at + 4])}'")
            key = words[at + 1]
            if key in ("NET", "DIRECTION", "USE"):
                if key != "NET":
                    pin[key.lower()] = words[at + 2]
                at += 3
            elif key == "SPECIAL":
                at += 2
            elif key == "PORT":
                ports.append({"shapes": [], "place": None})
                at += 2
            elif key == "LAYER" and words[at + 3] == "(" and words[at + 7] == "(":
                if not ports:
                    ports.append({"shapes": [], "place": None})
                box = [int(words[at + 4]), int(words[at + 5]), int(words[at + 8]), int(words[at + 9])]
                ports[-1]["shapes"].append((words[at + 2], box))
                at += 11
            elif key in ("PLACED", "FIXED", "COVER") and words[at + 2] == "(":
                if not ports:
                    ports.append({"shapes": [], "place": None})
                ports[-1]["place"] = (int(words[at + 3]), int(words[at + 4]), words[at + 6])
                at += 7
            else:
                raise Unparsed(f"{path}: pin {name} at '{' '.join(words[at:at + 4])}'")
        for port in ports:
            if port["place"] is None or port["place"][2] not in ORIENT:
                raise Unparsed(f"{path}: pin {name} has a port without a placement in N, S, FN or FS")
            x, y, orient = port["place"]
            for layer, box in port["shapes"]:
                corners = [ORIENT[orient](box[0], box[1]), ORIENT[orient](box[2], box[3])]
                xs = sorted(point[0] + x for point in corners)
                ys = sorted(point[1] + y for point in corners)
                pin["shapes"].append((layer, xs[0], ys[0], xs[1], ys[1]))
        pins[name] = pin
    if len(pins) != count:
        raise Unparsed(f"{path}: PINS {count} but {len(pins)} read")
    return (die[2], die[3]), pins


def main(lef_path, def_path, pin_path):
    failed = passed = 0

    def result(ok, text):
        nonlocal failed, passed
        print(("pass  " if ok else "FAIL  ") + text)
        if ok:
            passed += 1
        else:
            failed += 1

    try:
        lef_size, lef_pins = read_lef(lef_path, DESIGN)
        def_size, def_pins = read_def(def_path)
        frozen_size, frozen_pins = read_pin_file(pin_path)
    except (Unparsed, OSError, ValueError, IndexError) as error:
        print(f"FAIL  pins: cannot read the views: {error}")
        print("0 passed, 1 failed")
        return 1

    result(lef_size == def_size, f"outline: LEF {lef_size[0] / 1000} x {lef_size[1] / 1000} um, "
           f"DEF {def_size[0] / 1000} x {def_size[1] / 1000} um")

    missing = sorted(set(def_pins) - set(lef_pins))
    extra = sorted(set(lef_pins) - set(def_pins))
    result(not missing and not extra, f"pin names: {len(lef_pins)} in the LEF, {len(def_pins)} in the DEF"
           + (f", missing from the LEF: {' '.join(missing[:10])}" if missing else "")
           + (f", not in the DEF: {' '.join(extra[:10])}" if extra else ""))

    differ = []
    for name in sorted(set(lef_pins) & set(def_pins)):
        lef_pin = lef_pins[name]
        def_pin = def_pins[name]
        for key in ("direction", "use"):
            if lef_pin[key] != def_pin[key]:
                differ.append(f"{name} {key} {lef_pin[key]} in the LEF, {def_pin[key]} in the DEF")
        lef_shapes = sorted(set(lef_pin["shapes"]))
        def_shapes = sorted(set(def_pin["shapes"]))
        if lef_shapes != def_shapes:
            only_lef = [shape for shape in lef_shapes if shape not in def_shapes]
            only_def = [shape for shape in def_shapes if shape not in lef_shapes]
            differ.append(f"{name} shapes: LEF has {only_lef[:2]}, DEF has {only_def[:2]} (nm)")
    shapes = sum(len(set(pin["shapes"])) for pin in lef_pins.values())
    result(not differ, f"pin direction, use, layer and shapes: {shapes} shapes compared"
           + ("" if not differ else f", {len(differ)} differ: " + "; ".join(differ[:5])))

    # the outline and pins frozen in the pin file
    result(lef_size == frozen_size, f"outline against the pin file: LEF {micron(lef_size[0])} x "
           f"{micron(lef_size[1])} um, pin file {micron(frozen_size[0])} x {micron(frozen_size[1])} um")

    missing = sorted(set(frozen_pins) - set(lef_pins))
    extra = sorted(set(lef_pins) - set(frozen_pins))
    result(not missing and not extra, f"pin names against the pin file: {len(frozen_pins)} in the file, "
           f"{len(lef_pins)} in the LEF"
           + (f", missing from the LEF: {' '.join(missing[:10])}" if missing else "")
           + (f", not in the pin file: {' '.join(extra[:10])}" if extra else ""))

    differ = []
    for name in sorted(set(lef_pins) & set(frozen_pins)):
        lef_pin = lef_pins[name]
        frozen = frozen_pins[name]
        if lef_pin["use"] != frozen["use"]:
            differ.append(f"{name} use {lef_pin['use']} in the LEF, {frozen['use']} in the pin file")
        lef_edges = sorted(edge_of(shape[1:], lef_size) or "none" for shape in set(lef_pin["shapes"]))
        if lef_edges != sorted(frozen["edges"]):
            differ.append(f"{name} edge {' '.join(sorted(set(lef_edges)))} in the LEF, "
                          f"{' '.join(sorted(set(frozen['edges'])))} in the pin file")
        lef_shapes = sorted(set(lef_pin["shapes"]))
        frozen_shapes = sorted(set(frozen["shapes"]))
        if lef_shapes != frozen_shapes or len(frozen["shapes"]) != len(frozen_shapes):
            only_lef = [shape for shape in lef_shapes if shape not in frozen_shapes]
            only_file = [shape for shape in frozen_shapes if shape not in lef_shapes]
            differ.append(f"{name} shapes: LEF has {only_lef[:2]}, pin file has {only_file[:2]} (nm)")
    shapes = sum(len(pin["shapes"]) for pin in frozen_pins.values())
    result(not differ, f"pin edge, layer and rectangle against the pin file: {shapes} shapes compared"
           + ("" if not differ else f", {len(differ)} differ: " + "; ".join(differ[:5])))

    print(f"{passed} passed, {failed} failed")
    return 1 if failed else 0


if __name__ == "__main__":
    if len(sys.argv) != 4:
        sys.exit("usage: check_handoff_pins.py LEF DEF PINFILE")
    sys.exit(main(*sys.argv[1:]))
