#!/usr/bin/env python3
# ============================================================================
# spef_opens.py
# Nets whose extracted resistor network is open
# ============================================================================

import argparse
import sys


def read_nets(path):
    names = {}
    nets = []
    section = None
    net = None
    with open(path) as spef:
        for line in spef:
            words = line.split()
            if not words:
                continue
            key = words[0]
            if key == "*NAME_MAP":
                section = "map"
                continue
            if section == "map" and key.startswith("*") and key[1:].isdigit() and len(words) == 2:
                names[key] = words[1]
                continue
            if key == "*D_NET":
                net = {"name": words[1], "pins": [], "edges": []}
                section = None
                continue
            if net is None:
                continue
            if key in ("*CONN", "*CAP", "*RES"):
                section = key
            elif key == "*END":
                nets.append(net)
                net = None
                section = None
            elif section == "*CONN" and key in ("*I", "*P"):
                net["pins"].append(words[1])
            elif section == "*RES" and len(words) >= 4:
                net["edges"].append((words[1], words[2]))
    if net is not None:
        sys.exit(f"{path}: net {net['name']} has no *END")
    return names, nets


def components(pins, edges):
    parent = {}

    def find(node):
        parent.setdefault(node, node)
        while parent[node] != node:
            parent[node] = parent[parent[node]]
            node = parent[node]
        return node

    for a, b in edges:
        parent[find(a)] = find(b)
    return {find(pin) for pin in pins}


def main():
    parser = argparse.ArgumentParser(description="Lists the nets whose extracted resistor network leaves a pin apart")
    parser.add_argument("spef")
    args = parser.parse_args()

    names, nets = read_nets(args.spef)
    if not nets:
        sys.exit(f"{args.spef}: no nets read")
    opens = 0
    for net in nets:
        if len(net["pins"]) < 2:
            continue
        if len(components(net["pins"], net["edges"])) > 1:
            print(names.get(net["name"], net["name"]))
            opens += 1
    print(f"{opens} of {len(nets)} nets open", file=sys.stderr)


if __name__ == "__main__":
    main()
