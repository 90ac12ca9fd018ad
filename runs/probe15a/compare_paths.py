#!/usr/bin/env python3
"""Key terms of the probe path in each report, side by side (ns, fF).
Usage: compare_paths.py NAME=REPORT ... ; the sign-off report holds many paths: the one to A_DIN[37] is taken."""
import re, sys

END = "u_core.gen_station[2].u_bank.u_sram/A_DIN[37]"

def path_text(file):
    text = open(file).read()
    for block in text.split("Startpoint:"):
        if END in block and "sram_din[37]_reg" in block:
            return block
    sys.exit(f"FAIL: no path to {END} in {file}")

def terms(block):
    out = {}
    rows = block.splitlines()
    data, clock = rows, []
    split = [i for i, r in enumerate(rows) if "data arrival time" in r][0]
    data, clock = rows[:split + 1], rows[split + 1:]
    def row(lines, key, cap_field=True):
        for r in lines:
            if r.rstrip().endswith(key) or key in r:
                nums = re.findall(r"-?\d+\.\d+", r)
                return nums
        return None
    q = row(data, "sram_din[37]_reg/Q (")
    out["Q net cap fF"] = q[0]; out["Q slew ns"] = q[1]; out["CLK->Q delay ns"] = q[2]
    a = row(data, "hold24984/A (")
    out["net sram_din[37] delay to hold24984/A ns"] = a[1] if a else "-"
    x = row(data, "hold24984/X (")
    out["hold24984 delay ns"] = x[2]; out["hold24984/X net cap fF"] = x[0]
    out["Q to hold24984/X (wire + cell) ns"] = f"{float(x[-1]) - float(q[-1]):.4f}"
    d = row(data, END + " (")
    out["A_DIN slew ns"] = d[0]; out["net24983 delay ns"] = d[1]
    out["launch CLK arrival ns"] = row(data, "sram_din[37]_reg/CLK (")[-1]
    out["data arrival ns"] = row(data, "data arrival time")[0]
    out["A_CLK arrival ns"] = row(clock, "u_sram/A_CLK (")[-1]
    out["CRPR ns"] = row(clock, "clock reconvergence pessimism")[0]
    out["library hold ns"] = row(clock, "library hold time")[0]
    out["slack ns"] = row(clock, "slack")[0]
    return out

cols = [(arg.split("=", 1)[0], terms(path_text(arg.split("=", 1)[1]))) for arg in sys.argv[1:]]
keys = list(cols[0][1])
print("| term | " + " | ".join(n for n, _ in cols) + " |")
print("|---|" + "---|" * len(cols))
for k in keys:
    print(f"| {k} | " + " | ".join(t.get(k, "-") for _, t in cols) + " |")
