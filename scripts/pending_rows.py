#!/usr/bin/env python3
import sys

# Keys with a colon are sign-off's own rows; the rest name an own check by its make target.


def read_results(path):
    results = {}
    with open(path) as stream:
        for number, line in enumerate(stream, 1):
            fields = line.split()
            if not fields:
                continue
            if len(fields) != 2 or not fields[1].isdigit():
                sys.exit(f"pending rows: {path} line {number} is not 'TARGET STATUS': {line.rstrip()}")
            results[fields[0]] = int(fields[1])
    if not results:
        sys.exit(f"pending rows: {path} holds no result")
    return results


def read_rows(path):
    rows = {}
    try:
        stream = open(path)
    except FileNotFoundError:
        return rows
    with stream:
        for number, line in enumerate(stream, 1):
            text = line.strip()
            if not text or text.startswith("#"):
                continue
            key, _, reason = text.partition(" ")
            if ":" in key:
                continue
            if not reason.strip():
                sys.exit(f"pending rows: {path} line {number} names {key} without its figure and cause")
            rows[key] = reason.strip()
    return rows


def main():
    if len(sys.argv) != 3:
        sys.exit("usage: pending_rows.py RESULTS PENDING")
    results = read_results(sys.argv[1])
    rows = read_rows(sys.argv[2])
    faults = 0
    for target, status in sorted(results.items()):
        if status == 0 and target in rows:
            print(f"PENDING FAIL: {target} passed, so its row must be removed")
            faults += 1
        elif status == 0:
            print(f"pass     {target}")
        elif target in rows:
            print(f"pending  {target}: {rows[target]}")
        else:
            print(f"PENDING FAIL: {target} failed and no row of {sys.argv[2]} names it")
            faults += 1
    for key in sorted(set(rows) - set(results)):
        print(f"PENDING FAIL: the row {key} names no own check of this run")
        faults += 1
    sys.exit(1 if faults else 0)


if __name__ == "__main__":
    main()
