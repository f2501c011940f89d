#!/usr/bin/env python3
# ============================================================
# stamp.py
# Content stamp of a stage's inputs
# ============================================================

import argparse
import hashlib
from pathlib import Path


def main():
    parser = argparse.ArgumentParser(description="Rewrites the stamp only when the inputs' content changes, "
                                                 "so that make reruns a stage on content and not on file times.")
    parser.add_argument("stamp")
    parser.add_argument("inputs", nargs="*", help="files, or text:WORDS for settings and versions")
    args = parser.parse_args()

    lines = []
    for item in args.inputs:
        if item.startswith("text:"):
            lines.append(f"{hashlib.sha256(item[5:].encode()).hexdigest()}  {item[:60]}")
        elif Path(item).is_file():
            lines.append(f"{hashlib.sha256(Path(item).read_bytes()).hexdigest()}  {item}")
        else:
            raise SystemExit(f"stamp.py: {item} is missing")

    stamp = Path(args.stamp)
    text = "\n".join(lines) + "\n"
    if not stamp.is_file() or stamp.read_text() != text:
        # The stage's mark goes with the old stamp, so that a stage that
        # fails after its inputs changed is not taken as done
        stamp.with_suffix(".done").unlink(missing_ok=True)
        stamp.parent.mkdir(parents=True, exist_ok=True)
        stamp.write_text(text)


if __name__ == "__main__":
    main()
