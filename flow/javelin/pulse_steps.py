#!/usr/bin/env python3
"""The best set of the clock-switch pulse's threshold steps.

Reads the logs of flow/javelin/pulse_steps.tcl at SS and FF, takes each
step's change of the high pulse at each quadrant pin as measured alone,
adds the changes over every set of steps of the cells that all four pins
share (one twin or none for each cell), and prints the set that lengthens
the shortest pulse most at the worse of the two corners against the
lengthening NEED_SS and NEED_FF that would reach the figures asked for.
The changes are added, not measured together: an estimate.

usage: pulse_steps.py SS_LOG FF_LOG NEED_SS NEED_FF
The short pulse at SS is the low one (period less the longest high pulse),
at FF the high one; the script fails if a log lacks the base line or a step.
"""
import itertools
import re
import sys


def load(path):
    base = None
    steps = {}
    for line in open(path):
        if line.startswith("pulse: base {"):
            base = [tuple(map(float, x.split())) for x in re.findall(r"\{([^}]*)\}", line)]
        match = re.match(r"pulse: swap (\S+) (\S+) -> (\S+): (.*)", line)
        if match:
            values = [tuple(map(float, x.split())) for x in re.findall(r"\{([^}]*)\}", match.group(4))]
            steps[(match.group(1), match.group(3))] = values
    if base is None or len(base) != 4:
        sys.exit(f"pulse_steps: FAIL, no base line for four pins in {path}")
    if not steps:
        sys.exit(f"pulse_steps: FAIL, no step in {path}")
    return base, steps


def main():
    if len(sys.argv) != 5:
        sys.exit(__doc__)
    base_ss, steps_ss = load(sys.argv[1])
    base_ff, steps_ff = load(sys.argv[2])
    need_ss, need_ff = float(sys.argv[3]), float(sys.argv[4])
    if set(steps_ss) != set(steps_ff):
        sys.exit("pulse_steps: FAIL, the two logs hold different steps")
    cells = {}
    for cell, twin in steps_ss:
        if not cell.startswith("qclk_u_quadrant"):
            cells.setdefault(cell, []).append(twin)
    names = sorted(cells)
    best = None
    count = 0
    for choice in itertools.product(*[[None] + cells[name] for name in names]):
        count += 1
        high_ss = [pin[1] for pin in base_ss]
        high_ff = [pin[1] for pin in base_ff]
        for name, twin in zip(names, choice):
            if twin is None:
                continue
            for q in range(4):
                high_ss[q] += steps_ss[(name, twin)][q][1] - base_ss[q][1]
                high_ff[q] += steps_ff[(name, twin)][q][1] - base_ff[q][1]
        # longer low pulse at SS, longer high pulse at FF
        gain_ss = max(pin[1] for pin in base_ss) - max(high_ss)
        gain_ff = min(high_ff) - min(pin[1] for pin in base_ff)
        score = min(gain_ss - need_ss, gain_ff - need_ff)
        if best is None or score > best[0]:
            best = (score, gain_ss, gain_ff, [(n, t) for n, t in zip(names, choice) if t])
    score, gain_ss, gain_ff, steps = best
    print(f"pulse_steps: {len(names)} shared cells, {count} sets")
    print(f"pulse_steps: best set lengthens the pulse by {gain_ss:+.2f} ps at SS and {gain_ff:+.2f} ps at FF"
          f" (needed {need_ss:+.2f} and {need_ff:+.2f})")
    for name, twin in steps:
        print(f"pulse_steps:   {name} -> {twin}")
    print("pulse_steps: " + ("REACHED" if score >= 0 else "NOT REACHED"))


if __name__ == "__main__":
    main()
