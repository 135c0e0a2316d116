# A1 respin: the patched RTL copy and its synthesis

ECO_BUILD := $(CURDIR)/build/eco
ECO_VARIANT := a1
ECO_RESULTS := $(WORK)/results/sky130hd/channel_estimator/$(ECO_VARIANT)
ECO_STAMP := $(WORK)/stamps/$(ECO_VARIANT)/synth
ECO_FILES = $(addprefix $(CURDIR)/,$(shell python3 -c "import json; print(' '.join(json.load(open('eco/design.json'))['files']))"))

.PHONY: eco-rtl eco-synth a1 a1-xor

# Patched copy of the A0 RTL
# A hunk that needs fuzz, or a patch that is already in, stops the build, because either
# means that the patch no longer matches the frozen RTL.
eco-rtl:
	rm -rf $(ECO_BUILD)/rtl
	mkdir -p $(ECO_BUILD)
	cp -r rtl $(ECO_BUILD)/rtl
	patch --batch --forward --fuzz=0 --reject-file=- --no-backup-if-mismatch -s -p1 -d $(ECO_BUILD) -i $(CURDIR)/eco/rtl.patch

# Synthesis of the copy in its own variant
# The copy is written anew on every call, so the stamp follows its content as the A0
# stamps do.
eco-synth: $(ECO_RESULTS)/1_synth.odb

$(ECO_STAMP): eco-rtl
	@mkdir -p $(dir $@)
	@set -o pipefail; { echo LANES=$(LANES); cat $(call DESIGN_KEYS,eco/design.json) $(ECO_FILES) $(SDC) flow/config.mk flow/canonicalize.tcl; } \
	  | sha1sum > $@.new
	@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; fi

$(ECO_RESULTS)/1_synth.odb: $(ECO_STAMP) | macros
	$(ORFS) FLOW_VARIANT=$(ECO_VARIANT) VERILOG_FILES="$(ECO_FILES)" do-yosys-canonicalize do-yosys do-1_synth
	$(ORFS) FLOW_VARIANT=$(ECO_VARIANT) VERILOG_FILES="$(ECO_FILES)" do-synth-report

# A1 layout: the ECO script on A0's final database, then the final report and the GDS
# The script reads a copy of A0's database in its own variant, so that A0 stays as built.
$(eval $(call content_stamp,a1,eco/a1.tcl eco/via_return.py eco/a1_fill.tcl flow/objects.tcl flow/route.tcl \
  flow/placement_rules.tcl))
ECO_REPORTS := $(WORK)/reports/sky130hd/channel_estimator/$(ECO_VARIANT)

a1: $(ECO_RESULTS)/1_synth.odb $(ECO_RESULTS)/6_final.gds

$(ECO_RESULTS)/a0_final.odb: $(RESULTS)/6_final.gds
	mkdir -p $(ECO_RESULTS)
	cp $(RESULTS)/6_final.odb $@
	cp $(RESULTS)/6_final.sdc $(ECO_RESULTS)/a0_final.sdc

# The ECO script routes the change; the pin contacts that it lands elsewhere than A0 then move
# back (eco/via_return.py, its report in via_return.txt), and the fill comes last.
$(ECO_RESULTS)/6_1_fill.odb: $(ECO_RESULTS)/a0_final.odb $(STAMPS)/a1
	$(ORFS) FLOW_VARIANT=$(ECO_VARIANT) RUN_SCRIPT=$(CURDIR)/eco/a1.tcl RUN_LOG_NAME_STEM=6_0_a1 run
	mkdir -p $(ECO_REPORTS)
	A1_DB=$(ECO_RESULTS)/6_0_a1_routed.odb A0_DEF=$(RESULTS)/6_final.def OUTPUT=$(ECO_RESULTS)/6_0_a1_contacts.odb \
	  REPORT=$(ECO_REPORTS)/via_return.txt openroad -python -exit eco/via_return.py
	DATABASE=$(ECO_RESULTS)/6_0_a1_contacts.odb FILL_CONFIG=$(MACROS)/fill.json OUTPUT=$@ $(OPENROAD) eco/a1_fill.tcl
	cp $(ECO_RESULTS)/a0_final.sdc $(ECO_RESULTS)/6_1_fill.sdc

$(ECO_RESULTS)/6_final.gds: $(ECO_RESULTS)/6_1_fill.odb | macros
	cp $(ECO_RESULTS)/a0_final.sdc $(ECO_RESULTS)/6_final.sdc
	$(ORFS) FLOW_VARIANT=$(ECO_VARIANT) do-6_report do-gds
	DATABASE=$(ECO_RESULTS)/6_final.odb FLOW_DIR=$(CURDIR)/flow $(OPENROAD) flow/final_supplies.tcl

# Layers through li1 of A0 and A1
a1-xor: $(RESULTS)/6_final.gds $(ECO_RESULTS)/6_final.gds
	klayout -b -r scripts/gds_xor.py -rd first=$(RESULTS)/6_final.gds -rd second=$(ECO_RESULTS)/6_final.gds

# A1's changes over A0: the nets whose pins differ, their routes in A1 and the spares on them
$(PICTURES)/a1_layout.txt: $(ECO_RESULTS)/6_final.odb scripts/layout_dump.tcl
	mkdir -p $(PICTURES)
	DATABASE=$< OUTPUT=$@.new $(OPENROAD) scripts/layout_dump.tcl
	mv $@.new $@

$(PICTURES)/a1_changed_nets.txt: $(PICTURES)/a0_layout.txt $(PICTURES)/a1_layout.txt scripts/layout_changes.py
	python3 scripts/layout_changes.py $(PICTURES)/a0_layout.txt $(PICTURES)/a1_layout.txt > $@.new
	mv $@.new $@

$(PICTURES)/a1_routes.txt: $(PICTURES)/a1_changed_nets.txt $(ECO_RESULTS)/6_final.odb
	DATABASE=$(ECO_RESULTS)/6_final.odb ROUTES=$< OUTPUT=$@.new $(OPENROAD) scripts/layout_dump.tcl
	mv $@.new $@

$(PICTURES)/a1_changes.png: $(PICTURES)/a1_routes.txt $(RESULTS)/1_2_yosys.v $(PICTURE_SCRIPTS)
	$(LAYOUT_PICTURE) -rd layout=$(PICTURES)/a0_layout.txt -rd respin=$(PICTURES)/a1_layout.txt -rd routes=$< -rd picture=$@

# Respin targets that the sign-off command does not measure: spares only, the size of each
# change, used spare flops on their clock leaves and scan chains, and the XOR through li1; and
# the frozen check's exception list against the nets that the change rewires
A1_BASE_ODB ?= $(RESULTS)/6_final.odb
A1_BASE_GDS ?= $(RESULTS)/6_final.gds
A1_ODB ?= $(ECO_RESULTS)/6_final.odb
A1_GDS ?= $(ECO_RESULTS)/6_final.gds
A1_FAULTS ?= $(CHECK_REPORTS)/a1_faults
A1_BASE_DEF ?= $(RESULTS)/6_final.def
A1_DEF ?= $(ECO_RESULTS)/6_final.def
A1_CONFIG ?= signoff/channel_estimator_a1.toml
A1_VIA_RETURN ?= $(ECO_REPORTS)/via_return.txt

.PHONY: check-a1 check-a1-faults

check-a1:
	mkdir -p $(CHECK_REPORTS)
	set -o pipefail; status=0; \
	BASE=$(A1_BASE_ODB) REVISED=$(A1_ODB) $(OPENROAD) scripts/check_a1.tcl | tee $(CHECK_REPORTS)/check_a1.txt || status=1; \
	klayout -b -r scripts/gds_xor.py -rd first=$(A1_BASE_GDS) -rd second=$(A1_GDS) | tee $(CHECK_REPORTS)/a1_xor.txt || status=1; \
	python3 scripts/a1_rewired_nets.py $(A1_BASE_DEF) $(A1_DEF) $(A1_CONFIG) $(A1_VIA_RETURN) \
	  | tee $(CHECK_REPORTS)/a1_except.txt || status=1; \
	echo "check-a1: $$([ $$status = 0 ] && echo PASS || echo FAIL)"; exit $$status

check-a1-faults:
	scripts/check_a1_faults $(A1_BASE_ODB) $(A1_ODB) $(A1_BASE_GDS) $(A1_FAULTS) $(A1_BASE_DEF) $(A1_DEF) \
	  $(A1_CONFIG) $(A1_VIA_RETURN)

# A1's miss is written at publications only: a miter of the tracker against one whose miss
# is written in reset as well proves equal outputs, and must fail for a miss never written
.PHONY: prove-miss-reset
prove-miss-reset:
	scripts/prove_miss_reset

# Each li1 shape that differs between A0 and A1, with the cell pin under it
.PHONY: a1-slivers
a1-slivers: $(RESULTS)/6_final.gds $(ECO_RESULTS)/6_final.gds
	mkdir -p $(CHECK_REPORTS)
	set -o pipefail; klayout -b -r scripts/li1_slivers.py -rd first=$(RESULTS)/6_final.gds \
	  -rd second=$(ECO_RESULTS)/6_final.gds | tee $(CHECK_REPORTS)/a1_slivers.txt
	DATABASE=$(ECO_RESULTS)/6_final.odb SLIVERS=$(CHECK_REPORTS)/a1_slivers.txt $(OPENROAD) scripts/sliver_pins.tcl \
	  | tee $(CHECK_REPORTS)/a1_sliver_pins.txt
