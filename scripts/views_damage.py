# =============================================================================
# views_damage.py   Broken copies of the Liberty and LEF views
# =============================================================================

import argparse
import re
import sys


def group_end(text, start):
    """Index just past the brace group that opens at or after start."""
    depth = 0
    for index in range(text.index("{", start), len(text)):
        if text[index] == "{":
            depth += 1
        elif text[index] == "}":
            depth -= 1
            if depth == 0:
                return index + 1
    raise ValueError("unbalanced braces")


# -----------------------------------------------------------------------------
# Liberty
# -----------------------------------------------------------------------------

def find_pin(text, port):
    match = re.search(r'\n\s*pin\s*\(\s*"?%s"?\s*\)\s*\{' % re.escape(port), text)
    if match is None:
        raise ValueError(f"no pin {port}")
    return match.start(), group_end(text, match.start())


def strip_pin(text, port):
    start, end = find_pin(text, port)
    return text[:start] + text[end:]


def strip_arcs(text, port):
    start, end = find_pin(text, port)
    pin = text[start:end]
    removed = 0
    while True:
        arc = re.search(r"\n\s*timing\s*\(\s*\)\s*\{", pin)
        if arc is None:
            break
        pin = pin[:arc.start()] + pin[group_end(pin, arc.start()):]
        removed += 1
    if not removed:
        raise ValueError(f"pin {port} has no timing group")
    return text[:start] + pin + text[end:], removed


# -----------------------------------------------------------------------------
# LEF
# -----------------------------------------------------------------------------

def strip_lef_pin(text, port):
    match = re.search(r"\n\s*PIN %s\n.*?\n\s*END %s\n" % (re.escape(port), re.escape(port)), text, re.S)
    if match is None:
        raise ValueError(f"no PIN {port}")
    return text[:match.start()] + "\n" + text[match.end():]


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("kind", choices=("liberty-arcs", "liberty-pin", "lef-pin"))
    parser.add_argument("source")
    parser.add_argument("output")
    parser.add_argument("--port", required=True)
    args = parser.parse_args()

    with open(args.source) as handle:
        text = handle.read()
    try:
        if args.kind == "liberty-arcs":
            text, removed = strip_arcs(text, args.port)
            note = f"{removed} timing groups of {args.port} removed"
        elif args.kind == "liberty-pin":
            text = strip_pin(text, args.port)
            note = f"pin {args.port} removed"
        else:
            text = strip_lef_pin(text, args.port)
            note = f"PIN {args.port} removed"
    except ValueError as error:
        print(f"views_damage: {args.source}: {error}")
        return 1
    with open(args.output, "w") as handle:
        handle.write(text)
    print(f"damaged copy {args.output}: {note}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
