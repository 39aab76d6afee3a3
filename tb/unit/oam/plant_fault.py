#!/usr/bin/env python3
# =============================================================================
# plant_fault.py : changed copies of the OAM unit for the mutant runs
# =============================================================================
import sys
from pathlib import Path

# name -> (file under oam/, text, replacement, what the change does)
FAULTS = {
    "loc13": (
        "oam_rx.sv",
        "QUARTERS        = 4'(LOC_QUARTERS);",
        "QUARTERS        = 4'(LOC_QUARTERS - 1);",
        "loss of continuity and the CCM defect timers end at 13 quarters",
    ),
    "rdi_received": (
        "oam_rx.sv",
        "rdi5         <= |defects_new4[4:1];",
        "rdi5         <= |defects_new4[4:0];",
        "presentRDI includes the RDI received from a remote MEP",
    ),
    "maid_last_word": (
        "oam_rx.sv",
        "maid_differs <= maid_differs || maid_rd_data != maid_words[0];",
        "maid_differs <= maid_differs || maid_got != 4'd11 && maid_rd_data != maid_words[0];",
        "the MAID compare leaves out its last word",
    ),
    "bypass_lost": (
        "oam_rx.sv",
        "assign next_hit    = next_valid &&",
        "assign next_hit    = 1'b0 && next_valid &&",
        "an operation close behind another on the same row reads the old word",
    ),
    "seq_on_drop": (
        "oam_tx.sv",
        "a_wdata <= due ? seq_plus : seq;",
        "a_wdata <= due && !(down_due || down_q[cfg_port]) ? seq_plus : seq;",
        "a CCM dropped for a down port leaves its sequence number unused",
    ),
}


def main():
    if len(sys.argv) != 3 or sys.argv[1] not in FAULTS:
        sys.exit("usage: plant_fault.py {%s} RTL_COPY" % ",".join(FAULTS))
    name, root = sys.argv[1], Path(sys.argv[2])
    file_name, text, replacement, what = FAULTS[name]
    path = root / "oam" / file_name
    source = path.read_text()
    count = source.count(text)
    if count != 1:
        sys.exit(f"{name}: '{text}' found {count} times in {path}, fault not planted")
    path.write_text(source.replace(text, replacement))
    print(f"{name}: {what}")


if __name__ == "__main__":
    main()
