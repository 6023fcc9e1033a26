# ECO DRILL
# The drill's patches are applied to copies of rtl/ and tb/ under build/drill/src, and the patched
# RTL is synthesized in a work folder of its own, so the release's sources and build stay as they are.
# The main Makefile reads flow/flow.mk ahead of this file. Run on its own, this file reads it here.
ifndef ORFS
include flow/flow.mk
endif

PYTHON ?= python3
SIGNOFF ?= signoff
DRILL_THREADS ?= 4
DRILL_SRC := build/drill/src
DRILL_WORK := build/drill/synth
DRILL_RESULTS := $(DRILL_WORK)/results/asap7/fedaia_dpd/base
DRILL_LOGS := $(DRILL_WORK)/logs/asap7/fedaia_dpd/base
DRILL_PATCH = patch -p1 --forward --batch --fuzz=0 --no-backup-if-mismatch --reject-file=- -d $(DRILL_SRC)

.PHONY: drill-source drill-synth drill-bench

# PATCHED SOURCES
# The copy's design.json names the copied files. Its bench include folders end with the copy's
# root, because the testbench includes its headers as tb/..., which would otherwise be found in
# the release's tb/ through the project's root.
define DRILL_DESIGN
import json
import sys

root = sys.argv[1]


def copied(path):
    return f"{root}/{path}" if path.split("/")[0] in ("rtl", "tb") else path


design = json.load(open("design.json"))
design["files"] = [copied(path) for path in design["files"]]
design["inc"] = [copied(path) for path in design["inc"]]
bench = design["bench"]
bench["files"] = [copied(path) for path in bench["files"]]
bench["inc"] = [copied(path) for path in bench["inc"]] + [root]
with open(f"{root}/design.json", "w") as output:
    json.dump(design, output, indent=1)
    output.write("\n")
endef
export DRILL_DESIGN

drill-source:
	rm -rf $(DRILL_SRC)
	mkdir -p $(DRILL_SRC)
	cp -rp rtl tb $(DRILL_SRC)/
	$(DRILL_PATCH) < eco/drill/rtl.patch
	$(DRILL_PATCH) < eco/drill/tb.patch
	$(PYTHON) -c "$$DRILL_DESIGN" $(DRILL_SRC)

# SYNTHESIS OF THE PATCHED RTL
# The release's netlist and synthesis stages, from the copy into the drill's work folder. Its
# 1_synth.v is the drill's files.synth.
drill-synth: FLOW_WORK = $(DRILL_WORK)
drill-synth: RTL_FILES = $(shell find $(DRILL_SRC)/rtl -name '*.sv' | sort)
drill-synth: STAGE_THREADS = $(SYNTH_THREADS)

drill-synth: drill-source | $(KIT_STAMP)
	rm -rf $(DRILL_WORK)
	$(ORFS) $(DRILL_RESULTS)/1_2_yosys.v
	cp constraints/flow.sdc $(DRILL_RESULTS)/1_2_yosys.sdc
	$(ORFS) do-1_synth
	sh scripts/check_flow_logs.sh $(DRILL_LOGS)
	cp -p $(DRILL_RESULTS)/1_2_yosys.v $(DRILL_RESULTS)/1_synth.v

# BENCH OF THE PATCHED COPY
drill-bench: drill-source
	$(SIGNOFF) run signoff/drill.toml -j $(DRILL_THREADS) --only design,bench --out build/signoff/drill_bench
