#!/usr/bin/env python3
"""Write a copy of the functional ECO's partition netlist in which one changed register keeps a constant
input, which the equivalence check against the patched RTL must refuse."""

import re
import sys
from pathlib import Path

source, output, register = sys.argv[1:4]
text = Path(source).read_text()
pattern = re.compile(r"(\\" + re.escape(register) + r"\s*\(.*?\.D\()([^()]*)(\))", re.S)
text, count = pattern.subn(r"\g<1>1'b0\g<3>", text, count=1)
if count != 1:
    sys.exit(f"map_eco_unpatched_register: no input D of {register} in {source}")
Path(output).write_text(text)
