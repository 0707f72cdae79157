# =============================================================================
# views_source.py   Views sources against the sign-off report
# =============================================================================

import argparse
import hashlib
import json
import sys


def digest(path):
    hasher = hashlib.sha256()
    with open(path, "rb") as handle:
        for chunk in iter(lambda: handle.read(1 << 20), b""):
            hasher.update(chunk)
    return hasher.hexdigest()


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("report")
    parser.add_argument("files", nargs="+")
    args = parser.parse_args()

    try:
        with open(args.report) as handle:
            report = json.load(handle)
        inputs = report["inputs"]
        verdict = report["verdict"]
    except (OSError, ValueError, KeyError) as error:
        print(f"views source: {args.report} unreadable ({error!r})")
        return 1

    failed = False
    for path in args.files:
        if path not in inputs:
            print(f"views source: {path} was not an input of {args.report}")
            failed = True
            continue
        try:
            equal = digest(path) == inputs[path]
        except OSError as error:
            print(f"views source: {path} unreadable ({error})")
            failed = True
            continue
        print(f"views source: {path} {'is' if equal else 'differs from'} the file that sign-off read")
        failed |= not equal
    print(f"views source: sign-off verdict {verdict}")
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main())
