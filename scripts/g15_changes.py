#!/usr/bin/env python3
"""Joins the change reports of a timing ECO's two sessions (setup, then hold) into the changes against the first
session's start: a cell added in the first and resized in the second counts as added, and so on. Fails on a line it
cannot read."""
import argparse
import sys


def read(path):
    entries = []
    with open(path) as f:
        for number, line in enumerate(f, 1):
            words = line.split()
            if not words:
                continue
            if words[0] in ("added", "resized", "removed", "moved") or words[:2] == ["kept", "net"]:
                entries.append(words)
            else:
                sys.exit(f"g15_changes: {path}:{number}: unread line: {line.strip()}")
    return entries


def main():
    ap = argparse.ArgumentParser(description=__doc__)
    ap.add_argument("--first", required=True)
    ap.add_argument("--second", required=True)
    ap.add_argument("--output", required=True)
    args = ap.parse_args()
    first, second = read(args.first), read(args.second)
    added = {w[1]: w[2] for w in first if w[0] == "added"}
    resized = {w[1]: [w[2], w[3]] for w in first if w[0] == "resized"}
    removed = {w[1]: w[2] for w in first if w[0] == "removed"}
    moved = {w[1] for w in first if w[0] == "moved"}
    kept = {w[2] for w in first if w[0] == "kept"}
    for w in second:
        if w[0] == "added":
            added[w[1]] = w[2]
        elif w[0] == "resized":
            if w[1] in added:
                added[w[1]] = w[3]
            elif w[1] in resized:
                resized[w[1]][1] = w[3]
            else:
                resized[w[1]] = [w[2], w[3]]
        elif w[0] == "removed":
            if w[1] in added:
                del added[w[1]]
            else:
                removed[w[1]] = w[2]
                resized.pop(w[1], None)
        elif w[0] == "moved":
            if w[1] not in added:
                moved.add(w[1])
        else:
            kept.add(w[2])
    with open(args.output, "w") as out:
        for name in sorted(added):
            out.write(f"added {name} {added[name]}\n")
        for name in sorted(resized):
            if resized[name][0] != resized[name][1]:
                out.write(f"resized {name} {resized[name][0]} {resized[name][1]}\n")
        for name in sorted(removed):
            out.write(f"removed {name} {removed[name]}\n")
        for name in sorted(moved):
            out.write(f"moved {name}\n")
        for name in sorted(kept):
            out.write(f"kept net {name} rerouted\n")


if __name__ == "__main__":
    main()
