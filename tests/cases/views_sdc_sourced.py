import re
import sys
from pathlib import Path

# The shift view SDC sources the sign-off SDC procedures again, as the mode file does
path = Path(sys.argv[1] if len(sys.argv) > 1 else "build/views/fedaia_dpd_shift.sdc")
text = path.read_text()
block = re.search(r"^# REGISTERS AT THE MEAN CLOCK ARRIVAL\n", text, re.M)
if block is None:
    sys.exit(f"views_sdc_sourced: no reference pins written in {path}")
path.write_text(text[:block.start()] + "source /opt/signoff/sdc.tcl\n\n" + text[block.start():])
print(f"views_sdc_sourced: source /opt/signoff/sdc.tcl put back in {path}")
