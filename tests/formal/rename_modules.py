#!/usr/bin/env python3
"""Copy SystemVerilog sources with every module that they declare renamed by a suffix.

Both the original and a mutated copy of the RTL can then be elaborated side by side in one
proof. Instances of the renamed modules are renamed too; other cells keep their names.
"""
import argparse
import pathlib
import re
import sys

DECLARATION = re.compile(r"^\s*module\s+(\w+)", re.MULTILINE)


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("sources", nargs="+", type=pathlib.Path)
    parser.add_argument("--suffix", required=True)
    parser.add_argument("-o", "--out", required=True, type=pathlib.Path)
    args = parser.parse_args()

    texts = {path: path.read_text() for path in args.sources}
    names = set()
    for text in texts.values():
        names.update(DECLARATION.findall(text))
    if not names:
        sys.exit("no module declared in the sources")

    # a declaration, or an instance: the name followed by a parameter list or an instance name
    pattern = re.compile(r"\b(" + "|".join(sorted(names, key=len, reverse=True)) + r")\b(?=\s*(#|\w+\s*\(|;|\())")
    args.out.mkdir(parents=True, exist_ok=True)
    for path, text in texts.items():
        # packages and other files without a module are read once, from the original
        if not DECLARATION.search(text):
            continue
        renamed, declared = DECLARATION.subn(lambda match: match.group(0) + args.suffix, text)
        renamed, count = pattern.subn(lambda match: match.group(1) + args.suffix, renamed)
        count += declared
        (args.out / f"{path.stem}{args.suffix}{path.suffix}").write_text(renamed)
        print(f"{path.name}: {count} names renamed")


if __name__ == "__main__":
    main()
