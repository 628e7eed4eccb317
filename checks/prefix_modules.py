#!/usr/bin/env python3
# -----------------------------------------------------------------------------
# prefix_modules.py  Copy of an RTL tree with prefixed module names
# -----------------------------------------------------------------------------

import argparse
import os
import re
import sys

DECLARATION = re.compile(r"^\s*(?:module|package|interface)\s+(?:automatic\s+|static\s+)?(\w+)", re.M)


def declared_names(texts):
    names = set()
    for text in texts.values():
        names.update(DECLARATION.findall(text))
    return names


def prefixed(text, names, prefix):
    pattern = re.compile(r"\b(%s)\b" % "|".join(sorted(map(re.escape, names), key=len, reverse=True)))
    return pattern.sub(lambda match: prefix + match.group(1), text)


def main():
    parser = argparse.ArgumentParser(description="Copy RTL files with every module and package renamed")
    parser.add_argument("--prefix", required=True)
    parser.add_argument("--out", required=True, help="folder of the copy")
    parser.add_argument("--list", help="file list to write, one path a line")
    parser.add_argument("files", nargs="+")
    args = parser.parse_args()

    texts = {}
    for path in args.files:
        with open(path) as handle:
            texts[path] = handle.read()
    names = declared_names(texts)
    if not names:
        print("prefix_modules: no module declared in the sources", file=sys.stderr)
        return 1

    # Kit cells and macros are declared elsewhere, so they keep their names.
    os.makedirs(args.out, exist_ok=True)
    written = []
    for path, text in texts.items():
        target = os.path.join(args.out, args.prefix + os.path.basename(path))
        with open(target, "w") as handle:
            handle.write(prefixed(text, names, args.prefix))
        written.append(target)

    if args.list:
        with open(args.list, "w") as handle:
            handle.write("\n".join(written) + "\n")
    print(f"prefix_modules: {len(names)} names given the prefix {args.prefix} in {len(written)} files")
    return 0


if __name__ == "__main__":
    sys.exit(main())
