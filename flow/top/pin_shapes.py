"""Moves the lane abstract's M5 obstructions that overlap a signal pin into that pin.

A shape that overlaps a pin is on the pin's net, so it belongs to the pin. Left as an
obstruction, it sits just past the end of the top's wire on the pin and breaks the
end-of-line rules there.
Usage: pin_shapes.py IN.lef OUT.lef
"""

import re
import sys

RECT = re.compile(r"\s*RECT\s+([\d.-]+) ([\d.-]+) ([\d.-]+) ([\d.-]+) ;")
PIN = re.compile(r"  PIN (\S+)\n(.*?)  END \1\n", re.S)


def overlaps(a, b):
    return a[0] <= b[2] and b[0] <= a[2] and a[1] <= b[3] and b[1] <= a[3]


def main(source, target):
    text = open(source).read()
    head, rest = text.split("  OBS\n", 1)
    obstructions, tail = rest.split("  END\nEND ", 1)

    pins = {}
    for match in PIN.finditer(head):
        name, body = match.groups()
        if "USE SIGNAL" in body:
            shapes = re.findall(r"LAYER M5 ;\s*RECT\s+([\d.-]+) ([\d.-]+) ([\d.-]+) ([\d.-]+) ;", body)
            pins[name] = [tuple(map(float, shape)) for shape in shapes]

    layer = None
    kept = []
    moved = {}
    for line in obstructions.split("\n"):
        layer_match = re.match(r"\s*LAYER (\S+) ;", line)
        if layer_match:
            layer = layer_match.group(1)
        rect = RECT.match(line)
        if rect and layer == "M5":
            box = tuple(map(float, rect.groups()))
            owner = next((name for name, shapes in pins.items()
                          if any(overlaps(box, shape) for shape in shapes)), None)
            if owner:
                moved.setdefault(owner, []).append(box)
                continue
        kept.append(line)

    def extend(match):
        name, body = match.groups()
        if name not in moved:
            return match.group(0)
        extra = "".join("        RECT  %.3f %.3f %.3f %.3f ;\n" % box for box in moved[name])
        at = body.index("LAYER M5 ;\n") + len("LAYER M5 ;\n")
        return "  PIN %s\n%s%s%s  END %s\n" % (name, body[:at], extra, body[at:], name)

    head = PIN.sub(extend, head)
    with open(target, "w") as output:
        output.write(head + "  OBS\n" + "\n".join(kept) + "  END\nEND " + tail)
    print("pin shapes: %d obstructions moved into %d pins" % (sum(map(len, moved.values())), len(moved)))


if __name__ == "__main__":
    main(*sys.argv[1:3])
