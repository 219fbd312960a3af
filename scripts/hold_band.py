#!/usr/bin/env python3
# usage: python3 scripts/hold_band.py [--limit PS] [--margin PS] LAYOUT SIGNOFF [LAYOUT SIGNOFF ...]
# Each LAYOUT is a list of scripts/hold_band.tcl and each SIGNOFF the sta.tsv of sign-off's
# run of the same mode at FF. A positive difference is the layout tool reading hold better
# than sign-off, which the ECO's hold margin must cover.
import argparse
import statistics
import sys

CLASSES = ("port_to_register", "register_to_register", "register_to_macro",
           "macro_to_register", "scan_shift", "clock_gate_enable", "register_to_port")


class BadInput(Exception):
    pass


def read_lines(path):
    try:
        with open(path) as file:
            return file.read().splitlines()
    except OSError as error:
        raise BadInput(f"cannot read {path}: {error.strerror}")


def read_layout(path):
    ends = {}
    modes = set()
    for number, line in enumerate(read_lines(path), 1):
        try:
            mode, kind, end, start, slack = line.split()
            slack = float(slack)
        except ValueError:
            raise BadInput(f"{path}:{number}: cannot read '{line}'")
        if kind not in CLASSES:
            raise BadInput(f"{path}:{number}: unknown class {kind}")
        modes.add(mode)
        ends[end] = (kind, slack)
    if not ends:
        raise BadInput(f"{path} holds no ends")
    if len(modes) != 1:
        raise BadInput(f"{path} mixes the modes {' '.join(sorted(modes))}")
    return modes.pop(), ends


# sign-off writes seconds scaled to ns, and names with the hierarchy's escapes
def read_signoff(path):
    ends = {}
    worst = None
    for number, line in enumerate(read_lines(path), 1):
        fields = line.split("\t")
        try:
            if fields[0] == "slack" and fields[1] == "min":
                ends[fields[5].replace("\\", "")] = float(fields[4]) * 1000.0
            elif fields[0] == "worst" and fields[1] == "min":
                worst = float(fields[2]) * 1000.0
        except (IndexError, ValueError):
            raise BadInput(f"{path}:{number}: cannot read '{line}'")
    if not ends or worst is None:
        raise BadInput(f"{path} holds no hold slacks")
    return ends, worst


def percentile(values, fraction):
    ordered = sorted(values)
    return ordered[min(len(ordered) - 1, int(fraction * len(ordered)))]


def compare(layout_path, signoff_path, limit):
    mode, layout = read_layout(layout_path)
    signoff, signoff_worst = read_signoff(signoff_path)
    missing = sorted(set(signoff) - set(layout))
    extra = sorted(set(layout) - set(signoff))
    if missing:
        raise BadInput(f"{mode}: {len(missing)} ends of {signoff_path} are missing from {layout_path}, "
                       f"the first {missing[0]}")
    if extra:
        raise BadInput(f"{mode}: {len(extra)} ends of {layout_path} are missing from {signoff_path}, "
                       f"the first {extra[0]}")

    groups = {}
    for end, (kind, slack) in layout.items():
        if signoff[end] < limit:
            groups.setdefault(kind, []).append((slack - signoff[end], signoff[end], end))
    rows = []
    for kind in CLASSES:
        if kind in groups:
            differences = [entry[0] for entry in groups[kind]]
            worst_end = min(groups[kind], key=lambda entry: entry[1])
            rows.append((mode, kind, len(differences), statistics.median(differences),
                         percentile(differences, 0.95), max(differences), worst_end[1], worst_end[0], worst_end[2]))
    return mode, signoff_worst, rows


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--limit", type=float, default=30.0, help="sign-off hold slack under which ends count, ps")
    parser.add_argument("--margin", type=float, help="the ECO's hold margin, ps")
    parser.add_argument("pairs", nargs="+", metavar="LAYOUT SIGNOFF")
    args = parser.parse_args()
    if len(args.pairs) % 2:
        parser.error("the lists come in pairs, the layout tool's and sign-off's")

    failed = False
    print(f"{'mode':6} {'class':21} {'ends':>6} {'median':>7} {'95%':>7} {'worst':>7} "
          f"{'sign-off':>9} {'its diff':>8}  end")
    for layout_path, signoff_path in zip(args.pairs[0::2], args.pairs[1::2]):
        try:
            mode, signoff_worst, rows = compare(layout_path, signoff_path, args.limit)
        except BadInput as error:
            print(f"FAIL {error}")
            failed = True
            continue
        if not rows:
            print(f"FAIL {mode}: no end within {args.limit:g} ps of the target")
            failed = True
        for row in rows:
            print("{:6} {:21} {:6d} {:+7.1f} {:+7.1f} {:+7.1f} {:+9.1f} {:+8.1f}  {}".format(*row))
        print(f"{mode} worst hold at ff at sign-off {signoff_worst:+.1f} ps")
        for row in rows:
            if args.margin is not None and row[5] > args.margin:
                print(f"FAIL {mode} {row[1]}: read up to {row[5]:.1f} ps better than at sign-off, "
                      f"beyond the ECO's hold margin of {args.margin:g} ps")
                failed = True
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main())
