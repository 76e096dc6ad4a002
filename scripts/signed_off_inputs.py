#!/usr/bin/env python3
# =============================================================================
# signed_off_inputs.py : layout files against the last sign-off run
# =============================================================================

import argparse
import hashlib
import json
import sys
from pathlib import Path

PROJECT = Path(__file__).resolve().parent.parent


def digest(path):
    sha = hashlib.sha256()
    with open(path, "rb") as handle:
        for block in iter(lambda: handle.read(1 << 20), b""):
            sha.update(block)
    return sha.hexdigest()


def main():
    parser = argparse.ArgumentParser(
        description="Check that the build's layout files and the named constraints are the ones that the "
                    "sign-off run recorded in its report.")
    parser.add_argument("--report", required=True, help="report.json of the sign-off run")
    parser.add_argument("--build", required=True, help="build folder that stands for build/ in the report")
    parser.add_argument("files", nargs="*", help="further inputs of the report, relative to the project")
    args = parser.parse_args()

    try:
        report = json.loads(Path(args.report).read_text())
        inputs = report["inputs"]
        verdict = report["verdict"]
    except (OSError, ValueError, KeyError) as error:
        sys.exit(f"signed_off_inputs.py: cannot read {args.report}: {error}")

    # Everything that the run read from the build folder, and the files named
    wanted = [key for key in inputs if key.startswith("build/")] + args.files
    if not any(key.startswith("build/") for key in wanted):
        sys.exit(f"signed_off_inputs.py: {args.report} lists no input under build/")
    misses = 0
    for key in wanted:
        path = Path(args.build) / key[len("build/"):] if key.startswith("build/") else PROJECT / key
        if key not in inputs:
            print(f"MISS  {key}: not among the inputs of the sign-off run")
            misses += 1
        elif not path.is_file():
            print(f"MISS  {key}: {path} is missing")
            misses += 1
        elif digest(path) != inputs[key]:
            print(f"MISS  {key}: {path} differs from the file that was signed off")
            misses += 1
        else:
            print(f"same  {key}")
    print(f"sign-off verdict {verdict}, {misses} misses")
    return 1 if misses else 0


if __name__ == "__main__":
    sys.exit(main())
