# Pescara-XTC physical flow

FLOW_HOME ?= /opt/orfs/flow
# Threads of one ORFS run, pinned so that runs repeat. The partitions run side
# by side on 4 each, and the top runs alone on 8.
NUM_CORES ?= 4
cores = $(if $(filter xtc_top%,$(1)),8,$(NUM_CORES))
VARIANT ?= base
BUILD := $(CURDIR)/build

PARTITIONS := xtc_slice xtc_estimator
LEVELS := $(PARTITIONS) xtc_top

# Levels whose routed database gets a timing ECO before the finishing stage
# The estimator's routed clock tree differs from the placement estimate by more
# than its own spread, so its hold is repaired again on extracted parasitics.
# The top repairs nothing after global routing (its scan enable would hold
# that repair), and its routed sign-off left hold misses at SS in the AXI
# domain, 34 slew and one capacitance miss on long nets, and an output setup
# miss, which the ECO repairs on extracted parasitics.
# A patch stage after the ECO repairs what the ECO's new route moved, and routes
# only the nets of the cells that it changes.
ECO_LEVELS := xtc_estimator xtc_top
# Levels whose clock tree is balanced again on the patch's extracted wires
# The ECO stage splits long clock nets and the ECO and patch stages route every
# wire again, which moved the top's leaves by -105 to +31 ps from the routed
# tree before them. A clock stage after the patch measures the wires that the
# finishing stage keeps, and routes only the nets that it changes.
CLOCK_LEVELS := xtc_top
# Levels whose last setup misses are fixed by named cells after the clock stage
# Sign-off of release 1.2's top left two misses at SS that the clock stage read
# as met (flow/xtc_top/fix.tcl).
FIX_LEVELS := xtc_top
routed = $(if $(filter $(1),$(FIX_LEVELS)),fix,$(if $(filter $(1),$(CLOCK_LEVELS)),clock,$(if $(filter $(1),$(ECO_LEVELS)),patch,route)))
results = $(BUILD)/$(call level_of,$(1))/results/asap7/$(call level_of,$(1))/$(call variant_of,$(1))

# Yosys maps every flop to DFFHQx4, which has no scan twin. The platform sets
# DONT_USE_CELLS itself, so only the command line can add to it.
DONT_USE_CELLS := *x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4_ASAP7*

# Abstracts come from the routed partitions (3_place or 4_cts for an early top)
ABSTRACT_FROM ?= 6_final
abstract_from = $(or $(ABSTRACT_FROM_$(1)),$(ABSTRACT_FROM))
ABSTRACT_CORNERS := slow typical fast

TOOLS := $(shell yosys -V) $(shell openroad -version)

level_of = $(1)
variant_of = $(VARIANT)
config_of = $(CURDIR)/flow/$(1)/config.mk

# Each call to ORFS runs its targets in order, also under make -j
orfs = $(MAKE) -j1 --no-print-directory -C $(FLOW_HOME) \
	DESIGN_CONFIG=$(call config_of,$(1)) WORK_HOME=$(BUILD)/$(call level_of,$(1)) \
	FLOW_VARIANT=$(call variant_of,$(1)) NUM_CORES=$(call cores,$(1)) DONT_USE_CELLS='$(DONT_USE_CELLS)'

logs = $(BUILD)/$(call level_of,$(1))/logs/asap7/$(call level_of,$(1))/$(call variant_of,$(1))
stamps = $(BUILD)/$(call level_of,$(1))/stamps/$(call variant_of,$(1))
objects = $(BUILD)/$(call level_of,$(1))/objects/asap7/$(call level_of,$(1))/$(call variant_of,$(1))
# Scripts that the stage hooks source. The hooks themselves count as settings.
floorplan_files = $(addprefix flow/common/,scan_swap.tcl pins.tcl macros.tcl package.tcl) $(wildcard flow/$(1)/bands.tcl)
global_files = $(addprefix flow/common/,scan_stitch.tcl package.tcl supplies.tcl) $(wildcard flow/$(1)/bands.tcl)
cts_files = flow/common/macro_clock.tcl $(wildcard flow/$(1)/clock_procs.tcl)

.PHONY: all synth floorplan place cts route eco patch clock final abstract ci clean signoff stages
all: final

# What a build would run, stage by stage, without running it
stages:
	@rm -rf $(BUILD)/stages
	@$(MAKE) --no-print-directory -j1 $(addprefix stage-final-,$(LEVELS))

synth: $(addprefix synth-,$(LEVELS))
floorplan: $(addprefix floorplan-,$(LEVELS))
place: $(addprefix place-,$(LEVELS))
cts: $(addprefix cts-,$(LEVELS))
route: $(addprefix route-,$(LEVELS))
eco: $(addprefix eco-,$(ECO_LEVELS))
patch: $(addprefix patch-,$(ECO_LEVELS))
clock: $(addprefix clock-,$(CLOCK_LEVELS))
final: $(addprefix final-,$(LEVELS))
abstract: $(addprefix abstract-,$(PARTITIONS))

# The input hash of one stage
# The settings dump is locked, since two make runs may check one level at once.
# $(1) level, $(4) ORFS stages whose settings count, $(6) further input files
stage_hash = ( flock 9; \
	    rm -f $(call objects,$(1))/vars.*; \
	    $(call orfs,$(1)) vars >/dev/null && \
	    tclsh flow/common/stamp.tcl $(call objects,$(1))/vars.tcl "$(4)" \
	      $(CURDIR) $(BUILD)/$(call level_of,$(1)) NUM_CORES=$(call cores,$(1)) "TOOLS=$(TOOLS)" $(6) \
	  ) 9>$(call stamps,$(1))/.lock

# Run one stage when the hash of its inputs differs from the last good run
# $(1) level, $(2) stage, $(3) prerequisites, $(4) ORFS stages whose settings
# count, $(5) command, $(6) further input files
# stage-NAME-LEVEL runs nothing: it says whether the stage is up to date, has
# changed inputs, or follows a stage that will run (make stages).
define stage_rule
.PHONY: $(2)-$(1) stage-$(2)-$(1)
$(2)-$(1): $(3)
	@mkdir -p $(call stamps,$(1))
	@hash=$$$$( $(stage_hash) ) || exit 1; \
	if [ "$$$$hash" = "$$$$(cat $(call stamps,$(1))/$(2) 2>/dev/null)" ]; then \
	  echo "$(1) $(2): up to date"; \
	else \
	  echo "$(1) $(2): running, log in $(call logs,$(1))"; \
	  rm -f $(call stamps,$(1))/$(2); \
	  start=$$$$(date +%s); \
	  $(5) && \
	  echo $$$$hash > $(call stamps,$(1))/$(2) && \
	  echo "$(1) $(2): done in $$$$(( $$$$(date +%s) - start )) s"; \
	fi
stage-$(2)-$(1): $(addprefix stage-,$(3))
	@mkdir -p $(call stamps,$(1)) $(BUILD)/stages
	@hash=$$$$( $(stage_hash) 2>/dev/null ) || hash=none; \
	state="up to date"; \
	for before in $(3); do \
	  [ "$$$$(cat $(BUILD)/stages/$$$$before)" = "up to date" ] || state="after a stage that runs"; \
	done; \
	if [ "$$$$state" = "up to date" ] && [ "$$$$hash" != "$$$$(cat $(call stamps,$(1))/$(2) 2>/dev/null)" ]; then \
	  state="inputs changed"; \
	  [ -s $(call stamps,$(1))/$(2) ] || state="not built"; \
	fi; \
	echo "$$$$state" > $(BUILD)/stages/$(2)-$(1); \
	echo "$(1) $(2): $$$$state"
endef

# Stages of every level
# A routing run writes 5_route.odb, which the patch stage replaces, so it drops
# the ECO stamp before it starts, and the ECO drops the patch stamp.
# $(1) level, $(2) further inputs of its floorplan
define level_rules
$(call stage_rule,$(1),synth,,synth,$(call orfs,$(1)) clean_synth do-yosys-canonicalize do-yosys,)
$(call stage_rule,$(1),floorplan,synth-$(1) $(2),floorplan,$(call orfs,$(1)) do-1_synth do-floorplan,$(call stamps,$(1))/synth $(floorplan_files) $(foreach p,$(2),$(call stamps,$(p:abstract-%=%))/abstract))
$(call stage_rule,$(1),global,floorplan-$(1),place,$(call orfs,$(1)) do-3_1_place_gp_skip_io do-3_2_place_iop do-3_3_place_gp,$(call stamps,$(1))/floorplan $(call global_files,$(1)))
$(call stage_rule,$(1),place,global-$(1),place,$(call orfs,$(1)) do-3_4_place_resized do-3_5_place_dp do-3_place do-3_place.sdc,$(call stamps,$(1))/global $(call global_files,$(1)))
$(call stage_rule,$(1),cts,place-$(1),cts,$(call orfs,$(1)) do-cts,$(call stamps,$(1))/place $(call cts_files,$(1)))
$(call stage_rule,$(1),route,cts-$(1),grt route,rm -f $(call stamps,$(1))/eco && $(call orfs,$(1)) do-route,$(call stamps,$(1))/cts)
$(if $(filter $(1),$(ECO_LEVELS)),$(call stage_rule,$(1),eco,route-$(1),grt route,\
	rm -f $(call stamps,$(1))/patch && $(call orfs,$(1)) run RUN_SCRIPT=$(CURDIR)/flow/common/route_eco.tcl RUN_LOG_NAME_STEM=route_eco,\
	$(call stamps,$(1))/route flow/common/route_eco.tcl flow/common/eco_procs.tcl))
$(if $(filter $(1),$(ECO_LEVELS)),$(call stage_rule,$(1),patch,eco-$(1),grt route,\
	rm -f $(call stamps,$(1))/clock && $(call orfs,$(1)) run RUN_SCRIPT=$(CURDIR)/flow/common/route_patch.tcl RUN_LOG_NAME_STEM=route_patch \
	  && cp $(call results,$(1))/5_route.odb $(call results,$(1))/5_route_patch.odb,\
	$(call stamps,$(1))/eco flow/common/route_patch.tcl flow/common/eco_procs.tcl))
$(if $(filter $(1),$(CLOCK_LEVELS)),$(call stage_rule,$(1),clock,patch-$(1),grt route,\
	rm -f $(call stamps,$(1))/fix \
	  && $(call orfs,$(1)) run RUN_SCRIPT=$(CURDIR)/flow/$(1)/clock_eco.tcl RUN_LOG_NAME_STEM=clock_extract CLOCK_ECO_STEP=extract \
	  && $(call orfs,$(1)) run RUN_SCRIPT=$(CURDIR)/flow/$(1)/clock_eco.tcl RUN_LOG_NAME_STEM=clock_eco CLOCK_ECO_STEP=eco \
	  && cp $(call results,$(1))/5_route.odb $(call results,$(1))/5_route_clock.odb,\
	$(call stamps,$(1))/patch flow/$(1)/clock_eco.tcl flow/$(1)/clock_procs.tcl flow/common/eco_procs.tcl))
$(if $(filter $(1),$(FIX_LEVELS)),$(call stage_rule,$(1),fix,clock-$(1),grt route,\
	$(call orfs,$(1)) run RUN_SCRIPT=$(CURDIR)/flow/$(1)/fix.tcl RUN_LOG_NAME_STEM=fix_extract FIX_STEP=extract \
	  && $(call orfs,$(1)) run RUN_SCRIPT=$(CURDIR)/flow/$(1)/fix.tcl RUN_LOG_NAME_STEM=fix_eco FIX_STEP=eco,\
	$(call stamps,$(1))/clock flow/$(1)/fix.tcl flow/common/eco_procs.tcl))
$(call stage_rule,$(1),final,$(call routed,$(1))-$(1),final,$(call orfs,$(1)) do-finish do-gds,$(call stamps,$(1))/$(call routed,$(1)))
endef

$(foreach level,$(PARTITIONS),$(eval $(call level_rules,$(level),)))
$(eval $(call level_rules,xtc_top,$(addprefix abstract-,$(PARTITIONS))))

# Abstracts of a partition, one openroad session a corner
abstract_stage = $(if $(filter 6_final,$(call abstract_from,$(1))),final,$(if $(filter 4_cts,$(call abstract_from,$(1))),cts,place))
define abstract_rule
$(call stage_rule,$(1),abstract,$(call abstract_stage,$(1))-$(1),generate_abstract,\
	$(foreach corner,$(ABSTRACT_CORNERS),$(call orfs,$(1)) run RUN_SCRIPT=$(CURDIR)/flow/common/abstract.tcl \
	  RUN_LOG_NAME_STEM=abstract_$(corner) ABSTRACT_SOURCE=$(call abstract_from,$(1)) CORNERS=$(corner) &&) true,\
	$(call stamps,$(1))/$(call abstract_stage,$(1)) flow/common/abstract.tcl flow/common/timing_model.tcl ABSTRACT_SOURCE=$(call abstract_from,$(1)))
endef
$(foreach level,$(PARTITIONS),$(eval $(call abstract_rule,$(level))))

# Placed timing and power at the slow corner, of the level as it was last placed
.PHONY: $(addprefix report-,$(LEVELS))
$(addprefix report-,$(LEVELS)): report-%:
	@$(call orfs,$*) run RUN_SCRIPT=$(CURDIR)/flow/common/placed_report.tcl RUN_LOG_NAME_STEM=placed_report

# CI: sign-off of the sources, the slice through global placement, early
# constraint runs on every level, and the floorplan and scan check
CI := $(BUILD)/ci
CI_JOBS ?= 2
place_db = $(BUILD)/$(1)/results/asap7/$(1)/$(VARIANT)/3_3_place_gp.odb
synth_netlist = $(BUILD)/$(1)/results/asap7/$(1)/$(VARIANT)/1_2_yosys.v

.PHONY: ci ci-flow ci-sources ci-early check-floorplan-fails
ci:
	$(MAKE) --no-print-directory -j 6 ci-sources ci-flow synth-xtc_estimator synth-xtc_top model
	$(MAKE) --no-print-directory -j 5 ci-early check-floorplan-xtc_slice check-floorplan-fails
	@echo "ci: pass"

# Lock, design and bench of every level, with mutants and coverage on the top and
# on the slice, which has a bench of its own (the estimator is tested where it
# stands, in the top's bench)
.PHONY: $(addprefix ci-sources-,$(LEVELS))
ci-sources: $(addprefix ci-sources-,$(LEVELS))
ci-sources-xtc_top:
	signoff run signoff/xtc_top.toml -j 4 --only lock,design,bench,mutants,coverage --out $(CI)/xtc_top
ci-sources-xtc_slice:
	signoff run signoff/xtc_slice.toml -j $(CI_JOBS) --only lock,design,bench,mutants,coverage --out $(CI)/xtc_slice
ci-sources-xtc_estimator:
	signoff run signoff/xtc_estimator.toml -j $(CI_JOBS) --only lock,design,bench --out $(CI)/xtc_estimator

# The slice through global placement, with its constraint, macro and supply checks
ci-flow: global-xtc_slice
	@$(call orfs,xtc_slice) run RUN_SCRIPT=$(CURDIR)/flow/common/checks.tcl RUN_LOG_NAME_STEM=checks \
	  CHECK_SOURCE=3_3_place_gp

# Early constraint runs: the slice on its placed database, the others on their netlists
.PHONY: $(addprefix ci-early-,$(LEVELS))
ci-early: $(addprefix ci-early-,$(LEVELS))
ci-early-xtc_slice:
	signoff run signoff/xtc_slice.toml -j $(CI_JOBS) --early $(call place_db,xtc_slice) --out $(CI)/xtc_slice.early
ci-early-xtc_estimator ci-early-xtc_top: ci-early-%:
	signoff run signoff/$*.toml -j $(CI_JOBS) --early $(call synth_netlist,$*) --out $(CI)/$*.early

# Floorplan and scan targets on a placed level and its flow settings, then on bad settings
.PHONY: $(addprefix check-floorplan-,$(LEVELS))
$(addprefix check-floorplan-,$(LEVELS)): check-floorplan-%: global-%
	CHECK_LEVEL=$* CHECK_ODB=$(call place_db,$*) \
	  CHECK_SETTINGS=$(BUILD)/$*/objects/asap7/$*/$(VARIANT)/vars.tcl \
	  openroad -exit -no_init -no_splash -threads 1 scripts/check_floorplan.tcl
check-floorplan-fails: global-xtc_slice
	scripts/check_floorplan_fails.sh xtc_slice $(call place_db,xtc_slice) $(CI)/check_floorplan_fails.log

# Layout picture of the routed top
PYTHON_EXE ?= python3
.PHONY: picture
picture: final-xtc_top
	@mkdir -p $(BUILD)/picture
	PICTURE_DB=$(BUILD)/xtc_top/results/asap7/xtc_top/$(VARIANT)/6_final.odb PICTURE_BOXES=$(BUILD)/picture/top_boxes.txt \
	  openroad -exit -no_init -no_splash -threads 1 flow/common/picture.tcl
	$(PYTHON_EXE) flow/common/picture.py $(BUILD)/picture/top_boxes.txt runs/layout_top.png

# Release whose simulations, timing and views the scripts write
RELEASE ?= 1.2

# Scan shift through every chain of each level's routed netlist
SCAN_FROM ?= 6_final
scan_db = $(call results,$(1))/$(SCAN_FROM).odb
SIM := $(BUILD)/sim/$(RELEASE)

.PHONY: scan-shift scan-shift-fails four-state four-state-fails $(addprefix scan-shift-,$(LEVELS))
scan-shift:
	$(MAKE) --no-print-directory -j1 $(addprefix scan-shift-,$(LEVELS))
$(addprefix scan-shift-,$(PARTITIONS)): scan-shift-%:
	$(PYTHON_EXE) scripts/scan_shift.py $* $(call scan_db,$*) --out $(SIM)/scan/$*
scan-shift-xtc_top:
	$(PYTHON_EXE) scripts/scan_shift.py xtc_top $(call scan_db,xtc_top) \
	  $(foreach p,$(PARTITIONS),--partition $(p)=$(call scan_db,$(p))) --out $(SIM)/scan/xtc_top
scan-shift-fails:
	PYTHON_EXE=$(PYTHON_EXE) scripts/scan_shift_fails.sh xtc_slice $(call scan_db,xtc_slice) $(SIM)/scan_fails

# Four-state reset simulation of the RTL
four-state:
	$(PYTHON_EXE) scripts/four_state.py --design designs/xtc_top.json --out $(SIM)/four_state
four-state-fails:
	PYTHON_EXE=$(PYTHON_EXE) scripts/four_state_fails.sh $(SIM)/four_state_fails

# Flat timing across both levels, the clock table and the targets that the
# sign-off command does not measure
FLAT_FROM ?= 6_final
FLAT_VIEWS ?= final
STA := $(BUILD)/sta/$(RELEASE)
flat_view = $(call results,$(1))/$(FLAT_FROM).$(2)
flat_final = FLAT_PARASITICS=extracted FLAT_CLOCKS=propagated \
	$(foreach level,$(LEVELS),FLAT_NETLIST_$(level)=$(call flat_view,$(level),v) \
	  FLAT_SPEF_$(level)=$(call flat_view,$(level),spef))
flat_placed = FLAT_PARASITICS=estimated FLAT_CLOCKS=ideal \
	$(foreach level,$(LEVELS),FLAT_NETLIST_$(level)=$(STA)/placed/$(level).v \
	  FLAT_SPEF_$(level)=$(STA)/placed/$(level).spef)
target_dbs = $(foreach level,$(LEVELS),TARGETS_FINAL_$(level)=$(call results,$(level))/6_final.odb) \
	$(foreach level,$(LEVELS),TARGETS_PLACED_$(level)=$(BUILD)/$(level)/results/asap7/$(level)/$(VARIANT)/3_place.odb)

.PHONY: flat-timing placed-views targets flat-timing-fails targets-fails windows-fails
flat-timing:
	@mkdir -p $(STA)/flat; status=0; \
	for run in func-slow func-fast shift-slow shift-fast; do \
	  mode=$${run%-*}; table=0; \
	  if [ $(FLAT_VIEWS) = final ] && [ $$mode = func ]; then table=1; fi; \
	  echo "flat timing $$run: log in $(STA)/flat/$$run.log"; \
	  $(flat_$(FLAT_VIEWS)) FLAT_MODE=$$mode FLAT_CORNER=$${run#*-} FLAT_CLOCK_TABLE=$$table \
	    FLAT_OUT=$(STA)/flat/$$run PYTHON_EXE=$(PYTHON_EXE) \
	    sta -no_init -no_splash -threads 4 -exit scripts/flat_timing.tcl >$(STA)/flat/$$run.log 2>&1 || status=1; \
	  grep "^Flat timing:" $(STA)/flat/$$run.log || tail -n 3 $(STA)/flat/$$run.log; \
	done; exit $$status
placed-views:
	@mkdir -p $(STA)/placed
	$(foreach level,$(LEVELS),PLACED_LEVEL=$(level) PLACED_ODB=$(BUILD)/$(level)/results/asap7/$(level)/$(VARIANT)/3_place.odb \
	  PLACED_OUT=$(STA)/placed openroad -exit -no_init -no_splash -threads 1 scripts/flat_timing_placed.tcl \
	  >$(STA)/placed/$(level).log 2>&1 &&) true
targets:
	@mkdir -p $(STA)
	@TARGETS_CLOCK_TABLES="$(STA)/flat/func-slow/clock_table.csv $(STA)/flat/func-fast/clock_table.csv" $(target_dbs) \
	  openroad -exit -no_init -no_splash -threads 1 scripts/targets.tcl >$(STA)/targets.log 2>&1; \
	  status=$$?; cat $(STA)/targets.log; exit $$status
flat-timing-fails:
	$(flat_placed) PYTHON_EXE=$(PYTHON_EXE) scripts/flat_timing_fails.sh $(STA)/fails/flat
targets-fails:
	$(target_dbs) scripts/targets_fails.sh $(STA)/fails/targets
windows-fails:
	@mkdir -p $(STA)/fails; echo "windows-fails: log in $(STA)/fails/windows.log"; \
	( . tests/cases/flat_narrow_window.sh && $(flat_final) FLAT_MODE=func FLAT_CORNER=fast FLAT_OUT=$(STA)/fails/windows \
	  PYTHON_EXE=$(PYTHON_EXE) sta -no_init -no_splash -threads 4 -exit scripts/flat_timing.tcl ) >$(STA)/fails/windows.log 2>&1; \
	code=$$?; line=$$(grep -m1 "^FAIL  windows" $(STA)/fails/windows.log); \
	if [ $$code -eq 1 ] && [ -n "$$line" ]; then echo "windows-fails: failed as it should: $$line"; \
	else echo "windows-fails: FAIL, exit $$code, $${line:-no window failure}"; exit 1; fi

# Hand-off views of every level from its final database
# The views read the final databases as they stand and run no stage, so a
# missing file fails the target. Each Liberty corner is written in a session of
# its own, because with several corners loaded every model gets the slow
# clock-to-output. The sessions log to the views folder, so that the levels'
# own folders stay as the stages left them.
VIEWS := $(BUILD)/views/$(RELEASE)
VIEW_CORNERS := slow typical fast
VIEW_THREADS := 4
views_orfs = $(MAKE) -j1 --no-print-directory -C $(FLOW_HOME) \
	DESIGN_CONFIG=$(call config_of,$(1)) WORK_HOME=$(BUILD)/$(call level_of,$(1)) FLOW_VARIANT=$(call variant_of,$(1)) \
	NUM_CORES=$(VIEW_THREADS) DONT_USE_CELLS='$(DONT_USE_CELLS)' LOG_DIR=$(VIEWS)/logs/$(call level_of,$(1))
view_inputs = $(foreach level,$(LEVELS),$(addprefix $(call results,$(level))/,6_final.odb 6_final.sdc 6_final.spef 6_final.v 6_final.def 6_final.gds)) \
	$(foreach level,$(PARTITIONS),$(foreach corner,$(VIEW_CORNERS),$(call results,$(level))/$(level)_$(corner).lib)) \
	$(foreach level,$(LEVELS),constraints/$(level)_func.sdc constraints/$(level)_shift.sdc) \
	$(foreach corner,slow fast,$(STA)/flat/func-$(corner)/clock_table.rst $(STA)/flat/func-$(corner)/clock_table.csv)
check_gds_args = --top xtc_top --def $(call results,xtc_top)/6_final.def \
	--partition xtc_slice=4 --partition xtc_estimator=1 \
	$(foreach level,$(PARTITIONS),--partition-def $(level)=$(call results,$(level))/6_final.def) \
	--memory fakeregfile_128x64=12 --memory fakeram_256x64=1
check_liberty_args = --top xtc_top $(foreach level,$(LEVELS),--level $(level)) \
	$(foreach corner,slow fast,--table $(corner)=$(STA)/flat/func-$(corner)/clock_table.csv)

# The timing models, abstract and resolved constraints of one level
# $(1) level as the rules name it
view_level = for corner in $(VIEW_CORNERS); do \
	  echo "views: $(call level_of,$(1)) at the $$corner corner, log in $(VIEWS)/logs/$(call level_of,$(1))/$$corner.log"; \
	  $(call views_orfs,$(1)) run RUN_SCRIPT=$(CURDIR)/flow/common/views.tcl RUN_LOG_NAME_STEM=$$corner \
	    CORNERS=$$corner VIEWS_OUT=$(VIEWS) >/dev/null \
	    || { tail -n 5 $(VIEWS)/logs/$(call level_of,$(1))/$$corner.log; echo "views: FAIL, $(1) at $$corner"; exit 1; }; \
	  for mode in func shift; do \
	    echo "views: $(call level_of,$(1)) $$mode constraints at the $$corner corner, log in $(VIEWS)/logs/$(call level_of,$(1))/$${mode}_$$corner.log"; \
	    $(call views_orfs,$(1)) run RUN_SCRIPT=$(CURDIR)/flow/common/views.tcl RUN_LOG_NAME_STEM=$${mode}_$$corner \
	      CORNERS=$$corner VIEWS_OUT=$(VIEWS) VIEWS_MODE=$$mode PROJECT_DIR=$(CURDIR) >/dev/null \
	      || { tail -n 5 $(VIEWS)/logs/$(call level_of,$(1))/$${mode}_$$corner.log; echo "views: FAIL, $(1) $$mode at $$corner"; exit 1; }; \
	  done; \
	done

.PHONY: views check-gds check-gds-fails check-liberty check-liberty-fails
views:
	@status=0; for file in $(view_inputs); do \
	  [ -s $$file ] || { echo "views: FAIL, $$file is missing"; status=1; }; \
	done; exit $$status
	@rm -rf $(VIEWS) && mkdir -p $(VIEWS)/logs
	@echo "views: release $(RELEASE) in $(VIEWS)"
	@$(foreach level,$(LEVELS),$(call view_level,$(level));) true
	@PYTHON_EXE=$(PYTHON_EXE) VIEWS_STA=$(STA) VIEWS_RELEASE=$(RELEASE) scripts/views.sh $(VIEWS) \
	  xtc_top=$(call results,xtc_top) $(foreach level,$(PARTITIONS),$(level)=$(call results,$(level)))
	@$(MAKE) --no-print-directory check-gds
	@$(MAKE) --no-print-directory check-liberty
check-liberty:
	$(PYTHON_EXE) scripts/check_liberty.py $(VIEWS) $(check_liberty_args)
check-liberty-fails:
	PYTHON_EXE=$(PYTHON_EXE) scripts/check_liberty_fails.sh $(VIEWS) $(BUILD)/check_liberty_fails/$(RELEASE) $(check_liberty_args)
check-gds:
	$(PYTHON_EXE) scripts/check_gds.py $(VIEWS)/xtc_top.gds $(check_gds_args)
check-gds-fails:
	PYTHON_EXE=$(PYTHON_EXE) scripts/check_gds_fails.sh $(VIEWS)/xtc_top.gds $(BUILD)/check_gds_fails $(check_gds_args)

# Sign-off of every level from its routed database, then the project's own
# scripts. The levels are built side by side; the top's sign-off waits for the
# partitions', since its check of its levels reads their runs. A level's
# verdict is kept in build/signoff/NAME.status, so that the top still runs
# when a partition fails. Every step runs, and the target fails if any of
# them failed.
SIGNOFF_JOBS ?= 4
SIGNOFF_SCRIPTS := scan-shift four-state flat-timing targets model probe
SIGNOFF_LEVELS := $(LEVELS)
.PHONY: signoff-levels $(addprefix signoff-,$(SIGNOFF_LEVELS))
$(addprefix signoff-,$(SIGNOFF_LEVELS)): signoff-%: final-%
	@mkdir -p $(BUILD)/signoff
	@rm -f $(BUILD)/signoff/$*.status
	signoff run signoff/$*.toml -j $(SIGNOFF_JOBS) --record >$(BUILD)/signoff/$*.log 2>&1; \
	  echo $$? >$(BUILD)/signoff/$*.status; tail -n 1 $(BUILD)/signoff/$*.log
signoff-xtc_top: $(addprefix signoff-,$(PARTITIONS))
signoff-levels: $(addprefix signoff-,$(SIGNOFF_LEVELS))

signoff:
	@status=0; \
	$(MAKE) --no-print-directory -k -j 4 signoff-levels || status=1; \
	for level in $(SIGNOFF_LEVELS); do \
	  [ "$$(cat $(BUILD)/signoff/$$level.status 2>/dev/null)" = 0 ] || { echo "signoff: $$level failed"; status=1; }; \
	done; \
	for step in $(SIGNOFF_SCRIPTS); do \
	  echo "signoff: $$step"; \
	  $(MAKE) --no-print-directory $$step || { echo "signoff: $$step failed"; status=1; }; \
	done; exit $$status

# The release bars of every level, and two more DRC draws of each, each run in
# a folder of its own so that the sign-off runs above stay
.PHONY: release drc-draws $(addprefix release-,$(SIGNOFF_LEVELS)) $(addprefix drc-draws-,$(SIGNOFF_LEVELS))
release: $(addprefix release-,$(SIGNOFF_LEVELS))
$(addprefix release-,$(SIGNOFF_LEVELS)): release-%:
	signoff run signoff/$*.toml -j $(SIGNOFF_JOBS) --release --out $(BUILD)/signoff/$*_release
DRC_SEEDS := 2 3
drc-draws: $(addprefix drc-draws-,$(SIGNOFF_LEVELS))
$(addprefix drc-draws-,$(SIGNOFF_LEVELS)): drc-draws-%:
	@status=0; for seed in $(DRC_SEEDS); do \
	  signoff run signoff/$*.toml -j $(SIGNOFF_JOBS) --only drc --seed $$seed --out $(BUILD)/signoff/$*_drc$$seed || status=1; \
	done; exit $$status

clean:
	rm -rf $(addprefix $(BUILD)/,$(LEVELS))

# The model's self-checks with the committed vectors, and the pass_done run
# with the register file probe that the sign-off bench leaves out
.PHONY: model probe
model:
	$(PYTHON_EXE) model/selftest.py
	$(PYTHON_EXE) model/gen_cases.py --check
probe:
	PYTHON_EXE=$(PYTHON_EXE) scripts/pass_done_probe.sh $(SIM)/pass_done_probe
