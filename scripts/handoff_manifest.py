#!/usr/bin/env python3
"""Write the hand-off manifest: release, commit, runs, what changed for integration, file sums."""

import argparse
import hashlib
import pathlib
import subprocess
import sys


def section(text, title):
    lines = text.splitlines()
    for index, line in enumerate(lines[:-1]):
        if line.strip() == title and set(lines[index + 1].strip()) == {"-"}:
            body = []
            for later, following in enumerate(lines[index + 2:], index + 2):
                next_line = lines[later + 1] if later + 1 < len(lines) else ""
                if following.strip() and next_line.strip() and set(next_line.strip()) <= set("-=~") \
                        and len(next_line.strip()) >= len(following.strip()):
                    break
                body.append(following)
            return "\n".join(body).strip()
    return None


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--handoff", required=True)
    parser.add_argument("--release", required=True)
    parser.add_argument("--runs", required=True)
    parser.add_argument("--notes", required=True, help="integration notes, reStructuredText")
    parser.add_argument("--section", required=True, help="title of the section that lists the changes")
    parser.add_argument("--out", required=True)
    args = parser.parse_args()

    notes = pathlib.Path(args.notes).read_text()
    changes = section(notes, args.section)
    if not changes:
        print(f"FAIL  no section \"{args.section}\" in {args.notes}")
        return 1

    commit = subprocess.run(["git", "rev-parse", "--short", "HEAD"], capture_output=True, text=True)
    if commit.returncode != 0:
        print("FAIL  cannot read the commit: " + commit.stderr.strip())
        return 1
    # The record and the pictures are written by the release run itself, after the layouts.
    dirty = subprocess.run(["git", "status", "--porcelain", "--untracked-files=no", "--", ".",
                            ":(exclude)runs/signoff.csv", ":(exclude)doc/images"], capture_output=True, text=True)

    root = pathlib.Path(args.handoff)
    files = sorted(path for level in ("ce_slice", "ce_top") for path in (root / level).glob("*") if path.is_file())
    if not files:
        print(f"FAIL  no hand-off files under {root}")
        return 1

    out = [f"Warminster-CE hand-off, release {args.release}",
           "",
           f"Commit: {commit.stdout.strip()}" + (" (with uncommitted changes)" if dirty.stdout.strip() else ""),
           f"Layouts: {args.runs}",
           "",
           f"{args.section}:",
           "",
           changes,
           "",
           "Files (SHA-256, bytes):",
           ""]
    for path in files:
        digest = hashlib.sha256(path.read_bytes()).hexdigest()
        out.append(f"{digest}  {path.relative_to(root)}  {path.stat().st_size}")
    pathlib.Path(args.out).write_text("\n".join(out) + "\n")
    print(f"manifest: {len(files)} files, release {args.release}, commit {commit.stdout.strip()}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
