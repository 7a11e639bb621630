#!/usr/bin/env python3
"""Sign-off's mutants that fall into the ECO's logic, from one or more draws' mutants.csv.

A mutant counts as in the ECO's logic when it sits on a line that the RTL patch added or changed, or when it names
one of the ECO's new bits (bits 6 to 9 of the interrupt registers, the onset flags).
"""
import argparse
import csv
import re
import sys

NEW_BITS = re.compile(r"(irq_status_q|irq_enable_q|irq_clear|irq_events)\[[6-9]\]|erased_q|bit [6-9] of 10")


def added_lines(patch):
    """Line numbers of added or changed lines in each patched file, by file name."""
    lines = {}
    name = None
    number = 0
    for text in open(patch):
        if text.startswith("+++ "):
            name = text[4:].strip().split("/", 1)[1]
            lines[name] = set()
        elif text.startswith("@@"):
            number = int(re.search(r"\+(\d+)", text).group(1))
        elif name and text.startswith("+"):
            lines[name].add(number)
            number += 1
        elif name and not text.startswith("-"):
            number += 1
    return lines


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("patch")
    parser.add_argument("draws", nargs="+", help="mutants.csv of each draw")
    args = parser.parse_args()
    patched = added_lines(args.patch)
    reached = []
    for draw in args.draws:
        try:
            rows = list(csv.DictReader(open(draw)))
        except OSError as error:
            print(f"FAIL eco mutants: {error}")
            return 1
        if not rows:
            print(f"FAIL eco mutants: no mutant in {draw}")
            return 1
        for row in rows:
            place = re.search(r"(rtl/\w+\.sv):(\d+):", row["change"])
            on_line = place and int(place.group(2)) in patched.get(place.group(1), set())
            if on_line or NEW_BITS.search(row["change"]):
                reached.append((draw, row))
    for draw, row in reached:
        print(f"{row['verdict']:9} {draw}: {row['number']} {row['change'].split('rtl/')[-1]}")
    survived = [row for _, row in reached if row["verdict"] not in ("caught", "proved", "set aside")]
    if not reached:
        print(f"FAIL eco mutants: none of the {len(args.draws)} draws reached the ECO's logic")
        return 1
    if survived:
        print(f"FAIL eco mutants: {len(survived)} of {len(reached)} mutants in the ECO's logic survived")
        return 1
    print(f"PASS eco mutants: {len(reached)} mutants in the ECO's logic over {len(args.draws)} draws, all caught")
    return 0


if __name__ == "__main__":
    sys.exit(main())
