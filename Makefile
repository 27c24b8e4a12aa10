include tools/tools.mk

SHELL := /bin/bash
.SHELLFLAGS := -o pipefail -c
.DELETE_ON_ERROR:

# LEVELS
# A level is a folder flow/NAME with its setup.tcl; the tile comes first, since the top reads its views.
LEVELS ?= $(filter sdm_tile,$(notdir $(wildcard flow/sdm_tile))) \
          $(filter-out sdm_tile lib,$(notdir $(patsubst %/setup.tcl,%,$(wildcard flow/*/setup.tcl))))
STAGES := synth floorplan place cts route final gds views

# Each level's defaults; any can be given on the command line, as sdm_tile_BUILD=build/stub_tile.
# The top takes the tile as a hardened block, so its layout waits for the tile's views.
sdm_tile_BUILD ?= build/sdm_tile
sdm_cluster_BLACKBOX ?= sdm_tile
sdm_cluster_MACROS ?= $(sdm_tile_BUILD)/views/sdm_tile.lef $(sdm_tile_BUILD)/6_final.gds

define level_defaults
$(1)_BUILD ?= build/$(1)
$(1)_RTL ?= $$(if $$(wildcard designs/$(1).json),$$(shell tclsh flow/lib/design_files.tcl designs/$(1).json),\
	$$(sort $$(wildcard rtl/*.sv)))
$(1)_BLACKBOX ?=
$(1)_PARAMETERS ?=
$(1)_MACROS ?=
$(1)_SDC := $$(shell sed -n 's/^set design_sdc //p' flow/$(1)/setup.tcl)
endef
$(foreach level,$(LEVELS),$(eval $(call level_defaults,$(level))))

.PHONY: all FORCE
all: $(foreach level,$(LEVELS),views-$(level) gds-$(level))
FORCE:

# FINGERPRINTS
# A stage is redone when the content of its inputs changes, not their dates: its fingerprint file is
# rewritten only when the sums of its inputs, the tools' versions or its settings differ.
# $(call fingerprint,FILE,INPUTS,SETTINGS)
define fingerprint
	@mkdir -p $(dir $(1))
	@{ sha256sum $(2); echo '$(TOOL_VERSIONS) $(3)'; } > $(1).new
	@if cmp -s $(1).new $(1); then rm $(1).new; else mv $(1).new $(1); echo "$(1): inputs changed"; fi
endef

FLOW_COMMON := flow/lib/setup.tcl flow/lib/kit.tcl flow/lib/report.tcl flow/lib/checks.tcl

# $(call pnr_stage,LEVEL,SCRIPT,LOG[,ENVIRONMENT])
pnr_stage = mkdir -p $($(1)_BUILD)/logs && $(4) FLOW_LEVEL=$(1) FLOW_BUILD=$($(1)_BUILD) FLOW_SESSION="$(PNR_RUN)" \
	$(PNR_RUN) -log $($(1)_BUILD)/logs/$(3).log flow/lib/$(2).tcl > /dev/null \
	|| { tail -20 $($(1)_BUILD)/logs/$(3).log; exit 1; }

# STAGES OF ONE LEVEL
define level_rules
$(1)_B := $$($(1)_BUILD)
$(1)_LEVEL_FILES = flow/$(1)/setup.tcl $$($(1)_SDC)

.PHONY: $(foreach stage,$(STAGES),$(stage)-$(1))
synth-$(1): $$($(1)_B)/1_synth.v
floorplan-$(1): $$($(1)_B)/2_floorplan.odb
place-$(1): $$($(1)_B)/3_place.odb
cts-$(1): $$($(1)_B)/4_cts.odb
route-$(1): $$($(1)_B)/5_route.odb
final-$(1): $$($(1)_B)/6_final.odb
gds-$(1): $$($(1)_B)/6_final.gds
views-$(1): $$($(1)_B)/views/$(1).lef

$$($(1)_B)/hash/synth: $$($(1)_RTL) $$($(1)_LEVEL_FILES) tools/synth.tcl flow/lib/kit.tcl FORCE
	$$(call fingerprint,$$@,$$(filter-out FORCE,$$^),$$($(1)_BLACKBOX) $$($(1)_PARAMETERS))
$$($(1)_B)/1_synth.v: $$($(1)_B)/hash/synth
	@mkdir -p $$(@D)/logs
	FLOW_LEVEL=$(1) FLOW_BUILD=$$(@D) SYNTH_SOURCES="$$($(1)_RTL)" SYNTH_BLACKBOX="$$($(1)_BLACKBOX)" \
	  SYNTH_PARAMETERS="$$($(1)_PARAMETERS)" \
	  $$(SYNTH_RUN) > $$(@D)/logs/synth.log 2>&1 || { tail -20 $$(@D)/logs/synth.log; exit 1; }
	@grep -h 'FLOW-040' $$(@D)/logs/synth.log || true

$$($(1)_B)/hash/floorplan: $$($(1)_B)/1_synth.v $$($(1)_MACROS) $$($(1)_LEVEL_FILES) $(FLOW_COMMON) flow/lib/floorplan.tcl \
		flow/lib/scan.tcl flow/lib/pins.tcl $$(wildcard flow/$(1)/floorplan.tcl flow/$(1)/pdn.tcl) FORCE
	$$(call fingerprint,$$@,$$(filter-out FORCE,$$^))
$$($(1)_B)/2_floorplan.odb: $$($(1)_B)/hash/floorplan
	$$(call pnr_stage,$(1),floorplan,2_floorplan)

$$($(1)_B)/hash/place: $$($(1)_B)/2_floorplan.odb $$($(1)_LEVEL_FILES) $(FLOW_COMMON) flow/lib/place.tcl \
		flow/lib/scan.tcl flow/lib/spares.tcl $$(wildcard flow/$(1)/place.tcl) FORCE
	$$(call fingerprint,$$@,$$(filter-out FORCE,$$^))
$$($(1)_B)/3_place.odb: $$($(1)_B)/hash/place
	$$(call pnr_stage,$(1),place,3_place)

$$($(1)_B)/hash/cts: $$($(1)_B)/3_place.odb $$($(1)_LEVEL_FILES) $(FLOW_COMMON) flow/lib/cts.tcl \
		flow/lib/spares.tcl flow/lib/sample_stage.tcl $$(wildcard flow/$(1)/clock.tcl flow/$(1)/output_hold.tcl) FORCE
	$$(call fingerprint,$$@,$$(filter-out FORCE,$$^))
$$($(1)_B)/4_cts.odb: $$($(1)_B)/hash/cts
	$$(call pnr_stage,$(1),cts,4_cts)

$$($(1)_B)/hash/route: $$($(1)_B)/4_cts.odb $$($(1)_LEVEL_FILES) $(FLOW_COMMON) flow/lib/route.tcl \
		$$(wildcard flow/$(1)/route.tcl flow/$(1)/output_hold.tcl) FORCE
	$$(call fingerprint,$$@,$$(filter-out FORCE,$$^))
$$($(1)_B)/5_route.odb: $$($(1)_B)/hash/route
	$$(call pnr_stage,$(1),route,5_route)

$$($(1)_B)/hash/final: $$($(1)_B)/5_route.odb $$($(1)_LEVEL_FILES) $(FLOW_COMMON) flow/lib/final.tcl \
		flow/lib/spares.tcl $$(wildcard flow/$(1)/eco.tcl flow/$(1)/output_hold.tcl) FORCE
	$$(call fingerprint,$$@,$$(filter-out FORCE,$$^))
$$($(1)_B)/6_final.odb: $$($(1)_B)/hash/final
	for corner in slow fast; do \
	  $$(call pnr_stage,$(1),final,6_final_$$$$corner,FLOW_ECO_CORNER=$$$$corner) || exit 1; \
	done

$$($(1)_B)/hash/gds: $$($(1)_B)/6_final.odb flow/lib/gds.py flow/lib/kit.tcl flow/$(1)/setup.tcl FORCE
	$$(call fingerprint,$$@,$$(filter-out FORCE,$$^) $$($(1)_B)/6_final.def)
$$($(1)_B)/6_final.gds: $$($(1)_B)/hash/gds
	$$(call gds_merge,$(1),$$(@D)/6_final.def,$$@,$$(@D)/logs/gds.log)

$$($(1)_B)/hash/views: $$($(1)_B)/6_final.odb $$($(1)_LEVEL_FILES) $(FLOW_COMMON) flow/lib/views.tcl FORCE
	$$(call fingerprint,$$@,$$(filter-out FORCE,$$^))
$$($(1)_B)/views/$(1).lef: $$($(1)_B)/hash/views
	for corner in slow typical fast; do \
	  $$(call pnr_stage,$(1),views,views_$$$$corner,FLOW_VIEW_CORNER=$$$$corner) || exit 1; \
	done
endef
$(foreach level,$(LEVELS),$(eval $(call level_rules,$(level))))

# A level may add rules of its own, such as inputs that only its scripts read.
include $(wildcard $(foreach level,$(LEVELS),flow/$(level)/rules.mk))

# Kit files for the GDS merge, from the same Tcl that the flow reads.
kit_value = eval "$$(FLOW_LEVEL=$(1) tclsh flow/lib/kit_files.tcl)"

# $(call gds_merge,LEVEL,DEF,GDS,LOG)
gds_merge = $(call kit_value,$(1)) && klayout -zz -r flow/lib/gds.py -rd def_file=$(2) \
	-rd tech_file="$$tech" -rd lef_files="$$lefs" -rd gds_files="$$gds" -rd out_file=$(3) \
	> $(4) 2>&1 || { tail -20 $(4); exit 1; }

# PICTURES
# A small picture of each level's final layout for the documents, drawn by OpenROAD without a display.
.PHONY: images
images: $(foreach level,$(LEVELS),doc/images/$(level).png)
define level_image
doc/images/$(1).png: $$($(1)_BUILD)/6_final.odb flow/lib/image.tcl
	@mkdir -p $$(@D) $$($(1)_BUILD)/logs
	FLOW_LEVEL=$(1) FLOW_BUILD=$$($(1)_BUILD) FLOW_IMAGE=$$(abspath $$@) QT_QPA_PLATFORM=offscreen \
	  openroad -no_init -no_splash -exit flow/lib/image.tcl > $$($(1)_BUILD)/logs/image.log 2>&1 \
	  && test -s $$@ || { tail -20 $$($(1)_BUILD)/logs/image.log; exit 1; }
endef
$(foreach level,$(LEVELS),$(eval $(call level_image,$(level))))

# CI
# The tile through placement, which fails on an unconstrained endpoint, a constraint that matches nothing, an
# illegal macro or an unconnected supply, then the placed netlist proved against the RTL.
.PHONY: ci-tile equiv-sdm_tile
ci-tile: place-sdm_tile equiv-sdm_tile
equiv-sdm_tile: $(sdm_tile_BUILD)/3_place.odb
	$(call equiv_run,sdm_tile,$(sdm_tile_BUILD),$(sdm_tile_BUILD)/3_place.v,$(sdm_tile_RTL),,$(sdm_tile_PARAMETERS))

# The top's placed netlist against its RTL, the tiles as black boxes.
.PHONY: equiv-sdm_cluster
equiv-sdm_cluster: $(sdm_cluster_BUILD)/3_place.odb
	$(call equiv_run,sdm_cluster,$(sdm_cluster_BUILD),$(sdm_cluster_BUILD)/3_place.v,$(sdm_cluster_RTL),\
	  $(sdm_cluster_BLACKBOX),$(sdm_cluster_PARAMETERS))

.PHONY: clean-%
clean-%:
	rm -rf $($*_BUILD)

# OWN CHECKS
# The kit's cell models are read where they lie. They cover its RVT cells only, and the other Vts have the same
# functions, so a netlist is simulated from a copy that names RVT cells.
KIT_MODELS := $(filter-out %/dff.v,$(wildcard $(FLOW_HOME)/platforms/asap7/verilog/stdcell/*.v))
rvt_copy = sed -E 's/_ASAP7_75t_S?L\b/_ASAP7_75t_R/g' $(1) > $(2)
CHECK_TIMEOUT := timeout 900
TILE_BUILD := $(sdm_tile_BUILD)
CLUSTER_BUILD := $(or $(sdm_cluster_BUILD),build/sdm_cluster)
TILE_FILES = $(shell tclsh flow/lib/design_files.tcl designs/sdm_tile.json)
CLUSTER_FILES = $(shell tclsh flow/lib/design_files.tcl designs/sdm_cluster.json)
# The clock gate wrapper serves both levels.
TILE_OWN_FILES = $(filter-out rtl/sdm_clock_gate.sv,$(TILE_FILES))
SCAN_STAGE_sdm_tile ?= 6_final
SCAN_STAGE_sdm_cluster ?= 6_final

# SPEED GRADES
# One layout of each level is signed off at every grade. The layout flow sets no grade and closes at the faster one.
GRADES := 106gbd 113gbd
LAYOUT_GRADE := 113gbd
# $(call grade_config,LEVEL,GRADE): the configuration of 106gbd carries the level's name, the others add the grade
grade_config = $(1)$(if $(filter 106gbd,$(2)),,_$(2))
SIGNOFF_OUT ?= build/signoff
$(foreach grade,$(GRADES),\
  $(eval TILE_RUN_$(grade) ?= $$(SIGNOFF_OUT)/$(call grade_config,sdm_tile,$(grade)))\
  $(eval TOP_RUN_$(grade) ?= $$(SIGNOFF_OUT)/$(call grade_config,sdm_cluster,$(grade))))
# Own checks that depend on the clock period
GRADE_CHECKS := ir-summary flat-timing measure-targets boundary-figures

.PHONY: check-floorplan-sdm_tile check-floorplan-sdm_cluster check-layout-sdm_tile check-layout-sdm_cluster \
	check-floorplan-mutants-sdm_tile check-floorplan-mutants-sdm_cluster scan-flush-sdm_tile scan-flush-sdm_cluster \
	known-outputs known-outputs-rtl known-outputs-synth check-sim-mutants

# Floorplan and scan targets on the placed level, and with its routed wires once it has them. CI runs the
# tile's, with the check's own damaged cases.
.PHONY: check-floorplan
check-floorplan: check-floorplan-sdm_tile check-floorplan-mutants-sdm_tile
check-floorplan-sdm_tile: $(TILE_BUILD)/3_place.odb
	$(CHECK_TIMEOUT) python3 scripts/check_floorplan.py sdm_tile --build $(TILE_BUILD)
check-floorplan-sdm_cluster: $(CLUSTER_BUILD)/3_place.odb
	$(CHECK_TIMEOUT) python3 scripts/check_floorplan.py sdm_cluster --build $(CLUSTER_BUILD)
check-layout-sdm_tile: $(TILE_BUILD)/3_place.odb $(TILE_BUILD)/6_final.odb
	$(CHECK_TIMEOUT) python3 scripts/check_floorplan.py sdm_tile --build $(TILE_BUILD) --routed $(TILE_BUILD)/6_final.def
check-layout-sdm_cluster: $(CLUSTER_BUILD)/3_place.odb $(CLUSTER_BUILD)/6_final.odb
	$(CHECK_TIMEOUT) python3 scripts/check_floorplan.py sdm_cluster --build $(CLUSTER_BUILD) \
	  --routed $(CLUSTER_BUILD)/6_final.def

# The same check on damaged copies of the placed level, each of which it must fail.
check-floorplan-mutants-sdm_tile: $(TILE_BUILD)/3_place.odb
	$(CHECK_TIMEOUT) python3 tests/checks/floorplan_mutants.py sdm_tile --build $(TILE_BUILD) \
	  $(if $(wildcard $(TILE_BUILD)/6_final.def),,--placed-only)
check-floorplan-mutants-sdm_cluster: $(CLUSTER_BUILD)/3_place.odb
	$(CHECK_TIMEOUT) python3 tests/checks/floorplan_mutants.py sdm_cluster --build $(CLUSTER_BUILD)

# Spare cells of the routed level against the flow's report of them, and the same check on damaged copies, each
# of which it must fail.
.PHONY: check-spares-sdm_tile check-spares-sdm_cluster check-spares-mutants-sdm_tile check-spares-mutants-sdm_cluster
check-spares-sdm_tile: $(TILE_BUILD)/6_final.odb
	$(CHECK_TIMEOUT) python3 scripts/check_spares.py sdm_tile --build $(TILE_BUILD)
check-spares-sdm_cluster: $(CLUSTER_BUILD)/6_final.odb
	$(CHECK_TIMEOUT) python3 scripts/check_spares.py sdm_cluster --build $(CLUSTER_BUILD)
check-spares-mutants-sdm_tile: $(TILE_BUILD)/6_final.odb
	$(CHECK_TIMEOUT) python3 tests/checks/spares_mutants.py sdm_tile --build $(TILE_BUILD)
check-spares-mutants-sdm_cluster: $(CLUSTER_BUILD)/6_final.odb
	$(CHECK_TIMEOUT) python3 tests/checks/spares_mutants.py sdm_cluster --build $(CLUSTER_BUILD)

# Scan shift through every chain of a netlist of the layout, with the lengths that the floorplan check traced.
scan-flush-sdm_tile: check-floorplan-sdm_tile $(TILE_BUILD)/$(SCAN_STAGE_sdm_tile).odb
	mkdir -p $(TILE_BUILD)/checks
	$(call rvt_copy,$(TILE_BUILD)/$(SCAN_STAGE_sdm_tile).v,$(TILE_BUILD)/checks/scan_netlist.v)
	python3 scripts/scan_lengths.py $(TILE_BUILD)/reports/floorplan_check.json > $(TILE_BUILD)/checks/scan_lengths.args
	$(call sim_run,sdm_tile_scan_tb,$(TILE_BUILD)/checks/scan_flush.log,$(KIT_MODELS) \
	  $(TILE_BUILD)/checks/scan_netlist.v tests/scan/scan_flush.sv tests/scan/sdm_tile_scan_tb.sv,\
	  $(SIM_NETLIST) $$(cat $(TILE_BUILD)/checks/scan_lengths.args))
	grep -E '^scan-flush: [0-9]+ passed, 0 failed$$' $(TILE_BUILD)/checks/scan_flush.log

# The top's chains and, through the tiles' own netlists and the clamps, the 32 tile chains.
SCAN_NETLIST_sdm_cluster ?= $(CLUSTER_BUILD)/6_final.v
scan-flush-sdm_cluster: check-floorplan-sdm_tile check-floorplan-sdm_cluster $(TILE_BUILD)/6_final.odb \
		$(SCAN_NETLIST_sdm_cluster)
	mkdir -p $(CLUSTER_BUILD)/checks
	$(call rvt_copy,$(SCAN_NETLIST_sdm_cluster),$(CLUSTER_BUILD)/checks/scan_netlist.v)
	$(call rvt_copy,$(TILE_BUILD)/6_final.v,$(CLUSTER_BUILD)/checks/scan_tile_netlist.v)
	python3 scripts/scan_lengths.py $(CLUSTER_BUILD)/reports/floorplan_check.json \
	  --tile $(TILE_BUILD)/reports/floorplan_check.json > $(CLUSTER_BUILD)/checks/scan_lengths.args
	$(call sim_run,sdm_cluster_scan_tb,$(CLUSTER_BUILD)/checks/scan_flush.log,$(KIT_MODELS) \
	  $(CLUSTER_BUILD)/checks/scan_netlist.v $(CLUSTER_BUILD)/checks/scan_tile_netlist.v tests/scan/scan_flush.sv \
	  tests/scan/sdm_cluster_scan_tb.sv,$(SIM_NETLIST) $$(cat $(CLUSTER_BUILD)/checks/scan_lengths.args))
	grep -E '^scan-flush: [0-9]+ passed, 0 failed$$' $(CLUSTER_BUILD)/checks/scan_flush.log

# No control output of the top unknown once reset has acted, on the RTL and on the top's synthesized netlist
# with the tiles as RTL. The bench counts nine checks (the unknown samples, the LLR words, three reads, three waits
# for a power state and the unmapped read), and every one must pass.
known-outputs: known-outputs-rtl known-outputs-synth
known-outputs-rtl:
	mkdir -p $(CLUSTER_BUILD)/checks
	$(call sim_run,sdm_cluster_known_tb,$(CLUSTER_BUILD)/checks/known_rtl.log,$(KIT_MODELS) $(CLUSTER_FILES) \
	  tb/sdm_apb_bfm.sv tests/xcheck/sdm_cluster_known_tb.sv,)
	grep -E '^known-outputs: 9 passed, 0 failed$$' $(CLUSTER_BUILD)/checks/known_rtl.log
known-outputs-synth: $(CLUSTER_BUILD)/1_synth.v
	mkdir -p $(CLUSTER_BUILD)/checks
	$(call rvt_copy,$<,$(CLUSTER_BUILD)/checks/known_netlist.v)
	$(call sim_run,sdm_cluster_known_tb,$(CLUSTER_BUILD)/checks/known_synth.log,$(KIT_MODELS) \
	  $(CLUSTER_BUILD)/checks/known_netlist.v $(TILE_FILES) tb/sdm_apb_bfm.sv tests/xcheck/sdm_cluster_known_tb.sv,\
	  $(SIM_NETLIST))
	grep -E '^known-outputs: 9 passed, 0 failed$$' $(CLUSTER_BUILD)/checks/known_synth.log

# The simulations on damaged inputs, each of which must fail for its own reason: a chain cut at one flop, the
# reset value of pm_pdn_ack taken out of the RTL, a floating input on the flop that drives pm_pdn_ack, the ID of
# release 1.1 in the register file, a supply fault that loses to a clearing write in the same cycle, a register file
# reset that asserts at once, and a status capture that arms with bit 20 of the word inverted.
# The floating input also leaves bit 8 of PWR_STATUS unknown, so that copy fails the power waits and the
# PWR_STATUS read as well.
check-sim-mutants: scan-flush-sdm_tile known-outputs-synth
	python3 tests/checks/damage.py $(TILE_BUILD)/checks/scan_netlist.v $(TILE_BUILD)/checks/scan_cut.v \
	  '\.SI\([^)]*\)' ".SI(1'b1)" --nth 1000
	! $(call sim_run,sdm_tile_scan_tb,$(TILE_BUILD)/checks/scan_cut.log,$(KIT_MODELS) \
	  $(TILE_BUILD)/checks/scan_cut.v tests/scan/scan_flush.sv tests/scan/sdm_tile_scan_tb.sv,\
	  $(SIM_NETLIST) $$(cat $(TILE_BUILD)/checks/scan_lengths.args))
	grep -E '^scan-flush: 3 passed, 1 failed$$' $(TILE_BUILD)/checks/scan_cut.log
	python3 tests/checks/damage.py rtl/sdm_power_seq.sv $(CLUSTER_BUILD)/checks/sdm_power_seq.sv \
	  "pm_pdn_ack <= 1'b1;" 'pm_pdn_ack <= pm_pdn_ack;'
	! $(call sim_run,sdm_cluster_known_tb,$(CLUSTER_BUILD)/checks/known_rtl_cut.log,$(KIT_MODELS) \
	  $(filter-out rtl/sdm_power_seq.sv,$(CLUSTER_FILES)) $(CLUSTER_BUILD)/checks/sdm_power_seq.sv \
	  tb/sdm_apb_bfm.sv tests/xcheck/sdm_cluster_known_tb.sv,)
	grep -m1 -E '^known outputs: pm_pdn_ack is' $(CLUSTER_BUILD)/checks/known_rtl_cut.log
	python3 tests/checks/damage.py $(CLUSTER_BUILD)/checks/known_netlist.v $(CLUSTER_BUILD)/checks/known_cut.v \
	  '(u_power_seq\.pm_pdn_ack\S*\s*\([^;]*?)\.D\([^)]*\)' "\1.D(1'bx)"
	! $(call sim_run,sdm_cluster_known_tb,$(CLUSTER_BUILD)/checks/known_synth_cut.log,$(KIT_MODELS) \
	  $(CLUSTER_BUILD)/checks/known_cut.v $(TILE_FILES) tb/sdm_apb_bfm.sv tests/xcheck/sdm_cluster_known_tb.sv,\
	  $(SIM_NETLIST))
	grep -m1 -E '^known outputs: pm_pdn_ack is' $(CLUSTER_BUILD)/checks/known_synth_cut.log
	grep -E '^known-outputs: 4 passed, 5 failed$$' $(CLUSTER_BUILD)/checks/known_synth_cut.log
	python3 tests/checks/damage.py rtl/sdm_apb_regs.sv $(CLUSTER_BUILD)/checks/sdm_apb_regs_id.sv --once \
	  "ID_VALUE = 32'h5D40_0002;" "ID_VALUE = 32'h5D40_0001;"
	! $(call sim_run,sdm_cluster_known_tb,$(CLUSTER_BUILD)/checks/known_rtl_id.log,$(KIT_MODELS) \
	  $(filter-out rtl/sdm_apb_regs.sv,$(CLUSTER_FILES)) $(CLUSTER_BUILD)/checks/sdm_apb_regs_id.sv \
	  tb/sdm_apb_bfm.sv tests/xcheck/sdm_cluster_known_tb.sv,)
	grep -m1 -E '^ERROR: .* known outputs: read 000 gave 5d400001, expected 5d400002 under ffffffff$$' \
	  $(CLUSTER_BUILD)/checks/known_rtl_id.log
	grep -E '^known-outputs: 8 passed, 1 failed$$' $(CLUSTER_BUILD)/checks/known_rtl_id.log
	python3 tests/checks/damage.py rtl/sdm_apb_regs.sv $(CLUSTER_BUILD)/checks/sdm_apb_regs.sv \
	  'else if \(shut_entry\)' 'else if (shut_entry && !fault_clear)'
	$(call sim_run,sdm_cluster_tb,$(CLUSTER_BUILD)/checks/fault_clear_wins.log,$(KIT_MODELS) \
	  $(filter-out rtl/sdm_apb_regs.sv,$(CLUSTER_FILES)) $(CLUSTER_BUILD)/checks/sdm_apb_regs.sv \
	  tb/sdm_apb_bfm.sv tb/sdm_port_checker.sv tb/sdm_cluster_tb.sv,+test=supply_fault)
	grep -m1 '^ERROR.* with a clearing write ending at its edge 3: PWR_STATUS read' \
	  $(CLUSTER_BUILD)/checks/fault_clear_wins.log
	grep -E '^BENCH FAIL$$' $(CLUSTER_BUILD)/checks/fault_clear_wins.log
	python3 tests/checks/damage.py rtl/sdm_reset_sync.sv $(CLUSTER_BUILD)/checks/sdm_reset_sync.sv --once \
	  'assign synchronized = second_stage \|\| assert_second_stage;' 'assign synchronized = second_stage;'
	$(call sim_run,sdm_cluster_tb,$(CLUSTER_BUILD)/checks/reset_at_once.log,$(KIT_MODELS) \
	  $(filter-out rtl/sdm_reset_sync.sv,$(CLUSTER_FILES)) $(CLUSTER_BUILD)/checks/sdm_reset_sync.sv \
	  tb/sdm_apb_bfm.sv tb/sdm_port_checker.sv tb/sdm_cluster_tb.sv,+test=apb_reset_fall)
	grep -m1 '^ERROR.* apply written at edge 0: read of LANE0_CFG ending at edge 2 gave 0x00000000' \
	  $(CLUSTER_BUILD)/checks/reset_at_once.log
	grep -E '^BENCH FAIL$$' $(CLUSTER_BUILD)/checks/reset_at_once.log
	python3 tests/checks/damage.py rtl/sdm_status_capture.sv $(CLUSTER_BUILD)/checks/sdm_status_capture.sv \
	  '(if \(!armed\) begin\n(?:.*\n)*?\s*)word <= word_in;' "\1word <= word_in ^ 32'h0010_0000;"
	$(call sim_run,sdm_cluster_tb,$(CLUSTER_BUILD)/checks/first_capture.log,$(KIT_MODELS) \
	  $(filter-out rtl/sdm_status_capture.sv,$(CLUSTER_FILES)) $(CLUSTER_BUILD)/checks/sdm_status_capture.sv \
	  tb/sdm_apb_bfm.sv tb/sdm_port_checker.sv tb/sdm_cluster_tb.sv,+test=status_start)
	grep -m1 '^ERROR.* first cycles of tile 0, parity [01]: TILE_STS\[0\] read 0x70403010' \
	  $(CLUSTER_BUILD)/checks/first_capture.log
	grep -E '^BENCH FAIL$$' $(CLUSTER_BUILD)/checks/first_capture.log
	@echo 'simulation-mutants: 7 passed, 0 failed'

# The tracker's changeover assertion on a copy of the RTL whose changeover comes one cycle early. The workload run
# must fail, and first on that assertion, ahead of the port comparison that the moved table also upsets.
.PHONY: check-changeover-fault
check-changeover-fault:
	mkdir -p $(CLUSTER_BUILD)/checks
	python3 tests/checks/damage.py rtl/sdm_tracker.sv $(CLUSTER_BUILD)/checks/sdm_tracker.sv \
	  "changeover_count_q == DELAY_WIDTH'\(CHANGEOVER_DELAY - 1\)" \
	  "changeover_count_q == DELAY_WIDTH'(CHANGEOVER_DELAY - 2)"
	! $(call sim_run,sdm_cluster_tb,$(CLUSTER_BUILD)/checks/changeover_early.log,$(KIT_MODELS) \
	  $(filter-out rtl/sdm_tracker.sv,$(CLUSTER_FILES)) $(CLUSTER_BUILD)/checks/sdm_tracker.sv \
	  tb/sdm_apb_bfm.sv tb/sdm_port_checker.sv tb/sdm_cluster_tb.sv,+test=workload)
	grep -m1 -A1 '^ERROR' $(CLUSTER_BUILD)/checks/changeover_early.log | grep 'Scope: .*\.changeover_on_time$$'

# Every register that the netlist changeover check binds by its synthesized name must exist in the tile's netlists.
# A copy with one of them renamed must fail.
.PHONY: check-bound-names
check-bound-names: $(TILE_BUILD)/1_synth.v $(TILE_BUILD)/6_final.odb
	mkdir -p $(TILE_BUILD)/checks
	python3 scripts/check_bound_names.py tb/sdm_tracker_netlist_check.sv $(TILE_BUILD)/1_synth.v $(TILE_BUILD)/6_final.v
	python3 tests/checks/damage.py $(TILE_BUILD)/1_synth.v $(TILE_BUILD)/checks/bound_names_cut.v \
	  'u_tracker\.version_q\[3\]\$$_SDFFE_PP0P_' 'u_tracker.version_q[3]$$_DFF_P_'
	! python3 scripts/check_bound_names.py tb/sdm_tracker_netlist_check.sv $(TILE_BUILD)/checks/bound_names_cut.v

# The same check on the tile's final netlist, where synthesis has dropped the assertion: a bind onto the tracker's
# registers by their netlist names, in the workload run with all eight tiles as that netlist. A copy whose
# changeover count keeps bit 0 at 1, and so counts by twos, must fail on it.
CHANGEOVER_NETLIST_FILES = $(KIT_MODELS) rtl/sdm_pkg.sv $(filter-out $(TILE_OWN_FILES),$(CLUSTER_FILES)) \
	tb/sdm_apb_bfm.sv tb/sdm_port_checker.sv tb/sdm_cluster_tb.sv tb/sdm_tracker_netlist_check.sv
.PHONY: check-changeover-netlist
check-changeover-netlist: $(TILE_BUILD)/6_final.odb
	mkdir -p $(TILE_BUILD)/checks
	$(call rvt_copy,$(TILE_BUILD)/6_final.v,$(TILE_BUILD)/checks/changeover_netlist.v)
	$(call sim_run,sdm_cluster_tb,$(TILE_BUILD)/checks/changeover_netlist.log,$(CHANGEOVER_NETLIST_FILES) \
	  $(TILE_BUILD)/checks/changeover_netlist.v,$(SIM_NETLIST) $(call sim_two_state,sdm_tile) +test=workload)
	grep -E '^BENCH PASS$$' $(TILE_BUILD)/checks/changeover_netlist.log
	python3 tests/checks/damage.py $(TILE_BUILD)/checks/changeover_netlist.v $(TILE_BUILD)/checks/changeover_cut.v \
	  '(u_tracker\.changeover_count_q\[0\]\S*\s*\([^;]*?)\.D\([^)]*\)' "\1.D(1'b1)"
	! $(call sim_run,sdm_cluster_tb,$(TILE_BUILD)/checks/changeover_cut.log,$(CHANGEOVER_NETLIST_FILES) \
	  $(TILE_BUILD)/checks/changeover_cut.v,$(SIM_NETLIST) $(call sim_two_state,sdm_tile) +test=workload)
	grep -m1 -A1 '^ERROR' $(TILE_BUILD)/checks/changeover_cut.log | \
	  grep 'Scope: .*\.u_changeover_check\.changeover_on_time$$'

# RESET DOMAINS
# No register of the top may take into its D logic a reset that asserts asynchronously unless that reset also resets
# it, since a fall close to a clock edge could then reach some of its bits and not others. Read from the synthesized
# netlist with the cells' functions from the kit's Liberty files, in functional mode.
RESET_LIBS = $$(FLOW_LEVEL=sdm_cluster tclsh flow/lib/kit_files.tcl | sed -n "s/^libs='\(.*\)'$$/\1/p")
reset_domains = $(CHECK_TIMEOUT) python3 scripts/check_reset_domains.py $(1) --liberty $(RESET_LIBS) \
	--synchronizer 'u_reset_sync_*' --blackbox $(sdm_cluster_BLACKBOX) --constant scan_mode=0 --constant scan_en=0
.PHONY: check-reset-domains check-reset-domains-damage
check-reset-domains: $(CLUSTER_BUILD)/1_synth.v
	$(call reset_domains,$<)

# A copy whose first applied settings flop also takes apb_rst_n through an OR gate must fail on that flop.
check-reset-domains-damage: $(CLUSTER_BUILD)/1_synth.v
	mkdir -p $(CLUSTER_BUILD)/checks
	python3 tests/checks/damage.py $< $(CLUSTER_BUILD)/checks/reset_domains_cut.v --once \
	  '(\\u_apb_regs\.applied\[0\]\S*\s*\([^;]*?)\.D\(([^)]*)\)([^;]*;)' \
	  '\1.D(reset_cut)\3 OR2x2_ASAP7_75t_R reset_cut_or (.Y(reset_cut), .A(\2), .B(apb_rst_n));'
	! $(call reset_domains,$(CLUSTER_BUILD)/checks/reset_domains_cut.v) > $(CLUSTER_BUILD)/checks/reset_domains_cut.log
	grep -E '^violation: u_apb_regs\.applied\[0\]\S*: reset apb_rst_n \(net apb_rst_n\) is in its D logic' \
	  $(CLUSTER_BUILD)/checks/reset_domains_cut.log

# LOW-POWER RESET
# In the low-power state the datapath clock stays stopped with rst_n held low, after the three edges that the
# synchronous resets need. A copy whose gate passes every edge of rst_n, as a plain reset term would, must fail.
.PHONY: lowpower-reset
lowpower-reset:
	mkdir -p $(CLUSTER_BUILD)/checks
	$(call sim_run,sdm_lowpower_reset_tb,$(CLUSTER_BUILD)/checks/lowpower_reset.log,$(KIT_MODELS) $(CLUSTER_FILES) \
	  tests/lowpower/sdm_lowpower_reset_tb.sv,)
	grep -E '^BENCH PASS$$' $(CLUSTER_BUILD)/checks/lowpower_reset.log
	python3 tests/checks/damage.py rtl/sdm_cluster.sv $(CLUSTER_BUILD)/checks/sdm_cluster.sv --once \
	  'assign datapath_enable = .*;' 'assign datapath_enable = datapath_open || !clk_rst_n;'
	! $(call sim_run,sdm_lowpower_reset_tb,$(CLUSTER_BUILD)/checks/lowpower_reset_cut.log,$(KIT_MODELS) \
	  $(filter-out rtl/sdm_cluster.sv,$(CLUSTER_FILES)) $(CLUSTER_BUILD)/checks/sdm_cluster.sv \
	  tests/lowpower/sdm_lowpower_reset_tb.sv,)
	grep -m1 'rst_n held low: the datapath clock ran' $(CLUSTER_BUILD)/checks/lowpower_reset_cut.log

# POWER-DOWN SIMULATION
# The quick run: the top's netlist with RTL tiles, the final one once it exists.
POWERDOWN_NETLIST ?= $(CLUSTER_BUILD)/6_final.v
POWERDOWN_OUT ?= build/powerdown
.PHONY: powerdown-sim powerdown-sim-netlist powerdown-damage
powerdown-sim:
	SIM_GATE=$(SIM_GATE) REGISTER_RECORD=$(REGISTER_RECORD) SIM_THREADS=$(THREADS) SYNTH_THREADS=$(THREADS) \
	  scripts/powerdown_sim.sh $(POWERDOWN_NETLIST) $(POWERDOWN_OUT)

# The whole cluster as laid out: the top's final netlist with the tile's, which it instantiates eight times.
POWERDOWN_TOP_NETLIST ?= $(CLUSTER_BUILD)/6_final.v
POWERDOWN_TILE_NETLIST ?= $(TILE_BUILD)/6_final.v
POWERDOWN_NETLIST_OUT ?= build/powerdown_netlist
powerdown-sim-netlist:
	SIM_GATE=$(SIM_GATE) SIM_THREADS=$(THREADS) scripts/powerdown_sim.sh $(POWERDOWN_TOP_NETLIST) \
	  $(POWERDOWN_NETLIST_OUT) $(POWERDOWN_TILE_NETLIST)

# The same runs on damaged copies, each of which must fail the check that it targets: copies of the top's netlist
# with one pin of the supply_fault logic moved, and a copy of the tile's netlist whose live table clock gate has
# lost its reset term, run eight times under the top's netlist.
POWERDOWN_DAMAGE_OUT ?= build/powerdown_damage
powerdown-damage:
	SIM_GATE=$(SIM_GATE) REGISTER_RECORD=$(REGISTER_RECORD) SIM_THREADS=$(THREADS) SYNTH_THREADS=$(THREADS) \
	  scripts/powerdown_damage.sh $(POWERDOWN_NETLIST) $(POWERDOWN_DAMAGE_OUT) $(POWERDOWN_TILE_NETLIST)

# LOW-POWER STATE
# The top's power with the tiles off and both clocks running, from the power-down bench on the whole cluster as laid
# out at each grade's clk period, computed with the libraries and parasitics of that grade's sign-off run of the top.
LOWPOWER_NETLIST ?= $(CLUSTER_BUILD)/6_final.v
LOWPOWER_TILE_NETLIST ?= $(TILE_BUILD)/6_final.v
LOWPOWER_RUNS ?= $(foreach grade,$(GRADES),$(TOP_RUN_$(grade)))
LOWPOWER_OUT ?= build/lowpower
# The target holds with the samples static, as they are with the equalizer off. LOWPOWER_SAMPLES=toggling measures
# the same state with the equalizer still sending, for the input stage ahead of the gate.
LOWPOWER_SAMPLES ?= static
.PHONY: lowpower-power
lowpower-power:
	SIM_GATE=$(SIM_GATE) SIM_THREADS=$(THREADS) python3 scripts/lowpower_power.py --netlist $(LOWPOWER_NETLIST) \
	  --tile-netlist $(LOWPOWER_TILE_NETLIST) --runs $(LOWPOWER_RUNS) --out $(LOWPOWER_OUT) --session "$(PNR_RUN)" \
	  --samples $(LOWPOWER_SAMPLES)

# SIGN-OFF
# Both levels from RTL to GDS, the whole sign-off of each at every grade, the tile first since the top reads its
# verdict, and the project's own checks. The checks of the layouts run beside the top's sign-off, on fewer threads,
# and those that read the sign-off runs after it. Every step runs even when an earlier one fails, and the target
# fails if any did.
# SIGNOFF_ARGS takes --release and --record for a release run.
SIGNOFF_JOBS ?= 6
SIGNOFF_ARGS ?=
LAYOUT_CHECKS := check-layout-sdm_tile check-layout-sdm_cluster scan-flush-sdm_tile scan-flush-sdm_cluster \
	check-spares-sdm_tile check-spares-sdm_cluster check-spares-mutants-sdm_tile check-spares-mutants-sdm_cluster \
	known-outputs check-sim-mutants check-changeover-fault check-changeover-netlist check-bound-names lowpower-reset powerdown-sim \
	powerdown-sim-netlist powerdown-damage check-upf exceptions scan-in-paths check-reset-domains \
	check-reset-domains-damage
# The low-power measurement reads the top's runs of every grade, and the targets of each grade read it.
RUN_CHECKS := lowpower-power $(foreach grade,$(GRADES),$(addsuffix -$(grade),$(GRADE_CHECKS)))
OWN_CHECKS := $(LAYOUT_CHECKS) $(RUN_CHECKS)
LAYOUT_CHECK_THREADS ?= 3
SIGNOFF_CONFIGS := $(foreach level,$(LEVELS),$(foreach grade,$(GRADES),$(call grade_config,$(level),$(grade))))
.PHONY: signoff own-checks layout-checks run-checks signoff-top-and-layout-checks \
	$(addprefix signoff-,$(SIGNOFF_CONFIGS)) $(addprefix signoff-grades-,$(LEVELS))
signoff: all
	@status=0; \
	for step in signoff-grades-sdm_tile signoff-top-and-layout-checks run-checks; do \
	  $(MAKE) --no-print-directory $$step || { echo "FAILED: $$step"; status=1; }; \
	done; \
	exit $$status
signoff-top-and-layout-checks:
	$(MAKE) --no-print-directory -k -j2 signoff-grades-sdm_cluster layout-checks THREADS=$(LAYOUT_CHECK_THREADS)

# The grades of a level read the same layout and not each other's runs, so they run side by side.
$(addprefix signoff-grades-,$(LEVELS)): signoff-grades-%:
	$(MAKE) --no-print-directory -k -j$(words $(GRADES)) \
	  $(foreach grade,$(GRADES),signoff-$(call grade_config,$*,$(grade)))
$(addprefix signoff-,$(SIGNOFF_CONFIGS)): signoff-%:
	signoff run signoff/$*.toml -j $(SIGNOFF_JOBS) --out build/signoff/$* $(SIGNOFF_ARGS)
own-checks: layout-checks run-checks
layout-checks run-checks:
	@status=0; \
	for check in $(if $(filter layout-checks,$@),$(LAYOUT_CHECKS),$(RUN_CHECKS)); do \
	  $(MAKE) --no-print-directory $$check || { echo "FAILED: $$check"; status=1; }; \
	done; \
	exit $$status

# POWER INTENT
# The UPF against the top's final netlist and the kit's cells, its damaged copies, and the domains and isolation
# as the layout reads them.
UPF := upf/sdm_cluster.upf
UPF_LEFS = $$(FLOW_LEVEL=sdm_cluster tclsh flow/lib/kit_files.tcl | sed -n "s/^lefs='\(.*\)'$$/\1/p")
.PHONY: check-upf
check-upf: $(CLUSTER_BUILD)/6_final.odb
	mkdir -p $(CLUSTER_BUILD)/checks
	$(CHECK_TIMEOUT) python3 scripts/check_upf.py $(UPF) --netlist $(CLUSTER_BUILD)/6_final.v --lef $(UPF_LEFS) \
	  --layout-subset $(CLUSTER_BUILD)/checks/layout.upf
	$(CHECK_TIMEOUT) python3 tests/checks/upf_damage.py $(UPF) --netlist $(CLUSTER_BUILD)/6_final.v --lef $(UPF_LEFS)
	$(call upf_read,sdm_cluster,$(CLUSTER_BUILD)/6_final.v,$(CLUSTER_BUILD)/checks/layout.upf,\
	  $(CLUSTER_BUILD)/checks/upf_read.log)
	grep -E '^upf-read: [0-9]+ passed, 0 failed$$' $(CLUSTER_BUILD)/checks/upf_read.log

# TIMING EXCEPTIONS
# The endpoints that each exception of each level's SDC covers, counted on the final database in every sign-off
# mode and in the layout flow's own reading. It fails on an exception that covers no endpoint in a mode that reads
# it, and on a count that cannot be made. Which paths an exception covers does not depend on the clock period, so
# the modes are read at one grade.
EXCEPTIONS_OUT ?= build/exceptions
EXCEPTIONS_GRADE ?= $(LAYOUT_GRADE)
.PHONY: exceptions
exceptions:
	mkdir -p $(EXCEPTIONS_OUT)
	for level in sdm_tile sdm_cluster; do \
	  build=$$(if [ $$level = sdm_tile ]; then echo $(TILE_BUILD); else echo $(CLUSTER_BUILD); fi); \
	  for mode in $$(python3 scripts/exceptions_table.py --modes signoff/$$level.toml) layout; do \
	    rm -f $(EXCEPTIONS_OUT)/$$level-$$mode.tsv; \
	    EXCEPTIONS_MODE=$$mode SDM_GRADE=$(EXCEPTIONS_GRADE) EXCEPTIONS_OUT=$(EXCEPTIONS_OUT)/$$level-$$mode.tsv \
	      FLOW_LEVEL=$$level FLOW_BUILD=$$build SDM_TILE_VIEWS=$(TILE_BUILD)/views \
	      $(PNR_RUN) -log $(EXCEPTIONS_OUT)/$$level-$$mode.log scripts/exceptions.tcl > /dev/null \
	      || { tail -5 $(EXCEPTIONS_OUT)/$$level-$$mode.log; exit 1; }; \
	  done; \
	done
	python3 scripts/exceptions_table.py --counts $(EXCEPTIONS_OUT) \
	  --level sdm_tile $(sdm_tile_SDC) signoff/sdm_tile.toml --level sdm_cluster $(sdm_cluster_SDC) signoff/sdm_cluster.toml

# SCAN INPUT PATHS
# The proof of the false path from scan_in: each level's final database in every mode that holds scan_en at 0, read
# without that exception. Every scan multiplexer must select its data input, and no path from scan_in may reach a
# register or an output. At the top the paths end at the tile pins, whose inside the tile's run covers. The same
# run with scan_en left free must fail at both levels. As with the exceptions, one grade serves.
SCAN_IN_OUT ?= build/scan_in_paths
SCAN_IN_GRADE ?= $(LAYOUT_GRADE)
scan_in_run = SCAN_IN_MODE=$(2) SCAN_IN_ENABLE=$(4) SCAN_IN_OUT=$(SCAN_IN_OUT)/$(1)-$(2)-$(4).txt FLOW_LEVEL=$(1) \
	FLOW_BUILD=$(3) SDM_GRADE=$(SCAN_IN_GRADE) SDM_TILE_VIEWS=$(TILE_BUILD)/views \
	$(PNR_RUN) -log $(SCAN_IN_OUT)/$(1)-$(2)-$(4).log scripts/scan_in_paths.tcl > /dev/null
.PHONY: scan-in-paths
scan-in-paths: $(TILE_BUILD)/6_final.odb $(CLUSTER_BUILD)/6_final.odb
	rm -rf $(SCAN_IN_OUT)
	mkdir -p $(SCAN_IN_OUT)
	for level in sdm_tile sdm_cluster; do \
	  build=$$(if [ $$level = sdm_tile ]; then echo $(TILE_BUILD); else echo $(CLUSTER_BUILD); fi); \
	  for mode in $$(python3 scripts/exceptions_table.py --modes signoff/$$level.toml); do \
	    [ $$mode = shift ] && continue; \
	    $(call scan_in_run,$$level,$$mode,$$build,0) \
	      || { tail -20 $(SCAN_IN_OUT)/$$level-$$mode-0.log; exit 1; }; \
	    cat $(SCAN_IN_OUT)/$$level-$$mode-0.txt; \
	  done; \
	  ! $(call scan_in_run,$$level,func,$$build,free) || exit 1; \
	  grep -E '^scan-in-paths: 0 passed, 2 failed$$' $(SCAN_IN_OUT)/$$level-func-free.txt || exit 1; \
	done
	@echo "scan-in-paths: every level passed with scan_en at 0 and failed with it free"

# CROSS-LEVEL CHECKS
# Each reads the whole sign-off runs of both levels at one grade (TILE_RUN_113gbd and TOP_RUN_113gbd for
# ir-summary-113gbd), so it runs after them. Without the grade, a check runs at every grade. Flat timing covers the
# modes in which the tiles run; in lowpower their arcs are disabled.
.PHONY: $(GRADE_CHECKS) $(foreach check,$(GRADE_CHECKS),$(addprefix $(check)-,$(GRADES)))
$(foreach check,$(GRADE_CHECKS),$(eval $(check): $(addprefix $(check)-,$(GRADES))))

$(addprefix ir-summary-,$(GRADES)): ir-summary-%:
	python3 scripts/ir_summary.py --grade $* --tile $(TILE_RUN_$*) --top $(TOP_RUN_$*)

FLAT_TIMING_OUT ?= build/flat_timing
$(addprefix flat-timing-,$(GRADES)): flat-timing-%:
	mkdir -p $(FLAT_TIMING_OUT)/$*
	status=0; \
	for mode in func shift; do \
	  for corner in SS FF; do \
	    report=$(FLAT_TIMING_OUT)/$*/$$mode-$$corner.txt; \
	    rm -f $$report; \
	    SDM_GRADE=$* FLAT_TOP_RUN=$(TOP_RUN_$*) FLAT_BLOCK_RUN=$(TILE_RUN_$*) \
	      FLAT_SDC=constraints/sdm_cluster.sdc FLAT_MODE=$$mode \
	      $(call flat_timing_run,$$corner,$$report) || status=1; \
	    if [ -s $$report ]; then cat $$report; else tail -5 $$report.log; fi; \
	  done; \
	done; \
	exit $$status

$(addprefix measure-targets-,$(GRADES)): measure-targets-%:
	python3 scripts/measure_targets.py --grade $* --tile-build $(TILE_BUILD) --top-build $(CLUSTER_BUILD) \
	  --tile-run $(TILE_RUN_$*) --top-run $(TOP_RUN_$*) \
	  --tile-limits signoff/$(call grade_config,sdm_tile,$*).limits.toml \
	  --top-limits signoff/$(call grade_config,sdm_cluster,$*).limits.toml --lowpower $(LOWPOWER_OUT)/lowpower.txt

# HAND-OFF
# The views of one build of both levels, checked against the commit and the cluster's read back through its LEF
# and Liberty, collected with a manifest. The cluster's SDC of each mode is resolved at every grade from the modes
# of that grade's sign-off configuration.
HANDOFF_DIR ?= build/handoff
.PHONY: handoff
handoff: all
	python3 scripts/handoff.py --tile $(sdm_tile_BUILD) --cluster $(CLUSTER_BUILD) \
	  $(foreach grade,$(GRADES),--config signoff/$(call grade_config,sdm_cluster,$(grade)).toml) \
	  --out $(HANDOFF_DIR) --session "$(PNR_TOOL) -no_init -no_splash -threads 4 -exit"

# VIEWS AGAINST AN EARLIER RELEASE
# The hand-off's files by content against the digests of an earlier hand-off: a GDS is compared with its time stamps
# set to zero, every other view byte for byte. HANDOFF_DIGESTS writes this hand-off's digests for a later release.
HANDOFF_BASE ?= runs/handoff-1.8.tsv
HANDOFF_DIGESTS ?=
.PHONY: handoff-compare
handoff-compare:
	python3 scripts/view_digest.py $(HANDOFF_DIR) --against $(HANDOFF_BASE) \
	  $(if $(HANDOFF_DIGESTS),--write $(HANDOFF_DIGESTS))

# BOUNDARY FIGURES
# Budgets, port slack, insertion delay at the port registers and power for chip integration, from the sign-off
# runs of both levels at one grade, as a table fragment for doc/integration.rst in BOUNDARY_DIR/GRADE. The sessions
# run in the sign-off's own timer, so that every slack equals the run's.
BOUNDARY_DIR ?= build/boundary
$(addprefix boundary-figures-,$(GRADES)): boundary-figures-%:
	python3 scripts/boundary.py --grade $* --top-run $(TOP_RUN_$*) --block-run $(TILE_RUN_$*) \
	  --out $(BOUNDARY_DIR)/$* --session "openroad -no_init -no_splash -threads 1 -exit" --jobs 4

# PATH COMPARISON
# One path of a level in two of its sign-off runs, stage by stage, each read in the sign-off's own timer with the
# constraints as that run held them. COMPARE_BASE, the earlier run, must be given, at any grade. The later run is the
# level's at COMPARE_GRADE. The path is the later run's worst unless COMPARE_FROM names its input port or start
# registers (and COMPARE_TO its end pins or registers). A path from a register is the worst between the two patterns
# in the later run, and the base run is timed between the same register bits.
COMPARE_LEVEL ?= sdm_cluster
COMPARE_GRADE ?= $(LAYOUT_GRADE)
COMPARE_RUN ?= $(if $(filter sdm_tile,$(COMPARE_LEVEL)),$(TILE_RUN_$(COMPARE_GRADE)),$(TOP_RUN_$(COMPARE_GRADE)))
COMPARE_BASE ?=
COMPARE_FROM ?=
COMPARE_TO ?=
COMPARE_MODE ?= func
COMPARE_CORNER ?= SS
COMPARE_DELAY ?= max
COMPARE_OUT ?= build/path_compare
# With COMPARE_STAGE (placed or clocked), the two layouts are timed at that stage instead, from
# COMPARE_BASE_BUILD/STAGE.odb and COMPARE_RUN_BUILD/STAGE.odb, with the runs' libraries and constraints and estimated
# wires, in the layout tool's timer, which reads the flow's databases.
COMPARE_STAGE ?=
COMPARE_BASE_BUILD ?=
COMPARE_RUN_BUILD ?= $(if $(filter sdm_tile,$(COMPARE_LEVEL)),$(TILE_BUILD),$(CLUSTER_BUILD))
compare_odb = $(1)/$(if $(filter placed,$(COMPARE_STAGE)),3_place,4_cts).odb
.PHONY: path-compare
path-compare:
	@test -n "$(COMPARE_BASE)" || { echo "path-compare: give the earlier run as COMPARE_BASE=FOLDER"; exit 1; }
	python3 scripts/path_compare.py --base $(COMPARE_BASE) --run $(COMPARE_RUN) --grade $(COMPARE_GRADE) \
	  --level $(COMPARE_LEVEL) --from '$(COMPARE_FROM)' --to '$(COMPARE_TO)' --mode $(COMPARE_MODE) \
	  --corner $(COMPARE_CORNER) --delay $(COMPARE_DELAY) --out $(COMPARE_OUT) \
	  --session "$(if $(COMPARE_STAGE),$(PNR_TOOL),openroad) -no_init -no_splash -threads 2 -exit" \
	  $(if $(COMPARE_STAGE),--stage $(COMPARE_STAGE) --base-odb $(call compare_odb,$(COMPARE_BASE_BUILD)) \
	    --run-odb $(call compare_odb,$(COMPARE_RUN_BUILD)) \
	    --rc-script $$(FLOW_LEVEL=$(COMPARE_LEVEL) tclsh flow/lib/kit_files.tcl | sed -n "s/^rc='\(.*\)'$$/\1/p"))

# SAMPLE HOLD
# The hold cells between the sample ports and their first registers (count, area and power), the least input delay
# on the samples that meets hold without them at each corner, and what the clock stage adds at that delay on a copy
# of the placed database, with the flow's own clock stage at 0 beside it. The power takes the activity of the
# tile's sign-off run at its sample pins, at the grade that the layout flow times.
SAMPLE_HOLD_BUILD ?= $(CLUSTER_BUILD)
SAMPLE_HOLD_PLACED ?= $(CLUSTER_BUILD)/3_place.odb
SAMPLE_HOLD_STAGE ?= 6_final
SAMPLE_HOLD_ACTIVITY ?= $(TILE_RUN_$(LAYOUT_GRADE))/activity/activity.tcl
SAMPLE_HOLD_OUT ?= build/sample_hold
# $(call sample_hold_run,ENVIRONMENT,LOG,SCRIPT)
sample_hold_run = FLOW_LEVEL=sdm_cluster SAMPLE_HOLD_OUT=$(SAMPLE_HOLD_OUT) $(1) \
	$(PNR_RUN) -log $(SAMPLE_HOLD_OUT)/$(2).log $(3) > /dev/null || { tail -5 $(SAMPLE_HOLD_OUT)/$(2).log; exit 1; }
.PHONY: sample-hold
sample-hold:
	mkdir -p $(SAMPLE_HOLD_OUT)
	rm -f $(SAMPLE_HOLD_OUT)/*.txt
	for corner in slow fast typical; do \
	  $(call sample_hold_run,FLOW_BUILD=$(SAMPLE_HOLD_BUILD) SAMPLE_HOLD_STAGE=$(SAMPLE_HOLD_STAGE) \
	    SAMPLE_HOLD_CORNER=$$corner SAMPLE_HOLD_ACTIVITY=$(SAMPLE_HOLD_ACTIVITY),$$corner,scripts/sample_hold.tcl); \
	done
	for corner in fast slow; do \
	  delay=$$(sed -n 's/^least_min_delay_ps //p' $(SAMPLE_HOLD_OUT)/$$corner.txt); \
	  [ -n "$$delay" ] || { echo "sample-hold: no least delay at the $$corner corner"; exit 1; }; \
	  for stage_delay in $$([ $$corner = fast ] && echo 0) $$delay; do \
	    scratch=$(SAMPLE_HOLD_OUT)/clock_stage_$$stage_delay; \
	    mkdir -p $$scratch && cp $(SAMPLE_HOLD_PLACED) $$scratch/3_place.odb || exit 1; \
	    $(call sample_hold_run,FLOW_BUILD=$$scratch SAMPLE_HOLD_MIN_DELAY=$$stage_delay,clock_stage_$$stage_delay,\
	      scripts/sample_hold_repair.tcl); \
	  done; \
	done
	@grep -H . $(SAMPLE_HOLD_OUT)/slow.txt $(SAMPLE_HOLD_OUT)/fast.txt $(SAMPLE_HOLD_OUT)/typical.txt \
	  $(SAMPLE_HOLD_OUT)/clock_stage_*.txt

# SAMPLE AIM
# Each sample bit's slack as the final stage chose its pads (setup at the slow corner, hold at the fast) against
# sign-off's at the same end, in the top's run at the grade that the layout flow closes at, with the aims of the
# hold stage that the spread supports.
SAMPLE_AIM_BUILD ?= $(CLUSTER_BUILD)
SAMPLE_AIM_RUN ?= $(TOP_RUN_$(LAYOUT_GRADE))
SAMPLE_AIM_OUT ?= build/sample_aim
.PHONY: sample-aim
sample-aim:
	python3 scripts/sample_aim.py --build $(SAMPLE_AIM_BUILD) --run $(SAMPLE_AIM_RUN) --grade $(LAYOUT_GRADE) \
	  --out $(SAMPLE_AIM_OUT)

# DRC WINDOWS
# Which windows of a level's die the sign-off DRC runs have checked, from the window layouts that each run leaves;
# DRC_WINDOW_RUNS names the runs' folders (the default seed and those of --seed). With DRC_MUST_COVER=1 it fails
# unless every window was checked at least once.
# DRC_CHANGED names a routed DEF and a file of net names, one a line, whose windows are listed with the runs that
# checked them.
# DRC_RECORD keeps the windows of every run by the content of the layout's GDS (DRC_LAYOUT), so that the count goes
# on across sessions and rebuilds of the same layout; the runs named are added to it, and each must have passed.
DRC_WINDOW_RUNS ?= $(SIGNOFF_OUT)/sdm_tile
DRC_MUST_COVER ?=
DRC_CHANGED ?=
DRC_RECORD ?=
DRC_LAYOUT ?=
.PHONY: drc-windows
drc-windows:
	python3 scripts/drc_windows.py $(if $(DRC_MUST_COVER),--must-cover) \
	  $(if $(DRC_CHANGED),--changed $(DRC_CHANGED)) $(if $(DRC_RECORD),--record $(DRC_RECORD) --layout $(DRC_LAYOUT)) \
	  $(DRC_WINDOW_RUNS)

# DRC SEEDS
# Further draws of a level's sign-off DRC at low priority, each in a folder of its own under DRC_SEED_OUT, kept for
# the count above: make -j6 drc-seed-sdm_cluster-4 drc-seed-sdm_cluster-5 ...
DRC_SEED_OUT ?= build/drc_seeds
DRC_SEED_JOBS ?= 2
drc-seed-%:
	mkdir -p $(DRC_SEED_OUT); level=$$(echo $* | sed 's/-[0-9]*$$//'); seed=$$(echo $* | sed 's/.*-//'); \
	nice -n 19 signoff run signoff/$$level.toml --only drc --seed $$seed -j $(DRC_SEED_JOBS) \
	  --out $(DRC_SEED_OUT)/$$level-seed-$$seed > $(DRC_SEED_OUT)/$$level-seed-$$seed.log 2>&1 \
	  || { tail -5 $(DRC_SEED_OUT)/$$level-seed-$$seed.log; exit 1; }

# INTEGRATION FIGURES
# The figure tables of the integration notes at every grade, in one generated file, from the sign-off runs that
# TOP_RUN_GRADE and TILE_RUN_GRADE name. The boundary sessions, the summed drop, the own targets and the sample hold
# stage are run again on those runs into INTEGRATION_OUT, and the low-power state is simulated into LOWPOWER_OUT.
# Nothing is written unless every figure was read.
INTEGRATION_FIGURES ?= doc/integration_figures.rst
INTEGRATION_OUT ?= build/integration
INTEGRATION_COMMIT ?= $(shell git rev-parse --short HEAD)
# An own target that the build misses, as measure-targets names it, goes into the figures as not met.
INTEGRATION_MISSED ?=
integration_log = $(INTEGRATION_OUT)/logs/$(1).log
.PHONY: integration-figures $(addprefix integration-runs-,$(GRADES))
integration-figures:
	rm -rf $(INTEGRATION_OUT)
	mkdir -p $(INTEGRATION_OUT)/logs
	$(MAKE) --no-print-directory lowpower-power LOWPOWER_OUT=$(LOWPOWER_OUT) \
	  > $(call integration_log,lowpower-power) 2>&1 || { tail -5 $(call integration_log,lowpower-power); \
	  echo "integration-figures: make lowpower-power left no simulation in $(LOWPOWER_OUT)"; exit 1; }
	for grade in $(GRADES); do $(MAKE) --no-print-directory integration-runs-$$grade || exit 1; done
	python3 scripts/integration_figures.py \
	  $(foreach grade,$(GRADES),--grade $(grade) $(TOP_RUN_$(grade)) $(TILE_RUN_$(grade))) \
	  --figures $(INTEGRATION_OUT) --lowpower $(LOWPOWER_OUT) --commit $(INTEGRATION_COMMIT) --out $(INTEGRATION_FIGURES) \
	  $(if $(INTEGRATION_MISSED),--missed "$(INTEGRATION_MISSED)")

# The sample hold stage takes its clock period from the grade, and its power from the tile run's activity. The
# clock stage that it runs on copies of the placed top starts sessions of its own for the corners, which
# FLOW_SESSION names.
$(addprefix integration-runs-,$(GRADES)): integration-runs-%:
	for check in boundary-figures ir-summary measure-targets; do \
	  $(MAKE) --no-print-directory $$check-$* BOUNDARY_DIR=$(INTEGRATION_OUT)/boundary \
	    > $(call integration_log,$$check-$*) 2>&1 || [ $$check = measure-targets -a -n "$(INTEGRATION_MISSED)" ] \
	    || { tail -5 $(call integration_log,$$check-$*); exit 1; }; \
	done
	SDM_GRADE=$* FLOW_SESSION="$(PNR_RUN)" $(MAKE) --no-print-directory sample-hold \
	  SAMPLE_HOLD_OUT=$(INTEGRATION_OUT)/sample_hold/$* \
	  SAMPLE_HOLD_ACTIVITY=$(TILE_RUN_$*)/activity/activity.tcl > $(call integration_log,sample-hold-$*) 2>&1 \
	  || { tail -5 $(call integration_log,sample-hold-$*); exit 1; }
