# Corbina-HT build

SHELL := /bin/bash
.SHELLFLAGS := -eo pipefail -c
.DELETE_ON_ERROR:
.DEFAULT_GOAL := all

BUILD := build/flow
FINAL := $(BUILD)/7_eco
LOGS := $(BUILD)/logs
REPORTS := $(BUILD)/reports
CONFIG := signoff/corbina_ht.toml
RTL := $(sort $(wildcard rtl/*.sv))

# Leave empty to take the default of the RTL
PRIMARIES ?=

# Cores for sign-off
# Eight keep a whole run within about 15 GB at this size, beside other work on the machine.
SIGNOFF_JOBS ?= 8
SIGNOFF := signoff run $(if $(SIGNOFF_JOBS),-j $(SIGNOFF_JOBS))

include $(wildcard tools/*.mk)

.PHONY: all synth floorplan place cts route finish gds eco signoff check bench ci ci-flow early equivalence views clean
.PHONY: scan-sim reset-xcheck bist-netlist clock-report ir-bumps image views-check

all: gds signoff views

# Flow stages
synth: $(BUILD)/1_synth.v
floorplan: $(BUILD)/2_floorplan.odb
place: $(BUILD)/3_place.def
cts: $(BUILD)/4_cts.odb
route: $(BUILD)/5_route.odb
finish: $(BUILD)/6_final.def
eco: $(FINAL).odb
gds: $(FINAL).gds

# Own checks on the placed design
check: $(BUILD)/1_synth.v $(BUILD)/3_place.def
	python3 scripts/check_vt_share.py $(BUILD)/1_synth.v
	python3 scripts/check_vt_share.py $(BUILD)/3_place.def
	python3 scripts/check_floorplan.py $(BUILD)/3_place.def

# Constraints and taps before routing
early: $(BUILD)/3_place.def
	$(SIGNOFF) $(CONFIG) --early $(BUILD)/3_place.def

# Full sign-off from the routed design, then the checks that need its power
signoff: gds check scan-sim reset-xcheck bist-netlist clock-report views
	$(SIGNOFF) $(CONFIG)
	$(MAKE) ir-bumps

# Layout picture of the final DEF, written to doc/layout.png
image: $(FINAL).def flow/layout_image.tcl
	QT_QPA_PLATFORM=offscreen openroad -exit flow/layout_image.tcl 2>&1 | tee $(LOGS)/layout_image.log

# Landing checks
ci:
	$(SIGNOFF) $(CONFIG) --only lock,design,bench,mutants
	$(MAKE) ci-flow

ci-flow: place check equivalence early

clean:
	rm -rf $(BUILD) build/signoff
