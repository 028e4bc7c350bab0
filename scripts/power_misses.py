#!/usr/bin/env python3
"""Verdict of a power summary that flow/power/power_table.py writes: every line that ends in ': MISS' fails unless
the pending list names it. An IR line stands under ir.CONFIGURATION.MODE_CORNER.NET and a stability line under
stability.CONFIGURATION.MODE, where CONFIGURATION is the line's level with the suffix given (the grade's '_g15',
say). A summary without its closing line, a MISS line of another form, or a count of misses that differs from
the closing line's fails."""
import argparse
import re
import sys
from pathlib import Path

IR = re.compile(r"^IR (\S+) (\S+) (\S+) (\S+) .*: (MISS|met)$")
STABILITY = re.compile(r"^STABILITY (\S+) (\S+): .*: (MISS|met)$")
CLOSING = re.compile(r"^POWER TABLES WRITTEN: (\d+) IR misses(?:, [^;]*)?(?:; (\d+) stability misses(?:, .*)?)?$")


def read_pending(path):
    return {line.split()[0] for line in path.read_text().splitlines() if line.strip() and not line.startswith("#")}


def verdicts(lines, suffix, pending):
    """The verdict of each MISS line, and the errors of the summary itself."""
    results, errors = [], []
    counts = {"ir": 0, "stability": 0}
    closing = [CLOSING.match(line) for line in lines if line.startswith("POWER TABLES ")]
    if len(closing) != 1 or closing[0] is None:
        errors.append("the summary has no closing line 'POWER TABLES WRITTEN: N IR misses'")
    for line in lines:
        if not line.endswith(": MISS"):
            continue
        match = IR.match(line)
        if match:
            level, mode, corner, net = match.group(1, 2, 3, 4)
            key = f"ir.{level}{suffix}.{mode}_{corner}.{net}"
            counts["ir"] += 1
        else:
            match = STABILITY.match(line)
            if not match:
                errors.append(f"a MISS line of no known form: {line}")
                continue
            mode, level = match.group(1, 2)
            key = f"stability.{level}{suffix}.{mode}"
            counts["stability"] += 1
        results.append(("OPEN" if key in pending else "FAIL", key, line))
    if closing and closing[0]:
        stated_ir = int(closing[0].group(1))
        stated_stability = int(closing[0].group(2) or 0)
        if stated_ir != counts["ir"]:
            errors.append(f"the closing line states {stated_ir} IR misses and {counts['ir']} lines read MISS")
        if stated_stability != counts["stability"]:
            errors.append(f"the closing line states {stated_stability} stability misses and "
                          f"{counts['stability']} lines read MISS")
    return results, errors


def main(argv=None):
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--summary", required=True, type=Path, help="summary_zero.txt or summary.txt of a power run")
    parser.add_argument("--suffix", default="", help="added to each level's name to give its configuration")
    parser.add_argument("--pending", required=True, type=Path)
    args = parser.parse_args(argv)
    if not args.summary.is_file():
        print(f"FAIL the summary {args.summary} is missing")
        return 1
    results, errors = verdicts(args.summary.read_text().splitlines(), args.suffix, read_pending(args.pending))
    for status, key, line in results:
        print(f"{status} {key}: {line}")
    for error in errors:
        print(f"FAIL {error}")
    failed = errors or any(status == "FAIL" for status, _, _ in results)
    listed = sum(status == "OPEN" for status, _, _ in results)
    print(f"POWER MISSES {'FAIL' if failed else 'PASS'}: {len(results)} misses, {listed} on the pending list")
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main())
