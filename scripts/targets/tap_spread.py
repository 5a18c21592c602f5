#!/usr/bin/env python3
import argparse
import re

from target import CannotRun, run, verdict

LIMIT = 20.0
TAPS = {"u_slice0", "u_slice1", "u_slice2", "u_slice3", "u_combine", "west", "east"}
CORNERS = ("SS", "FF")
HEADER = ["tap", "gate", "gate", "SS", "gate", "FF", "end", "SS", "end", "FF"]
ROUTED = ("global routes", "extracted")


def read_report(path):
    """The tap report: the parasitics it rests on, then a row a tap with the arrival at its root
    gate's clock pin and at the end of the tap, at SS and FF, then the stage's own spread lines
    and notes. Only arrivals on routed wires count."""
    try:
        lines = open(path).read().splitlines()
    except OSError as error:
        raise CannotRun("%s is missing (%s)" % (path, error.strerror))
    lines = [(number, line) for number, line in enumerate(lines, 1) if line.strip()]
    if not lines or not lines[0][1].startswith("parasitics: "):
        raise CannotRun("%s does not say which parasitics its arrivals rest on" % path)
    parasitics = lines[0][1][len("parasitics: "):].strip()
    if parasitics not in ROUTED:
        raise CannotRun("%s rests on %s, not on routed wires" % (path, parasitics))
    lines = lines[1:]
    if not lines or lines[0][1].split() != HEADER:
        raise CannotRun("%s does not begin with the tap table's header" % path)
    arrivals = {}
    stated = {}
    notes = []
    for number, line in lines[1:]:
        words = line.split()
        spread = re.match(r"tap spread at (\w+): ([-\d.]+) ps", line)
        if spread:
            stated[spread.group(1)] = float(spread.group(2))
        elif line.startswith("note: "):
            notes.append(line[6:])
        elif len(words) == 6:
            try:
                arrivals[words[0]] = {"SS": float(words[2]), "FF": float(words[3])}
            except ValueError:
                raise CannotRun("%s:%d gives no gate arrival in ps: %s" % (path, number, line))
        else:
            raise CannotRun("%s:%d is not understood: %s" % (path, number, line))
    return parasitics, arrivals, stated, notes


def check(path):
    parasitics, arrivals, stated, notes = read_report(path)
    missing = sorted(TAPS - set(arrivals))
    if missing:
        raise CannotRun("%s has no row for the taps %s" % (path, " ".join(missing)))
    for note in notes:
        print("tap report note: %s" % note)
    spreads = {}
    for corner in CORNERS:
        times = {tap: values[corner] for tap, values in arrivals.items()}
        spreads[corner] = max(times.values()) - min(times.values())
        print("taps %s at the root gates' clock pins: %s" % (
            corner, ", ".join("%s %.1f" % (tap, times[tap]) for tap in sorted(times))))
        if corner in stated and abs(stated[corner] - spreads[corner]) > 0.15:
            raise CannotRun("%s states a spread of %.1f ps at %s, and its rows give %.1f" % (
                path, stated[corner], corner, spreads[corner]))
    worst = max(spreads, key=spreads.get)
    figure = "%.1f ps at %s (%s, %s)" % (spreads[worst], worst, " and ".join("%s %.1f" % item for item in sorted(spreads.items())),
                                         parasitics)
    return verdict("tap_spread", figure, "<= %.0f ps" % LIMIT, spreads[worst] <= LIMIT)


def main():
    parser = argparse.ArgumentParser(description="Arrival spread over the taps of the top's H-tree, from its tap report.")
    parser.add_argument("report", nargs="?", default="build/txg_top/htree_taps.rpt")
    arguments = parser.parse_args()
    run("tap_spread", lambda: check(arguments.report))


if __name__ == "__main__":
    main()
