#!/usr/bin/env python3
# =============================================================================
# positional.py : copy RTL with named struct patterns made positional
# =============================================================================
"""Icarus Verilog 13 cannot parse a named assignment pattern such as
'{head: a, tail: b}. This writes a copy of each source into an output folder
with every such pattern rewritten in the field order of its packed struct,
which is found by matching the set of field names. A pattern that matches no
struct, or structs of different field orders, is an error. Only the copy is changed."""

import re
import sys
from pathlib import Path

STRUCT = re.compile(r"typedef\s+struct\s+packed\s*\{(.*?)\}\s*(\w+)\s*;", re.S)
KEYWORDS = {"logic", "bit", "wire", "reg", "signed", "unsigned"}


def struct_fields(body):
    body = re.sub(r"//[^\n]*", "", body)
    fields = []
    for decl in body.split(";"):
        decl = re.sub(r"\[[^\]]*\]", " ", decl).strip()
        if not decl:
            continue
        names = [n.strip() for n in decl.split(",")]
        # the type sits in front of the first name only
        names[0] = names[0].split()[-1]
        fields += [n for n in names if n and n not in KEYWORDS]
    return fields


def split_top(text):
    """Split on commas at nesting depth zero."""
    parts, depth, start = [], 0, 0
    for i, ch in enumerate(text):
        if ch in "([{":
            depth += 1
        elif ch in ")]}":
            depth -= 1
        elif ch == "," and depth == 0:
            parts.append(text[start:i])
            start = i + 1
    parts.append(text[start:])
    return parts


def closing(text, open_at):
    depth = 0
    for i in range(open_at, len(text)):
        if text[i] == "{":
            depth += 1
        elif text[i] == "}":
            depth -= 1
            if depth == 0:
                return i
    raise ValueError("unbalanced pattern")


def rewrite(text, structs, name):
    out, pos, count = [], 0, 0
    for match in re.finditer(r"'\{\s*(\w+)\s*:", text):
        if match.start() < pos:
            continue
        end = closing(text, match.start() + 1)
        items = {}
        for part in split_top(text[match.start() + 2:end]):
            key, _, value = part.partition(":")
            items[key.strip()] = value.strip()
        hits = [s for s, f in structs.items() if set(f) == set(items)]
        if not hits or any(structs[h] != structs[hits[0]] for h in hits):
            sys.exit(f"{name}: pattern with fields {sorted(items)} matches {hits}")
        ordered = ", ".join(items[f] for f in structs[hits[0]])
        # keep the line numbers of the original
        lines = text.count("\n", match.start(), end)
        out.append(text[pos:match.start()] + "'{" + ordered + "}" + "\n" * lines)
        pos = end + 1
        count += 1
    out.append(text[pos:])
    return "".join(out), count


def main():
    outdir = Path(sys.argv[1])
    sources = [Path(p) for p in sys.argv[2:]]
    structs = {}
    for src in sources:
        for body, sname in STRUCT.findall(src.read_text()):
            structs[sname] = struct_fields(body)
    outdir.mkdir(parents=True, exist_ok=True)
    total = 0
    for src in sources:
        text, count = rewrite(src.read_text(), structs, src.name)
        total += count
        (outdir / src.name).write_text(text)
        print(outdir / src.name)
    print(f"{total} named patterns rewritten", file=sys.stderr)


if __name__ == "__main__":
    main()
