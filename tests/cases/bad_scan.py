#!/usr/bin/env python3
# ----------------------------------------------------------------------------
# bad_scan.py: gate netlist with one flop cut out of a chain
# ----------------------------------------------------------------------------

import argparse
import re
import sys

INSTANCE = re.compile(r"^\s*(\w+)\s+(\\\S+|\w+)\s*\((.*?)\);", re.M | re.S)
PIN = re.compile(r"\.(\w+)\(\s*(\\\S+ |[^()\s]+)\s*\)")


def main():
    parser = argparse.ArgumentParser(description="Skip the first flop of one scan chain")
    parser.add_argument("netlist")
    parser.add_argument("chain", type=int)
    parser.add_argument("output")
    args = parser.parse_args()

    with open(args.netlist) as file:
        text = file.read()

    # Pins on each net, with the place of the connection in the text
    loads = {}
    pins = {}
    for instance in INSTANCE.finditer(text):
        master, name, body = instance.groups()
        offset = instance.start(3)
        for pin in PIN.finditer(body):
            net = pin.group(2).strip()
            pins[(name, pin.group(1))] = (net, offset + pin.start(2), offset + pin.end(2))
            loads.setdefault(net, []).append((master, name, pin.group(1)))

    # Through port and hold buffers (A to X) to the next SCD pin
    def next_scan_data(net):
        for _ in range(64):
            found = [(name, pin) for master, name, pin in loads.get(net, []) if pin == "SCD"]
            if found:
                return found[0][0]
            buffers = [name for master, name, pin in loads.get(net, [])
                       if pin == "A" and re.search(r"__(buf|clkbuf|dlygate|dlymetal)", master)]
            if len(buffers) != 1 or (buffers[0], "X") not in pins:
                return None
            net = pins[(buffers[0], "X")][0]
        return None

    first = next_scan_data(f"scan_in[{args.chain}]")
    second = next_scan_data(pins[(first, "Q")][0]) if first and (first, "Q") in pins else None
    if first is None or second is None:
        print(f"bad_scan: chain {args.chain} not traced from scan_in[{args.chain}]", file=sys.stderr)
        return 1

    # The second flop takes the first one's scan data, so the chain is one short.
    net, start, end = pins[(second, "SCD")]
    source = pins[(first, "SCD")][0]
    if source.startswith("\\"):
        source += " "
    with open(args.output, "w") as file:
        file.write(text[:start] + source + text[end:])
    print(f"bad_scan: chain {args.chain} skips {first.lstrip(chr(92))}: {second.lstrip(chr(92))}/SCD on {source.strip()}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
