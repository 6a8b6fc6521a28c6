#!/usr/bin/env python3
# Directed stimulus: W changed while own slots are open
#
# Own slot 0 opens with W = 16 and takes a hit at position 5. W drops to 2
# at cycle 16, one cycle before slot 0 would have closed, so slot 0 stays
# open past its 16 cycles. Own slot 5 opens at cycle 17 with the same seed
# cycle modulo 16 and takes a hit at position 3, which mutant 4 also loads
# into its empty position 5. Both slots close together at cycle 19, the
# close select ORs them, and the record of cycle 22 differs.
import json
import sys

thresholds = 0
for level in range(8):
    thresholds |= (512 * (level + 1)) << (16 * level)

hits = {
    1: (10, 2, 100, 0x100),
    2: (10, 3, 100, 0x155),
    3: (20, 0, 3000, 0x010),
    4: (20, 0, 3200, 0x010),
    5: (20, 0, 3400, 0x010),
    6: (20, 0, 3600, 0x010),
    17: (25, 6, 500, 0x080),
    18: (25, 5, 500, 0x2AA),
}

cycles = []
for cycle in range(23):
    row, col, time, amp = hits.get(cycle, (0, 0, 0, 0))
    cycles.append({
        "rst": 1 if cycle == 0 else 0,
        "cycle": cycle,
        "cfg_window": 16 if cycle < 16 else 2,
        "cfg_thresh": thresholds,
        "own_valid": 1 if cycle in hits else 0,
        "own_row": row,
        "own_col": col,
        "own_time": time,
        "own_amp": amp,
    })
json.dump(cycles, open(sys.argv[1], "w"), indent=1)
