#!/usr/bin/env python3
# ============================================================================
# eco_nets_prove.py : the net finder's proof, on a small netlist with a net
# that random vectors take for another
# ============================================================================
"""Writes a netlist in which two nets compute the complement of input r:
'exact' is an inverter, and 'close' also goes high when all sixteen bits of a
are 1, which 4,096 random vectors are not expected to show. Both must be
nominated by the vectors, the proof must take 'exact' and refuse 'close', and
a proof over more sources than its limit must stay undecided."""

import argparse
import os
import sys

sys.path.insert(0, os.path.join(os.path.dirname(os.path.abspath(__file__)), "..", "scripts"))
from eco_nets import Simulation  # noqa: E402

parser = argparse.ArgumentParser()
parser.add_argument("folder")
parser.add_argument("--lib", action="append", required=True)
options = parser.parse_args()

cell = "ASAP7_75t_R"
lines = ["module close_call (r, a, exact, close);", "  input r;", "  input [15:0] a;",
         "  output exact;", "  output close;"]
lines += [f"  INVx1_{cell} u_exact (.A(r), .Y(exact));", f"  INVx1_{cell} u_not_r (.A(r), .Y(not_r));"]
for group in range(4):
    pins = ", ".join(f".{pin}(a[{4 * group + bit}])" for bit, pin in enumerate("ABCD"))
    lines.append(f"  AND4x1_{cell} u_and_{group} ({pins}, .Y(all_{group}));")
lines.append(f"  AND4x1_{cell} u_and_all (.A(all_0), .B(all_1), .C(all_2), .D(all_3), .Y(all_ones));")
lines.append(f"  OR2x2_{cell} u_close (.A(not_r), .B(all_ones), .Y(close));")
lines.append("endmodule")
os.makedirs(options.folder, exist_ok=True)
path = os.path.join(options.folder, "close_call.v")
with open(path, "w") as out:
    out.write("\n".join(lines) + "\n")

simulation = Simulation(path, options.lib, seed=1)
expression = '~port("r")'
nominated, _ = simulation.nets_equal(simulation.evaluate(expression))
failures = []
if not {"exact", "close"} <= set(nominated):
    failures.append(f"the random vectors did not nominate both nets ({nominated}), so the case shows nothing")
if simulation.prove("exact", expression) is not True:
    failures.append("the proof refused the inverter")
if simulation.prove("close", expression) is not False:
    failures.append("the proof took the net that differs when a is all ones")
if simulation.prove("close", expression, limit=8) is not None:
    failures.append("a proof over 17 sources with a limit of 8 was not left undecided")
for failure in failures:
    print(f"FAIL  {failure}")
if failures:
    sys.exit(1)
print("eco-nets-test: nominated exact and close; proved exact, refused close, left the 17-source proof undecided")
