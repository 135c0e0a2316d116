# channel_estimator: synthesis to GDS through ORFS, hand-off views and sign-off

SHELL := /bin/bash
VARIANT ?= base
FLOW_ARGS ?=
LANES ?= 10
NUM_CORES := 10

WORK := $(CURDIR)/build/flow
RESULTS := $(WORK)/results/sky130hd/channel_estimator/$(VARIANT)
LOGS := $(WORK)/logs/sky130hd/channel_estimator/$(VARIANT)
MACROS := $(WORK)/macros
ORFS := $(MAKE) --no-print-directory -f $(FLOW_HOME)/Makefile DESIGN_CONFIG=$(CURDIR)/flow/config.mk \
  WORK_HOME=$(WORK) FLOW_VARIANT=$(VARIANT) NUM_CORES=$(NUM_CORES) LANES=$(LANES) MACRO_DIR=$(MACROS) \
  KLAYOUT_TECH_FILE=$(MACROS)/sky130hd.lyt FILL_CONFIG=$(MACROS)/fill.json $(FLOW_ARGS)
OPENROAD := openroad -no_init -no_splash -exit
SRAM_MACROS := sky130_sram_2kbyte_1rw1r_32x512_8 sky130_sram_1kbyte_1rw1r_32x256_8 sky130_sram_1kbyte_1rw1r_8x1024_8
SRAM_DIR := $(PDK_ROOT)/sky130A/libs.ref/sky130_sram_macros

# Synthesis reads the design file's top, file list and clocks. Its bench list is left out of
# the stamp, so that a new bench case does not start the flow again.
DESIGN_KEYS = <(python3 -c "import json, sys; design = json.load(open(sys.argv[1])); \
  print(json.dumps({key: design.get(key) for key in ('top', 'files', 'inc', 'clocks', 'reset', 'macros')}))" $(1))
RTL := $(wildcard rtl/*.sv) $(call DESIGN_KEYS,design.json)
SDC := constraints/channel_estimator.sdc
FLOORPLAN_SCRIPTS := flow/plan.tcl flow/objects.tcl flow/kept_nets.tcl flow/pins.tcl flow/floorplan.tcl flow/tapcell.tcl \
  flow/pdn.tcl flow/scan_swap.tcl
PLACE_SCRIPTS := flow/place.tcl flow/spares.tcl flow/scan_stitch.tcl flow/placement_rules.tcl

.PHONY: all macros synth floorplan place cts grt route eco final signoff early check power-sources pictures cell-counts ci clean

all: final

# Run-time SRAM views
# The LEF pins get an antenna gate area so that the router protects the nets into them,
# and the Liberty loses the 0.04 ns slew limit that the SDC replaces with its own.
macros: $(foreach macro,$(SRAM_MACROS),$(MACROS)/$(macro).lef $(MACROS)/$(macro).lib) \
  $(MACROS)/sky130hd.lyt $(MACROS)/fill.json

$(MACROS)/%.lef: $(SRAM_DIR)/lef/%.lef
	mkdir -p $(MACROS)
	sed -e 's/^VERSION 5.4 ;/VERSION 5.7 ;/' -e '/DIRECTION INPUT ;/a\      ANTENNAGATEAREA 0.06 ;' $< > $@

# The stock layer map has no entry for the fill of the metal layers, so KLayout put it on
# layers of its own. The copy maps it to the kit's fill datatype 28 on each metal's mask
# layer. Fill stops at met4, because met5 belongs to the chip grid.
PLATFORM_DIR := $(FLOW_HOME)/platforms/sky130hd
FILL_LAYERS := 'met1.FILL : 36/28';'met2.FILL : 41/28';'met3.FILL : 34/28';'met4.FILL : 51/28';'met5.FILL : 59/28'

$(MACROS)/sky130hd.lyt: $(PLATFORM_DIR)/sky130hd.lyt
	mkdir -p $(MACROS)
	sed -e "s|<layer-map>layer_map('areaid.analog|<layer-map>layer_map($(FILL_LAYERS);'areaid.analog|" $< > $@
	grep -q "met4.FILL : 51/28" $@

$(MACROS)/fill.json: $(PLATFORM_DIR)/fill.json
	mkdir -p $(MACROS)
	python3 -c "import json, sys; rules = json.load(open(sys.argv[1])); del rules['layers']['met5']; json.dump(rules, open(sys.argv[2], 'w'), indent=1)" $< $@

$(MACROS)/%.lib: $(SRAM_DIR)/lib/%_TT_1p8V_25C.lib
	mkdir -p $(MACROS)
	sed -e '/max_transition *: *0\.04 *;/d' $< > $@

# Stage inputs by content
# A stage is redone when the content of its inputs changes. Dates are not used, because a
# new checkout dates every file anew while build/ can be kept. A stamp seen for the first
# time beside existing results is dated 1970, so it starts nothing by itself.
STAMPS := $(WORK)/stamps/$(VARIANT)

define content_stamp
$(STAMPS)/$(1): FORCE
	@mkdir -p $(STAMPS)
	@{ echo LANES=$(LANES)$(if $(FLOW_ARGS), $(FLOW_ARGS)); cat $(2); } | sha1sum > $$@.new
	@if [ ! -e $$@ ]; then mv $$@.new $$@; touch -d @0 $$@; \
	  elif cmp -s $$@.new $$@; then rm $$@.new; else mv $$@.new $$@; fi
endef

$(eval $(call content_stamp,synth,$(RTL) $(SDC) flow/config.mk flow/canonicalize.tcl))
$(eval $(call content_stamp,floorplan,$(FLOORPLAN_SCRIPTS)))
$(eval $(call content_stamp,place,$(PLACE_SCRIPTS)))
$(eval $(call content_stamp,cts,flow/cts_prepare.tcl flow/sram_buffers.tcl flow/cts.tcl flow/clock_balance.tcl flow/placement_rules.tcl))
$(eval $(call content_stamp,grt,flow/route.tcl flow/antenna.tcl))
$(eval $(call content_stamp,eco,flow/eco_extract.tcl flow/eco_repair.tcl flow/eco_antenna.tcl flow/route.tcl flow/guides.tcl))
$(eval $(call content_stamp,slew,flow/eco_slew.tcl flow/eco_extract.tcl flow/route.tcl))
$(eval $(call content_stamp,antenna,flow/eco_antenna_gate.tcl flow/route.tcl))
$(eval $(call content_stamp,final,flow/final_supplies.tcl))

FORCE:

# Stages
synth: $(RESULTS)/1_synth.odb

$(RESULTS)/1_synth.odb: $(STAMPS)/synth | macros
	$(ORFS) do-yosys-canonicalize do-yosys do-1_synth
	$(ORFS) do-synth-report

floorplan: $(RESULTS)/2_floorplan.odb

$(RESULTS)/2_floorplan.odb: $(RESULTS)/1_synth.odb $(STAMPS)/floorplan
	$(ORFS) do-floorplan

place: $(RESULTS)/3_place.odb

$(RESULTS)/3_place.odb: $(RESULTS)/2_floorplan.odb $(STAMPS)/place
	$(ORFS) do-place

# Global placement alone, for the test command
$(RESULTS)/3_3_place_gp.odb: $(RESULTS)/2_floorplan.odb $(STAMPS)/place
	$(ORFS) do-3_1_place_gp_skip_io do-3_2_place_iop do-3_3_place_gp

cts: $(RESULTS)/4_cts.odb

$(RESULTS)/4_cts.odb: $(RESULTS)/3_place.odb $(STAMPS)/cts
	$(ORFS) do-cts

# Global and detailed routing are separate targets, so that overflow and timing are
# judged before the long detailed route starts.
grt: $(RESULTS)/5_1_grt.odb

$(RESULTS)/5_1_grt.odb: $(RESULTS)/4_cts.odb $(STAMPS)/grt
	$(ORFS) do-5_1_grt

route: $(RESULTS)/5_3_fillcell.odb

$(RESULTS)/5_3_fillcell.odb: $(RESULTS)/5_1_grt.odb
	$(ORFS) do-5_2_route do-5_3_fillcell

# Repair against the extracted routed wires: slew, load, the last timing misses and antennas
eco: $(RESULTS)/5_route.odb

$(RESULTS)/5_4_eco.odb: $(RESULTS)/5_3_fillcell.odb $(STAMPS)/eco
	$(ORFS) RUN_SCRIPT=$(CURDIR)/flow/eco_extract.tcl RUN_LOG_NAME_STEM=5_4_eco_before \
	  ECO_DATABASE=5_3_fillcell.odb ECO_SPEF=5_4_eco_before.spef run
	$(ORFS) RUN_SCRIPT=$(CURDIR)/flow/eco_repair.tcl RUN_LOG_NAME_STEM=5_4_eco run
	$(ORFS) RUN_SCRIPT=$(CURDIR)/flow/eco_antenna.tcl RUN_LOG_NAME_STEM=5_4_eco_antenna run
	$(ORFS) RUN_SCRIPT=$(CURDIR)/flow/eco_extract.tcl RUN_LOG_NAME_STEM=5_4_eco_after \
	  ECO_DATABASE=5_4_eco.odb ECO_SPEF=5_4_eco_after.spef run

# Stronger drivers where the extracted slew comes within 20% of the limit
$(RESULTS)/5_5_slew.odb: $(RESULTS)/5_4_eco.odb $(STAMPS)/slew
	$(ORFS) RUN_SCRIPT=$(CURDIR)/flow/eco_slew.tcl RUN_LOG_NAME_STEM=5_5_slew run
	$(ORFS) RUN_SCRIPT=$(CURDIR)/flow/eco_extract.tcl RUN_LOG_NAME_STEM=5_5_slew_after \
	  ECO_DATABASE=5_5_slew.odb ECO_SPEF=5_5_slew_after.spef run

# A buffer beside each gate still over the antenna ratio
$(RESULTS)/5_route.odb: $(RESULTS)/5_5_slew.odb $(STAMPS)/antenna
	$(ORFS) RUN_SCRIPT=$(CURDIR)/flow/eco_antenna_gate.tcl RUN_LOG_NAME_STEM=5_6_antenna run
	cp $(RESULTS)/5_6_antenna.odb $@
	$(ORFS) do-5_route.sdc

final: $(RESULTS)/6_final.gds

$(RESULTS)/6_final.gds: $(RESULTS)/5_route.odb $(STAMPS)/final | macros
	$(ORFS) do-finish do-gds
	DATABASE=$(RESULTS)/6_final.odb FLOW_DIR=$(CURDIR)/flow $(OPENROAD) flow/final_supplies.tcl

# Layout pictures: the final A0 layout by unit, and A1's changes over it (in eco/eco.mk)
# The units of the cells come from the synthesized netlist, which keeps the RTL's sources.
PICTURES := $(WORK)/pictures
LAYOUT_PICTURE := klayout -zz -r scripts/layout_picture.py -rd netlist=$(RESULTS)/1_2_yosys.v
PICTURE_SCRIPTS := scripts/layout_picture.py scripts/layout_changes.py scripts/cell_units.py scripts/netlist.py

pictures: $(PICTURES)/a0_floorplan.png $(PICTURES)/a1_changes.png

$(PICTURES)/a0_layout.txt: $(RESULTS)/6_final.odb scripts/layout_dump.tcl
	mkdir -p $(PICTURES)
	DATABASE=$< OUTPUT=$@.new $(OPENROAD) scripts/layout_dump.tcl
	mv $@.new $@

$(PICTURES)/a0_floorplan.png: $(PICTURES)/a0_layout.txt $(RESULTS)/1_2_yosys.v $(PICTURE_SCRIPTS)
	$(LAYOUT_PICTURE) -rd layout=$< -rd picture=$@

# Synthesized cells by unit and final cells by kind
cell-counts: $(PICTURES)/a0_layout.txt $(RESULTS)/1_2_yosys.v
	set -o pipefail; python3 scripts/cell_counts.py --synthesized $(RESULTS)/1_2_yosys.v --final $< | tee $(WORK)/cell_counts.txt

# Floorplan and scan targets on the placed database, and the macro input report
PLACE_STEP ?= 3_place

check: $(RESULTS)/$(PLACE_STEP).odb
	DATABASE=$< FLOW_DIR=$(CURDIR)/flow CONFIG=$(CURDIR)/flow/config.mk $(OPENROAD) scripts/check_floorplan.tcl
	DATABASE=$< FLOW_DIR=$(CURDIR)/flow REPORT=$(WORK)/macro_inputs.txt $(OPENROAD) scripts/macro_inputs.tcl

# Sign-off feeds the met5 straps at their ends: the list in the configurations of A0 and A1
# is written from the floorplan database.
power-sources: $(RESULTS)/2_floorplan.odb
	for config in channel_estimator channel_estimator_a1; do \
	  DATABASE=$< CONFIG=$(CURDIR)/signoff/$$config.toml $(OPENROAD) scripts/power_sources.tcl || exit 1; \
	done

early: $(RESULTS)/$(PLACE_STEP).odb
	signoff run signoff/channel_estimator.toml --early $<

# The whole sign-off of A0 with the project's own checks on the same build, and beside it the
# A1 respin: its build on A0's final database, its sign-off, its own targets with the XOR of the
# two layouts through li1, and the planted faults of that check. Neither lane reads what the
# other writes (A1 reads only A0's final database and GDS), so the two run side by side; A0's
# lane logs to build/signoff_a0.log, which is printed when both have ended. The command fails
# if either lane fails. The lanes name no A0 stage as a prerequisite: the stamps of its stages
# are written anew by each make that weighs them, and two makes doing so at once would race.
.PHONY: signoff-a0 signoff-a1

signoff: $(RESULTS)/6_final.gds
	$(MAKE) signoff-a0 > build/signoff_a0.log 2>&1 & a0=$$!; \
	status=0; $(MAKE) signoff-a1 || status=1; \
	wait $$a0 || { status=1; echo "signoff: A0's lane failed"; }; \
	cat build/signoff_a0.log; echo "signoff: $$([ $$status = 0 ] && echo both lanes passed || echo FAIL)"; exit $$status

signoff-a0:
	status=0; signoff run signoff/channel_estimator.toml || status=1; \
	$(MAKE) -k check-kept check-li1 check-reset-x check-scan targets check-floorplan-faults || status=1; exit $$status

signoff-a1:
	status=0; { $(MAKE) eco-synth a1 && signoff run signoff/channel_estimator_a1.toml; } || status=1; \
	$(MAKE) check-a1 || status=1; $(MAKE) check-a1-faults || status=1; exit $$status

# The test command stops after global placement, which is not timing-driven there. That
# takes placement from 25 minutes to about 4. It has a variant of its own, so that it never
# stands in for the layout that is signed off.
CI_FLOW := VARIANT=ci FLOW_ARGS=GPL_TIMING_DRIVEN=0 PLACE_STEP=3_3_place_gp

# The test command: sign-off of the sources beside the flow through placement and its
# checks, then the proof of the correlator's spacing. The first two run side by side, each
# with its own sign-off folder, and the command fails if any part fails.
ci:
	mkdir -p build; signoff run signoff/channel_estimator.toml --only lock,design,bench,coverage,mutants \
	  --out build/signoff-sources > build/ci_sources.log 2>&1 & sources=$$!; \
	status=0; { $(MAKE) $(CI_FLOW) synth && $(MAKE) $(CI_FLOW) check-kept check check-reset-x early; } || status=1; \
	scripts/prove_spacing || status=1; \
	wait $$sources || { status=1; echo "ci: sign-off of the sources failed"; }; \
	cat build/ci_sources.log; exit $$status

clean:
	rm -rf $(WORK)/results/sky130hd/channel_estimator/$(VARIANT) $(WORK)/logs/sky130hd/channel_estimator/$(VARIANT) \
	  $(WORK)/objects/sky130hd/channel_estimator/$(VARIANT) $(WORK)/reports/sky130hd/channel_estimator/$(VARIANT)

# Own checks that the sign-off command does not make
SCAN_DATABASE ?= $(firstword $(wildcard $(foreach stage,6_final 5_route 4_cts 3_place,$(RESULTS)/$(stage).odb)) \
  $(RESULTS)/3_place.odb)

.PHONY: check-kept check-li1 check-reset-x check-scan prove-survivors prove-spacing

# The checks read what is built and build nothing themselves, so that a check of a damaged
# file sees that file. A missing input fails the check.
check-kept:
	scripts/check_kept_nets $(RESULTS)/1_2_yosys.v

check-li1:
	scripts/check_li1 $(RESULTS)/6_final.def

check-reset-x:
	scripts/reset_xsim

check-scan:
	scripts/scan_shift_sim $(SCAN_DATABASE)

# Survivors 14, 93 and 95 of the mutant check, each against the RTL on its own module
prove-survivors:
	scripts/prove_survivors

# The correlator's spacing of results, which the survivor 14 proof assumes
prove-spacing:
	scripts/prove_spacing


# Spare cells, clock tree figures and the table of targets
CHECK_REPORTS ?= $(CURDIR)/build/checks
SPARE_DATABASE ?= $(SCAN_DATABASE)
CLOCK_DATABASE ?= $(firstword $(wildcard $(foreach stage,6_final 5_route 4_cts,$(RESULTS)/$(stage).odb)) \
  $(RESULTS)/4_cts.odb)
CLOCK_CORNERS := ss_100C_1v60 ff_n40C_1v95
SC_LIB_DIR := $(PDK_ROOT)/sky130A/libs.ref/sky130_fd_sc_hd/lib
# The clock report reads the final extraction with the final database, and estimates the
# wires from placement on earlier ones. A missing extraction fails the report.
SPEF ?= $(if $(filter %/6_final.odb,$(CLOCK_DATABASE)),$(RESULTS)/6_final.spef)
SIGNOFF_REPORT ?= build/signoff/channel_estimator/report.json

.PHONY: check-spares clock-report floorplan-report targets

check-spares:
	mkdir -p $(CHECK_REPORTS)
	set -o pipefail; DATABASE=$(SPARE_DATABASE) FLOW_DIR=$(CURDIR)/flow $(OPENROAD) scripts/check_spares.tcl \
	  | tee $(CHECK_REPORTS)/check_spares.txt

clock-report:
	mkdir -p $(CHECK_REPORTS)
	set -o pipefail; status=0; for corner in $(CLOCK_CORNERS); do \
	  DATABASE=$(CLOCK_DATABASE) FLOW_DIR=$(CURDIR)/flow SDC=$(CURDIR)/$(SDC) SPEF=$(SPEF) CORNER=$$corner \
	  LIBERTY="$(SC_LIB_DIR)/sky130_fd_sc_hd__$$corner.lib $(foreach macro,$(SRAM_MACROS),$(MACROS)/$(macro).lib)" \
	  $(OPENROAD) scripts/clock_report.tcl | tee $(CHECK_REPORTS)/clock_report_$$corner.txt || status=1; \
	done; exit $$status

floorplan-report:
	mkdir -p $(CHECK_REPORTS)
	set -o pipefail; DATABASE=$(SPARE_DATABASE) FLOW_DIR=$(CURDIR)/flow CONFIG=$(CURDIR)/flow/config.mk \
	  $(OPENROAD) scripts/check_floorplan.tcl | tee $(CHECK_REPORTS)/check_floorplan.txt

# The checks are run afresh, and the table is written even when one of them fails. The target
# fails when a check fails or when the table finds a target unmeasured or failing.
targets:
	status=0; $(MAKE) --no-print-directory -k check-spares clock-report floorplan-report || status=1; \
	python3 scripts/targets_table.py --reports $(CHECK_REPORTS) --config flow/config.mk \
	  --signoff $(SIGNOFF_REPORT) --output build/targets.rst || status=1; exit $$status

# Planted faults of the floorplan check and the scan shift simulation, each on a copy of the
# database that the two checks read
FLOORPLAN_FAULTS ?= $(CHECK_REPORTS)/floorplan_faults

.PHONY: check-floorplan-faults

check-floorplan-faults:
	scripts/check_floorplan_faults $(SCAN_DATABASE) $(FLOORPLAN_FAULTS)

# Output hold of the SRAM macros in ngspice at ff, against the clock report's assumption
SRAM_HOLD_OPTIONS ?=

.PHONY: sram-output-hold

sram-output-hold:
	scripts/sram_output_hold $(SRAM_HOLD_OPTIONS)

# The A1 respin
include eco/eco.mk

# Hand-off views
# make views writes A0's views into build/views/a0, and make views-a1 (VIEW_REVISION=a1) A1's
# into build/views/a1. VIEW_RESULTS can point at another build of the layout, which is then
# only read.
VIEW_REVISION ?= a0
VIEW_RESULTS ?= $(if $(filter a1,$(VIEW_REVISION)),$(ECO_RESULTS),$(RESULTS))
VIEW_DIR := build/views/$(VIEW_REVISION)
VIEW_NAME := $(VIEW_DIR)/channel_estimator
VIEW_DATABASE := $(VIEW_RESULTS)/6_final.odb
VIEW_CORNERS := ss_100C_1v60 tt_025C_1v80 ff_n40C_1v95
VIEW_MODES := func shift
VIEW_FILES := $(VIEW_NAME).gds $(VIEW_NAME).lef $(VIEW_NAME).v $(VIEW_NAME)_power.v \
  $(foreach corner,$(VIEW_CORNERS),$(VIEW_NAME)_$(corner).spef $(VIEW_NAME)_$(corner).lib) \
  $(foreach mode,$(VIEW_MODES),$(VIEW_NAME)_$(mode).sdc)
VIEW_STAMP := $(STAMPS)/views-$(VIEW_REVISION)
SRAM_LIBS := $(foreach macro,$(SRAM_MACROS),$(MACROS)/$(macro).lib)
SRAM_LEFS := $(foreach macro,$(SRAM_MACROS),$(MACROS)/$(macro).lef)

TIMING_MODEL_FILTER := /^set_driving_cell /d

$(eval $(call content_stamp,views-$(VIEW_REVISION),flow/view_lef.tcl flow/view_netlist.tcl flow/view_spef.tcl \
  flow/view_liberty.tcl flow/view_sdc.tcl $(SDC) <(echo '$(TIMING_MODEL_FILTER)')))

.PHONY: views views-a1

views: $(VIEW_DIR)/readback.txt

views-a1:
	$(MAKE) views VIEW_REVISION=a1

$(VIEW_NAME).gds: $(VIEW_RESULTS)/6_final.gds
	mkdir -p $(VIEW_DIR)
	cp $< $@

$(VIEW_NAME).lef: $(VIEW_RESULTS)/6_final.gds $(VIEW_STAMP)
	mkdir -p $(VIEW_DIR)
	DATABASE=$(VIEW_DATABASE) LEF=$@ $(OPENROAD) flow/view_lef.tcl

$(VIEW_NAME).v $(VIEW_NAME)_power.v &: $(VIEW_RESULTS)/6_final.gds $(VIEW_STAMP)
	mkdir -p $(VIEW_DIR)
	DATABASE=$(VIEW_DATABASE) NETLIST=$(VIEW_NAME).v POWER_NETLIST=$(VIEW_NAME)_power.v $(OPENROAD) flow/view_netlist.tcl

# The PDK has three sets of OpenRCX rules for sky130A, and sign-off takes the .calibre set:
# max RC at ss, nominal at tt and min RC at ff. The platform's single rcx_patterns.rules is
# what the flow's own 6_final.spef comes from.
RC_RULES_DIR := $(PDK_ROOT)/sky130A/libs.tech/openlane
RC_ss_100C_1v60 := max
RC_tt_025C_1v80 := nom
RC_ff_n40C_1v95 := min

$(VIEW_NAME)_%.spef: $(VIEW_RESULTS)/6_final.gds $(VIEW_STAMP)
	mkdir -p $(VIEW_DIR)
	test -n "$(RC_$*)"
	DATABASE=$(VIEW_DATABASE) CUT_LEF=$(PDK_ROOT)/sky130A/libs.ref/sky130_fd_sc_hd/techlef/sky130_fd_sc_hd__nom.tlef \
	  RC_RULES=$(RC_RULES_DIR)/rules.openrcx.sky130A.$(RC_$*).calibre SPEF=$@ $(OPENROAD) flow/view_spef.tcl

# The timing models are written from the flow's reading of the constraints, which leaves
# scan_en free, so that they time scan_en as well. The ports lose their driving cells,
# because write_timing_model counts a driving cell's delay into every arc and the chip
# counts its own driver again. The clock port's clkbuf_4 added 0.081 ns to the clock
# insertion at ss (run 18), and the buf_2 on the data inputs took up to 0.55 ns at ss and
# 0.17 ns at ff off their hold constraints (run 39), which would hide hold misses at the top.
$(VIEW_DIR)/timing_model.sdc: $(SDC) $(VIEW_STAMP)
	mkdir -p $(VIEW_DIR)
	sed '$(TIMING_MODEL_FILTER)' $< > $@
	test "$$(diff $< $@ | grep -c '^<')" -eq 2
	! grep -q set_driving_cell $@

$(VIEW_NAME)_%.lib: $(VIEW_NAME)_%.spef $(VIEW_DIR)/timing_model.sdc | macros
	env -u SIGNOFF_MODE CORNER=$* DATABASE=$(VIEW_DATABASE) VIEW_DIR=$(VIEW_DIR) SDC=$(VIEW_DIR)/timing_model.sdc \
	  SC_LIB_DIR=$(SC_LIB_DIR) SRAM_LIBS="$(SRAM_LIBS)" LIBERTY=$@ $(OPENROAD) flow/view_liberty.tcl

$(foreach mode,$(VIEW_MODES),$(VIEW_NAME)_$(mode).sdc): $(VIEW_NAME)_%.sdc: \
  $(foreach corner,$(VIEW_CORNERS),$(VIEW_NAME)_$(corner).spef) | macros
	SIGNOFF_MODE=$* CORNERS="$(VIEW_CORNERS)" DATABASE=$(VIEW_DATABASE) VIEW_DIR=$(VIEW_DIR) SDC=$(CURDIR)/$(SDC) \
	  SC_LIB_DIR=$(SC_LIB_DIR) SRAM_LIBS="$(SRAM_LIBS)" MODE_SDC=$@ $(OPENROAD) flow/view_sdc.tcl

# Read back: the GDS in KLayout, the LEF and the Liberty in OpenROAD, the netlist with supply
# pins in Yosys, and the plain netlist timed with each mode's SDC and the SPEF at ss and ff
VIEW_TIMING := VIEW_DIR=$(VIEW_DIR) TECH_LEF=$(PLATFORM_DIR)/lef/sky130_fd_sc_hd.tlef \
  CELL_LEF=$(PLATFORM_DIR)/lef/sky130_fd_sc_hd_merged.lef SRAM_LEFS="$(SRAM_LEFS)" SC_LIB_DIR=$(SC_LIB_DIR) \
  SRAM_LIBS="$(SRAM_LIBS)"

$(VIEW_DIR)/readback.txt: $(VIEW_FILES)
	set -o pipefail; { \
	  klayout -b -r scripts/check_gds_view.py -rd gds=$(VIEW_NAME).gds -rd lef=$(VIEW_NAME).lef && \
	  VIEW_DIR=$(VIEW_DIR) CORNERS="$(VIEW_CORNERS)" TECH_LEF=$(PLATFORM_DIR)/lef/sky130_fd_sc_hd.tlef \
	    FLOW_DIR=$(CURDIR)/flow $(OPENROAD) scripts/check_views.tcl && \
	  yosys -q -p "read_verilog $(VIEW_NAME)_power.v; hierarchy -top channel_estimator; tee -o /dev/stdout stat" && \
	  for mode in $(VIEW_MODES); do for corner in ss_100C_1v60 ff_n40C_1v95; do \
	    $(VIEW_TIMING) MODE=$$mode CORNER=$$corner $(OPENROAD) scripts/view_timing.tcl || exit 1; \
	  done; done; \
	} 2>&1 | grep -v -e '^\[INFO ODB' -e LEFPARS -e 'LEF parser' -e 'avoid this warning' | tee $@.new
	mv $@.new $@
	ls -l $(VIEW_DIR)
