"""Drop-in check: a revision's LEF against revision 1's, outline, every signal pin shape and the supply straps."""

import os
import re
import sys

failures = 0


def result(name, status, text):
    global failures
    print(f"CHECK {name} {status} {text}")
    if status == "FAIL":
        failures += 1


def finish():
    if failures:
        print(f"CHECKS FAILED: {failures}")
    sys.exit(1 if failures else 0)


def read_lef(path):
    """Macro name, size, origin and pins (direction, use, shapes) of the one macro in a block LEF."""
    if not os.path.isfile(path):
        raise ValueError(f"{path} does not exist")
    macro = None
    size = None
    origin = (0.0, 0.0)
    pins = {}
    pin = None
    layer = None
    in_port = False
    in_obs = False
    for number, raw in enumerate(open(path), 1):
        line = raw.split("#", 1)[0].strip()
        if not line:
            continue
        words = line.rstrip(";").split()
        if macro is None:
            if words[0] == "MACRO":
                macro = words[1]
            continue
        if in_obs:
            if words == ["END"]:
                in_obs = False
            continue
        if pin is None:
            if words[0] == "PIN":
                pin = words[1]
                pins[pin] = {"direction": None, "use": None, "shapes": []}
            elif words[0] == "SIZE":
                size = (float(words[1]), float(words[3]))
            elif words[0] == "ORIGIN":
                origin = (float(words[1]), float(words[2]))
            elif words[0] == "OBS":
                in_obs = True
            elif words[0] in ("FOREIGN", "CLASS", "SYMMETRY", "SITE", "PROPERTY"):
                pass
            elif words[0] == "END" and words[1:] == [macro]:
                break
            else:
                raise ValueError(f"{path}:{number}: unread line in the macro: {line}")
            continue
        if in_port:
            if words[0] == "LAYER":
                layer = words[1]
            elif words[0] == "RECT" and layer is not None:
                pins[pin]["shapes"].append((layer, *(round(float(value), 3) for value in words[1:5])))
            elif words == ["END"]:
                in_port = False
            else:
                raise ValueError(f"{path}:{number}: unread line in a port of {pin}: {line}")
            continue
        if words[0] == "DIRECTION":
            pins[pin]["direction"] = words[1]
        elif words[0] == "USE":
            pins[pin]["use"] = words[1]
        elif words[0] == "PORT":
            in_port = True
            layer = None
        elif words[0] in ("SHAPE", "ANTENNAGATEAREA", "ANTENNADIFFAREA", "ANTENNAMODEL", "ANTENNAPARTIALMETALAREA",
                          "ANTENNAPARTIALCUTAREA", "ANTENNAPARTIALMETALSIDEAREA", "ANTENNAMAXAREACAR",
                          "ANTENNAMAXSIDEAREACAR", "ANTENNAMAXCUTCAR", "ANTENNAPARTIALSIDEAREA"):
            pass
        elif words[0] == "END" and words[1:] == [pin]:
            pin = None
        else:
            raise ValueError(f"{path}:{number}: unread line in pin {pin}: {line}")
    if macro is None or size is None or not pins:
        raise ValueError(f"{path}: no macro with a size and pins")
    return macro, size, origin, pins


def main():
    base_path = os.environ.get("BASE_LEF", "")
    lef_path = os.environ.get("LEF", "")
    try:
        base = read_lef(base_path)
        revision = read_lef(lef_path)
    except (ValueError, IndexError) as error:
        result("lef_inputs", "FAIL", str(error))
        finish()
    base_macro, base_size, base_origin, base_pins = base
    macro, size, origin, pins = revision
    result("lef_inputs", "PASS", f"{os.path.basename(lef_path)} against {base_path}")

    # Outline
    if (macro, size, origin) == (base_macro, base_size, base_origin):
        result("lef_outline", "PASS", f"{macro}, {size[0]} x {size[1]} um at {origin}")
    else:
        result("lef_outline", "FAIL", f"{macro} {size} at {origin}, revision 1 has {base_macro} {base_size} at {base_origin}")

    # Signal pins and supply straps
    for kind, uses in (("lef_pins", None), ("lef_supply", ("POWER", "GROUND"))):
        names = sorted(name for name, pin in base_pins.items() if (pin["use"] in ("POWER", "GROUND")) == bool(uses))
        other = sorted(name for name, pin in pins.items() if (pin["use"] in ("POWER", "GROUND")) == bool(uses))
        faults = []
        missing = sorted(set(names) - set(other))
        added = sorted(set(other) - set(names))
        if missing:
            faults.append(f"missing {', '.join(missing[:5])}")
        if added:
            faults.append(f"added {', '.join(added[:5])}")
        shapes = 0
        for name in names:
            if name not in pins:
                continue
            first, second = base_pins[name], pins[name]
            shapes += len(first["shapes"])
            if (first["direction"], first["use"]) != (second["direction"], second["use"]):
                faults.append(f"{name} is {second['direction']} {second['use']}, was {first['direction']} {first['use']}")
            if sorted(first["shapes"]) != sorted(second["shapes"]):
                moved = sorted(set(second["shapes"]) - set(first["shapes"]))
                faults.append(f"{name} shapes differ ({len(second['shapes'])} against {len(first['shapes'])}, "
                              f"new {moved[:2]})")
        if not names:
            result(kind, "FAIL", "revision 1's LEF has none")
        elif faults:
            result(kind, "FAIL", f"{len(faults)} differences: {'; '.join(faults[:6])}")
        else:
            result(kind, "PASS", f"{len(names)} pins, {shapes} shapes equal")
    finish()


if __name__ == "__main__":
    main()
