"""Maps a functional change onto a gate-level netlist.

    eco.py plan CHANGE NETLIST PLAN.tcl     the cells, taps and new nets, for the layout's ECO
    eco.py patch CHANGE NETLIST OUT.v       the same change written into a netlist

A tap is a net of the netlist that carries a wanted function, found by simulation
(netlist.py). Where only the complement of a wanted function is found, an inverter
is added. A tap that can't be found is an error.
"""
import importlib.util
import re
import sys

import netlist as gates

PINS = {
    "inv": (["A"], "Y"),
    "buf": (["A"], "Y"),
    "nand2": (["A", "B"], "Y"),
    "nor2": (["A", "B"], "Y"),
    "aoi22": (["A1", "A2", "B1", "B2"], "Y"),
    "oai22": (["A1", "A2", "B1", "B2"], "Y"),
    "flop": (["D"], "QN"),
}

# masters of the patched synthesized netlist; the layout uses the spare cells' own
MASTERS = {
    "inv": "INVx1_ASAP7_75t_L",
    "buf": "BUFx2_ASAP7_75t_L",
    "nand2": "NAND2xp33_ASAP7_75t_L",
    "nor2": "NOR2xp33_ASAP7_75t_L",
    "aoi22": "AOI22xp33_ASAP7_75t_L",
    "oai22": "OAI22xp33_ASAP7_75t_L",
    "flop": "DFFHQNx1_ASAP7_75t_L",
}


class Signals:
    """The change's view of a simulated netlist: registers, ports and D nets."""

    def __init__(self, taps, words):
        self.taps = taps
        self.words_of = words

    def r(self, name):
        return self.taps.register(name)

    def p(self, name):
        return self.taps.port(name)

    def d(self, name):
        return self.taps.value[self.taps.register_pin(name, "D")[1]]

    @staticmethod
    def none(pattern):
        return gates.MASK ^ pattern

    def word(self, value):
        pattern = gates.MASK
        for bit in range(10):
            line = self.p(f"apb_paddr[{bit + 2}]")
            pattern &= line if value >> bit & 1 else gates.MASK ^ line
        return pattern

    def words(self, low, high):
        pattern = 0
        for value in range(low, high + 1):
            pattern |= self.word(value)
        return pattern


def load_change(path):
    spec = importlib.util.spec_from_file_location("change", path)
    change = importlib.util.module_from_spec(spec)
    spec.loader.exec_module(change)
    return change


def build(change_path, netlist_path):
    change = load_change(change_path)
    netlist = gates.Netlist(netlist_path)
    cells = gates.read_functions(gates.lib_files())
    buses = {"apb_paddr": (12, [word << 2 | low for word in change.ADDRESS_WORDS for low in range(4)])}
    taps = gates.Taps(netlist, cells, buses=buses, bias=change.BIAS)
    wanted = change.taps(Signals(taps, change.ADDRESS_WORDS))

    new_nets = {output for *_, output in change.GATES} | {qn for *_, qn in change.FLOPS}
    found = {}
    for name, pattern in wanted.items():
        positive, negative = taps.nets(pattern)
        found[name] = (sorted(positive), sorted(negative))

    cells_out = []
    inverters = {}

    def reference(signal):
        """A net reference: ("new", net) or ("taps", [nets])."""
        inverted = signal.startswith("~")
        name = signal.lstrip("~")
        if name in new_nets:
            if not inverted:
                return ("new", name)
        elif name in found:
            positive, negative = found[name]
            wanted_nets = negative if inverted else positive
            if wanted_nets:
                return ("taps", wanted_nets)
            if not (positive or negative):
                raise SystemExit(f"no net of {netlist_path} carries {name}")
        else:
            raise SystemExit(f"unknown signal {signal}")
        # the other polarity only: an inverter of the nets found, or of the new net
        key = ("~" if inverted else "") + name
        if key not in inverters:
            source = ("new", name) if name in new_nets else ("taps", found[name][1 if not inverted else 0])
            net = f"{name}_inverted" if inverted else f"{name}_true"
            inverters[key] = net
            cells_out.append({"name": net, "kind": "inv", "inputs": [("A", source)], "output": ("Y", net)})
        return ("new", inverters[key])

    for name, clock, next_state, qn in change.FLOPS:
        cells_out.append({"name": name, "kind": "flop", "clock": clock,
                          "inputs": [("D", reference(next_state))], "output": ("QN", qn)})
    def available(signal):
        inverted = signal.startswith("~")
        name = signal.lstrip("~")
        if name in new_nets:
            return not inverted
        return name in found and bool(found[name][1 if inverted else 0])

    for name, kind, inputs, output in change.GATES:
        pins, out_pin = PINS[kind]
        # a list of alternatives: the first whose taps all exist as they are wanted
        if isinstance(inputs[0], list):
            choices = [choice for choice in inputs if all(available(signal) for signal in choice)]
            inputs = choices[0] if choices else inputs[0]
        if len(pins) != len(inputs):
            raise SystemExit(f"{name}: {kind} takes {len(pins)} inputs")
        cells_out.append({"name": name, "kind": kind,
                          "inputs": [(pin, reference(signal)) for pin, signal in zip(pins, inputs)],
                          "output": (out_pin, output)})
    rewire = []
    for register, pin, net in change.REWIRE:
        instance = netlist.register(register)
        if pin not in netlist.instances[instance][1]:
            raise SystemExit(f"{instance} has no pin {pin}")
        rewire.append((instance, pin, net))
    return netlist, cells_out, rewire, found


def tcl_word(text):
    return "{" + text + "}"


def write_plan(cells_out, rewire, path):
    with open(path, "w") as file:
        file.write("# written by eco/eco.py from the change and the base's routed netlist\n")
        file.write("set eco_cells {\n")
        for cell in cells_out:
            inputs = " ".join("{%s %s %s}" % (pin, kind, tcl_word(" ".join(tcl_word(net.lstrip("\\")) for net in nets)
                                                                   if kind == "taps" else nets))
                              for pin, (kind, nets) in cell["inputs"])
            file.write("  {%s %s %s {%s} {%s %s}}\n" % (
                tcl_word(cell["name"]), cell["kind"], cell.get("clock", "-"), inputs, *cell["output"]))
        file.write("}\n")
        file.write("set eco_rewire {\n")
        for instance, pin, net in rewire:
            file.write("  {%s %s %s}\n" % (tcl_word(instance), pin, net))
        file.write("}\n")


def escaped(name):
    """An instance name, or a net as read, written back as Verilog."""
    if name.startswith("\\"):
        return f"{name} "
    return name if re.fullmatch(r"[A-Za-z_][\w$]*(\[\d+\])?", name) else f"\\{name} "


def write_patched(netlist, cells_out, rewire, path):
    """The change written into the netlist: new cells named eco_cell_*, new nets eco_*, flops by their RTL names."""
    with open(netlist.path) as file:
        text = file.read()
    for instance, pin, net in rewire:
        header = re.search(r"\s" + re.escape(escaped(instance).rstrip()) + r"\s*\(", text)
        if not header:
            raise SystemExit(f"no instance {instance} in {netlist.path}")
        end = text.index(");", header.end())
        body = text[header.end():end]
        changed, count = re.subn(r"\." + pin + r"\s*\([^()]*\)", f".{pin}(eco_{net})", body)
        if count != 1:
            raise SystemExit(f"{instance}: pin {pin} found {count} times")
        text = text[:header.end()] + changed + text[end:]

    def net_text(kind, nets):
        return f"eco_{nets}" if kind == "new" else escaped(nets[0])

    # nets are declared ahead of the module's instances, which now read some of them
    header_end = text.index(");", text.index("module ")) + 2
    wires = "".join(f"\n  wire eco_{cell['output'][1]};" for cell in cells_out)
    text = text[:header_end] + wires + text[header_end:]

    lines = ["", "  // revision 2"]
    for cell in cells_out:
        pins = [f".{pin}({net_text(*source)})" for pin, source in cell["inputs"]]
        pins.append(f".{cell['output'][0]}(eco_{cell['output'][1]})")
        if cell["kind"] == "flop":
            pins.append(f".CLK({cell['clock']})")
            name = escaped(cell["name"] + "$_DFF_P_")
        else:
            name = f"eco_cell_{cell['name']}"
        lines.append(f"  {MASTERS[cell['kind']]} {name} ({', '.join(pins)});")
    position = text.rindex("endmodule")
    text = text[:position] + "\n".join(lines) + "\n" + text[position:]
    with open(path, "w") as file:
        file.write(text)


def main():
    if len(sys.argv) != 5 or sys.argv[1] not in ("plan", "patch"):
        raise SystemExit(__doc__)
    command, change_path, netlist_path, output = sys.argv[1:]
    netlist, cells_out, rewire, found = build(change_path, netlist_path)
    for name, (positive, negative) in sorted(found.items()):
        print(f"tap {name}: {len(positive)} nets, {len(negative)} complements")
    kinds = {}
    for cell in cells_out:
        kinds[cell["kind"]] = kinds.get(cell["kind"], 0) + 1
    print("cells " + ", ".join(f"{kind} {count}" for kind, count in sorted(kinds.items())))
    if command == "plan":
        write_plan(cells_out, rewire, output)
    else:
        write_patched(netlist, cells_out, rewire, output)


if __name__ == "__main__":
    main()
