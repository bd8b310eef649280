#!/usr/bin/env python3
"""Endpoint slack margin of a whole sign-off run"""

import argparse
import pathlib
import sys

MODES = ("func", "shift", "capture")
CORNERS = ("SS", "TT", "FF")
FLOP_PINS = ("D", "SI", "SE")


def read_slacks(path):
    rows = []
    with open(path) as stream:
        for number, line in enumerate(stream, 1):
            fields = line.rstrip("\n").split("\t")
            if fields[0] != "slack":
                continue
            if len(fields) != 7:
                sys.exit(f"slack_margin: {path}:{number}: cannot read '{line.strip()}'")
            side, kind, port, slack, endpoint, startpoint = fields[1:]
            rows.append((side, kind, port == "1", float(slack), endpoint, startpoint))
    if not rows:
        sys.exit(f"slack_margin: {path} has no slack rows")
    return rows


def is_flop(endpoint):
    return "/" in endpoint and endpoint.rsplit("/", 1)[1] in FLOP_PINS


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--timing", default="build/signoff/qcmp/timing",
                        help="the timing folder of a whole sign-off run")
    parser.add_argument("--margin-ps", type=float, default=5.0)
    args = parser.parse_args()
    margin = args.margin_ps / 1000.0

    # Count the endpoints near zero slack
    print(f"slack_margin: endpoints with slack below {args.margin_ps:g} ps in {args.timing}")
    print("mode     corner  check  endpoints  below  worst_ns  worst_endpoint")
    flop_rows = []
    for mode in MODES:
        for corner in CORNERS:
            path = pathlib.Path(args.timing) / mode / corner / "sta.tsv"
            if not path.is_file():
                sys.exit(f"slack_margin: no {path}")
            rows = read_slacks(path)
            for check, side in (("setup", "max"), ("hold", "min")):
                chosen = [row for row in rows if row[0] == side]
                if not chosen:
                    sys.exit(f"slack_margin: {path} has no {check} rows")
                worst = min(chosen, key=lambda row: row[3])
                below = sum(1 for row in chosen if row[3] < margin)
                print(f"{mode:8} {corner:7} {check:6} {len(chosen):9}  {below:5}  {worst[3]:8.4f}  {worst[4]}")

                # Keep the worst path that ends on a flop
                flops = [row for row in chosen if row[1] in ("setup", "hold") and not row[2] and is_flop(row[4])]
                if not flops:
                    sys.exit(f"slack_margin: {path} has no {check} path that ends on a flop")
                flop = min(flops, key=lambda row: row[3])
                flop_rows.append((mode, corner, check, flop))

    # List the worst path to a flop
    print("slack_margin: worst path that ends on a flop")
    print("mode     corner  check  slack_ns  endpoint  startpoint")
    for mode, corner, check, row in flop_rows:
        print(f"{mode:8} {corner:7} {check:6} {row[3]:8.4f}  {row[4]}  {row[5]}")


if __name__ == "__main__":
    main()
