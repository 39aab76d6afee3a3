#!/usr/bin/env python3
# =============================================================================
# plant_fault.py : changed copies of the meter for the mutant run
# =============================================================================
import re
import sys

# name -> (pattern, replacement, what the change does)
FAULTS = {
    "end_reason":  (r"\bEND_GOOD\b", "END_NO_CELL", "frames that ended without a chain are metered"),
    "colour_mode": (r"\.cm\b", ".cf", "colour mode follows the coupling flag"),
    "coupling":    (r"\.cf\b", ".cm", "coupling flag follows the colour mode"),
}


def rename_modules(text, suffix):
    names = re.findall(r"^\s*module\s+(\w+)", text, flags=re.M)
    for name in names:
        text = re.sub(r"^(\s*module\s+)" + name + r"\b", r"\g<1>" + name + suffix, text, flags=re.M)
        text = re.sub(r"^(\s*)" + name + r"(?=\s*#|\s+[A-Za-z_]\w*\s*[(\[])", r"\g<1>" + name + suffix,
                      text, flags=re.M)
    return text, names


def main():
    if len(sys.argv) != 4 or sys.argv[1] not in FAULTS:
        sys.exit("usage: plant_fault.py {%s} SOURCE COPY" % ",".join(FAULTS))
    name, source, copy = sys.argv[1:]
    pattern, replacement, text_of_fault = FAULTS[name]
    with open(source) as f:
        text = f.read()
    text, modules = rename_modules(text, "_" + name)
    if "meter" not in modules:
        sys.exit(f"{name}: no module meter in {source}")
    text, count = re.subn(pattern, replacement, text)
    if count == 0:
        sys.exit(f"{name}: pattern {pattern} not found in {source}, fault not planted")
    with open(copy, "w") as f:
        f.write(text)
    print(f"{name}: {text_of_fault}, {count} places changed")


if __name__ == "__main__":
    main()
