# ============================================================================
# drop_pin.py  LEF abstract with its first signal pin taken out
# ============================================================================

import re
import sys

source, result = sys.argv[1], sys.argv[2]
text = open(source).read()
match = re.search(r"\n  PIN (\S+)\n.*?\n  END \1\n", text, re.S)
if match is None or "USE POWER" in match.group(0) or "USE GROUND" in match.group(0):
    sys.exit("drop_pin: no signal pin found first in the LEF")
open(result, "w").write(text[:match.start()] + text[match.end() - 1:])
print(f"drop_pin: {match.group(1)} taken out")
