# Build, check and sign off the ceibo_iqc block.
# Tool commands come from tools/tools.mk. Every stage is redone when the content
# of its inputs changes, and build/ may be a link or a plain folder.

SHELL := /bin/bash
.SHELLFLAGS := -eo pipefail -c
.DELETE_ON_ERROR:
.SUFFIXES:

TOP := ceibo_iqc
BUILD := build
PYTHON ?= python3
THREADS ?= 4

include tools/tools.mk

# Speed grades: 1125 builds releases 1.0 and 1.1, and GRADE=1250 runs the same
# stages for the 1.25 GHz grade on its own copy of the sources, with its own
# constraints, layout settings and build folders.
GRADE ?= 1125
ifeq ($(GRADE),1125)
GRADE_BUILD := $(BUILD)
GRADE_NAME := $(TOP)
GRADE_DESIGN := design.json
FLOW_VARIANT := base
FLOW_CONFIG := flow/config.mk
ORFS_VARIANT :=
else ifeq ($(GRADE),1250)
GRADE_BUILD := $(BUILD)/g1250
GRADE_NAME := $(TOP)_1250
GRADE_DESIGN := $(GRADE_BUILD)/design.json
# The copy of the sources, made by its own rule below
GRADE_SOURCES := $(GRADE_DESIGN)
FLOW_VARIANT := g1250
FLOW_CONFIG := flow/config_1250.mk
ORFS_VARIANT := FLOW_VARIANT=$(FLOW_VARIANT)
# Synthesis at 800 ps starts about 0.4 points above the 1.125 GHz grade,
# and the layout stays within the floorplan check's ceiling of 62%, as
# release 1.1's does.
CHECK_UTILIZATION_CEILING := 62
XCHECK_PLUSARGS := +core_period_ns=0.8
else ifeq ($(GRADE),compact)
# The compact derivative: release 1.1's synthesis and sources in a smaller
# outline, with its own layout settings and build folders
GRADE_BUILD := $(BUILD)/compact
GRADE_NAME := $(TOP)_compact
GRADE_DESIGN := $(GRADE_BUILD)/design.json
GRADE_SOURCES := $(GRADE_DESIGN)
FLOW_VARIANT := compact
FLOW_CONFIG := flow/config_compact.mk
ORFS_VARIANT := FLOW_VARIANT=$(FLOW_VARIANT)
# Release 1.1's netlist with its SRAMs is 59.3% of the smaller core at
# synthesis, and scan, repair, the clock tree and the spares take it to about
# 69.5% at the end.
CHECK_UTILIZATION_CEILING := 71
else ifeq ($(GRADE),lowpower)
# The low-power release: release 3.1's function on its own patched copy and
# synthesis, in the compact derivative's outline, floorplan and pins
GRADE_BUILD := $(BUILD)/lowpower
GRADE_NAME := $(TOP)_lowpower
GRADE_DESIGN := $(GRADE_BUILD)/design.json
GRADE_SOURCES := $(GRADE_DESIGN)
FLOW_VARIANT := lowpower
FLOW_CONFIG := flow/config_lowpower.mk
ORFS_VARIANT := FLOW_VARIANT=$(FLOW_VARIANT)
# The held result, the wider addends and the pair adders add 364.6 um2 of
# synthesized area (9,710.9 against release 3.1's 9,346.3), 2.3 points of
# the 15,774 um2 core on top of the derivative's ceiling of 71%.
CHECK_UTILIZATION_CEILING := 73
else
$(error GRADE must be 1125, 1250, compact or lowpower, not $(GRADE))
endif
STAMPS := $(GRADE_BUILD)/stamps

# Sources
RELEASED_RTL := $(shell $(PYTHON) -c "import json; print(' '.join(json.load(open('design.json'))['files']))")
RTL_PARAMETERS ?=
ifeq ($(GRADE),1125)
RTL := $(RELEASED_RTL)
CONSTRAINTS := $(filter-out constraints/$(TOP)_1250.%,$(sort $(wildcard constraints/*.sdc)))
FLOW_SDC := constraints/$(TOP).flow.sdc
else ifeq ($(GRADE),1250)
RTL := $(addprefix $(GRADE_BUILD)/,$(RELEASED_RTL))
CONSTRAINTS := $(sort $(wildcard constraints/*.sdc))
FLOW_SDC := constraints/$(TOP)_1250.flow.sdc
else ifeq ($(GRADE),lowpower)
RTL := $(addprefix $(GRADE_BUILD)/,$(RELEASED_RTL))
CONSTRAINTS := $(filter-out constraints/$(TOP)_1250.%,$(sort $(wildcard constraints/*.sdc)))
FLOW_SDC := constraints/$(TOP).flow.sdc
else
# The 1.125 GHz constraints, on release 1.1's patched copy of the RTL
RTL := $(addprefix $(BUILD)/clip/,$(RELEASED_RTL))
CONSTRAINTS := $(filter-out constraints/$(TOP)_1250.%,$(sort $(wildcard constraints/*.sdc)))
FLOW_SDC := constraints/$(TOP).flow.sdc
endif
SIGNOFF_CONFIG := signoff/$(GRADE_NAME).toml

# Kit views
FLOW_HOME ?= /opt/orfs/flow
PLATFORM_DIR := $(FLOW_HOME)/platforms/asap7
KIT_LIB := $(PLATFORM_DIR)/lib/NLDM
MACROS := fakeregfile_128x64 fakeregfile_64x64 fakeram_256x128
MACRO_LIBS := $(foreach macro,$(MACROS),$(KIT_LIB)/$(macro).lib)
MACRO_LEFS := $(foreach macro,$(MACROS),$(PLATFORM_DIR)/lef/$(macro).lef)
TECH_LEF := $(PLATFORM_DIR)/lef/asap7_tech_1x_201209.lef
slow_libs = $(KIT_LIB)/asap7sc7p5t_AO_$(1)VT_SS_nldm_211120.lib.gz $(KIT_LIB)/asap7sc7p5t_INVBUF_$(1)VT_SS_nldm_220122.lib.gz \
	$(KIT_LIB)/asap7sc7p5t_OA_$(1)VT_SS_nldm_211120.lib.gz $(KIT_LIB)/asap7sc7p5t_SIMPLE_$(1)VT_SS_nldm_211120.lib.gz \
	$(KIT_LIB)/asap7sc7p5t_SEQ_$(1)VT_SS_nldm_220123.lib

# Synthesis maps to LVT and RVT. SLVT is left to the flow's repair. The
# compact derivative takes release 1.1's synthesis as it is.
ifeq ($(GRADE),compact)
SYNTH_DIR := $(BUILD)/clip/synth
else ifeq ($(GRADE),lowpower)
SYNTH_DIR := $(GRADE_BUILD)/synth
else
SYNTH_DIR := $(GRADE_BUILD)/synth
endif
SYNTH_NETLIST := $(SYNTH_DIR)/$(TOP).v
SYNTH_CELL_LIBS := $(call slow_libs,L) $(call slow_libs,R)
SYNTH_DONT_USE := *x1p*_ASAP7* *xp*_ASAP7* SDF* DFFHQx4* DFFLQx4* DFF*_ASAP7_75t_R DHL*_ASAP7_75t_R DLL*_ASAP7_75t_R
CHECK_LIBS := $(call slow_libs,L) $(call slow_libs,R) $(call slow_libs,SL) $(MACRO_LIBS)

# Layout, through the stock flow and flow/config.mk
FLOW_WORK := $(BUILD)/flow
FLOW_RESULTS := $(abspath $(FLOW_WORK))/results/asap7/$(TOP)/$(FLOW_VARIANT)
FLOW_LOGS := $(abspath $(FLOW_WORK))/logs/asap7/$(TOP)/$(FLOW_VARIANT)
# The 1.25 GHz grade's and the compact derivative's layouts, which the other
# modes' rules also read
G1250_RESULTS := $(abspath $(FLOW_WORK))/results/asap7/$(TOP)/g1250
COMPACT_RESULTS := $(abspath $(FLOW_WORK))/results/asap7/$(TOP)/compact
# Files of the compact derivative alone leave the other layouts' inputs as
# they were.
COMPACT_FLOW_FILES := flow/%_compact.mk flow/%_compact.tcl flow/%_compact.def flow/spare_cells.tcl flow/tap_ready_cone.tcl
# and so do those of the low-power release alone.
LOWPOWER_FLOW_FILES := flow/%_lowpower.mk flow/%_lowpower.tcl
ifeq ($(GRADE),1125)
FLOW_INPUTS := $(sort $(filter-out flow/eco.tcl flow/eco_markers.tcl flow/eco_clip.tcl flow/%_1250.mk $(COMPACT_FLOW_FILES) $(LOWPOWER_FLOW_FILES),$(shell find flow -type f))) $(CONSTRAINTS) tools/tools.mk
else ifeq ($(GRADE),1250)
FLOW_INPUTS := $(sort $(filter-out flow/eco.tcl flow/eco_markers.tcl flow/eco_clip.tcl $(COMPACT_FLOW_FILES) $(LOWPOWER_FLOW_FILES),$(shell find flow -type f))) $(CONSTRAINTS) tools/tools.mk
else ifeq ($(GRADE),compact)
FLOW_INPUTS := $(sort $(filter-out flow/eco.tcl flow/eco_markers.tcl flow/eco_clip.tcl flow/%_1250.mk $(LOWPOWER_FLOW_FILES),$(shell find flow -type f))) $(CONSTRAINTS) tools/tools.mk
else
FLOW_INPUTS := $(sort $(filter-out flow/eco.tcl flow/eco_markers.tcl flow/eco_clip.tcl flow/%_1250.mk,$(shell find flow -type f))) $(CONSTRAINTS) tools/tools.mk
endif
PLACE_STAGE ?= 3_5_place_dp
FLOORPLAN_ODB := $(FLOW_RESULTS)/2_floorplan.odb
PLACED_ODB := $(FLOW_RESULTS)/$(PLACE_STAGE).odb
PLACED_DEF := $(FLOW_RESULTS)/$(PLACE_STAGE).def
PLACED_NETLIST := $(FLOW_RESULTS)/$(PLACE_STAGE).v
FINAL_ODB := $(FLOW_RESULTS)/6_final.odb
FINAL_DEF := $(FLOW_RESULTS)/6_final.def
ORFS = $(MAKE) --no-print-directory -f $(FLOW_HOME)/Makefile \
	DESIGN_CONFIG=$(abspath $(FLOW_CONFIG)) WORK_HOME=$(abspath $(FLOW_WORK)) FLOW_HOME=$(FLOW_HOME) \
	SYNTH_NETLIST_FILES=$(abspath $(SYNTH_NETLIST)) SDC_FILE=$(abspath $(FLOW_SDC)) $(FLOW_TOOL_VARS) $(ORFS_VARIANT)
# Keep the copied netlist, or the flow would take it as out of date at every call.
ORFS_KEEP_SYNTH = -o $(FLOW_RESULTS)/1_2_yosys.v -o $(FLOW_RESULTS)/1_2_yosys.sdc

# Equivalence
EQ_DIR := $(GRADE_BUILD)/eq
ifeq ($(GRADE),compact)
REFERENCE := $(BUILD)/clip/eq/reference.v
else ifeq ($(GRADE),lowpower)
REFERENCE := $(GRADE_BUILD)/eq/reference.v
else
REFERENCE := $(EQ_DIR)/reference.v
endif
INSERTED_OUTPUTS := scan_out
EQ_LIBS := $(CHECK_LIBS)

# $(call content_stamp,FILES,WORDS): the stamp is rewritten only when the files' content or the words change
define content_stamp
@mkdir -p $(@D); new=$@.$$$$$$$$; { sha256sum /dev/null $(1); echo '$(2)'; } | sha256sum > $$new; \
	if cmp -s $$new $@; then rm -f $$new; else mv -f $$new $@; fi
endef

.PHONY: all check-tools synth synth-units floorplan place equivalence equivalence-synth early signoff-ci check-placement test-check-placement \
	check-floorplan test-check-floorplan ci signoff clean FORCE cts route eco finish picture own-checks test-own-checks \
	check-clock-targets check-gating check-vt check-floorplan-final check-spare-cells test-check-spare-cells
all: place

# Synthesis

SYNTH_ENV = SYNTH_TOP=$(TOP) SYNTH_THREADS=$(THREADS) SYNTH_EFFORT=$(SYNTH_EFFORT) \
	SYNTH_RTL="$(RTL)" SYNTH_PARAMETERS="$(subst =, ,$(RTL_PARAMETERS))" \
	SYNTH_CELL_LIBS="$(SYNTH_CELL_LIBS)" SYNTH_MACRO_LIBS="$(MACRO_LIBS)" \
	SYNTH_TECH_LEF=$(TECH_LEF) SYNTH_CELL_LEFS="$(PLATFORM_DIR)/lef/asap7sc7p5t_28_L_1x_220121a.lef $(PLATFORM_DIR)/lef/asap7sc7p5t_28_R_1x_220121a.lef" \
	SYNTH_MACRO_LEFS="$(MACRO_LEFS)" SYNTH_DONT_USE="$(SYNTH_DONT_USE)" \
	SYNTH_SDC=$(FLOW_SDC) SYNTH_SDC_DIR=/opt/signoff

ifeq ($(filter compact lowpower,$(GRADE)),)
$(STAMPS)/synth.sha: $(GRADE_SOURCES) FORCE
	$(call content_stamp,$(GRADE_DESIGN) $(RTL) $(CONSTRAINTS) $(SYNTH_TOOL_INPUTS),$(SYNTH_CELL_LIBS) $(MACRO_LIBS) $(SYNTH_DONT_USE) $(RTL_PARAMETERS) $(SYNTH_EFFORT))

$(SYNTH_NETLIST): $(STAMPS)/synth.sha
	rm -rf $(SYNTH_DIR)/stages
	mkdir -p $(SYNTH_DIR)
	$(SYNTH_ENV) SYNTH_OUT=$(SYNTH_DIR) $(call synthesize,$(SYNTH_DIR))
	grep -h 'FLOW-040' $(SYNTH_DIR)/synth.log

# A second build with the units kept apart gives the cell count of each unit.
UNITS := iqc_ingress iqc_regen iqc_correlator iqc_despread iqc_solve_lane iqc_solve_control iqc_tap_table \
	iqc_sequencer iqc_regs iqc_ring_node iqc_passthru
$(SYNTH_DIR)/cells_by_unit.txt: $(STAMPS)/synth.sha
	mkdir -p $(SYNTH_DIR)/units
	$(SYNTH_ENV) SYNTH_OUT=$(SYNTH_DIR)/units SYNTH_KEEP_UNITS="$(UNITS)" $(call synthesize,$(SYNTH_DIR)/units)
	$(PYTHON) scripts/cells_by_unit.py $(SYNTH_DIR)/units/$(TOP).v --top $(TOP) > $@

synth-units: $(SYNTH_DIR)/cells_by_unit.txt
	cat $<

endif

synth: $(SYNTH_NETLIST)

# Floorplan and placement

$(STAMPS)/floorplan.sha: $(SYNTH_NETLIST) FORCE
	$(call content_stamp,$(SYNTH_NETLIST) $(FLOW_INPUTS),$(FLOW_HOME))

$(FLOORPLAN_ODB): $(STAMPS)/floorplan.sha
	rm -rf $(FLOW_RESULTS) $(FLOW_LOGS) $(abspath $(FLOW_WORK))/reports/asap7/$(TOP)/$(FLOW_VARIANT)
	$(ORFS) synth
	$(ORFS) $(ORFS_KEEP_SYNTH) floorplan

floorplan: $(FLOORPLAN_ODB)

$(STAMPS)/place.sha: $(FLOORPLAN_ODB) FORCE
	$(call content_stamp,$(FLOORPLAN_ODB) $(FLOW_INPUTS),$(PLACE_STAGE))

$(PLACED_ODB): $(STAMPS)/place.sha
	rm -f $(FLOW_RESULTS)/3_* $(FLOW_RESULTS)/[4-6]_*
	$(ORFS) $(ORFS_KEEP_SYNTH) $@

$(PLACED_DEF) $(PLACED_NETLIST) &: $(PLACED_ODB)
	EXPORT_ODB=$< EXPORT_DEF=$(PLACED_DEF) EXPORT_VERILOG=$(PLACED_NETLIST) \
	$(call pnr_script,scripts/export_layout.tcl,$(FLOW_LOGS)/export_$(PLACE_STAGE).log)

place: $(PLACED_DEF) $(PLACED_NETLIST)

# Checks on the placed design

check-placement: $(PLACED_ODB)
	CHECK_ODB=$< CHECK_SDC=$(FLOW_SDC) CHECK_LIBERTY="$(CHECK_LIBS)" PLATFORM_DIR=$(PLATFORM_DIR) \
	$(call pnr_script,scripts/check_placement.tcl,$(GRADE_BUILD)/check_placement.log)
	tail -1 $(GRADE_BUILD)/check_placement.log

# Each case must make the check fail with its own message.
PLACEMENT_CASES := unmatched_constraint unconstrained_endpoint overlapping_macro open_supply tied_register_clock
test-check-placement: $(PLACED_ODB)
	@for case in $(PLACEMENT_CASES); do \
	    sdc=$(FLOW_SDC); damage=; \
	    if [ -f tests/cases/placement/$$case.sdc ]; then sdc=tests/cases/placement/$$case.sdc; fi; \
	    if [ -f tests/cases/placement/$$case.tcl ]; then damage=tests/cases/placement/$$case.tcl; fi; \
	    expected=$$(sed -n 's/^# expect: //p' tests/cases/placement/$$case.*); \
	    [ -n "$$expected" ] || { echo "$$case: no '# expect:' line"; exit 1; }; \
	    log=$(GRADE_BUILD)/check_placement.$$case.log; \
	    if CHECK_ODB=$< CHECK_SDC=$$sdc CHECK_DAMAGE=$$damage CHECK_LIBERTY="$(CHECK_LIBS)" PLATFORM_DIR=$(PLATFORM_DIR) \
	        $(PNR_EXE) -exit -no_splash scripts/check_placement.tcl > $$log 2>&1; then \
	        echo "$$case: the check passed a bad input"; exit 1; \
	    fi; \
	    grep -q "^FAIL $$expected" $$log || { echo "$$case: no 'FAIL $$expected' in $$log"; exit 1; }; \
	    echo "$$case: failed as expected"; \
	done

# The layout's own check of the floorplan and scan targets, and its bad cases
FLOORPLAN_CHECK_ENV = OPENROAD_EXE=$(OPENROAD) FLOW_HOME=$(FLOW_HOME) DEF=$(PLACED_DEF) CHAINS=$(FLOW_RESULTS)/chains.txt \
	$(FLOORPLAN_CHECK_GEOMETRY)
# The compact derivative's settings follow the released ones
ifeq ($(GRADE),compact)
FLOORPLAN_CHECK_CONFIG := "flow/config.mk flow/config_compact.mk"
FLOORPLAN_CHECK_GEOMETRY := IQC_GEOMETRY=flow/geometry_compact.tcl UTILIZATION_CEILING=$(CHECK_UTILIZATION_CEILING)
else ifeq ($(GRADE),lowpower)
FLOORPLAN_CHECK_CONFIG := "flow/config.mk flow/config_compact.mk flow/config_lowpower.mk"
FLOORPLAN_CHECK_GEOMETRY := IQC_GEOMETRY=flow/geometry_compact.tcl UTILIZATION_CEILING=$(CHECK_UTILIZATION_CEILING)
else
FLOORPLAN_CHECK_CONFIG := flow/config.mk
FLOORPLAN_CHECK_GEOMETRY :=
endif
OPENROAD ?= openroad

check-floorplan: $(PLACED_DEF)
	$(FLOORPLAN_CHECK_ENV) FLOW_CONFIG=$(FLOORPLAN_CHECK_CONFIG) $(OPENROAD) -exit scripts/check_floorplan.tcl > $(GRADE_BUILD)/check_floorplan.log 2>&1 \
	    || { grep '^FAIL' $(GRADE_BUILD)/check_floorplan.log; tail -5 $(GRADE_BUILD)/check_floorplan.log; exit 1; }
	tail -1 $(GRADE_BUILD)/check_floorplan.log

test-check-floorplan: $(PLACED_DEF)
	$(FLOORPLAN_CHECK_ENV) CASES_OUT=$(abspath $(BUILD))/check_floorplan_cases scripts/check_floorplan_cases.sh

# Equivalence of the last netlist of the flow with the RTL

ifeq ($(filter compact lowpower,$(GRADE)),)
$(REFERENCE): $(STAMPS)/synth.sha
	mkdir -p $(EQ_DIR)
	$(call reference,$@,$(CHECK_LIBS)) > $(EQ_DIR)/reference.log 2>&1 || { tail -20 $(EQ_DIR)/reference.log; exit 1; }
endif

equivalence: $(PLACED_NETLIST) $(REFERENCE) $(SYNTH_NETLIST)
	INSERTED_OUTPUTS="$(INSERTED_OUTPUTS)" THREADS=$(THREADS) WALL_S=$(EQUIVALENCE_WALL_S) \
	$(EQUIVALENCE) $(EQ_DIR)/placed $(PLACED_NETLIST) $(REFERENCE) $(SYNTH_DIR)/stages $(EQ_LIBS)

equivalence-synth: $(SYNTH_NETLIST) $(REFERENCE)
	INSERTED_OUTPUTS="$(INSERTED_OUTPUTS)" THREADS=$(THREADS) WALL_S=$(EQUIVALENCE_WALL_S) \
	$(EQUIVALENCE) $(EQ_DIR)/synth $(SYNTH_NETLIST) $(REFERENCE) $(SYNTH_DIR)/stages $(EQ_LIBS)

# Regional gating
# The bench reads the six gate enables only in its own builds (tb/run.sh), and
# the sign-off's mutation run cannot, so the mutants that only open a gate are
# run here as damaged copies of the RTL. The bench must pass on the RTL and
# fail on each copy with the message that the case names.

.PHONY: test-gating test-gating-clip
GATING_DIR := $(abspath $(BUILD)/gating)
# The bench on the RTL and on each damaged copy build and run side by side,
# each with this many threads
COPY_THREADS ?= 3

# $(call damaged_copies,SOURCES,WORK,CASES,PLUSARGS)
# SOURCES: the folder with rtl/ and tb/; WORK: the work folder, absolute, since
# the bench's tb/run.sh runs from its own sources' folder; CASES: the folder of
# sed cases; PLUSARGS: the bench's runs, empty for all of them. Every copy is
# made first, then the bench runs on the RTL and on every copy at once; it
# must pass on the RTL and fail on each copy with the message that the case
# names.
define damaged_copies
	@rm -rf $(2); mkdir -p $(2)
	@for case in $(3)/*.sed; do \
	    name=$$(basename $$case .sed); \
	    file=$$(sed -n 's/^# file: //p' $$case); \
	    expected=$$(sed -n 's/^# expect: //p' $$case); \
	    [ -n "$$file" ] && [ -n "$$expected" ] || { echo "$$name: no '# file:' or '# expect:' line"; exit 1; }; \
	    copy=$(2)/$$name; mkdir -p $$copy; cp -r $(1)/rtl $$copy/; \
	    sed -f $$case $(1)/$$file > $$copy/$$file; \
	    ! cmp -s $(1)/$$file $$copy/$$file || { echo "$$name: the case changes nothing in $$file"; exit 1; }; \
	    sed "s|^rtl/|$$copy/rtl/|" $(1)/rtl/files.f > $$copy/files.f; \
	done
	@# bench BUILD FILE_LIST LOG_STEM; an empty file list is the sources' own
	@bench() { \
	    if BENCH_BUILD=$$1 BENCH_RTL_FILES=$$2 BENCH_THREADS=$(COPY_THREADS) $(1)/tb/run.sh $(4) > $$3.log 2>&1; \
	    then echo 0; else echo 1; fi > $$3.status; \
	}; \
	bench $(2)/rtl "" $(2)/rtl & \
	for case in $(3)/*.sed; do \
	    copy=$(2)/$$(basename $$case .sed); \
	    bench $$copy/bench $$copy/files.f $$copy/run & \
	done; \
	wait; \
	status=0; \
	cat $(2)/rtl.log; \
	[ "$$(cat $(2)/rtl.status 2>/dev/null || true)" = 0 ] || { echo "the bench failed on the RTL"; status=1; }; \
	for case in $(3)/*.sed; do \
	    name=$$(basename $$case .sed); copy=$(2)/$$name; \
	    expected=$$(sed -n 's/^# expect: //p' $$case); \
	    result=$$(cat $$copy/run.status 2>/dev/null || true); \
	    if [ -z "$$result" ]; then echo "$$name: the bench did not run"; status=1; \
	    elif [ "$$result" = 0 ]; then echo "$$name: the bench passed a damaged RTL"; status=1; \
	    elif ! grep -q "$$expected" $$copy/bench/*.log 2>/dev/null; then echo "$$name: no '$$expected' in $$copy/bench"; status=1; \
	    else echo "$$name: failed as expected"; fi; \
	done; \
	exit $$status
endef

test-gating:
	$(call damaged_copies,.,$(GATING_DIR),tests/cases/gating,)

# The same four damaged copies of release 1.1's patched RTL, run by its
# patched bench, whose draw leaves the same four mutants
test-gating-clip: $(CLIP_DESIGN)
	$(call damaged_copies,$(CLIP_DIR),$(abspath $(CLIP_DIR)/gating),tests/cases/gating,)

# The same four on the 1.25 GHz grade's copy, whose RTL is release 1.1's, with
# its bench at 799 ps
.PHONY: test-gating-g1250
G1250_BENCH_RUNS := workload settings single tapport lbreset restore ring passthru ingress resets saturate boundary noclip
test-gating-g1250: $(G1250_DESIGN)
	$(call damaged_copies,$(G1250_DIR),$(abspath $(G1250_DIR)/gating),tests/cases/gating,$(foreach run,$(G1250_BENCH_RUNS),"+test=$(run) +period_ns=$(G1250_BENCH_PERIOD_NS)"))

# Sign-off

# Release 1.0's RTL and bench are locked, so their coverage and mutants run in
# make signoff, and CI runs those of the patched RTL (signoff-ci-clip).
signoff-ci: $(GRADE_SOURCES)
	signoff run $(SIGNOFF_CONFIG) --only lock,design,bench --out $(GRADE_BUILD)/signoff-ci -j $(THREADS)

early: $(PLACED_DEF) $(SYNTH_NETLIST)
	signoff run $(SIGNOFF_CONFIG) --early $(PLACED_DEF) --out $(GRADE_BUILD)/signoff-early -j $(THREADS)

# Clock tree, routing and ECO

CTS_ODB := $(FLOW_RESULTS)/4_cts.odb
ROUTED_ODB := $(FLOW_RESULTS)/5_route.odb
ECO_SCRIPT := flow/eco_markers.tcl
ECO_ODB := $(FLOW_RESULTS)/6_1_fill.odb
FINAL_GDS := $(FLOW_RESULTS)/6_final.gds
FINAL_NETLIST := $(FLOW_RESULTS)/6_final.v
FINAL_SPEF := $(FLOW_RESULTS)/6_final.spef

$(CTS_ODB): $(PLACED_ODB)
	$(ORFS) $(ORFS_KEEP_SYNTH) cts

cts: $(CTS_ODB)

$(ROUTED_ODB): $(CTS_ODB)
	$(ORFS) $(ORFS_KEEP_SYNTH) route

route: $(ROUTED_ODB)

# Margins of the ECO's repairs and its clock arrival floors (ps, late at SS)
ECO_SETUP_MARGIN ?= 15
ECO_HOLD_MARGIN ?= 5
ECO_GATE_LATE_FLOOR ?= 151
ECO_GATE_LATE_CEILING ?= 170
ECO_PASSTHRU_LATE_FLOOR ?= 300
ECO_PASSTHRU_LATE_CEILING ?= 340
ECO_OPTIONS = ECO_SETUP_MARGIN=$(ECO_SETUP_MARGIN) ECO_HOLD_MARGIN=$(ECO_HOLD_MARGIN) \
	ECO_GATE_LATE_FLOOR=$(ECO_GATE_LATE_FLOOR) ECO_GATE_LATE_CEILING=$(ECO_GATE_LATE_CEILING) \
	ECO_PASSTHRU_LATE_FLOOR=$(ECO_PASSTHRU_LATE_FLOOR) ECO_PASSTHRU_LATE_CEILING=$(ECO_PASSTHRU_LATE_CEILING)

$(STAMPS)/eco.sha: $(ROUTED_ODB) FORCE
	$(call content_stamp,$(ECO_SCRIPT) flow/eco.tcl $(CONSTRAINTS),$(ECO_OPTIONS))

# The ECO edits the routed database of the frozen flow and writes the one that
# finishing would otherwise copy unchanged (no metal fill is used).
$(ECO_ODB): $(ROUTED_ODB) $(STAMPS)/eco.sha
	rm -f $@ $(FLOW_RESULTS)/6_*
	$(ECO_OPTIONS) $(ORFS) $(ORFS_KEEP_SYNTH) run RUN_SCRIPT=$(abspath $(ECO_SCRIPT)) RUN_LOG_NAME_STEM=5_4_eco > /dev/null \
	    || { tail -20 $(FLOW_LOGS)/5_4_eco.log; exit 1; }
	grep -q '^eco: wrote ' $(FLOW_LOGS)/5_4_eco.log || { tail -20 $(FLOW_LOGS)/5_4_eco.log; exit 1; }
	cp $(FLOW_RESULTS)/5_route.sdc $(FLOW_RESULTS)/6_1_fill.sdc

eco: $(ECO_ODB)

# Finishing writes the database, DEF, netlist and SPEF, and merges the GDS.
$(FINAL_ODB) $(FINAL_DEF) $(FINAL_NETLIST) $(FINAL_SPEF) $(FINAL_GDS) &: $(ECO_ODB)
	$(ORFS) $(ORFS_KEEP_SYNTH) finish

finish: $(FINAL_DEF) $(FINAL_GDS)

# Floorplan picture for the documents, of release 1.1's layout without the
# signal routing, with the cells that its ECO added marked. The router dumps
# the shapes with the cells' clock regions, and KLayout draws them.
PICTURE_ODB ?= $(abspath $(FLOW_WORK))/results/asap7/$(TOP)/clip/6_final.odb
PICTURE_START_DEF ?= $(FINAL_DEF)
PICTURE_WIDTH ?= 900
PICTURE_DIR := $(BUILD)/picture
def_components = awk '/^COMPONENTS/,/^END COMPONENTS/' $(1) | awk '$$1 == "-" { print $$2 }' | sort

$(PICTURE_DIR)/marked.txt: $(PICTURE_ODB) $(PICTURE_START_DEF)
	@mkdir -p $(@D)
	comm -13 <($(call def_components,$(PICTURE_START_DEF))) <($(call def_components,$(dir $(PICTURE_ODB))6_final.def)) \
	    | { grep -v '^FILLER' || true; } > $@

doc/layout.png: $(PICTURE_ODB) $(PICTURE_DIR)/marked.txt scripts/layout_picture.tcl scripts/layout_picture.py scripts/common.tcl
	@mkdir -p $(PICTURE_DIR)
	PICTURE_ODB=$(PICTURE_ODB) PICTURE_SHAPES=$(PICTURE_DIR)/shapes.txt PICTURE_MARKED=$(PICTURE_DIR)/marked.txt \
	    $(call pnr_script,scripts/layout_picture.tcl,$(PICTURE_DIR)/shapes.log)
	grep '^picture: ' $(PICTURE_DIR)/shapes.log
	$(PYTHON) scripts/layout_picture.py $(PICTURE_DIR)/shapes.txt $@ --width $(PICTURE_WIDTH) \
	    --marked-label "release 1.1 ECO cells"

# The 1.25 GHz grade's final layout in the same style, with no cells marked
G1250_PICTURE_DIR := $(BUILD)/picture-1250
doc/layout_1250.png: $(G1250_RESULTS)/6_final.odb scripts/layout_picture.tcl scripts/layout_picture.py scripts/common.tcl
	@mkdir -p $(G1250_PICTURE_DIR)
	PICTURE_ODB=$(G1250_RESULTS)/6_final.odb PICTURE_SHAPES=$(G1250_PICTURE_DIR)/shapes.txt \
	    $(call pnr_script,scripts/layout_picture.tcl,$(G1250_PICTURE_DIR)/shapes.log)
	grep '^picture: ' $(G1250_PICTURE_DIR)/shapes.log
	$(PYTHON) scripts/layout_picture.py $(G1250_PICTURE_DIR)/shapes.txt $@ --width $(PICTURE_WIDTH)

# The compact derivative's final layout, with its spare cells marked, small
# enough for the top of the README
COMPACT_PICTURE_DIR := $(BUILD)/picture-compact
COMPACT_PICTURE_WIDTH ?= 600
doc/layout_compact.png: $(COMPACT_RESULTS)/6_final.odb scripts/layout_picture.tcl scripts/layout_picture.py scripts/common.tcl
	@mkdir -p $(COMPACT_PICTURE_DIR)
	$(call def_components,$(COMPACT_RESULTS)/6_final.def) | { grep '^spare_' || true; } > $(COMPACT_PICTURE_DIR)/marked.txt
	PICTURE_ODB=$(COMPACT_RESULTS)/6_final.odb PICTURE_SHAPES=$(COMPACT_PICTURE_DIR)/shapes.txt \
	    PICTURE_MARKED=$(COMPACT_PICTURE_DIR)/marked.txt \
	    $(call pnr_script,scripts/layout_picture.tcl,$(COMPACT_PICTURE_DIR)/shapes.log)
	grep '^picture: ' $(COMPACT_PICTURE_DIR)/shapes.log
	$(PYTHON) scripts/layout_picture.py $(COMPACT_PICTURE_DIR)/shapes.txt $@ --width $(COMPACT_PICTURE_WIDTH) \
	    --marked-label "spare cells"

# Release 3.1's metal-only mapping on release 3.0's layout from the mended
# register file. eco_stall/mapping.txt holds the mapping on the layout before
# the mend, which the build no longer reads.
STALL_MAPPING := eco_stall/mapping_mended.txt

# Release 3.1's final layout, with the spares that its ECO uses marked
STALL_PICTURE_DIR := $(BUILD)/picture-stall
STALL_PICTURE_RESULTS := $(abspath $(FLOW_WORK))/results/asap7/$(TOP)/stall
doc/layout_stall.png: $(STALL_PICTURE_RESULTS)/6_final.odb $(STALL_MAPPING) scripts/layout_picture.tcl scripts/layout_picture.py scripts/common.tcl
	@mkdir -p $(STALL_PICTURE_DIR)
	awk '$$1 ~ /^spare_/ { print $$1 }' $(STALL_MAPPING) | sort -u > $(STALL_PICTURE_DIR)/marked.txt
	PICTURE_ODB=$< PICTURE_SHAPES=$(STALL_PICTURE_DIR)/shapes.txt PICTURE_MARKED=$(STALL_PICTURE_DIR)/marked.txt \
	    $(call pnr_script,scripts/layout_picture.tcl,$(STALL_PICTURE_DIR)/shapes.log)
	grep '^picture: ' $(STALL_PICTURE_DIR)/shapes.log
	$(PYTHON) scripts/layout_picture.py $(STALL_PICTURE_DIR)/shapes.txt $@ --width $(COMPACT_PICTURE_WIDTH) \
	    --marked-label "spare cells used by the ECO"

# Release 4.0's final layout, with its leaf clock gates and their feed buffers
# marked
LOWPOWER_PICTURE_DIR := $(BUILD)/picture-lowpower
LOWPOWER_PICTURE_RESULTS := $(abspath $(FLOW_WORK))/results/asap7/$(TOP)/lowpower
doc/layout_lowpower.png: $(LOWPOWER_PICTURE_RESULTS)/6_final.odb scripts/layout_picture.tcl scripts/layout_picture.py scripts/common.tcl
	@mkdir -p $(LOWPOWER_PICTURE_DIR)
	$(call def_components,$(LOWPOWER_PICTURE_RESULTS)/6_final.def) \
	    | { grep -E '^(u_despread\.u_(acc_[a-z0-9]+\.u_(read|write)|held)_gate\.u_icg|clk_leaf_)' || true; } \
	    > $(LOWPOWER_PICTURE_DIR)/marked.txt
	PICTURE_ODB=$< PICTURE_SHAPES=$(LOWPOWER_PICTURE_DIR)/shapes.txt PICTURE_MARKED=$(LOWPOWER_PICTURE_DIR)/marked.txt \
	    $(call pnr_script,scripts/layout_picture.tcl,$(LOWPOWER_PICTURE_DIR)/shapes.log)
	grep '^picture: ' $(LOWPOWER_PICTURE_DIR)/shapes.log
	$(PYTHON) scripts/layout_picture.py $(LOWPOWER_PICTURE_DIR)/shapes.txt $@ --width $(COMPACT_PICTURE_WIDTH) \
	    --marked-label "leaf clock gates and their feeds"

picture: doc/layout.png doc/layout_1250.png doc/layout_compact.png doc/layout_stall.png doc/layout_lowpower.png

# Own checks of the final layout

# The checks read release 1.0's final layout unless the CHECK_* variables name
# another (make signoff points them at the ECO's for release 1.1).
CHECK_DIR ?= $(GRADE_BUILD)/checks
CHECK_ODB ?= $(FINAL_ODB)
CHECK_SPEF ?= $(FINAL_SPEF)
CHECK_DEF ?= $(FINAL_DEF)
CHECK_CHAINS ?= $(FLOW_RESULTS)/chains.txt
CHECK_UTILIZATION_CEILING ?=
CHECK_LISTED_CELLS ?=
CLOCK_CHECK_ENV = FLOW_HOME=$(FLOW_HOME) ODB=$(CHECK_ODB) SPEF=$(CHECK_SPEF) SDC=$(FLOW_SDC:.flow.sdc=.func.sdc) \
	LISTED_CELLS=$(CHECK_LISTED_CELLS)

check-clock-targets: $(CHECK_ODB) $(CHECK_SPEF)
	@mkdir -p $(CHECK_DIR)
	@status=0; \
	for corner in ss ff; do \
	    log=$(CHECK_DIR)/check_clock_targets.$$corner.log; \
	    $(CLOCK_CHECK_ENV) CORNER=$$corner REPORT=$(CHECK_DIR)/clock_report.$$corner.txt \
	        $(PNR_EXE) -exit -no_splash scripts/check_clock_targets.tcl > $$log 2>&1 || status=1; \
	    cat $(CHECK_DIR)/clock_report.$$corner.txt 2>/dev/null; echo; \
	    grep -E '^(pass|FAIL)' $$log || tail -5 $$log; echo; \
	done; \
	exit $$status

check-gating: $(CHECK_ODB)
	@mkdir -p $(CHECK_DIR)
	ODB=$(CHECK_ODB) $(call pnr_script,scripts/check_gating.tcl,$(CHECK_DIR)/check_gating.log)
	tail -1 $(CHECK_DIR)/check_gating.log

check-vt: $(CHECK_ODB)
	@mkdir -p $(CHECK_DIR)
	ODB=$(CHECK_ODB) $(call pnr_script,scripts/check_vt.tcl,$(CHECK_DIR)/check_vt.log)
	tail -1 $(CHECK_DIR)/check_vt.log

# Spare cells: content, count, spread, ties and isolation. An ECO's mapping
# (SPARE_MAPPING) names the spares it used, which are judged by their wiring,
# and the connections of the layout that it started from (SPARE_BASE, written
# by the same script) must hold for every pin that the mapping does not list.
SPARE_MAPPING ?=
SPARE_BASE ?=
check-spare-cells: $(CHECK_ODB) $(SPARE_BASE)
	@mkdir -p $(CHECK_DIR)
	ODB=$(CHECK_ODB) SPARE_MAPPING=$(SPARE_MAPPING) SPARE_BASE=$(SPARE_BASE) REPORT=$(CHECK_DIR)/spare_cells.txt \
	    $(call pnr_script,scripts/check_spare_cells.tcl,$(CHECK_DIR)/check_spare_cells.log)
	tail -1 $(CHECK_DIR)/check_spare_cells.log

# Each case damages the layout or the mapping in the check's own session, and
# the check must fail with every message that the case names. The cases in
# stall/ need release 3.1's mapping.
SPARE_CASES = tests/cases/spare_cells/*.tcl $(if $(SPARE_MAPPING),tests/cases/spare_cells/stall/*.tcl)
test-check-spare-cells: $(CHECK_ODB) $(SPARE_BASE)
	@mkdir -p $(CHECK_DIR)/spare_cases
	@for case in $(SPARE_CASES); do \
	    name=$$(basename $$case .tcl); \
	    expected=$$(sed -n 's/^# expect: //p' $$case); \
	    [ -n "$$expected" ] || { echo "$$name: no '# expect:' line"; exit 1; }; \
	    log=$(CHECK_DIR)/spare_cases/$$name.log; \
	    if ODB=$(CHECK_ODB) SPARE_MAPPING=$(SPARE_MAPPING) SPARE_BASE=$(SPARE_BASE) CHECK_DAMAGE=$$case \
	        $(PNR_EXE) -exit -no_splash scripts/check_spare_cells.tcl > $$log 2>&1; then \
	        echo "$$name: the check passed a bad input"; exit 1; \
	    fi; \
	    echo "$$expected" | while read -r message; do \
	        grep -q "^FAIL $$message" $$log || { echo "$$name: no 'FAIL $$message' in $$log"; exit 1; }; \
	    done || exit 1; \
	    echo "$$name: failed as expected"; \
	done

# Both on release 3.1's layout with its ECO's mapping and release 3.0's
# connections, in the derivative's mode
SPARE_STALL_BASE := $(BUILD)/checks-stall/base_connections.txt
SPARE_STALL_VARIABLES = GRADE=compact CHECK_DIR=$(BUILD)/checks-stall SPARE_MAPPING=$(STALL_MAPPING) \
	SPARE_BASE=$(SPARE_STALL_BASE) CHECK_ODB=$(abspath $(FLOW_WORK))/results/asap7/$(TOP)/stall/6_final.odb
$(SPARE_STALL_BASE): $(COMPACT_RESULTS)/6_final.odb scripts/check_spare_cells.tcl scripts/common.tcl
	@mkdir -p $(@D)
	ODB=$< WRITE_CONNECTIONS=$@ $(call pnr_script,scripts/check_spare_cells.tcl,$(@D)/base_connections.log)
	tail -1 $(@D)/base_connections.log
.PHONY: check-spare-cells-stall test-check-spare-cells-stall
check-spare-cells-stall test-check-spare-cells-stall:
	$(MAKE) --no-print-directory $(SPARE_STALL_VARIABLES) $(@:-stall=)

check-floorplan-final: $(CHECK_DEF)
	@mkdir -p $(CHECK_DIR)
	$(FLOORPLAN_CHECK_ENV) DEF=$(CHECK_DEF) CHAINS=$(CHECK_CHAINS) UTILIZATION_CEILING=$(CHECK_UTILIZATION_CEILING) FLOW_CONFIG=$(FLOORPLAN_CHECK_CONFIG) \
	    $(OPENROAD) -exit scripts/check_floorplan.tcl > $(CHECK_DIR)/check_floorplan.log 2>&1 \
	    || { grep '^FAIL' $(CHECK_DIR)/check_floorplan.log; tail -5 $(CHECK_DIR)/check_floorplan.log; exit 1; }
	tail -1 $(CHECK_DIR)/check_floorplan.log

OWN_CHECKS := check-clock-targets check-gating check-vt check-floorplan-final
ifneq ($(filter compact lowpower,$(GRADE)),)
OWN_CHECKS += check-spare-cells
endif
own-checks:
	failed=; \
	for check in $(OWN_CHECKS); do \
	    $(MAKE) --no-print-directory $$check || failed="$$failed $$check"; \
	done; \
	if [ -n "$$failed" ]; then echo "own checks failed:$$failed"; exit 1; fi

# Each case damages the final layout in the check's own session, and the check
# must fail with the message that the case names.
test-own-checks: $(FINAL_ODB) $(FINAL_SPEF)
	@mkdir -p $(CHECK_DIR)/cases
	@for case in tests/cases/layout_checks/*.tcl; do \
	    name=$$(basename $$case .tcl); \
	    script=$$(sed -n 's/^# check: //p' $$case); \
	    expected=$$(sed -n 's/^# expect: //p' $$case); \
	    corner=$$(sed -n 's/^# corner: //p' $$case); \
	    [ -n "$$script" ] && [ -n "$$expected" ] || { echo "$$name: no '# check:' or '# expect:' line"; exit 1; }; \
	    log=$(CHECK_DIR)/cases/$$name.log; \
	    if $(CLOCK_CHECK_ENV) CORNER=$${corner:-ss} REPORT=$(CHECK_DIR)/cases/$$name.txt CHECK_DAMAGE=$$case \
	        $(PNR_EXE) -exit -no_splash scripts/$$script > $$log 2>&1; then \
	        echo "$$name: the check passed a bad input"; exit 1; \
	    fi; \
	    grep -q "^FAIL $$expected" $$log || { echo "$$name: no 'FAIL $$expected' in $$log"; exit 1; }; \
	    echo "$$name: failed as expected"; \
	done

# Sign-off

SIGNOFF_JOBS ?= 4
# SIGNOFF_FLAGS=--record renews runs/signoff.csv after a change that moves the figures
SIGNOFF_FLAGS ?=
SIGNOFF_OUT ?= $(BUILD)/signoff/$(GRADE_NAME)

# The command judges its own items against signoff/pending. Each of our own
# checks and simulations then runs, and one that fails is open when
# signoff/pending lists it under its target's name (with underscores, and
# clip_ ahead for release 1.1), else it fails the target.
OWN_SIGNOFF := $(OWN_CHECKS) scan-shift xcheck

# $(call signoff_release,CONFIG,OUT,KEY_PREFIX,MAKE_VARIABLES)
define signoff_release
signoff run $(1) $(SIGNOFF_FLAGS) --out $(2) -j $(SIGNOFF_JOBS) || status=1; \
for check in $(OWN_SIGNOFF); do \
    key=$(3)$$(echo $$check | tr - _); \
    listed=0; grep -q "^$$key[[:space:]]" signoff/pending 2>/dev/null && listed=1; \
    if $(MAKE) --no-print-directory $$check $(4); then \
        if [ $$listed = 1 ]; then echo "$$check passed: remove its row from signoff/pending"; status=1; fi; \
    elif [ $$listed = 1 ]; then \
        echo "$$check failed, open in signoff/pending"; \
    else \
        echo "$$check failed"; status=1; \
    fi; \
done;
endef

CLIP_SIGNOFF_OUT ?= $(BUILD)/signoff/$(TOP)-clip
# The ECO adds 819 cells net, about 0.4 points of utilization on release
# 1.0's 61.0%, within the floorplan check's ceiling of 62%.
CLIP_OWN_CHECK_VARIABLES = CHECK_DIR=$(BUILD)/checks-clip CHECK_ODB=$(CLIP_FINAL_ODB) CHECK_SPEF=$(CLIP_FINAL_SPEF) \
	CHECK_UTILIZATION_CEILING=62 CHECK_LISTED_CELLS=$(PICTURE_DIR)/marked.txt \
	CHECK_DEF=$(CLIP_FINAL_DEF) CHECK_CHAINS=$(CLIP_RESULTS)/chains.txt SCAN_NETLIST=$(CLIP_FINAL_NETLIST) \
	SCAN_CHAINS=$(CLIP_RESULTS)/chains.txt SCAN_DIR=$(BUILD)/scan-clip XCHECK_DESIGN=$(CLIP_DESIGN) \
	XCHECK_NETLIST=$(CLIP_SYNTH_NETLIST) XCHECK_DIR=$(BUILD)/xcheck-clip

ifeq ($(GRADE),1125)
# Both releases: release 1.0 from its frozen sources, then the ECO of release
# 1.1, and then the 1.25 GHz grade. Release 1.1's layout and synthesis are
# further prerequisites, named after the rules that set their variables.
# Every layout is built first, one after another. The sign-offs then run in
# two streams side by side, releases 1.0, 1.1 and 2.0 in one and releases
# 3.0, 3.1 and 4.0 in the other, each stream with a log of its own.
SIGNOFF_STREAMS := $(BUILD)/signoff/streams
signoff: $(FINAL_DEF) $(FINAL_GDS) $(SYNTH_NETLIST) $(PICTURE_DIR)/marked.txt
	$(MAKE) --no-print-directory GRADE=1250 finish
	$(MAKE) --no-print-directory GRADE=compact finish stall-finish
	$(MAKE) --no-print-directory GRADE=lowpower finish
	mkdir -p $(SIGNOFF_STREAMS)
	status=0; \
	( \
	    status=0; \
	    $(call signoff_release,$(SIGNOFF_CONFIG),$(SIGNOFF_OUT),,SCAN_NETLIST=$(FINAL_NETLIST)) \
	    $(MAKE) --no-print-directory check-clip-except || status=1; \
	    $(call signoff_release,$(CLIP_SIGNOFF_CONFIG),$(CLIP_SIGNOFF_OUT),clip_,$(CLIP_OWN_CHECK_VARIABLES)) \
	    $(MAKE) --no-print-directory test-clip-probe || status=1; \
	    $(MAKE) --no-print-directory test-stall-probe || status=1; \
	    $(MAKE) --no-print-directory GRADE=1250 signoff || status=1; \
	    exit $$status \
	) > $(SIGNOFF_STREAMS)/releases_1.log 2>&1 & first=$$!; \
	( \
	    status=0; \
	    $(MAKE) --no-print-directory check-compact-pin-reference || status=1; \
	    $(MAKE) --no-print-directory GRADE=compact signoff || status=1; \
	    $(MAKE) --no-print-directory GRADE=lowpower signoff || status=1; \
	    exit $$status \
	) > $(SIGNOFF_STREAMS)/releases_3.log 2>&1 & second=$$!; \
	wait $$first || { echo "releases 1.0 to 2.0: failed"; status=1; }; \
	wait $$second || { echo "releases 3.0 to 4.0: failed"; status=1; }; \
	cat $(SIGNOFF_STREAMS)/releases_1.log $(SIGNOFF_STREAMS)/releases_3.log; \
	$(MAKE) --no-print-directory check-def-hashes || status=1; \
	$(MAKE) --no-print-directory test-release-hashes || status=1; \
	exit $$status
else ifeq ($(GRADE),compact)
# The compact derivative. Its sign-off compares the pins with release 1.1's
# final layout, which the derivative's own make does not build. Its design
# description is its own, while its synthesis is release 1.1's.
signoff: $(FINAL_DEF) $(FINAL_GDS) $(SYNTH_NETLIST) $(GRADE_SOURCES)
	@test -f $(CLIP_FINAL_DEF) || { echo "release 1.1's final layout is missing: make clip-finish"; exit 1; }
	status=0; \
	$(call signoff_release,$(SIGNOFF_CONFIG),$(SIGNOFF_OUT),compact_,SCAN_NETLIST=$(FINAL_NETLIST)) \
	$(MAKE) --no-print-directory check-compact-pin-order || status=1; \
	$(MAKE) --no-print-directory test-compact-pin-order || status=1; \
	$(MAKE) --no-print-directory test-check-spare-cells || status=1; \
	$(MAKE) --no-print-directory stall-signoff || status=1; \
	exit $$status
else ifeq ($(GRADE),lowpower)
# The low-power release. Its frozen check and its pin comparison read release
# 3.0's final layout, which its own make does not build.
LOWPOWER_PIN_ORDER_DIR := $(GRADE_BUILD)/pin_order
signoff: $(FINAL_DEF) $(FINAL_GDS) $(SYNTH_NETLIST) $(GRADE_SOURCES)
	@test -f $(COMPACT_RESULTS)/6_final.def || { echo "release 3.0's final layout is missing: make GRADE=compact finish"; exit 1; }
	status=0; \
	$(call signoff_release,$(SIGNOFF_CONFIG),$(SIGNOFF_OUT),lowpower_,SCAN_NETLIST=$(FINAL_NETLIST)) \
	$(MAKE) --no-print-directory check-compact-pin-order COMPACT_PIN_DEF=$(FINAL_DEF) COMPACT_PIN_ORDER_DIR=$(LOWPOWER_PIN_ORDER_DIR) || status=1; \
	$(MAKE) --no-print-directory check-lowpower-pins || status=1; \
	$(MAKE) --no-print-directory test-check-spare-cells || status=1; \
	$(MAKE) --no-print-directory test-own-checks-lowpower || status=1; \
	$(MAKE) --no-print-directory test-lowpower-probe || status=1; \
	$(MAKE) --no-print-directory test-gating-lowpower || status=1; \
	exit $$status

# Pins against release 3.0's final layout, position for position
.PHONY: check-lowpower-pins
check-lowpower-pins:
	@mkdir -p $(LOWPOWER_PIN_ORDER_DIR)
	$(PYTHON) scripts/compare_pin_order.py --released $(COMPACT_RESULTS)/6_final.def --layout $(FINAL_DEF) \
	    --table $(LOWPOWER_PIN_ORDER_DIR)/pins_release_3_0.txt
else
# The 1.25 GHz grade. Its sign-off compares the pins with release 1.1's final
# layout, which the grade's own make does not build: its rules here would
# take the grade's layout for release 1.0's.
signoff: $(FINAL_DEF) $(FINAL_GDS) $(SYNTH_NETLIST)
	@test -f $(CLIP_FINAL_DEF) || { echo "release 1.1's final layout is missing: make clip-finish"; exit 1; }
	status=0; \
	$(call signoff_release,$(SIGNOFF_CONFIG),$(SIGNOFF_OUT),g1250_,SCAN_NETLIST=$(FINAL_NETLIST)) \
	$(MAKE) --no-print-directory check-g1250-pin-order || status=1; \
	$(MAKE) --no-print-directory test-gating-g1250 || status=1; \
	$(MAKE) --no-print-directory test-g1250-alignment || status=1; \
	exit $$status
endif

# Release 1.1 alone, on the ECO's layout
signoff-clip: $(CLIP_FINAL_DEF) $(CLIP_FINAL_GDS) $(CLIP_SYNTH_NETLIST) $(PICTURE_DIR)/marked.txt
	status=0; \
	$(MAKE) --no-print-directory check-clip-except || status=1; \
	$(call signoff_release,$(CLIP_SIGNOFF_CONFIG),$(CLIP_SIGNOFF_OUT),clip_,$(CLIP_OWN_CHECK_VARIABLES)) \
	exit $$status

# Release 1.1: the clip status, as a functional ECO on release 1.0
# The frozen sources stay as they are. The patches in eco/ are applied to a
# copy of the RTL, the bench, the model and the bench cases under build/clip,
# which the ECO's synthesis, bench and sign-off read.

.PHONY: clip-sources clip-synth clip-equivalence-synth signoff-ci-clip signoff-clip

CLIP_DIR := $(BUILD)/clip
CLIP_PATCHES := $(sort $(wildcard eco/*.patch))
CLIP_CASES := workload settings single saturate
CLIP_FROZEN_SOURCES := $(sort $(shell find rtl tb model $(addprefix tests/cases/,$(CLIP_CASES)) -type f -not -name '*.pyc'))
CLIP_DESIGN := $(CLIP_DIR)/design.json
CLIP_RTL = $(addprefix $(CLIP_DIR)/,$(RELEASED_RTL))
CLIP_SIGNOFF_CONFIG := signoff/$(TOP)_clip.toml

# $(call patched_copy,DIR,PATCHES): the sources that a patched release reads
# (rtl, tb, model and release 1.1's bench cases) copied into DIR, with PATCHES
# applied in their order. Releases 1.1, 2.0 and 3.1 are made so.
define patched_copy
	rm -rf $(1)/rtl $(1)/tb $(1)/model $(1)/tests
	mkdir -p $(1)/tests/cases
	cp -r rtl tb model $(1)/
	cp -r $(addprefix tests/cases/,$(CLIP_CASES)) $(1)/tests/cases/
	for patch in $(2); do \
	    patch -d $(1) -p1 -s --no-backup-if-mismatch < $$patch || { echo "$$patch does not apply"; exit 1; }; \
	done
endef

$(BUILD)/stamps/clip_sources.sha: FORCE
	$(call content_stamp,$(CLIP_PATCHES) $(CLIP_FROZEN_SOURCES) design.json scripts/patched_design.py,$(CLIP_PATCHES))

$(CLIP_DESIGN): $(BUILD)/stamps/clip_sources.sha
	$(call patched_copy,$(CLIP_DIR),$(CLIP_PATCHES))
	$(PYTHON) scripts/patched_design.py design.json --prefix $(CLIP_DIR) --out $@

clip-sources: $(CLIP_DESIGN)

# The 1.25 GHz grade's sources: release 1.1's patched copy, with the grade's
# own patches of the bench on top. Its bench runs at 799 ps, which drifts
# through every phase against lb_clk and ring_clk.
G1250_DIR := $(BUILD)/g1250
G1250_DESIGN := $(G1250_DIR)/design.json
G1250_PATCHES := $(sort $(wildcard grade_1250/*.patch))
G1250_PERIOD_NS := 0.8
G1250_BENCH_PERIOD_NS := 0.799

$(BUILD)/stamps/g1250_sources.sha: FORCE
	$(call content_stamp,$(CLIP_PATCHES) $(G1250_PATCHES) $(CLIP_FROZEN_SOURCES) design.json scripts/patched_design.py,$(CLIP_PATCHES) $(G1250_PATCHES) $(G1250_PERIOD_NS) $(G1250_BENCH_PERIOD_NS))

$(G1250_DESIGN): $(BUILD)/stamps/g1250_sources.sha
	$(call patched_copy,$(G1250_DIR),$(CLIP_PATCHES) $(G1250_PATCHES))
	$(PYTHON) scripts/patched_design.py design.json --prefix $(G1250_DIR) --out $@ \
	    --core-period-ns $(G1250_PERIOD_NS) --bench-period-ns $(G1250_BENCH_PERIOD_NS) \
	    --flow-config flow/config_1250.mk --flow-sdc constraints/$(TOP)_1250.flow.sdc

.PHONY: g1250-sources
g1250-sources: $(G1250_DESIGN)

# The grade's pins against release 1.1's final layout, position for position
# on every edge, and the damaged copies of the grade's DEF that must fail
.PHONY: check-g1250-pin-order test-g1250-pin-order
G1250_FINAL_DEF := $(G1250_RESULTS)/6_final.def
G1250_PIN_ORDER_DIR := $(G1250_DIR)/pin_order
COMPARE_PIN_ORDER = $(PYTHON) scripts/compare_pin_order.py --released $(CLIP_FINAL_DEF)

check-g1250-pin-order:
	@mkdir -p $(G1250_PIN_ORDER_DIR)
	$(COMPARE_PIN_ORDER) --layout $(G1250_FINAL_DEF) --table $(G1250_PIN_ORDER_DIR)/pin_order.txt

test-g1250-pin-order:
	@mkdir -p $(G1250_PIN_ORDER_DIR)
	@for case in tests/cases/pin_order/*.sed; do \
	    name=$$(basename $$case .sed); \
	    expected=$$(sed -n 's/^# expect: //p' $$case); \
	    [ -n "$$expected" ] || { echo "$$name: no '# expect:' line"; exit 1; }; \
	    damaged=$(G1250_PIN_ORDER_DIR)/$$name.def; log=$(G1250_PIN_ORDER_DIR)/$$name.log; \
	    sed -f $$case $(G1250_FINAL_DEF) > $$damaged; \
	    ! cmp -s $$damaged $(G1250_FINAL_DEF) || { echo "$$name: the case changes nothing in the DEF"; exit 1; }; \
	    if $(COMPARE_PIN_ORDER) --layout $$damaged > $$log 2>&1; then \
	        echo "$$name: the comparison passed a bad input"; exit 1; \
	    fi; \
	    grep -Eq "^$$expected" $$log || { echo "$$name: no line '$$expected' in $$log"; exit 1; }; \
	    echo "$$name: failed as expected: $$(grep -E "^$$expected" $$log | head -1)"; \
	    rm -f $$damaged; \
	done

# Each release's bench cases against its own generator and model
.PHONY: check-cases
check-cases: $(CLIP_DESIGN)
	$(PYTHON) model/make_cases.py --check
	cd $(CLIP_DIR) && $(PYTHON) model/make_cases.py --check

# $(call patched_synthesis_rules,NAME,PREFIX): synthesis of a patched copy's
# RTL ($(PREFIX)_RTL, under $(PREFIX)_DIR) with release 1.0's script,
# libraries and settings, and its proof against that RTL, as the targets
# NAME-synth and NAME-equivalence-synth. Releases 1.1 and 3.1 are made so.
define patched_synthesis_rules
$(2)_SYNTH_DIR := $$($(2)_DIR)/synth
$(2)_SYNTH_NETLIST := $$($(2)_SYNTH_DIR)/$$(TOP).v
$(2)_EQ_DIR := $$($(2)_DIR)/eq
$(2)_REFERENCE := $$($(2)_EQ_DIR)/reference.v

$$(BUILD)/stamps/$(1)_synth.sha: $$($(2)_DESIGN) FORCE
	$$(call content_stamp,$$($(2)_DESIGN) $$($(2)_RTL) $$(CONSTRAINTS) $$(SYNTH_TOOL_INPUTS),$$(SYNTH_CELL_LIBS) $$(MACRO_LIBS) $$(SYNTH_DONT_USE) $$(RTL_PARAMETERS) $$(SYNTH_EFFORT))

$$($(2)_SYNTH_NETLIST): $$(BUILD)/stamps/$(1)_synth.sha
	rm -rf $$($(2)_SYNTH_DIR)/stages
	mkdir -p $$($(2)_SYNTH_DIR)
	$$(SYNTH_ENV) SYNTH_RTL="$$($(2)_RTL)" SYNTH_OUT=$$($(2)_SYNTH_DIR) $$(call synthesize,$$($(2)_SYNTH_DIR))
	grep -h 'FLOW-040' $$($(2)_SYNTH_DIR)/synth.log

$(1)-synth: $$($(2)_SYNTH_NETLIST)

$$($(2)_REFERENCE): $$(BUILD)/stamps/$(1)_synth.sha
	mkdir -p $$($(2)_EQ_DIR)
	$$(call reference,$$@,$$(CHECK_LIBS),$$($(2)_RTL)) > $$($(2)_EQ_DIR)/reference.log 2>&1 || { tail -20 $$($(2)_EQ_DIR)/reference.log; exit 1; }

$(1)-equivalence-synth: $$($(2)_SYNTH_NETLIST) $$($(2)_REFERENCE)
	INSERTED_OUTPUTS="$$(INSERTED_OUTPUTS)" THREADS=$$(THREADS) WALL_S=$$(EQUIVALENCE_WALL_S) \
	$$(EQUIVALENCE) $$($(2)_EQ_DIR)/synth $$($(2)_SYNTH_NETLIST) $$($(2)_REFERENCE) $$($(2)_SYNTH_DIR)/stages $$(EQ_LIBS)
endef

$(eval $(call patched_synthesis_rules,clip,CLIP))

signoff-ci-clip: $(CLIP_DESIGN)
	signoff run $(CLIP_SIGNOFF_CONFIG) --only lock,design,bench,coverage,mutants --out $(BUILD)/signoff-ci-clip -j $(THREADS)

# A clear that meets a clip in one core_clk cycle cannot be lined up from the
# ports, so the copy's bench aims one from inside dut in its own build
# (+test=clipmeet). It must pass on the patched RTL and fail on each damaged
# copy under tests/cases/clip with the message that the case names. The copy's
# tb/run.sh runs from the copy, so its folders are given as absolute paths.
.PHONY: test-clip-probe
CLIP_PROBE_DIR := $(abspath $(CLIP_DIR)/probe)

test-clip-probe: $(CLIP_DESIGN)
	$(call damaged_copies,$(CLIP_DIR),$(CLIP_PROBE_DIR),tests/cases/clip,+test=clipmeet)

# The ECO stage on release 1.0's final database. The register list is the
# change's plan: the answer register's bits that read CLIP_ADDR and STATUS.clip.
# A register left out of it shows as a failed proof of the ECO's netlist.
CLIP_RESULTS := $(abspath $(FLOW_WORK))/results/asap7/$(TOP)/clip
CLIP_LOGS := $(abspath $(FLOW_WORK))/logs/asap7/$(TOP)/clip
CLIP_CHANGED_REGISTERS := $(foreach bit,0 1 2 3 4 5 6 7 10,u_regs.ring_rdata[$(bit)])
CLIP_EDITS := $(CLIP_RESULTS)/eco_edits.tcl
CLIP_ECO_SCRIPT := flow/eco_clip.tcl
CLIP_ECO_ODB := $(CLIP_RESULTS)/6_1_fill.odb
CLIP_FINAL_ODB := $(CLIP_RESULTS)/6_final.odb
CLIP_FINAL_DEF := $(CLIP_RESULTS)/6_final.def
CLIP_FINAL_NETLIST := $(CLIP_RESULTS)/6_final.v
CLIP_FINAL_SPEF := $(CLIP_RESULTS)/6_final.spef
CLIP_FINAL_GDS := $(CLIP_RESULTS)/6_final.gds
CLIP_CELL_LEFS := $(foreach vt,L R SL,$(PLATFORM_DIR)/lef/asap7sc7p5t_28_$(vt)_1x_220121a.lef) $(MACRO_LEFS)
# Repair aims 45 ps past zero on placement estimates, which read the copied
# read multiplexer 19 ps faster than the sign-off's extraction (run 013).
CLIP_ECO_SETUP_MARGIN ?= 45
CLIP_ECO_OPTIONS = ECO_SETUP_MARGIN=$(CLIP_ECO_SETUP_MARGIN) ECO_HOLD_MARGIN=$(ECO_HOLD_MARGIN)

.PHONY: clip-eco clip-finish

CLIP_EXCEPT := signoff/$(TOP)_clip.except.toml

# The plan: the cones to copy, the gates that the change leaves dead, and the
# frozen check's exceptions, which must equal the committed ones.
$(CLIP_EDITS) $(CLIP_RESULTS)/frozen_except.toml &: $(SYNTH_NETLIST) $(CLIP_SYNTH_NETLIST) $(FINAL_NETLIST) scripts/eco_cones.py
	mkdir -p $(CLIP_RESULTS)
	$(PYTHON) scripts/eco_cones.py --frozen $(SYNTH_NETLIST) --patched $(CLIP_SYNTH_NETLIST) --lef $(CLIP_CELL_LEFS) \
	    --changed $(CLIP_CHANGED_REGISTERS) --layout $(FINAL_NETLIST) --tcl $(CLIP_EDITS) \
	    --except-toml $(CLIP_RESULTS)/frozen_except.toml --report $(CLIP_RESULTS)/eco_cones.txt

.PHONY: clip-except check-clip-except
clip-except: $(CLIP_RESULTS)/frozen_except.toml
	cp $< $(CLIP_EXCEPT)

check-clip-except: $(CLIP_RESULTS)/frozen_except.toml
	cmp -s $< $(CLIP_EXCEPT) || { echo "$(CLIP_EXCEPT) differs from the ECO's plan: make clip-except"; exit 1; }

$(BUILD)/stamps/clip_eco.sha: $(FINAL_ODB) $(CLIP_EDITS) FORCE
	$(call content_stamp,$(FINAL_ODB) $(FLOW_RESULTS)/6_final.sdc $(FLOW_RESULTS)/chains.txt $(CLIP_EDITS) $(CLIP_ECO_SCRIPT) $(FLOW_INPUTS),$(CLIP_ECO_OPTIONS))

$(CLIP_ECO_ODB): $(BUILD)/stamps/clip_eco.sha
	rm -f $(CLIP_RESULTS)/6_* $(CLIP_RESULTS)/chains.txt
	cp $(FINAL_ODB) $(CLIP_RESULTS)/6_0_start.odb
	cp $(FLOW_RESULTS)/6_final.sdc $(CLIP_RESULTS)/6_0_start.sdc
	$(CLIP_ECO_OPTIONS) ECO_START_CHAINS=$(FLOW_RESULTS)/chains.txt \
	    $(ORFS) $(ORFS_KEEP_SYNTH) FLOW_VARIANT=clip run RUN_SCRIPT=$(abspath $(CLIP_ECO_SCRIPT)) RUN_LOG_NAME_STEM=6_0_eco > /dev/null \
	    || { tail -20 $(CLIP_LOGS)/6_0_eco.log; exit 1; }
	grep -q '^eco: wrote .*6_1_fill.odb' $(CLIP_LOGS)/6_0_eco.log || { tail -20 $(CLIP_LOGS)/6_0_eco.log; exit 1; }
	grep '^eco: ' $(CLIP_LOGS)/6_0_eco.log
	cp $(CLIP_RESULTS)/6_0_start.sdc $(CLIP_RESULTS)/6_1_fill.sdc

clip-eco: $(CLIP_ECO_ODB)

# Finishing writes the ECO's database, DEF, netlist and SPEF, and merges its GDS.
$(CLIP_FINAL_ODB) $(CLIP_FINAL_DEF) $(CLIP_FINAL_NETLIST) $(CLIP_FINAL_SPEF) $(CLIP_FINAL_GDS) &: $(CLIP_ECO_ODB)
	cp $(CLIP_RESULTS)/6_1_fill.sdc $(CLIP_RESULTS)/6_final.sdc
	$(ORFS) $(ORFS_KEEP_SYNTH) FLOW_VARIANT=clip do-6_report do-gds > $(CLIP_LOGS)/6_finish.log 2>&1 \
	    || { tail -20 $(CLIP_LOGS)/6_finish.log; exit 1; }

clip-finish: $(CLIP_FINAL_DEF) $(CLIP_FINAL_GDS)

# The compact derivative: release 1.1's sources and synthesis in a smaller
# outline. Its design description is release 1.1's with its own layout settings.
COMPACT_DIR := $(BUILD)/compact
COMPACT_DESIGN := $(COMPACT_DIR)/design.json
COMPACT_PIN_REFERENCE := flow/reference_pins_compact.def

$(BUILD)/stamps/compact_design.sha: $(CLIP_DESIGN) FORCE
	$(call content_stamp,$(CLIP_DESIGN) design.json scripts/patched_design.py,flow/config_compact.mk)

$(COMPACT_DESIGN): $(BUILD)/stamps/compact_design.sha
	mkdir -p $(@D)
	$(PYTHON) scripts/patched_design.py design.json --prefix $(CLIP_DIR) --out $@ --flow-config flow/config_compact.mk

.PHONY: compact-sources compact-pin-reference check-compact-pin-reference
compact-sources: $(COMPACT_DESIGN)

# Release 1.1's pins, which the derivative's pin step follows, are a committed
# excerpt of its final DEF, so that the derivative builds without release
# 1.1's layout. make signoff compares the excerpt with the rebuilt layout.
compact-pin-reference: $(CLIP_FINAL_DEF)
	$(PYTHON) scripts/def_pins.py $< --source "release 1.1's final DEF" > $(COMPACT_PIN_REFERENCE)

check-compact-pin-reference: $(CLIP_FINAL_DEF)
	$(PYTHON) scripts/def_pins.py $< --source "release 1.1's final DEF" | cmp -s - $(COMPACT_PIN_REFERENCE) \
	    || { echo "$(COMPACT_PIN_REFERENCE) differs from release 1.1's final DEF: make compact-pin-reference"; exit 1; }
	@echo "$(COMPACT_PIN_REFERENCE) matches release 1.1's final DEF"

# The derivative's pins against release 1.1's: edge, layer, size and order on
# every edge, with positions free. It reads the committed excerpt of release
# 1.1's DEF, which CI has without that layout, and runs on the placed DEF too
# (COMPACT_PIN_DEF=$(COMPACT_RESULTS)/3_5_place_dp.def).
.PHONY: check-compact-pin-order test-compact-pin-order
COMPACT_PIN_DEF ?= $(COMPACT_RESULTS)/6_final.def
COMPACT_PIN_ORDER_DIR := $(COMPACT_DIR)/pin_order
COMPARE_PIN_ORDER_ONLY = $(PYTHON) scripts/compare_pin_order.py --order-only --released $(COMPACT_PIN_REFERENCE)

check-compact-pin-order:
	@mkdir -p $(COMPACT_PIN_ORDER_DIR)
	$(COMPARE_PIN_ORDER_ONLY) --layout $(COMPACT_PIN_DEF) --table $(COMPACT_PIN_ORDER_DIR)/pin_order.txt

test-compact-pin-order:
	@mkdir -p $(COMPACT_PIN_ORDER_DIR)
	@for case in tests/cases/pin_order_compact/*.sed; do \
	    name=$$(basename $$case .sed); \
	    expected=$$(sed -n 's/^# expect: //p' $$case); \
	    [ -n "$$expected" ] || { echo "$$name: no '# expect:' line"; exit 1; }; \
	    damaged=$(COMPACT_PIN_ORDER_DIR)/$$name.def; log=$(COMPACT_PIN_ORDER_DIR)/$$name.log; \
	    sed -f $$case $(COMPACT_PIN_DEF) > $$damaged; \
	    ! cmp -s $$damaged $(COMPACT_PIN_DEF) || { echo "$$name: the case changes nothing in the DEF"; exit 1; }; \
	    if $(COMPARE_PIN_ORDER_ONLY) --layout $$damaged > $$log 2>&1; then \
	        echo "$$name: the comparison passed a bad input"; exit 1; \
	    fi; \
	    grep -Eq "^$$expected" $$log || { echo "$$name: no line '$$expected' in $$log"; exit 1; }; \
	    echo "$$name: failed as expected: $$(grep -E "^$$expected" $$log | head -1)"; \
	    rm -f $$damaged; \
	done

# Release 3.1: STATUS.stall, a metal-only ECO on release 3.0's layout
# Its patches in eco_stall/ go on top of release 1.1's, on a copy of the
# sources under build/stall, which its synthesis, bench and sign-off read.
STALL_DIR := $(BUILD)/stall
STALL_DESIGN := $(STALL_DIR)/design.json
STALL_PATCHES := $(sort $(wildcard eco_stall/*.patch))
STALL_RTL = $(addprefix $(STALL_DIR)/,$(RELEASED_RTL))
STALL_SIGNOFF_CONFIG := signoff/$(TOP)_compact_stall.toml

$(BUILD)/stamps/stall_sources.sha: FORCE
	$(call content_stamp,$(CLIP_PATCHES) $(STALL_PATCHES) $(CLIP_FROZEN_SOURCES) design.json scripts/patched_design.py,$(CLIP_PATCHES) $(STALL_PATCHES))

$(STALL_DESIGN): $(BUILD)/stamps/stall_sources.sha
	$(call patched_copy,$(STALL_DIR),$(CLIP_PATCHES) $(STALL_PATCHES))
	$(PYTHON) scripts/patched_design.py design.json --prefix $(STALL_DIR) --out $@ --flow-config flow/config_compact.mk

.PHONY: stall-sources
stall-sources: $(STALL_DESIGN)

# Synthesis and its proof, with release 1.1's script, libraries and settings.
# The metal-only ECO builds its new registers to match this netlist.
.PHONY: stall-synth stall-equivalence-synth
$(eval $(call patched_synthesis_rules,stall,STALL))

# The metal-only ECO on release 3.0's final database, in the derivative's
# mode (make GRADE=compact stall-finish), whose rules build that database
ifeq ($(GRADE),compact)
STALL_RESULTS := $(abspath $(FLOW_WORK))/results/asap7/$(TOP)/stall
STALL_LOGS := $(abspath $(FLOW_WORK))/logs/asap7/$(TOP)/stall
STALL_ECO_SCRIPT := eco_stall/eco.tcl
STALL_ECO_ODB := $(STALL_RESULTS)/6_1_fill.odb
STALL_FINAL_ODB := $(STALL_RESULTS)/6_final.odb
STALL_FINAL_DEF := $(STALL_RESULTS)/6_final.def
STALL_FINAL_NETLIST := $(STALL_RESULTS)/6_final.v
STALL_FINAL_SPEF := $(STALL_RESULTS)/6_final.spef
STALL_FINAL_GDS := $(STALL_RESULTS)/6_final.gds

.PHONY: stall-eco stall-finish

$(BUILD)/stamps/stall_eco.sha: $(FINAL_ODB) FORCE
	$(call content_stamp,$(FINAL_ODB) $(FLOW_RESULTS)/6_final.sdc $(FLOW_RESULTS)/chains.txt $(STALL_MAPPING) $(STALL_ECO_SCRIPT) $(FLOW_INPUTS),)

$(STALL_ECO_ODB): $(BUILD)/stamps/stall_eco.sha
	mkdir -p $(STALL_RESULTS)
	rm -f $(STALL_RESULTS)/6_* $(STALL_RESULTS)/chains.txt $(STALL_RESULTS)/eco_nets.txt
	cp $(FINAL_ODB) $(STALL_RESULTS)/6_0_start.odb
	cp $(FLOW_RESULTS)/6_final.sdc $(STALL_RESULTS)/6_0_start.sdc
	ECO_MAPPING=$(abspath $(STALL_MAPPING)) ECO_START_CHAINS=$(FLOW_RESULTS)/chains.txt \
	    $(ORFS) $(ORFS_KEEP_SYNTH) FLOW_VARIANT=stall run RUN_SCRIPT=$(abspath $(STALL_ECO_SCRIPT)) RUN_LOG_NAME_STEM=6_0_eco > /dev/null \
	    || { tail -20 $(STALL_LOGS)/6_0_eco.log; exit 1; }
	grep -q '^eco: wrote .*6_1_fill.odb' $(STALL_LOGS)/6_0_eco.log || { tail -20 $(STALL_LOGS)/6_0_eco.log; exit 1; }
	grep '^eco: ' $(STALL_LOGS)/6_0_eco.log
	cp $(STALL_RESULTS)/6_0_start.sdc $(STALL_RESULTS)/6_1_fill.sdc

stall-eco: $(STALL_ECO_ODB)

$(STALL_FINAL_ODB) $(STALL_FINAL_DEF) $(STALL_FINAL_NETLIST) $(STALL_FINAL_SPEF) $(STALL_FINAL_GDS) &: $(STALL_ECO_ODB)
	cp $(STALL_RESULTS)/6_1_fill.sdc $(STALL_RESULTS)/6_final.sdc
	$(ORFS) $(ORFS_KEEP_SYNTH) FLOW_VARIANT=stall do-6_report do-gds > $(STALL_LOGS)/6_finish.log 2>&1 \
	    || { tail -20 $(STALL_LOGS)/6_finish.log; exit 1; }

stall-finish: $(STALL_FINAL_DEF) $(STALL_FINAL_GDS)

# Release 3.1's sign-off, its own checks on the ECO's layout and netlist, and
# its pins against release 1.1's
STALL_SIGNOFF_OUT ?= $(BUILD)/signoff/$(TOP)_compact-stall
STALL_OWN_CHECK_VARIABLES = CHECK_DIR=$(BUILD)/checks-stall CHECK_ODB=$(STALL_FINAL_ODB) CHECK_SPEF=$(STALL_FINAL_SPEF) \
	CHECK_DEF=$(STALL_FINAL_DEF) CHECK_CHAINS=$(STALL_RESULTS)/chains.txt SCAN_NETLIST=$(STALL_FINAL_NETLIST) \
	SCAN_CHAINS=$(STALL_RESULTS)/chains.txt SCAN_DIR=$(BUILD)/scan-stall XCHECK_DESIGN=$(STALL_DESIGN) \
	XCHECK_NETLIST=$(STALL_FINAL_NETLIST) XCHECK_DIR=$(BUILD)/xcheck-stall SPARE_MAPPING=$(STALL_MAPPING) \
	SPARE_BASE=$(SPARE_STALL_BASE)

# The new paths' slacks and tap_ready's, at every corner in both modes, on
# the sign-off's extraction of release 3.0 and of release 3.1
.PHONY: stall-path-slacks
STALL_SLACK_DIR := $(STALL_DIR)/path_slacks
stall-path-slacks: $(FINAL_ODB) $(STALL_FINAL_ODB)
	@mkdir -p $(STALL_SLACK_DIR)
	@for release in 3.0 3.1; do \
	    if [ $$release = 3.0 ]; then odb=$(FINAL_ODB); parasitics=$(SIGNOFF_OUT)/parasitics; \
	    else odb=$(STALL_FINAL_ODB); parasitics=$(STALL_SIGNOFF_OUT)/parasitics; fi; \
	    for corner in SS TT FF; do for mode in func shift; do \
	        report=$(STALL_SLACK_DIR)/$$release.$$corner.$$mode.txt; \
	        FLOW_HOME=$(FLOW_HOME) CORNER=$$corner MODE=$$mode ODB=$$odb SPEF=$$parasitics/$$corner.spef \
	            SDC=constraints/$(TOP).$$mode.sdc REPORT=$$report \
	            $(call pnr_script,scripts/eco_path_slacks.tcl,$(STALL_SLACK_DIR)/$$release.$$corner.$$mode.log); \
	        echo "release $$release, $$corner, $$mode"; tail -n +3 $$report; \
	    done; done; \
	done

.PHONY: stall-signoff
stall-signoff: $(STALL_FINAL_DEF) $(STALL_FINAL_GDS) $(STALL_SYNTH_NETLIST) $(STALL_DESIGN)
	status=0; \
	$(call signoff_release,$(STALL_SIGNOFF_CONFIG),$(STALL_SIGNOFF_OUT),compact_stall_,$(STALL_OWN_CHECK_VARIABLES)) \
	$(MAKE) --no-print-directory check-compact-pin-order COMPACT_PIN_DEF=$(STALL_FINAL_DEF) COMPACT_PIN_ORDER_DIR=$(STALL_DIR)/pin_order || status=1; \
	$(MAKE) --no-print-directory test-check-spare-cells-stall || status=1; \
	$(MAKE) --no-print-directory test-gating-stall || status=1; \
	exit $$status
endif

# The copy's bench, its coverage and its mutants through the sign-off command
.PHONY: signoff-ci-stall check-cases-stall test-stall-probe
signoff-ci-stall: $(STALL_DESIGN)
	signoff run $(STALL_SIGNOFF_CONFIG) --only lock,design,bench,coverage,mutants --out $(BUILD)/signoff-ci-stall -j $(THREADS)

# The copy's bench cases against its own generator and model
check-cases-stall: $(STALL_DESIGN)
	cd $(STALL_DIR) && $(PYTHON) model/make_cases.py --check

# A clear that meets a stall, and the stall bit edge by edge, are read from
# inside dut in the copy's own build (+test=stallmeet, which also runs the
# holds and resets of the sign-off's runs). It must pass on the patched RTL and
# fail on each damaged copy under tests/cases/stall with the message that the
# case names.
STALL_PROBE_DIR := $(abspath $(STALL_DIR)/probe)

test-stall-probe: $(STALL_DESIGN)
	$(call damaged_copies,$(STALL_DIR),$(STALL_PROBE_DIR),tests/cases/stall,+test=stallmeet)

# The four mutants that survive the sign-off's draw, as for release 1.1, only
# open a regional gate, so the copy's bench with its gating probe must fail on
# each of the four damaged copies of the gating cases.
.PHONY: test-gating-stall
test-gating-stall: $(STALL_DESIGN)
	$(call damaged_copies,$(STALL_DIR),$(abspath $(STALL_DIR)/gating),tests/cases/gating,)

# Release 4.0: the low-power release
# Its patches in lowpower/ go on top of release 3.1's, on a copy of the
# sources under build/lowpower, which its synthesis, bench, layout and
# sign-off read.
LOWPOWER_DIR := $(BUILD)/lowpower
LOWPOWER_DESIGN := $(LOWPOWER_DIR)/design.json
LOWPOWER_PATCHES := $(sort $(wildcard lowpower/*.patch))
LOWPOWER_RTL = $(addprefix $(LOWPOWER_DIR)/,$(RELEASED_RTL))
LOWPOWER_SIGNOFF_CONFIG := signoff/$(TOP)_lowpower.toml

$(BUILD)/stamps/lowpower_sources.sha: FORCE
	$(call content_stamp,$(CLIP_PATCHES) $(STALL_PATCHES) $(LOWPOWER_PATCHES) $(CLIP_FROZEN_SOURCES) design.json scripts/patched_design.py,$(CLIP_PATCHES) $(STALL_PATCHES) $(LOWPOWER_PATCHES))

$(LOWPOWER_DESIGN): $(BUILD)/stamps/lowpower_sources.sha
	$(call patched_copy,$(LOWPOWER_DIR),$(CLIP_PATCHES) $(STALL_PATCHES) $(LOWPOWER_PATCHES))
	$(PYTHON) scripts/patched_design.py design.json --prefix $(LOWPOWER_DIR) --out $@ --flow-config flow/config_lowpower.mk

.PHONY: lowpower-sources lowpower-synth lowpower-equivalence-synth signoff-ci-lowpower
lowpower-sources: $(LOWPOWER_DESIGN)

# Synthesis and its proof, with release 1.0's script, libraries and settings
$(eval $(call patched_synthesis_rules,lowpower,LOWPOWER))

# The copy's bench, its coverage and its mutants through the sign-off command
signoff-ci-lowpower: $(LOWPOWER_DESIGN)
	signoff run $(LOWPOWER_SIGNOFF_CONFIG) --only lock,design,bench,coverage,mutants --out $(BUILD)/signoff-ci-lowpower -j $(THREADS)

# Core-cycle timing of the frame end, the solve reads and tap_busy in releases
# 1.0 and 4.0, which the specification quotes (not run by CI or make signoff)
.PHONY: timing-probe
timing-probe: $(LOWPOWER_DESIGN)
	tests/timing_probe/run.sh $(abspath $(BUILD)/timing_probe) $(abspath $(LOWPOWER_DIR))

# Release hashes
# The lock leaves out the Makefile, the tool include, design.json and the
# patched-copy script, which every release's build reads, so each release's
# synthesized netlist and final DEF must keep the sha256 recorded here. CI
# compares the netlists and make signoff the DEFs. A new release adds its
# line (release:netlist:def) and runs make release-hashes, which records the
# files of releases that have no lines yet.
RELEASE_HASHES := signoff/release_hashes.txt
RELEASE_RESULTS := $(FLOW_WORK)/results/asap7/$(TOP)
RELEASE_FILES :=
RELEASE_FILES += 1.0:$(BUILD)/synth/$(TOP).v:$(RELEASE_RESULTS)/base/6_final.def
RELEASE_FILES += 1.1:$(BUILD)/clip/synth/$(TOP).v:$(RELEASE_RESULTS)/clip/6_final.def
RELEASE_FILES += 2.0:$(BUILD)/g1250/synth/$(TOP).v:$(RELEASE_RESULTS)/g1250/6_final.def
RELEASE_FILES += 3.0:$(BUILD)/clip/synth/$(TOP).v:$(RELEASE_RESULTS)/compact/6_final.def
RELEASE_FILES += 3.1:$(BUILD)/stall/synth/$(TOP).v:$(RELEASE_RESULTS)/stall/6_final.def
RELEASE_FILES += 4.0:$(BUILD)/lowpower/synth/$(TOP).v:$(RELEASE_RESULTS)/lowpower/6_final.def

# The files are read below HASH_ROOT, which the damaged cases point elsewhere.
HASH_ROOT ?= .
HASH_DIR := $(BUILD)/hashes
RELEASE_HASH_SCRIPT = $(PYTHON) scripts/release_hashes.py --record $(RELEASE_HASHES)

.PHONY: release-hashes check-netlist-hashes check-def-hashes test-netlist-hashes test-def-hashes test-release-hashes
release-hashes:
	$(RELEASE_HASH_SCRIPT) write --root $(HASH_ROOT) $(RELEASE_FILES)

check-netlist-hashes check-def-hashes: check-%-hashes:
	@$(RELEASE_HASH_SCRIPT) check --kind $* --root $(HASH_ROOT) $(RELEASE_FILES)

# Each case links every release's file of its kind into a tree of its own,
# then changes one byte of one release's file or leaves it out. The comparison
# must fail on that release's line, with every other release matching.
HASH_CASES := netlist:2.0:changed netlist:3.1:missing def:3.0:changed def:1.0:missing
test-netlist-hashes test-def-hashes: test-%-hashes:
	@for case in $(filter $*:%,$(HASH_CASES)); do \
	    release=$$(echo $$case | cut -d: -f2); damage=$${case##*:}; name=$*_$${release}_$$damage; \
	    tree=$(HASH_DIR)/cases/$$name; rm -rf $$tree; damaged=; \
	    for entry in $(RELEASE_FILES); do \
	        IFS=: read -r entry_release netlist def <<< "$$entry"; \
	        file=$$netlist; [ $* = netlist ] || file=$$def; \
	        [ -f $(HASH_ROOT)/$$file ] || { echo "$$name: no $(HASH_ROOT)/$$file to copy"; exit 1; }; \
	        mkdir -p $$tree/$$(dirname $$file); ln -sfn $(abspath $(HASH_ROOT))/$$file $$tree/$$file; \
	        [ $$entry_release != $$release ] || damaged=$$file; \
	    done; \
	    [ -n "$$damaged" ] || { echo "$$name: RELEASE_FILES has no release $$release"; exit 1; }; \
	    rm $$tree/$$damaged; \
	    if [ $$damage = changed ]; then \
	        cp $(HASH_ROOT)/$$damaged $$tree/$$damaged; \
	        offset=$$(( $$(stat -c %s $$tree/$$damaged) / 2 )); \
	        byte=$$(od -An -tu1 -j $$offset -N1 $$tree/$$damaged | tr -d ' '); \
	        printf "$$(printf '\\%03o' $$(( byte ^ 1 )))" | dd of=$$tree/$$damaged bs=1 seek=$$offset conv=notrunc status=none; \
	        ! cmp -s $(HASH_ROOT)/$$damaged $$tree/$$damaged || { echo "$$name: the copy is unchanged"; exit 1; }; \
	        expected="release $$release $* $$damaged: differs"; \
	    else \
	        expected="release $$release $* $$damaged: missing"; \
	    fi; \
	    log=$(HASH_DIR)/cases/$$name.log; \
	    if $(RELEASE_HASH_SCRIPT) check --kind $* --root $$tree $(RELEASE_FILES) > $$log 2>&1; then \
	        echo "$$name: the comparison passed a bad input"; exit 1; \
	    fi; \
	    grep -q "^$$expected" $$log || { echo "$$name: no line '$$expected' in $$log"; cat $$log; exit 1; }; \
	    if grep -v "^release $$release " $$log | grep -qv ': matches '; then \
	        echo "$$name: another release failed too"; cat $$log; exit 1; \
	    fi; \
	    echo "$$name: failed as expected: $$(grep "^$$expected" $$log)"; \
	    rm -rf $$tree; \
	done

test-release-hashes: test-netlist-hashes test-def-hashes

# Release 1.1's prerequisites of make signoff
# A prerequisite is expanded where its rule is read, and these variables are
# set after the sign-off rule, where they would name nothing.
ifeq ($(GRADE),1125)
signoff: $(CLIP_FINAL_DEF) $(CLIP_FINAL_GDS) $(CLIP_SYNTH_NETLIST)
endif

# The machine's tools, which no package provides
check-tools:
	@for command in $(TOOL_COMMANDS) openroad yosys signoff; do \
	    command -v $$command > /dev/null || { echo "missing on PATH: $$command"; exit 1; }; \
	done
	@test -d $(PLATFORM_DIR) || { echo "missing: $(PLATFORM_DIR)"; exit 1; }
	@echo "tools found"

# The 1.25 GHz grade's steps in CI, each run by make in the grade's mode
G1250_CI_STEPS := g1250-signoff-ci g1250-synth
.PHONY: $(G1250_CI_STEPS)
$(G1250_CI_STEPS):
	$(MAKE) --no-print-directory GRADE=1250 $(patsubst g1250-%,%,$@)

# Release 3.1's steps in CI: its bench, coverage and mutants, its cases, its
# synthesis and the proof against its patched RTL
STALL_CI_STEPS := signoff-ci-stall check-cases-stall stall-synth stall-equivalence-synth

# Release 4.0's steps in CI: its bench, coverage and mutants, its probe and
# gating copies, its synthesis and proof, and its layout through placement
# with the placement, floorplan and pin checks, their bad cases, the scan
# shift and the proof of the placed netlist, each run by make in its mode
LOWPOWER_LAYOUT_CI_STEPS := lowpower-place lowpower-check-placement lowpower-test-check-placement \
	lowpower-check-floorplan lowpower-test-check-floorplan lowpower-equivalence lowpower-scan-shift \
	lowpower-test-scan-shift
.PHONY: $(LOWPOWER_LAYOUT_CI_STEPS) lowpower-pin-order
$(LOWPOWER_LAYOUT_CI_STEPS):
	$(MAKE) --no-print-directory GRADE=lowpower $(patsubst lowpower-%,%,$@)

lowpower-pin-order:
	$(MAKE) --no-print-directory check-compact-pin-order COMPACT_PIN_DEF=$(abspath $(FLOW_WORK))/results/asap7/$(TOP)/lowpower/3_5_place_dp.def \
	    COMPACT_PIN_ORDER_DIR=$(LOWPOWER_DIR)/pin_order

# What CI runs. Every step runs, and the target fails if any failed.
# The layouts of releases 1.0 to 3.1 are built and signed off by make
# signoff alone: their layout inputs are locked, and every release's
# synthesis runs here against its committed netlist hash. The patched copies
# are made first, and the rest runs in three lanes side by side, each lane's
# steps one after another with a log of its own: the benches of releases 1.0
# to 3.1, release 4.0's probe with its damaged copies, and release 4.0's
# bench with the syntheses, proofs and release 4.0's layout steps. Release
# 4.0's four gate-only copies (make test-gating-lowpower, 1,004 s beside make
# signoff) run in make signoff, as the grade's do, since CI runs the same
# four copies on releases 1.0 and 1.1.
CI_FIRST := check-tools clip-sources g1250-sources stall-sources lowpower-sources
CI_LANE_1 := test-gating test-gating-clip g1250-signoff-ci signoff-ci-stall check-cases check-cases-stall
CI_LANE_2 := test-lowpower-probe
CI_LANE_3 := signoff-ci-lowpower synth clip-synth g1250-synth stall-synth lowpower-synth check-netlist-hashes test-netlist-hashes \
	clip-equivalence-synth stall-equivalence-synth lowpower-equivalence-synth test-xcheck \
	$(LOWPOWER_LAYOUT_CI_STEPS) lowpower-pin-order
CI_STEPS := $(CI_FIRST) $(CI_LANE_1) $(CI_LANE_2) $(CI_LANE_3)
CI_LOGS := $(BUILD)/ci

# $(call ci_lane,STEPS,NAME): each step in order, its output and time in
# the lane's log and its verdict in the lane's status file
define ci_lane
for step in $(1); do \
    echo "=== $$step"; started=$$(date +%s); \
    if $(MAKE) --no-print-directory $$step; then verdict=passed; else verdict=failed; fi; \
    echo "=== $$step $$verdict, took $$(( $$(date +%s) - started )) s"; \
    echo "$$verdict $$step" >> $(CI_LOGS)/$(2).status; \
done > $(CI_LOGS)/$(2).log 2>&1
endef

ci:
	@rm -rf $(CI_LOGS); mkdir -p $(CI_LOGS)
	$(call ci_lane,$(CI_FIRST),first); cat $(CI_LOGS)/first.log
	( $(call ci_lane,$(CI_LANE_1),lane_1) ) & \
	( $(call ci_lane,$(CI_LANE_2),lane_2) ) & \
	( $(call ci_lane,$(CI_LANE_3),lane_3) ) & \
	wait
	@cat $(CI_LOGS)/lane_1.log $(CI_LOGS)/lane_2.log $(CI_LOGS)/lane_3.log
	@grep -h '^=== .* took' $(CI_LOGS)/*.log
	@missing=; for step in $(CI_STEPS); do \
	    grep -qx "\(passed\|failed\) $$step" $(CI_LOGS)/*.status || missing="$$missing $$step"; \
	done; \
	passed=$$(cat $(CI_LOGS)/*.status | grep -c '^passed ' || true); \
	failed=$$(sed -n 's/^failed //p' $(CI_LOGS)/*.status | tr '\n' ' '); \
	echo "$$passed passed, $$(cat $(CI_LOGS)/*.status | grep -c '^failed ' || true) failed of $(words $(CI_STEPS))"; \
	if [ -n "$$missing" ]; then echo "CI failed: no verdict for$$missing"; exit 1; fi; \
	if [ -n "$$failed" ]; then echo "CI failed: $$failed"; exit 1; fi; \
	echo "CI passed"

clean:
	rm -rf $(SYNTH_DIR) $(FLOW_WORK) $(EQ_DIR) $(STAMPS) $(BUILD)/signoff-* $(GRADE_BUILD)/check_placement*.log

# Hand-off views

.PHONY: handoff test-pin-order test-handoff-sdc test-handoff-spef

# Release 1.0 is the base layout, release 1.1 the clip ECO's (make handoff
# RELEASE=1.1), release 2.0 the 1.25 GHz grade's (make handoff RELEASE=2.0)
# and release 3.0 the compact derivative's (make handoff RELEASE=3.0), each
# with the run of its own sign-off.
RELEASE ?= 1.0
HANDOFF_SDC_NAME := $(TOP)
HANDOFF_LIMITS := signoff/$(TOP).limits.toml
# Every grade's constraints, since the grade of the hand-off is not make's
HANDOFF_CONSTRAINTS := $(sort $(wildcard constraints/*.sdc))
ifeq ($(RELEASE),1.0)
HANDOFF_VARIANT := base
HANDOFF_SIGNOFF_NAME := $(TOP)
HANDOFF_DIR := $(BUILD)/handoff
else ifeq ($(RELEASE),1.1)
HANDOFF_VARIANT := clip
HANDOFF_SIGNOFF_NAME := $(TOP)-clip
HANDOFF_DIR := $(BUILD)/handoff-clip
else ifeq ($(RELEASE),2.0)
HANDOFF_VARIANT := g1250
HANDOFF_SIGNOFF_NAME := $(TOP)_1250
HANDOFF_SDC_NAME := $(TOP)_1250
HANDOFF_LIMITS := signoff/$(TOP)_1250.limits.toml
HANDOFF_DIR := $(BUILD)/handoff-1250
else ifeq ($(RELEASE),3.0)
# Listed misses of this release's hand-off checks take this prefix in
# signoff/pending
HANDOFF_PENDING_PREFIX := compact_
HANDOFF_VARIANT := compact
HANDOFF_SIGNOFF_NAME := $(TOP)_compact
HANDOFF_LIMITS := signoff/$(TOP)_compact.limits.toml
HANDOFF_DIR := $(BUILD)/handoff-compact
HANDOFF_DESIGN := $(TOP)_compact
else ifeq ($(RELEASE),3.1)
# Release 3.1 is release 3.0's layout with the metal-only ECO, and keeps its
# design name, pins and LEF
HANDOFF_PENDING_PREFIX := compact_stall_
HANDOFF_VARIANT := stall
HANDOFF_SIGNOFF_NAME := $(TOP)_compact-stall
HANDOFF_LIMITS := signoff/$(TOP)_compact.limits.toml
HANDOFF_DIR := $(BUILD)/handoff-stall
HANDOFF_DESIGN := $(TOP)_compact
else ifeq ($(RELEASE),4.0)
# Release 4.0 is a drop-in for releases 3.0 and 3.1, with their design name,
# pins and LEF, and its own layout and sign-off
HANDOFF_PENDING_PREFIX := lowpower_
HANDOFF_VARIANT := lowpower
HANDOFF_SIGNOFF_NAME := $(TOP)_lowpower
HANDOFF_LIMITS := signoff/$(TOP)_lowpower.limits.toml
HANDOFF_DIR := $(BUILD)/handoff-lowpower
HANDOFF_DESIGN := $(TOP)_compact
else
$(error RELEASE must be 1.0, 1.1, 2.0, 3.0, 3.1 or 4.0, not $(RELEASE))
endif
HANDOFF_PENDING_PREFIX ?=
# The name of the delivered SDCs, and the corners that get one each. Every
# release gets one SDC per mode and corner. One SDC of each mode for every
# corner, resolved with all of them loaded (HANDOFF_SDC_CORNERS empty), took
# a reference register 1.02 ps off the sign-off's at SS on release 1.0's
# layout from the mended register file (run 039), over the check's 1 ps.
HANDOFF_DESIGN ?= $(TOP)
HANDOFF_SDC_CORNERS ?= SS TT FF
HANDOFF_RESULTS := $(abspath $(FLOW_WORK))/results/asap7/$(TOP)/$(HANDOFF_VARIANT)
HANDOFF_WORK := $(HANDOFF_DIR)/work
HANDOFF_ODB ?= $(HANDOFF_RESULTS)/6_final.odb
HANDOFF_DEF ?= $(HANDOFF_RESULTS)/6_final.def
HANDOFF_GDS ?= $(HANDOFF_RESULTS)/6_final.gds
HANDOFF_CHAINS ?= $(HANDOFF_RESULTS)/chains.txt
HANDOFF_SIGNOFF ?= $(BUILD)/signoff/$(HANDOFF_SIGNOFF_NAME)
HANDOFF_CORNERS := SS TT FF
HANDOFF_MODES := func shift
# The sign-off's SDC procedures, which the delivered SDCs are resolved from
HANDOFF_SIGNOFF_PROCS ?= /opt/signoff/sdc.tcl
HANDOFF_NETLIST_VIEWS := $(addprefix $(HANDOFF_DIR)/$(TOP),.lef .v .pg.v)
# An SDC's stem is its mode, or its mode and corner (func.ss)
handoff_lower = $(subst S,s,$(subst T,t,$(subst F,f,$(1))))
handoff_upper = $(subst s,S,$(subst t,T,$(subst f,F,$(1))))
HANDOFF_SDC_STEMS := $(if $(HANDOFF_SDC_CORNERS),$(foreach mode,$(HANDOFF_MODES),$(foreach corner,$(HANDOFF_SDC_CORNERS),$(mode).$(call handoff_lower,$(corner)))),$(HANDOFF_MODES))
HANDOFF_SDC_PREFIX := $(HANDOFF_DIR)/$(HANDOFF_DESIGN)
HANDOFF_SDCS := $(foreach stem,$(HANDOFF_SDC_STEMS),$(HANDOFF_SDC_PREFIX).$(stem).sdc)
# The corners that a stem's session loads, the corner that its check times,
# and the functional SDC of a corner
handoff_sdc_corners = $(if $(suffix $(1)),$(call handoff_upper,$(patsubst .%,%,$(suffix $(1)))),$(HANDOFF_CORNERS))
handoff_check_corner = $(firstword $(call handoff_sdc_corners,$(1)))
handoff_func_sdc = $(HANDOFF_SDC_PREFIX).func$(if $(HANDOFF_SDC_CORNERS),.$(call handoff_lower,$(1))).sdc
HANDOFF_SPEFS := $(foreach corner,$(HANDOFF_CORNERS),$(HANDOFF_DIR)/$(TOP)_$(corner).spef)
HANDOFF_LIBS := $(foreach corner,$(HANDOFF_CORNERS),$(HANDOFF_DIR)/$(TOP)_$(corner).lib)
HANDOFF_LAYOUT_VIEWS := $(HANDOFF_NETLIST_VIEWS) $(HANDOFF_SDCS)
HANDOFF_CORNER_VIEWS := $(HANDOFF_LIBS) $(HANDOFF_SPEFS)
HANDOFF_SCRIPTS := scripts/handoff_views.tcl scripts/common.tcl
# The router's timer knows the SRAMs as macros only from copies of their views
# with is_macro_cell set, without which its copy of the sign-off's procedures
# counts their clock pins as sinks (scripts/handoff_macro_libs.py). With
# HANDOFF_SDC_TIMER=router the SDCs per corner are resolved with the copies,
# and SDCs for all corners (HANDOFF_SDC_CORNERS empty) without them.
HANDOFF_KIT_MACROS := $(MACRO_LIBS)
HANDOFF_MACRO_DIR := $(if $(HANDOFF_SDC_CORNERS),$(HANDOFF_WORK)/macros)
HANDOFF_MACRO_LIBS := $(if $(HANDOFF_MACRO_DIR),$(patsubst $(KIT_LIB)/%,$(HANDOFF_MACRO_DIR)/%,$(HANDOFF_KIT_MACROS)))
HANDOFF_ENV = HANDOFF_ODB=$(HANDOFF_ODB) HANDOFF_DIR=$(HANDOFF_DIR) HANDOFF_WORK=$(HANDOFF_WORK) HANDOFF_SDC_NAME=$(HANDOFF_SDC_NAME) \
	HANDOFF_CORNERS="$(HANDOFF_CORNERS)" HANDOFF_SIGNOFF_PROCS=$(HANDOFF_SIGNOFF_PROCS) FLOW_HOME=$(FLOW_HOME) THREADS=$(THREADS) \
	HANDOFF_MACRO_LIBS=$(HANDOFF_MACRO_DIR)

# The SDC steps run in OpenROAD, the sign-off's own timer, on the DEF with the
# sign-off's copies of the SEQ libraries, as the sign-off times the layout.
# OpenROAD knows the SRAMs as macros from their LEF. The router's timer
# (HANDOFF_SDC_TIMER=router) puts every func-mode core_clk arrival 0.2 to
# 0.4 ps earlier, from the slew it gives the clock mux output, so it can take
# another register as nearest the mean: 1.49 ps off the sign-off on release
# 4.0 at SS, and 1.04 ps on release 1.0's layout from the mended register
# file (run 039).
HANDOFF_SDC_TIMER ?= openroad
ifeq ($(HANDOFF_SDC_TIMER),openroad)
HANDOFF_SDC_INPUTS = $(HANDOFF_DEF) $(HANDOFF_GATE_SEQ)
handoff_sdc_session = HANDOFF_MACRO_LIBS= HANDOFF_GATE_LIBS=$(HANDOFF_WORK)/liberty HANDOFF_DEF=$(HANDOFF_DEF) \
	$(OPENROAD) -exit -no_splash scripts/handoff_views.tcl > $(1) 2>&1 || { tail -20 $(1); exit 1; }
else
HANDOFF_SDC_INPUTS = $(HANDOFF_MACRO_LIBS)
handoff_sdc_session = $(call pnr_script,scripts/handoff_views.tcl,$(1))
endif

# Checks of the delivered SDCs and Liberty views, in sta and openroad, which
# time the kit's clock gates with the sign-off's copies of its SEQ libraries
# (scripts/handoff_gate_libs.py). Each prints its table and fails over its
# tolerance (ps).
STA ?= sta
HANDOFF_CHECK_DIR := $(HANDOFF_WORK)/checks
HANDOFF_SDC_TOLERANCE ?= 1
HANDOFF_MODEL_TOLERANCE ?= 2
HANDOFF_MODEL_CORNERS ?= $(HANDOFF_CORNERS)
HANDOFF_KIT_SEQ := $(foreach corner,$(HANDOFF_CORNERS),$(foreach vt,L R SL,$(KIT_LIB)/asap7sc7p5t_SEQ_$(vt)VT_$(corner)_nldm_220123.lib))
HANDOFF_GATE_SEQ := $(patsubst $(KIT_LIB)/%,$(HANDOFF_WORK)/liberty/%,$(HANDOFF_KIT_SEQ))
HANDOFF_CHECK_SCRIPTS := scripts/handoff_port_slacks.tcl scripts/common.tcl
# $(call handoff_compare_sdc,CORNER): a per-corner SDC must also name its
# corner and count every budget from the register that the sign-off's
# procedures take at that corner
handoff_compare_sdc = FLOW_HOME=$(FLOW_HOME) $(PYTHON) scripts/handoff_compare_sdc.py --netlist $(HANDOFF_DIR)/$(TOP).v \
	--spef $(HANDOFF_DIR)/$(TOP)_$(1).spef --corner $(1) --work $(HANDOFF_CHECK_DIR) --gate-libs $(HANDOFF_WORK)/liberty \
	--tolerance $(HANDOFF_SDC_TOLERANCE) --sta $(STA) --openroad $(OPENROAD) --sdc-name $(HANDOFF_SDC_NAME) \
	$(if $(HANDOFF_SDC_CORNERS),--per-corner)
HANDOFF_CHECKS := $(foreach stem,$(HANDOFF_SDC_STEMS),$(HANDOFF_CHECK_DIR)/sdc_$(stem).txt) \
	$(foreach corner,$(HANDOFF_MODEL_CORNERS),$(HANDOFF_CHECK_DIR)/model_$(corner).txt)

# The GDS is copied once the sign-off run is found to be of this layout
$(HANDOFF_DIR)/$(TOP).gds: $(HANDOFF_GDS) $(HANDOFF_DIR)/$(TOP)_SS.spef
	@mkdir -p $(@D)
	cp $< $@

$(HANDOFF_DIR)/$(TOP).chains.txt: $(HANDOFF_CHAINS)
	@mkdir -p $(@D)
	cp $< $@

$(HANDOFF_NETLIST_VIEWS) &: $(HANDOFF_ODB) $(HANDOFF_SCRIPTS)
	@mkdir -p $(HANDOFF_WORK)
	$(HANDOFF_ENV) HANDOFF_STEP=layout $(call pnr_script,scripts/handoff_views.tcl,$(HANDOFF_WORK)/layout.log)

# Each corner's SPEF is the one that the sign-off timed: its own extraction of
# the DEF, written by OpenROAD (extract_parasitics with the platform's RC rules
# and the sign-off's via resistances). It is taken only from a run whose report
# gives the DEF and the GDS as they are now and is newer than both, and when its
# nets and pins are those of the delivered netlist. The check runs at every
# call, and the copy is rewritten only when the sign-off's file changes.
HANDOFF_PARASITICS = $(PYTHON) scripts/handoff_parasitics.py --name $(HANDOFF_SIGNOFF_NAME) --def $(HANDOFF_DEF) \
	--gds $(HANDOFF_GDS) --netlist $(HANDOFF_DIR)/$(TOP).v --top $(TOP)

$(HANDOFF_DIR)/$(TOP)_%.spef: $(HANDOFF_DEF) $(HANDOFF_GDS) $(HANDOFF_DIR)/$(TOP).v scripts/handoff_parasitics.py FORCE
	@mkdir -p $(HANDOFF_WORK)
	$(HANDOFF_PARASITICS) --signoff $(HANDOFF_SIGNOFF) --corner $* --out $@ --record $(HANDOFF_WORK)/parasitics_$*.txt

# Each SDC in plain SDC, resolved on the delivered SPEF with its corner alone
# loaded, or every corner for an SDC that serves them all: each command of the
# sign-off's SDC that calls one of its procedures is written as the commands
# that it made. Two more sessions then read the sign-off's SDC with the
# procedures and the delivered one alone, with the same corners, and the
# delivered one must set exactly what the other sets.
$(HANDOFF_SDC_PREFIX).%.sdc: $(HANDOFF_ODB) $(HANDOFF_SPEFS) $(HANDOFF_CONSTRAINTS) $(HANDOFF_SIGNOFF_PROCS) $(HANDOFF_SCRIPTS) \
	    $(HANDOFF_SDC_INPUTS)
	@mkdir -p $(HANDOFF_WORK)
	$(HANDOFF_ENV) HANDOFF_CORNERS="$(call handoff_sdc_corners,$*)" HANDOFF_STEP=constraints HANDOFF_MODE=$(basename $*) \
	    HANDOFF_SDC_FILE=$@ $(call handoff_sdc_session,$(HANDOFF_WORK)/constraints_$*.log)
	$(HANDOFF_ENV) HANDOFF_CORNERS="$(call handoff_sdc_corners,$*)" HANDOFF_STEP=constraints-state HANDOFF_MODE=$(basename $*) \
	    HANDOFF_SDC_FILE=$@ HANDOFF_SDC_FROM=original \
	    $(call handoff_sdc_session,$(HANDOFF_WORK)/constraints_$*_original.log)
	$(HANDOFF_ENV) HANDOFF_CORNERS="$(call handoff_sdc_corners,$*)" HANDOFF_STEP=constraints-state HANDOFF_MODE=$(basename $*) \
	    HANDOFF_SDC_FILE=$@ HANDOFF_SDC_FROM=delivered \
	    $(call handoff_sdc_session,$(HANDOFF_WORK)/constraints_$*_delivered.log)
	grep -h '^handoff: $* ' $(HANDOFF_WORK)/constraints_$*.log $(HANDOFF_WORK)/constraints_$*_delivered.log

# The SDC of each corner's Liberty view: that corner's delivered functional
# one without the input drivers and without the OCV derates on every cell and net.
# Both are kept beside the logs, where the integration notes name them, rather
# than removed as intermediate files.
HANDOFF_VIEW_SDCS := $(foreach corner,$(HANDOFF_CORNERS),$(HANDOFF_WORK)/timing_view_$(corner).sdc $(HANDOFF_WORK)/ocv_derates_$(corner).sdc)
.SECONDARY: $(HANDOFF_VIEW_SDCS)
$(HANDOFF_WORK)/timing_view_%.sdc $(HANDOFF_WORK)/ocv_derates_%.sdc &: $(filter $(HANDOFF_SDC_PREFIX).func%,$(HANDOFF_SDCS)) \
	    $(HANDOFF_SCRIPTS)
	$(HANDOFF_ENV) HANDOFF_STEP=timing-view HANDOFF_CORNER=$* HANDOFF_SDC_FILE=$(call handoff_func_sdc,$*) \
	    $(call pnr_script,scripts/handoff_views.tcl,$(HANDOFF_WORK)/timing_view_$*.log)

# One session for each corner. With several corners loaded, every Liberty
# view would get the slow corner's clock-to-output.
$(HANDOFF_DIR)/$(TOP)_%.lib: $(HANDOFF_ODB) $(HANDOFF_DIR)/$(TOP)_%.spef $(HANDOFF_WORK)/timing_view_%.sdc \
	    $(HANDOFF_WORK)/ocv_derates_%.sdc $(HANDOFF_SIGNOFF_PROCS) $(HANDOFF_SCRIPTS)
	$(HANDOFF_ENV) HANDOFF_STEP=model HANDOFF_CORNER=$* $(call pnr_script,scripts/handoff_views.tcl,$(HANDOFF_WORK)/$*.log)
	grep '^handoff: $* ' $(HANDOFF_WORK)/$*.log

$(HANDOFF_DIR)/pin_order.csv: $(HANDOFF_ODB) scripts/pin_order.tcl
	@mkdir -p $(HANDOFF_WORK)
	PIN_ORDER_ODB=$(HANDOFF_ODB) PIN_ORDER_CSV=$@ $(call pnr_script,scripts/pin_order.tcl,$(HANDOFF_WORK)/pin_order.log)
	tail -1 $(HANDOFF_WORK)/pin_order.log

handoff: $(HANDOFF_DIR)/$(TOP).gds $(HANDOFF_DIR)/$(TOP).chains.txt $(HANDOFF_LAYOUT_VIEWS) $(HANDOFF_CORNER_VIEWS) $(HANDOFF_DIR)/pin_order.csv $(HANDOFF_CHECKS)
	@ls -l $(HANDOFF_DIR)

# The written pin order must pass, and each damaged copy of it must fail with
# its own message: two output bits swapped, and the last line cut short.
PIN_ORDER_CASES := written:pass swapped:'FAIL pin alignment' cut:'FAIL the pin order check could not run'
test-pin-order: $(HANDOFF_DIR)/pin_order.csv
	@cases=$(HANDOFF_WORK)/cases; mkdir -p $$cases; \
	cp $< $$cases/written.csv; \
	sed -e 's/,pt_out_data\[7\],/,swap,/; s/,pt_out_data\[8\],/,pt_out_data[7],/; s/,swap,/,pt_out_data[8],/' $< > $$cases/swapped.csv; \
	head -c -20 $< > $$cases/cut.csv; \
	for entry in $(PIN_ORDER_CASES); do \
	    case=$${entry%%:*}; expected=$${entry#*:}; log=$$cases/$$case.log; \
	    if PIN_ORDER_CSV=$$cases/$$case.csv tclsh scripts/pin_order.tcl > $$log 2>&1; then result=pass; else result=fail; fi; \
	    if [ "$$expected" = pass ]; then \
	        [ $$result = pass ] || { echo "$$case: the check failed a good input"; cat $$log; exit 1; }; \
	        echo "$$case: passed as expected"; \
	    else \
	        [ $$result = fail ] || { echo "$$case: the check passed a bad input"; exit 1; }; \
	        grep -q "^$$expected" $$log || { echo "$$case: no '$$expected' in $$log"; exit 1; }; \
	        echo "$$case: failed as expected"; \
	    fi; \
	done

ifneq ($(HANDOFF_MACRO_DIR),)
$(HANDOFF_MACRO_DIR)/%.lib: $(KIT_LIB)/%.lib scripts/handoff_macro_libs.py
	$(PYTHON) scripts/handoff_macro_libs.py --out $(@D) $<
endif

$(HANDOFF_GATE_SEQ) &: $(HANDOFF_KIT_SEQ) scripts/handoff_gate_libs.py
	$(PYTHON) scripts/handoff_gate_libs.py --out $(HANDOFF_WORK)/liberty $(HANDOFF_KIT_SEQ)

# Port-to-register and register-to-port slacks of each port group with the
# delivered SDC alone (sta), against the sign-off's SDC with its procedures
# (openroad), both on the delivered netlist and SPEF, at the SDC's own corner
# (SS for an SDC that serves every corner)
$(HANDOFF_CHECK_DIR)/sdc_%.txt: $(HANDOFF_SDC_PREFIX).%.sdc $(HANDOFF_DIR)/$(TOP).v $(HANDOFF_SPEFS) \
	    $(HANDOFF_GATE_SEQ) $(HANDOFF_CONSTRAINTS) $(HANDOFF_SIGNOFF_PROCS) scripts/handoff_compare_sdc.py $(HANDOFF_CHECK_SCRIPTS)
	@listed=0; grep -q '^$(HANDOFF_PENDING_PREFIX)handoff_sdc[[:space:]]' signoff/pending 2>/dev/null && listed=1; \
	if $(call handoff_compare_sdc,$(call handoff_check_corner,$*)) --mode $(basename $*) --sdc $< --table $@; then \
	    if [ $$listed = 1 ]; then echo "handoff sdc passed in $*: remove its row from signoff/pending"; exit 1; fi; \
	else \
	    [ $$listed = 1 ] || exit 1; \
	    echo "handoff sdc failed in $*, open in signoff/pending"; cp $@.tmp $@; \
	fi

# One input and one output arc of each port group through the Liberty view,
# against flat timing on the netlist and SPEF with the view's derates. A miss
# is open when signoff/pending lists handoff_models (with the release's
# prefix), as for the own checks of make signoff, and the log then stands for
# the table. The SDC comparison above follows the same rule (handoff_sdc).
$(HANDOFF_CHECK_DIR)/model_%.txt: $(HANDOFF_DIR)/$(TOP)_%.lib $(HANDOFF_DIR)/$(TOP).v $(HANDOFF_DIR)/$(TOP)_%.spef \
	    $(HANDOFF_WORK)/timing_view_%.sdc $(HANDOFF_GATE_SEQ) scripts/handoff_check_models.py $(HANDOFF_CHECK_SCRIPTS)
	@log=$(HANDOFF_CHECK_DIR)/model_$*.log; \
	listed=0; grep -q '^$(HANDOFF_PENDING_PREFIX)handoff_models[[:space:]]' signoff/pending 2>/dev/null && listed=1; \
	if FLOW_HOME=$(FLOW_HOME) $(PYTHON) scripts/handoff_check_models.py --corner $* --lib $< --netlist $(HANDOFF_DIR)/$(TOP).v \
	    --spef $(HANDOFF_DIR)/$(TOP)_$*.spef --timing-view $(HANDOFF_WORK)/timing_view_$*.sdc --work $(HANDOFF_CHECK_DIR) \
	    --gate-libs $(HANDOFF_WORK)/liberty --tolerance $(HANDOFF_MODEL_TOLERANCE) --sta $(STA) --table $@ > $$log 2>&1; then \
	    cat $$log; \
	    if [ $$listed = 1 ]; then echo "handoff models passed at $*: remove its row from signoff/pending"; exit 1; fi; \
	else \
	    cat $$log; \
	    [ $$listed = 1 ] || exit 1; \
	    echo "handoff models failed at $*, open in signoff/pending"; cp $$log $@; \
	fi

# Each case edits a copy of a delivered SDC with its sed script, and the
# comparison, against the reference slacks of the run above, must fail with
# the line that the case names. A case is checked at its '# corner:' (SS by
# default) and edits the SDC of its '# from:' corner (its own by default),
# which a release with one SDC for every corner cannot do.
test-handoff-sdc: $(foreach stem,$(HANDOFF_SDC_STEMS),$(HANDOFF_CHECK_DIR)/sdc_$(stem).txt)
	@mkdir -p $(HANDOFF_CHECK_DIR)/cases
	@for case in tests/cases/handoff/*.sed; do \
	    name=$$(basename $$case .sed); \
	    mode=$$(sed -n 's/^# mode: //p' $$case); \
	    expected=$$(sed -n 's/^# expect: //p' $$case); \
	    [ -n "$$mode" ] && [ -n "$$expected" ] || { echo "$$name: no '# mode:' or '# expect:' line"; exit 1; }; \
	    corner=$$(sed -n 's/^# corner: //p' $$case); corner=$${corner:-SS}; \
	    from=$$(sed -n 's/^# from: //p' $$case); from=$${from:-$$corner}; \
	    if [ -n "$(HANDOFF_SDC_CORNERS)" ]; then \
	        sdc=$(HANDOFF_SDC_PREFIX).$$mode.$${corner,,}.sdc; source=$(HANDOFF_SDC_PREFIX).$$mode.$${from,,}.sdc; \
	    elif [ $$from = $$corner ]; then \
	        sdc=$(HANDOFF_SDC_PREFIX).$$mode.sdc; source=$$sdc; \
	    else \
	        echo "$$name: not run, since release $(RELEASE) delivers one SDC for every corner"; continue; \
	    fi; \
	    [ -f $$sdc ] && [ -f $$source ] || { echo "$$name: no $$sdc or $$source"; exit 1; }; \
	    damaged=$(HANDOFF_CHECK_DIR)/cases/$$name.sdc; log=$(HANDOFF_CHECK_DIR)/cases/$$name.log; \
	    sed -f $$case $$source > $$damaged; \
	    ! cmp -s $$damaged $$sdc || { echo "$$name: the case changes nothing in the SDC"; exit 1; }; \
	    if $(call handoff_compare_sdc,$$corner) --mode $$mode --sdc $$damaged --name case_$$name \
	        --reference $(HANDOFF_CHECK_DIR)/sdc_$${mode}_$${corner}.reference.tsv > $$log 2>&1; then \
	        echo "$$name: the comparison passed a bad input"; exit 1; \
	    fi; \
	    grep -Eq "^$$expected" $$log || { echo "$$name: no line '$$expected' in $$log"; exit 1; }; \
	    echo "$$name: failed as expected: $$(grep -E "^$$expected" $$log | head -1)"; \
	done

# Each case damages a copy of the sign-off run (its report, and a link to its SS
# parasitics or a changed copy of them), and the SPEF must be refused with the
# line that the case names. The undamaged copy must be taken.
test-handoff-spef: $(HANDOFF_DEF) $(HANDOFF_GDS) $(HANDOFF_DIR)/$(TOP).v
	@cases=$(HANDOFF_CHECK_DIR)/parasitics_cases; mkdir -p $$cases; \
	for case in signed tests/cases/handoff/parasitics/*.sh; do \
	    name=$$(basename $$case .sh); run=$$cases/$$name; log=$$cases/$$name.log; \
	    rm -rf $$run; mkdir -p $$run/parasitics; \
	    cp -p $(HANDOFF_SIGNOFF)/report.json $$run/; \
	    ln -s $(abspath $(HANDOFF_SIGNOFF))/parasitics/SS.spef $$run/parasitics/SS.spef; \
	    expected=; \
	    if [ $$name != signed ]; then \
	        expected=$$(sed -n 's/^# expect: //p' $$case); \
	        [ -n "$$expected" ] || { echo "$$name: no '# expect:' line"; exit 1; }; \
	        (cd $$run && LAYOUT_DEF=$(HANDOFF_DEF) bash $(abspath $$case)) || { echo "$$name: the case did not run"; exit 1; }; \
	    fi; \
	    if $(HANDOFF_PARASITICS) --signoff $$run --corner SS --out $$run/out.spef --record $$run/record.txt > $$log 2>&1; then \
	        rm -f $$run/out.spef; \
	        [ -z "$$expected" ] || { echo "$$name: the SPEF of a bad run was taken"; exit 1; }; \
	        echo "$$name: taken as expected"; \
	    else \
	        [ -n "$$expected" ] || { echo "$$name: the SPEF of the sign-off run was refused"; cat $$log; exit 1; }; \
	        grep -Eq "^$$expected" $$log || { echo "$$name: no line '$$expected' in $$log"; exit 1; }; \
	        echo "$$name: refused as expected: $$(grep -E "^$$expected" $$log | head -1)"; \
	    fi; \
	done

# Per-region clock reports of the hand-off

.PHONY: clock-reports test-clock-report

CLOCK_REPORTS := $(HANDOFF_DIR)/$(TOP).clock_SS.txt $(HANDOFF_DIR)/$(TOP).clock_FF.txt
CLOCK_REPORT_ENV = FLOW_HOME=$(FLOW_HOME) ODB=$(HANDOFF_ODB) SDC=constraints/$(HANDOFF_SDC_NAME).func.sdc REPORT_ONLY=1

# The script of check-clock-targets writes the report and judges nothing, one
# session for each corner, on the delivered SPEF of that corner.
$(HANDOFF_DIR)/$(TOP).clock_%.txt: $(HANDOFF_ODB) $(HANDOFF_DIR)/$(TOP)_%.spef $(HANDOFF_CONSTRAINTS) scripts/check_clock_targets.tcl \
	scripts/common.tcl
	@mkdir -p $(HANDOFF_WORK)
	$(CLOCK_REPORT_ENV) SPEF=$(HANDOFF_DIR)/$(TOP)_$*.spef CORNER=$$(echo $* | tr A-Z a-z) REPORT=$@ \
	    $(call pnr_script,scripts/check_clock_targets.tcl,$(HANDOFF_WORK)/clock_$*.log)
	tail -1 $(HANDOFF_WORK)/clock_$*.log

clock-reports: $(CLOCK_REPORTS)

handoff: $(CLOCK_REPORTS)

# Each case must stop the report with its own message and leave no report.
test-clock-report: $(HANDOFF_ODB) $(HANDOFF_DIR)/$(TOP)_SS.spef
	@cases=$(HANDOFF_WORK)/clock_cases; mkdir -p $$cases; \
	for case in tests/cases/clock_report/*.tcl; do \
	    name=$$(basename $$case .tcl); \
	    expected=$$(sed -n 's/^# expect: //p' $$case); \
	    [ -n "$$expected" ] || { echo "$$name: no '# expect:' line"; exit 1; }; \
	    spef=$(HANDOFF_DIR)/$(TOP)_SS.spef; \
	    if grep -q '^# spef: missing' $$case; then spef=$$cases/$$name.spef; fi; \
	    log=$$cases/$$name.log; report=$$cases/$$name.txt; rm -f $$report; \
	    if $(CLOCK_REPORT_ENV) SPEF=$$spef CORNER=ss REPORT=$$report CHECK_DAMAGE=$$case \
	        $(PNR_EXE) -exit -no_splash scripts/check_clock_targets.tcl > $$log 2>&1; then \
	        echo "$$name: the report was made from a bad input"; exit 1; \
	    fi; \
	    grep -q "^FAIL $$expected" $$log || { echo "$$name: no 'FAIL $$expected' in $$log"; exit 1; }; \
	    [ ! -e $$report ] || { echo "$$name: $$report was left behind"; exit 1; }; \
	    echo "$$name: failed as expected"; \
	done

# Scan shift and four-state reset simulations

.PHONY: scan-shift test-scan-shift xcheck test-xcheck

CELL_MODELS := $(PLATFORM_DIR)/verilog/stdcell
MACRO_MODELS := $(sort $(wildcard rtl/macros/*.v))
SIM_MODEL_ARGS = --kit-models $(CELL_MODELS) --macro-models $(MACRO_MODELS) --simulator "$(SIM_RUN)"

SCAN_DIR := $(GRADE_BUILD)/scan
SCAN_NETLIST ?= $(PLACED_NETLIST)
SCAN_CHAINS ?= $(FLOW_RESULTS)/chains.txt
SCAN_SHIFT = $(PYTHON) tests/scan/run_scan_shift.py --netlist $(SCAN_NETLIST) --chains $(SCAN_CHAINS) \
	$(SIM_MODEL_ARGS) --out $(SCAN_DIR)

scan-shift: $(SCAN_NETLIST)
	$(SCAN_SHIFT)

# Each case damages the chain list or the netlist, and the run must fail with
# the line that the case names.
test-scan-shift: $(SCAN_NETLIST)
	@mkdir -p $(SCAN_DIR)
	@for case in tests/cases/scan/*.txt; do \
	    name=$$(basename $$case .txt); \
	    expected=$$(sed -n 's/^# expect: //p' $$case); \
	    [ -n "$$expected" ] || { echo "$$name: no '# expect:' line"; exit 1; }; \
	    log=$(SCAN_DIR)/$$name.log; \
	    if $(SCAN_SHIFT) --case $$case > $$log 2>&1; then \
	        echo "$$name: the scan shift passed a bad input"; exit 1; \
	    fi; \
	    grep -Eq "^$$expected$$" $$log || { echo "$$name: no line '$$expected' in $$log"; exit 1; }; \
	    echo "$$name: failed as expected"; \
	done

XCHECK_DIR := $(GRADE_BUILD)/xcheck
XCHECK_SEEDS ?= 1 2 3
XCHECK_DESIGN ?= $(GRADE_DESIGN)
XCHECK_NETLIST ?= $(SYNTH_NETLIST)
XCHECK_PLUSARGS ?=
XCHECK = $(PYTHON) tests/xcheck/run_xcheck.py $(SIM_MODEL_ARGS) --design $(XCHECK_DESIGN) --out $(XCHECK_DIR) $(XCHECK_PLUSARGS)

# The RTL and the synthesized netlist start from unknown state, and the RTL
# once more from random state for each seed.
xcheck: $(XCHECK_NETLIST)
	status=0; \
	$(XCHECK) || status=1; \
	$(XCHECK) --netlist $(XCHECK_NETLIST) || status=1; \
	for seed in $(XCHECK_SEEDS); do \
	    SIM_SEED=$$seed SIM_RANDOM_START=$(TOP) $(XCHECK) --name random$$seed || status=1; \
	done; \
	exit $$status

test-xcheck:
	@mkdir -p $(XCHECK_DIR)
	@for case in tests/cases/xcheck/*.txt; do \
	    name=$$(basename $$case .txt); \
	    expected=$$(sed -n 's/^# expect: //p' $$case); \
	    [ -n "$$expected" ] || { echo "$$name: no '# expect:' line"; exit 1; }; \
	    log=$(XCHECK_DIR)/$$name.log; \
	    if $(XCHECK) --case $$case > $$log 2>&1; then \
	        echo "$$name: the reset run passed a bad input"; exit 1; \
	    fi; \
	    grep -Eq "^$$expected$$" $$log || { echo "$$name: no line '$$expected' in $$log"; exit 1; }; \
	    echo "$$name: failed as expected"; \
	done

# Grade 1250 reset alignment
# At exactly 800 ps no lb_clk edge falls 0.3 ns after a core_clk edge, so the
# boundary and chip end resets of the grade's bench must fail there with their
# alignment message, and pass at the bench's 799 ps. A run's own +period_ns
# comes ahead of the 0.889 that tb/run.sh appends, and the bench takes the first.
.PHONY: test-g1250-alignment
G1250_ALIGNMENT_DIR := $(abspath $(G1250_DIR)/bench-alignment)

test-g1250-alignment: $(G1250_DESIGN)
	@mkdir -p $(G1250_ALIGNMENT_DIR); rm -f $(G1250_ALIGNMENT_DIR)/*.log
	@BENCH_BUILD=$(G1250_ALIGNMENT_DIR) $(G1250_DIR)/tb/run.sh \
	    "+test=boundary +period_ns=0.8" "+test=lbreset +period_ns=0.8" \
	    "+test=boundary +period_ns=0.799" "+test=lbreset +period_ns=0.799" || true
	@status=0; \
	for run in boundary:0.8 lbreset:0.8 boundary:0.799 lbreset:0.799; do \
	    test=$${run%%:*}; period=$${run#*:}; \
	    search="boundary reset alignment search"; \
	    [ $$test = boundary ] || search="chip end reset alignment search"; \
	    log=$(G1250_ALIGNMENT_DIR)/test_$${test}_period_ns_$$period.log; \
	    verdict=$$(grep -E '^BENCH (PASS|FAIL)' $$log 2>/dev/null | tail -1 || true); \
	    if [ ! -s $$log ]; then echo "$$test at $$period ns: the bench did not run"; status=1; \
	    elif ! grep -q "^INFO test $$test, seed 1, core_clk period $$(printf %.3f $$period) ns" $$log; then \
	        echo "$$test at $$period ns: the bench did not run at $$period ns"; status=1; \
	    elif [ $$period = 0.8 ]; then \
	        if [ "$${verdict%% (*}" != "BENCH FAIL" ]; then echo "$$test at 0.8 ns: '$${verdict:-no verdict}', not a failure"; status=1; \
	        elif ! grep -q "$$search: none of 2000" $$log; then echo "$$test at 0.8 ns: no '$$search' in $$log"; status=1; \
	        else echo "$$test at 0.8 ns: failed as expected: $$(grep -m1 "$$search" $$log)"; fi; \
	    elif [ "$$verdict" != "BENCH PASS" ] || grep -q '%Error' $$log; then \
	        echo "$$test at $$period ns: '$${verdict:-no verdict}', see $$log"; status=1; \
	    else echo "$$test at $$period ns: passed"; fi; \
	done; \
	exit $$status

# Power report
# Power by class of cell and the SLVT cells by unit, from the sign-off run of
# the release that RELEASE names, as for the hand-off (make power-report
# RELEASE=2.0 for the 1.25 GHz grade)
.PHONY: power-report
POWER_DIR ?= $(HANDOFF_DIR)/power

power-report:
	@mkdir -p $(POWER_DIR)
	ODB=$(HANDOFF_ODB) CLOCK_NETWORK=$(POWER_DIR)/clock_network.txt \
	    $(call pnr_script,scripts/clock_network.tcl,$(POWER_DIR)/clock_network.log)
	tail -1 $(POWER_DIR)/clock_network.log
	$(PYTHON) scripts/power_report.py --signoff $(HANDOFF_SIGNOFF) --clock-network $(POWER_DIR)/clock_network.txt \
	    --def $(HANDOFF_DEF) --limits $(HANDOFF_LIMITS) --title "release $(RELEASE) ($(HANDOFF_VARIANT))" \
	    --out $(POWER_DIR)/power_report.txt

# Leaf clock gates
# Release 4.0's damaged layouts, on the layout that CHECK_ODB and CHECK_SPEF
# name. Each case must make the check fail with the message that it names. On
# a layout without leaf gates (release 3.1's, say) a case puts one in first.
.PHONY: test-own-checks-lowpower
test-own-checks-lowpower: $(CHECK_ODB) $(CHECK_SPEF)
	@mkdir -p $(CHECK_DIR)/cases_lowpower
	@for case in tests/cases/layout_checks_lowpower/*.tcl; do \
	    name=$$(basename $$case .tcl); \
	    script=$$(sed -n 's/^# check: //p' $$case); \
	    expected=$$(sed -n 's/^# expect: //p' $$case); \
	    corner=$$(sed -n 's/^# corner: //p' $$case); \
	    [ -n "$$script" ] && [ -n "$$expected" ] || { echo "$$name: no '# check:' or '# expect:' line"; exit 1; }; \
	    log=$(CHECK_DIR)/cases_lowpower/$$name.log; \
	    if $(CLOCK_CHECK_ENV) CORNER=$${corner:-ss} REPORT=$(CHECK_DIR)/cases_lowpower/$$name.txt CHECK_DAMAGE=$$case \
	        $(PNR_EXE) -exit -no_splash scripts/$$script > $$log 2>&1; then \
	        echo "$$name: the check passed a bad input"; exit 1; \
	    fi; \
	    grep -q "^FAIL $$expected" $$log || { echo "$$name: no 'FAIL $$expected' in $$log"; exit 1; }; \
	    echo "$$name: failed as expected"; \
	done

# Power and hold buffer census
# Power by group from a sign-off run, with the estimates of release 4.0's
# changes, and the hold buffers by the endpoint they protect, from the final
# database that the run signed off (make power-census RELEASE=3.1, or
# CENSUS_SIGNOFF and CENSUS_RESULTS for a run that RELEASE does not name).
# Release 3.1's layout is an ECO of release 3.0's, so the databases of the
# earlier flow stages, which date the hold buffers, are release 3.0's.
.PHONY: power-census test-power-census
CENSUS_DIR ?= $(BUILD)/census
CENSUS_OUT ?= $(CENSUS_DIR)/out
CENSUS_SIGNOFF ?= $(HANDOFF_SIGNOFF)
CENSUS_RESULTS ?= $(HANDOFF_RESULTS)
CENSUS_LIMITS ?= $(HANDOFF_LIMITS)
CENSUS_GOAL_LIMITS ?= signoff/$(TOP)_lowpower.limits.toml
CENSUS_STAGE_RESULTS ?= $(if $(filter 3.1,$(RELEASE)),$(dir $(HANDOFF_RESULTS))compact,$(CENSUS_RESULTS))
CENSUS_TAGS := func.FF func.SS shift.FF shift.SS
CENSUS_ARGUMENTS = --signoff $(CENSUS_SIGNOFF) --def $(CENSUS_RESULTS)/6_final.def --limits $(CENSUS_LIMITS) \
	--goal-limits $(CENSUS_GOAL_LIMITS) --clock-network $(CENSUS_DIR)/power/clock_network.txt \
	--flow-config flow/config.mk --clocks-sdc constraints/functional_clocks.sdc

power-census:
	@rm -rf $(CENSUS_DIR)/walk $(CENSUS_DIR)/timing
	@mkdir -p $(CENSUS_DIR)/power $(CENSUS_DIR)/walk $(CENSUS_DIR)/timing $(CENSUS_OUT)
	ODB=$(CENSUS_RESULTS)/6_final.odb CLOCK_NETWORK=$(CENSUS_DIR)/power/clock_network.txt \
	    $(call pnr_script,scripts/clock_network.tcl,$(CENSUS_DIR)/power/clock_network.log)
	ODB=$(CENSUS_RESULTS)/6_final.odb CENSUS_DIR=$(CENSUS_DIR)/walk \
	    $(call pnr_script,scripts/power_census.tcl,$(CENSUS_DIR)/walk/walk.log)
	@for tag in $(CENSUS_TAGS); do \
	    echo "timing $$tag"; \
	    MODE=$${tag%.*} CORNER=$${tag#*.} THREADS=$(THREADS) ODB=$(CENSUS_RESULTS)/6_final.odb \
	    SPEF=$(CENSUS_RESULTS)/6_final.spef CLOCK_CELLS=$(CENSUS_DIR)/walk/clock_cells.tsv CENSUS_DIR=$(CENSUS_DIR)/timing \
	        $(call pnr_script,scripts/hold_census.tcl,$(CENSUS_DIR)/timing/$$tag.log); \
	done
	@stages=""; \
	for stage in CTS:4_cts:placement "global route:5_1_grt:global_routing"; do \
	    label=$${stage%%:*}; rest=$${stage#*:}; odb=$(CENSUS_STAGE_RESULTS)/$${rest%%:*}.odb; \
	    [ -f $$odb ] || { echo "no $$odb, so the hold buffers are not dated by stage"; continue; }; \
	    echo "timing $$label"; \
	    TAG=$${rest%%:*}.func.FF MODE=func CORNER=FF ESTIMATE=$${rest#*:} SPEF= THREADS=$(THREADS) ODB=$$odb \
	    CLOCK_CELLS=$(CENSUS_DIR)/walk/clock_cells.tsv CENSUS_DIR=$(CENSUS_DIR)/timing \
	        $(call pnr_script,scripts/hold_census.tcl,$(CENSUS_DIR)/timing/$${rest%%:*}.log); \
	done
	@set --; for stage in 4_cts:CTS "5_1_grt:global route"; do \
	    delays=$(CENSUS_DIR)/timing/delays.$${stage%%:*}.func.FF.tsv; \
	    [ ! -f $$delays ] || set -- "$$@" --stage "$${stage#*:}=$$delays"; \
	done; \
	$(PYTHON) scripts/power_census.py $(CENSUS_ARGUMENTS) --walk $(CENSUS_DIR)/walk --timing $(CENSUS_DIR)/timing "$$@" \
	    --title "release $(RELEASE) ($(notdir $(CENSUS_RESULTS)))" --out $(CENSUS_OUT) > $(CENSUS_DIR)/power_census.log \
	    || { cat $(CENSUS_DIR)/power_census.log; exit 1; }
	tail -6 $(CENSUS_OUT)/power_estimates.txt

# Each case damages a copy of the run or of the database walk, and the census
# must stop with its own message.
CENSUS_CASES := no_activity:"activity.tcl does not exist" \
	hold_buffer_missing:"hold buffers are in the power table or the database walk alone" \
	sram_pin_missing:"is not a clock sink of the database"

test-power-census:
	@test -f $(CENSUS_DIR)/walk/hold.tsv || { echo "run make power-census first"; exit 1; }
	@for case in $(CENSUS_CASES); do \
	    name=$${case%%:*}; expected=$${case#*:}; tree=$(CENSUS_DIR)/damaged/$$name; \
	    rm -rf $$tree; mkdir -p $$tree/run $$tree/walk; \
	    for entry in $(abspath $(CENSUS_SIGNOFF))/*; do ln -s $$entry $$tree/run/; done; \
	    cp $(CENSUS_DIR)/walk/*.tsv $$tree/walk/; \
	    case $$name in \
	        no_activity) rm $$tree/run/activity ;; \
	        hold_buffer_missing) sed -i '2d' $$tree/walk/hold.tsv ;; \
	        sram_pin_missing) sed -i '/u_acc_tone2\.u_macro\/rclk/d' $$tree/walk/sinks.tsv ;; \
	    esac; \
	    if $(PYTHON) scripts/power_census.py $(subst --signoff $(CENSUS_SIGNOFF),--signoff $$tree/run,$(CENSUS_ARGUMENTS)) \
	        --walk $$tree/walk --timing $(CENSUS_DIR)/timing --out $$tree/out > $$tree/log 2>&1; then \
	        echo "$$name: the census passed a bad input"; exit 1; \
	    fi; \
	    grep -q "^FAIL power census: .*$$expected" $$tree/log || { echo "$$name: no '$$expected' in $$tree/log"; cat $$tree/log; exit 1; }; \
	    echo "$$name: failed as expected: $$(cat $$tree/log)"; \
	done

# Release 4.0's leaf gates
# The copy's bench with its gating probe judges each accumulator SRAM port's
# clock and the held result's gate edge by edge. It must pass on the copy's RTL
# and fail on each damaged copy under tests/cases/lowpower_gating with the
# message that the case names. The four regional gating cases must still fail.
# LOWPOWER_PROBE_CASES and LOWPOWER_GATING_CASES may name a folder with some of
# the cases, to build fewer benches at once.
.PHONY: test-lowpower-probe test-gating-lowpower
LOWPOWER_PROBE_DIR ?= $(abspath $(LOWPOWER_DIR)/probe)
LOWPOWER_PROBE_CASES ?= tests/cases/lowpower_gating
LOWPOWER_PROBE_RUNS := +test=workload +test=single +test=lbreset +test=boundary
LOWPOWER_GATING_DIR ?= $(abspath $(LOWPOWER_DIR)/gating)
LOWPOWER_GATING_CASES ?= tests/cases/gating

test-lowpower-probe: $(LOWPOWER_DESIGN)
	$(call damaged_copies,$(LOWPOWER_DIR),$(LOWPOWER_PROBE_DIR),$(LOWPOWER_PROBE_CASES),$(LOWPOWER_PROBE_RUNS))

test-gating-lowpower: $(LOWPOWER_DESIGN)
	$(call damaged_copies,$(LOWPOWER_DIR),$(LOWPOWER_GATING_DIR),$(LOWPOWER_GATING_CASES),)
