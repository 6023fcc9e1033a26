import re
import sys
from pathlib import Path

# The abstract shows the clock pin on the south edge, where the database has it on the north
path = Path(sys.argv[1] if len(sys.argv) > 1 else "build/views/fedaia_dpd.lef")
text = path.read_text()
pin = re.search(r"PIN clk\n.*?RECT\s+([\d.]+) ([\d.]+) ([\d.]+) ([\d.]+) ;", text, re.S)
if pin is None:
    sys.exit(f"views_bad_side: no shape of pin clk in {path}")
x0, y0, x1, y1 = (float(value) for value in pin.groups())
moved = f"{x0:g} 0 {x1:g} {y1 - y0:g}"
path.write_text(text[:pin.start(1)] + moved + text[pin.end(4):])
print(f"views_bad_side: pin clk moved to {moved} in {path}")
