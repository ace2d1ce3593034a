"""Traces each scan chain of a flat netlist from scan_in[i] to scan_out[i]."""

import argparse
import os
import sys
from collections import defaultdict

sys.path.insert(0, os.path.join(os.path.dirname(os.path.abspath(__file__)), "..", "..", "scripts"))
from gate_netlist import Netlist  # noqa: E402


def is_scan_flop(cell):
    return cell.startswith("sg13g2_sdf")


def is_buffer(cell):
    return cell.startswith(("sg13g2_buf_", "sg13g2_dlygate"))


def is_inverter(cell):
    return cell.startswith("sg13g2_inv_")


def trace(netlist, chains):
    loads = defaultdict(list)
    for name, (cell, pins) in netlist.instances.items():
        for pin, net in pins.items():
            if is_scan_flop(cell) and pin == "SCD" or (is_buffer(cell) or is_inverter(cell)) and pin == "A":
                loads[netlist.net(net)].append((name, cell, pin))
    scan_outputs = {netlist.net(f"scan_out[{chain}]"): chain for chain in range(chains)}

    # Scan inputs and outputs reached from a net through buffers and inverters
    def reach(start):
        found = []
        pending = [(start, 0)]
        seen = set()
        while pending:
            net, inverted = pending.pop()
            if net in seen:
                continue
            seen.add(net)
            if net in scan_outputs:
                found.append(("port", scan_outputs[net], inverted))
            for name, cell, pin in loads[net]:
                if is_scan_flop(cell):
                    found.append(("flop", name, inverted))
                else:
                    output = netlist.instances[name][1].get("Y" if is_inverter(cell) else "X")
                    if output is not None:
                        pending.append((netlist.net(output), inverted ^ is_inverter(cell)))
        return found

    results = []
    on_chain = set()
    for chain in range(chains):
        flops = []
        inverted = 0
        net = netlist.net(f"scan_in[{chain}]")
        error = None
        while True:
            found = reach(net)
            where = f"after {flops[-1]}" if flops else "at scan_in"
            if not found:
                error = f"breaks {where}: net {net} reaches no scan input"
                break
            if len(found) > 1:
                error = f"forks {where} into {len(found)} branches"
                break
            kind, target, parity = found[0]
            inverted ^= parity
            if kind == "port":
                if target != chain:
                    error = f"ends on scan_out[{target}]"
                break
            if target in on_chain:
                error = f"reaches {target} a second time"
                break
            flops.append(target)
            on_chain.add(target)
            q_net = netlist.instances[target][1].get("Q")
            if q_net is None:
                error = f"breaks at {target}: Q is open"
                break
            net = netlist.net(q_net)
        results.append((chain, flops, inverted, error))

    off_chain = sorted(name for name, (cell, _) in netlist.instances.items()
                       if is_scan_flop(cell) and name not in on_chain)
    return results, off_chain


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("netlist")
    parser.add_argument("--chains", type=int, default=8)
    parser.add_argument("--plusargs", required=True, help="file for the testbench's chain plusargs")
    parser.add_argument("--members", required=True, help="file listing each chain's flops in shift order")
    args = parser.parse_args()

    netlist = Netlist(args.netlist)
    results, off_chain = trace(netlist, args.chains)

    failed = False
    with open(args.plusargs, "w") as plusargs, open(args.members, "w") as members:
        for chain, flops, inverted, error in results:
            if error:
                failed = True
                print(f"SCAN FAIL chain {chain}: {error} ({len(flops)} flops traced)")
                continue
            print(f"chain {chain}: {len(flops)} flops from scan_in[{chain}] to scan_out[{chain}]"
                  + (", inverted" if inverted else ""))
            plusargs.write(f"+length{chain}={len(flops)} +inverted{chain}={inverted}\n")
            members.writelines(f"{chain} {position} {name}\n" for position, name in enumerate(flops))
    if off_chain:
        failed = True
        print(f"SCAN FAIL: {len(off_chain)} scan flops on no chain, first {off_chain[0]}")
    sys.exit(1 if failed else 0)


if __name__ == "__main__":
    main()
