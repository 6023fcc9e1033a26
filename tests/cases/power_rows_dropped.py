import sys
from pathlib import Path

# The leaf delay buffers are missing from a copy of the sign-off instance table
source = Path(sys.argv[1] if len(sys.argv) > 1 else "build/signoff/full/power/instances.tsv")
target = Path(sys.argv[2] if len(sys.argv) > 2 else "build/checks/power_rows_dropped/instances.tsv")
lines = source.read_text().splitlines(keepends=True)
kept = [line for line in lines if not line.startswith("clkbuf_delay_")]
if len(kept) == len(lines):
    sys.exit(f"power_rows_dropped: no clkbuf_delay_ row in {source}")
target.parent.mkdir(parents=True, exist_ok=True)
target.write_text("".join(kept))
print(f"power_rows_dropped: {len(lines) - len(kept)} clkbuf_delay_ rows left out of {target}")
