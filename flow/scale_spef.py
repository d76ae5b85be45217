#!/usr/bin/env python3
"""Write a copy of a SPEF file with every capacitance scaled by one factor.

The kit's extraction rules are nominal. The slow and fast corners take the
wires' capacitance at a fixed factor of the nominal (flow/settings.tcl,
rc_scale), so the flow writes one nominal SPEF and derives each corner's from it.

usage: scale_spef.py IN OUT FACTOR
"""
import sys


def scale(src, dst, factor):
    in_cap = False
    nets = 0
    with open(src) as fin, open(dst, "w") as fout:
        for line in fin:
            if line.startswith("*D_NET"):
                fields = line.split()
                if len(fields) != 3:
                    raise SystemExit(f"scale_spef: unparsed net header: {line.strip()}")
                fout.write(f"{fields[0]} {fields[1]} {float(fields[2]) * factor:.6g}\n")
                nets += 1
                continue
            if line.startswith("*CAP"):
                in_cap = True
            elif line.startswith("*"):
                in_cap = False
            elif in_cap and line.strip():
                fields = line.split()
                if len(fields) not in (3, 4):
                    raise SystemExit(f"scale_spef: unparsed capacitance: {line.strip()}")
                fields[-1] = f"{float(fields[-1]) * factor:.6g}"
                line = " ".join(fields) + "\n"
            fout.write(line)
    if nets == 0:
        raise SystemExit(f"scale_spef: no *D_NET in {src}")
    return nets


if __name__ == "__main__":
    if len(sys.argv) != 4:
        raise SystemExit(__doc__)
    count = scale(sys.argv[1], sys.argv[2], float(sys.argv[3]))
    print(f"scale_spef: {count} nets, capacitance x {float(sys.argv[3])}, {sys.argv[2]}")
