"""Which routing layers an ECO changed: nets whose wiring differs, by layer.

    def_layers.py BASE.def ECO.def
    def_layers.py --held BASE.def LAYER HELD.tcl    nets with wiring on LAYER or above

Each net's wiring is split into segments by the layer that each starts on, a via
counting with the segment that it ends. A layer is changed where a net's segments
on it differ between the two DEFs. Special nets are compared the same way.
Exits 1 if a DEF has no NETS section or a net's wiring can't be read.
"""
import re
import sys
from collections import defaultdict


def wiring(path):
    """net -> layer -> sorted segment texts, for NETS and SPECIALNETS."""
    nets = {}
    section = None
    current = None
    text = []
    found = set()
    with open(path) as file:
        for line in file:
            stripped = line.strip()
            if stripped.startswith(("NETS ", "SPECIALNETS ")):
                section = stripped.split()[0]
                found.add(section)
                continue
            if stripped.startswith("END ") and stripped.split()[1] in ("NETS", "SPECIALNETS"):
                section = None
                continue
            if section is None:
                continue
            if stripped.startswith("- "):
                current = (section, stripped.split()[1])
                text = [stripped]
            else:
                text.append(stripped)
            if stripped.endswith(";"):
                nets[current] = split(" ".join(text), current)
    if "NETS" not in found:
        raise SystemExit(f"{path}: no NETS section")
    return nets


def split(text, net):
    layers = defaultdict(list)
    parts = re.split(r"\+ (?:ROUTED|FIXED|COVER|SHIELD \S+)\s+|\bNEW\s+", text)
    for part in parts[1:]:
        tokens = part.split()
        if not tokens:
            raise SystemExit(f"unreadable wiring of {net[1]}")
        layer = tokens[0]
        segment = " ".join(token for token in tokens if not token.startswith("+") and token != ";")
        segment = re.sub(r"\s*\+ (USE|SHAPE|SOURCE|WEIGHT|PROPERTY).*", "", segment)
        layers[layer].append(segment)
    return {layer: sorted(segments) for layer, segments in layers.items()}


def held(path, layer, output):
    """Nets with wiring on the layer or above, as a Tcl list for the ECO stage."""
    order = lambda name: int(re.sub(r"\D", "", name) or 0)
    nets = wiring(path)
    names = sorted(name for (section, name), layers in nets.items()
                   if section == "NETS" and any(order(other) >= order(layer) for other in layers if other.startswith("M")))
    with open(output, "w") as file:
        file.write(f"# written by scripts/def_layers.py: nets of {path} with wiring on {layer} or above\n")
        file.write("set eco_held_nets {\n")
        for name in names:
            file.write("  {" + name + "}\n")
        file.write("}\n")
    print(f"{len(names)} nets with wiring on {layer} or above")


def layer_order(name):
    return (re.sub(r"\d", "", name), int(re.sub(r"\D", "", name) or 0))


def length(segment):
    """Manhattan length of a segment's points, in database units."""
    total = 0
    previous = None
    for x, y in re.findall(r"\(\s*(\S+)\s+(\S+)(?:\s+\S+)?\s*\)", segment):
        if previous is not None:
            x = previous[0] if x == "*" else x
            y = previous[1] if y == "*" else y
            total += abs(int(x) - int(previous[0])) + abs(int(y) - int(previous[1]))
        elif "*" in (x, y):
            raise SystemExit(f"unreadable segment {segment[:60]}")
        previous = (x, y)
    return total


def def_units(path):
    with open(path) as file:
        for line in file:
            match = re.match(r"\s*UNITS DISTANCE MICRONS (\d+)", line)
            if match:
                return int(match.group(1))
    raise SystemExit(f"{path}: no UNITS")


def main():
    if len(sys.argv) == 5 and sys.argv[1] == "--held":
        held(*sys.argv[2:5])
        return
    if len(sys.argv) != 3:
        raise SystemExit(__doc__)
    base = wiring(sys.argv[1])
    eco = wiring(sys.argv[2])
    changed = defaultdict(set)
    for net in set(base) | set(eco):
        before = base.get(net, {})
        after = eco.get(net, {})
        for layer in set(before) | set(after):
            if before.get(layer) != after.get(layer):
                changed[layer].add(net)
    rerouted = set().union(*changed.values()) if changed else set()
    print(f"nets with changed wiring: {len(rerouted)}")
    lengths = defaultdict(float)
    for net in rerouted:
        for layer, segments in eco.get(net, {}).items():
            lengths[layer] += sum(length(segment) for segment in segments)
    units = def_units(sys.argv[2])
    print("  their wire after the change: " + ", ".join(
        f"{layer} {lengths[layer] / units:.0f} um" for layer in sorted(lengths, key=layer_order)))
    for layer in sorted(changed, key=layer_order):
        special = sum(1 for section, _ in changed[layer] if section == "SPECIALNETS")
        print(f"  {layer}: {len(changed[layer])} nets ({special} special)")
    if not changed:
        print("  no layer changed")


if __name__ == "__main__":
    main()
