#!/usr/bin/env python3
# =============================================================================
# plant_fault.py : one known meter-path fault in a copy of the RTL
# =============================================================================
import os
import sys

# name: (file, text, replacement)
FAULTS = {
    "per_class_ignored": ("fwd/classifier.sv",
                          "meter.per_class ? {meter.index[METER_W-1:CLASS_W], c_class} : meter.index",
                          "meter.index"),
    "dei_untagged": ("fwd/classifier.sv",
                     "p_dei         <= outer_tag && in_byte[14][4];",
                     "p_dei         <= in_byte[14][4];"),
    "red_no_copy": ("fwd/admission.sv",
                    "good       <= frame.reason == END_GOOD && !red;",
                    "good       <= frame.reason == END_GOOD;"),
    "yellow_admitted": ("fwd/admission.sv",
                        "passed      = up & ~drop_ttl & ~drop_non_ip & ~over_yellow;",
                        "passed      = up & ~drop_ttl & ~drop_non_ip;"),
    "dei_unmetered": ("fwd/edit_engine.sv",
                      "if (b_rule.dei_mark && b_fields.metered)",
                      "if (b_rule.dei_mark)"),
}


def main():
    if len(sys.argv) != 3 or sys.argv[1] not in FAULTS:
        raise SystemExit(f"usage: plant_fault.py {{{','.join(FAULTS)}}} RTL_COPY")
    name, rtl = sys.argv[1], sys.argv[2]
    path, old, new = FAULTS[name]
    path = os.path.join(rtl, path)
    text = open(path).read()
    if text.count(old) != 1:
        raise SystemExit(f"{name}: {old!r} found {text.count(old)} times in {path}")
    open(path, "w").write(text.replace(old, new))
    print(f"{name} planted in {path}")


if __name__ == "__main__":
    main()
