# Functional ECO patch from a resynthesized netlist

"""Usage: eco_patch.py OLD.v NEW.v CHANGED.txt OUT_DIR LIBERTY...

Brings the fan-in cones of the changed registers from the resynthesized
netlist (NEW.v) into the routed netlist (OLD.v), whole from register to
register. Registers and ports match by name, and each routed net that feeds
a cone does so through one new buffer. Writes OUT_DIR/patch.tcl (cells, nets and connections for the layout
session), OUT_DIR/swept.txt (routed gates left without loads) and
OUT_DIR/patch.txt (a summary)."""

import os
import re
import sys

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
from netlist import NetlistError, pin_name, read_liberty_cells, read_netlist, repeater_polarity  # noqa: E402

PREFIX = "saturate_eco"
BUFFER = "BUFx2_ASAP7_75t_R"
PHYSICAL = re.compile(r"^(FILLER|TAPCELL|DECAP)")
SIZE = re.compile(r"^(.*?)x[0-9p]+f?_ASAP7_75t_(?:R|L|SL)$")


def family(master):
    match = SIZE.match(master)
    return match.group(1) if match else master


def top_module(modules):
    used = {master for module in modules.values() for master in module.masters.values()}
    tops = [name for name in modules if name not in used]
    if len(tops) != 1:
        raise NetlistError(f"expected one top module, found {tops}")
    return modules[tops[0]]


class Design:
    """One flat netlist with its drivers, loads and buffer roots."""

    def __init__(self, module, cells):
        self.module = module
        self.cells = cells
        self.driver = {}
        self.loads = {}
        self.outputs = {}
        for port in module.port_bits("input"):
            self.driver[port] = ("port", port)
        for port in module.port_bits("output"):
            self.loads.setdefault(port, []).append(("port", port))
        for name, pins in module.instances.items():
            master = module.masters[name]
            directions = cells.get(master)
            if directions is None and PHYSICAL.match(master):
                directions = {}
            if directions is None:
                raise NetlistError(f"no Liberty view of {master} ({name})")
            outputs = []
            for pin, net in pins.items():
                direction = directions.get(pin_name(pin), (None, None))[0]
                if direction is None and not isinstance(pin, str):
                    direction = directions.get(pin[0], (None, None))[0]
                if direction == "output":
                    if net in self.driver:
                        raise NetlistError(f"net {net} has two drivers")
                    self.driver[net] = (name, pin)
                    outputs.append(pin)
                elif direction == "input":
                    self.loads.setdefault(net, []).append((name, pin))
                elif direction is None and directions:
                    raise NetlistError(f"pin {pin_name(pin)} of {master} has no direction")
            self.outputs[name] = outputs
        for target, source in module.aliases:
            if source in self.driver and target not in self.driver:
                self.driver[target] = self.driver[source]
        self._root = {}

    def master(self, name):
        return self.module.masters[name]

    def repeater(self, name):
        return repeater_polarity(self.cells[self.master(name)])

    def root(self, net):
        """The net that a tree of non-inverting buffers starts from."""
        if net in self._root:
            return self._root[net]
        seen = net
        while True:
            driver = self.driver.get(net)
            if driver is None or driver[0] == "port":
                break
            shape = self.repeater(driver[0])
            if shape is None or shape[2]:
                break
            net = self.module.instances[driver[0]][shape[0]]
        self._root[seen] = net
        return net

    def inputs(self, name):
        pins = self.module.instances[name]
        outputs = set(self.outputs[name])
        return {pin: net for pin, net in pins.items() if pin not in outputs}


def read_bus_directions(paths, cells):
    """Add each bus of a block's Liberty view as a pin, with the bus's direction."""
    for path in paths:
        if path.endswith(".gz"):
            continue
        with open(path) as handle:
            text = handle.read()
        for cell in re.finditer(r"\bcell\s*\(\s*\"?(\w+)\"?\s*\)", text):
            start = cell.end()
            following = re.search(r"\bcell\s*\(", text[start:])
            body = text[start:start + following.start()] if following else text[start:]
            for bus in re.finditer(r"\bbus\s*\(\s*\"?(\w+)\"?\s*\)\s*\{", body):
                direction = re.search(r"\bdirection\s*:\s*\"?(\w+)", body[bus.end():])
                if direction:
                    cells.setdefault(cell.group(1), {})[bus.group(1)] = (direction.group(1), None)


def is_register(master):
    return family(master) in ("DFFHQN", "SDFH", "DFFHQ", "DLL", "ICG")


def main(argv):
    if len(argv) < 6:
        print(__doc__)
        return 2
    old_path, new_path, changed_path, out_dir = argv[1:5]
    cells = read_liberty_cells(argv[5:])
    read_bus_directions(argv[5:], cells)
    os.makedirs(out_dir, exist_ok=True)

    # Read both netlists
    old = Design(top_module(read_netlist(old_path)), cells)
    new = Design(top_module(read_netlist(new_path)), cells)
    print(f"eco_patch: routed netlist {len(old.module.instances)} cells, resynthesized {len(new.module.instances)}")

    # Find the changed registers by the patterns listed
    with open(changed_path) as handle:
        patterns = [line.split("#")[0].strip() for line in handle]
    patterns = [pattern for pattern in patterns if pattern]
    changed = []
    for pattern in patterns:
        # Only * is a wildcard, since register names hold brackets
        expression = re.compile(re.escape(pattern).replace(r"\*", ".*") + "$")
        matches = sorted(name for name, master in new.module.masters.items()
                         if is_register(master) and expression.match(name))
        if not matches:
            raise NetlistError(f"no register of the resynthesized netlist matches {pattern}")
        changed += matches
    for name in changed:
        if name not in old.module.instances:
            raise NetlistError(f"register {name} is not in the routed netlist")
    print(f"eco_patch: {len(changed)} changed registers from {len(patterns)} patterns")

    # Map the cone leaves: register outputs and input ports
    mapped = {}
    for name, master in new.module.masters.items():
        if not is_register(master):
            continue
        if name not in old.module.instances:
            raise NetlistError(f"register {name} of the resynthesized netlist is not in the routed one")
        for pin in new.outputs[name]:
            old_net = old.module.instances[name].get(pin)
            if old_net is None:
                raise NetlistError(f"register {name} has no pin {pin_name(pin)} in the routed netlist")
            mapped[new.module.instances[name][pin]] = old.root(old_net)
    for port in new.module.port_bits("input"):
        if port not in old.driver:
            raise NetlistError(f"input port {port} is not in the routed netlist")
        mapped[port] = port

    # Walk each cone from the register's data pin back to mapped nets
    created = []
    new_nets = {}
    order = []
    state = {}
    stack = [new.module.instances[name]["D"] for name in changed]
    while stack:
        net = stack.pop()
        net = new.root(net) if new.driver.get(net, ("port",))[0] != "port" else net
        if net in mapped or net in new_nets or net.startswith("'"):
            continue
        driver = new.driver.get(net)
        if driver is None:
            raise NetlistError(f"net {net} of the resynthesized netlist has no driver")
        gate = driver[0]
        if state.get(gate) == "done":
            continue
        if state.get(gate) == "open":
            state[gate] = "done"
            order.append(gate)
            continue
        state[gate] = "open"
        stack.append(net)
        for source in new.inputs(gate).values():
            stack.append(source)

    def resolve(net):
        if net.startswith("'"):
            return net
        if new.driver.get(net, ("port",))[0] != "port":
            net = new.root(net)
        if net in mapped:
            return ("old", mapped[net])
        if net in new_nets:
            return ("new", new_nets[net])
        raise NetlistError(f"net {net} is not resolved")

    for gate in order:
        if new.repeater(gate) is not None and not new.repeater(gate)[2]:
            continue
        inputs = {pin: resolve(net) for pin, net in new.inputs(gate).items()}
        master = new.master(gate)
        cell = f"{PREFIX}_{len(created)}"
        outputs = {}
        for pin in new.outputs[gate]:
            net_name = f"{PREFIX}_net_{len(new_nets)}"
            new_nets[new.module.instances[gate][pin]] = net_name
            outputs[pin] = net_name
        created.append((cell, master, inputs, outputs, gate))

    # Port roots are left to their input buffers
    def old_net_for(root):
        if old.driver.get(root, ("",))[0] == "port":
            buffers = [load for load in old.loads.get(root, []) if load[0] != "port" and old.repeater(load[0])]
            if buffers:
                shape = old.repeater(buffers[0][0])
                return old.module.instances[buffers[0][0]][shape[1]]
        return root

    def net_text(value):
        if isinstance(value, str):
            raise NetlistError(f"constant {value} in a cone; the patch does not tie cells")
        kind, net = value
        return old_net_for(net) if kind == "old" else net

    # Give each routed net one new buffer for all the new loads it takes
    # The routed drivers can't be sized, so a flop or gate that fed a wide new
    # cone directly was slowed by its load.
    isolated = {}
    for cell, master, inputs, outputs, gate in list(created):
        for pin, value in inputs.items():
            if not (isinstance(value, tuple) and value[0] == "old"):
                continue
            text = net_text(value)
            if text not in isolated:
                net_name = f"{PREFIX}_net_{len(new_nets) + len(isolated)}"
                isolated[text] = net_name
                created.append((f"{PREFIX}_{len(created)}", BUFFER, {"A": value}, {"Y": net_name}, "isolation"))
            inputs[pin] = ("new", isolated[text])

    # Rewire the data pins of the changed registers
    rewired = []
    unchanged = []
    for name in changed:
        target = resolve(new.module.instances[name]["D"])
        old_net = old.module.instances[name]["D"]
        if target[0] == "old" and old.root(old_net) == target[1]:
            unchanged.append(name)
            continue
        rewired.append((name, old_net, net_text(target)))

    # Sweep routed gates left without loads, from the old data nets back
    removed = set()
    loads = {net: [load for load in entries] for net, entries in old.loads.items()}
    for name, old_net, _ in rewired:
        loads[old_net] = [load for load in loads.get(old_net, []) if load != (name, "D")]
    for cell, _, inputs, _, _ in created:
        for pin, value in inputs.items():
            if isinstance(value, tuple) and value[0] == "old":
                loads.setdefault(net_text(value), []).append((cell, pin))
    for name, _, net in rewired:
        loads.setdefault(net, []).append((name, "D"))
    frontier = [old_net for _, old_net, _ in rewired]
    while frontier:
        net = frontier.pop()
        driver = old.driver.get(net)
        if driver is None or driver[0] == "port":
            continue
        gate = driver[0]
        if gate in removed or is_register(old.master(gate)):
            continue
        if any(loads.get(old.module.instances[gate][pin]) for pin in old.outputs[gate]):
            continue
        if any(old.module.instances[gate][pin] in old.loads and ("port", old.module.instances[gate][pin]) in old.loads[old.module.instances[gate][pin]]
               for pin in old.outputs[gate]):
            continue
        removed.add(gate)
        for pin, source in old.inputs(gate).items():
            loads[source] = [load for load in loads.get(source, []) if load != (gate, pin)]
            frontier.append(source)

    # Write the patch for the layout session
    with open(os.path.join(out_dir, "patch.tcl"), "w") as handle:
        handle.write("# Written by scripts/eco_patch.py from the resynthesized netlist; not edited by hand\n")
        for net in sorted(set(new_nets.values()) | set(isolated.values()), key=lambda text: int(text.rsplit("_", 1)[1])):
            handle.write(f"eco_net {net}\n")
        for cell, master, inputs, outputs, gate in created:
            handle.write(f"eco_cell {cell} {master} ;# {gate}\n")
            for pin, value in sorted(list(inputs.items()) + [(p, ("new", n)) for p, n in outputs.items()],
                                     key=lambda item: pin_name(item[0])):
                handle.write(f"eco_connect {cell} {pin_name(pin)} {{{net_text(value)}}}\n")
        for name, _, net in rewired:
            handle.write(f"eco_connect {{{name}}} D {{{net}}}\n")
        for gate in sorted(removed):
            handle.write(f"eco_remove {{{gate}}}\n")
    with open(os.path.join(out_dir, "swept.txt"), "w") as handle:
        for gate in sorted(removed):
            handle.write(f"{gate}\n")

    # Summarize
    masters = {}
    for _, master, _, _, _ in created:
        masters[family(master)] = masters.get(family(master), 0) + 1
    lines = [
        f"changed registers: {len(changed)}",
        f"registers rewired: {len(rewired)}",
        f"registers whose cone matched the routed one: {len(unchanged)}",
        f"cells added: {len(created)}, {len(isolated)} of them buffers between a routed net and its new loads",
        f"routed gates swept: {len(removed)}",
        "added by function: " + ", ".join(f"{name} {count}" for name, count in sorted(masters.items())),
    ]
    with open(os.path.join(out_dir, "patch.txt"), "w") as handle:
        handle.write("\n".join(lines) + "\n")
        for name in unchanged:
            handle.write(f"unchanged: {name}\n")
    for line in lines:
        print(f"eco_patch: {line}")
    return 0


if __name__ == "__main__":
    try:
        sys.exit(main(sys.argv))
    except NetlistError as error:
        print(f"eco_patch: FAIL {error}")
        sys.exit(1)
