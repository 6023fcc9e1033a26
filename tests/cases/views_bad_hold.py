import re
import sys
from pathlib import Path

# The slow timing model understates the hold time of s_axis_tdata[0] by 20 ps
path = Path(sys.argv[1] if len(sys.argv) > 1 else "build/views/fedaia_dpd_slow.lib")
text = path.read_text()
pin = re.search(r'pin\("s_axis_tdata\[0\]"\) \{.*?timing_type : hold_rising;(.*?)\n      \}', text, re.S)
if pin is None:
    sys.exit(f"views_bad_hold: no hold arc of s_axis_tdata[0] in {path}")


def lower(match):
    return f'values("{float(match.group(1)) - 20.0:.5f}")'


start, end = pin.span(1)
path.write_text(text[:start] + re.sub(r'values\("([-0-9.]+)"\)', lower, text[start:end]) + text[end:])
print(f"views_bad_hold: hold of s_axis_tdata[0] lowered by 20 ps in {path}")
