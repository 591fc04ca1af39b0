# Back half of the physical flow of savannah_ser, from the placed design to the hand-off views
backend_saved_goal := $(.DEFAULT_GOAL)

.PHONY: stitch cts route eco eco2 eco3 eco4 eco5 eco6 eco7 finish views commit-views check-views integration-figures check-floorplan check-targets scan-shift x-check ir-map check-cases

# Scan chains by location
$(eval $(call flow_stamp,stitch,$(FLOW_BUILD)/5_place.odb flow/scripts/stitch.tcl $(FLOW_COMMON) $(FLOW_SDC),$(FLOW_BUILD)/5_place.odb))
stitch: $(FLOW_BUILD)/5_stitch.odb
$(FLOW_BUILD)/5_stitch.odb: $(FLOW_BUILD)/inputs/stitch.sha256
	$(FLOW_OPENROAD) -log $(FLOW_LOGS)/5_stitch.log flow/scripts/stitch.tcl

# Clock tree and repair at both corners
$(eval $(call flow_stamp,cts,$(FLOW_BUILD)/5_stitch.odb flow/scripts/cts.tcl flow/scripts/port_registers.tcl $(FLOW_COMMON) $(FLOW_SDC),$(FLOW_BUILD)/5_stitch.odb))
cts: $(FLOW_BUILD)/6_cts.odb
$(FLOW_BUILD)/6_cts.odb: $(FLOW_BUILD)/inputs/cts.sha256
	$(FLOW_OPENROAD) -log $(FLOW_LOGS)/6_cts.log flow/scripts/cts.tcl

# Global and detailed routing, the longest stage, on twelve threads
ROUTE_THREADS := 12
$(eval $(call flow_stamp,route,$(FLOW_BUILD)/6_cts.odb flow/scripts/route.tcl $(FLOW_COMMON) $(FLOW_SDC),$(FLOW_BUILD)/6_cts.odb))
route: $(FLOW_BUILD)/7_route.odb
$(FLOW_BUILD)/7_route.odb: $(FLOW_BUILD)/inputs/route.sha256
	$(subst -threads $(FLOW_THREADS),-threads $(ROUTE_THREADS),$(FLOW_OPENROAD)) -log $(FLOW_LOGS)/7_route.log \
		flow/scripts/route.tcl

# Timing ECO on the routed database: threshold voltages, then buffers and sizes for setup, slew,
# hold, port buffers and clock leaves, placed among the routed cells
$(eval $(call flow_stamp,eco,$(FLOW_BUILD)/7_route.odb flow/scripts/extract.tcl flow/scripts/eco.tcl flow/scripts/port_registers.tcl $(FLOW_COMMON) $(FLOW_SDC),$(FLOW_BUILD)/7_route.odb))
$(FLOW_BUILD)/8_eco_placed.odb: $(FLOW_BUILD)/inputs/eco.sha256
	$(FLOW_OPENROAD) -log $(FLOW_LOGS)/8_extract.log flow/scripts/extract.tcl
	$(subst -threads $(FLOW_THREADS),-threads $(ROUTE_THREADS),$(FLOW_OPENROAD)) -log $(FLOW_LOGS)/8_eco.log \
		flow/scripts/eco.tcl

# Detailed route of the ECO's nets, on the router's threads
$(eval $(call flow_stamp,eco_route,$(FLOW_BUILD)/7_route.odb $(FLOW_BUILD)/8_eco_placed.odb flow/scripts/eco_route.tcl $(FLOW_COMMON),$(FLOW_BUILD)/8_eco_placed.odb))
eco: $(FLOW_BUILD)/8_eco.odb
$(FLOW_BUILD)/8_eco.odb: $(FLOW_BUILD)/inputs/eco_route.sha256
	$(subst -threads $(FLOW_THREADS),-threads $(ROUTE_THREADS),$(FLOW_OPENROAD)) -log $(FLOW_LOGS)/8_eco_route.log \
		flow/scripts/eco_route.tcl

# Second ECO round on the first round's routed result, with its wires extracted: what the first
# round's estimates met and its routed wires missed
$(eval $(call flow_stamp,eco2,$(FLOW_BUILD)/8_eco.odb flow/scripts/extract.tcl flow/scripts/eco.tcl flow/scripts/port_registers.tcl $(FLOW_COMMON) $(FLOW_SDC),$(FLOW_BUILD)/8_eco.odb))
$(FLOW_BUILD)/8_eco2_placed.odb: $(FLOW_BUILD)/inputs/eco2.sha256
	ECO_ROUND=2 $(FLOW_OPENROAD) -log $(FLOW_LOGS)/8_extract2.log flow/scripts/extract.tcl
	ECO_ROUND=2 $(subst -threads $(FLOW_THREADS),-threads $(ROUTE_THREADS),$(FLOW_OPENROAD)) -log $(FLOW_LOGS)/8_eco2.log \
		flow/scripts/eco.tcl

$(eval $(call flow_stamp,eco2_route,$(FLOW_BUILD)/8_eco.odb $(FLOW_BUILD)/8_eco2_placed.odb flow/scripts/eco_route.tcl $(FLOW_COMMON),$(FLOW_BUILD)/8_eco2_placed.odb))
eco2: $(FLOW_BUILD)/8_eco2.odb
$(FLOW_BUILD)/8_eco2.odb: $(FLOW_BUILD)/inputs/eco2_route.sha256
	ECO_ROUND=2 $(subst -threads $(FLOW_THREADS),-threads $(ROUTE_THREADS),$(FLOW_OPENROAD)) -log $(FLOW_LOGS)/8_eco2_route.log \
		flow/scripts/eco_route.tcl

# Third round, threshold voltages only, on the second round's routed result with its wires extracted:
# no cell changes its drawing, so no wire changes
$(eval $(call flow_stamp,eco3,$(FLOW_BUILD)/8_eco2.odb flow/scripts/extract.tcl flow/scripts/eco_swap.tcl flow/scripts/port_registers.tcl $(FLOW_COMMON) $(FLOW_SDC),$(FLOW_BUILD)/8_eco2.odb))
eco3: $(FLOW_BUILD)/8_eco3.odb
$(FLOW_BUILD)/8_eco3.odb: $(FLOW_BUILD)/inputs/eco3.sha256
	ECO_ROUND=3 $(FLOW_OPENROAD) -log $(FLOW_LOGS)/8_extract3.log flow/scripts/extract.tcl
	$(FLOW_OPENROAD) -log $(FLOW_LOGS)/8_eco3.log flow/scripts/eco_swap.tcl

# Fourth round on the third round's result with its wires extracted: the round's new and changed
# nets are timed from placement estimates scaled to the extraction, not from wire-load models, and
# late port registers get SLVT clock buffers back
$(eval $(call flow_stamp,eco4,$(FLOW_BUILD)/8_eco3.odb flow/scripts/extract.tcl flow/scripts/eco.tcl flow/scripts/port_registers.tcl $(FLOW_COMMON) $(FLOW_SDC),$(FLOW_BUILD)/8_eco3.odb))
$(FLOW_BUILD)/8_eco4_placed.odb: $(FLOW_BUILD)/inputs/eco4.sha256
	ECO_ROUND=4 $(FLOW_OPENROAD) -log $(FLOW_LOGS)/8_extract4.log flow/scripts/extract.tcl
	ECO_ROUND=4 $(subst -threads $(FLOW_THREADS),-threads $(ROUTE_THREADS),$(FLOW_OPENROAD)) -log $(FLOW_LOGS)/8_eco4.log \
		flow/scripts/eco.tcl

$(eval $(call flow_stamp,eco4_route,$(FLOW_BUILD)/8_eco3.odb $(FLOW_BUILD)/8_eco4_placed.odb flow/scripts/eco_route.tcl $(FLOW_COMMON),$(FLOW_BUILD)/8_eco4_placed.odb))
eco4: $(FLOW_BUILD)/8_eco4.odb
$(FLOW_BUILD)/8_eco4.odb: $(FLOW_BUILD)/inputs/eco4_route.sha256
	ECO_ROUND=4 $(subst -threads $(FLOW_THREADS),-threads $(ROUTE_THREADS),$(FLOW_OPENROAD)) -log $(FLOW_LOGS)/8_eco4_route.log \
		flow/scripts/eco_route.tcl

# Fifth round, threshold voltages only, on the fourth round's routed result with its wires extracted
$(eval $(call flow_stamp,eco5,$(FLOW_BUILD)/8_eco4.odb flow/scripts/extract.tcl flow/scripts/eco_swap.tcl flow/scripts/port_registers.tcl $(FLOW_COMMON) $(FLOW_SDC),$(FLOW_BUILD)/8_eco4.odb))
eco5: $(FLOW_BUILD)/8_eco5.odb
$(FLOW_BUILD)/8_eco5.odb: $(FLOW_BUILD)/inputs/eco5.sha256
	ECO_ROUND=5 $(FLOW_OPENROAD) -log $(FLOW_LOGS)/8_extract5.log flow/scripts/extract.tcl
	ECO_ROUND=5 $(FLOW_OPENROAD) -log $(FLOW_LOGS)/8_eco5.log flow/scripts/eco_swap.tcl

# Sixth round on the fifth round's result with its wires extracted: registers that launch failing
# paths, clocked late, get a clock buffer of their own on the net above their leaf buffer; only the
# changed clock nets and those over the new buffers are routed again
$(eval $(call flow_stamp,eco6,$(FLOW_BUILD)/8_eco5.odb flow/scripts/extract.tcl flow/scripts/eco_launch.tcl flow/scripts/port_registers.tcl $(FLOW_COMMON) $(FLOW_SDC),$(FLOW_BUILD)/8_eco5.odb))
$(FLOW_BUILD)/8_eco6_placed.odb: $(FLOW_BUILD)/inputs/eco6.sha256
	ECO_ROUND=6 $(FLOW_OPENROAD) -log $(FLOW_LOGS)/8_extract6.log flow/scripts/extract.tcl
	$(FLOW_OPENROAD) -log $(FLOW_LOGS)/8_eco6.log flow/scripts/eco_launch.tcl

$(eval $(call flow_stamp,eco6_route,$(FLOW_BUILD)/8_eco5.odb $(FLOW_BUILD)/8_eco6_placed.odb flow/scripts/eco_route.tcl $(FLOW_COMMON),$(FLOW_BUILD)/8_eco6_placed.odb))
eco6: $(FLOW_BUILD)/8_eco6.odb
$(FLOW_BUILD)/8_eco6.odb: $(FLOW_BUILD)/inputs/eco6_route.sha256
	ECO_ROUND=6 $(subst -threads $(FLOW_THREADS),-threads $(ROUTE_THREADS),$(FLOW_OPENROAD)) -log $(FLOW_LOGS)/8_eco6_route.log \
		flow/scripts/eco_route.tcl

# Seventh round, threshold voltages only, on the sixth round's routed result with its wires extracted
$(eval $(call flow_stamp,eco7,$(FLOW_BUILD)/8_eco6.odb flow/scripts/extract.tcl flow/scripts/eco_swap.tcl flow/scripts/port_registers.tcl $(FLOW_COMMON) $(FLOW_SDC),$(FLOW_BUILD)/8_eco6.odb))
eco7: $(FLOW_BUILD)/8_eco7.odb
$(FLOW_BUILD)/8_eco7.odb: $(FLOW_BUILD)/inputs/eco7.sha256
	ECO_ROUND=7 $(FLOW_OPENROAD) -log $(FLOW_LOGS)/8_extract7.log flow/scripts/extract.tcl
	ECO_ROUND=7 $(FLOW_OPENROAD) -log $(FLOW_LOGS)/8_eco7.log flow/scripts/eco_swap.tcl

# Fill, database, DEF, netlist, GDS and picture
$(eval $(call flow_stamp,finish,$(FLOW_BUILD)/8_eco7.odb flow/scripts/finish.tcl flow/scripts/layout_picture.py $(FLOW_COMMON) $(FLOW_SDC),$(FLOW_BUILD)/8_eco7.odb))
finish: $(FLOW_BUILD)/final.gds
$(FLOW_BUILD)/final.gds: $(FLOW_BUILD)/inputs/finish.sha256
	$(FLOW_OPENROAD) -log $(FLOW_LOGS)/9_finish.log flow/scripts/finish.tcl

# Hand-off views of the final database
$(eval $(call flow_stamp,views,$(FLOW_BUILD)/final.odb flow/scripts/views.tcl $(FLOW_COMMON) $(FLOW_SDC),$(FLOW_BUILD)/final.gds))
# The GDS is copied last, so a session that fails leaves the views out of date. The func and shift
# sessions read the SPEF files of the slow and fast ones.
views: $(FLOW_BUILD)/views/$(FLOW_DESIGN).gds
$(FLOW_BUILD)/views/$(FLOW_DESIGN).gds: $(FLOW_BUILD)/inputs/views.sha256
	@mkdir -p $(FLOW_BUILD)/views
	for view in slow fast func shift; do \
		VIEW=$$view VIEW_SOURCE=$(FLOW_BUILD)/final.odb $(FLOW_OPENROAD) -log $(FLOW_LOGS)/10_views_$$view.log \
			flow/scripts/views.tcl || exit 1; \
	done
	cp $(FLOW_BUILD)/final.gds $(FLOW_BUILD)/views/$(FLOW_DESIGN).gds

# The views that are committed: the abstract and the timing models, which sign-off's rebuilt check
# compares with those that a rebuild writes
commit-views: views
	@mkdir -p views
	cp $(FLOW_BUILD)/views/$(FLOW_DESIGN).lef $(FLOW_BUILD)/views/$(FLOW_DESIGN)_slow.lib \
		$(FLOW_BUILD)/views/$(FLOW_DESIGN)_fast.lib views/

# Read-back of the views against the final layout
check-views: views
	$(FLOW_OPENROAD) -log $(FLOW_LOGS)/check_views.log scripts/check_views.tcl

# Insertion delay and pins by edge for the integration notes, from the final layout and its views
integration-figures: views
	@mkdir -p $(FLOW_BUILD)/integration
	$(FLOW_OPENROAD) -log $(FLOW_LOGS)/integration_figures.log scripts/integration_figures.tcl \
		> $(FLOW_BUILD)/integration/figures.txt
	grep -v '^\[' $(FLOW_BUILD)/integration/figures.txt

# Own checks of the targets that sign-off does not measure
check-floorplan: stitch
	$(FLOW_OPENROAD) -log $(FLOW_LOGS)/check_floorplan.log scripts/check_floorplan.tcl

check-targets:
	$(FLOW_OPENROAD) -log $(FLOW_LOGS)/check_targets.log scripts/check_targets.tcl

scan-shift:
	scripts/scan_shift_sim

x-check:
	scripts/x_check_sim

ir-map:
	$${PYTHON_EXE:-python3} scripts/ir_map.py

# The own checks on bad inputs from tests/cases, each of which must fail; the scan case needs the
# final netlist
cases_openroad = $(patsubst DESIGN_BUILD=%,DESIGN_BUILD=build/cases,$(FLOW_OPENROAD))
check-cases:
	@mkdir -p build/cases
	sed -f tests/cases/x_check_out_last_without_reset.sed rtl/ser_egress.sv > build/cases/ser_egress.sv
	! RTL_FILES="$$(python3 -c 'import json; print(" ".join(json.load(open("design.json"))["files"]))' \
		| sed 's|rtl/ser_egress.sv|build/cases/ser_egress.sv|')" scripts/x_check_sim
	sed -f tests/cases/scan_shift_cut_chain.sed $(FLOW_BUILD)/final.v > build/cases/final_cut.v
	! scripts/scan_shift_sim --netlist build/cases/final_cut.v --work build/cases/scan_shift
	! $${PYTHON_EXE:-python3} scripts/ir_map.py --ir tests/cases/ir_map_over_limit --out build/cases/ir_map
	! $(cases_openroad) -log build/cases/check_targets.log scripts/check_targets.tcl
	rm -rf build/cases/views && mkdir -p build/cases/views
	ln -s $(abspath $(FLOW_BUILD))/views/* build/cases/views/
	rm build/cases/views/$(FLOW_DESIGN)_slow.lib
	sed -f tests/cases/views_setup_arc.sed $(FLOW_BUILD)/views/$(FLOW_DESIGN)_slow.lib > build/cases/views/$(FLOW_DESIGN)_slow.lib
	! VIEWS=build/cases/views VIEW_SOURCE=$(FLOW_BUILD)/final.odb $(cases_openroad) -log build/cases/check_views.log \
		scripts/check_views.tcl
	@echo "CHECK CASES PASS: every own check failed on its bad input"

.DEFAULT_GOAL := $(backend_saved_goal)
