# Tool recipes

SYNTH := gatesyn
LAYOUT_THREADS ?= 8
LAYPNR := laypnr -exit -threads $(LAYOUT_THREADS)

$(LOGS):
	mkdir -p $@

# Synthesis
$(BUILD)/1_synth.v: $(RTL) constraints/corbina_ht_func.sdc tools/synth.tcl | $(LOGS)
	$(SYNTH) tools/synth.tcl $(BUILD) "$(PRIMARIES)" $(RTL) 2>&1 | tee $(LOGS)/1_synth.log

# Layout stages of one build
# $(1) is the build folder, $(2) the layout constraints, $(3) the settings that
# flow/settings.tcl reads, $(4) any further inputs of the grade and $(5) a
# floorplan script of its own.
define layout_stages
$(1)/2_floorplan.odb: $(1)/1_synth.v $(or $(5),flow/2_floorplan.tcl) flow/floorplan_procs.tcl flow/platform.tcl flow/settings.tcl flow/pdn.tcl $(4)
	mkdir -p $(1)/logs
	$(3) $$(LAYPNR) $(or $(5),flow/2_floorplan.tcl) 2>&1 | tee $(1)/logs/2_floorplan.log

$(1)/3_place.odb $(1)/3_place.def &: $(1)/2_floorplan.odb flow/3_place.tcl flow/scan_swap.tcl flow/scan_stitch.tcl flow/scan_procs.tcl flow/platform.tcl flow/settings.tcl $(2) $(4)
	$(3) $$(LAYPNR) flow/3_place.tcl 2>&1 | tee $(1)/logs/3_place.log

$(1)/4_cts.odb: $(1)/3_place.odb flow/4_cts.tcl flow/platform.tcl flow/settings.tcl $(2) $(4)
	$(3) $$(LAYPNR) flow/4_cts.tcl 2>&1 | tee $(1)/logs/4_cts.log

$(1)/5_route.odb: $(1)/4_cts.odb flow/5_route.tcl flow/platform.tcl flow/settings.tcl $(2) $(4)
	$(3) $$(LAYPNR) flow/5_route.tcl 2>&1 | tee $(1)/logs/5_route.log

$(1)/6_final.odb $(1)/6_final.def $(1)/6_final.v &: $(1)/5_route.odb flow/6_finish.tcl flow/platform.tcl flow/settings.tcl
	$(3) $$(LAYPNR) flow/6_finish.tcl 2>&1 | tee $(1)/logs/6_finish.log

# ECO on the routed database
$(1)/7_eco.odb $(1)/7_eco.def $(1)/7_eco.v $(1)/7_eco.spef $(1)/7_eco.gds &: $(1)/6_final.odb flow/7_eco.tcl flow/platform.tcl flow/settings.tcl flow/merge_gds.py $(2) $(4)
	$(3) $$(LAYPNR) flow/7_eco.tcl 2>&1 | tee $(1)/logs/7_eco.log
endef

$(eval $(call layout_stages,$(BUILD),constraints/corbina_ht_flow.sdc,,))

# Hand-off timing and abstract views, one session a corner
views: $(LAYOUT).odb $(LAYOUT).gds
	for corner in ss tt ff; do \
	  VIEW_CORNER=$$corner VIEW_DB=$(LAYOUT).odb VIEW_SPEF=$(LAYOUT).spef VIEW_DIR=$(VIEWS) VIEW_SDC_IN=$(SDC_PREFIX)_func.sdc \
	  VIEW_SDC_EXTRA="$(VIEW_SDC_EXTRA)" $(LAYPNR) flow/views.tcl 2>&1 | tee $(LOGS)/views_$$corner.log; \
	done
	cp $(LAYOUT).gds $(VIEWS)/corbina_ht.gds
	cp $(LAYOUT).v $(VIEWS)/corbina_ht.v
	cp $(LAYOUT).spef $(VIEWS)/corbina_ht.spef
	cp $(SDC_PREFIX)_func.sdc $(SDC_PREFIX)_shift.sdc $(VIEW_SDC_EXTRA) $(VIEWS)/
	ls -l $(VIEWS)
	$(MAKE) views-check

# Hold the views to the final block, one session a corner
views-check:
	mkdir -p $(VIEWS)/check
	python3 scripts/check_views.py abstract $(LAYOUT).def $(VIEWS)/corbina_ht.lef 2>&1 | tee $(VIEWS)/check/abstract.txt
	for corner in ss tt ff; do \
	  VIEW_CORNER=$$corner VIEW_DB=$(LAYOUT).odb VIEW_SPEF=$(LAYOUT).spef \
	  VIEW_SDC=$(VIEWS)/corbina_ht_func_nodrive.sdc \
	  VIEW_TIMING=$(VIEWS)/check/corbina_ht_$${corner}_block.txt \
	    $(LAYPNR) scripts/views_timing.tcl 2>&1 | tee $(LOGS)/views_timing_$$corner.log; \
	  python3 scripts/check_views.py timing $(VIEWS)/corbina_ht_$$corner.lib \
	    $(VIEWS)/check/corbina_ht_$${corner}_block.txt 2>&1 | tee $(VIEWS)/check/timing_$$corner.txt; \
	done

# Equivalence of the placed netlist with the RTL
$(BUILD)/3_place.v: $(BUILD)/3_place.odb tools/eqcheck/write_netlist.tcl
	STAGE_DB=$< NETLIST=$@ $(LAYPNR) tools/eqcheck/write_netlist.tcl 2>&1 | tee $(LOGS)/3_place_netlist.log

equivalence: $(BUILD)/3_place.v $(BUILD)/1_synth.v
	PRIMARIES="$(PRIMARIES)" tools/eqcheck/run.sh $(BUILD)/3_place.v $(BUILD)/1_synth_stages $(BUILD)/eqcheck $(RTL) 2>&1 | tee $(LOGS)/eqcheck.log

# Testbench on the RTL in four states
bench:
	tools/bench.sh 2>&1 | tee build/bench.log

# Shift through every chain of the final netlist
scan-sim: $(LAYOUT).v
	python3 scripts/scan_shift_sim.py prepare --chains $(CHAINS) --netlist $(LAYOUT).v --out $(CHECKS)/scan_sim
	poppy sim -f $(CHECKS)/scan_sim/files.f --top scan_shift_sim -nospecify 2>&1 | tee $(CHECKS)/scan_sim/sim.log
	python3 scripts/scan_shift_sim.py check --out $(CHECKS)/scan_sim $(CHECKS)/scan_sim/sim.log

# Four-state reset check, on the RTL and on the final netlist
reset-xcheck: $(LAYOUT).v
	RESET_XCHECK_OUT=$(CHECKS)/reset_xcheck DESIGN_FILE=$(DESIGN) tools/reset_xcheck.sh 2>&1 | tee $(CHECKS)/reset_xcheck_rtl.log
	RESET_XCHECK_OUT=$(CHECKS)/reset_xcheck DESIGN_FILE=$(DESIGN) tools/reset_xcheck.sh $(LAYOUT).v 2>&1 | tee $(CHECKS)/reset_xcheck_netlist.log

# Memory BIST on all twelve macros, on the final netlist
# Each OR-write run swaps one memory type's model for one that ORs its writes,
# and passes only if March C- fails on exactly the macros of that type.
bist-netlist: $(LAYOUT).v
	BIST_PERIOD_NS=$(PERIOD_NS) DESIGN_FILE=$(DESIGN) tools/bist_netlist.sh --out $(CHECKS)/bist_netlist/clean $< 2>&1 | tee $(CHECKS)/bist_netlist.log
	for memory in fakeram_256x128 fakeram7_128x64 fakeram7_2048x39; do \
	  BIST_PERIOD_NS=$(PERIOD_NS) DESIGN_FILE=$(DESIGN) tools/bist_netlist.sh --out $(CHECKS)/bist_netlist/$$memory --or-writes $$memory $< 2>&1 | tee $(CHECKS)/bist_netlist_$$memory.log; \
	done

# Clock tree slew and arrival, each mode and corner
clock-report: $(LAYOUT).odb
	for mode in func shift; do \
	  for corner in ss tt ff; do \
	    CLOCK_MODE=$$mode CLOCK_CORNER=$$corner CLOCK_DATABASE=$(LAYOUT).odb CLOCK_REPORT_DIR=$(CLOCK_REPORTS) CLOCK_SDC_PREFIX=$(SDC_PREFIX) \
	      $(LAYPNR) scripts/clock_report.tcl 2>&1 | tee $(LOGS)/clock_$${mode}_$$corner.log; \
	  done; \
	done

# Bump-fed IR drop for both net assignments, from the sign-off power, and the drop maps
ir-bumps: $(LAYOUT).odb $(LAYOUT).def
	mkdir -p $(CHECKS)/ir
	python3 scripts/bump_sources.py $(LAYOUT).def --swap -o $(CHECKS)/ir/corbina_ht_bumps_swapped.toml
	status=0; IR_DATABASE=$(LAYOUT).odb IR_POWER=$(SIGNOFF_OUT)/power/instances.tsv IR_OUT=$(CHECKS)/ir IR_LIMITS=$(LIMITS) IR_NOMINAL=$(BUMPS) \
	  $(LAYPNR) scripts/ir_bumps.tcl 2>&1 | tee $(LOGS)/ir_bumps.log || status=$$?; \
	python3 scripts/ir_map.py --ir $(CHECKS)/ir --def $(LAYOUT).def --out $(IR_MAPS) $(if $(IR_RUN),--run "$(IR_RUN)") 2>&1 | tee $(LOGS)/ir_map.log; \
	exit $$status

# Release 1.1: synthesis of the patched RTL and the ECO on release 1.0's final layout
$(ECO_FLOW)/1_synth.v: $(ECO_SRC)/.patched constraints/corbina_ht_func.sdc tools/synth.tcl
	mkdir -p $(ECO_FLOW)/logs
	$(SYNTH) tools/synth.tcl $(ECO_FLOW) "$(PRIMARIES)" $(addprefix $(ECO_SRC)/,$(RTL)) 2>&1 | tee $(ECO_FLOW)/logs/1_synth.log

$(ECO_FLOW)/eco.odb $(ECO_FLOW)/eco.def $(ECO_FLOW)/eco.v $(ECO_FLOW)/eco.spef $(ECO_FLOW)/eco.gds &: $(FINAL).odb $(ECO_FLOW)/eco_edits.tcl flow/eco_r11.tcl flow/platform.tcl flow/merge_gds.py constraints/corbina_ht_flow.sdc
	$(LAYPNR) flow/eco_r11.tcl 2>&1 | tee $(ECO_FLOW)/logs/eco.log

# New testbench cases on both RTLs: they fail on release 1.0 and pass on the patched RTL
eco-bench: $(ECO_SRC)/.patched
	tools/eco_bench.sh 2>&1 | tee $(ECO)/eco_bench.log

# Primary shares on flat patches, from the model
rounding-share:
	mkdir -p build/rounding
	tools/rounding_share.sh 2>&1 | tee build/rounding/run.log

# Release 1.2: synthesis of the patched RTL at the 900 MHz grade's period, and its layout
$(G900_FLOW)/1_synth.v: $(ECO_SRC)/.patched constraints/corbina_ht_900_func.sdc tools/synth.tcl
	mkdir -p $(G900_FLOW)/logs
	SYNTH_SDC=constraints/corbina_ht_900_func.sdc $(SYNTH) tools/synth.tcl $(G900_FLOW) "$(PRIMARIES)" $(addprefix $(ECO_SRC)/,$(RTL)) 2>&1 | tee $(G900_FLOW)/logs/1_synth.log

$(eval $(call layout_stages,$(G900_FLOW),constraints/corbina_ht_900_flow.sdc,$(G900_SETTINGS),$(ECO_FLOW)/eco.def))

# Count the hold buffers of a layout and what each chain of them feeds
hold-buffers: $(LAYOUT).odb
	HOLD_DATABASE=$(LAYOUT).odb HOLD_REPORT=$(CHECKS)/hold_buffers.tsv $(LAYPNR) scripts/hold_buffers.tcl 2>&1 | tee $(LOGS)/hold_buffers.log

# Release 1.3: synthesis of the revision's RTL at the grade's period, the equivalence reference
$(METAL_FLOW)/1_synth.v: $(METAL_SRC)/.patched constraints/corbina_ht_900_func.sdc tools/synth.tcl
	mkdir -p $(METAL_FLOW)/logs
	SYNTH_SDC=constraints/corbina_ht_900_func.sdc $(SYNTH) tools/synth.tcl $(METAL_FLOW) "$(PRIMARIES)" $(addprefix $(METAL_SRC)/,$(RTL)) 2>&1 | tee $(METAL_FLOW)/logs/1_synth.log

# Release 1.3: spare cells placed into the grade's final layout
$(SPARES_FINAL).odb $(SPARES_FINAL).def $(SPARES_FINAL).v $(SPARES_FINAL).spef $(SPARES_FINAL).gds $(SPARES_FLOW)/reports/spare_groups.tsv &: \
  $(G900_FINAL).odb flow/spares.tcl flow/platform.tcl flow/merge_gds.py constraints/corbina_ht_900_flow.sdc
	mkdir -p $(SPARES_FLOW)/logs
	$(LAYPNR) flow/spares.tcl 2>&1 | tee $(SPARES_FLOW)/logs/spares.log

# Release 1.3: the revision's edits on the spare layout, the reroute with every other wire held, and its views
$(METAL_FLOW)/metal_patched.def: $(SPARES_FINAL).odb $(METAL_FLOW)/metal_edits.tcl $(METAL_FLOW)/metal_nets.txt flow/metal_eco.tcl flow/platform.tcl
	$(LAYPNR) flow/metal_eco.tcl 2>&1 | tee $(METAL_FLOW)/logs/metal_eco.log

$(METAL_FLOW)/metal_scratch.def: $(METAL_FLOW)/metal_patched.def $(METAL_FLOW)/metal_nets.txt flow/metal_route.tcl flow/platform.tcl
	ROUTE_DEF=$(METAL_FLOW)/metal_patched.def ROUTE_NETS=$(METAL_FLOW)/metal_nets.txt ROUTE_OUT=$@ ROUTE_REPORT=$(METAL_FLOW)/reports \
	  $(LAYPNR) flow/metal_route.tcl 2>&1 | tee $(METAL_FLOW)/logs/metal_route.log

$(METAL_FINAL).odb $(METAL_FINAL).v $(METAL_FINAL).spef $(METAL_FINAL).gds &: $(METAL_FINAL).def flow/metal_final.tcl flow/platform.tcl flow/merge_gds.py \
  constraints/corbina_ht_900_flow.sdc
	$(LAYPNR) flow/metal_final.tcl 2>&1 | tee $(METAL_FLOW)/logs/metal_final.log

# The revision's bench on both RTLs: it fails on release 1.2's ID and passes on the revision's
metal-bench: $(METAL_SRC)/.patched
	mkdir -p $(METAL)
	tools/metal_bench.sh 2>&1 | tee $(METAL)/metal_bench.log

# Release 1.4: synthesis of release 1.1's RTL with the memory clock gates, and its layout
$(R14_FLOW)/1_synth.v: $(R14_SRC)/.patched constraints/corbina_ht_func.sdc tools/synth.tcl
	mkdir -p $(R14_FLOW)/logs
	$(SYNTH) tools/synth.tcl $(R14_FLOW) "$(PRIMARIES)" $(addprefix $(R14_SRC)/,$(RTL)) 2>&1 | tee $(R14_FLOW)/logs/1_synth.log

$(eval $(call layout_stages,$(R14_FLOW),constraints/corbina_ht_flow.sdc,$(R14_SETTINGS),$(ECO_FLOW)/eco.def $(R14_LEVERS) flow/scan_reorder.tcl flow/scan_procs.tcl))

# Release 1.4: spare cells placed into the recovered layout's final database
$(R14_SPARES).odb $(R14_SPARES).def $(R14_SPARES).v $(R14_SPARES).spef $(R14_SPARES).gds &: \
  $(R14_FINAL).odb flow/spares.tcl flow/platform.tcl flow/merge_gds.py constraints/corbina_ht_flow.sdc
	SPARES_DB=$(R14_FINAL).odb SPARES_SDC=constraints/corbina_ht_flow.sdc SPARES_DIR=$(R14_FLOW) \
	  $(LAYPNR) flow/spares.tcl 2>&1 | tee $(R14_FLOW)/logs/spares.log

# Enable timing of each memory clock gate, one session a corner
gating-report: $(LAYOUT).odb $(LAYOUT).spef
	mkdir -p $(CHECKS)/gating
	for corner in ss tt ff; do \
	  GATING_CORNER=$$corner GATING_DATABASE=$(LAYOUT).odb GATING_SPEF=$(LAYOUT).spef GATING_SDC_PREFIX=$(SDC_PREFIX) \
	    GATING_EXPECTED=$(MACROS) GATING_REPORT=$(CHECKS)/gating/gates_$$corner.tsv $(LAYPNR) scripts/gating_report.tcl 2>&1 | tee $(LOGS)/gating_$$corner.log; \
	done

# Hold-repair cells against a limit, and the check failing under a far lower one
hold-census: hold-buffers
	python3 scripts/check_hold_census.py $(CHECKS)/hold_buffers.tsv --max $(HOLD_MAX)
	if python3 scripts/check_hold_census.py $(CHECKS)/hold_buffers.tsv --max 100; then \
	  echo "hold-census: the check passed a limit of 100"; exit 1; \
	fi

# Chains traced in the final netlist against the chain table, and against a
# stale table that must differ
chain-check: $(LAYOUT).v
	python3 scripts/check_scan_chains.py --netlist $(LAYOUT).v --chains $(CHAINS)
	python3 scripts/check_scan_chains.py --netlist $(LAYOUT).v --chains $(STALE_CHAINS) --expect-mismatch

# The gate report must fail on release 1.1's layout, where no macro has a gate
gating-report-bad: $(ECO_FLOW)/eco.odb
	mkdir -p $(CHECKS)/gating/bad
	if GATING_CORNER=ss GATING_DATABASE=$(ECO_FLOW)/eco.odb GATING_SPEF=$(ECO_FLOW)/eco.spef GATING_SDC_PREFIX=$(SDC_PREFIX) \
	    GATING_REPORT=$(CHECKS)/gating/bad/gates_ss.tsv $(LAYPNR) scripts/gating_report.tcl > $(CHECKS)/gating/bad/run.log 2>&1; then \
	  echo "gating-report-bad: the report passed a layout without macro gates"; exit 1; \
	fi
	grep "clocked without a gate" $(CHECKS)/gating/bad/run.log
	echo "gating-report-bad: the report fails without the gates, as it must"

# Release 1.5: synthesis of the derivative at 4,096 columns, and its layout
$(D4096_FLOW)/1_synth.v: $(D4096_SRC)/.patched constraints/corbina_ht_func.sdc tools/synth.tcl
	mkdir -p $(D4096_FLOW)/logs
	SYNTH_DEFINES=$(D4096_DEFINE) $(SYNTH) tools/synth.tcl $(D4096_FLOW) "$(PRIMARIES)" $(addprefix $(D4096_SRC)/,$(RTL)) 2>&1 | tee $(D4096_FLOW)/logs/1_synth.log

$(eval $(call layout_stages,$(D4096_FLOW),constraints/corbina_ht_flow.sdc,$(D4096_SETTINGS),$(ECO_FLOW)/eco.def $(D4096_LEVERS) flow/scan_reorder.tcl flow/scan_procs.tcl,flow/2_floorplan_4096.tcl))

# Release 1.5: spare cells placed into the derivative's final database
$(D4096_SPARES).odb $(D4096_SPARES).def $(D4096_SPARES).v $(D4096_SPARES).spef $(D4096_SPARES).gds &: \
  $(D4096_FINAL).odb flow/spares.tcl flow/platform.tcl flow/merge_gds.py constraints/corbina_ht_flow.sdc
	SPARES_DB=$(D4096_FINAL).odb SPARES_SDC=constraints/corbina_ht_flow.sdc SPARES_DIR=$(D4096_FLOW) \
	  $(LAYPNR) flow/spares.tcl 2>&1 | tee $(D4096_FLOW)/logs/spares.log

# Slack and span of the error-line bank paths at placement, at the slow corner
bank-paths:
	mkdir -p $(dir $(BANK_REPORT))
	BANK_DATABASE=$(BANK_DB) BANK_SDC=constraints/corbina_ht_flow.sdc BANK_REPORT=$(BANK_REPORT) \
	  $(LAYPNR) scripts/bank_paths.tcl 2>&1 | tee $(LOGS)/bank_paths.log

# Release 1.6: synthesis of the revised RTL with each revision's defines, the equivalence reference
$(R14M_FLOW)/1_synth.v: $(R16_SRC)/.patched constraints/corbina_ht_func.sdc tools/synth.tcl
	mkdir -p $(R14M_FLOW)/logs
	SYNTH_DEFINES="$(R14M_DEFINES)" $(SYNTH) tools/synth.tcl $(R14M_FLOW) "$(PRIMARIES)" $(addprefix $(R16_SRC)/,$(RTL)) 2>&1 | tee $(R14M_FLOW)/logs/1_synth.log

$(D4096M_FLOW)/1_synth.v: $(R16_SRC)/.patched constraints/corbina_ht_func.sdc tools/synth.tcl
	mkdir -p $(D4096M_FLOW)/logs
	SYNTH_DEFINES="$(D4096M_DEFINES)" $(SYNTH) tools/synth.tcl $(D4096M_FLOW) "$(PRIMARIES)" $(addprefix $(R16_SRC)/,$(RTL)) 2>&1 | tee $(D4096M_FLOW)/logs/1_synth.log

# Release 1.6: a revision's edits on its released layout, the reroute with every other wire held, and its views
# $(1) is the revision's flow folder and $(2) the released final layout.
define metal_revision
$(1)/metal_patched.def: $(2).odb $(1)/metal_edits.tcl $(1)/metal_nets.txt flow/metal_eco.tcl flow/platform.tcl
	METAL_DB=$(2).odb METAL_DIR=$(1) $$(LAYPNR) flow/metal_eco.tcl 2>&1 | tee $(1)/logs/metal_eco.log

$(1)/metal_scratch.def: $(1)/metal_patched.def $(1)/metal_nets.txt flow/metal_route.tcl flow/platform.tcl
	ROUTE_DEF=$(1)/metal_patched.def ROUTE_NETS=$(1)/metal_nets.txt ROUTE_OUT=$$@ ROUTE_REPORT=$(1)/reports \
	  $$(LAYPNR) flow/metal_route.tcl 2>&1 | tee $(1)/logs/metal_route.log

$(1)/metal.odb $(1)/metal.v $(1)/metal.spef $(1)/metal.gds &: $(1)/metal.def flow/metal_final.tcl flow/platform.tcl flow/merge_gds.py \
  constraints/corbina_ht_flow.sdc
	METAL_DIR=$(1) METAL_SDC=constraints/corbina_ht_flow.sdc $$(LAYPNR) flow/metal_final.tcl 2>&1 | tee $(1)/logs/metal_final.log
endef

$(eval $(call metal_revision,$(R14M_FLOW),$(R14_SPARES)))
$(eval $(call metal_revision,$(D4096M_FLOW),$(D4096_SPARES)))

# Release 1.7: synthesis of the revised RTL at the 900 MHz grade's period with
# GRADE 1 and REVISION 2, its layout, and spare cells in its final database
$(R17_FLOW)/1_synth.v: $(R16_SRC)/.patched constraints/corbina_ht_900_func.sdc tools/synth.tcl
	mkdir -p $(R17_FLOW)/logs
	SYNTH_SDC=constraints/corbina_ht_900_func.sdc SYNTH_DEFINES="$(R17_DEFINES)" $(SYNTH) tools/synth.tcl $(R17_FLOW) "$(PRIMARIES)" \
	  $(addprefix $(R16_SRC)/,$(RTL)) 2>&1 | tee $(R17_FLOW)/logs/1_synth.log

$(eval $(call layout_stages,$(R17_FLOW),constraints/corbina_ht_900_flow.sdc,$(R17_SETTINGS),$(ECO_FLOW)/eco.def $(R17_LEVERS) flow/levers_r14.tcl flow/scan_reorder.tcl flow/scan_procs.tcl))

$(R17_SPARES).odb $(R17_SPARES).def $(R17_SPARES).v $(R17_SPARES).spef $(R17_SPARES).gds &: \
  $(R17_FINAL).odb flow/spares.tcl flow/platform.tcl flow/merge_gds.py constraints/corbina_ht_900_flow.sdc
	SPARES_DB=$(R17_FINAL).odb SPARES_SDC=constraints/corbina_ht_900_flow.sdc SPARES_DIR=$(R17_FLOW) \
	  $(LAYPNR) flow/spares.tcl 2>&1 | tee $(R17_FLOW)/logs/spares.log

# Release 1.8: synthesis of the revised RTL at 800 MHz with GRADE 0 and
# REVISION 2, the compact layout, and spare cells in its final database
# Synthesis keeps the best of four draws, because the first draw's error
# loops came out 1,700 cells larger than release 1.4's (compact-route-01).
$(COMPACT_FLOW)/1_synth.v: $(R16_SRC)/.patched constraints/corbina_ht_func.sdc tools/synth.tcl
	mkdir -p $(COMPACT_FLOW)/logs
	SYNTH_TRIES=4 SYNTH_DEFINES="$(COMPACT_DEFINES)" $(SYNTH) tools/synth.tcl $(COMPACT_FLOW) "$(PRIMARIES)" \
	  $(addprefix $(R16_SRC)/,$(RTL)) 2>&1 | tee $(COMPACT_FLOW)/logs/1_synth.log

$(eval $(call layout_stages,$(COMPACT_FLOW),constraints/corbina_ht_flow.sdc,$(COMPACT_SETTINGS),$(COMPACT_PINS) $(COMPACT_LEVERS) flow/levers_r14.tcl flow/scan_reorder.tcl flow/scan_procs.tcl,flow/2_floorplan_compact.tcl))

$(COMPACT_SPARES).odb $(COMPACT_SPARES).def $(COMPACT_SPARES).v $(COMPACT_SPARES).spef $(COMPACT_SPARES).gds &: \
  $(COMPACT_FINAL).odb flow/spares.tcl flow/platform.tcl flow/merge_gds.py constraints/corbina_ht_flow.sdc
	SPARES_DB=$(COMPACT_FINAL).odb SPARES_SDC=constraints/corbina_ht_flow.sdc SPARES_DIR=$(COMPACT_FLOW) \
	  $(LAYPNR) flow/spares.tcl 2>&1 | tee $(COMPACT_FLOW)/logs/spares.log

# Placed timing and global route of the compact layout, to judge its outline
compact-trial: $(COMPACT_FLOW)/3_place.odb flow/route_trial.tcl
	$(COMPACT_SETTINGS) $(LAYPNR) flow/route_trial.tcl 2>&1 | tee $(COMPACT_FLOW)/logs/route_trial.log

# Release 1.9: synthesis of the reset change with each level's defines, the
# equivalence reference, and the ECO on the level's final layout
# $(1) is the level's change folder, $(2) its final layout before the change,
# $(3) the level's defines, $(4) its functional and $(5) its layout
# constraints, $(6) the patched sources, $(7) the stage's name and view
# prefix, $(8) the prefix of its new cells, $(9) its own constraint files and
# $(10) the prefix of an earlier change's cells that it may replace.
define reset_eco
$(1)/1_synth.v: $(6)/.patched $(4) tools/synth.tcl
	mkdir -p $(1)/logs
	SYNTH_SDC=$(4) SYNTH_DEFINES="$(3)" $(SYNTH) tools/synth.tcl $(1) "$(PRIMARIES)" $(addprefix $(6)/,$(RTL)) \
	  2>&1 | tee $(1)/logs/1_synth.log

$(1)/$(7).odb $(1)/$(7).def $(1)/$(7).v $(1)/$(7).spef $(1)/$(7).gds &: $(2).odb $(1)/eco_edits.tcl flow/eco_reset.tcl \
  flow/supply_check.tcl scripts/check_spare_reach.py flow/platform.tcl flow/merge_gds.py $(5) $(9)
	ECO_DB=$(2).odb ECO_SDC=$(5) ECO_DIR=$(1) ECO_NAME=$(7) ECO_PREFIX=$(8) ECO_EXTRA_SDC="$(9)" ECO_REPLACES=$(10) \
	  $$(LAYPNR) flow/eco_reset.tcl 2>&1 | tee $(1)/logs/$(7)_eco.log
endef

$(eval $(call reset_eco,$(R14M_ECO_DIR),$(R14M_FINAL),$(R14M_DEFINES),constraints/corbina_ht_func.sdc,constraints/corbina_ht_flow.sdc,$(R19_SRC),reset,eco19,$(R19_SDC)))
$(eval $(call reset_eco,$(D4096M_ECO_DIR),$(D4096M_FINAL),$(D4096M_DEFINES),constraints/corbina_ht_func.sdc,constraints/corbina_ht_flow.sdc,$(R19_SRC),reset,eco19,$(R19_SDC)))
$(eval $(call reset_eco,$(R17_ECO_DIR),$(R17_SPARES),$(R17_DEFINES),constraints/corbina_ht_900_func.sdc,constraints/corbina_ht_900_flow.sdc,$(R19_SRC),reset,eco19,$(R19_SDC)))
$(eval $(call reset_eco,$(COMPACT_ECO_DIR),$(COMPACT_SPARES),$(COMPACT_DEFINES),constraints/corbina_ht_func.sdc,constraints/corbina_ht_flow.sdc,$(R19_SRC),reset,eco19,$(R19_SDC)))

# Release 1.10: the power-up change on each layout of release 1.9
$(eval $(call reset_eco,$(R14M_PU_DIR),$(R14M_ECO),$(R14M_DEFINES),constraints/corbina_ht_func.sdc,constraints/corbina_ht_flow.sdc,$(R110_SRC),powerup,eco110,$(R110_SDC),eco19))
$(eval $(call reset_eco,$(D4096M_PU_DIR),$(D4096M_ECO),$(D4096M_DEFINES),constraints/corbina_ht_func.sdc,constraints/corbina_ht_flow.sdc,$(R110_SRC),powerup,eco110,$(R110_SDC),eco19))
$(eval $(call reset_eco,$(R17_PU_DIR),$(R17_ECO),$(R17_DEFINES),constraints/corbina_ht_900_func.sdc,constraints/corbina_ht_900_flow.sdc,$(R110_SRC),powerup,eco110,$(R110_SDC),eco19))
$(eval $(call reset_eco,$(COMPACT_PU_DIR),$(COMPACT_ECO),$(COMPACT_DEFINES),constraints/corbina_ht_func.sdc,constraints/corbina_ht_flow.sdc,$(R110_SRC),powerup,eco110,$(R110_SDC),eco19))
