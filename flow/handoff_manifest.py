#!/usr/bin/env python3
# ============================================================================
# handoff_manifest.py   Manifest of the hand-off folder
# ============================================================================

import argparse
import hashlib
import json
import sys
from pathlib import Path


def file_digest(path):
    digest = hashlib.sha256()
    with open(path, "rb") as handle:
        for block in iter(lambda: handle.read(1 << 20), b""):
            digest.update(block)
    return digest.hexdigest()


def pairs(items, what):
    found = []
    for item in items:
        name, sep, value = item.partition("=")
        if not sep or not name or not value:
            sys.exit(f"handoff_manifest.py: {what} '{item}' is not NAME=VALUE")
        found.append((name, value))
    return found


# ---------------------------------------------------------------- sign-off
# The verdict, and whether the files that sign-off judged are still the
# ones in the working tree. Judged files that have changed are listed.
def signoff_row(level, report):
    path = Path(report)
    if not path.is_file():
        sys.exit(f"handoff_manifest.py: no sign-off report {report} for {level}")
    try:
        data = json.loads(path.read_text())
        verdict = data["verdict"]
        inputs = data["inputs"]
    except (ValueError, KeyError, TypeError) as error:
        sys.exit(f"handoff_manifest.py: {report} has no verdict and inputs ({error})")
    if not isinstance(verdict, str) or not verdict or not isinstance(inputs, dict):
        sys.exit(f"handoff_manifest.py: {report} has no verdict and inputs")

    judged = sorted(name for name in inputs if name.startswith(("build/", "constraints/")))
    changed = [name for name in judged
               if not Path(name).is_file() or file_digest(name) != inputs[name]]
    row = f"{level:<10} {verdict:<6} {report}  judged files unchanged: {len(judged) - len(changed)} of {len(judged)}"
    if changed:
        row += "  changed: " + " ".join(changed)
    return row, changed


def main():
    parser = argparse.ArgumentParser(description="Write the hand-off folder's manifest.")
    parser.add_argument("folder")
    parser.add_argument("--signoff", action="append", default=[])
    parser.add_argument("--corners", action="append", default=[])
    parser.add_argument("--corner-text", default="")
    args = parser.parse_args()

    folder = Path(args.folder)
    if not folder.is_dir():
        sys.exit(f"handoff_manifest.py: no folder {folder}")
    if not args.signoff:
        sys.exit("handoff_manifest.py: no sign-off report named")

    lines = ["[signoff]"]
    for level, report in pairs(args.signoff, "--signoff"):
        row, changed = signoff_row(level, report)
        lines.append(row)
        if changed:
            print(f"note: {len(changed)} files that sign-off judged for {level} have changed since")

    lines += ["", "[corners]"]
    if args.corners and not args.corner_text:
        sys.exit("handoff_manifest.py: --corners without --corner-text")
    for name in args.corners:
        if not (folder / name).is_file():
            sys.exit(f"handoff_manifest.py: --corners names {name}, which is not in {folder}")
        lines.append(f"{name:<22} {args.corner_text}")

    lines += ["", "[files]"]
    for path in sorted(folder.iterdir()):
        if path.name == "MANIFEST":
            continue
        lines.append(f"{file_digest(path)}  {path.stat().st_size:12d}  {path.name}")

    (folder / "MANIFEST").write_text("\n".join(lines) + "\n")


if __name__ == "__main__":
    main()
