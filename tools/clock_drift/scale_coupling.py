#!/usr/bin/env python3
"""Copy of a SPEF with the coupling to nets named PREFIX* scaled."""

import sys

USAGE = "usage: scale_coupling.py SOURCE TARGET PREFIX FACTOR"


def fail(message):
    sys.exit(f"CLOCK_DRIFT FAIL {message}")


def main(arguments):
    if len(arguments) != 4:
        sys.exit(USAGE)
    source, target, prefix = arguments[:3]
    try:
        factor = float(arguments[3])
    except ValueError:
        sys.exit(USAGE)
    try:
        open(source).close()
    except OSError as error:
        fail(f"cannot read {source}: {error.strerror}")

    # Name map keys of the matching nets
    keys = set()
    with open(source) as spef:
        for line in spef:
            if line.startswith("*D_NET"):
                break
            fields = line.split()
            if len(fields) == 2 and fields[0][1:].isdigit() and fields[1].startswith(prefix):
                keys.add(fields[0])
    if not keys:
        fail(f"no net named {prefix}* in {source}")

    # Coupling capacitors touching them
    scaled = 0
    part = None
    with open(source) as spef, open(target, "w") as out:
        for line in spef:
            if line.startswith("*CAP"):
                part = "cap"
            elif line.startswith(("*RES", "*END", "*CONN")):
                part = None
            elif part == "cap":
                fields = line.split()
                if len(fields) == 4 and (fields[1].split(":")[0] in keys or fields[2].split(":")[0] in keys):
                    line = f"{fields[0]} {fields[1]} {fields[2]} {float(fields[3]) * factor:g}\n"
                    scaled += 1
            out.write(line)
    if not scaled:
        fail(f"no coupling capacitor on {prefix}* nets in {source}")
    print(f"{len(keys)} nets, {scaled} coupling capacitors scaled by {factor:g} into {target}")


if __name__ == "__main__":
    main(sys.argv[1:])
