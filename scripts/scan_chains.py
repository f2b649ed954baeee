#!/usr/bin/env python3

import argparse
import re
import sys

import netlist

PASS_THROUGH = re.compile(r"^(BUF|HB|INV|CKINV)")
INVERTING = re.compile(r"^(INV|CKINV)")
SCAN_FLOP = re.compile(r"^SDF")


def read_report(path):
    chains = {}
    for line in open(path):
        fields = line.split(maxsplit=1)
        if len(fields) == 2:
            chains.setdefault(int(fields[0]), []).append(fields[1].strip().replace("\\", ""))
    return chains


def follow(design, loads, outputs, net, parity):
    """Scan inputs and output ports that a net reaches through buffers and inverters, with the
    number of inversions on the way (mod 2)."""
    flops = []
    ports = []
    seen = set()
    pending = [(net, parity)]
    while pending:
        net, parity = pending.pop()
        if net in seen:
            continue
        seen.add(net)
        ports += [(port, parity) for port in design.ports
                  if design.ports[port] == "output" and design.net(port) == net]
        for instance, pin in loads.get(net, []):
            cell, pins = design.instances[instance]
            if pin in outputs.get(cell, ()):
                continue
            if SCAN_FLOP.match(cell) and pin == "SI":
                flops.append((instance, parity))
            elif PASS_THROUGH.match(cell) and pin == "A":
                inverts = 1 if INVERTING.match(cell) else 0
                pending.append((design.net(pins["Y"]), parity ^ inverts))
    return flops, ports


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--netlist", required=True)
    parser.add_argument("--models", nargs="+", required=True)
    parser.add_argument("--report", help="the layout's chain order, one 'CHAIN FLOP' a line")
    parser.add_argument("--chains", type=int, default=16)
    parser.add_argument("--arguments", required=True, help="plusargs file for the shift bench")
    arguments = parser.parse_args()

    design = netlist.Netlist(arguments.netlist)
    outputs = netlist.output_pins(arguments.models)
    loads = design.loads()
    intended = read_report(arguments.report) if arguments.report else None

    faults = []
    plusargs = []
    for k in range(arguments.chains):
        scan_in = f"scan_in[{k}]"
        scan_out = f"scan_out[{k}]"
        if scan_in not in design.ports or scan_out not in design.ports:
            faults.append(f"chain {k}: no port {scan_in} or {scan_out}")
            continue

        # Each flop inverts once (QN), and each inverter on the way once more.
        order = []
        parity = 0
        net = design.net(scan_in)
        ended = False
        while True:
            flops, ports = follow(design, loads, outputs, net, parity)
            reached = [port_parity for port, port_parity in ports if port == scan_out]
            if len(flops) == 1 and not reached:
                instance, parity = flops[0]
                if instance in order:
                    faults.append(f"chain {k}: loops back to {instance}")
                    break
                order.append(instance)
                cell, pins = design.instances[instance]
                parity ^= 1
                net = design.net(pins["QN"])
                continue
            if len(flops) == 0 and len(reached) == 1:
                parity = reached[0]
                ended = True
            elif len(flops) > 1:
                faults.append(f"chain {k}: forks after {len(order)} flops into "
                              + ", ".join(name for name, _ in flops[:3]))
            elif flops and reached:
                faults.append(f"chain {k}: reaches {scan_out} and {flops[0][0]} after {len(order)} flops")
            else:
                last = order[-1] if order else scan_in
                faults.append(f"chain {k}: ends after {len(order)} flops at {last}, "
                              f"without reaching {scan_out}")
            break

        if intended is not None and ended:
            expected = intended.get(k, [])
            if order != expected:
                position = next((i for i, (a, b) in enumerate(zip(order, expected)) if a != b),
                                min(len(order), len(expected)))
                faults.append(f"chain {k}: differs from the layout's order at flop {position} "
                              f"({len(order)} flops traced, {len(expected)} in the report)")
        if ended:
            print(f"chain {k:2d}: {len(order):4d} flops, scan_out "
                  f"{'inverted' if parity else 'true'}")
            plusargs.append(f"+chain_length_{k}={len(order)} +chain_inverts_{k}={parity}")

    with open(arguments.arguments, "w") as handle:
        handle.write("\n".join(plusargs) + "\n")

    if faults:
        for fault in faults:
            print(fault)
        print(f"{len(faults)} faults in the chains of {arguments.netlist}")
        sys.exit(1)
    print(f"{arguments.chains} chains traced from scan_in to scan_out in {arguments.netlist}")


if __name__ == "__main__":
    main()
