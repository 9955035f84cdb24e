#!/usr/bin/env python3
# ============================================================================
# cluster_usage.py
# Global route demand of one layer over a region
# ============================================================================

import argparse
import sys

parser = argparse.ArgumentParser(description="Sum a layer's global route guides over a box against its track capacity.")
parser.add_argument("guide", help="route.guide written by global routing")
parser.add_argument("--box", nargs=4, type=float, required=True, metavar=("X1", "Y1", "X2", "Y2"), help="region in um")
parser.add_argument("--layer", default="Metal5")
parser.add_argument("--pitch", type=float, default=0.42, help="track pitch across the preferred direction, in um")
parser.add_argument("--horizontal", action="store_true", help="the layer's preferred direction is horizontal")
args = parser.parse_args()

x1, y1, x2, y2 = (value * 1000 for value in args.box)
demand = 0.0
nets = 0
with open(args.guide) as stream:
    for line in stream:
        words = line.split()
        if len(words) != 5 or words[4] != args.layer:
            continue
        left, bottom, right, top = (float(word) for word in words[:4])
        width, height = min(right, x2) - max(left, x1), min(top, y2) - max(bottom, y1)
        if width <= 0 or height <= 0:
            continue
        # a guide is one track along its long side
        demand += max(width, height) / 1000.0
        nets += 1
if nets == 0:
    sys.exit(f"cluster_usage: FAIL, no {args.layer} guide inside the box")

span = (x2 - x1) / 1000.0 if args.horizontal else (y2 - y1) / 1000.0
across = (y2 - y1) / 1000.0 if args.horizontal else (x2 - x1) / 1000.0
capacity = across / args.pitch * span
print(f"{args.layer} over ({args.box[0]:g}, {args.box[1]:g}) to ({args.box[2]:g}, {args.box[3]:g}) um: "
      f"{demand:,.0f} um of guides against {capacity:,.0f} um of tracks, {100 * demand / capacity:.1f}%")
