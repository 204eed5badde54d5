#!/usr/bin/env python3
"""Compare the re-released partition case window with release 1.1's, record by record."""

import argparse
import os
import re
import subprocess
import sys

ROOT = os.path.dirname(os.path.dirname(os.path.dirname(os.path.abspath(__file__))))
RELEASED = os.path.join(ROOT, "tests", "cases", "evb_group", "window.txt")
RERELEASED = os.path.join(ROOT, "eco", "span", "cases", "window.txt")
LIST = os.path.join(ROOT, "eco", "span", "window_records.txt")
PROBE = ["model/span_probe.py", "--span", "16383", "--rule", "hold", "--show", "100"]

# Record codes of the partition testbench's case files
CODES = {"F", "Q", "S", "W", "B", "I", "O", "Y", "R", "X", "L", "P", "V", "Z", "U", "A", "H", "M", "N", "T",
         "KF", "KW", "J", "D", "PG", "G", "E"}

LIST_TITLE = [
    "# Records of the partition case window that the span limit changes, by line in the file (the",
    "# title line is line 1), each with its record in release 1.1 and in release 1.2. Written by",
    "# eco/span/compare_window.py --write from the output of "
    "python3 %s; do not edit." % " ".join(PROBE),
]


def fail(message):
    print("compare_window: FAIL, %s" % message)
    sys.exit(1)


def read_lines(path):
    if not os.path.isfile(path):
        fail("%s is missing" % os.path.relpath(path))
    try:
        with open(path) as handle:
            return handle.read().splitlines()
    except (OSError, UnicodeDecodeError) as error:
        fail("%s cannot be read: %s" % (os.path.relpath(path), error))


def read_case(path):
    """Records and comment lines, each as (line, text)."""
    records = []
    comments = []
    for number, text in enumerate(read_lines(path), 1):
        if text.startswith("#"):
            comments.append((number, text))
            continue
        words = text.split()
        if not words or words[0] not in CODES:
            fail("%s:%d: not a case record: %r" % (os.path.relpath(path), number, text[:60]))
        records.append((number, text))
    if not records or records[-1][1] != "E":
        fail("%s does not end with its end record" % os.path.relpath(path))
    return records, comments


def read_list(path):
    """Listed records: line -> (released text, re-released text)."""
    path = os.path.relpath(path)
    listed = {}
    for number, text in enumerate(read_lines(path), 1):
        if text.startswith("#"):
            continue
        match = re.match(r"^(\d+) (released|span) (.+)$", text)
        if not match:
            fail("%s:%d: not a listed record" % (path, number))
        row, side, record = int(match.group(1)), match.group(2), match.group(3)
        entry = listed.setdefault(row, {})
        if side in entry:
            fail("%s:%d: line %d listed twice as %s" % (path, number, row, side))
        entry[side] = record
    for row, entry in listed.items():
        if set(entry) != {"released", "span"}:
            fail("%s: line %d lacks its %s record" % (path, row, "span" if "released" in entry else "released"))
    if not listed:
        fail("%s lists no record" % path)
    return {row: (entry["released"], entry["span"]) for row, entry in listed.items()}


def write_list(path):
    """Run the probe on release 1.1's model and generators and list what it changes in window."""
    result = subprocess.run([sys.executable] + PROBE + ["--out", os.path.join("build", "span_probe")],
                            cwd=ROOT, capture_output=True, text=True)
    output = result.stdout.splitlines()
    files = [line for line in output if re.match(r"^\S+/\S+\.\S+: ", line)]
    if result.returncode != 1 or len(files) != 1 or not files[0].startswith("evb_group/window.txt: "):
        fail("the probe should change only evb_group/window.txt, it says: %s" % (files or result.stderr.strip()))
    expected = int(re.match(r"^evb_group/window.txt: (\d+) records differ", files[0]).group(1))
    rows = {}
    for line in output:
        match = re.match(r"^\s+(\d+) (released|with span): (.*)$", line)
        if match:
            rows.setdefault(int(match.group(1)), {})[match.group(2)] = match.group(3)
    if len(rows) != expected:
        fail("the probe printed %d of the %d differing records" % (len(rows), expected))
    with open(path, "w") as handle:
        handle.write("\n".join(LIST_TITLE) + "\n")
        for row in sorted(rows):
            handle.write("%d released %s\n" % (row, rows[row]["released"]))
            handle.write("%d span %s\n" % (row, rows[row]["with span"]))
    print("compare_window: %d records listed in %s" % (expected, os.path.relpath(path)))


def compare(released_path, rereleased_path, list_path):
    released, released_comments = read_case(released_path)
    rereleased, rereleased_comments = read_case(rereleased_path)
    listed = read_list(list_path)
    released_path = os.path.relpath(released_path)
    rereleased_path = os.path.relpath(rereleased_path)

    print("comment lines: %d in %s (lines %s), %d in %s (lines %s)" % (
        len(released_comments), released_path, ", ".join(str(n) for n, _ in released_comments) or "none",
        len(rereleased_comments), rereleased_path, ", ".join(str(n) for n, _ in rereleased_comments) or "none"))
    for (old_row, old), (new_row, new) in zip(released_comments, rereleased_comments):
        if old != new:
            print("  comment line %d differs:\n    released:    %s\n    re-released: %s" % (old_row, old, new))

    problems = []
    if len(released) != len(rereleased):
        problems.append("%d records in %s, %d in %s" % (len(released), released_path, len(rereleased),
                                                        rereleased_path))
    released_rows = {row for row, _ in released}
    for row in sorted(set(listed) - released_rows):
        problems.append("listed line %d is no record of %s" % (row, released_path))

    differing = 0
    for (old_row, old), (new_row, new) in zip(released, rereleased):
        where = "line %d" % old_row if old_row == new_row else "line %d (%d re-released)" % (old_row, new_row)
        if old != new:
            differing += 1
            if old_row not in listed:
                problems.append("%s differs and is not listed:\n    released:    %s\n    re-released: %s" % (
                    where, old, new))
            elif listed[old_row] != (old, new):
                problems.append("%s differs otherwise than listed:\n    re-released: %s\n    listed:      %s" % (
                    where, new, listed[old_row][1]))
        elif old_row in listed:
            problems.append("%s is listed but does not differ: %s" % (where, old))

    print("records compared: %d, differing: %d, listed: %d" % (min(len(released), len(rereleased)), differing,
                                                               len(listed)))
    for problem in problems:
        print("  " + problem)
    if problems:
        print("compare_window: FAIL, %d record%s outside the list or against it" % (
            len(problems), "" if len(problems) == 1 else "s"))
        return 1
    print("compare_window: PASS, the records that differ are exactly the listed ones")
    return 0


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--released", default=RELEASED)
    parser.add_argument("--rereleased", default=RERELEASED)
    parser.add_argument("--list", default=LIST)
    parser.add_argument("--write", action="store_true", help="write the list from the probe's output, then compare")
    args = parser.parse_args()
    if args.write:
        write_list(args.list)
    return compare(args.released, args.rereleased, args.list)


if __name__ == "__main__":
    sys.exit(main())
