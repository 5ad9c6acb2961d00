#!/usr/bin/env python3
import argparse
import re
import sys
from collections import defaultdict

STATEMENT = re.compile(r"^\s*([A-Za-z_][\w$]*)\s+(\\\S+|[A-Za-z_][\w$]*)\s*\((.*)\)\s*$", re.S)
PIN = re.compile(r"\.(\w+)\(\s*(\{[^}]*\}|\\\S+\s|[^()]*?)\s*\)", re.S)
INSTANCE_INDEX = re.compile(r"\[(\d+)\]$")
BUFFERS = re.compile(r"^(BUF|HB|CKBUF)")
INVERTERS = re.compile(r"^(INV|CKINV)")
SCAN_FLOP = re.compile(r"^SDF")
FLOP = re.compile(r"^(SDF|DFF)")


def net_name(text):
    return text.strip().lstrip("\\")


def bus_bits(pin, value):
    # a concatenation lists the most significant bit first
    nets = [net_name(part) for part in value.strip("{} \n").split(",")]
    return {f"{pin}[{len(nets) - 1 - index}]": net for index, net in enumerate(nets)}


def read_netlist(path, blocks=()):
    cells = {}
    loads = defaultdict(list)
    with open(path) as handle:
        text = handle.read()
    for statement in text.split(";"):
        match = STATEMENT.match(statement)
        if not match or match.group(1) in ("module", "input", "output", "wire", "inout", "assign"):
            continue
        cell, name, body = match.group(1), match.group(2).lstrip("\\"), match.group(3)
        pins = {}
        for pin, value in PIN.findall(body):
            if value.startswith("{"):
                if cell in blocks:
                    pins.update(bus_bits(pin, value))
            else:
                pins[pin] = net_name(value)
        cells[name] = (cell, pins)
        for pin, net in pins.items():
            if pin in ("A", "SI") or (cell in blocks and pin.startswith("scan_in[")):
                loads[net].append((name, pin))
    return cells, loads


def next_stop(net, cells, loads, ports, blocks):
    # through buffers and inverters to scan inputs, blocks' scan inputs and scan ports
    stops = []
    pending = [(net, 0)]
    seen = set()
    while pending:
        current, inverted = pending.pop()
        if current in seen:
            continue
        seen.add(current)
        if current in ports:
            stops.append(("port", current, inverted))
        for name, pin in loads.get(current, []):
            cell, pins = cells[name]
            if pin == "SI" and SCAN_FLOP.match(cell):
                stops.append(("flop", name, inverted))
            elif cell in blocks:
                stops.append(("block", (name, pin), inverted))
            elif pin == "A" and "Y" in pins and BUFFERS.match(cell):
                pending.append((pins["Y"], inverted))
            elif pin == "A" and "Y" in pins and INVERTERS.match(cell):
                pending.append((pins["Y"], inverted ^ 1))
    return stops


def trace(chain, cells, loads, ports, blocks):
    net = f"scan_in[{chain}]"
    flops = []
    on_chain = set()
    entered = []
    inverted = 0
    while True:
        stops = next_stop(net, cells, loads, ports, blocks)
        if len(stops) != 1:
            where = flops[-1] if flops else net
            raise ValueError(f"chain {chain}: {len(stops)} scan loads after {where}")
        kind, name, polarity = stops[0]
        inverted ^= polarity
        if kind == "port":
            if name != f"scan_out[{chain}]":
                raise ValueError(f"chain {chain} ends at {name}")
            return flops, inverted, entered
        if name in on_chain:
            raise ValueError(f"chain {chain} loops at {name}")
        on_chain.add(name)
        if kind == "block":
            # the block's own chain stands in for its flops
            instance, pin = name
            cell, pins = cells[instance]
            block_chain = int(pin[len("scan_in["):-1])
            length, block_inverted = blocks[cell][block_chain]
            entered.append((instance, block_chain))
            flops.extend(f"{instance}/chain{block_chain}/{index}" for index in range(length))
            inverted ^= block_inverted
            net = pins.get(f"scan_out[{block_chain}]")
            if net is None:
                raise ValueError(f"chain {chain}: {instance} has no scan_out[{block_chain}]")
            continue
        flops.append(name)
        inverted ^= 1
        net = cells[name][1].get("QN")
        if net is None:
            raise ValueError(f"chain {chain}: {name} has no QN")


def trace_all(netlist, chains, blocks, report):
    cells, loads = read_netlist(netlist, blocks)
    ports = {f"scan_out[{c}]" for c in range(chains)}

    lengths, inversions, failed = [], [], False
    chained = set()
    entered = {}
    for chain in range(chains):
        try:
            flops, inverted, through = trace(chain, cells, loads, ports, blocks)
        except ValueError as error:
            report(f"error: {error}")
            failed = True
            lengths.append(0)
            inversions.append(0)
            continue
        chained.update(flops)
        lengths.append(len(flops))
        inversions.append(inverted)
        path = "".join(f" through {instance} chain {block_chain}," for instance, block_chain in through)
        report(f"chain {chain}: {len(flops)} flops, {'inverting' if inverted else 'not inverting'},{path} "
               f"{flops[0]} to {flops[-1]}" if flops else f"chain {chain}: no flops")
        for instance, block_chain in through:
            if (instance, block_chain) in entered:
                report(f"error: {instance} chain {block_chain} lies on chains {entered[instance, block_chain]} and {chain}")
                failed = True
            entered[instance, block_chain] = chain

    # each block chain lies on exactly one chain, chain c of instance k on chain k times the block's chains plus c
    for instance, (cell, _) in cells.items():
        if cell not in blocks:
            continue
        for block_chain in range(len(blocks[cell])):
            if (instance, block_chain) not in entered:
                report(f"error: {instance} chain {block_chain} lies on no chain")
                failed = True
                continue
            index = INSTANCE_INDEX.search(instance)
            expected = int(index.group(1)) * len(blocks[cell]) + block_chain if index else None
            if expected is not None and entered[instance, block_chain] != expected:
                report(f"error: {instance} chain {block_chain} lies on chain {entered[instance, block_chain]}, "
                       f"expected {expected}")
                failed = True

    flops = [name for name, (cell, _) in cells.items() if FLOP.match(cell)]
    unchained = [name for name in flops if name not in chained]
    report(f"{len(flops)} flops, {len(flops) - len(unchained)} on chains")
    if unchained and not failed:
        report(f"error: {len(unchained)} flops on no chain, for example {unchained[0]}")
        failed = True
    return lengths, inversions, failed


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("netlist")
    parser.add_argument("--chains", type=int, default=6)
    parser.add_argument("--block", action="append", default=[], metavar="MODULE:NETLIST:CHAINS",
                        help="a hardened block whose own chains are traced in its own netlist")
    parser.add_argument("--include", required=True, help="include file for the testbench")
    args = parser.parse_args()

    blocks = {}
    failed = False
    for block in args.block:
        module, netlist, chains = block.rsplit(":", 2)
        lengths, inversions, block_failed = trace_all(netlist, int(chains), {},
                                                      lambda line, module=module: print(f"{module}: {line}"))
        failed = failed or block_failed
        blocks[module] = list(zip(lengths, inversions))

    lengths, inversions, top_failed = trace_all(args.netlist, args.chains, blocks, print)
    failed = failed or top_failed

    with open(args.include, "w") as handle:
        handle.write(f"localparam int CHAINS = {args.chains};\n")
        handle.write("localparam int CHAIN_LENGTH [CHAINS] = '{%s};\n" % ", ".join(map(str, lengths)))
        handle.write("localparam bit CHAIN_INVERTS [CHAINS] = '{%s};\n" % ", ".join(map(str, inversions)))
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main())
