#!/usr/bin/env python3
# Scan chains of the final netlists

import argparse
import re
import sys

from netlist import NetlistError, pin_name, read_liberty_cells, read_netlist, repeater_polarity

# The kit's SDFH takes SI while SE is high and gives QN alone, so every flop
# of a chain inverts the shifted bit.
SCAN_FLOP = re.compile(r"^SDFHx[0-9]+_ASAP7_75t_(R|L|SL)$")

# A lock-up latch between two flops passes its D to Q while the launching
# clock is low, so it adds no bit and does not invert.
LOCKUP = re.compile(r"^DLLx[0-9]+_ASAP7_75t_(R|L|SL)$")


class ChainError(Exception):
    pass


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
        """Follow a net through repeaters and lock-up latches to the chain elements that it feeds,
        as (kind, instance, pin, inverted)."""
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
                elif LOCKUP.match(master):
                    if pin == "D":
                        output = self.module.instances[instance].get("Q")
                        if output is not None:
                            pending.append((output, inverted))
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
        """Walk one chain from input bit start; return (length, inverted, flops, blocks)."""
        net = start
        length = 0
        inverted = False
        flops = []
        blocks = []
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
                return length, inverted, flops, blocks
            if kind == "flop":
                flops.append(instance)
                length += 1
                inverted = not inverted
                net = self.module.instances[instance].get("QN")
                if net is None:
                    raise ChainError(f"{self.module.name}: {instance} has no QN net")
            else:
                master = self.module.masters[instance]
                index = pin[1]
                block_length, block_inverted = block_chains[master][index]
                blocks.append((instance, index))
                length += block_length
                inverted ^= block_inverted
                net = self.module.instances[instance].get(("scan_out", index))
                if net is None:
                    raise ChainError(f"{self.module.name}: {instance} has no net on scan_out[{index}]")
            if length > 100000:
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
        length, inverted, flops, blocks = level.trace(f"scan_in[{index}]", f"scan_out[{index}]", block_chains)
        repeated = on_chain.intersection(flops)
        if repeated:
            raise ChainError(f"{level.module.name}: chain {index} passes flops of another chain, such as {sorted(repeated)[0]}")
        on_chain.update(flops)
        chains.append((index, length, inverted, flops, blocks))
    scan_flops = {name for name, master in level.module.masters.items() if SCAN_FLOP.match(master)}
    off_chain = scan_flops - on_chain
    if off_chain:
        raise ChainError(f"{level.module.name}: {len(off_chain)} scan flops are on no chain, such as {sorted(off_chain)[0]}")
    return chains


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--cluster", required=True, help="final netlist of vis_cluster")
    parser.add_argument("--tile", required=True, help="final netlist of vis_tile")
    parser.add_argument("--liberty", nargs="+", required=True, help="Liberty files of the repeater cells")
    parser.add_argument("--table", required=True, help="chain table to write")
    parser.add_argument("--include", required=True, help="SystemVerilog include to write for the testbench")
    arguments = parser.parse_args()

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
        block_chains = {"vis_tile": {index: (length, inverted) for index, length, inverted, _, _ in tile_chains}}
        print("scan_chains: tracing the cluster's chains", flush=True)
        cluster_chains = trace_level(Level(cluster, repeaters, {"vis_tile"}), block_chains)
    except (OSError, NetlistError, ChainError) as error:
        print(f"scan_chains: FAIL {error}")
        return 1

    # Every tile copy must sit on chains of the cluster
    copies = {name for name, master in cluster.masters.items() if master == "vis_tile"}
    reached = {}
    for _, _, _, _, blocks in cluster_chains:
        for instance, index in blocks:
            reached.setdefault(instance, set()).add(index)
    for instance in sorted(copies):
        missing = set(range(len(tile_chains))) - reached.get(instance, set())
        if missing:
            print(f"scan_chains: FAIL {instance} chains {sorted(missing)} reach no cluster pin")
            return 1

    # Write the table and the testbench's include
    with open(arguments.table, "w") as table:
        table.write("chain length inverted through\n")
        for index, length, inverted, flops, blocks in cluster_chains:
            through = " ".join(f"{instance}:{block_index}" for instance, block_index in blocks) or "top"
            table.write(f"{index} {length} {int(inverted)} {through}\n")
    lengths = [length for _, length, _, _, _ in cluster_chains]
    with open(arguments.include, "w") as include:
        include.write("// Chain table of the final netlist, written by scripts/scan_chains.py\n")
        include.write(f"localparam int CHAINS = {len(cluster_chains)};\n")
        include.write(f"localparam int LONGEST = {max(lengths)};\n")
        include.write("localparam int CHAIN_LENGTH [CHAINS] = '{" + ", ".join(str(length) for length in lengths) + "};\n")
        include.write("localparam bit CHAIN_INVERTED [CHAINS] = '{"
                      + ", ".join(str(int(inverted)) for _, _, inverted, _, _ in cluster_chains) + "};\n")

    top_only = [length for _, length, _, _, blocks in cluster_chains if not blocks]
    through_tiles = [length for _, length, _, _, blocks in cluster_chains if blocks]
    print(f"scan_chains: tile chains {len(tile_chains)}, "
          f"{min(length for _, length, _, _, _ in tile_chains)} to {max(length for _, length, _, _, _ in tile_chains)} flops")
    print(f"scan_chains: cluster chains {len(cluster_chains)}: {len(through_tiles)} through tiles, "
          f"{len(top_only)} at the top, {min(lengths)} to {max(lengths)} flops, "
          f"{sum(inverted for _, _, inverted, _, _ in cluster_chains)} inverting")
    print(f"scan_chains: PASS every scan flop on one chain, table in {arguments.table}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
