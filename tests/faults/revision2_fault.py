#!/usr/bin/env python3
# ============================================================================
# revision2_fault.py : deliberate test bug in the revision 2 RTL copy
# ============================================================================

import os
import sys
from pathlib import Path

# A later level that carries revision 2 names its own copy in FAULT_SOURCE.
SOURCE    = Path(os.environ.get("FAULT_SOURCE", "build/a1/src"))
REWRITER  = SOURCE / "rtl/rewriter.sv"
CORE_REGS = SOURCE / "rtl/core_regs.sv"

DROP_TERM = "starting.discard = starting.discard | (starting.flags[5] & drop_unmatched);"

# ---------------------------------------------------------------- faults
# Each fault names a file and a list of (text, replacement) pairs, every
# text found once.
FAULTS = {
    # the rewriter never reads the bit, so no chunk is dropped
    "drop_ignored": (REWRITER, [
        (DROP_TERM,
         "starting.discard = starting.discard;"),
    ]),

    # only an entry that waited in the pending register is dropped; one that
    # goes straight to the active register is still sent
    "drop_sends_record": (REWRITER, [
        (DROP_TERM,
         "starting.discard = starting.discard | (pending_valid & starting.flags[5] & drop_unmatched);"),
    ]),

    # a dropped chunk pulses RECORDS as the rewriter starts it
    "drop_counts_record": (REWRITER, [
        ("    .record_pulse  (record_pulse)\n",
         "    .record_pulse  (sent_pulse)\n"),
        ("  rewriter_egress u_egress (",
         "  logic sent_pulse;\n"
         "  logic dropped_pulse;\n"
         "\n"
         "  always_ff @(posedge clk) begin\n"
         "    dropped_pulse <= active_free & (pending_valid | rl_valid) & starting.flags[5] & drop_unmatched;\n"
         "  end\n"
         "\n"
         "  assign record_pulse = sent_pulse | dropped_pulse;\n"
         "\n"
         "  rewriter_egress u_egress ("),
    ]),

    # an accepted write to DIAMETER_PPID, word 7 of the configuration block,
    # also clears the bit
    "drop_cleared_by_write": (CORE_REGS, [
        ("    end else if (register_write && word_sample[2:0] == 3'd2) begin\n"
         "      drop_unmatched <= data_sample[1];\n"
         "    end\n",
         "    end else if (register_write && word_sample[2:0] == 3'd2) begin\n"
         "      drop_unmatched <= data_sample[1];\n"
         "    end else if (register_write && word_sample[2:0] == 3'd7) begin\n"
         "      drop_unmatched <= 1'b0;\n"
         "    end\n"),
    ]),
}


def plant(faults, script):
    """Plants the fault named on the command line, each text found once."""
    if len(sys.argv) != 2 or sys.argv[1] not in faults:
        sys.exit(f"usage: {script} " + "|".join(faults))
    target, edits = faults[sys.argv[1]]
    text = target.read_text()
    for old, new in edits:
        if text.count(old) != 1:
            sys.exit(f"{script}: {target} holds {text.count(old)} copies of {old.strip()!r}")
        text = text.replace(old, new)
    target.write_text(text)
    print(f"planted {sys.argv[1]} in {target}")


if __name__ == "__main__":
    plant(FAULTS, "revision2_fault.py")
