#!/usr/bin/env python3
"""Scale every capacitance of a SPEF file by one factor."""

import sys

# The kit's extraction rules are nominal only, and sign-off takes the slow and fast
# corners at 1.12 and 0.88 times their capacitance, so the flow times and repairs
# against the same scaled files.


def main():
    if len(sys.argv) != 4:
        sys.exit("usage: scale_spef.py INPUT OUTPUT FACTOR")
    source, target, factor = sys.argv[1], sys.argv[2], float(sys.argv[3])
    section = None
    nets = 0
    with open(source) as spef_in, open(target, "w") as spef_out:
        for line in spef_in:
            fields = line.split()
            if fields and fields[0].startswith("*"):
                keyword = fields[0]
                if keyword == "*D_NET" and len(fields) == 3:
                    line = f"*D_NET {fields[1]} {float(fields[2]) * factor:.6g}\n"
                    nets += 1
                    section = None
                elif keyword == "*CAP":
                    section = "cap"
                elif keyword in ("*RES", "*CONN", "*END", "*INDUCT"):
                    section = None
            elif section == "cap" and len(fields) in (3, 4):
                fields[-1] = f"{float(fields[-1]) * factor:.6g}"
                line = " ".join(fields) + "\n"
            spef_out.write(line)
    if nets == 0:
        sys.exit(f"scale_spef: no nets found in {source}")
    print(f"scale_spef: {nets} nets of {source} scaled by {factor} into {target}")


if __name__ == "__main__":
    main()
