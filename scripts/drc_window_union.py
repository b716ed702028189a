#!/usr/bin/env python3
"""DRC window union"""
import argparse
import collections
import functools
import glob
import multiprocessing
import os
import sys

import klayout.db as db


def window_of(path, pitch_x, pitch_y):
    # Take the grid square that holds the most small shapes; the window's
    # clip keeps every shape near it whole, so large ones reach outside it
    layout = db.Layout()
    layout.read(path)
    top = layout.top_cell()
    score = collections.Counter()
    for layer in layout.layer_indexes():
        shapes = top.begin_shapes_rec(layer)
        while not shapes.at_end():
            box = shapes.shape().dbbox().transformed(shapes.dtrans())
            if box.width() < 3 and box.height() < 3:
                centre = box.center()
                score[(int(centre.x // pitch_x), int(centre.y // pitch_y))] += 1
            shapes.next()
    if not score:
        return None
    return score.most_common(1)[0][0]


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--die", nargs=2, type=float, required=True, metavar=("WIDTH", "HEIGHT"))
    parser.add_argument("--window", type=float, default=10.0)
    parser.add_argument("--goal", type=float, default=90.0)
    parser.add_argument("--jobs", type=int, default=4)
    parser.add_argument("--need", help="windows that must all be judged, one 'column,line' a line")
    parser.add_argument("--undrawn", help="windows that the sampler has never drawn, one 'column,line' a line; "
                        "a needed one of them that no draw judges is listed, not failed")
    parser.add_argument("runs", nargs="+", help="output folders of 'signoff run --only drc'")
    args = parser.parse_args()

    # Split the die as the deck's sampler does: equal squares of at most the window size
    columns = int(-(-args.die[0] // args.window))
    lines = int(-(-args.die[1] // args.window))
    pitch_x, pitch_y = args.die[0] / columns, args.die[1] / lines
    total = columns * lines
    union = set()
    failed = False
    locate = functools.partial(window_of, pitch_x=pitch_x, pitch_y=pitch_y)
    pool = multiprocessing.Pool(args.jobs)
    for run in args.runs:
        files = sorted(glob.glob(os.path.join(run, "drc", "window*.gds")))
        if not files:
            print(f"drc windows: {run}: no window GDS FAIL")
            failed = True
            continue
        windows = set(pool.map(locate, files))
        if None in windows:
            print(f"drc windows: {run}: a window with no shapes FAIL")
            failed = True
        union |= windows - {None}
        print(f"drc windows: {run}: {len(files)} windows, union {len(union)} of {total}")

    share = 100.0 * len(union) / total
    missing = sorted(set((i, j) for i in range(columns) for j in range(lines)) - union)
    print(f"drc windows: union {len(union)} of {total} = {share:.1f}% of the die")
    print("drc windows: not drawn (column, line): " + " ".join(f"{i},{j}" for i, j in missing))
    if share < args.goal:
        print(f"drc windows: under {args.goal:.0f}% FAIL")
        failed = True
    if args.need:
        needed = set()
        for line in open(args.need):
            if line.strip() and not line.startswith("#"):
                column, row = line.split()[0].split(",")
                needed.add((int(column), int(row)))
        if not needed:
            print(f"drc windows: {args.need} lists no window FAIL")
            failed = True
        never = set()
        if args.undrawn:
            for line in open(args.undrawn):
                if line.strip() and not line.startswith("#"):
                    column, row = line.split()[0].split(",")
                    never.add((int(column), int(row)))
            if not never:
                print(f"drc windows: {args.undrawn} lists no window FAIL")
                failed = True
        left = sorted(needed - union)
        print(f"drc windows: {len(needed) - len(left)} of the {len(needed)} windows in {args.need} judged")
        unjudged = [window for window in left if window in never]
        if unjudged:
            print(f"drc windows: {len(unjudged)} not judged, never drawn (column, line): "
                  + " ".join(f"{i},{j}" for i, j in unjudged))
        left = [window for window in left if window not in never]
        if left:
            print("drc windows: not judged (column, line): " + " ".join(f"{i},{j}" for i, j in left) + " FAIL")
            failed = True
    sys.exit(1 if failed else 0)


if __name__ == "__main__":
    main()
