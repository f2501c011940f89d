#!/usr/bin/env python3
# ============================================================
# handoff_manifest.py
# Manifest of the hand-off views with their checksums
# ============================================================

import argparse
import hashlib
import sys
from pathlib import Path

# GDS and netlists are the layout run's own files, the rest is written by
# the hand-off from that run's final databases.
LAYOUT_SUFFIXES = (".gds", ".v")


def sha256(path):
    digest = hashlib.sha256()
    with path.open("rb") as stream:
        for block in iter(lambda: stream.read(1 << 20), b""):
            digest.update(block)
    return digest.hexdigest()


def main():
    parser = argparse.ArgumentParser(description="Manifest of the hand-off views")
    parser.add_argument("--folder", type=Path, required=True)
    parser.add_argument("--run", required=True, help="name of the layout run")
    parser.add_argument("--commit", required=True, help="commit of the layout run")
    parser.add_argument("--handoff-commit", required=True, help="commit that wrote the views")
    parser.add_argument("--release", help="release that the folder holds, named in the heading")
    parser.add_argument("--reused-from", type=Path, help="hand-off folder of the release whose files are reused")
    parser.add_argument("--reused", action="append", default=[], metavar="NAME",
                        help="file copied unchanged from the --reused-from folder")
    parser.add_argument("files", nargs="+", help="file names expected in the folder")
    arguments = parser.parse_args()
    if arguments.reused and not arguments.reused_from:
        parser.error("--reused needs --reused-from")

    rows = []
    problems = []
    for name in arguments.reused + arguments.files:
        path = arguments.folder / name
        if not path.is_file():
            problems.append(f"{path} is missing")
            continue
        size = path.stat().st_size
        if size == 0:
            problems.append(f"{path} is empty")
            continue
        digest = sha256(path)
        if name in arguments.reused:
            source = arguments.reused_from / name
            if not source.is_file():
                problems.append(f"{source} is missing")
                continue
            if sha256(source) != digest:
                problems.append(f"{path} differs from {source}")
                continue
            made_by = f"same as {source.parent.name}/{name}"
        elif name.endswith(LAYOUT_SUFFIXES):
            made_by = f"layout {arguments.run} at {arguments.commit}"
        else:
            made_by = f"handoff at {arguments.handoff_commit} from {arguments.run}"
        rows.append((name, size, digest, made_by))

    for problem in problems:
        print(problem)
    if problems:
        count = len(arguments.reused) + len(arguments.files)
        print(f"handoff manifest: FAIL ({len(problems)} of {count} files missing, empty or changed)")
        return 2

    width = max(len(row[0]) for row in rows)
    title = f"koto_crd {arguments.release} hand-off" if arguments.release else "koto_crd hand-off"
    lines = [f"# {title}, layout {arguments.run} at commit {arguments.commit}, "
             f"views written at commit {arguments.handoff_commit}",
             f"{'file':<{width}}  {'bytes':>11}  {'sha256':<64}  made by"]
    lines += [f"{name:<{width}}  {size:>11}  {digest}  {made_by}" for name, size, digest, made_by in rows]
    (arguments.folder / "manifest.txt").write_text("\n".join(lines) + "\n")
    print("\n".join(lines))
    print(f"handoff manifest: {len(rows)} files")
    return 0


if __name__ == "__main__":
    sys.exit(main())
