#!/usr/bin/env python3
# Scan chains of the final netlists

import argparse
import re
import sys

from netlist import NetlistError, pin_name, read_liberty_cells, read_netlist, repeater_polarity

# The kit's SDFH takes SI while SE is high and gives QN alone, so every flop
# of a chain inverts the shifted bit.
SCAN_FLOP = re.compile(r"^SDFHx[0-9]+_ASAP7_75t_(R|L|SL)$")

# A lock-up latch between two flops passes D to Q without inverting, and
# holds no bit of its own
LOCKUP_LATCH = re.compile(r"^DLLx[0-9]+_ASAP7_75t_(R|L|SL)$")


class ChainError(Exception):
    pass


class Chain:
    """One traced chain: its index, flop count, polarity at the output and
    elements in shift order."""

    def __init__(self, index, length, inverted, elements):
        self.index = index
        self.length = length
        self.inverted = inverted
        self.elements = elements

    def flops(self):
        return [instance for kind, instance, _, _ in self.elements if kind == "flop"]

    def blocks(self):
        return [(instance, block_index) for kind, instance, block_index, _ in self.elements if kind == "block"]

    def latches(self):
        return sum(kind == "latch" for kind, _, _, _ in self.elements)


class Level:
    """One module with the connectivity that a chain trace needs."""

    def __init__(self, module, repeaters, blocks):
        self.module = module
        self.repeaters = repeaters
        self.blocks = blocks
        self.loads = module.loads()
        self.outputs = {bit for bit in module.port_bits("output") if bit.startswith("scan_out[")}
        self.aliases = {}
        for target, source in module.aliases:
            self.aliases.setdefault(source, []).append(target)

    def next_stops(self, net):
        """Follow a net through repeaters to the chain elements that it feeds,
        as (kind, instance, pin, inverted), where kind is port, flop, latch or block."""
        stops = []
        pending = [(net, False)]
        seen = set()
        while pending:
            bit, inverted = pending.pop()
            if bit in seen:
                continue
            seen.add(bit)
            for alias in self.aliases.get(bit, []):
                pending.append((alias, inverted))
            if bit in self.outputs:
                stops.append(("port", None, bit, inverted))
            for instance, pin in self.loads.get(bit, []):
                master = self.module.masters[instance]
                if SCAN_FLOP.match(master):
                    if pin == "SI":
                        stops.append(("flop", instance, pin, inverted))
                elif LOCKUP_LATCH.match(master):
                    if pin == "D":
                        stops.append(("latch", instance, pin, inverted))
                elif master in self.blocks:
                    if not isinstance(pin, str) and pin[0] == "scan_in":
                        stops.append(("block", instance, pin, inverted))
                elif master in self.repeaters:
                    source, target, inverts = self.repeaters[master]
                    if pin == source:
                        output = self.module.instances[instance].get(target)
                        if output is not None:
                            pending.append((output, inverted ^ inverts))
        return stops

    def trace(self, start, end, block_chains):
        """Walk one chain from input bit start; return (length, inverted, elements).
        Each element is (kind, instance, chain index or None, inverted at its input)."""
        net = start
        length = 0
        inverted = False
        elements = []
        while True:
            stops = self.next_stops(net)
            if len(stops) != 1:
                where = f"{self.module.name}: from {start}, after {length} flops at net {net}"
                found = ", ".join(f"{kind} {instance or ''} {pin_name(pin)}" for kind, instance, pin, _ in stops)
                raise ChainError(f"{where}: {len(stops)} chain elements follow ({found or 'none'})")
            kind, instance, pin, flipped = stops[0]
            inverted ^= flipped
            if kind == "port":
                if pin != end:
                    raise ChainError(f"{self.module.name}: {start} ends at {pin}, not {end}")
                return length, inverted, elements
            if kind == "flop":
                elements.append((kind, instance, None, inverted))
                length += 1
                inverted = not inverted
                net = self.module.instances[instance].get("QN")
                if net is None:
                    raise ChainError(f"{self.module.name}: {instance} has no QN net")
            elif kind == "latch":
                elements.append((kind, instance, None, inverted))
                net = self.module.instances[instance].get("Q")
                if net is None:
                    raise ChainError(f"{self.module.name}: {instance} has no Q net")
            else:
                master = self.module.masters[instance]
                index = pin[1]
                block_length, block_inverted = block_chains[master][index]
                elements.append((kind, instance, index, inverted))
                length += block_length
                inverted ^= block_inverted
                net = self.module.instances[instance].get(("scan_out", index))
                if net is None:
                    raise ChainError(f"{self.module.name}: {instance} has no net on scan_out[{index}]")
            if len(elements) > 100000:
                raise ChainError(f"{self.module.name}: {start} does not end")


def chain_indexes(module):
    if "scan_in" not in module.ranges or "scan_out" not in module.ranges:
        raise ChainError(f"{module.name} has no scan_in and scan_out buses")
    msb, lsb = module.ranges["scan_in"]
    if module.ranges["scan_out"] != (msb, lsb) or lsb != 0:
        raise ChainError(f"{module.name}: scan_in and scan_out differ in width")
    return range(msb + 1)


def trace_level(level, block_chains):
    chains = []
    on_chain = set()
    for index in chain_indexes(level.module):
        length, inverted, elements = level.trace(f"scan_in[{index}]", f"scan_out[{index}]", block_chains)
        chain = Chain(index, length, inverted, elements)
        repeated = on_chain.intersection(chain.flops())
        if repeated:
            raise ChainError(f"{level.module.name}: chain {index} passes flops of another chain, such as {sorted(repeated)[0]}")
        on_chain.update(chain.flops())
        chains.append(chain)
    scan_flops = {name for name, master in level.module.masters.items() if SCAN_FLOP.match(master)}
    off_chain = scan_flops - on_chain
    if off_chain:
        raise ChainError(f"{level.module.name}: {len(off_chain)} scan flops are on no chain, such as {sorted(off_chain)[0]}")
    return chains


def expand(chain, module, block_chains, prefix=""):
    """List a chain's flops and latches in shift order, those of blocks
    included, as (kind, instance path, cell, inverted at its input)."""
    rows = []
    for kind, instance, block_index, inverted in chain.elements:
        if kind == "block":
            block_module, chains = block_chains[module.masters[instance]]
            for row in expand(chains[block_index], block_module, {}, f"{prefix}{instance}/"):
                rows.append(row[:3] + (row[3] ^ inverted,))
        else:
            rows.append((kind, prefix + instance, module.masters[instance], inverted))
    return rows


def write_description(path, level, netlist, chains, module, block_chains):
    """Write a level's scan description: each chain's ports, length and order."""
    with open(path, "w") as description:
        description.write(f"# Scan chains of {level}, written by scripts/scan_chains.py from {netlist}\n")
        description.write("#\n")
        description.write("# Shift with test_mode and scan_en at 1, one scan_clk pulse a bit. The first\n")
        description.write("# flop listed takes scan_in. Every flop is an SDFH cell, whose QN output\n")
        description.write("# inverts the bit that it passes on. A lock-up latch passes its bit unchanged\n")
        description.write("# and does not count in the length.\n")
        description.write("#\n")
        description.write("# chain INDEX INPUT OUTPUT LENGTH flops, LATCHES latches, output true|inverted\n")
        description.write("# POSITION KIND INSTANCE CELL input true|inverted, output inverts|passes\n")
        description.write("# A position counts flops from scan_in, and input and output compare a bit with\n")
        description.write("# the one that entered at scan_in.\n")
        for chain in chains:
            rows = expand(chain, module, block_chains)
            flops = sum(kind == "flop" for kind, _, _, _ in rows)
            latches = len(rows) - flops
            polarity = "inverted" if chain.inverted else "true"
            description.write(f"\nchain {chain.index} scan_in[{chain.index}] scan_out[{chain.index}] "
                              f"{flops} flops, {latches} latches, output {polarity}\n")
            position = 0
            for kind, instance, cell, inverted in rows:
                position += kind == "flop"
                output = "inverts" if kind == "flop" else "passes"
                polarity = "inverted" if inverted else "true"
                description.write(f"{position if kind == 'flop' else '-'} {kind} {instance} {cell} "
                                  f"input {polarity}, output {output}\n")


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--cluster", required=True, help="final netlist of vis_cluster")
    parser.add_argument("--tile", required=True, help="final netlist of vis_tile")
    parser.add_argument("--liberty", nargs="+", required=True, help="Liberty files of the repeater cells")
    parser.add_argument("--table", help="chain table to write")
    parser.add_argument("--include", help="SystemVerilog include to write for the testbench")
    parser.add_argument("--describe-tile", help="scan description of vis_tile to write")
    parser.add_argument("--describe-cluster", help="scan description of vis_cluster to write")
    arguments = parser.parse_args()
    outputs = [arguments.table, arguments.include, arguments.describe_tile, arguments.describe_cluster]
    if not any(outputs):
        parser.error("name at least one file to write")

    try:
        print(f"scan_chains: reading {len(arguments.liberty)} Liberty files", flush=True)
        cells = read_liberty_cells(arguments.liberty)
        repeaters = {name: polarity for name, pins in cells.items() if (polarity := repeater_polarity(pins))}
        if not repeaters:
            raise ChainError("no buffer or inverter found in the Liberty files")
        print(f"scan_chains: reading {arguments.tile}", flush=True)
        tile = read_netlist(arguments.tile).get("vis_tile")
        print(f"scan_chains: reading {arguments.cluster}", flush=True)
        cluster = read_netlist(arguments.cluster).get("vis_cluster")
        if tile is None or cluster is None:
            raise ChainError("a netlist lacks its level's module")

        print("scan_chains: tracing the tile's chains", flush=True)
        tile_chains = trace_level(Level(tile, repeaters, set()), {})
        block_chains = {"vis_tile": {chain.index: (chain.length, chain.inverted) for chain in tile_chains}}
        print("scan_chains: tracing the cluster's chains", flush=True)
        cluster_chains = trace_level(Level(cluster, repeaters, {"vis_tile"}), block_chains)
    except (OSError, NetlistError, ChainError) as error:
        print(f"scan_chains: FAIL {error}")
        return 1

    # Every tile copy must sit on chains of the cluster
    copies = {name for name, master in cluster.masters.items() if master == "vis_tile"}
    reached = {}
    for chain in cluster_chains:
        for instance, index in chain.blocks():
            reached.setdefault(instance, set()).add(index)
    for instance in sorted(copies):
        missing = set(range(len(tile_chains))) - reached.get(instance, set())
        if missing:
            print(f"scan_chains: FAIL {instance} chains {sorted(missing)} reach no cluster pin")
            return 1

    # Write the table and the testbench's include
    lengths = [chain.length for chain in cluster_chains]
    if arguments.table:
        with open(arguments.table, "w") as table:
            table.write("chain length inverted through\n")
            for chain in cluster_chains:
                through = " ".join(f"{instance}:{block_index}" for instance, block_index in chain.blocks()) or "top"
                table.write(f"{chain.index} {chain.length} {int(chain.inverted)} {through}\n")
        print(f"scan_chains: wrote {arguments.table}")
    if arguments.include:
        with open(arguments.include, "w") as include:
            include.write("// Chain table of the final netlist, written by scripts/scan_chains.py\n")
            include.write(f"localparam int CHAINS = {len(cluster_chains)};\n")
            include.write(f"localparam int LONGEST = {max(lengths)};\n")
            include.write("localparam int CHAIN_LENGTH [CHAINS] = '{" + ", ".join(str(length) for length in lengths) + "};\n")
            include.write("localparam bit CHAIN_INVERTED [CHAINS] = '{"
                          + ", ".join(str(int(chain.inverted)) for chain in cluster_chains) + "};\n")
        print(f"scan_chains: wrote {arguments.include}")

    # Write the scan descriptions of the hand-off
    if arguments.describe_tile:
        write_description(arguments.describe_tile, "vis_tile", arguments.tile, tile_chains, tile, {})
        print(f"scan_chains: wrote {arguments.describe_tile}")
    if arguments.describe_cluster:
        tile_order = {"vis_tile": (tile, {chain.index: chain for chain in tile_chains})}
        write_description(arguments.describe_cluster, "vis_cluster", arguments.cluster, cluster_chains, cluster, tile_order)
        print(f"scan_chains: wrote {arguments.describe_cluster}")

    top_only = [chain.length for chain in cluster_chains if not chain.blocks()]
    through_tiles = [chain.length for chain in cluster_chains if chain.blocks()]
    latches = sum(chain.latches() for chain in tile_chains) * len(copies) + sum(chain.latches() for chain in cluster_chains)
    print(f"scan_chains: tile chains {len(tile_chains)}, "
          f"{min(chain.length for chain in tile_chains)} to {max(chain.length for chain in tile_chains)} flops")
    print(f"scan_chains: cluster chains {len(cluster_chains)}: {len(through_tiles)} through tiles, "
          f"{len(top_only)} at the top, {min(lengths)} to {max(lengths)} flops, "
          f"{sum(chain.inverted for chain in cluster_chains)} inverting, {latches} lock-up latches")
    print("scan_chains: PASS every scan flop on one chain")
    return 0


if __name__ == "__main__":
    sys.exit(main())
