#!/usr/bin/env python3
# ==============================================================================
# compare_scene_mix.py
# Slack by capturing clock from sessions of one mode and corner against one
# session with every mode and corner, as report_scene_mix.tcl prints them
# ==============================================================================
"""Usage: compare_scene_mix.py ALONE.txt MIXED.txt

Each line reads 'slack MODE CHECK CLOCK SLACK_PS ENDPOINT'. The table gives
each mode, check and clock with both slacks and their difference (mixed
minus alone). The script fails on an unparsed line, an empty file, or a
clock found in one kind of session and not in the other; a difference is
reported, not judged."""

import sys


def read(path):
    figures = {}
    with open(path) as handle:
        for number, line in enumerate(handle, 1):
            fields = line.split()
            if len(fields) != 6 or fields[0] != "slack":
                sys.exit(f"compare_scene_mix: {path}:{number}: unparsed line: {line.rstrip()}")
            key = tuple(fields[1:4])
            if key in figures:
                sys.exit(f"compare_scene_mix: {path}:{number}: {' '.join(key)} given twice")
            try:
                figures[key] = (float(fields[4]), fields[5])
            except ValueError:
                sys.exit(f"compare_scene_mix: {path}:{number}: no slack in: {line.rstrip()}")
    if not figures:
        sys.exit(f"compare_scene_mix: {path} holds no slack")
    return figures


def main():
    if len(sys.argv) != 3:
        sys.exit(__doc__)
    alone = read(sys.argv[1])
    mixed = read(sys.argv[2])
    if set(alone) != set(mixed):
        only = sorted(set(alone) ^ set(mixed))
        sys.exit("compare_scene_mix: clocks timed in one kind of session only: "
                 + ", ".join(" ".join(key) for key in only))
    print(f"{'mode':<10}{'check':<7}{'clock':<16}{'alone ps':>10}{'mixed ps':>10}{'mixed-alone':>13}  endpoint (alone / mixed)")
    largest = (0.0, None)
    for key in sorted(alone):
        (slack_alone, end_alone), (slack_mixed, end_mixed) = alone[key], mixed[key]
        difference = slack_mixed - slack_alone
        if abs(difference) > abs(largest[0]):
            largest = (difference, key)
        ends = end_alone if end_alone == end_mixed else f"{end_alone} / {end_mixed}"
        print(f"{key[0]:<10}{key[1]:<7}{key[2]:<16}{slack_alone:>10.1f}{slack_mixed:>10.1f}{difference:>13.1f}  {ends}")
    where = " ".join(largest[1]) if largest[1] else "none"
    print(f"largest difference: {largest[0]:.1f} ps ({where}) over {len(alone)} figures")


if __name__ == "__main__":
    main()
