"""Restricts Verilator's SAIF of a window to that window."""

import argparse
import itertools
import re
import sys

ENTRY = re.compile(r"(\s*)(\S+) \(T0 (\d+)\) \(T1 (\d+)\) \(TZ (\d+)\) \(TX (\d+)\) \(TB (\d+)\) \(TC (\d+)\)\)$")


def fail(message):
    sys.exit(f"IDLE POWER FAIL: {message}")


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("window", help="SAIF dumped from the start of the window to its end")
    parser.add_argument("start", help="SAIF of the same build dumped over the window's first picosecond")
    parser.add_argument("output")
    parser.add_argument("--from-ns", type=float, required=True)
    parser.add_argument("--to-ns", type=float, required=True)
    args = parser.parse_args()
    length = round((args.to_ns - args.from_ns) * 1000)

    # Verilator's SAIF counts time from zero and takes every signal as low before the
    # dump begins, so a signal that is high at the start gets a toggle too many. The
    # start file holds exactly those toggles, and is taken off entry by entry.
    entries = 0
    with open(args.window) as window, open(args.start) as start, open(args.output, "w") as output:
        for number, (line, start_line) in enumerate(itertools.zip_longest(window, start), 1):
            if line is None or start_line is None:
                fail(f"{args.window} and {args.start} differ in length")
            if line.startswith("(DURATION"):
                output.write(f"(DURATION {length})\n")
                continue
            match = ENTRY.match(line)
            if not match:
                if line != start_line:
                    fail(f"{args.window}:{number} does not match {args.start}")
                output.write(line)
                continue
            start_match = ENTRY.match(start_line)
            if not start_match or start_match.group(2) != match.group(2):
                fail(f"{args.window}:{number} does not match {args.start}")
            indent, name = match.group(1), match.group(2)
            high, toggles = int(match.group(4)), int(match.group(8))
            start_toggles = int(start_match.group(8))
            if start_toggles > 1 or (start_toggles == 1 and int(start_match.group(4)) == 0):
                fail(f"{name} (line {number}) changes in the first picosecond of the window")
            toggles -= start_toggles
            unknown = int(match.group(5)) + int(match.group(6))
            if toggles < 0 or high + unknown > length:
                fail(f"{name} (line {number}) has {high} ps high and {toggles} toggles in {length} ps")
            output.write(f"{indent}{name} (T0 {length - high - unknown}) (T1 {high}) (TZ {match.group(5)}) "
                         f"(TX {match.group(6)}) (TB {match.group(7)}) (TC {toggles}))\n")
            entries += 1
    if entries == 0:
        fail(f"no activity in {args.window}")
    print(f"{entries} signals over {length} ps")


if __name__ == "__main__":
    main()
