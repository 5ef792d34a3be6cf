#!/usr/bin/env python3
import argparse
import re
import sys

from scan_netlist import NetlistError, Nets, read

FLOP = re.compile(r"^SDF[HL]x")
BUFFER = re.compile(r"^(BUF|HB|CKBUF)")
INVERTER = re.compile(r"^(INV|CKINV)")
LATCH = re.compile(r"^D[HL]Lx")
RESULT = re.compile(r"^CHAIN (\d+) LENGTH (\d+) ZERO_LEVEL (\S+) CHECKED (\d+) ERRORS (\d+) FIRST_ERROR (-?\d+)$")


class ChainError(Exception):
    pass


class Chain:
    def __init__(self, index):
        self.index = index
        self.flops = 0
        self.inversions = 0
        self.latches = 0
        self.members = []
        self.blocks = []
        self.error = None


def next_element(nets, blocks, net, end_bits):
    """The one chain element that the net reaches through buffers, inverters and lockup latches."""
    found = []
    seen = set()
    pending = [(nets.find(net), 0, 0)]
    while pending:
        net, inversions, latches = pending.pop()
        if net in seen:
            continue
        seen.add(net)
        if net in end_bits:
            found.append(("port", end_bits[net], inversions, latches))
        for instance, pin in nets.loads.get(net, []):
            master = instance.master
            if FLOP.match(master) and pin == "SI":
                found.append(("flop", instance, inversions, latches))
            elif master in blocks and pin.startswith("scan_in["):
                found.append(("block", (instance, int(pin[8:-1])), inversions, latches))
            elif pin in ("A", "D"):
                output = instance.pins.get("Q" if pin == "D" else "Y")
                if output is None:
                    continue
                if BUFFER.match(master) and pin == "A":
                    pending.append((nets.find(output), inversions, latches))
                elif INVERTER.match(master) and pin == "A":
                    pending.append((nets.find(output), inversions + 1, latches))
                elif LATCH.match(master) and pin == "D":
                    pending.append((nets.find(output), inversions, latches + 1))
    if not found:
        raise ChainError("ends on no scan input or scan output")
    if len(found) > 1:
        raise ChainError(f"forks into {len(found)} elements")
    return found[0]


def trace(module, blocks, chains):
    nets = Nets(module)
    end_bits = {nets.find(f"scan_out[{index}]"): index for index in range(chains)}
    placed = set()
    result = []
    for index in range(chains):
        chain = Chain(index)
        result.append(chain)
        net = f"scan_in[{index}]"
        try:
            while True:
                kind, element, inversions, latches = next_element(nets, blocks, net, end_bits)
                chain.inversions += inversions
                chain.latches += latches
                if kind == "port":
                    if element != index:
                        raise ChainError(f"ends on scan_out[{element}]")
                    break
                if kind == "flop":
                    if element.name in placed:
                        raise ChainError(f"reaches {element.name} a second time")
                    placed.add(element.name)
                    chain.members.append(element)
                    chain.flops += 1
                    chain.inversions += 1
                    net = element.pins["QN"]
                else:
                    instance, block_chain = element
                    inner = blocks[instance.master][block_chain]
                    if inner.error:
                        raise ChainError(f"passes {instance.name} chain {block_chain}, which is broken")
                    chain.flops += inner.flops
                    chain.inversions += inner.inversions
                    chain.latches += inner.latches
                    chain.blocks.append(f"{instance.name}:{block_chain}")
                    net = instance.pins.get(f"scan_out[{block_chain}]")
                    if net is None:
                        raise ChainError(f"{instance.name} has scan_out[{block_chain}] open")
        except ChainError as error:
            chain.error = f"{error} after {chain.flops} flops"
    # Spare flops stay out of the chains.
    flops = [instance.name for instance in module.instances
             if FLOP.match(instance.master) and not instance.name.startswith("spare_")]
    unchained = [name for name in flops if name not in placed]
    return result, len(flops), unchained


def read_results(path, chains):
    results = {}
    done = False
    with open(path) as handle:
        for line in handle:
            line = line.strip()
            match = RESULT.match(line)
            if match:
                index = int(match.group(1))
                results[index] = (int(match.group(2)), match.group(3), int(match.group(4)), int(match.group(5)),
                                  int(match.group(6)))
            elif line.startswith("SCAN SHIFT DONE"):
                done = True
    if not done:
        raise ChainError(f"{path}: the simulation did not finish")
    missing = [index for index in range(chains) if index not in results]
    if missing:
        raise ChainError(f"{path}: no result for chains {missing[:10]}")
    return results


def main():
    parser = argparse.ArgumentParser(
        description="Traces the scan chains of a netlist and compares them with a scan shift simulation.")
    parser.add_argument("--netlist", required=True)
    parser.add_argument("--top", required=True)
    parser.add_argument("--chains", type=int, required=True)
    parser.add_argument("--block", action="append", default=[], help="netlist of a hardened block")
    parser.add_argument("--block-chains", type=int, default=0)
    parser.add_argument("--max-length", type=int, required=True)
    parser.add_argument("--log", help="output of the scan shift simulation")
    arguments = parser.parse_args()

    failures = []
    blocks = {}
    try:
        for path in arguments.block:
            for name, module in read(path).items():
                chains, flops, unchained = trace(module, {}, arguments.block_chains)
                blocks[name] = chains
                print(f"block {name}: {flops} scan flops in {arguments.block_chains} chains, "
                      f"lengths {sorted(set(chain.flops for chain in chains))}")
                if unchained:
                    failures.append(f"block {name}: {len(unchained)} scan flops on no chain, such as {unchained[0]}")
        modules = read(arguments.netlist)
    except (OSError, NetlistError) as error:
        print(f"SCAN CHAINS FAIL: {error}")
        return 1
    if arguments.top not in modules:
        print(f"SCAN CHAINS FAIL: no module {arguments.top} in {arguments.netlist}")
        return 1
    chains, flops, unchained = trace(modules[arguments.top], blocks, arguments.chains)
    if unchained:
        failures.append(f"{len(unchained)} of the {flops} scan flops of {arguments.top} on no chain, "
                        f"such as {unchained[0]}")

    results = None
    if arguments.log:
        try:
            results = read_results(arguments.log, arguments.chains)
        except (OSError, ChainError) as error:
            failures.append(str(error))

    print(f"{'chain':>5} {'stitched':>8} {'simulated':>9} {'inverted':>8} {'latches':>7} {'checked':>7} "
          f"{'errors':>6}  through")
    for chain in chains:
        simulated = "-"
        checked = "-"
        errors = "-"
        if results:
            length, level, checked, errors, first_error = results[chain.index]
            simulated = length if length else "none"
            if chain.error is None:
                if level not in ("0", "1"):
                    failures.append(f"chain {chain.index}: scan_out is {level} after the flush")
                elif length != chain.flops:
                    failures.append(f"chain {chain.index}: {length} flops simulated, {chain.flops} stitched")
                elif int(level) != chain.inversions % 2:
                    failures.append(f"chain {chain.index}: output {level} after a flush of zeros, "
                                    f"expected {chain.inversions % 2} from {chain.inversions} inversions")
            if not length:
                failures.append(f"chain {chain.index}: the marker never reached scan_out")
            elif errors:
                failures.append(f"chain {chain.index}: {errors} of {checked} bits wrong, "
                                f"the first at edge {first_error}")
        if chain.error:
            failures.append(f"chain {chain.index}: {chain.error}")
        elif chain.flops > arguments.max_length:
            failures.append(f"chain {chain.index}: {chain.flops} flops, over {arguments.max_length}")
        stitched = chain.flops if chain.error is None else "broken"
        through = ",".join(chain.blocks)
        print(f"{chain.index:>5} {stitched:>8} {simulated:>9} {chain.inversions % 2:>8} {chain.latches:>7} "
              f"{checked:>7} {errors:>6}  {through}")

    # Every chain of every block instance must lie on exactly one of the top's chains.
    if blocks:
        used = {}
        for chain in chains:
            for name in chain.blocks:
                used[name] = used.get(name, 0) + 1
        for instance in modules[arguments.top].instances:
            for block_chain in range(arguments.block_chains if instance.master in blocks else 0):
                count = used.get(f"{instance.name}:{block_chain}", 0)
                if count != 1:
                    failures.append(f"{instance.name} chain {block_chain} lies on {count} of the top's chains")
        own = sum(1 for chain in chains if chain.error is None and not chain.blocks)
        print(f"{own} chains of the top's own flops, {len(used)} block chains passed")

    lengths = [chain.flops for chain in chains if chain.error is None]
    total = sum(lengths)
    print(f"{len(chains)} chains, {total} flops, longest {max(lengths) if lengths else 0}")
    for failure in failures:
        print(f"error: {failure}")
    if not arguments.log:
        failures.append("no simulation log given")
    print("SCAN CHAINS " + ("FAIL" if failures else "PASS"))
    return 1 if failures else 0


if __name__ == "__main__":
    sys.exit(main())
