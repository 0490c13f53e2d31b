#!/usr/bin/env python3
import shutil
import sys
from pathlib import Path

TABLE_BEATS = 137

# third table of r5_overrun (symbol 3), PRB 4 of antenna 2: 16 before the clamp
TABLE, PRB, ANTENNA = 2, 4, 2

source, target = Path(sys.argv[1]), Path(sys.argv[2])
shutil.copytree(source, target, dirs_exist_ok=True)

path = target / "exp.hex"
lines = path.read_text().splitlines()
index = TABLE * TABLE_BEATS + PRB // 2
shift = 32 * (PRB % 2) + 4 * ANTENNA
word = int(lines[index], 16)
if (word >> shift) & 15 != 15:
    sys.exit(f"make_bad: exponent of PRB {PRB} antenna {ANTENNA} in table {TABLE} is not 15")

# the value that a four-bit wrap gives in place of the clamp
lines[index] = f"{word & ~(15 << shift):016x}"
path.write_text("".join(line + "\n" for line in lines))
print(f"make_bad: table {TABLE} beat {PRB // 2} is {lines[index]}")
