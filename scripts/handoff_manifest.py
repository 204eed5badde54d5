#!/usr/bin/env python3
# Manifest of the hand-off views: every file with its size, the commit and the final databases
import datetime
import os
import subprocess
import sys


def git(*arguments):
    return subprocess.run(["git", *arguments], capture_output=True, text=True, check=True).stdout


def stamp(path):
    return datetime.datetime.fromtimestamp(os.path.getmtime(path), datetime.timezone.utc).strftime("%Y-%m-%d %H:%M:%S UTC")


def main():
    folder = sys.argv[1]
    finals = dict(argument.split("=", 1) for argument in sys.argv[2:])

    commit = git("rev-parse", "HEAD").strip()
    changed = [line for line in git("status", "--porcelain", "--untracked-files=no").splitlines() if line.strip()]
    state = "dirty, %d tracked files changed" % len(changed) if changed else "clean"

    lines = ["# Hand-off views of Shilka-EVB, written by make handoff", "",
             "commit   %s (%s)" % (commit, state),
             "written  %s" % datetime.datetime.now(datetime.timezone.utc).strftime("%Y-%m-%d %H:%M:%S UTC")]
    for level, final in finals.items():
        lines += ["", "level %s" % level]
        for name in ("6_final.odb", "6_final.gds"):
            path = os.path.join(final, name)
            lines.append("  from %s, %s" % (path, stamp(path)))
        lines += ["", "  %12s  %s" % ("bytes", "file")]
        level_folder = os.path.join(folder, level)
        for name in sorted(os.listdir(level_folder)):
            path = os.path.join(level_folder, name)
            lines.append("  %12d  %s/%s" % (os.path.getsize(path), level, name))

    with open(os.path.join(folder, "MANIFEST"), "w") as handle:
        handle.write("\n".join(lines) + "\n")
    print("\n".join(lines))


if __name__ == "__main__":
    main()
