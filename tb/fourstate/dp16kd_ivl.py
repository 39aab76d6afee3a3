# =============================================================================
# dp16kd_ivl.py : DP16KD model copy without an array parameter
# =============================================================================
"""Write a copy of the DP16KD model that Icarus 13 can compile.

Icarus 13 has no support for unpacked array parameters, so the table of the
64 initial-value lines is replaced by a function with a case statement.
"""

import re
import sys

source, target = sys.argv[1], sys.argv[2]
text = open(source).read()

# initial-value table
table = re.compile(r"  localparam logic \[319:0\] INITVAL \[64\] = '\{.*?\};\n", re.S)
names = [f"INITVAL_{k:02X}" for k in range(64)]
cases = "".join(f"      {k}: return {name};\n" for k, name in enumerate(names))
function = ("  function automatic logic [319:0] initval(input int line);\n"
            "    case (line)\n" + cases +
            "      default: return '0;\n    endcase\n  endfunction\n")
text, tables = table.subn(lambda match: function, text)

# loading loop
loop = ("      rows[row] = INITVAL[row / 16][(row % 16) * 20 +: 18];\n")
replacement = ("      rows[row] = initval(row / 16) >> ((row % 16) * 20);\n")
loops = text.count(loop)
text = text.replace(loop, replacement)

if tables != 1 or loops != 1:
    sys.exit(f"dp16kd_ivl.py: expected one table and one loop in {source}, "
             f"found {tables} and {loops}")
open(target, "w").write(text)
