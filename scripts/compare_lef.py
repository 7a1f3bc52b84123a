#!/usr/bin/env python3
import argparse
import sys

import klayout.db as db

DBU = 1000
# Listed per difference before the rest are only counted
SHOWN = 20
# Antenna figures follow the cells that a pin reaches, which a second layout
# may change, so they are read over and not compared.
PASSED_OVER = ("ANTENNA", "FOREIGN", "CLASS", "SYMMETRY", "SITE", "SHAPE", "VERSION", "BUSBITCHARS",
               "DIVIDERCHAR", "UNITS", "DATABASE", "#")


class AbstractError(Exception):
    pass


def coordinate(word):
    return round(float(word) * DBU)


def read_abstract(path):
    abstract = {"macros": [], "size": None, "origin": (0, 0), "pins": {}, "obstructions": {}}
    pin = None
    section = None
    layer = None
    with open(path) as handle:
        for number, line in enumerate(handle, start=1):
            words = line.replace(";", " ; ").split()
            if not words:
                continue
            where = f"{path}:{number}"
            keyword = words[0]
            if keyword == "MACRO":
                abstract["macros"].append(words[1])
            elif keyword == "SIZE":
                abstract["size"] = (coordinate(words[1]), coordinate(words[3]))
            elif keyword == "ORIGIN":
                abstract["origin"] = (coordinate(words[1]), coordinate(words[2]))
            elif keyword == "PIN":
                pin = {"direction": None, "use": "SIGNAL", "layers": {}}
                if words[1] in abstract["pins"]:
                    raise AbstractError(f"{where}: pin {words[1]} appears twice")
                abstract["pins"][words[1]] = pin
            elif keyword in ("DIRECTION", "USE") and pin is not None:
                pin[keyword.lower()] = words[1]
            elif keyword == "PORT":
                if pin is None:
                    raise AbstractError(f"{where}: a port outside a pin")
                section = pin["layers"]
            elif keyword == "OBS":
                section = abstract["obstructions"]
            elif keyword == "LAYER" and section is not None:
                if len(words) != 3:
                    raise AbstractError(f"{where}: cannot read '{line.strip()}'")
                layer = section.setdefault(words[1], db.Region())
            elif keyword in ("RECT", "POLYGON") and layer is not None:
                values = words[1:-1]
                if values[:1] == ["MASK"]:
                    values = values[2:]
                if words[-1] != ";" or len(values) % 2 or len(values) < 4:
                    raise AbstractError(f"{where}: cannot read '{line.strip()}'")
                points = [db.Point(coordinate(x), coordinate(y)) for x, y in zip(values[0::2], values[1::2])]
                if keyword == "RECT":
                    if len(points) != 2:
                        raise AbstractError(f"{where}: cannot read '{line.strip()}'")
                    layer.insert(db.Box(points[0], points[1]))
                else:
                    layer.insert(db.Polygon(points))
            elif keyword == "END":
                if section is not None:
                    section = None
                    layer = None
                elif pin is not None and len(words) == 2:
                    pin = None
            elif not keyword.startswith(PASSED_OVER):
                raise AbstractError(f"{where}: cannot read '{line.strip()}'")
    if len(abstract["macros"]) != 1:
        raise AbstractError(f"{path} holds {len(abstract['macros'])} macros, not one")
    if not abstract["pins"] or abstract["size"] is None:
        raise AbstractError(f"{path} has no pins or no size")
    for region in [abstract["obstructions"]] + [pin["layers"] for pin in abstract["pins"].values()]:
        for layer in region.values():
            layer.merge()
    return abstract


def box_text(box):
    return f"({box.left / DBU}, {box.bottom / DBU})-({box.right / DBU}, {box.top / DBU})"


def shape_differences(label, reference, view):
    found = []
    for layer in sorted(set(reference) | set(view)):
        if layer not in view:
            found.append(f"{label}: {layer} only in the reference")
        elif layer not in reference:
            found.append(f"{label}: {layer} only in the view")
        else:
            missing = reference[layer] - view[layer]
            extra = view[layer] - reference[layer]
            if not missing.is_empty() or not extra.is_empty():
                parts = []
                if not missing.is_empty():
                    parts.append(f"reference only {box_text(missing.bbox())}")
                if not extra.is_empty():
                    parts.append(f"view only {box_text(extra.bbox())}")
                found.append(f"{label}: {layer} shapes differ, {', '.join(parts)}")
    return found


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("reference", help="abstract that the view must match")
    parser.add_argument("view", help="abstract under check")
    args = parser.parse_args()

    try:
        reference = read_abstract(args.reference)
        view = read_abstract(args.view)
    except (OSError, ValueError, IndexError, AbstractError) as error:
        print(f"FAIL inputs: {error}")
        return 1

    # FRAME
    checks = []
    frame = []
    if reference["macros"] != view["macros"]:
        frame.append(f"macro {view['macros'][0]}, reference {reference['macros'][0]}")
    if reference["origin"] != view["origin"]:
        frame.append(f"origin {view['origin']}, reference {reference['origin']}")
    if reference["size"] != view["size"]:
        frame.append(f"size {box_text(db.Box(0, 0, *view['size']))}, reference {box_text(db.Box(0, 0, *reference['size']))}")
    checks.append(("macro and size", frame, f"{view['macros'][0]}, {view['size'][0] / DBU} by {view['size'][1] / DBU}"))

    # PINS
    names = []
    missing = sorted(set(reference["pins"]) - set(view["pins"]))
    extra = sorted(set(view["pins"]) - set(reference["pins"]))
    if missing:
        names.append(f"{len(missing)} pins only in the reference: {' '.join(missing[:SHOWN])}")
    if extra:
        names.append(f"{len(extra)} pins only in the view: {' '.join(extra[:SHOWN])}")
    checks.append(("pin names", names, f"{len(view['pins'])} pins"))

    pins = []
    shapes = 0
    for name in sorted(set(reference["pins"]) & set(view["pins"])):
        ours, theirs = view["pins"][name], reference["pins"][name]
        for field in ("direction", "use"):
            if ours[field] != theirs[field]:
                pins.append(f"pin {name}: {field} {ours[field]}, reference {theirs[field]}")
        pins.extend(shape_differences(f"pin {name}", theirs["layers"], ours["layers"]))
        shapes += sum(layer.count() for layer in ours["layers"].values())
    checks.append(("pin layers and shapes", pins, f"{shapes} merged shapes"))

    # OBSTRUCTIONS
    blockages = shape_differences("OBS", reference["obstructions"], view["obstructions"])
    layers = " ".join(sorted(view["obstructions"]))
    checks.append(("OBS", blockages, f"layers {layers or 'none'}"))

    failed = 0
    for label, differences, summary in checks:
        if differences:
            failed += 1
            print(f"FAIL {label}: {len(differences)} difference{'s' if len(differences) > 1 else ''}")
            for text in differences[:SHOWN]:
                print(f"  {text}")
            if len(differences) > SHOWN:
                print(f"  and {len(differences) - SHOWN} more")
        else:
            print(f"PASS {label}: {summary}, as in the reference")
    print(f"ABSTRACT COMPARE {'FAIL' if failed else 'PASS'}: {args.view} against {args.reference}, {failed} failed")
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main())
