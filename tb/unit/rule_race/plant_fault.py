#!/usr/bin/env python3
# =============================================================================
# plant_fault.py : one known fault in a copy of the RTL
# =============================================================================
import os
import sys

# name: (file, [(text, replacement), ...])
FAULTS = {
    "late_rule_read": ("fwd/edit_engine.sv", [
        ("  logic [1:0] a_port;\n", "  logic [1:0] a_port;\n  logic [GROUP_W-1:0] a_group, b_group;\n"),
        ("    a_port   <= next_port;\n", "    a_port   <= next_port;\n    a_group  <= request_group;\n"),
        ("    b_rule     <= rule_t'(rule_read);\n", "    b_group    <= a_group;\n"),
        ("  logic [15:0] b_fold, b_ttl_word;\n",
         "  assign b_rule = rule_t'(rule_ram[{b_group, b_port}]);\n  logic [15:0] b_fold, b_ttl_word;\n"),
    ]),
    "no_commit_hold": ("fwd/admission.sv", [
        ("state == S_IDLE && !rule_we;", "state == S_IDLE;"),
    ]),
    "early_refusal": ("host/core_regs.sv", [
        ("adm_rule_refuse  <= rule_wdata_q.label_count != 2'd0 && rule_wdata_q.label_refuse;",
         "adm_rule_refuse  <= rule_wdata_q.label_refuse;"),
    ]),
    "non_ip_labels": ("fwd/edit_engine.sv", [
        ("b_eligible <= a_fields.flow_hit && (a_fields.ipv4 || mpls_a);", "b_eligible <= a_fields.flow_hit;"),
    ]),
    "ttl_wrap": ("fwd/edit_engine.sv", [
        ("b_ttl_ok   <= a_fields.ipv4 && a_fields.ip[3] >= 8'd2;", "b_ttl_ok   <= a_fields.ipv4;"),
    ]),
}


def main():
    if len(sys.argv) != 3 or sys.argv[1] not in FAULTS:
        raise SystemExit(f"usage: plant_fault.py {{{','.join(FAULTS)}}} RTL_COPY")
    name, rtl = sys.argv[1], sys.argv[2]
    path, edits = FAULTS[name]
    path = os.path.join(rtl, path)
    text = open(path).read()
    for old, new in edits:
        if text.count(old) != 1:
            raise SystemExit(f"{name}: {old.strip()!r} found {text.count(old)} times in {path}")
        text = text.replace(old, new)
    open(path, "w").write(text)
    print(f"{name} planted in {path}")


if __name__ == "__main__":
    main()
