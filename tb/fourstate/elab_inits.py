#!/usr/bin/env python3
# =============================================================================
# elab_inits.py : compare memory initial values with the RTL
# =============================================================================
"""Check that the elaborated Verilog gives a memory an initial value exactly
where the RTL does, and that every named table is there as a memory.

A memory that the flow fills without an RTL initial block would start known
in simulation and hide reads of unwritten entries. The RTL side is found by
text: every name assigned inside an initial statement of the module's source.
"""
import argparse
import pathlib
import re
import sys

MODULE = re.compile(r"^module (\\?([A-Za-z_]\w*)\S*?) ?\(")
MEMORY = re.compile(r"^  reg \[\d+:0\] (\S+) +\[(\d+):0\];$")
INITIAL_BLOCK = re.compile(r"^  initial begin$")
INITIAL_LINE = re.compile(r"^  initial (?!begin$)")
ASSIGNED = re.compile(r"(\\?[\w.\[\]$]+?) ?\[[^\]]*\] = ")


def written_memories(path):
    """(instance module, RTL module, memory) -> has an initial value"""
    memories = {}
    module = rtl_module = None
    inside = False
    for line in open(path):
        match = MODULE.match(line)
        if match:
            module, rtl_module = match.group(1), match.group(2)
            continue
        match = MEMORY.match(line)
        if match:
            memories.setdefault((module, rtl_module, match.group(1)), False)
            continue
        if INITIAL_BLOCK.match(line):
            inside = True
            continue
        if inside and line.rstrip() == "  end":
            inside = False
            continue
        if inside or INITIAL_LINE.match(line):
            for name in ASSIGNED.findall(line):
                key = (module, rtl_module, name)
                if key in memories:
                    memories[key] = True
    return memories


def rtl_initialized(files):
    """RTL module -> names assigned in its initial statements"""
    assigned = {}
    for path in files:
        module = None
        block_indent = None
        for line in pathlib.Path(path).read_text().splitlines():
            match = re.match(r"\s*module\s+(\w+)", line)
            if match:
                module = match.group(1)
                assigned.setdefault(module, set())
            if not line.strip() or module is None:
                continue
            indent = len(line) - len(line.lstrip())
            if block_indent is not None and indent <= block_indent:
                block_indent = None
            if re.match(r"\s*initial\b", line):
                block_indent = indent
            if block_indent is not None:
                assigned[module].update(re.findall(r"(\w+)\s*(?:\[[^\]]*\]\s*)*<?=(?!=)", line))
    return assigned


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("verilog", help="Verilog written by flow/elab_rtl.tcl")
    parser.add_argument("--tables", nargs="+", required=True, help="memories that must be present")
    parser.add_argument("--rtl", nargs="+", required=True, help="RTL source files")
    args = parser.parse_args()

    memories = written_memories(args.verilog)
    if not memories:
        sys.exit(f"{args.verilog}: no memory found")
    rtl = rtl_initialized(args.rtl)

    bad = 0
    for table in args.tables:
        found = [key for key in memories if key[2] == table]
        if not found:
            print(f"{table:<12} missing")
            bad += 1
    for (module, rtl_module, name), written in sorted(memories.items()):
        if rtl_module not in rtl:
            print(f"{name:<12} {module}: module not found in the RTL")
            bad += 1
            continue
        # A memory of a generate block is written with its scope, such as \g_lane[0].lane.
        intended = name.lstrip("\\").split(".")[-1] in rtl[rtl_module]
        if name in args.tables or written != intended:
            state = "initial value" if written else "no initial value"
            verdict = "as in the RTL" if written == intended else "unlike the RTL"
            print(f"{name:<12} {rtl_module:<14} {state}, {verdict}")
            bad += written != intended
    print(f"{len(memories)} memories, {bad} errors")
    return 1 if bad else 0


if __name__ == "__main__":
    sys.exit(main())
