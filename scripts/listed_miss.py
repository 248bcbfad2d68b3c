"""Reads the log of one of the project's own checks that failed, and passes only where every failure
it names stands in signoff/pending with the figure that the check measured.

A failure is a line 'FAIL RULE: DETAIL'. Its row in signoff/pending is keyed PREFIX + RULE (a key
without a colon, as the project's own rows are), and must hold the first figure of DETAIL, such as
'64.8%'. The log must also end its report with the check's count of failures (SUMMARY, a regular
expression whose group is that count), equal to the FAIL lines read, so that a check that stopped
early is never taken for a listed miss.

Exit 0 with an OPEN line for each listed failure; exit 1 with a FAIL line otherwise.
"""
import argparse
import re
import sys

FAILURE = re.compile(r"^FAIL ([a-z0-9_]+): (.*)$")
FIGURE = re.compile(r"\d[\d,]*(?:\.\d+)?%?")


def pending_rows(path):
    rows = {}
    with open(path) as pending:
        for line in pending:
            if line.strip() and not line.startswith("#"):
                key, _, reason = line.strip().partition(" ")
                rows[key] = reason.strip()
    return rows


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--pending", default="signoff/pending")
    parser.add_argument("--prefix", required=True)
    parser.add_argument("--summary", required=True)
    parser.add_argument("log")
    args = parser.parse_args()

    with open(args.log) as log:
        lines = [line.rstrip("\n") for line in log]
    failures = [m.groups() for m in map(FAILURE.match, lines) if m]
    counts = [int(m.group(1)) for m in map(re.compile(args.summary).search, lines) if m]
    if not failures:
        print(f"listed miss: FAIL {args.log} names no failure")
        return 1
    if counts != [len(failures)]:
        print(f"listed miss: FAIL {args.log} reports {counts or 'no count of'} failures "
              f"for {len(failures)} FAIL lines")
        return 1

    rows = pending_rows(args.pending)
    unlisted = 0
    for rule, detail in failures:
        key = args.prefix + rule
        figure = FIGURE.search(detail)
        if key not in rows:
            print(f"listed miss: FAIL {rule} ({detail}) has no row {key} in {args.pending}")
            unlisted += 1
        elif figure is None:
            print(f"listed miss: FAIL {rule} ({detail}) gives no figure to hold the row to")
            unlisted += 1
        elif not re.search(r"(?<![\d.,])" + re.escape(figure.group(0)) + r"(?![\d])", rows[key]):
            print(f"listed miss: FAIL {rule} measured {figure.group(0)}, which row {key} does not give")
            unlisted += 1
        else:
            print(f"listed miss: OPEN {key}, {detail}")
    return 1 if unlisted else 0


if __name__ == "__main__":
    sys.exit(main())
