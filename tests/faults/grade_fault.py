#!/usr/bin/env python3
# ============================================================================
# grade_fault.py : deliberate test bug in the 1.2 GHz grade's RTL copy
# ============================================================================

import os
from pathlib import Path

from revision2_fault import plant

# A later level that carries the grade's changes names its own copy in FAULT_SOURCE.
SOURCE  = Path(os.environ.get("FAULT_SOURCE", "build/f12/src"))
REORDER = SOURCE / "rtl/reorder_manager.sv"
EGRESS  = SOURCE / "rtl/rewriter_egress.sv"

RESERVE_SUM   = "assign issue_reserve_total = 8'(held_now) + (process_valid ? 8'(kept_blocks) : 8'd0) + 8'(block_count(wr_beats));"
RESERVE_CHECK = "assign over_reserve        = (op_reserve_total - (held_change ? 8'(held_loss) : 8'd0)) > 8'(HELD_LIMIT);"

# ---------------------------------------------------------------- faults
# Each fault names a file and a list of (text, replacement) pairs, every
# text found once.
FAULTS = {
    # the registered sum leaves out the blocks that the last operation keeps
    "reserve_without_kept": (REORDER, [
        (RESERVE_SUM,
         "assign issue_reserve_total = 8'(held_now) + 8'(block_count(wr_beats));"),
    ]),

    # the compute cycle leaves out the blocks released at the end of the read cycle
    "reserve_without_released": (REORDER, [
        (RESERVE_CHECK,
         "assign over_reserve        = op_reserve_total > 8'(HELD_LIMIT);"),
    ]),

    # the output register takes the next beat under back-pressure too
    "egress_hold_lost": (EGRESS, [
        ("    if (main_open) begin\n      m_axis_tdata <= main_next.data;\n    end\n",
         "    m_axis_tdata <= main_next.data;\n"),
    ]),
}


if __name__ == "__main__":
    plant(FAULTS, "grade_fault.py")
