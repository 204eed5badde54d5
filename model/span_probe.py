#!/usr/bin/env python3
"""Which released case records would a span limit on the window base change?

Applies a span limit on R to the reference model in this process only, writes
every partition case and top run again into a scratch folder, and compares
them with tests/cases. The model and the case generators are left as they
are. With no span the written cases must equal tests/cases record for record,
which shows that the comparison starts from the released inputs.

The limit under test: once the partition has compared a walk request, a
header whose count lies more than SPAN above the last compared count C (a
distance (count - C) mod 65,536 from SPAN + 1 to 32,767) does not move R. Two
outcomes for its fragment are tried:

  window  the header is outside the window, whether R is set or not (a window
          drop, R kept)
  keep    the fragment's fate is judged as before, but R is kept

Exit status: 0 when every written case equals tests/cases, 1 when any differs.
"""

import argparse
import filecmp
import os
import sys

HERE = os.path.dirname(os.path.abspath(__file__))
ROOT = os.path.dirname(HERE)
sys.path.insert(0, HERE)

import evb_model as m  # noqa: E402
import gen_cases  # noqa: E402
import gen_top_cases  # noqa: E402


class AnyOutcome:
    """Stands in for a case's expected outcome, so that a changed one is recorded, not raised."""

    def __eq__(self, other):
        return True

    def __ne__(self, other):
        return False


def install(span, rule, log):
    """Patch the model's header admission with the span limit."""
    admit = m.Partition.begin
    in_window = m.Partition.in_window

    def beyond_span(self, count):
        return (span is not None and self.last_request is not None
                and m.below(self.last_request, count)
                and (count - self.last_request) % m.COUNT_MODULUS > span)

    def begin(self, source, count, payload):
        count %= m.COUNT_MODULUS
        before = self.base
        beyond = beyond_span(self, count)
        above = self.base is None or m.below(self.base, count)
        late = self.last_request is not None and not m.below(self.last_request, count)
        if not beyond and rule == "hold" and getattr(self, "span_hold", False) and above and not late:
            m.Partition.in_window = lambda part, value: True
            try:
                outcome = admit(self, source, count, payload)
            finally:
                m.Partition.in_window = in_window
        elif not beyond:
            outcome = admit(self, source, count, payload)
        elif rule in ("window", "hold"):
            if rule == "hold" and above and in_window(self, count):
                self.span_hold = True
            m.Partition.in_window = lambda part, value: False
            try:
                outcome = admit(self, source, count, payload)
            finally:
                m.Partition.in_window = in_window
        else:
            base = self.base
            outcome = admit(self, source, count, payload)
            self.base = base
        if rule == "hold":
            if before is None and late and self.base is not None:
                self.base = None
            if self.base != before:
                self.span_hold = False
        if self.last_request is not None and self.base is not None and self.base != before:
            ahead = (self.base - self.last_request) % m.COUNT_MODULUS
            if ahead < m.HALF_RANGE:
                log["ahead"] = max(log["ahead"], ahead)
            elif before is not None and (before - self.last_request) % m.COUNT_MODULUS < m.HALF_RANGE:
                log["crossings"] += 1
        if beyond:
            log["beyond"] += 1
        return outcome

    m.Partition.begin = begin

    reset = m.Partition.reset

    def reset_hold(self):
        reset(self)
        self.span_hold = False

    m.Partition.reset = reset_hold

    apply_one = gen_cases.Case._apply_one

    def lenient_apply_one(self, source):
        entry = self.unapplied[source][0]
        expect = m.STORED if entry["expect"] is None else entry["expect"]
        entry["expect"] = AnyOutcome()
        outcome = apply_one(self, source)
        if outcome != expect:
            log["fates"].append((self.name, source, entry["count"], expect, outcome))
        return outcome

    gen_cases.Case._apply_one = lenient_apply_one


def differing_lines(released, written):
    with open(released) as handle:
        old = handle.read().splitlines()
    with open(written) as handle:
        new = handle.read().splitlines()
    rows = [i + 1 for i in range(max(len(old), len(new)))
            if i >= len(old) or i >= len(new) or old[i] != new[i]]
    return rows, old, new


def main():
    parser = argparse.ArgumentParser(description=__doc__, formatter_class=argparse.RawDescriptionHelpFormatter)
    parser.add_argument("--span", default="none", help="span limit in counts, or none")
    parser.add_argument("--rule", choices=("window", "keep", "hold"), default="window")
    parser.add_argument("--out", default=os.path.join(ROOT, "build", "span_probe"))
    parser.add_argument("--show", type=int, default=6, help="differing records printed per file")
    args = parser.parse_args()
    span = None if args.span == "none" else int(args.span)

    log = {"ahead": 0, "crossings": 0, "beyond": 0, "fates": []}
    install(span, args.rule, log)
    group_out = os.path.join(args.out, "evb_group")
    top_out = os.path.join(args.out, "shilka_evb")
    os.makedirs(group_out, exist_ok=True)
    os.makedirs(top_out, exist_ok=True)
    gen_cases.OUT_DIR = group_out
    gen_top_cases.FOLDER = top_out
    for make in gen_cases.CASES:
        make().write_file()
    for make in gen_top_cases.RUNS:
        make().write()

    print("span %s, rule %s" % ("none" if span is None else span, args.rule))
    print("headers beyond the span: %d" % log["beyond"])
    print("largest distance of R above the last compared count, below half the count space: %d" % log["ahead"])
    print("moves of R across half the count space from the last compared count: %d" % log["crossings"])
    print("fragment fates changed: %d" % len(log["fates"]))
    for name, source, count, expect, outcome in log["fates"]:
        print("  case %s, source %d, count %d: %s, released %s" % (name, source, count, outcome, expect))
    changed = 0
    for level, folder in (("evb_group", group_out), ("shilka_evb", top_out)):
        released_dir = os.path.join(ROOT, "tests", "cases", level)
        for name in sorted(os.listdir(folder)):
            released = os.path.join(released_dir, name)
            written = os.path.join(folder, name)
            if not os.path.exists(released):
                print("%s/%s: no released file" % (level, name))
                changed += 1
                continue
            if filecmp.cmp(released, written, shallow=False):
                continue
            rows, old, new = differing_lines(released, written)
            changed += 1
            print("%s/%s: %d records differ, first at record %d" % (level, name, len(rows), rows[0]))
            for row in rows[:args.show]:
                print("  %5d released: %s" % (row, old[row - 1] if row <= len(old) else "(none)"))
                print("  %5d with span: %s" % (row, new[row - 1] if row <= len(new) else "(none)"))
    print("files that differ from tests/cases: %d" % changed)
    return 1 if changed else 0


if __name__ == "__main__":
    sys.exit(main())
