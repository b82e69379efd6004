#!/usr/bin/env python3
"""XOR of every base layer between a released GDS and its metal-only ECO.

usage: check_base_layers.py BASE.gds ECO.gds REPORT [--move-one]

--move-one moves one standard cell of the ECO's copy by one site, to see
the check fail.
"""
import os
import re
import sys

import klayout.db as db

# The router places vias from mcon up to via3, so mcon and the layers up to
# met4 are the ones that a metal-only change may touch. Every layer below
# mcon, li1 included, is drawn only inside the cells and the macros, and
# via4 and met5 hold the supply straps, which no signal uses.
ROUTING = {67: {44, 48}, 68: None, 69: None, 70: None, 71: {5, 16, 20}}
TILE = 200.0
THREADS = 4


def layer_names():
    path = os.path.join(os.environ["PDK_ROOT"], "sky130A", "libs.tech", "klayout", "tech", "sky130A.lyp")
    names = {}
    for match in re.finditer(r"<name>([^<]*?) - (\d+)/(\d+)</name>", open(path).read()):
        names[(int(match.group(2)), int(match.group(3)))] = match.group(1)
    return names


def is_routing(layer, datatype):
    if layer not in ROUTING:
        return False
    return ROUTING[layer] is None or datatype in ROUTING[layer]


def main(base_path, eco_path, report_path, *options):
    names = layer_names()
    base = db.Layout()
    base.read(base_path)
    eco = db.Layout()
    eco.read(eco_path)
    if abs(base.dbu - eco.dbu) > 1e-12:
        sys.exit(f"database units differ: {base.dbu} and {eco.dbu}")
    base_top = base.top_cell()
    eco_top = eco.top_cell()

    if "--move-one" in options:
        for instance in eco_top.each_inst():
            name = instance.cell.name
            if name.startswith("sky130_fd_sc_hd__") and not name.startswith("sky130_fd_sc_hd__fill"):
                box = instance.bbox().to_dtype(eco.dbu)
                instance.transform(db.DTrans(0.46, 0.0))
                print(f"fault: {name} at ({box.left:.2f}, {box.bottom:.2f}) um moved by one site (0.46 um)")
                break

    layers = set()
    for layout in (base, eco):
        for info in layout.layer_infos():
            layers.add((info.layer, info.datatype))
    checked = sorted(key for key in layers if not is_routing(*key))
    routing = sorted(key for key in layers if is_routing(*key))

    processor = db.TilingProcessor()
    processor.tile_size(TILE, TILE)
    processor.threads = THREADS
    processor.dbu = base.dbu
    results = {}
    script = []
    for index, (layer, datatype) in enumerate(checked + routing):
        base_index = base.find_layer(layer, datatype)
        eco_index = eco.find_layer(layer, datatype)
        if base_index is None:
            base_index = base.layer(layer, datatype)
        if eco_index is None:
            eco_index = eco.layer(layer, datatype)
        processor.input(f"a{index}", base_top.begin_shapes_rec(base_index))
        processor.input(f"b{index}", eco_top.begin_shapes_rec(eco_index))
        results[(layer, datatype)] = db.Region()
        processor.output(f"o{index}", results[(layer, datatype)])
        script.append(f"_output(o{index}, a{index} ^ b{index})")
    processor.queue("; ".join(script))
    processor.execute("base-layer XOR")

    failed = 0
    lines = []
    for key in checked:
        name = names.get(key, "unnamed")
        region = results[key]
        region.merge()
        if region.is_empty():
            lines.append(f"pass  {name} {key[0]}/{key[1]}: XOR empty")
        else:
            failed += 1
            box = region.bbox().to_dtype(base.dbu)
            lines.append(f"FAIL  {name} {key[0]}/{key[1]}: XOR holds {region.count()} polygons, "
                         f"{region.area() * base.dbu ** 2:.3f} um2, within ({box.left:.2f}, {box.bottom:.2f}) "
                         f"to ({box.right:.2f}, {box.top:.2f}) um")
    # the router's masks may differ; which ones do is reported, not judged
    changed = [key for key in routing if not results[key].is_empty()]
    lines.append("info  router's layers that differ: " + (", ".join(
        f"{names.get(key, 'unnamed')} {key[0]}/{key[1]}" for key in changed) or "none"))
    lines.append("info  router's layers equal: " + (", ".join(
        f"{names.get(key, 'unnamed')} {key[0]}/{key[1]}" for key in routing if key not in changed) or "none"))
    lines.append(f"{len(checked) - failed} passed, {failed} failed")
    text = "\n".join(lines) + "\n"
    open(report_path, "w").write(text)
    print(text, end="")
    return 1 if failed else 0


if __name__ == "__main__":
    if len(sys.argv) < 4:
        sys.exit(__doc__)
    sys.exit(main(*sys.argv[1:]))
