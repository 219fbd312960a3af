"""Names the spare flops that an ECO put to use after the registers they hold.

usage: register_names.py PATCHED_SYNTH ROUTED OUTPUT

PATCHED_SYNTH is the base's synthesized netlist with the change, in which each new
register is a flop named after its RTL register whose D net is a new net eco_*, and
which the routed netlist lacks.
ROUTED is the ECO level's routed netlist, in which the same register is a spare flop
spare_* whose D pin the ECO tied to the same net. OUTPUT is ROUTED with each such
spare flop renamed to its register's name, so that an equivalence proof against the
patched RTL can pair the registers by name. Only instance names change.

Fails if a new register has no spare flop on its D net, or more than one, if a name
is taken already, or if the patched netlist has no new register at all.
"""
import re
import sys

INSTANCE = re.compile(r"^\s*(\w+)\s+(\\\S+\s|[A-Za-z_][\w$]*(?:\[\d+\])?)\s*\((.*?)\);", re.S | re.M)
D_PIN = re.compile(r"\.D\s*\(\s*(\\\S+\s|[^()\s]+)\s*\)")


def flops(text):
    """Instance name, master and D net of every flop with a D pin, in file order."""
    found = []
    for match in INSTANCE.finditer(text):
        master, name, pins = match.group(1), match.group(2).strip(), match.group(3)
        if "DFF" not in master and not master.startswith("SDF"):
            continue
        d_pin = D_PIN.search(pins)
        if d_pin:
            found.append((name, master, d_pin.group(1).strip(), match.start(2), match.end(2)))
    return found


def main():
    if len(sys.argv) != 4:
        raise SystemExit(__doc__)
    patched_path, routed_path, output_path = sys.argv[1:]
    with open(patched_path) as file:
        patched = file.read()
    with open(routed_path) as file:
        routed = file.read()

    routed_flops = flops(routed)
    names = {name for name, *_ in routed_flops}
    # a rewired register keeps its name; a new one is absent from the routed netlist
    new_registers = [(name, net) for name, _, net, _, _ in flops(patched)
                     if net.startswith("eco_") and name not in names]
    if not new_registers:
        raise SystemExit(f"{patched_path}: no new flop whose D net is an eco_ net")
    by_net = {}
    for name, master, net, start, end in routed_flops:
        by_net.setdefault(net, []).append((name, master, start, end))

    renames = []
    for register, net in new_registers:
        holders = by_net.get(net, [])
        if len(holders) != 1:
            raise SystemExit(f"{routed_path}: {len(holders)} flops on {net}, the D net of {register}, not one")
        spare, master, start, end = holders[0]
        if not spare.startswith("spare_"):
            raise SystemExit(f"{routed_path}: {net} drives {spare}, not a spare flop")
        if register in names:
            raise SystemExit(f"{routed_path}: the name {register} is taken already")
        renames.append((start, end, spare, register, master))

    for start, end, spare, register, master in sorted(renames, reverse=True):
        routed = routed[:start] + register + " " + routed[end:]
    with open(output_path, "w") as file:
        file.write(routed)
    for _, _, spare, register, master in sorted(renames):
        print(f"{spare} ({master}) named {register.lstrip(chr(92))}")


if __name__ == "__main__":
    main()
