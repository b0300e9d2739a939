#!/usr/bin/env python3
"""Check that a block's LEF keeps the outline and pins of a reference LEF.

Compares the SIZE of the macro and, for every PIN of either file (supply
pins included), its direction, use and the set of shapes by layer. Antenna
figures and obstructions may differ. Exits 1 on any difference.
"""

import argparse
import re
import sys


def read_lef(path):
    macro = None
    size = None
    pins = {}
    pin = None
    layer = None
    with open(path) as handle:
        for number, raw in enumerate(handle, 1):
            line = raw.split("#", 1)[0].strip()
            if not line:
                continue
            words = line.rstrip(";").split()
            if words[0] == "MACRO":
                if macro is not None:
                    raise ValueError(f"{path}:{number}: a second MACRO")
                macro = words[1]
            elif words[0] == "SIZE" and pin is None:
                size = (float(words[1]), float(words[3]))
            elif words[0] == "PIN":
                pin = words[1]
                if pin in pins:
                    raise ValueError(f"{path}:{number}: pin {pin} twice")
                pins[pin] = {"direction": None, "use": None, "shapes": set()}
            elif pin is not None and words[0] == "END" and len(words) == 2 and words[1] == pin:
                pin = None
                layer = None
            elif pin is not None and words[0] == "DIRECTION":
                pins[pin]["direction"] = words[1]
            elif pin is not None and words[0] == "USE":
                pins[pin]["use"] = words[1]
            elif pin is not None and words[0] == "LAYER":
                layer = words[1]
            elif pin is not None and words[0] == "RECT":
                if layer is None:
                    raise ValueError(f"{path}:{number}: RECT of pin {pin} before any LAYER")
                box = tuple(round(float(value), 3) for value in words[1:5])
                pins[pin]["shapes"].add((layer, box))
            elif pin is not None and words[0] in ("POLYGON", "VIA"):
                raise ValueError(f"{path}:{number}: {words[0]} in pin {pin} is not read by this check")
    if macro is None or size is None:
        raise ValueError(f"{path}: no MACRO with a SIZE")
    if not pins:
        raise ValueError(f"{path}: no PIN")
    for name, pin_data in pins.items():
        if not pin_data["shapes"]:
            raise ValueError(f"{path}: pin {name} has no shape")
    return macro, size, pins


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("reference", help="LEF whose outline and pins must be kept")
    parser.add_argument("candidate", help="LEF under check")
    args = parser.parse_args()

    try:
        ref_macro, ref_size, ref_pins = read_lef(args.reference)
        new_macro, new_size, new_pins = read_lef(args.candidate)
    except (OSError, ValueError, IndexError) as error:
        print(f"compare_lef: FAIL, cannot read: {error}")
        return 1

    failures = []
    if ref_macro != new_macro:
        failures.append(f"macro {new_macro}, reference {ref_macro}")
    if ref_size != new_size:
        failures.append(f"SIZE {new_size[0]} BY {new_size[1]}, reference {ref_size[0]} BY {ref_size[1]}")
    for name in sorted(set(ref_pins) | set(new_pins)):
        if name not in new_pins:
            failures.append(f"pin {name} missing")
            continue
        if name not in ref_pins:
            failures.append(f"pin {name} not in the reference")
            continue
        ref, new = ref_pins[name], new_pins[name]
        for key in ("direction", "use"):
            if ref[key] != new[key]:
                failures.append(f"pin {name}: {key} {new[key]}, reference {ref[key]}")
        if ref["shapes"] != new["shapes"]:
            extra = sorted(new["shapes"] - ref["shapes"])
            missing = sorted(ref["shapes"] - new["shapes"])
            failures.append(f"pin {name}: shapes differ, {len(extra)} new (first {extra[:1]}), "
                            f"{len(missing)} gone (first {missing[:1]})")

    shapes = sum(len(pin["shapes"]) for pin in ref_pins.values())
    if failures:
        for failure in failures[:20]:
            print(f"FAIL {failure}")
        if len(failures) > 20:
            print(f"... {len(failures) - 20} more")
        print(f"compare_lef: FAIL, {len(failures)} differences against {args.reference}")
        return 1
    print(f"compare_lef: PASS, SIZE {ref_size[0]} BY {ref_size[1]} and {len(ref_pins)} pins "
          f"({shapes} shapes) equal {args.reference}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
