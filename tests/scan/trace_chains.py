#!/usr/bin/env python3
import argparse
import re
import sys

SCAN_FLOP = re.compile(r"^sg13g2_sdfrbp")
BUFFER = re.compile(r"^sg13g2_(buf|dlygate)")
INVERTER = re.compile(r"^sg13g2_inv_")
CLOCK_GATE = re.compile(r"^sg13g2_slgcp")
INSTANCE = re.compile(r"^\s*(\w+)\s+(\\\S+|\w+)\s*\((.*?)\);", re.S | re.M)
PIN = re.compile(r"\.(\w+)\((\\\S+ |[^()]*?)\)")


def plain(name):
    name = name.strip()
    return name[1:] if name.startswith("\\") else name


def read_netlist(path):
    with open(path) as netlist:
        text = netlist.read()
    cells = {}
    drivers = {}
    for match in INSTANCE.finditer(text):
        master, name, body = match.groups()
        if master in ("module", "input", "output", "wire"):
            continue
        name = plain(name)
        pins = {pin: plain(net) for pin, net in PIN.findall(body) if net.strip()}
        cells[name] = (master, pins)
        for pin in ("Q", "Q_N", "X", "Y", "GCLK"):
            if pin in pins:
                drivers.setdefault(pins[pin], []).append((name, pin))
    return cells, drivers


def read_chain_list(path):
    chains = {}
    with open(path) as listing:
        for line in listing:
            fields = line.split()
            if not fields:
                continue
            if fields[0] == "chain":
                current = int(fields[1])
                chains[current] = {"clock": fields[2], "length": int(fields[5]), "flops": []}
            else:
                chains[current]["flops"].append(fields[0])
    return chains


def trace(cells, drivers, chain):
    """Walk back from scan_out[chain] to scan_in[chain] and return the flops, head first."""
    net = f"scan_out[{chain}]"
    flops = []
    inverted = False
    seen = set()
    while True:
        if net == f"scan_in[{chain}]":
            return list(reversed(flops)), inverted, None
        if net in seen:
            return list(reversed(flops)), inverted, f"loop at net {net}"
        seen.add(net)
        found = drivers.get(net, [])
        if len(found) != 1:
            where = f"{len(found)} drivers" if found else "no driver"
            return list(reversed(flops)), inverted, f"net {net} has {where}"
        name, pin = found[0]
        master, pins = cells[name]
        if SCAN_FLOP.match(master):
            flops.append(name)
            inverted ^= pin == "Q_N"
            net = pins.get("SCD")
            if net is None:
                return list(reversed(flops)), inverted, f"{name} has no scan input"
        elif BUFFER.match(master) or INVERTER.match(master):
            inverted ^= bool(INVERTER.match(master))
            net = pins.get("A")
        else:
            return list(reversed(flops)), inverted, f"net {net} comes from {master} {name}"


def clock_of(cells, drivers, flop, known):
    """Follow a flop's clock back to its port, through buffers, inverters and clock gates."""
    net = cells[flop][1].get("CLK")
    inverted = False
    path = []
    while net is not None and net not in known:
        path.append((net, inverted))
        found = drivers.get(net, [])
        if len(found) != 1:
            known[net] = (net if not found else None, False)
            break
        master, pins = cells[found[0][0]]
        if BUFFER.match(master):
            net = pins.get("A")
        elif INVERTER.match(master):
            inverted = not inverted
            net = pins.get("A")
        elif CLOCK_GATE.match(master):
            net = pins.get("CLK")
        else:
            known[net] = (None, False)
            break
    if net is None:
        return None, False
    port, edge = known[net]
    for visited, flipped in path:
        known[visited] = (port, edge ^ (inverted ^ flipped))
    return port, edge ^ inverted


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("netlist")
    parser.add_argument("chain_list")
    parser.add_argument("lengths", help="hex file of chain lengths for the testbench")
    parser.add_argument("--chains", type=int, default=8)
    args = parser.parse_args()

    cells, drivers = read_netlist(args.netlist)
    expected = read_chain_list(args.chain_list)
    failures = 0
    lengths = []
    on_chain = []
    clock_nets = {}

    for chain in range(args.chains):
        flops, inverted, fault = trace(cells, drivers, chain)
        lengths.append(len(flops))
        on_chain.extend(flops)
        want = expected.get(chain)
        status = []
        clocks = [clock_of(cells, drivers, flop, clock_nets) for flop in flops]
        ports = sorted({str(port) for port, _ in clocks})
        falling = [position for position, (_, edge) in enumerate(clocks) if edge]
        if want and ports != [want["clock"]]:
            status.append(f"clocked by {', '.join(ports)}")
        if falling and falling != list(range(len(falling))):
            status.append(f"falling-edge flop at position {falling[-1]} behind a rising one")
        if fault:
            status.append(f"does not reach scan_in[{chain}] ({fault})")
        if inverted:
            status.append("inverts")
        if want is None:
            status.append("missing from the chain list")
        elif flops != want["flops"]:
            if len(flops) != want["length"]:
                status.append(f"length {len(flops)} against {want['length']} listed")
            for position, (got, listed) in enumerate(zip(flops, want["flops"])):
                if got != listed:
                    status.append(f"position {position} holds {got}, listed {listed}")
                    break
        clock = want["clock"] if want else "?"
        head = f", {len(falling)} falling-edge at the head" if falling else ""
        print(f"chain {chain} {clock:8} {len(flops):5} flops{head}  " + ("; ".join(status) or "as listed"))
        failures += bool(status)

    scan_flops = {name for name, (master, _) in cells.items() if SCAN_FLOP.match(master)}
    unchained = scan_flops - set(on_chain)
    if unchained:
        print(f"{len(unchained)} scan flops on no chain, such as {sorted(unchained)[0]}")
        failures += 1
    repeated = len(on_chain) - len(set(on_chain))
    if repeated:
        print(f"{repeated} flops on more than one chain")
        failures += 1

    with open(args.lengths, "w") as out:
        for chain, length in enumerate(lengths):
            out.write(f"{length:08x} // chain {chain}\n")

    print(f"scan trace: {'FAIL' if failures else 'PASS'}, {len(on_chain)} flops on {args.chains} chains")
    return 1 if failures else 0


if __name__ == "__main__":
    sys.exit(main())
