#!/usr/bin/env python3
# ---------------------------------------------------------------------------
# rename_modules.py    Suffix on the modules of one RTL copy
# ---------------------------------------------------------------------------

"""Copy RTL files with a suffix on the modules that they define."""

import argparse
import pathlib
import re
import sys

MODULE = re.compile(r"^\s*module\s+([A-Za-z_]\w*)", re.MULTILINE)


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--suffix", required=True)
    parser.add_argument("--output", required=True, type=pathlib.Path)
    parser.add_argument("files", nargs="+", type=pathlib.Path)
    args = parser.parse_args()

    texts = {path: path.read_text() for path in args.files}
    names = sorted({name for text in texts.values() for name in MODULE.findall(text)})
    if not names:
        sys.exit("rename_modules: FAIL, no module defined in the given files")

    # Declarations and instances begin a statement with the module's name,
    # followed by a parameter list or an instance name
    alternatives = "|".join(re.escape(name) for name in names)
    statement = re.compile(rf"^(\s*(?:module\s+)?)({alternatives})(?=\s*(?:#|\(|;|[A-Za-z_]))", re.MULTILINE)
    anywhere = re.compile(rf"\b({alternatives})\b")

    args.output.mkdir(parents=True, exist_ok=True)
    renamed = 0
    for path, text in texts.items():
        text, count = statement.subn(lambda match: match.group(1) + match.group(2) + args.suffix, text)
        renamed += count

        # A module name left anywhere else (a signal, a string or a
        # hierarchical path) would tie the two copies together or break one
        code = re.sub(r"/\*.*?\*/|//.*", "", text, flags=re.DOTALL)
        left = sorted(set(anywhere.findall(code)))
        if left:
            sys.exit(f"rename_modules: FAIL, {path} names {', '.join(left)} outside a declaration or instance")
        (args.output / path.name).write_text(text)

    print(f"rename_modules: {len(names)} modules of {len(texts)} files renamed with {args.suffix}, "
          f"{renamed} declarations and instances")


if __name__ == "__main__":
    main()
