#!/usr/bin/env python3
"""Nets across the top's channels, corridor and junction from a global route's guides, against the free tracks
of each layer there (usage: track_budget.py GUIDE_FILE)."""
import collections
import sys

if len(sys.argv) != 2:
    sys.exit("usage: track_budget.py GUIDE_FILE")

# Cuts: name, orientation of the cut line, its position and span in um. A vertical line counts the nets that
# cross it on horizontal layers, and a horizontal line those that cross it on vertical layers.
CUTS = [
    ("channel u_part1/u_part0, east end", "vertical", 136.0, (149.04, 160.92)),
    ("over u_part0, mid-height", "horizontal", 234.0, (2.16, 136.08)),
    ("channel u_part1/u_part2", "horizontal", 75.0, (136.08, 147.96)),
    ("channel u_part2/u_part3", "horizontal", 75.0, (281.88, 293.78)),
    ("corridor at the notch corner", "vertical", 214.6, (149.04, 177.12)),
    ("corridor, first M5 strap column east of the notch", "vertical", 215.8, (149.04, 177.12)),
    ("junction into the hub column", "horizontal", 177.2, (136.08, 214.7)),
    ("strip above u_part0, east end", "vertical", 136.0, (307.8, 354.24)),
]
HORIZONTAL = ("M2", "M4", "M6")
VERTICAL = ("M3", "M5", "M7")
# Track pitch, and the share of tracks left after the top's supply straps and the global route's reserve
# (a quarter on M2 and M3, a tenth above). Straps: M5 0.12 um and M6 0.288 um in pairs every 2.16 and 4.32 um,
# M7 0.544 um in pairs every 5.4 um; M2 to M4 carry none.
PITCH = {"M2": 0.036, "M3": 0.036, "M4": 0.048, "M5": 0.048, "M6": 0.064, "M7": 0.064}
FREE = {"M2": 0.75, "M3": 0.75, "M4": 0.90, "M5": 0.90 * (1 - 2 * (0.12 + 0.048) / 2.16),
        "M6": 0.90 * (1 - 2 * (0.288 + 0.064) / 4.32), "M7": 0.90 * (1 - 2 * (0.544 + 0.064) / 5.4)}
# Over a partition only M7 is free: the partition routes up to M6.
BLOCKED_BY_PARTITION = {"over u_part0, mid-height"}
# In a column of an M5 strap pair each rail (every 0.27 um) has a via stack down to M1, whose landing pads
# (0.028 um tall on M2, 0.046 um on M4) take about one track of M2 and one of M4 at each rail. This is an
# estimate from the pads' size; the global router counts its own capacities.
STRAP_COLUMNS = {"corridor, first M5 strap column east of the notch"}
RAIL_PITCH = 0.27
STRAP_COLUMN_FREE = {layer: FREE[layer] * (1 - PITCH[layer] / RAIL_PITCH) if layer in ("M2", "M4")
                     else FREE[layer] for layer in FREE}

crossings = {cut[0]: collections.defaultdict(set) for cut in CUTS}
net = None
boxes = 0
with open(sys.argv[1]) as guides:
    for line in guides:
        words = line.split()
        if len(words) == 1 and words[0] not in "()":
            net = words[0]
            continue
        if len(words) != 5:
            continue
        x1, y1, x2, y2 = (int(value) / 1000.0 for value in words[:4])
        boxes += 1
        layer = words[4]
        for name, orientation, position, (low, high) in CUTS:
            if orientation == "vertical" and layer in HORIZONTAL:
                if x1 < position < x2 and y1 < high and y2 > low:
                    crossings[name][layer].add(net)
            elif orientation == "horizontal" and layer in VERTICAL:
                if y1 < position < y2 and x1 < high and x2 > low:
                    crossings[name][layer].add(net)
if net is None or boxes == 0:
    sys.exit(f"{sys.argv[1]}: no net or no guide box in the guide file")

print(".. list-table::")
print("   :header-rows: 1")
print()
headings = ("place", "span (um)", "layers", "nets across", "free tracks", "use", "busiest layer")
for index, heading in enumerate(headings):
    print(f"   {'*' if index == 0 else ' '} - {heading}")
for name, orientation, position, (low, high) in CUTS:
    layers = HORIZONTAL if orientation == "vertical" else VERTICAL
    if name in BLOCKED_BY_PARTITION:
        layers = ("M7",)
    free = STRAP_COLUMN_FREE if name in STRAP_COLUMNS else FREE
    tracks = {layer: int((high - low) / PITCH[layer] * free[layer]) for layer in layers}
    nets = set()
    for layer in layers:
        nets |= crossings[name][layer]
    busiest = max(layers, key=lambda layer: len(crossings[name][layer]) / tracks[layer])
    print(f"   * - {name}")
    print(f"     - {high - low:.2f}")
    print(f"     - {', '.join(layers)}")
    print(f"     - {len(nets)}")
    print(f"     - {sum(tracks.values())}")
    print(f"     - {100.0 * len(nets) / sum(tracks.values()):.0f}%")
    print(f"     - {busiest}, {100.0 * len(crossings[name][busiest]) / tracks[busiest]:.0f}%")
