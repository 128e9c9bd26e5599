#!/usr/bin/env python3
"""Steps every receive queue pointer through two wraps and checks that one bit changes per step."""

import pathlib
import re
import sys

RTL = pathlib.Path(__file__).resolve().parents[3] / "rtl" / "dll_rx_queue.sv"


def constant(text, name):
    match = re.search(rf"localparam logic \[6:0\] {name} = 7'(d|b)([0-9_]+);", text)
    if not match:
        raise SystemExit(f"FAIL: {name} not found in {RTL.name}")
    return int(match.group(2).replace("_", ""), 10 if match.group(1) == "d" else 2)


def gray(value):
    return value ^ (value >> 1)


def from_gray(code):
    value = 0
    while code:
        value ^= code
        code >>= 1
    return value


def walk(name, states, encode, decode):
    """Returns the problems found over two wraps of a pointer with the given number of states."""
    problems = []
    codes = [encode(value) for value in range(states)]
    if len(set(codes)) != states:
        problems.append(f"{name}: codes repeat")
    if codes[0] != 0:
        problems.append(f"{name}: pointer 0 is not code 0, the synchronizer reset value")
    for step in range(2 * states):
        now = codes[step % states]
        after = codes[(step + 1) % states]
        if bin(now ^ after).count("1") != 1:
            problems.append(f"{name}: step {step} from {now:07b} to {after:07b}")
        if decode(now) != step % states:
            problems.append(f"{name}: code {now:07b} decodes to {decode(now)}")
    print(f"  {name}: {states} states, {2 * states} steps, {len(problems)} problems")
    return problems


def main():
    text = RTL.read_text()
    offset = constant(text, "POSTED_OFFSET")
    mask = constant(text, "POSTED_MASK")
    print(f"gray check: posted offset {offset}, mask {mask:07b}")

    problems = []
    problems += walk("header queue (64 entries)", 128, gray, from_gray)
    problems += walk("posted half (48 units)", 96, lambda v: gray(v + offset) ^ mask,
                     lambda c: from_gray(c ^ mask) - offset)
    problems += walk("non-posted half (16 units)", 32, gray, from_gray)
    problems += walk("completion half (64 units)", 128, gray, from_gray)

    # a plain Gray code cut at 96 must be caught
    bad = walk("plain Gray cut at 96 (must fail)", 96, gray, from_gray)
    if not bad:
        problems.append("the check passed a sequence whose wrap changes several bits")

    for problem in problems:
        print("  FAIL", problem)
    print("PASS" if not problems else "FAIL")
    return 0 if not problems else 1


if __name__ == "__main__":
    sys.exit(main())
