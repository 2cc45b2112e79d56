#!/usr/bin/env python3
"""Compare the abstract of one grade with another's.

Usage: compare_lef.py REFERENCE.lef OTHER.lef

The speed grades of the block share one outline, pin plan and supply pins, so that a parent can place either
grade in the same spot. This script reads the MACRO of each abstract and compares its name, class, size and
origin, and for every pin its direction, use and port shapes (layer and rectangle). Obstructions are not
compared: they follow each grade's own routing. It prints one line per difference and a verdict line, and
exits 0 only when nothing differs.
"""

import sys


def fail(reason):
    print(f"CHECK lef_match FAIL: {reason}")
    sys.exit(1)


def read_macro(path):
    try:
        with open(path) as handle:
            text = handle.read()
    except OSError as error:
        fail(f"cannot read {path}: {error}")
    macros = {}
    macro = None
    pin = None
    in_port = False
    in_obs = False
    layer = None
    for number, raw in enumerate(text.splitlines(), 1):
        words = raw.replace(";", " ;").split()
        if not words:
            continue
        key = words[0]
        if macro is None:
            if key == "MACRO":
                macro = {"name": words[1], "pins": {}, "fields": {}}
                macros[words[1]] = macro
            continue
        if in_obs:
            if key == "END":
                in_obs = False
            continue
        if pin is not None:
            if in_port:
                if key == "LAYER":
                    layer = words[1]
                elif key == "RECT":
                    if layer is None:
                        fail(f"{path}:{number}: RECT before LAYER in pin {pin['name']}")
                    try:
                        box = tuple(round(float(value) * 1000) for value in words[1:5])
                    except ValueError:
                        fail(f"{path}:{number}: unparsed RECT line: {raw.strip()}")
                    pin["shapes"].append((layer, box))
                elif key == "END":
                    in_port = False
                else:
                    fail(f"{path}:{number}: unparsed port line: {raw.strip()}")
                continue
            if key == "PORT":
                in_port = True
                layer = None
            elif key in ("DIRECTION", "USE", "SHAPE"):
                pin[key] = words[1]
            elif key == "END":
                if words[1:2] != [pin["name"]]:
                    fail(f"{path}:{number}: END {words[1:2]} closes pin {pin['name']}")
                pin["shapes"].sort()
                macro["pins"][pin["name"]] = pin
                pin = None
            elif key not in ("ANTENNAGATEAREA", "ANTENNADIFFAREA", "ANTENNAPARTIALMETALAREA"):
                fail(f"{path}:{number}: unparsed pin line: {raw.strip()}")
            continue
        if key == "PIN":
            pin = {"name": words[1], "shapes": []}
        elif key == "OBS":
            in_obs = True
        elif key in ("FOREIGN", "CLASS", "SIZE", "ORIGIN", "SYMMETRY", "SITE"):
            macro["fields"][key] = " ".join(word for word in words[1:] if word != ";")
        elif key == "END" and words[1:2] == [macro["name"]]:
            macro = None
        else:
            fail(f"{path}:{number}: unparsed macro line: {raw.strip()}")
    if len(macros) != 1:
        fail(f"{path} holds {len(macros)} macros, expected one")
    return next(iter(macros.values()))


def main():
    if len(sys.argv) != 3:
        fail("usage: compare_lef.py REFERENCE.lef OTHER.lef")
    reference = read_macro(sys.argv[1])
    other = read_macro(sys.argv[2])
    differences = []
    if reference["name"] != other["name"]:
        differences.append(f"macro name {reference['name']} against {other['name']}")
    for key in sorted(set(reference["fields"]) | set(other["fields"])):
        if reference["fields"].get(key) != other["fields"].get(key):
            differences.append(f"{key} {reference['fields'].get(key)} against {other['fields'].get(key)}")
    for name in sorted(set(reference["pins"]) | set(other["pins"])):
        if name not in other["pins"]:
            differences.append(f"pin {name} missing")
            continue
        if name not in reference["pins"]:
            differences.append(f"pin {name} added")
            continue
        first, second = reference["pins"][name], other["pins"][name]
        for key in ("DIRECTION", "USE", "SHAPE"):
            if first.get(key) != second.get(key):
                differences.append(f"pin {name} {key} {first.get(key)} against {second.get(key)}")
        if first["shapes"] != second["shapes"]:
            differences.append(f"pin {name} shapes {first['shapes'][:2]} against {second['shapes'][:2]}")
    supply = [name for name, pin in reference["pins"].items() if pin.get("USE") in ("POWER", "GROUND")]
    shapes = sum(len(pin["shapes"]) for pin in reference["pins"].values())
    for line in differences[:50]:
        print(f"lef_match: {line}")
    summary = (f"macro {reference['name']}, size {reference['fields'].get('SIZE')}, {len(reference['pins'])} pins "
               f"({len(supply)} supply) with {shapes} shapes")
    if differences:
        fail(f"{len(differences)} differences between {sys.argv[1]} and {sys.argv[2]}; {summary}")
    if not reference["pins"] or not supply:
        fail(f"{sys.argv[1]} has no pins or no supply pins")
    print(f"CHECK lef_match PASS: {summary}, equal in {sys.argv[2]}")


if __name__ == "__main__":
    main()
