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

# Layout that the own checks read, and where their results go
LAYOUT ?= $(FINAL)
CHECKS ?= build
VIEWS ?= $(BUILD)/views
CHAINS ?= $(REPORTS)/scan_chains.tsv
CLOCK_REPORTS ?= $(REPORTS)
DESIGN ?= design.json
SIGNOFF_OUT ?= build/signoff/corbina_ht
IR_MAPS ?= doc
SDC_PREFIX ?= constraints/corbina_ht
LIMITS ?= signoff/corbina_ht.limits.toml
PERIOD_NS ?= 1.25
ID_LEVEL ?= corbina_ht
MACROS ?= 12
BUMPS ?= signoff/corbina_ht_bumps.toml

# Release 1.1
ECO := build/eco
ECO_SRC := $(ECO)/src
ECO_FLOW := $(ECO)/flow
ECO_CONFIG := signoff/corbina_ht_r11.toml
ECO_PATCHES := eco/rtl.patch eco/tb.patch
ECO_LAYOUT := LAYOUT=$(ECO_FLOW)/eco CHECKS=$(ECO) VIEWS=$(ECO_FLOW)/views CHAINS=$(ECO_FLOW)/reports/scan_chains.tsv \
  CLOCK_REPORTS=$(ECO_FLOW)/reports DESIGN=$(ECO)/design.json SIGNOFF_OUT=build/signoff/corbina_ht_r11 IR_MAPS=$(ECO)/ir \
  LOGS=$(ECO_FLOW)/logs ID_LEVEL=corbina_ht_r11

# Release 1.2: the 900 MHz grade of release 1.1's RTL, laid out anew with release 1.1's pins
G900 := build/g900
G900_FLOW := $(G900)/flow
G900_FINAL := $(G900_FLOW)/7_eco
G900_CONFIG := signoff/corbina_ht_900.toml
G900_SETTINGS := FLOW_DIR=$(G900_FLOW) FLOW_SDC=constraints/corbina_ht_900_flow.sdc FLOW_PINS=$(ECO_FLOW)/eco.def
G900_LAYOUT := LAYOUT=$(G900_FINAL) CHECKS=$(G900) VIEWS=$(G900_FLOW)/views CHAINS=$(G900_FLOW)/reports/scan_chains.tsv \
  CLOCK_REPORTS=$(G900_FLOW)/reports DESIGN=$(G900)/design.json SIGNOFF_OUT=build/signoff/corbina_ht_900 IR_MAPS=$(G900)/ir \
  LOGS=$(G900_FLOW)/logs SDC_PREFIX=constraints/corbina_ht_900 LIMITS=signoff/corbina_ht_900.limits.toml PERIOD_NS=1.111 \
  ID_LEVEL=corbina_ht_900

# Release 1.3: spare cells in the 900 MHz grade, and its first metal revision
SPARES := build/spares
SPARES_FLOW := $(SPARES)/flow
SPARES_FINAL := $(SPARES_FLOW)/spares
SPARES_CONFIG := signoff/corbina_ht_900_spares.toml
METAL := build/metal
METAL_SRC := $(METAL)/src
METAL_FLOW := $(METAL)/flow
METAL_FINAL := $(METAL_FLOW)/metal
METAL_CONFIG := signoff/corbina_ht_900_metal.toml
METAL_PATCHES := eco/metal_rtl.patch eco/metal_tb.patch
GRADE_CHECKS := SDC_PREFIX=constraints/corbina_ht_900 LIMITS=signoff/corbina_ht_900.limits.toml PERIOD_NS=1.111 \
  CHAINS=$(G900_FLOW)/reports/scan_chains.tsv
SPARES_LAYOUT := LAYOUT=$(SPARES_FINAL) CHECKS=$(SPARES) VIEWS=$(SPARES_FLOW)/views CLOCK_REPORTS=$(SPARES_FLOW)/reports \
  DESIGN=$(G900)/design.json SIGNOFF_OUT=build/signoff/corbina_ht_900_spares IR_MAPS=$(SPARES)/ir LOGS=$(SPARES_FLOW)/logs \
  ID_LEVEL=corbina_ht_900_spares $(GRADE_CHECKS)
METAL_LAYOUT := LAYOUT=$(METAL_FINAL) CHECKS=$(METAL) VIEWS=$(METAL_FLOW)/views CLOCK_REPORTS=$(METAL_FLOW)/reports \
  DESIGN=$(METAL)/design.json SIGNOFF_OUT=build/signoff/corbina_ht_900_metal IR_MAPS=$(METAL)/ir LOGS=$(METAL_FLOW)/logs \
  ID_LEVEL=corbina_ht_900_metal $(GRADE_CHECKS)
HELD_LAYERS := V4,V5,V6,V7,V8,V9,M5,M6,M7,M8,M9,Pad

# Release 1.4: the 800 MHz grade laid out anew for power and area, with
# memory clock gating, its own levers and spare cells
R14 := build/r14
R14_SRC := $(R14)/src
R14_FLOW := $(R14)/flow
R14_FINAL := $(R14_FLOW)/7_eco
R14_SPARES := $(R14_FLOW)/spares
R14_CONFIG := signoff/corbina_ht_r14.toml
R14_PATCHES := eco/power_rtl.patch
R14_LEVERS := flow/levers_r14.tcl
R14_SETTINGS := FLOW_DIR=$(R14_FLOW) FLOW_SDC=constraints/corbina_ht_flow.sdc FLOW_PINS=$(ECO_FLOW)/eco.def FLOW_LEVERS=$(R14_LEVERS)
R14_LAYOUT := LAYOUT=$(R14_SPARES) CHECKS=$(R14) VIEWS=$(R14_FLOW)/views CHAINS=$(R14_FLOW)/reports/scan_chains.tsv \
  CLOCK_REPORTS=$(R14_FLOW)/reports DESIGN=$(R14)/design.json SIGNOFF_OUT=build/signoff/corbina_ht_r14 IR_MAPS=$(R14)/ir \
  LOGS=$(R14_FLOW)/logs ID_LEVEL=corbina_ht_r14

# Release 1.5: the 4,096-column derivative of release 1.4, with its own
# floorplan, outline, grid and pins
D4096 := build/d4096
D4096_SRC := $(D4096)/src
D4096_PATCHES := eco/columns_rtl.patch eco/columns_tb.patch
D4096_DEFINE := CORBINA_HT_COLUMNS=4096
D4096_FLOW := $(D4096)/flow
D4096_FINAL := $(D4096_FLOW)/7_eco
D4096_SPARES := $(D4096_FLOW)/spares
D4096_CONFIG := signoff/corbina_ht_4096.toml
D4096_LEVERS := flow/levers_r14.tcl
D4096_SETTINGS := FLOW_DIR=$(D4096_FLOW) FLOW_SDC=constraints/corbina_ht_flow.sdc FLOW_PIN_ORDER=$(ECO_FLOW)/eco.def \
  FLOW_LEVERS=$(D4096_LEVERS)
D4096_LAYOUT := LAYOUT=$(D4096_SPARES) CHECKS=$(D4096) VIEWS=$(D4096_FLOW)/views CHAINS=$(D4096_FLOW)/reports/scan_chains.tsv \
  CLOCK_REPORTS=$(D4096_FLOW)/reports DESIGN=$(D4096)/design.json SIGNOFF_OUT=build/signoff/corbina_ht_4096 IR_MAPS=$(D4096)/ir \
  LOGS=$(D4096_FLOW)/logs LIMITS=signoff/corbina_ht_4096.limits.toml MACROS=9 BUMPS=signoff/corbina_ht_4096_bumps.toml \
  ID_LEVEL=corbina_ht_4096

# Release 1.9: every ready and valid output of the stream and AXI4-Lite ports
# held low while its reset input is low, and the window request dropped at the
# AXI4-Lite reset, as an ECO on each of the four hand-off layouts
R19 := build/r19
R19_SRC := $(R19)/src
R19_PATCHES := eco/reset_rtl.patch eco/reset_tb.patch
R19_TESTS := core_reset:reset_ports axil_reset:window_reset
R19_SDC := constraints/corbina_ht_reset_gates.sdc

# Release 1.10: the AXI4-Lite handshake outputs also held low while axil_reset
# is high, so that no output passes a start value that no reset edge has
# cleared, as an ECO on each hand-off layout of release 1.9
R110 := build/r110
R110_SRC := $(R110)/src
R110_PATCHES := eco/powerup_rtl.patch eco/powerup_tb.patch
R110_TESTS := $(addprefix --then ,$(R19_TESTS)) --first backpressure:axil_powerup --first registers:axil_powerup \
  --first long_page:axil_powerup
R110_SDC := $(R19_SDC) constraints/corbina_ht_axil_reset_gate.sdc
R110_VIEW_SDC := $(R110_SDC) constraints/corbina_ht_axil_reset_model.sdc

# Release 1.6: metal revisions of release 1.4's layout and of the derivative,
# on one RTL that drives the tile gate's test enable and reports the revision
R16 := build/r16
R16_SRC := $(R16)/src
R16_PATCHES := eco/revision_rtl.patch eco/revision_tb.patch
R14M := build/r14_metal
R14M_FLOW := $(R14M)/flow
R14M_FINAL := $(R14M_FLOW)/metal
R14M_ECO_DIR := $(R14M_FLOW)/reset
R14M_ECO := $(R14M_ECO_DIR)/reset
R14M_PU_DIR := $(R14M_FLOW)/powerup
R14M_PU := $(R14M_PU_DIR)/powerup
R14M_CONFIG := signoff/corbina_ht_r14_metal.toml
R14M_DEFINES := CORBINA_HT_REVISION=1
D4096M := build/d4096_metal
D4096M_FLOW := $(D4096M)/flow
D4096M_FINAL := $(D4096M_FLOW)/metal
D4096M_ECO_DIR := $(D4096M_FLOW)/reset
D4096M_ECO := $(D4096M_ECO_DIR)/reset
D4096M_PU_DIR := $(D4096M_FLOW)/powerup
D4096M_PU := $(D4096M_PU_DIR)/powerup
D4096M_CONFIG := signoff/corbina_ht_4096_metal.toml
D4096M_DEFINES := CORBINA_HT_COLUMNS=4096 CORBINA_HT_REVISION=1
R14M_LAYOUT := LAYOUT=$(R14M_PU) CHECKS=$(R14M) VIEWS=$(R14M_FLOW)/views CHAINS=$(R14_FLOW)/reports/scan_chains.tsv \
  CLOCK_REPORTS=$(R14M_FLOW)/reports DESIGN=$(R14M)/design.json SIGNOFF_OUT=build/signoff/corbina_ht_r14_metal IR_MAPS=$(R14M)/ir \
  LOGS=$(R14M_FLOW)/logs ID_LEVEL=corbina_ht_r14_metal VIEW_SDC_EXTRA="$(R110_VIEW_SDC)"
D4096M_LAYOUT := LAYOUT=$(D4096M_PU) CHECKS=$(D4096M) VIEWS=$(D4096M_FLOW)/views CHAINS=$(D4096_FLOW)/reports/scan_chains.tsv \
  CLOCK_REPORTS=$(D4096M_FLOW)/reports DESIGN=$(D4096M)/design.json SIGNOFF_OUT=build/signoff/corbina_ht_4096_metal IR_MAPS=$(D4096M)/ir \
  LOGS=$(D4096M_FLOW)/logs LIMITS=signoff/corbina_ht_4096.limits.toml MACROS=9 BUMPS=signoff/corbina_ht_4096_bumps.toml \
  ID_LEVEL=corbina_ht_4096_metal VIEW_SDC_EXTRA="$(R110_VIEW_SDC)"

# Release 1.7: the 900 MHz grade laid out anew from release 1.6's RTL with
# release 1.4's levers, in release 1.1's outline, pins and grid
R17 := build/r17
R17_FLOW := $(R17)/flow
R17_FINAL := $(R17_FLOW)/7_eco
R17_SPARES := $(R17_FLOW)/spares
R17_ECO_DIR := $(R17_FLOW)/reset
R17_ECO := $(R17_ECO_DIR)/reset
R17_PU_DIR := $(R17_FLOW)/powerup
R17_PU := $(R17_PU_DIR)/powerup
R17_CONFIG := signoff/corbina_ht_900_r17.toml
R17_DEFINES := CORBINA_HT_GRADE=1 CORBINA_HT_REVISION=2
R17_LEVERS := flow/levers_r17.tcl
R17_SETTINGS := FLOW_DIR=$(R17_FLOW) FLOW_SDC=constraints/corbina_ht_900_flow.sdc FLOW_PINS=$(ECO_FLOW)/eco.def \
  FLOW_LEVERS=$(R17_LEVERS)
R17_LAYOUT := LAYOUT=$(R17_PU) CHECKS=$(R17) VIEWS=$(R17_FLOW)/views CHAINS=$(R17_FLOW)/reports/scan_chains.tsv \
  CLOCK_REPORTS=$(R17_FLOW)/reports DESIGN=$(R17)/design.json SIGNOFF_OUT=build/signoff/corbina_ht_900_r17 IR_MAPS=$(R17)/ir \
  LOGS=$(R17_FLOW)/logs SDC_PREFIX=constraints/corbina_ht_900 LIMITS=signoff/corbina_ht_900.limits.toml PERIOD_NS=1.111 \
  ID_LEVEL=corbina_ht_900_r17 VIEW_SDC_EXTRA="$(R110_VIEW_SDC)"

# Release 1.8: the 800 MHz grade in a compact outline, from release 1.6's RTL
# with GRADE 0 and REVISION 2, its own floorplan, grid, bumps and levers
COMPACT := build/compact
COMPACT_FLOW := $(COMPACT)/flow
COMPACT_FINAL := $(COMPACT_FLOW)/7_eco
COMPACT_SPARES := $(COMPACT_FLOW)/spares
COMPACT_ECO_DIR := $(COMPACT_FLOW)/reset
COMPACT_ECO := $(COMPACT_ECO_DIR)/reset
COMPACT_PU_DIR := $(COMPACT_FLOW)/powerup
COMPACT_PU := $(COMPACT_PU_DIR)/powerup
COMPACT_CONFIG := signoff/corbina_ht_compact.toml
# Release 1.8's compact layout before the reset change, for its early check
COMPACT_PLACED_CONFIG := signoff/corbina_ht_compact_placed.toml
COMPACT_DEFINES := CORBINA_HT_GRADE=0 CORBINA_HT_REVISION=2
COMPACT_LEVERS := flow/levers_compact.tcl
COMPACT_PINS := flow/pins_r11.tsv
COMPACT_BUMPS := signoff/corbina_ht_compact_bumps.toml
COMPACT_SETTINGS := FLOW_DIR=$(COMPACT_FLOW) FLOW_SDC=constraints/corbina_ht_flow.sdc FLOW_PIN_TABLE=$(COMPACT_PINS) \
  FLOW_LEVERS=$(COMPACT_LEVERS)
COMPACT_LAYOUT := LAYOUT=$(COMPACT_PU) CHECKS=$(COMPACT) VIEWS=$(COMPACT_FLOW)/views \
  CHAINS=$(COMPACT_FLOW)/reports/scan_chains.tsv CLOCK_REPORTS=$(COMPACT_FLOW)/reports DESIGN=$(COMPACT)/design.json \
  SIGNOFF_OUT=build/signoff/corbina_ht_compact IR_MAPS=$(COMPACT)/ir LOGS=$(COMPACT_FLOW)/logs \
  LIMITS=signoff/corbina_ht_compact.limits.toml BUMPS=$(COMPACT_BUMPS) ID_LEVEL=corbina_ht_compact \
  ID_OTHER_LEVEL=corbina_ht_r14_metal VIEW_SDC_EXTRA="$(R110_VIEW_SDC)"

# Leave empty to take the default of the RTL
PRIMARIES ?=

# Cores for sign-off
# A whole run held 11 to 19 GB here at three to seven cores, most of it in the
# command's own process, and its DRC windows set its length. Run make signoff
# with -j 2, two levels side by side at seven cores each (signoff-memory-01).
SIGNOFF_JOBS ?= 7
SIGNOFF := signoff run $(if $(SIGNOFF_JOBS),-j $(SIGNOFF_JOBS))

include $(wildcard tools/*.mk)

.PHONY: all synth floorplan place cts route finish gds eco signoff check bench ci ci-flow ci-signoff ci-signoff-r11 ci-signoff-r14 ci-signoff-d4096 ci-signoff-r14-metal ci-signoff-d4096-metal d4096-early early equivalence views clean
.PHONY: scan-sim reset-xcheck bist-netlist clock-report ir-bumps image views-check
.PHONY: eco-src eco-r11 eco-checks eco-views eco-bench signoff-r10 signoff-r11 rounding-share
.PHONY: g900 g900-gds g900-checks signoff-g900 g900-early hold-buffers
.PHONY: d4096 d4096-src d4096-gds d4096-checks signoff-d4096 d4096-reach d4096-chains d4096-hold d4096-bank-paths d4096-equivalence d4096-elab d4096-bench
.PHONY: r14-src r14 r14-gds r14-checks signoff-r14 r14-reach r14-chains r14-hold reach-check hold-census chain-check gating-report gating-report-bad power-breakdown power-breakdown-bad power-r11
.PHONY: r19-src r110-src reset-bench powerup-bench axil-reset-proof r16-src r16-equivalence r14-metal d4096-metal r14-metal-gds d4096-metal-gds r14-metal-checks d4096-metal-checks
.PHONY: signoff-r14-metal signoff-d4096-metal id-check enable-checks enable-checks-bad macro-clock macro-clock-selftest
.PHONY: gate-trace gate-trace-bad lint lint-bad
.PHONY: r10-checks r11-checks g900-after spares-after metal-after r14-after d4096-after r14-metal-after d4096-metal-after
.PHONY: r17 r17-src r17-gds r17-checks r17-after r17-reach r17-chains r17-hold power-metal signoff-r17 ci-signoff-r17
.PHONY: compact compact-src compact-gds compact-checks compact-after compact-reach compact-chains compact-hold
.PHONY: compact-floorplan compact-floorplan-bad compact-pins compact-bumps compact-early compact-trial compact-density compact-image signoff-compact ci-signoff-compact ci-compact
.PHONY: spare-map metal-src spares spares-gds spares-checks spares-reach signoff-spares metal metal-gds metal-checks metal-bench metal-masks signoff-metal

all: gds views signoff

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

# Full sign-off of every level, the four layouts that the chip takes first
# Each level leaves a stamp on SIGNOFF PASS, and its own checks and IR another.
# A stamp lists the content of every input, so that a stopped call resumes at
# the first level without one, and a layout rebuilt byte for byte in a new
# checkout is not signed off again.
signoff: signoff-r14-metal signoff-r17 signoff-d4096-metal signoff-compact signoff-r10 signoff-r11 signoff-g900 signoff-spares \
  signoff-metal signoff-r14 signoff-d4096

# Inputs that every level's sign-off or checks read
SIGNOFF_SHARED := signoff/corbina_ht_block.toml signoff/corbina_ht_bumps.toml signoff/corbina_ht_4096_bumps.toml \
  signoff/corbina_ht_modes_800.toml signoff/corbina_ht_modes_900.toml signoff/corbina_ht.limits.toml \
  signoff/corbina_ht_900.limits.toml signoff/corbina_ht_4096.limits.toml $(sort $(wildcard constraints/corbina_ht_*.sdc)) \
  $(sort $(wildcard model/*))
CHECK_INPUTS := $(sort $(wildcard scripts/*.py scripts/*.tcl scripts/*.sv tools/*.sh tools/*/*.sh flow/views.tcl))
SIGNOFF_VERSION := $(shell signoff --version 2>/dev/null)
STAMP = python3 scripts/signoff_stamp.py

# Stamps of one level
# $(1) is the output folder's name, $(2) the configuration, $(3) the layout and
# sources that it reads, $(4) the target of its checks after sign-off and $(5)
# the final layout that the checks read. The sign-off and its stamp run in a
# session of their own whose shell waits out a stop signal, so that a
# sign-off that ends after its make was stopped still leaves its stamp.
define signoff_level
build/signoff/$(1).pass: $(2) $(SIGNOFF_SHARED) $(3)
	mkdir -p $$(@D)
	if $$(STAMP) check $$@ --config $(2) --tool "$$(SIGNOFF_VERSION)" $(3); then \
	  touch $$@; \
	else \
	  $$(STAMP) show $$@ --config $(2) --tool "$$(SIGNOFF_VERSION)" $(3) > $$@.inputs; \
	  setsid --wait bash -c 'trap : INT TERM HUP; $$(SIGNOFF) $(2) && mv $$@.inputs $$@'; \
	fi

# The checks run in a line of their own, because make runs every line that
# calls make even under -n, and the stamp must not be written then.
build/signoff/$(1).checks: build/signoff/$(1).pass $(CHECK_INPUTS) $(5).def $(5).v $(5).spef
	rm -f $$@.inputs
	$$(STAMP) check $$@ $$^ || $$(STAMP) show $$@ $$^ > $$@.inputs
	if [[ -f $$@.inputs ]]; then $$(MAKE) $(4); fi
	if [[ -f $$@.inputs ]]; then mv $$@.inputs $$@; else touch $$@; fi
endef

$(eval $(call signoff_level,corbina_ht,$(CONFIG),$(FINAL).def $(FINAL).gds $(BUILD)/1_synth.v design.json $(RTL) \
  $(wildcard tb/*.sv),r10-checks,$(FINAL)))
$(eval $(call signoff_level,corbina_ht_r11,$(ECO_CONFIG),$(ECO_FLOW)/eco.def $(ECO_FLOW)/eco.gds $(ECO_FLOW)/1_synth.v \
  $(ECO)/design.json $(FINAL).def,r11-checks,$(ECO_FLOW)/eco))
$(eval $(call signoff_level,corbina_ht_900,$(G900_CONFIG),$(G900_FINAL).def $(G900_FINAL).gds $(G900_FLOW)/1_synth.v \
  $(G900)/design.json $(ECO_FLOW)/eco.def,g900-after,$(G900_FINAL)))
$(eval $(call signoff_level,corbina_ht_900_spares,$(SPARES_CONFIG),$(SPARES_FINAL).def $(SPARES_FINAL).gds \
  $(G900_FLOW)/1_synth.v $(G900)/design.json $(G900_FINAL).def,spares-after,$(SPARES_FINAL)))
$(eval $(call signoff_level,corbina_ht_900_metal,$(METAL_CONFIG),$(METAL_FINAL).def $(METAL_FINAL).gds \
  $(METAL_FLOW)/1_synth.v $(METAL)/design.json $(SPARES_FINAL).def,metal-after,$(METAL_FINAL)))
$(eval $(call signoff_level,corbina_ht_r14,$(R14_CONFIG),$(R14_SPARES).def $(R14_SPARES).gds $(R14_FLOW)/1_synth.v \
  $(R14)/design.json $(ECO_FLOW)/eco.def,r14-after,$(R14_SPARES)))
$(eval $(call signoff_level,corbina_ht_4096,$(D4096_CONFIG),$(D4096_SPARES).def $(D4096_SPARES).gds \
  $(D4096_FLOW)/1_synth.v $(D4096)/design.json $(ECO_FLOW)/eco.def,d4096-after,$(D4096_SPARES)))
$(eval $(call signoff_level,corbina_ht_r14_metal,$(R14M_CONFIG),$(R14M_PU).def $(R14M_PU).gds \
  $(R14M_PU_DIR)/1_synth.v $(R14M)/design.json $(R14M_FINAL).def $(R110_SDC) signoff/corbina_ht_modes_800_r110.toml \
  $(R110_SRC)/.patched,r14-metal-after,$(R14M_PU)))
$(eval $(call signoff_level,corbina_ht_4096_metal,$(D4096M_CONFIG),$(D4096M_PU).def $(D4096M_PU).gds \
  $(D4096M_PU_DIR)/1_synth.v $(D4096M)/design.json $(D4096M_FINAL).def $(R110_SDC) signoff/corbina_ht_modes_800_r110.toml \
  $(R110_SRC)/.patched,d4096-metal-after,$(D4096M_PU)))
$(eval $(call signoff_level,corbina_ht_900_r17,$(R17_CONFIG),$(R17_PU).def $(R17_PU).gds $(R17_PU_DIR)/1_synth.v \
  $(R17)/design.json $(ECO_FLOW)/eco.def $(R110_SDC) signoff/corbina_ht_modes_900_r110.toml $(R110_SRC)/.patched,r17-after,$(R17_PU)))
$(eval $(call signoff_level,corbina_ht_compact,$(COMPACT_CONFIG),$(COMPACT_PU).def $(COMPACT_PU).gds \
  $(COMPACT_PU_DIR)/1_synth.v $(COMPACT)/design.json $(ECO_FLOW)/eco.def signoff/corbina_ht_compact.limits.toml \
  $(COMPACT_BUMPS) $(R110_SDC) signoff/corbina_ht_modes_800_r110.toml $(R110_SRC)/.patched,compact-after,$(COMPACT_PU)))

signoff-r10: build/signoff/corbina_ht.checks
signoff-r11: build/signoff/corbina_ht_r11.checks
signoff-g900: build/signoff/corbina_ht_900.checks
signoff-spares: build/signoff/corbina_ht_900_spares.checks
signoff-metal: build/signoff/corbina_ht_900_metal.checks
signoff-r14: build/signoff/corbina_ht_r14.checks
signoff-d4096: build/signoff/corbina_ht_4096.checks
signoff-r14-metal: build/signoff/corbina_ht_r14_metal.checks
signoff-d4096-metal: build/signoff/corbina_ht_4096_metal.checks
signoff-r17: build/signoff/corbina_ht_900_r17.checks
signoff-compact: build/signoff/corbina_ht_compact.checks

# Release 1.0's own checks and IR
r10-checks: gds check scan-sim reset-xcheck bist-netlist clock-report views
	$(MAKE) id-check enable-checks
	$(MAKE) ir-bumps

# Release 1.1's own checks and IR
r11-checks: eco-r11 eco-bench eco-checks
	$(MAKE) ir-bumps $(ECO_LAYOUT)

# The 900 MHz grade alone: layout, own checks and sign-off
g900: signoff-g900

g900-gds: eco-src $(G900)/design.json $(G900_FINAL).gds

$(G900)/design.json: design.json scripts/eco_design.py $(ECO_SRC)/.patched
	mkdir -p $(G900)
	python3 scripts/eco_design.py design.json $(ECO_SRC) --period 1.111 --sdc constraints/corbina_ht_900_func.sdc > $@

g900-checks: g900-gds
	python3 scripts/check_vt_share.py $(G900_FLOW)/1_synth.v
	python3 scripts/check_vt_share.py $(G900_FLOW)/3_place.def
	python3 scripts/check_vt_share.py $(G900_FINAL).def
	python3 scripts/check_floorplan.py $(G900_FLOW)/3_place.def
	$(MAKE) scan-sim reset-xcheck bist-netlist id-check clock-report views hold-buffers $(G900_LAYOUT)
	$(MAKE) enable-checks $(G900_LAYOUT) LINT_RTL=$(ECO_SRC)/rtl

g900-after: g900-checks
	$(MAKE) ir-bumps $(G900_LAYOUT)

# Release 1.4: the recovered 800 MHz layout alone, its own checks and sign-off
r14: signoff-r14

r14-gds: eco-r11 r14-src $(R14_SPARES).gds

r14-checks: r14-gds r14-reach r14-chains r14-hold
	python3 scripts/check_vt_share.py $(R14_FLOW)/1_synth.v
	python3 scripts/check_vt_share.py $(R14_FLOW)/3_place.def
	python3 scripts/check_vt_share.py $(R14_SPARES).def
	python3 scripts/check_floorplan.py $(R14_FLOW)/3_place.def
	python3 scripts/check_floorplan.py --final $(R14_SPARES).def
	$(MAKE) scan-sim reset-xcheck bist-netlist id-check clock-report views gating-report gating-report-bad $(R14_LAYOUT)

# The three checks of the tile gate fail on this layout, as signoff/pending
# lists, so they run last.
r14-after: r14-checks
	$(MAKE) ir-bumps power-breakdown $(R14_LAYOUT)
	$(MAKE) enable-checks $(R14_LAYOUT) LINT_RTL=$(R14_SRC)/rtl MACRO_CLOCK_GATED=1

# Spares within reach of every logic cell of the recovered layout
r14-reach: $(R14_SPARES).def
	$(MAKE) reach-check REACH_DEF=$(R14_SPARES).def REACH_DIR=$(R14)/reach

# Chains traced in the final netlist against the chain table, and a stale
# table that must fail
r14-chains: $(R14_SPARES).v
	$(MAKE) chain-check LAYOUT=$(R14_SPARES) CHECKS=$(R14) CHAINS=$(R14_FLOW)/reports/scan_chains.tsv \
	  STALE_CHAINS=$(R14_FLOW)/reports/scan_chains_place.tsv

# Hold-repair cells of the recovered layout, at most half of release 1.1's 7,650
R14_HOLD_MAX := 3825
r14-hold: $(R14_SPARES).odb
	$(MAKE) hold-buffers hold-census $(R14_LAYOUT) HOLD_MAX=$(R14_HOLD_MAX)

# Release 1.1's power from a power run of its own, grouped by role, unit and
# threshold voltage
R11_POWER := build/signoff/corbina_ht_r11_power
power-r11: eco-r11
	$(SIGNOFF) $(ECO_CONFIG) --only power --out $(R11_POWER)
	$(MAKE) power-breakdown power-breakdown-bad SIGNOFF_OUT=$(R11_POWER) LAYOUT=$(ECO_FLOW)/eco CHECKS=$(ECO)

# Group a sign-off's per-instance power table
POWER_ARGS = --def $(LAYOUT).def --report $(SIGNOFF_OUT)/report.json --limits $(LIMITS)
power-breakdown:
	python3 scripts/power_breakdown.py --table $(SIGNOFF_OUT)/power/instances.tsv $(POWER_ARGS) --out $(CHECKS)/power

# Pass only if every damaged copy of the table fails, each with its own message
power-breakdown-bad:
	rm -rf $(CHECKS)/power/bad && mkdir -p $(CHECKS)/power/bad
	table=$(SIGNOFF_OUT)/power/instances.tsv; bad=$(CHECKS)/power/bad; \
	awk -F'\t' -v OFS='\t' 'NR == 2 { $$1 = "stray_cell_0" } { print }' $$table > $$bad/unknown.tsv; \
	awk 'NR == 3 { print substr($$0, 1, 24); next } { print }' $$table > $$bad/broken.tsv; \
	awk -F'\t' -v OFS='\t' 'NR == 4 { $$4 = "nan" } { print }' $$table > $$bad/value.tsv; \
	sed '1s/total_w/total/' $$table > $$bad/header.tsv; \
	awk -F'\t' -v OFS='\t' 'BEGIN { CONVFMT = "%.17g" } $$2 ~ /^fakeram/ && !done { $$3 += 0.001; $$6 += 0.001; done = 1 } { print }' $$table > $$bad/total.tsv
	for case in "unknown:no rule assigns instance stray_cell_0" "broken:fields, expected" \
	    "value:non-numeric power value" "header:header lacks column(s) total_w" \
	    "total:report gives power_mw" "missing:no per-instance table"; do \
	  name=$${case%%:*}; message=$${case#*:}; \
	  echo "power-breakdown-bad: $$name table, expecting a failure"; \
	  if python3 scripts/power_breakdown.py --table $(CHECKS)/power/bad/$$name.tsv $(POWER_ARGS) \
	      --out $(CHECKS)/power/bad/$$name > $(CHECKS)/power/bad/$$name.log 2>&1; then \
	    echo "power-breakdown-bad: FAIL ($$name table passed)"; exit 1; \
	  fi; \
	  if ! grep -F "$$message" $(CHECKS)/power/bad/$$name.log; then \
	    echo "power-breakdown-bad: FAIL ($$name table failed for another reason)"; cat $(CHECKS)/power/bad/$$name.log; exit 1; \
	  fi; \
	done
	echo "power-breakdown-bad: PASS"

# ID read back by the bench on the final netlist against the level's value,
# and the same log held to another level's value, which must fail
# The BIST run comes first, because make -j would otherwise read its log early.
ID_OTHER_LEVEL = $(if $(filter corbina_ht_900_metal,$(ID_LEVEL)),corbina_ht,corbina_ht_900_metal)
id-check: bist-netlist
	python3 scripts/check_id.py --level $(ID_LEVEL) $(CHECKS)/bist_netlist/clean/bist.log
	if python3 scripts/check_id.py --level $(ID_OTHER_LEVEL) $(CHECKS)/bist_netlist/clean/bist.log > /dev/null; then \
	  echo "id-check: the log passed as $(ID_OTHER_LEVEL)"; exit 1; \
	fi
	echo "id-check: the log fails as $(ID_OTHER_LEVEL), as it must"

# Test enables traced, RTL linted and macro clocks simulated
# Releases 1.4 and 1.5 fail these three at the tile gate, as signoff/pending
# lists, so each level runs all three before it reports.
LINT_RTL ?= rtl
enable-checks:
	$(MAKE) -k gate-trace lint macro-clock

# Trace every clock gate's test enable in a final netlist
# The divider's gate opens on scan_mode in the shift mode, as the clocking
# document's test modes give, so its test enable must reach that port instead.
# The netlist is no prerequisite, so that a check never rebuilds a layout
# whose sources are newer; a missing netlist fails the check.
GATE_TRACE_EXPECT ?= u_clock_divider.u_gate.u_icg=scan_mode
GATE_TRACE_ARGS = $(addprefix --expect ,$(GATE_TRACE_EXPECT))
GATE_TRACE_BAD = $(CHECKS)/gate_trace/bad

gate-trace: gate-trace-bad
	mkdir -p $(CHECKS)/gate_trace
	python3 scripts/check_gate_enables.py check $(LAYOUT).v $(GATE_TRACE_ARGS) \
	  --report $(CHECKS)/gate_trace/gates.tsv 2>&1 | tee $(CHECKS)/gate_trace/check.log

# Pass only if every damaged copy of the netlist fails, each with its own message
gate-trace-bad:
	rm -rf $(GATE_TRACE_BAD) && mkdir -p $(GATE_TRACE_BAD)
	python3 scripts/check_gate_enables.py damage $(LAYOUT).v $(GATE_TRACE_BAD) 2>&1 | tee $(GATE_TRACE_BAD)/damage.log
	for case in "inverter:inverters, an odd count" "tie:ends at the tie cell gate_trace_bad_tie" \
	    "logic:ends at the logic cell gate_trace_bad_and" "port:ends at the port scan_mode, not scan_en" \
	    "undriven:ends at the undriven net gate_trace_bad_net" "nogates:no clock gates" "unparsed:unparsed line"; do \
	  name=$${case%%:*}; message=$${case#*:}; \
	  echo "gate-trace-bad: $$name netlist, expecting a failure"; \
	  if python3 scripts/check_gate_enables.py check $(GATE_TRACE_BAD)/$$name.v $(GATE_TRACE_ARGS) \
	      > $(GATE_TRACE_BAD)/$$name.log 2>&1; then \
	    echo "gate-trace-bad: FAIL ($$name netlist passed)"; exit 1; \
	  fi; \
	  if ! grep -F "$$message" $(GATE_TRACE_BAD)/$$name.log; then \
	    echo "gate-trace-bad: FAIL ($$name netlist failed for another reason)"; tail -3 $(GATE_TRACE_BAD)/$$name.log; exit 1; \
	  fi; \
	done
	rm -f $(GATE_TRACE_BAD)/*.v
	echo "gate-trace-bad: PASS"

# Lint the RTL that the level's synthesis reads, with the level's defines
LINT_DESIGN ?= $(DESIGN)
LINT_MODELS ?= $(sort $(wildcard model/fakeram*.sv))
LINT_STUBS = $(addprefix --model ,$(LINT_MODELS))
LINT_BAD = $(CHECKS)/lint/bad

lint: lint-bad
	mkdir -p $(CHECKS)/lint
	python3 scripts/lint_rtl.py check --rtl $(LINT_RTL) --design $(LINT_DESIGN) $(LINT_STUBS) \
	  --out $(CHECKS)/lint 2>&1 | tee $(CHECKS)/lint/check.log

# Pass only if every damaged copy of the RTL fails, each with its own message
lint-bad:
	rm -rf $(LINT_BAD) && mkdir -p $(LINT_BAD)
	python3 scripts/lint_rtl.py damage --rtl $(LINT_RTL) --design $(LINT_DESIGN) --out $(LINT_BAD) \
	  2>&1 | tee $(LINT_BAD)/damage.log
	for case in "empty:'test_en': open input" "missing:'test_en': open input" \
	    "implicit:'test_enable' in 'corbina_ht.u_core.u_tile': implicit net, undriven signal" \
	    "undriven:'test_hold' in 'corbina_ht.u_core.u_tile': undriven signal" "syntax:FAIL, Verilator stopped"; do \
	  name=$${case%%:*}; message=$${case#*:}; \
	  echo "lint-bad: $$name RTL, expecting a failure"; \
	  if python3 scripts/lint_rtl.py check --rtl $(LINT_BAD)/$$name/rtl --design $(LINT_BAD)/$$name/design.json \
	      $(LINT_STUBS) --out $(LINT_BAD)/$$name/lint > $(LINT_BAD)/$$name/check.log 2>&1; then \
	    echo "lint-bad: FAIL ($$name RTL passed)"; exit 1; \
	  fi; \
	  if ! grep -F "$$message" $(LINT_BAD)/$$name/check.log; then \
	    echo "lint-bad: FAIL ($$name RTL failed for another reason)"; tail -3 $(LINT_BAD)/$$name/check.log; exit 1; \
	  fi; \
	done
	echo "lint-bad: PASS"

# Macro clock check of one level, on the RTL and on the final netlist
# Set MACRO_CLOCK_GATED=1 on the layouts whose macros are clocked through
# their own clock gates, so that an idle macro's clock must also stay low.
MACRO_CLOCK_GATED ?= 0
MACRO_CLOCK_THREADS ?= 1
MACRO_CLOCK = tools/macro_clock.sh --design $(DESIGN) --macros $(MACROS) --gated $(MACRO_CLOCK_GATED) \
  --period $(PERIOD_NS) --threads $(MACRO_CLOCK_THREADS)

macro-clock: $(LAYOUT).v
	mkdir -p $(CHECKS)/macro_clock
	status=0; \
	$(MACRO_CLOCK) --out $(CHECKS)/macro_clock/rtl 2>&1 | tee $(CHECKS)/macro_clock/rtl.log || status=1; \
	$(MACRO_CLOCK) --out $(CHECKS)/macro_clock/netlist --netlist $(LAYOUT).v 2>&1 | tee $(CHECKS)/macro_clock/netlist.log || status=1; \
	exit $$status

# The macro clock check's bad inputs on RTL and netlist
enable-checks-bad:
	$(MAKE) macro-clock-selftest MACRO_CLOCK_SELFTEST_ON=rtl
	$(MAKE) macro-clock-selftest MACRO_CLOCK_SELFTEST_ON=netlist

# Bad inputs on a level that passes, each of which must fail in exactly its way
# Set MACRO_CLOCK_SELFTEST_ON=netlist to run them on the final netlist. A held
# pin needs a netlist or a gated RTL, where each macro clock is a net of its
# own. In an ungated RTL the macro's pin is the core clock itself.
MACRO_CLOCK_HELD ?= u_core.u_lane1.u_table.u_macro
MACRO_CLOCK_SELFTEST_ON ?= rtl
MACRO_CLOCK_SELFTEST = $(CHECKS)/macro_clock/selftest_$(MACRO_CLOCK_SELFTEST_ON)
MACRO_CLOCK_TESTED = $(MACRO_CLOCK) $(if $(filter netlist,$(MACRO_CLOCK_SELFTEST_ON)),--netlist $(LAYOUT).v)
comma := ,
MACRO_CLOCK_UNKNOWN_MISS = a,b$(if $(filter 1,$(MACRO_CLOCK_GATED)),$(comma)c)
macro-clock-selftest:
	mkdir -p $(MACRO_CLOCK_SELFTEST)
	$(MACRO_CLOCK_TESTED) --out $(MACRO_CLOCK_SELFTEST)/count --macros $$(( $(MACROS) + 1 )) --expect-count-miss \
	  2>&1 | tee $(MACRO_CLOCK_SELFTEST)/count.log
	$(MACRO_CLOCK_TESTED) --out $(MACRO_CLOCK_SELFTEST)/cut --cut-at 100000 2>&1 | tee $(MACRO_CLOCK_SELFTEST)/cut.log
	if [[ "$(MACRO_CLOCK_GATED)" == 1 || "$(MACRO_CLOCK_SELFTEST_ON)" == netlist ]]; then \
	  $(MACRO_CLOCK_TESTED) --out $(MACRO_CLOCK_SELFTEST)/held_low --force '$(MACRO_CLOCK_HELD)=0' \
	    --expect-miss '$(MACRO_CLOCK_HELD):b' 2>&1 | tee $(MACRO_CLOCK_SELFTEST)/held_low.log; \
	  $(MACRO_CLOCK_TESTED) --out $(MACRO_CLOCK_SELFTEST)/held_unknown --force '$(MACRO_CLOCK_HELD)=x' \
	    --expect-miss '$(MACRO_CLOCK_HELD):$(MACRO_CLOCK_UNKNOWN_MISS)' 2>&1 | tee $(MACRO_CLOCK_SELFTEST)/held_unknown.log; \
	fi
	if [[ "$(MACRO_CLOCK_GATED)" != 1 ]]; then \
	  $(MACRO_CLOCK_TESTED) --out $(MACRO_CLOCK_SELFTEST)/as_gated --gated 1 \
	    --expect-miss '*:c' 2>&1 | tee $(MACRO_CLOCK_SELFTEST)/as_gated.log; \
	fi

# Release 1.3: the spare layout, its own checks and sign-off
spares: signoff-spares

spares-gds: g900-gds $(SPARES_FINAL).gds

spares-checks: spares-gds spares-reach
	python3 scripts/check_vt_share.py $(SPARES_FINAL).def
	python3 scripts/check_floorplan.py --final $(SPARES_FINAL).def
	$(MAKE) scan-sim reset-xcheck bist-netlist id-check clock-report views $(SPARES_LAYOUT)
	$(MAKE) enable-checks $(SPARES_LAYOUT) LINT_RTL=$(ECO_SRC)/rtl

spares-after: spares-checks
	$(MAKE) ir-bumps $(SPARES_LAYOUT)

# Hold every logic cell to a whole spare group within reach, and see the
# check fail on a copy without the group that covers the most cells alone
spares-reach: $(SPARES_FINAL).def
	$(MAKE) reach-check REACH_DEF=$(SPARES_FINAL).def REACH_DIR=$(SPARES)/reach

reach-check:
	mkdir -p $(REACH_DIR)
	python3 scripts/check_spare_reach.py check $(REACH_DEF) 2>&1 | tee $(REACH_DIR)/check.log
	python3 scripts/check_spare_reach.py remove-group $(REACH_DEF) $(REACH_DIR)/without_group.def \
	  2>&1 | tee $(REACH_DIR)/remove_group.log
	if python3 scripts/check_spare_reach.py check $(REACH_DIR)/without_group.def > $(REACH_DIR)/without_group.log 2>&1; then \
	  echo "reach-check: the check passed a layout without a group"; exit 1; \
	fi
	tail -2 $(REACH_DIR)/without_group.log
	echo "reach-check: the check fails without the group, as it must"

# Release 1.3: the metal revision, its own checks and sign-off
metal: signoff-metal

metal-gds: spares-gds metal-src $(METAL_FINAL).gds

metal-checks: metal-gds metal-bench metal-masks
	python3 scripts/check_vt_share.py $(METAL_FINAL).def
	python3 scripts/check_floorplan.py --final $(METAL_FINAL).def
	$(MAKE) scan-sim reset-xcheck bist-netlist id-check clock-report views $(METAL_LAYOUT)
	$(MAKE) enable-checks $(METAL_LAYOUT) LINT_RTL=$(METAL_SRC)/rtl

metal-after: metal-checks
	$(MAKE) ir-bumps $(METAL_LAYOUT)

# Picture of the spare groups and their reach over the logic cells, written to doc/spare_map.png
spare-map: $(METAL_FINAL).def scripts/spare_map.py
	python3 scripts/spare_map.py $(METAL_FINAL).def --out doc/spare_map.png

# Masks that the revision changed, held to M1 to M4 and V1 to V3
metal-masks: $(METAL_FINAL).def $(SPARES_FINAL).def
	python3 scripts/compare_masks.py $(SPARES_FINAL).def $(METAL_FINAL).def --held $(HELD_LAYERS) \
	  2>&1 | tee $(METAL_FLOW)/reports/metal_masks.txt

# Registers whose function the revision's RTL changes, by comparing the two RTLs
$(METAL_FLOW)/metal_changed.txt: $(METAL_SRC)/.patched $(ECO_SRC)/.patched scripts/rtl_changes.py
	mkdir -p $(METAL_FLOW)/logs
	python3 scripts/rtl_changes.py --release $(ECO_SRC) --revision $(METAL_SRC) --out $@ 2>&1 | tee $(METAL_FLOW)/logs/rtl_changes.log

# The revision's change, mapped onto the nearest spares
$(METAL_FLOW)/metal_edits.tcl $(METAL_FLOW)/metal_nets.txt &: $(METAL_FLOW)/1_synth.v $(METAL_FLOW)/metal_changed.txt \
  $(SPARES_FINAL).v $(SPARES_FINAL).def scripts/eco_spares.py scripts/eco_cones.py
	mkdir -p $(METAL_FLOW)/reports $(METAL_FLOW)/logs
	python3 scripts/eco_spares.py --synth $(METAL_FLOW)/1_synth.v \
	  --changed $(METAL_FLOW)/metal_changed.txt --routed $(SPARES_FINAL).v --def $(SPARES_FINAL).def \
	  --groups $(SPARES_FLOW)/reports/spare_groups.tsv --tcl $(METAL_FLOW)/metal_edits.tcl --nets $(METAL_FLOW)/metal_nets.txt \
	  --report $(METAL_FLOW)/reports/metal_changes.txt 2>&1 | tee $(METAL_FLOW)/logs/eco_spares.log

# Splice the rerouted nets into the patched DEF
$(METAL_FINAL).def: $(METAL_FLOW)/metal_patched.def $(METAL_FLOW)/metal_scratch.def $(METAL_FLOW)/metal_nets.txt scripts/splice_def.py
	python3 scripts/splice_def.py --base $(METAL_FLOW)/metal_patched.def --routed $(METAL_FLOW)/metal_scratch.def \
	  --nets $(METAL_FLOW)/metal_nets.txt --out $@ 2>&1 | tee $(METAL_FLOW)/logs/splice.log

# Constraints of the grade on its synthesized netlist
# The grade's layout starts from release 1.1's pins, which only the whole
# build of release 1.0 and the ECO gives, so the landing checks stop at synthesis.
g900-early: eco-src $(G900)/design.json $(G900_FLOW)/1_synth.v
	$(SIGNOFF) $(G900_CONFIG) --early $(G900_FLOW)/1_synth.v --out build/signoff/corbina_ht_900_early

# Layout picture of the final DEF, written to doc/layout.png
image: $(FINAL).def flow/layout_image.tcl
	QT_QPA_PLATFORM=offscreen openroad -exit flow/layout_image.tcl 2>&1 | tee $(LOGS)/layout_image.log

# Release 1.1: patched copies of the RTL and testbench, and their design description
eco-src: $(ECO_SRC)/.patched $(ECO)/design.json

$(ECO_SRC)/.patched: $(RTL) $(wildcard tb/*.sv) $(ECO_PATCHES)
	rm -rf $(ECO_SRC)
	mkdir -p $(ECO_SRC)
	cp -r rtl tb $(ECO_SRC)/
	for patch in $(ECO_PATCHES); do \
	  echo "eco: applying $$patch"; \
	  patch -p1 --no-backup-if-mismatch -d $(ECO_SRC) < $$patch; \
	done
	touch $@

$(ECO)/design.json: design.json scripts/eco_design.py $(ECO_SRC)/.patched
	python3 scripts/eco_design.py design.json $(ECO_SRC) > $@

# Release 1.4: release 1.1's patched copies with the memory clock gates on top
# The testbench stays release 1.1's.
r14-src: $(R14_SRC)/.patched $(R14)/design.json

$(R14_SRC)/.patched: $(ECO_SRC)/.patched $(R14_PATCHES)
	rm -rf $(R14_SRC)
	mkdir -p $(R14_SRC)
	cp -r $(ECO_SRC)/rtl $(ECO_SRC)/tb $(R14_SRC)/
	for patch in $(R14_PATCHES); do \
	  echo "r14: applying $$patch"; \
	  patch -p1 --no-backup-if-mismatch -d $(R14_SRC) < $$patch; \
	done
	touch $@

$(R14)/design.json: design.json scripts/eco_design.py $(R14_SRC)/.patched
	python3 scripts/eco_design.py design.json $(R14_SRC) > $@

# Release 1.5: the 4,096-column derivative alone, its own checks and sign-off
d4096: signoff-d4096

d4096-gds: eco-r11 d4096-src $(D4096_SPARES).gds

d4096-checks: d4096-gds d4096-reach d4096-chains d4096-hold d4096-bank-paths d4096-equivalence d4096-elab
	python3 scripts/check_vt_share.py $(D4096_FLOW)/1_synth.v
	python3 scripts/check_vt_share.py $(D4096_FLOW)/3_place.def
	python3 scripts/check_vt_share.py $(D4096_SPARES).def
	python3 scripts/check_floorplan.py --columns 4096 $(D4096_FLOW)/3_place.def
	python3 scripts/check_floorplan.py --columns 4096 --final $(D4096_SPARES).def
	$(MAKE) scan-sim reset-xcheck bist-netlist id-check clock-report gating-report gating-report-bad views $(D4096_LAYOUT)

# The tile gate's three checks fail on this layout, as signoff/pending lists,
# so every other check runs first.
d4096-after: d4096-gds
	$(MAKE) ir-bumps power-breakdown $(D4096_LAYOUT)
	status=0; \
	$(MAKE) d4096-checks || status=1; \
	$(MAKE) enable-checks $(D4096_LAYOUT) LINT_RTL=$(D4096_SRC)/rtl MACRO_CLOCK_GATED=1 || status=1; \
	exit $$status

# Spares within reach of every logic cell of the derivative
d4096-reach: $(D4096_SPARES).def
	$(MAKE) reach-check REACH_DEF=$(D4096_SPARES).def REACH_DIR=$(D4096)/reach

# Chains traced in the derivative's final netlist against its chain table
d4096-chains: $(D4096_SPARES).v
	$(MAKE) chain-check LAYOUT=$(D4096_SPARES) CHECKS=$(D4096) CHAINS=$(D4096_FLOW)/reports/scan_chains.tsv \
	  STALE_CHAINS=$(D4096_FLOW)/reports/scan_chains_place.tsv

# The column patch at 6,144 columns proved equal to release 1.4's RTL
d4096-equivalence: $(D4096_SRC)/.patched
	tools/eqcheck/rtl_equal.sh $(R14_SRC)/rtl $(D4096_SRC)/rtl $(D4096)/rtl_equal 2>&1 | tee $(D4096)/rtl_equal.log

# The patched bench at 4,096 columns, and at 6,144 columns on release 1.4's RTL
d4096-bench: d4096-src
	tools/columns_bench.sh $(D4096_SRC) $(R14_SRC)

# Elaboration at 4,096 and 6,144 columns, and a stop at any other count
d4096-elab: $(D4096_SRC)/.patched
	tools/columns_elab.sh $(D4096_SRC)/rtl $(D4096)/elab 2>&1 | tee $(D4096)/elab.log

# Bank 1's long request, read and clock-enable paths, with their slack at placement
d4096-bank-paths: $(D4096_FLOW)/3_place.odb
	$(MAKE) bank-paths BANK_DB=$(D4096_FLOW)/3_place.odb BANK_REPORT=$(D4096_FLOW)/reports/bank_paths_place.tsv LOGS=$(D4096_FLOW)/logs

# Hold-repair cells of the derivative, held to release 1.4's limit
d4096-hold: $(D4096_SPARES).odb
	$(MAKE) hold-buffers hold-census $(D4096_LAYOUT) HOLD_MAX=$(R14_HOLD_MAX)

# Release 1.5: release 1.4's patched copies with the column count on top
d4096-src: $(D4096_SRC)/.patched $(D4096)/design.json

$(D4096_SRC)/.patched: $(R14_SRC)/.patched $(D4096_PATCHES)
	rm -rf $(D4096_SRC)
	mkdir -p $(D4096_SRC)
	cp -r $(R14_SRC)/rtl $(R14_SRC)/tb $(D4096_SRC)/
	for patch in $(D4096_PATCHES); do \
	  echo "d4096: applying $$patch"; \
	  patch -p1 --no-backup-if-mismatch -d $(D4096_SRC) < $$patch; \
	done
	touch $@

$(D4096)/design.json: design.json scripts/eco_design.py $(D4096_SRC)/.patched
	python3 scripts/eco_design.py design.json $(D4096_SRC) --define $(D4096_DEFINE) > $@

# Release 1.6: the derivative's patched copies with the gate and ID patches on top
r16-src: $(R16_SRC)/.patched

$(R16_SRC)/.patched: $(D4096_SRC)/.patched $(R16_PATCHES)
	rm -rf $(R16_SRC)
	mkdir -p $(R16_SRC)
	cp -r $(D4096_SRC)/rtl $(D4096_SRC)/tb $(R16_SRC)/
	for patch in $(R16_PATCHES); do \
	  echo "r16: applying $$patch"; \
	  patch -p1 --no-backup-if-mismatch -d $(R16_SRC) < $$patch; \
	done
	touch $@

# Release 1.9: release 1.6's sources with the reset patches on top
r19-src: $(R19_SRC)/.patched

$(R19_SRC)/.patched: $(R16_SRC)/.patched $(R19_PATCHES)
	rm -rf $(R19_SRC)
	mkdir -p $(R19_SRC)
	cp -r $(R16_SRC)/rtl $(R16_SRC)/tb $(R19_SRC)/
	for patch in $(R19_PATCHES); do \
	  echo "r19: applying $$patch"; \
	  patch -p1 --no-backup-if-mismatch -d $(R19_SRC) < $$patch; \
	done
	touch $@

# Release 1.10: release 1.9's sources with the power-up patches on top
r110-src: $(R110_SRC)/.patched $(R14M)/design.json $(D4096M)/design.json $(R17)/design.json $(COMPACT)/design.json

$(R110_SRC)/.patched: $(R19_SRC)/.patched $(R110_PATCHES)
	rm -rf $(R110_SRC)
	mkdir -p $(R110_SRC)
	cp -r $(R19_SRC)/rtl $(R19_SRC)/tb $(R110_SRC)/
	for patch in $(R110_PATCHES); do \
	  echo "r110: applying $$patch"; \
	  patch -p1 --no-backup-if-mismatch -d $(R110_SRC) < $$patch; \
	done
	touch $@

$(R14M)/design.json: design.json scripts/eco_design.py $(R110_SRC)/.patched
	mkdir -p $(R14M)
	python3 scripts/eco_design.py design.json $(R110_SRC) $(addprefix --define ,$(R14M_DEFINES)) $(R110_TESTS) > $@

$(D4096M)/design.json: design.json scripts/eco_design.py $(R110_SRC)/.patched
	mkdir -p $(D4096M)
	python3 scripts/eco_design.py design.json $(R110_SRC) $(addprefix --define ,$(D4096M_DEFINES)) $(R110_TESTS) > $@

# The reset tests fail on release 1.6's RTL and pass on release 1.9's, at both column counts
reset-bench: $(R19_SRC)/.patched $(R16_SRC)/.patched
	mkdir -p $(R19)
	tools/reset_bench.sh $(R19_SRC) $(R16_SRC) 2>&1 | tee $(R19)/reset_bench.log

# The power-up test fails on release 1.9's RTL and passes on release 1.10's, at both column counts
powerup-bench: $(R110_SRC)/.patched $(R19_SRC)/.patched
	mkdir -p $(R110)
	tools/powerup_bench.sh $(R110_SRC) $(R19_SRC) 2>&1 | tee $(R110)/powerup_bench.log

# No change of axil_reset reaches the AXI4-Lite ports on release 1.10's RTL, and the proof fails on dividers that break it
axil-reset-proof: $(R110_SRC)/.patched
	scripts/prove_axil_reset.sh $(R110_SRC) $(R110)/axil_reset_proof 2>&1 | tee $(R110)/axil_reset_proof.log

# Release 1.9: the reset change on each hand-off layout
# $(1) is the level's reset folder and $(2) its final layout before the change.
# The cone script reuses the layout's nets where their values agree and
# copies the rest of the new netlist's cones, including every changed output.
# A register input whose support changed is taken as changed unless ABC proves
# it equal, since the window request's change shows only under a condition
# that no random pattern meets; each patched cone is then proved too.
# $(3) is the prefix of the change's new cells and nets.
define reset_change
$(1)/eco_edits.tcl: $(1)/1_synth.v $(2).v scripts/eco_cones.py
	mkdir -p $(1)/logs
	rm -rf $(1)/cones
	python3 scripts/eco_cones.py --routed $(2).v --synth $(1)/1_synth.v --tcl $$@ --report $(1)/eco_cones.txt \
	  --prefix $(3) --outputs --buffered-inputs --prove-support $(1)/cones 2>&1 | tee $(1)/logs/eco_cones.log
endef

$(eval $(call reset_change,$(R14M_ECO_DIR),$(R14M_FINAL),eco19))
$(eval $(call reset_change,$(D4096M_ECO_DIR),$(D4096M_FINAL),eco19))
$(eval $(call reset_change,$(R17_ECO_DIR),$(R17_SPARES),eco19))
$(eval $(call reset_change,$(COMPACT_ECO_DIR),$(COMPACT_SPARES),eco19))

# Release 1.10: the power-up change on each layout of release 1.9, by the same
# cone script and stage
$(eval $(call reset_change,$(R14M_PU_DIR),$(R14M_ECO),eco110))
$(eval $(call reset_change,$(D4096M_PU_DIR),$(D4096M_ECO),eco110))
$(eval $(call reset_change,$(R17_PU_DIR),$(R17_ECO),eco110))
$(eval $(call reset_change,$(COMPACT_PU_DIR),$(COMPACT_ECO),eco110))

# Release 1.6: the metal revisions alone, their own checks and sign-off
r14-metal: signoff-r14-metal
d4096-metal: signoff-d4096-metal

r14-metal-gds: r14-gds r16-src r19-src r110-src $(R14M_PU).gds
d4096-metal-gds: d4096-gds r16-src r19-src r110-src $(D4096M_PU).gds

# Every check of the released layout, the held masks, ID and the three
# checks of the tile gate with their bad inputs
r14-metal-checks: r14-metal-gds r16-equivalence
	python3 scripts/compare_masks.py $(R14_SPARES).def $(R14M_FINAL).def --held $(HELD_LAYERS) \
	  2>&1 | tee $(R14M_FLOW)/reports/metal_masks.txt
	$(MAKE) reach-check REACH_DEF=$(R14M_PU).def REACH_DIR=$(R14M)/reach
	$(MAKE) chain-check $(R14M_LAYOUT) STALE_CHAINS=$(R14_FLOW)/reports/scan_chains_place.tsv
	$(MAKE) hold-buffers hold-census $(R14M_LAYOUT) HOLD_MAX=$(R14_HOLD_MAX)
	python3 scripts/check_vt_share.py $(R14M_PU).def
	python3 scripts/check_floorplan.py --final $(R14M_PU).def
	$(MAKE) scan-sim reset-xcheck bist-netlist id-check clock-report views gating-report gating-report-bad $(R14M_LAYOUT)
	$(MAKE) enable-checks enable-checks-bad $(R14M_LAYOUT) LINT_RTL=$(R110_SRC)/rtl MACRO_CLOCK_GATED=1

d4096-metal-checks: d4096-metal-gds r16-equivalence
	python3 scripts/compare_masks.py $(D4096_SPARES).def $(D4096M_FINAL).def --held $(HELD_LAYERS) \
	  2>&1 | tee $(D4096M_FLOW)/reports/metal_masks.txt
	$(MAKE) reach-check REACH_DEF=$(D4096M_PU).def REACH_DIR=$(D4096M)/reach
	$(MAKE) chain-check $(D4096M_LAYOUT) STALE_CHAINS=$(D4096_FLOW)/reports/scan_chains_place.tsv
	$(MAKE) hold-buffers hold-census $(D4096M_LAYOUT) HOLD_MAX=$(R14_HOLD_MAX)
	python3 scripts/check_vt_share.py $(D4096M_PU).def
	python3 scripts/check_floorplan.py --columns 4096 --final $(D4096M_PU).def
	$(MAKE) scan-sim reset-xcheck bist-netlist id-check clock-report gating-report gating-report-bad views $(D4096M_LAYOUT)
	$(MAKE) enable-checks enable-checks-bad $(D4096M_LAYOUT) LINT_RTL=$(R110_SRC)/rtl MACRO_CLOCK_GATED=1

r14-metal-after: r14-metal-gds
	$(MAKE) ir-bumps power-breakdown $(R14M_LAYOUT)
	$(MAKE) r14-metal-checks

d4096-metal-after: d4096-metal-gds
	$(MAKE) ir-bumps power-breakdown $(D4096M_LAYOUT)
	$(MAKE) d4096-metal-checks

# Release 1.7: the 900 MHz layout alone, its own checks and sign-off
r17: signoff-r17

r17-src: $(R16_SRC)/.patched $(R19_SRC)/.patched $(R110_SRC)/.patched $(R17)/design.json

$(R17)/design.json: design.json scripts/eco_design.py $(R110_SRC)/.patched
	mkdir -p $(R17)
	python3 scripts/eco_design.py design.json $(R110_SRC) --period 1.111 --sdc constraints/corbina_ht_900_func.sdc \
	  $(addprefix --define ,$(R17_DEFINES)) $(R110_TESTS) > $@

r17-gds: eco-r11 r17-src $(R17_PU).gds

# Release 1.4's own checks, ID and the tile gate's three checks, which pass here
r17-checks: r17-gds r17-reach r17-chains r17-hold
	python3 scripts/check_vt_share.py $(R17_FLOW)/1_synth.v
	python3 scripts/check_vt_share.py $(R17_FLOW)/3_place.def
	python3 scripts/check_vt_share.py $(R17_PU).def
	python3 scripts/check_floorplan.py $(R17_FLOW)/3_place.def
	python3 scripts/check_floorplan.py --final $(R17_PU).def
	$(MAKE) scan-sim reset-xcheck bist-netlist id-check clock-report views gating-report gating-report-bad $(R17_LAYOUT)
	$(MAKE) enable-checks enable-checks-bad $(R17_LAYOUT) LINT_RTL=$(R110_SRC)/rtl MACRO_CLOCK_GATED=1

r17-after: r17-gds
	$(MAKE) ir-bumps power-breakdown $(R17_LAYOUT)
	$(MAKE) r17-checks

# Spares within reach of every logic cell of the 900 MHz layout
r17-reach: $(R17_PU).def
	$(MAKE) reach-check REACH_DEF=$(R17_PU).def REACH_DIR=$(R17)/reach

# Chains traced in the final netlist against the chain table and a stale one
r17-chains: $(R17_PU).v
	$(MAKE) chain-check LAYOUT=$(R17_PU) CHECKS=$(R17) CHAINS=$(R17_FLOW)/reports/scan_chains.tsv \
	  STALE_CHAINS=$(R17_FLOW)/reports/scan_chains_place.tsv

# Hold-repair cells, at most half of the metal revision's 7,615
R17_HOLD_MAX := 3807
r17-hold: $(R17_PU).odb
	$(MAKE) hold-buffers hold-census $(R17_LAYOUT) HOLD_MAX=$(R17_HOLD_MAX)

# Release 1.8: the compact layout alone, its own checks and sign-off
compact: signoff-compact

compact-src: $(R16_SRC)/.patched $(R19_SRC)/.patched $(R110_SRC)/.patched $(COMPACT)/design.json

$(COMPACT)/design.json: design.json scripts/eco_design.py $(R110_SRC)/.patched
	mkdir -p $(COMPACT)
	python3 scripts/eco_design.py design.json $(R110_SRC) $(addprefix --define ,$(COMPACT_DEFINES)) $(R110_TESTS) > $@

compact-gds: compact-src $(COMPACT_PU).gds

# Release 1.7's own checks with this level's outcomes, and the compact
# outline's floorplan rules with their doctored inputs
compact-checks: compact-gds eco-r11 compact-reach compact-chains compact-hold compact-floorplan compact-floorplan-bad compact-pins
	python3 scripts/check_vt_share.py $(COMPACT_FLOW)/1_synth.v
	python3 scripts/check_vt_share.py $(COMPACT_FLOW)/3_place.def
	python3 scripts/check_vt_share.py $(COMPACT_PU).def
	$(MAKE) scan-sim reset-xcheck bist-netlist id-check clock-report views gating-report gating-report-bad $(COMPACT_LAYOUT)
	$(MAKE) enable-checks enable-checks-bad $(COMPACT_LAYOUT) LINT_RTL=$(R110_SRC)/rtl MACRO_CLOCK_GATED=1

compact-after: compact-gds
	$(MAKE) ir-bumps power-breakdown $(COMPACT_LAYOUT) IR_LIMIT_PCT=$(COMPACT_IR_PCT)
	$(MAKE) compact-checks

# The slice's own drop, at most 2.0% per rail, so that the chip keeps 1.0% of the 3%
COMPACT_IR_PCT := 2.0

compact-floorplan: $(COMPACT_FLOW)/3_place.def $(COMPACT_PU).def
	python3 scripts/check_floorplan.py --compact $(COMPACT_FLOW)/3_place.def
	python3 scripts/check_floorplan.py --compact --final $(COMPACT_PU).def

compact-floorplan-bad: $(COMPACT_FLOW)/2_floorplan.def
	python3 scripts/floorplan_bad.py $(COMPACT_FLOW)/2_floorplan.def $(COMPACT)/floorplan_bad

# The committed pin table equals release 1.1's final pins, and fails on a changed copy
compact-pins: $(ECO_FLOW)/eco.def
	python3 scripts/pin_table.py $(ECO_FLOW)/eco.def $(COMPACT_PINS) --check
	mkdir -p $(COMPACT)
	sed '0,/^clk\t/s/^clk\tM5\t[0-9.]*/clk\tM5\t1.000/' $(COMPACT_PINS) > $(COMPACT)/pins_changed.tsv
	if python3 scripts/pin_table.py $(ECO_FLOW)/eco.def $(COMPACT)/pins_changed.tsv --check; then \
	  echo "compact-pins: a changed table passed"; exit 1; \
	fi

# The bump file from the level's own floorplan
compact-bumps: $(COMPACT_FLOW)/2_floorplan.def
	python3 scripts/bump_sources.py $(COMPACT_FLOW)/2_floorplan.def -o $(COMPACT)/bumps.toml
	diff $(COMPACT)/bumps.toml $(COMPACT_BUMPS)

# Cell density of the placed compact layout
compact-density: $(COMPACT_FLOW)/3_place.def flow/density_image.tcl
	IMAGE_DEF=$(COMPACT_FLOW)/3_place.def IMAGE_STEM=$(COMPACT_FLOW)/reports/place QT_QPA_PLATFORM=offscreen \
	  openroad -threads 4 -exit flow/density_image.tcl 2>&1 | tee $(COMPACT_FLOW)/logs/density_image.log

# Layout picture of the compact level's final DEF, written to doc/layout_compact.png
compact-image: $(COMPACT_PU).def flow/layout_image.tcl
	IMAGE_DEF=$(COMPACT_PU).def IMAGE_FILE=doc/layout_compact.png QT_QPA_PLATFORM=offscreen \
	  openroad -exit flow/layout_image.tcl 2>&1 | tee $(COMPACT_FLOW)/logs/layout_image.log

# Spares within reach of every logic cell of the compact layout
compact-reach: $(COMPACT_PU).def
	$(MAKE) reach-check REACH_DEF=$(COMPACT_PU).def REACH_DIR=$(COMPACT)/reach

# Chains traced in the final netlist against the chain table and a stale one
compact-chains: $(COMPACT_PU).v
	$(MAKE) chain-check LAYOUT=$(COMPACT_PU) CHECKS=$(COMPACT) CHAINS=$(COMPACT_FLOW)/reports/scan_chains.tsv \
	  STALE_CHAINS=$(COMPACT_FLOW)/reports/scan_chains_place.tsv

# Hold-repair cells, at most release 1.4's 3,373
COMPACT_HOLD_MAX := 3373
compact-hold: $(COMPACT_PU).odb
	$(MAKE) hold-buffers hold-census $(COMPACT_LAYOUT) HOLD_MAX=$(COMPACT_HOLD_MAX)

# Power of the metal revision from a power run of its own, grouped by role and unit
METAL_POWER := build/signoff/corbina_ht_900_metal_power
power-metal: metal-gds
	$(SIGNOFF) $(METAL_CONFIG) --only power --out $(METAL_POWER)
	$(MAKE) power-breakdown $(METAL_LAYOUT) SIGNOFF_OUT=$(METAL_POWER)

# The revised RTL at its defaults proved equal to the derivative's RTL, at both column counts
r16-equivalence: $(R16_SRC)/.patched $(D4096_SRC)/.patched
	tools/eqcheck/rtl_equal.sh $(D4096_SRC)/rtl $(R16_SRC)/rtl $(R16)/rtl_equal_6144 2>&1 | tee $(R16)/rtl_equal_6144.log
	tools/eqcheck/rtl_equal.sh $(D4096_SRC)/rtl $(R16_SRC)/rtl $(R16)/rtl_equal_4096 "$(D4096_DEFINE)" 2>&1 | tee $(R16)/rtl_equal_4096.log

# Release 1.6: the change list of a revision on its released layout
# $(1) is the revision's flow folder, $(2) the released final layout, $(3) the
# released flow folder, $(4) the released sources, $(5) the released layout's
# defines and $(6) the revision's.
define metal_change
$(1)/metal_changed.txt: $(R16_SRC)/.patched $(4)/.patched scripts/rtl_changes.py
	mkdir -p $(1)/logs
	python3 scripts/rtl_changes.py --release $(4) $(addprefix --release-define ,$(5)) \
	  --revision $(R16_SRC) $(addprefix --revision-define ,$(6)) --out $$@ 2>&1 | tee $(1)/logs/rtl_changes.log

$(1)/spare_edits.tcl $(1)/spare_nets.txt &: $(1)/1_synth.v $(1)/metal_changed.txt $(2).v $(2).def scripts/eco_spares.py scripts/eco_cones.py
	mkdir -p $(1)/reports
	python3 scripts/eco_spares.py --synth $(1)/1_synth.v --changed $(1)/metal_changed.txt --routed $(2).v --def $(2).def \
	  --groups $(3)/reports/spare_groups.tsv --tcl $(1)/spare_edits.tcl --nets $(1)/spare_nets.txt \
	  --report $(1)/reports/spare_changes.txt 2>&1 | tee $(1)/logs/eco_spares.log

$(1)/gate_edits.tcl $(1)/gate_nets.txt &: $(2).v $(2).def scripts/gate_enable_fix.py scripts/eco_spares.py scripts/eco_cones.py
	mkdir -p $(1)/reports $(1)/logs
	python3 scripts/gate_enable_fix.py --routed $(2).v --def $(2).def --gate $(TILE_GATE) --reference '$(TILE_GATE_REFERENCE)' \
	  --tcl $(1)/gate_edits.tcl --nets $(1)/gate_nets.txt --report $(1)/reports/gate_change.txt 2>&1 | tee $(1)/logs/gate_enable_fix.log

$(1)/metal_edits.tcl $(1)/metal_nets.txt &: $(1)/gate_edits.tcl $(1)/gate_nets.txt $(1)/spare_edits.tcl $(1)/spare_nets.txt
	cat $(1)/gate_edits.tcl $(1)/spare_edits.tcl > $(1)/metal_edits.tcl
	sort -u $(1)/gate_nets.txt $(1)/spare_nets.txt > $(1)/metal_nets.txt
	echo "metal: $$$$(grep -c '^metal_connect' $(1)/metal_edits.tcl) pin edits, $$$$(wc -l < $(1)/metal_nets.txt) nets to reroute"

$(1)/metal.def: $(1)/metal_patched.def $(1)/metal_scratch.def $(1)/metal_nets.txt scripts/splice_def.py
	python3 scripts/splice_def.py --base $(1)/metal_patched.def --routed $(1)/metal_scratch.def \
	  --nets $(1)/metal_nets.txt --out $$@ 2>&1 | tee $(1)/logs/splice.log
endef

# The tile gate whose test enable the revisions join to the scan enable
TILE_GATE := u_core.u_tile.u_tile.u_gate.u_icg
TILE_GATE_REFERENCE := u_core.u_tile.g_row*

$(eval $(call metal_change,$(R14M_FLOW),$(R14_SPARES),$(R14_FLOW),$(R14_SRC),,$(R14M_DEFINES)))
$(eval $(call metal_change,$(D4096M_FLOW),$(D4096_SPARES),$(D4096_FLOW),$(D4096_SRC),$(D4096_DEFINE),$(D4096M_DEFINES)))

# Release 1.3: the revision's sources, release 1.1's patched copies with the ID patches on top
metal-src: $(METAL_SRC)/.patched $(METAL)/design.json

$(METAL_SRC)/.patched: $(ECO_SRC)/.patched $(METAL_PATCHES)
	rm -rf $(METAL_SRC)
	mkdir -p $(METAL_SRC)
	cp -r $(ECO_SRC)/rtl $(ECO_SRC)/tb $(METAL_SRC)/
	for patch in $(METAL_PATCHES); do \
	  echo "metal: applying $$patch"; \
	  patch -p1 --no-backup-if-mismatch -d $(METAL_SRC) < $$patch; \
	done
	touch $@

$(METAL)/design.json: design.json scripts/eco_design.py $(METAL_SRC)/.patched
	python3 scripts/eco_design.py design.json $(METAL_SRC) --period 1.111 --sdc constraints/corbina_ht_900_func.sdc > $@

# Release 1.1: the changed cones, found by comparing the patched synthesis with the final netlist
$(ECO_FLOW)/eco_edits.tcl: $(FINAL).v $(ECO_FLOW)/1_synth.v scripts/eco_cones.py
	mkdir -p $(ECO_FLOW)/reports
	python3 scripts/eco_cones.py --routed $(FINAL).v --synth $(ECO_FLOW)/1_synth.v --tcl $@ \
	  --report $(ECO_FLOW)/reports/eco_cones.txt 2>&1 | tee $(ECO_FLOW)/logs/eco_cones.log

eco-r11: eco-src $(ECO_FLOW)/eco.gds

# Own checks and views of the ECO layout
eco-checks: eco-r11
	$(MAKE) scan-sim reset-xcheck bist-netlist id-check clock-report views $(ECO_LAYOUT)
	$(MAKE) enable-checks $(ECO_LAYOUT) LINT_RTL=$(ECO_SRC)/rtl

eco-views: eco-r11
	$(MAKE) views $(ECO_LAYOUT)

# Landing checks
# The eight sign-off runs and the compact level's flow go side by side,
# because the mutants of the first take twice as long as the rest.
ci:
	$(MAKE) eco-src
	$(MAKE) r14-src
	$(MAKE) d4096-src
	$(MAKE) r16-src
	$(MAKE) r19-src
	$(MAKE) r110-src
	$(MAKE) r17-src
	$(MAKE) compact-src
	$(MAKE) -j 9 --output-sync=target ci-signoff ci-signoff-r11 ci-signoff-r14 ci-signoff-d4096 ci-signoff-r14-metal \
	  ci-signoff-d4096-metal ci-signoff-r17 ci-signoff-compact ci-compact
	$(MAKE) eco-bench
	$(MAKE) metal-src
	$(MAKE) metal-bench
	$(MAKE) ci-flow
	$(MAKE) g900-early
	$(MAKE) d4096-elab
	$(MAKE) d4096-bench
	$(MAKE) d4096-early
	$(MAKE) reset-bench
	$(MAKE) powerup-bench
	$(MAKE) axil-reset-proof
	$(MAKE) lint LINT_RTL=$(R110_SRC)/rtl DESIGN=$(R14M)/design.json CHECKS=$(R14M)
	$(MAKE) lint LINT_RTL=$(R110_SRC)/rtl DESIGN=$(D4096M)/design.json CHECKS=$(D4096M)
	$(MAKE) lint LINT_RTL=$(R110_SRC)/rtl DESIGN=$(R17)/design.json CHECKS=$(R17)
	$(MAKE) lint LINT_RTL=$(R110_SRC)/rtl DESIGN=$(COMPACT)/design.json CHECKS=$(COMPACT)

# Release 1.6: every patch applies, and the revised bench passes with each
# revision's defines at both column counts
ci-signoff-r14-metal: r110-src
	$(SIGNOFF) $(R14M_CONFIG) --only design,bench --out build/signoff/corbina_ht_r14_metal_ci

ci-signoff-d4096-metal: r110-src
	$(SIGNOFF) $(D4096M_CONFIG) --only design,bench --out build/signoff/corbina_ht_4096_metal_ci

# Release 1.7: the revised bench at the 900 MHz grade's clock with GRADE 1 and REVISION 2
ci-signoff-r17: r17-src
	$(SIGNOFF) $(R17_CONFIG) --only design,bench --out build/signoff/corbina_ht_900_r17_ci

# Release 1.8: the revised bench at 800 MHz with GRADE 0 and REVISION 2
ci-signoff-compact: compact-src
	$(SIGNOFF) $(COMPACT_CONFIG) --only design,bench --out build/signoff/corbina_ht_compact_ci

# Release 1.8: the compact floorplan and global placement
# The placement stage stops on an unconstrained endpoint, a constraint that
# matches nothing, an illegal macro or an unconnected supply. The committed
# pin table stands in for release 1.1's build.
ci-compact: compact-src $(COMPACT_FLOW)/3_place.def
	python3 scripts/check_floorplan.py --compact $(COMPACT_FLOW)/3_place.def
	$(MAKE) compact-floorplan-bad
	$(MAKE) compact-early

compact-early: compact-src $(COMPACT_FLOW)/3_place.def
	$(SIGNOFF) $(COMPACT_PLACED_CONFIG) --early $(COMPACT_FLOW)/3_place.def --out build/signoff/corbina_ht_compact_early

ci-signoff:
	$(SIGNOFF) $(CONFIG) --only lock,design,bench,coverage,mutants

ci-signoff-r11: eco-src
	$(SIGNOFF) $(ECO_CONFIG) --only design,bench --out build/signoff/corbina_ht_r11_ci

# Release 1.4: the memory clock gates patched onto release 1.1's RTL, under release 1.1's bench
ci-signoff-r14: r14-src
	$(SIGNOFF) $(R14_CONFIG) --only design,bench --out build/signoff/corbina_ht_r14_ci

# Release 1.5: both column patches apply, and the derivative's bench passes at 4,096 columns
ci-signoff-d4096: d4096-src
	$(SIGNOFF) $(D4096_CONFIG) --only design,bench --out build/signoff/corbina_ht_4096_ci

# Constraints of the derivative on its synthesized netlist
# Its layout takes release 1.1's pin order, which only the whole build of
# release 1.0 and the ECO gives, so the landing checks stop at synthesis.
d4096-early: d4096-src $(D4096_FLOW)/1_synth.v
	$(SIGNOFF) $(D4096_CONFIG) --early $(D4096_FLOW)/1_synth.v --out build/signoff/corbina_ht_4096_early

ci-flow: place check equivalence early

clean:
	rm -rf $(BUILD) $(ECO) $(G900) $(SPARES) $(METAL) $(R14) $(D4096) $(R16) $(R14M) $(D4096M) $(R17) $(COMPACT) build/signoff
