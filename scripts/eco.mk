# Metal-only ECO of a released layout. ECO_BASE is the release's build
# folder (final/, views/), by default release 1.3 rebuilt from its commit,
# ECO_RTL a design file whose sources, relative to its own folder, hold the
# changed RTL, and ECO_OUT the ECO's own folder, laid out as a build folder
# so that the sign-off reads it as its flow folder. ECO_ROOT is the source
# tree whose synthesis script, settings and constraints the stage's
# synthesis and layout sessions read; the ECO's own scripts are this
# project's. The include needs judge and expect_failure from
# scripts/checks.mk, and BASE_FLOW from scripts/release_base.mk.
ECO_BASE ?= $(BASE_FLOW)
ECO_RTL ?= design.json
ECO_OUT ?= build/metal_eco
ECO_ROOT ?= .
ECO_FILES = $(shell python3 -c 'import json, os, sys; path = sys.argv[1]; \
  print(" ".join(os.path.join(os.path.dirname(path), name) for name in json.load(open(path))["files"]))' $(ECO_RTL))
ECO_LIBERTY := $(PDK_ROOT)/sky130A/libs.ref/sky130_fd_sc_hd/lib/sky130_fd_sc_hd__ss_100C_1v60.lib
ECO_SIGNOFF_GROUPS ?= layout,timing

.PHONY: metal-eco metal-eco-checks eco-layers eco-layers-fault eco-equiv-fault eco-signoff eco-picture

# The change is synthesized as the release was, found against the base
# layout's own netlist and mapped onto its free spare cells. The routed
# database then gets only new connections, and the touched nets new wires.
# The mapping fails before routing where a net's slew estimate passes its
# bound, and the stage fails at the end where a routed slew passes the limit.
# The sessions run in ECO_ROOT, so every path they are given is absolute.
ECO_HOME := $(CURDIR)
eco_dir = $(abspath $(ECO_OUT))
eco_base_dir = $(abspath $(ECO_BASE))
eco_session = cd $(ECO_ROOT) && FLOW_BUILD=$(eco_dir)

metal-eco: $(VIEWS)
	rm -rf $(ECO_OUT)
	mkdir -p $(ECO_OUT)/synth $(ECO_OUT)/base $(ECO_OUT)/patch $(ECO_OUT)/final $(ECO_OUT)/views
	cp $(VIEWS) $(ECO_OUT)/views/
	$(eco_session) SRAM_LIB=$(abspath $(BUILD)/views/$(SRAM).lib) SRAM_LEF=$(abspath $(BUILD)/views/$(SRAM).lef) \
	  $(call synthesize,$(eco_dir)/synth,constraints/func.sdc,$(abspath $(ECO_FILES)))
	$(eco_session) CHECK_SETTINGS=flow/settings.tcl CHECK_DEF=$(eco_base_dir)/final/$(DESIGN).def \
	  CHECK_NETLIST=$(eco_dir)/base/$(DESIGN).v \
	  $(call lay_out,$(ECO_HOME)/scripts/write_netlist.tcl,$(eco_dir)/base/netlist.log)
	python3 scripts/eco_patch.py --spef=$(ECO_BASE)/final/parasitics/ss_100C_1v60.spef \
	  $(ECO_OUT)/base/$(DESIGN).v $(ECO_BASE)/final/$(DESIGN).def \
	  $(ECO_OUT)/synth/$(DESIGN).v $(ECO_OUT)/patch $(ECO_LIBERTY) $(BUILD)/views/$(SRAM).lib \
	  > $(ECO_OUT)/patch/patch.log 2>&1 || { cat $(ECO_OUT)/patch/patch.log; exit 1; }
	cat $(ECO_OUT)/patch/patch.log
	$(eco_session) ECO_OUT=$(eco_dir) ECO_BASE_DB=$(eco_base_dir)/final/$(DESIGN).odb ECO_PLAN=$(eco_dir)/patch/plan.txt \
	  ECO_ROUTE_OPTIONS="$(eco_route_options)" $(call lay_out,$(ECO_HOME)/flow/metal_eco.tcl,$(eco_dir)/final/eco.log)
	$(eco_session) ECO_TIMING_DB=$(eco_base_dir)/final/$(DESIGN).odb ECO_TIMING_REPORTS=$(eco_dir)/reports ECO_TIMING_TAG=base \
	  $(call lay_out,$(ECO_HOME)/flow/metal_eco_timing.tcl,$(eco_dir)/reports/timing_base.log)
	$(eco_session) ECO_TIMING_DB=$(eco_dir)/final/$(DESIGN).odb ECO_TIMING_REPORTS=$(eco_dir)/reports ECO_TIMING_TAG=eco \
	  ECO_TIMING_NETS=$(eco_dir)/reports/touched_nets.txt ECO_TIMING_ENDS=$(eco_dir)/patch/endpoints.txt \
	  $(call lay_out,$(ECO_HOME)/flow/metal_eco_timing.tcl,$(eco_dir)/reports/timing_eco.log)
	$(eco_session) CHECK_SETTINGS=flow/settings.tcl CHECK_DEF=$(eco_dir)/final/$(DESIGN).def \
	  CHECK_NETLIST=$(eco_dir)/final/$(DESIGN).v \
	  $(call lay_out,$(ECO_HOME)/scripts/write_netlist.tcl,$(eco_dir)/final/netlist.log)
	python3 flow/stream.py $(ECO_OUT)/final/$(DESIGN).def $(BUILD)/views/$(SRAM).lef $(ECO_OUT)/final/$(DESIGN).gds \
	  > $(ECO_OUT)/final/stream.log 2>&1
	python3 scripts/eco_used.py $(ECO_OUT)/patch/patch.json $(ECO_OUT)/patch
	$(eco_session) ECO_SLEW_DB=$(eco_dir)/final/$(DESIGN).odb ECO_SLEW_PARASITICS=$(eco_dir)/reports/parasitics_eco \
	  ECO_SLEW_ESTIMATE=$(eco_dir)/patch/slew_estimate.txt ECO_SLEW_OUT=$(eco_dir)/reports/slew_routed.txt \
	  $(call lay_out,$(ECO_HOME)/scripts/eco_routed_slew.tcl,$(eco_dir)/reports/slew_routed.log)
	cat $(ECO_OUT)/reports/summary.txt
	python3 scripts/eco_slew.py compare $(ECO_OUT)/patch/slew_estimate.txt $(ECO_OUT)/reports/slew_routed.txt \
	  $(ECO_OUT)/reports/slew_compare.txt

# The sign-off's frozen check compares ports, pins, outline, cells and
# their places with the base database; the masks are compared here.
metal-eco-checks: eco-layers eco-layers-fault eco-equiv-fault

# Every layer below mcon, and via4 and met5, is equal in the base and the
# ECO's GDS; the report names the router's masks that differ.
eco-layers:
	@mkdir -p $(ECO_OUT)/checks
	@status=0; $(PYTHON_EXE) scripts/check_base_layers.py $(ECO_BASE)/final/$(DESIGN).gds $(ECO_OUT)/final/$(DESIGN).gds \
	  $(ECO_OUT)/checks/base_layers.txt > $(ECO_OUT)/checks/base_layers.log 2>&1 || status=$$?; \
	  $(call judge,$(ECO_OUT)/checks/base_layers.log,eco-layers)

eco-layers-fault:
	@mkdir -p $(ECO_OUT)/checks
	@status=0; $(PYTHON_EXE) scripts/check_base_layers.py $(ECO_BASE)/final/$(DESIGN).gds $(ECO_OUT)/final/$(DESIGN).gds \
	  $(ECO_OUT)/checks/base_layers_fault.txt --move-one > $(ECO_OUT)/checks/base_layers_fault.log 2>&1 || status=$$?; \
	  $(call expect_failure,$(ECO_OUT)/checks/base_layers_fault.log,^FAIL  diff.drawing 65/20: XOR holds,eco-layers with one cell moved)

# the proof of the ECO netlist against the rtl on one nand2 changed to a nor2
eco-equiv-fault:
	@mkdir -p $(ECO_OUT)/checks
	@status=0; $(MAKE) --no-print-directory equiv-eco EQUIV_BREAK=1 > $(ECO_OUT)/checks/equiv_fault.log 2>&1 || status=$$?; \
	  $(call expect_failure,$(ECO_OUT)/checks/equiv_fault.log,^not equivalent$$,equiv-eco on a changed gate)

# the change's region, its touched nets and spares in use highlighted
eco-picture:
	PICTURE_DEF=$(ECO_OUT)/final/$(DESIGN).def PICTURE_NETS=$(ECO_OUT)/reports/touched_nets.txt \
	  PICTURE_CELLS=$(ECO_OUT)/patch/spares_used.txt PICTURE_OUT=$(ECO_OUT)/final/eco.png \
	  QT_QPA_PLATFORM=offscreen openroad -gui -threads 4 -no_splash flow/eco_picture.tcl > $(ECO_OUT)/final/eco_picture.log 2>&1
	test -s $(ECO_OUT)/final/eco.png

# the sign-off's layout and timing groups on the ECO's folder
eco-signoff:
	signoff run signoff/$(DESIGN).toml -D flow=$(ECO_OUT) --only $(ECO_SIGNOFF_GROUPS) -j 4 --out $(ECO_OUT)/signoff
