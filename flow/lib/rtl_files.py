#!/usr/bin/env python3
"""Print the RTL files that a top module's hierarchy uses: packages first, then the top, then its submodules.

Usage: rtl_files.py TOP FOLDER
"""
import re
import sys
from pathlib import Path

COMMENT = re.compile(r"//[^\n]*|/\*.*?\*/", re.S)
DEFINITION = re.compile(r"^\s*(module|package)\s+(\w+)", re.M)
WORD = re.compile(r"\b\w+\b")


def main(top, folder):
    texts = {path: COMMENT.sub(" ", path.read_text()) for path in sorted(Path(folder).glob("*.sv"))}
    modules, packages = {}, {}
    for path, text in texts.items():
        for kind, name in DEFINITION.findall(text):
            (modules if kind == "module" else packages)[name] = path
    if top not in modules:
        return 1

    used, order, pending = set(), [], [modules[top]]
    while pending:
        path = pending.pop(0)
        if path in used:
            continue
        used.add(path)
        order.append(path)
        words = set(WORD.findall(texts[path]))
        pending += [modules[name] for name in sorted(words) if name in modules and modules[name] != path]

    def imports(path):
        return {packages[name] for name in set(WORD.findall(texts[path])) if name in packages} - {path}

    needed = set().union(*(imports(path) for path in order))
    ordered_packages = []
    while needed - set(ordered_packages):
        ready = [path for path in sorted(needed - set(ordered_packages)) if imports(path) <= set(ordered_packages)]
        ordered_packages += ready or sorted(needed - set(ordered_packages))
    print(" ".join(str(path) for path in ordered_packages + [path for path in order if path not in needed]))
    return 0


if __name__ == "__main__":
    sys.exit(main(sys.argv[1], sys.argv[2]))
