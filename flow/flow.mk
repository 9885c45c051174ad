FLOW_DIR ?= build/flow
THREADS ?= 4
PLATFORM_DIR ?= $(FLOW_HOME)/platforms/asap7

export TMPDIR := /tmp
export PLATFORM_DIR
export THREADS
export FLOW_OUT := $(FLOW_DIR)
export FUNC_SDC := constraints/func.sdc
export DONT_USE_FILE := $(FLOW_DIR)/cells/dont_use.txt
export CORE_PERIOD_PS := 943

# design sources, in the order that design.json gives
export RTL_FILES := $(shell python3 scripts/design_files.py rtl)

OPENROAD := openroad -exit -no_init -threads $(THREADS)

# a stage reruns when the content of its inputs changes, so each one keeps the sums of its inputs
define input_sums
	@mkdir -p $(@D) $(FLOW_DIR)/logs $(FLOW_DIR)/reports
	@sha256sum $(filter-out FORCE,$^) > $@.new
	@echo "$(RTL_FILES) $(THREADS)" | sha256sum >> $@.new
	@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; fi
endef

# checks and diagnostic targets read the files that the stages built and rebuild none of them, so that a thread count
# other than the build's cannot start a stage again; a missing file stops them
define need
	@for file in $(1); do \
	  if [ ! -s $$file ]; then echo "$@: $$file is missing; build it first (make final THREADS=$(THREADS))"; exit 1; fi; \
	done
endef

.PHONY: scan legal views congestion check-floorplan-ci check-cells-ci
.PHONY: cells synth floorplan pdn place cts global_route route eco eco_pass final check-cells check-floorplan check-clock scan-shift xprop FORCE

cells: $(FLOW_DIR)/cells/allowed.txt
scan: $(FLOW_DIR)/scan.odb
synth: $(FLOW_DIR)/synth.v
floorplan: $(FLOW_DIR)/floorplan.odb
pdn: $(FLOW_DIR)/pdn.odb
place: $(FLOW_DIR)/place.odb
cts: $(FLOW_DIR)/cts.odb
global_route: $(FLOW_DIR)/global_route.odb
route: $(FLOW_DIR)/route.odb
eco: $(FLOW_DIR)/eco.odb
eco_pass: $(FLOW_DIR)/eco_pass.odb
final: $(FLOW_DIR)/final.gds

$(FLOW_DIR)/sums/cells: scripts/cell_list.py FORCE
	$(input_sums)
$(FLOW_DIR)/cells/allowed.txt: $(FLOW_DIR)/sums/cells
	python3 scripts/cell_list.py --platform $(PLATFORM_DIR) --out $(FLOW_DIR)/cells
$(FLOW_DIR)/cells/dont_use.txt: $(FLOW_DIR)/cells/allowed.txt

$(FLOW_DIR)/sums/synth: flow/synth.tcl $(RTL_FILES) $(FLOW_DIR)/cells/dont_use.txt FORCE
	$(input_sums)
$(FLOW_DIR)/synth.v: $(FLOW_DIR)/sums/synth
	@mkdir -p $(FLOW_DIR)/reports $(FLOW_DIR)/logs
	yosys -c flow/synth.tcl > $(FLOW_DIR)/logs/synth.log 2>&1 || (tail -20 $(FLOW_DIR)/logs/synth.log; exit 1)
	python3 scripts/check_cells.py --allowed $(FLOW_DIR)/cells/allowed.txt $@ | tee $(FLOW_DIR)/reports/synth_cells.txt
	python3 scripts/bus_ports.py $@ $(FLOW_DIR)/synth_ports.v

$(FLOW_DIR)/sums/floorplan: flow/floorplan.tcl flow/setup.tcl constraints/func.sdc constraints/common.sdc $(FLOW_DIR)/synth.v FORCE
	$(input_sums)
$(FLOW_DIR)/floorplan.odb: $(FLOW_DIR)/sums/floorplan
	$(OPENROAD) flow/floorplan.tcl > $(FLOW_DIR)/logs/floorplan.log 2>&1 || (tail -20 $(FLOW_DIR)/logs/floorplan.log; exit 1)

$(FLOW_DIR)/sums/pdn: flow/pdn.tcl flow/setup.tcl $(FLOW_DIR)/floorplan.odb FORCE
	$(input_sums)
$(FLOW_DIR)/pdn.odb: $(FLOW_DIR)/sums/pdn
	$(OPENROAD) flow/pdn.tcl > $(FLOW_DIR)/logs/pdn.log 2>&1 || (tail -20 $(FLOW_DIR)/logs/pdn.log; exit 1)

$(FLOW_DIR)/sums/scan: flow/place.tcl flow/scan.tcl flow/setup.tcl constraints/func.sdc constraints/common.sdc $(FLOW_DIR)/pdn.odb FORCE
	$(input_sums)
$(FLOW_DIR)/scan.odb: $(FLOW_DIR)/sums/scan
	PLACE_STEP=global $(OPENROAD) flow/place.tcl > $(FLOW_DIR)/logs/global_place.log 2>&1 || (tail -20 $(FLOW_DIR)/logs/global_place.log; exit 1)
	@if grep -E "WARNING STA-[0-9]+\] .* not found|^Warning: There are [0-9]+ (unconstrained endpoints|unclocked register|register/latch pins with no clock)" $(FLOW_DIR)/logs/global_place.log; then \
	  echo "constraints: an endpoint is unconstrained or a constraint matches nothing"; rm -f $@; exit 1; fi

$(FLOW_DIR)/sums/place: flow/place.tcl flow/setup.tcl constraints/func.sdc constraints/common.sdc $(FLOW_DIR)/scan.odb FORCE
	$(input_sums)
$(FLOW_DIR)/place.odb: $(FLOW_DIR)/sums/place
	PLACE_STEP=detail $(OPENROAD) flow/place.tcl > $(FLOW_DIR)/logs/place.log 2>&1 || (tail -20 $(FLOW_DIR)/logs/place.log; exit 1)
	grep -A3 -E "^(worst slack|tns)" $(FLOW_DIR)/logs/place.log | head -8

# from the clock tree on, timing is read at SS and FF
CORNERS_ALL := slow fast
PLATFORM_LEFS := $(PLATFORM_DIR)/lef/asap7_tech_1x_201209.lef \
	$(wildcard $(PLATFORM_DIR)/lef/asap7sc7p5t_28_*_1x_*.lef) \
	$(PLATFORM_DIR)/lef/fakeram_256x128.lef $(PLATFORM_DIR)/lef/fakeram7_256x32.lef
PLATFORM_GDS := $(wildcard $(PLATFORM_DIR)/gds/asap7sc7p5t_28_[LR]_*.gds $(PLATFORM_DIR)/gds/asap7sc7p5t_28_SL_*.gds)

$(FLOW_DIR)/sums/cts: flow/cts.tcl flow/cts_balance.tcl flow/scan_order.tcl flow/setup.tcl constraints/func.sdc constraints/common.sdc $(FLOW_DIR)/cells/allowed.txt $(FLOW_DIR)/place.odb FORCE
	$(input_sums)
$(FLOW_DIR)/cts.odb: $(FLOW_DIR)/sums/cts
	CORNERS="$(CORNERS_ALL)" $(OPENROAD) flow/cts.tcl > $(FLOW_DIR)/logs/cts.log 2>&1 || (tail -20 $(FLOW_DIR)/logs/cts.log; exit 1)
	grep -E "^(worst slack|tns)" -A2 $(FLOW_DIR)/logs/cts.log | tail -12

$(FLOW_DIR)/sums/global_route: flow/global_route.tcl flow/setup.tcl flow/route_layers.tcl constraints/func.sdc constraints/common.sdc $(FLOW_DIR)/cts.odb FORCE
	$(input_sums)
$(FLOW_DIR)/global_route.odb: $(FLOW_DIR)/sums/global_route
	CORNERS="$(CORNERS_ALL)" $(OPENROAD) flow/global_route.tcl > $(FLOW_DIR)/logs/global_route.log 2>&1 || (tail -20 $(FLOW_DIR)/logs/global_route.log; exit 1)
	grep -E "global route overflow|^worst slack|^tns" $(FLOW_DIR)/logs/global_route.log | tail -8

$(FLOW_DIR)/sums/route: flow/route.tcl flow/setup.tcl flow/route_layers.tcl constraints/func.sdc constraints/common.sdc $(FLOW_DIR)/global_route.odb FORCE
	$(input_sums)
$(FLOW_DIR)/route.odb: $(FLOW_DIR)/sums/route
	CORNERS="$(CORNERS_ALL)" $(OPENROAD) flow/route.tcl > $(FLOW_DIR)/logs/route.log 2>&1 || (tail -20 $(FLOW_DIR)/logs/route.log; exit 1)
	grep -E "Total number of violations" $(FLOW_DIR)/logs/route.log | tail -1

$(FLOW_DIR)/sums/eco: flow/eco.tcl flow/eco_procs.tcl flow/setup.tcl flow/route_layers.tcl constraints/func.sdc constraints/common.sdc $(FLOW_DIR)/route.odb FORCE
	$(input_sums)
$(FLOW_DIR)/eco.odb: $(FLOW_DIR)/sums/eco
	CORNERS="$(CORNERS_ALL)" $(OPENROAD) flow/eco.tcl > $(FLOW_DIR)/logs/eco.log 2>&1 || (tail -20 $(FLOW_DIR)/logs/eco.log; exit 1)
	ECO_STEP=apply $(OPENROAD) flow/eco.tcl > $(FLOW_DIR)/logs/eco_apply.log 2>&1 || (tail -20 $(FLOW_DIR)/logs/eco_apply.log; exit 1)
	grep -E "^ECO:|Total number of violations|^worst slack|^tns" $(FLOW_DIR)/logs/eco.log | tail -12

# the threshold pass again on the ECO's database, with the constraints read after extraction (see flow/eco_pass.tcl)
$(FLOW_DIR)/sums/eco_pass: flow/eco_pass.tcl flow/eco_procs.tcl flow/setup.tcl flow/route_layers.tcl constraints/func.sdc constraints/common.sdc $(FLOW_DIR)/eco.odb FORCE
	$(input_sums)
$(FLOW_DIR)/eco_pass.odb: $(FLOW_DIR)/sums/eco_pass
	CORNERS="$(CORNERS_ALL)" $(OPENROAD) flow/eco_pass.tcl > $(FLOW_DIR)/logs/eco_pass.log 2>&1 || (tail -20 $(FLOW_DIR)/logs/eco_pass.log; exit 1)
	ECO_STEP=apply $(OPENROAD) flow/eco_pass.tcl > $(FLOW_DIR)/logs/eco_pass_apply.log 2>&1 || (tail -20 $(FLOW_DIR)/logs/eco_pass_apply.log; exit 1)
	grep -E "^ECO pass:|^worst slack|^tns" $(FLOW_DIR)/logs/eco_pass.log $(FLOW_DIR)/logs/eco_pass_apply.log | tail -12

# the final views come from the ECO pass's database, or from another stage's with FINAL_FROM=route or FINAL_FROM=eco
FINAL_FROM ?= eco_pass
export FINAL_FROM
$(FLOW_DIR)/sums/final: flow/final.tcl flow/setup.tcl constraints/func.sdc constraints/common.sdc $(FLOW_DIR)/$(FINAL_FROM).odb FORCE
	$(input_sums)
$(FLOW_DIR)/final.odb: $(FLOW_DIR)/sums/final
	FINAL_STEP=ports $(OPENROAD) flow/final.tcl > $(FLOW_DIR)/logs/final_ports.log 2>&1 || (tail -20 $(FLOW_DIR)/logs/final_ports.log; exit 1)
	CORNERS="$(CORNERS_ALL)" $(OPENROAD) flow/final.tcl > $(FLOW_DIR)/logs/final.log 2>&1 || (tail -20 $(FLOW_DIR)/logs/final.log; exit 1)
$(FLOW_DIR)/final.def $(FLOW_DIR)/final.v: $(FLOW_DIR)/final.odb

# the technology file's LEF paths count from the DEF's folder, so it is written for that folder
$(FLOW_DIR)/sums/gds: $(FLOW_DIR)/final.def scripts/gds_dates.py FORCE
	$(input_sums)
$(FLOW_DIR)/final.gds: $(FLOW_DIR)/sums/gds
	$(PYTHON_EXE) $(FLOW_HOME)/util/generate_klayout_tech.py \
		--template $(PLATFORM_DIR)/KLayout/asap7.lyt \
		--output $(FLOW_DIR)/final.lyt \
		--lef-files $(PLATFORM_LEFS) \
		--reference-dir $(FLOW_DIR)
	GDS_ALLOW_EMPTY='fakeram.*' klayout -zz -rd design_name=sar_slice \
		-rd in_def=$(FLOW_DIR)/final.def \
		-rd in_files="$(PLATFORM_GDS)" \
		-rd seal_file="" \
		-rd out_file=$@ \
		-rd tech_file=$(FLOW_DIR)/final.lyt \
		-rd layer_map="" \
		-r $(FLOW_HOME)/util/def2stream.py > $(FLOW_DIR)/logs/gds.log 2>&1 || (tail -20 $(FLOW_DIR)/logs/gds.log; rm -f $@; exit 1)
	@if grep -q "ERROR" $(FLOW_DIR)/logs/gds.log; then grep "ERROR" $(FLOW_DIR)/logs/gds.log | head; rm -f $@; exit 1; fi
	# the stream writer stamps the time of writing into the library and each structure; at zero, two builds' GDS compare
	python3 scripts/gds_dates.py $@ || (rm -f $@; exit 1)

# SHA-256 of each stage's result, so that two builds of one commit, or a rebuild and a release record, can be compared;
# the SPEF's *DATE line holds the time of writing, so a last line gives the sum of the SPEF without that line
DIGEST_FILES := synth.v floorplan.odb pdn.odb scan.odb place.odb cts.odb global_route.odb route.odb eco.odb eco_pass.odb \
	final.odb final.def final.v final.spef final.gds
DIGEST_LIST = cd $(FLOW_DIR) && sha256sum $(DIGEST_FILES) && \
	printf '%s  final.spef without its *DATE line\n' "$$(grep -v '^\*DATE ' final.spef | sha256sum | cut -c1-64)"
.PHONY: digests
digests:
	$(call need,$(addprefix $(FLOW_DIR)/,$(DIGEST_FILES)))
	@mkdir -p $(FLOW_DIR)/reports
	($(DIGEST_LIST)) > $(FLOW_DIR)/reports/digests.txt
	cat $(FLOW_DIR)/reports/digests.txt

# compares the list that make digests writes with a committed one (release 1.1.2's by default), line for line, and
# fails on any sum, file or line that differs; the dated SPEF's own line is left out on both sides, since it never
# repeats, and its sum without the date is compared instead
DIGESTS_REF ?= runs/r23_digests.txt
.PHONY: compare-digests
compare-digests:
	$(call need,$(DIGESTS_REF) $(addprefix $(FLOW_DIR)/,$(DIGEST_FILES)))
	@mkdir -p $(FLOW_DIR)/reports
	($(DIGEST_LIST)) | grep -v '  final\.spef$$' > $(FLOW_DIR)/reports/digests_now.txt
	grep -v '^#' $(DIGESTS_REF) | grep -v '  final\.spef$$' > $(FLOW_DIR)/reports/digests_ref.txt
	diff $(FLOW_DIR)/reports/digests_ref.txt $(FLOW_DIR)/reports/digests_now.txt && \
	  echo "compare-digests PASS: $$(grep -c . $(FLOW_DIR)/reports/digests_now.txt) lines equal to $(DIGESTS_REF)"

# the list check on the synthesised, placed, routed and final netlists
check-cells:
	$(call need,$(FLOW_DIR)/cells/allowed.txt $(FLOW_DIR)/synth.v $(FLOW_DIR)/place.v $(FLOW_DIR)/route.v $(FLOW_DIR)/final.v)
	python3 scripts/check_cells.py --allowed $(FLOW_DIR)/cells/allowed.txt $(FLOW_DIR)/synth.v $(FLOW_DIR)/place.v $(FLOW_DIR)/route.v $(FLOW_DIR)/final.v

check-floorplan:
	$(call need,$(FLOW_DIR)/place.odb)
	$(OPENROAD) scripts/check_floorplan.tcl

# clock checks, one corner a session
CLOCK_STAGE ?= cts
check-clock:
	$(call need,$(FLOW_DIR)/$(CLOCK_STAGE).odb)
	@mkdir -p $(FLOW_DIR)/reports
	@status=0; for corner in $(CORNERS_ALL); do \
	  CORNERS=$$corner CLOCK_STAGE=$(CLOCK_STAGE) $(OPENROAD) scripts/check_clock.tcl > $(FLOW_DIR)/reports/check_clock_$$corner.txt 2>&1 || status=1; \
	  grep -E "^(core_clk|cell_clk|  |clock check)" $(FLOW_DIR)/reports/check_clock_$$corner.txt; \
	done; exit $$status

SCAN_NETLIST ?= $(FLOW_DIR)/final.v
scan-shift:
	$(call need,$(SCAN_NETLIST))
	scripts/scan_shift.sh $(SCAN_NETLIST) $(FLOW_DIR)/scan_shift

XPROP_NETLIST ?= $(FLOW_DIR)/synth.v
xprop:
	$(call need,$(XPROP_NETLIST))
	scripts/xprop_reset.sh $(XPROP_NETLIST) $(FLOW_DIR)/xprop_$(basename $(notdir $(XPROP_NETLIST)))

# checks that CI runs on the database from global placement
# global placement does not keep the macros' keep-outs, so the checks read the legalised database
$(FLOW_DIR)/sums/legal: flow/place.tcl flow/setup.tcl constraints/func.sdc constraints/common.sdc $(FLOW_DIR)/scan.odb FORCE
	$(input_sums)
$(FLOW_DIR)/repair_design.odb: $(FLOW_DIR)/sums/legal
	PLACE_STEP=legal $(OPENROAD) flow/place.tcl > $(FLOW_DIR)/logs/legal.log 2>&1 || (tail -20 $(FLOW_DIR)/logs/legal.log; exit 1)

legal: $(FLOW_DIR)/repair_design.odb

check-floorplan-ci: $(FLOW_DIR)/repair_design.odb
	CHECK_DB=$(FLOW_DIR)/repair_design.odb $(OPENROAD) scripts/check_floorplan.tcl

check-cells-ci: $(FLOW_DIR)/repair_design.odb
	python3 scripts/check_cells.py --allowed $(FLOW_DIR)/cells/allowed.txt $(FLOW_DIR)/synth.v $(FLOW_DIR)/scan.v $(FLOW_DIR)/repair_design.v

# hand-off views of the final database, each mode's SDC and each corner's timing model from a session of its own
# VIEWS_ONLY=1 writes them from the final files that FLOW_DIR already holds (a copied run) and rebuilds none of those
VIEWS_INPUTS := $(if $(VIEWS_ONLY),,$(FLOW_DIR)/final.gds $(FLOW_DIR)/final.v $(FLOW_DIR)/cells/allowed.txt)
views: $(VIEWS_INPUTS)
	rm -rf $(FLOW_DIR)/views
	@mkdir -p $(FLOW_DIR)/views $(FLOW_DIR)/logs
	VIEWS_MODE=func CORNERS="slow typical fast" $(OPENROAD) flow/views.tcl > $(FLOW_DIR)/logs/views_func.log 2>&1 || (tail -20 $(FLOW_DIR)/logs/views_func.log; exit 1)
	VIEWS_MODE=shift CORNERS="slow typical fast" $(OPENROAD) flow/views.tcl > $(FLOW_DIR)/logs/views_shift.log 2>&1 || (tail -20 $(FLOW_DIR)/logs/views_shift.log; exit 1)
	CORNERS=slow $(OPENROAD) flow/views.tcl > $(FLOW_DIR)/logs/views_slow.log 2>&1 || (tail -20 $(FLOW_DIR)/logs/views_slow.log; exit 1)
	CORNERS=typical $(OPENROAD) flow/views.tcl > $(FLOW_DIR)/logs/views_typical.log 2>&1 || (tail -20 $(FLOW_DIR)/logs/views_typical.log; exit 1)
	CORNERS=fast $(OPENROAD) flow/views.tcl > $(FLOW_DIR)/logs/views_fast.log 2>&1 || (tail -20 $(FLOW_DIR)/logs/views_fast.log; exit 1)
	cp $(FLOW_DIR)/final.gds $(FLOW_DIR)/views/sar_slice.gds
	cp $(FLOW_DIR)/final.v $(FLOW_DIR)/views/sar_slice.v
	cp $(FLOW_DIR)/final.spef $(FLOW_DIR)/views/sar_slice.spef
	cp $(FLOW_DIR)/cells/allowed.txt scripts/cell_list.py $(FLOW_DIR)/views/
	ls -l $(FLOW_DIR)/views

# congestion map of the global route: the router's usage per tile as CSV and PNG
congestion:
	$(call need,$(FLOW_DIR)/global_route.odb)
	QT_QPA_PLATFORM=offscreen CONGESTION_STAGE=global_route openroad -gui -exit -no_init -threads $(THREADS) scripts/congestion_map.tcl > $(FLOW_DIR)/logs/congestion.log 2>&1 || (tail -20 $(FLOW_DIR)/logs/congestion.log; exit 1)
	python3 scripts/congestion_png.py $(FLOW_DIR)/reports/congestion_global_route.csv $(FLOW_DIR)/reports/congestion_global_route.png

# pictures for the README and run records: the clock trees over the cells, and each rail's IR drop from the sign-off run
SIGNOFF_DIR ?= build/signoff/final
PICTURE_DB = $(if $(wildcard $(FLOW_DIR)/final.odb),$(FLOW_DIR)/final.odb,$(FLOW_DIR)/cts.odb)
.PHONY: pictures
pictures:
	$(call need,$(PICTURE_DB) $(SIGNOFF_DIR)/ir/VDD.voltage.csv $(SIGNOFF_DIR)/ir/VSS.voltage.csv)
	@mkdir -p $(FLOW_DIR)/reports $(FLOW_DIR)/logs
	DUMP_DB=$(PICTURE_DB) DUMP_CSV=$(FLOW_DIR)/reports/clock_dump.csv $(OPENROAD) scripts/clock_dump.tcl > $(FLOW_DIR)/logs/clock_dump.log 2>&1 || (tail -20 $(FLOW_DIR)/logs/clock_dump.log; exit 1)
	python3 scripts/clock_png.py $(FLOW_DIR)/reports/clock_dump.csv $(FLOW_DIR)/reports/clock_upper.png --width 600 --levels 5
	python3 scripts/clock_png.py $(FLOW_DIR)/reports/clock_dump.csv $(FLOW_DIR)/reports/clock_tree.png --width 1200
	for rail in VDD VSS; do \
	  python3 scripts/ir_png.py $(SIGNOFF_DIR)/ir/$$rail.voltage.csv $(FLOW_DIR)/reports/ir_$$rail.png --layout $(FLOW_DIR)/reports/clock_dump.csv || exit 1; \
	done
