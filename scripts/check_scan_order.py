#!/usr/bin/env python3
"""Scan order check: no chain segment ends on a synchronizer's first stage

A segment ends where a lockup latch (D), a partition (scan_in) or the scan output follows.
The clock column holds the clock net, which differs between gated branches of one domain,
so it is reported and not compared.
"""
import argparse
import fnmatch
import sys


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("order", help="scan_chains.txt written by the top's stitcher")
    parser.add_argument("--first-stage", default="*.first_stage*")
    arguments = parser.parse_args()

    chains = {}
    try:
        lines = open(arguments.order).read().splitlines()
    except OSError as error:
        print(f"check_scan_order FAIL: {error}")
        return 1
    for number, line in enumerate(lines, 1):
        if not line.strip() or line.startswith("#"):
            continue
        fields = line.split()
        if len(fields) != 6 or not fields[0].isdigit() or not fields[1].isdigit():
            print(f"check_scan_order FAIL: line {number} not understood: {line}")
            return 1
        chain, position, instance, pin_in, pin_out, clock = fields
        chains.setdefault(int(chain), []).append((int(position), instance, pin_in, clock))
    if not chains:
        print(f"check_scan_order FAIL: no chain in {arguments.order}")
        return 1

    failures = 0
    for chain, elements in sorted(chains.items()):
        elements.sort()
        if [element[0] for element in elements] != list(range(len(elements))):
            print(f"check_scan_order FAIL: chain {chain} positions are not 0 to {len(elements) - 1}")
            failures += 1
            continue
        stages = 0
        for index, (_, instance, _, clock) in enumerate(elements):
            if not fnmatch.fnmatchcase(instance, arguments.first_stage):
                continue
            stages += 1
            following = elements[index + 1] if index + 1 < len(elements) else None
            if following is None:
                print(f"FAIL  chain {chain}: {instance} ends the chain")
                failures += 1
            elif following[2] != "SI":
                print(f"FAIL  chain {chain}: {instance} ({clock}) feeds {following[1]} "
                      f"({following[2]}, {following[3]})")
                failures += 1
        print(f"chain {chain}: {len(elements)} elements, {stages} synchronizer first stages")
    if failures:
        print(f"check_scan_order FAIL: {failures} first stages end a segment")
        return 1
    print("check_scan_order PASS")
    return 0


if __name__ == "__main__":
    sys.exit(main())
