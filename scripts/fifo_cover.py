#!/usr/bin/env python3
"""Beam FIFO cover bound for line-pair starts at any phase between the stations.

Evaluates the bound that the Soroti-RCU plan gives under Beam FIFO cover: the request port sends
strips by their deadlines, so the strip that a station's pixel p needs waits at the store only for
strips due no later than it (of every station) and for at most OUTSTANDING strips that were at the
store when it was queued. Every station starts its lines on the last column of a block (the most
strips due soonest), the others' lines start x pixels before the late station's, and the store is
busy from the first request of the earliest line-pair start. The script prints the least margin in
CLK cycles over pixels p and phases x and exits 1 when a margin is negative.

Usage: fifo_cover.py [--depth N] [--outstanding K]; by default N and K are read from the RTL.
"""
import argparse
import os
import re
import sys

ROOT = os.path.join(os.path.dirname(os.path.abspath(__file__)), "..")

CLK_NS = 8.695
PIXEL = 18                      # CLK cycles a pixel
STRIP = 670.0 / CLK_NS          # a strip of 67 words at one word per 10 ns TILE_CLK
IDLE = 2000.0 / CLK_NS          # the store's answer to an idle request
EFFECT = 43 + 7                 # a fill takes effect, and its pixel reaches the FIFO
FIRST = 10                      # the next line's first request to its pixel 0, least
LATER = 16 * 32 / PIXEL         # a prefetch's third and fourth strips, each 16 steps later
STEP = 2 * 32 / PIXEL           # two ticket steps of rounding, in pixels


def deadlines():
    """Pixels at which each strip of a line falls due, with X0 on the last column of a block."""
    due = [0.0, 0.0, LATER]                          # first block, prefetched in the line before
    due += [1.0, 1.0, 1.0 + LATER, 1.0 + 2 * LATER]  # second block, widened at pixel 0
    for entry in range(65, 4200, 64):                # later blocks, three strips each
        due += [float(entry), float(entry), entry + LATER]
    return sorted(due)


def count(due, pixel):
    """Strips due by a pixel, with the ticket's rounding."""
    return sum(1 for d in due if d <= pixel + STEP)


def margin(depth, outstanding, p, x, due):
    strips = count(due, p) + 3 * count(due, p + x) + outstanding
    finish = IDLE + STRIP * strips + EFFECT
    deadline = PIXEL * (x + depth + p) + FIRST
    return deadline - finish


def rtl_parameter(path, name):
    """An integer parameter's default in an RTL file; an unparsed file stops the check."""
    with open(os.path.join(ROOT, path)) as source:
        found = re.findall(r"parameter\s+int\s+" + name + r"\s*=\s*(\d+)", source.read())
    if len(found) != 1:
        print(f"{name} not found once in {path}")
        print("FAIL")
        sys.exit(1)
    return int(found[0])


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--depth", type=int)
    parser.add_argument("--outstanding", type=int)
    args = parser.parse_args()
    if args.depth is None:
        args.depth = rtl_parameter("rtl/soroti_pkg.sv", "BEAM_FIFO_DEPTH")
    if args.outstanding is None:
        args.outstanding = rtl_parameter("rtl/request_port.sv", "OUTSTANDING")
    due = deadlines()
    worst = None
    for p in range(0, 257):
        for quarter in range(0, 4 * 512 + 1):
            x = quarter / 4.0
            m = margin(args.depth, args.outstanding, p, x, due)
            if worst is None or m < worst[0]:
                worst = (m, p, x)
    m, p, x = worst
    print(f"BEAM_FIFO_DEPTH {args.depth}, {args.outstanding} outstanding: least margin {m:.0f} cycles "
          f"at pixel {p} with the other lines {x:.2f} pixels ahead")
    aligned = min((margin(args.depth, args.outstanding, q, 0.0, due), q) for q in range(0, 257))
    print(f"lines together: least margin {aligned[0]:.0f} cycles at pixel {aligned[1]}")
    if m < 0:
        print("FAIL")
        return 1
    print("PASS")
    return 0


if __name__ == "__main__":
    sys.exit(main())
