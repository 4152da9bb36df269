#!/usr/bin/env python3
# Bad input for the antenna check: a GDS of three gates under one 30 x 30 um Metal2 plate each
#   A: no diode: over the limit
#   B: a diode joined on Metal1: protected
#   C: a diode joined only through Metal3: the kit's deck lets it pass, the strict copy must not
# The check must fail with gates A and C over the limit and B not listed.

import os
import subprocess
import sys

import klayout.db as db

out = sys.argv[1] if len(sys.argv) > 1 else "build/checks/phys/antenna_bad"
os.makedirs(out, exist_ok=True)
layout = db.Layout()
layout.dbu = 0.001
top = layout.create_cell("antenna_bad")
LAYER = {"Activ": 1, "GatPoly": 5, "Cont": 6, "Metal1": 8, "Metal2": 10, "Via1": 19, "Via2": 29, "Metal3": 30}


def box(name, x0, y0, x1, y1):
    top.shapes(layout.layer(LAYER[name], 0)).insert(db.DBox(x0, y0, x1, y1))


def gate(ox):
    """A 0.13 x 1 um gate whose poly pad reaches Metal1 and Metal2 at (ox + 0.5, 1.8)."""
    box("Activ", ox, 0, ox + 1, 1)
    box("GatPoly", ox + 0.435, -0.3, ox + 0.565, 2.0)
    box("GatPoly", ox + 0.3, 1.6, ox + 0.7, 2.0)
    box("Cont", ox + 0.42, 1.72, ox + 0.58, 1.88)
    box("Metal1", ox + 0.3, 1.6, ox + 0.7, 2.0)
    box("Via1", ox + 0.41, 1.71, ox + 0.59, 1.89)
    box("Metal2", ox + 0.3, 1.6, ox + 0.7, 5.0)
    box("Metal2", ox, 5.0, ox + 30, 35.0)


def diode(ox, oy):
    """A 1 x 1 um n-diffusion with its contact and Metal1 pad at (ox + 0.5, oy + 0.5)."""
    box("Activ", ox, oy, ox + 1, oy + 1)
    box("Cont", ox + 0.42, oy + 0.42, ox + 0.58, oy + 0.58)
    box("Metal1", ox + 0.3, oy + 0.3, ox + 0.7, oy + 0.7)


# A at x = 0
gate(0)
# B at x = 50: diode at (46, 1.3) joined by Metal1 to the gate's pad
gate(50)
diode(46, 1.3)
box("Metal1", 46.3, 1.6, 50.7, 2.0)
# C at x = 100: diode at (96, 1.3), its own Metal2 island, joined to the plate only on Metal3
gate(100)
diode(96, 1.3)
box("Via1", 96.41, 1.71, 96.59, 1.89)
box("Metal2", 96.3, 1.6, 96.7, 3.0)
box("Via2", 96.41, 2.71, 96.59, 2.89)
box("Metal3", 96.3, 2.6, 110.0, 3.0)
box("Via2", 109.71, 2.71, 109.89, 2.89)
box("Metal2", 109.5, 2.5, 110.1, 6.0)
gds = os.path.join(out, "antenna_bad.gds")
layout.write(gds)
print(f"antenna_bad: wrote {gds}")

# Run the check and hold it to the expected verdict
run = subprocess.run([sys.executable, "checks/phys/antenna.py", "--gds", gds, "--top", "antenna_bad",
                      "--out", out, "--threads", "2"], capture_output=True, text=True)
print(run.stdout, end="")
listed = open(os.path.join(out, "antenna_bad_gates.txt")).read() if os.path.exists(os.path.join(out, "antenna_bad_gates.txt")) else ""
expected = run.returncode == 1 and "(0.50, 0.50)" in listed and "(100.50, 0.50)" in listed and "(50.50, 0.50)" not in listed
print(f"antenna_bad: {'PASS, the check failed on gates A and C only' if expected else 'FAIL, the check did not fail as expected'}")
sys.exit(0 if expected else 1)
