#!/usr/bin/env python3
# A small layout that breaks LU.c and LU.c1, on which scripts/kit_rules.py must fail
#
# $PYTHON_EXE scripts/kit_rules_bad.py OUT
#
# Writes OUT/bad.gds with a top cell saft holding two transistors whose abutted ties have no
# contact of their own and reach 25 um beyond the nearest contact (the rules allow 6 um):
# a PMOS in NWell with an abutted NWell tie (LU.c) and an NMOS with an abutted substrate tie
# (LU.c1), and OUT/good.gds with the same ties 3 um long. Runs scripts/kit_rules.py on the first,
# whole and in windows, and passes only if each run fails naming both rules, and on the second,
# which must pass.
import os
import subprocess
import sys

import klayout.db as db

ACTIV, GATPOLY, CONT, NSD, PSD, NWELL = (1, 0), (5, 0), (6, 0), (7, 0), (14, 0), (31, 0)


def write_layout(path, tie_end):
    """Two transistors with abutted ties that end at x = tie_end um; the contact is at x = 4."""
    layout = db.Layout()
    layout.dbu = 0.001
    top = layout.create_cell("saft")

    def box(layer, x1, y1, x2, y2):
        top.shapes(layout.layer(*layer)).insert(db.DBox(x1, y1, x2, y2))

    # PMOS in NWell: gate at x 2, source contact at x 4, and from x 6 on an N+ tie abutting the
    # source, reachable from that contact
    box(NWELL, 0, 0, 30, 8)
    box(ACTIV, 1, 2, tie_end, 4)
    box(PSD, 0.7, 1.7, 6, 4.3)
    box(NSD, 6, 1.7, tie_end + 0.3, 4.3)
    box(GATPOLY, 2, 1.2, 2.5, 4.8)
    box(CONT, 4, 2.92, 4.16, 3.08)
    # NMOS in the substrate, the same with a P+ tie
    box(ACTIV, 1, 20, tie_end, 22)
    box(NSD, 0.7, 19.7, 6, 22.3)
    box(PSD, 6, 19.7, tie_end + 0.3, 22.3)
    box(GATPOLY, 2, 19.2, 2.5, 22.8)
    box(CONT, 4, 20.92, 4.16, 21.08)
    layout.write(path)


def main():
    out = sys.argv[1]
    os.makedirs(out, exist_ok=True)
    here = os.path.dirname(os.path.abspath(__file__))
    gds = os.path.join(out, "bad.gds")
    write_layout(gds, 29)
    good = os.path.join(out, "good.gds")
    write_layout(good, 9)
    status = 0
    # Once whole, and once cut into windows of 10 um with 30 um around each, as drc-lu runs
    for label, extra in (("whole", []), ("windows", ["--window", "10", "--halo", "30", "--jobs", "2"])):
        result = subprocess.run([sys.executable, os.path.join(here, "kit_rules.py"), gds,
                                 os.path.join(out, label), "--threads", "1", *extra],
                                capture_output=True, text=True, check=False)
        print(result.stdout, end="")
        failed = {line.split()[1].rstrip(":") for line in result.stdout.splitlines()
                  if line.startswith("FAIL ") and len(line.split()) > 1}
        if result.returncode != 0 and {"LU.c", "LU.c1"} <= failed:
            print(f"kit_rules_bad: PASS, the bad layout ({label}) was refused on LU.c and LU.c1")
        else:
            print(f"kit_rules_bad: FAIL, the bad layout ({label}) was not refused on both rules")
            status = 1
    # The same transistors with ties 3 um long, within the rules, must pass
    result = subprocess.run([sys.executable, os.path.join(here, "kit_rules.py"), good,
                             os.path.join(out, "good"), "--threads", "1"],
                            capture_output=True, text=True, check=False)
    print(result.stdout, end="")
    if result.returncode == 0:
        print("kit_rules_bad: PASS, the same layout with ties 3 um long passed")
    else:
        print("kit_rules_bad: FAIL, the same layout with ties 3 um long was refused")
        status = 1
    return status

if __name__ == "__main__":
    sys.exit(main())
