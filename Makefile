# ------------------------------------------------------------------------------
# Makefile : synthesis, layout, hand-off views, checks and CI
# ------------------------------------------------------------------------------

# The three-engine block (revisions A and B) is the default configuration.
# The four-engine derivative is built with VARIANT=quad, or by its own
# targets quad-NAME, which run make NAME in that configuration.
VARIANT    ?= top

ifeq ($(VARIANT),quad)
TOP        := cabac_quad
BUILD      := build/quad
DESIGN     := design_quad.json
SDC_DIR    := constraints/quad
EARLY_DIR  := build/signoff/quad-early
CI_DIR     := build/ci-quad
CHECK_DIR  := build/quad/checks
VARIANT_SETTINGS := flow/quad_settings.tcl
PENDING_PREFIX := quad-
UNIT_SIZES := doc/unit_sizes_quad.rst
# At high effort the four-engine netlist missed the clock by 78 ps by the
# synthesis estimate, against 40 ps for the three engines of the same RTL,
# and its regular-bin loop by 58 ps after placement. Maximum effort brings
# the estimate to 39 ps (run record quad-1).
SYNTH_EFFORT := max
else ifeq ($(VARIANT),top)
TOP        := cabac_top
BUILD      := build/flow
DESIGN     := design.json
SDC_DIR    := constraints
EARLY_DIR  := build/signoff/early
CI_DIR     := build/ci
CHECK_DIR  := build/checks
VARIANT_SETTINGS :=
PENDING_PREFIX :=
UNIT_SIZES := doc/unit_sizes.rst
SYNTH_EFFORT :=
else
$(error VARIANT is top or quad, not '$(VARIANT)')
endif

STAMPS     := $(BUILD)/stamps
LOGS       := $(BUILD)/logs
SYNTH_DIR  := $(BUILD)/synth
TRIALS     := $(BUILD)/trials
EQ_DIR     := $(BUILD)/equivalence
VIEWS      := $(BUILD)/views

include flow/kit.mk
include tools/tools.mk
include tools/checks.mk

RTL_FILES  := $(shell python3 -c 'import json; print(" ".join(json.load(open("$(DESIGN)"))["files"]))')
FLOW_TCL   := flow/setup.tcl flow/settings.tcl flow/kit.mk $(LAYOUT_SETTINGS) $(VARIANT_SETTINGS)
SDC_FUNC   := $(SDC_DIR)/func.sdc
SDC_SHIFT  := $(SDC_DIR)/shift.sdc
CONFIG     := signoff/$(TOP).toml

export PLATFORM_DIR LIBS_SS LIBS_FF MACRO_LIBS TECH_LEF CELL_LEFS MACRO_LEFS RC_SCRIPT RCX_RULES TRACKS
export FLOW_OUT     := $(BUILD)
export FLOW_SDC     := $(SDC_FUNC)
export FLOW_NETLIST := $(SYNTH_DIR)/$(TOP).v
export FLOW_VARIANT_SETTINGS := $(abspath $(VARIANT_SETTINGS))
export FLOW_TOP     := $(TOP)

quad-%: FORCE
	$(MAKE) --no-print-directory VARIANT=quad $*

.PHONY: all synth units unit-sizes floorplan place layout views power-sources check-power-sources record-picture equivalence early check-floorplan cases model-test bench ci ci-signoff clean FORCE
.PHONY: check-tests scan-shift reset-rtl reset-netlist utilization hold-share slvt-share clock-tree
.PHONY: own-checks ci-checks signoff release signoff-quad release-quad release-views routed-checks routed-equivalence
.PHONY: revb revb-sdc revb-checks revb-equivalence revb-eco-equivalence revb-signoff macros-unmoved
.DELETE_ON_ERROR:

all: place

# ------------------------------------------------------------------------------
# Content stamps
# ------------------------------------------------------------------------------

# A stage's stamp is rewritten only when the content of its inputs (or the
# settings passed as the third argument) changes, so an edit rebuilds the
# stage and everything after it, and a touch or a rerun that gives the same
# database rebuilds nothing.
define stamp
$(STAMPS)/$(1): $(2) FORCE
	@mkdir -p $(STAMPS)
	@{ sha256sum $(2); echo '$(3)'; } > $$@.new
	@if cmp -s $$@.new $$@; then rm $$@.new; else mv $$@.new $$@; fi
endef

# Run one layout stage, keep its log with its run time and peak memory, and
# show the end of the log on failure.
define layout_stage
	@mkdir -p $(LOGS)
	$(call stage_time,$(2)) $(LAYOUT) flow/$(1).tcl > $(LOGS)/$(2).log 2>&1 || { tail -30 $(LOGS)/$(2).log; exit 1; }
	@touch $@
endef

# Run time and peak memory of a stage go to LOGS/NAME.time where GNU time is
# installed.
stage_time = $(if $(wildcard /usr/bin/time),/usr/bin/time -f 'wall_s %e peak_kb %M' -o $(LOGS)/$(1).time)

# ------------------------------------------------------------------------------
# Synthesis
# ------------------------------------------------------------------------------

SYNTH_ENV = SYNTH_TOP=$(TOP) SYNTH_SDC=$(SDC_FUNC) SYNTH_FILES="$(RTL_FILES)" \
            SYNTH_LIBS="$(LIBS_SS)" SYNTH_MACRO_LIBS="$(MACRO_LIBS)" SYNTH_EFFORT=$(SYNTH_EFFORT)

$(eval $(call stamp,synth,$(RTL_FILES) $(SDC_FUNC) tools/synth.tcl flow/kit.mk,$(LIBS_SS) $(MACRO_LIBS)$(if $(SYNTH_EFFORT), effort=$(SYNTH_EFFORT))))

$(SYNTH_DIR)/$(TOP).v: $(STAMPS)/synth $(if $(filter quad,$(VARIANT)),$(BUILD)/sdc_checked)
	@mkdir -p $(LOGS)
	$(SYNTH_ENV) SYNTH_OUT=$(SYNTH_DIR) $(SYNTHESIS) > $(LOGS)/synth.log 2>&1 || { tail -30 $(LOGS)/synth.log; exit 1; }
	@touch $@

synth: $(SYNTH_DIR)/$(TOP).v

# Trial builds for sizing only, flat as the main build: make trial-3 builds
# three engines. The unit build keeps every module, for counts by unit.
# TRIAL_PERIOD (ps) relaxes the clock of a trial build.
TRIAL_PERIOD ?=
TRIAL_NAME    = engines_$*$(if $(TRIAL_PERIOD),_period_$(TRIAL_PERIOD))

trial-%: $(RTL_FILES) $(SDC_FUNC) tools/synth.tcl
	@mkdir -p $(LOGS)
	$(SYNTH_ENV) SYNTH_ENGINES=$* SYNTH_PERIOD=$(TRIAL_PERIOD) SYNTH_OUT=$(TRIALS)/$(TRIAL_NAME) $(SYNTHESIS) \
	    > $(LOGS)/trial_$(TRIAL_NAME).log 2>&1 || { tail -30 $(LOGS)/trial_$(TRIAL_NAME).log; exit 1; }

units: $(RTL_FILES) $(SDC_FUNC) tools/synth.tcl
	@mkdir -p $(LOGS)
	$(SYNTH_ENV) SYNTH_UNITS=1 SYNTH_OUT=$(TRIALS)/units $(SYNTHESIS) \
	    > $(LOGS)/units.log 2>&1 || { tail -30 $(LOGS)/units.log; exit 1; }

# Unit size tables of the specification, from the unit build, with the flat
# build as its last row
unit-sizes: units synth
	python3 tools/unit_sizes.py $(TRIALS)/units/cells_by_module.txt $(UNIT_SIZES) --flat $(SYNTH_DIR)/cells.txt

# ------------------------------------------------------------------------------
# Layout
# ------------------------------------------------------------------------------

$(eval $(call stamp,floorplan,flow/floorplan.tcl $(FLOW_TCL) $(SDC_FUNC) $(SYNTH_DIR)/$(TOP).v))
$(eval $(call stamp,scan,flow/scan_swap.tcl $(FLOW_TCL) $(BUILD)/1_floorplan.odb))
$(eval $(call stamp,pdn,flow/pdn.tcl $(FLOW_TCL) $(BUILD)/2_scan.odb))
$(eval $(call stamp,place,flow/place.tcl $(FLOW_TCL) $(SDC_FUNC) $(BUILD)/3_pdn.odb))
$(eval $(call stamp,stitch,flow/scan_stitch.tcl $(FLOW_TCL) $(SDC_FUNC) $(BUILD)/4_place.odb))
$(eval $(call stamp,report,flow/report.tcl $(FLOW_TCL) $(SDC_FUNC) $(BUILD)/5_stitch.odb))
$(eval $(call stamp,picture,flow/picture.tcl $(BUILD)/5_stitch.def))

$(BUILD)/1_floorplan.odb: $(STAMPS)/floorplan
	$(call layout_stage,floorplan,1_floorplan)

$(BUILD)/2_scan.odb: $(STAMPS)/scan
	$(call layout_stage,scan_swap,2_scan)

$(BUILD)/3_pdn.odb: $(STAMPS)/pdn
	$(call layout_stage,pdn,3_pdn)

$(BUILD)/4_place.odb: $(STAMPS)/place
	$(call layout_stage,place,4_place)

$(BUILD)/5_stitch.odb $(BUILD)/5_stitch.def $(BUILD)/5_stitch.v &: $(STAMPS)/stitch
	$(call layout_stage,scan_stitch,5_stitch)

$(BUILD)/timing.txt: $(STAMPS)/report
	$(call layout_stage,report,report)

$(BUILD)/placement.png: $(STAMPS)/picture
	PICTURE_DEF=$(BUILD)/5_stitch.def PICTURE_PNG=$@ QT_QPA_PLATFORM=offscreen \
	    openroad -exit -no_init flow/picture.tcl > $(LOGS)/picture.log 2>&1 || { tail -30 $(LOGS)/picture.log; exit 1; }

# Coarser copy of the picture for a run record: make record-picture RUN=name,
# with RECORD_STAGE=8_finish for the routed layout
RECORD_STAGE ?= 5_stitch

record-picture: $(BUILD)/$(RECORD_STAGE).def
	PICTURE_DEF=$(BUILD)/$(RECORD_STAGE).def PICTURE_PNG=runs/$(RUN).png PICTURE_RESOLUTION=0.25 QT_QPA_PLATFORM=offscreen \
	    openroad -exit -no_init flow/picture.tcl > $(LOGS)/record_picture.log 2>&1 || { tail -30 $(LOGS)/record_picture.log; exit 1; }

floorplan: $(BUILD)/3_pdn.odb

place: $(BUILD)/5_stitch.def $(BUILD)/timing.txt $(BUILD)/placement.png
	@cat $(BUILD)/timing.txt

# ------------------------------------------------------------------------------
# Layout: clock trees, routing and GDS
# ------------------------------------------------------------------------------

$(eval $(call stamp,cts,flow/cts.tcl $(FLOW_TCL) $(SDC_FUNC) $(BUILD)/5_stitch.odb))
$(eval $(call stamp,route,flow/route.tcl $(FLOW_TCL) $(SDC_FUNC) $(BUILD)/6_cts.odb))
$(eval $(call stamp,finish,flow/finish.tcl $(FLOW_TCL) $(SDC_FUNC) $(BUILD)/7_route.odb))
$(eval $(call stamp,gds,flow/gds_merge.py flow/kit.mk $(BUILD)/8_finish.def))

$(BUILD)/6_cts.odb: $(STAMPS)/cts
	$(call layout_stage,cts,6_cts)

$(BUILD)/7_route.odb: $(STAMPS)/route
	$(call layout_stage,route,7_route)

$(BUILD)/8_finish.odb $(BUILD)/8_finish.def $(BUILD)/8_finish.spef $(BUILD)/8_finish.v &: $(STAMPS)/finish
	$(call layout_stage,finish,8_finish)

# Merge a routed DEF with the cell layouts: $(1) DEF, $(2) log name
define gds_merge
	$(call stage_time,$(2)) klayout -zz -r flow/gds_merge.py -rd design=$(1) -rd top=$(TOP) \
	    -rd tech=$(KLAYOUT_TECH) -rd lefs="$(TECH_LEF) $(CELL_LEFS) $(MACRO_LEFS)" -rd cells="$(CELL_GDS)" \
	    -rd empty='$(EMPTY_GDS)' -rd gds=$@ > $(LOGS)/$(2).log 2>&1 || { tail -30 $(LOGS)/$(2).log; exit 1; }
endef

$(BUILD)/8_finish.gds: $(STAMPS)/gds
	$(call gds_merge,$(BUILD)/8_finish.def,gds)

layout: $(BUILD)/8_finish.gds check-power-sources
	@for stage in 6_cts 7_route 8_finish; do echo "== $$stage"; cat $(BUILD)/$$stage.txt; done

# The sign-off feed points follow the power grid, so they are written anew
# whenever the outline changes, and the layout fails while they are stale.
power-sources: $(BUILD)/3_pdn.odb
	python3 flow/power_sources.py $(BUILD)/3_pdn.def signoff/$(TOP).power.toml

check-power-sources: $(BUILD)/3_pdn.odb
	python3 flow/power_sources.py $(BUILD)/3_pdn.def $(BUILD)/power_sources.toml
	@cmp -s $(BUILD)/power_sources.toml signoff/$(TOP).power.toml \
	    || { echo "signoff/$(TOP).power.toml does not match the power grid: run make power-sources" >&2; exit 1; }

# ------------------------------------------------------------------------------
# Hand-off views
# ------------------------------------------------------------------------------

# Views of one revision: $(1) its folder under the views, $(2) its routed
# stage (path without extension), $(3) and $(4) its func and shift SDC. Each
# mode's SDC and each corner's Liberty view is written in a session of its
# own. The kit has one extraction corner, so the SS and FF parasitics are the
# same extraction under each corner's name.
VIEW_SCRIPTS := flow/views.tcl flow/views_sdc.tcl flow/timing_model.tcl

define revision_views
$$(eval $$(call stamp,views_$(1),$(VIEW_SCRIPTS) $(FLOW_TCL) $(3) $(4) $(2).odb $(2).gds $(2).spef))

$(VIEWS)/$(1)/done: $(STAMPS)/views_$(1)
	rm -rf $(VIEWS)/$(1) && mkdir -p $(VIEWS)/$(1) $(LOGS)
	VIEWS_DB=$(2).odb VIEWS_OUT=$(VIEWS)/$(1) $(LAYOUT) flow/views.tcl > $(LOGS)/views_$(1).log 2>&1 \
	    || { tail -30 $(LOGS)/views_$(1).log; exit 1; }
	VIEWS_DB=$(2).odb VIEWS_OUT=$(VIEWS)/$(1) VIEWS_MODE=func FLOW_SDC=$(3) $(LAYOUT) flow/views_sdc.tcl \
	    > $(LOGS)/views_$(1)_func.log 2>&1 || { tail -30 $(LOGS)/views_$(1)_func.log; exit 1; }
	VIEWS_DB=$(2).odb VIEWS_OUT=$(VIEWS)/$(1) VIEWS_MODE=shift FLOW_SDC=$(4) $(LAYOUT) flow/views_sdc.tcl \
	    > $(LOGS)/views_$(1)_shift.log 2>&1 || { tail -30 $(LOGS)/views_$(1)_shift.log; exit 1; }
	for corner in ss ff; do \
	    VIEWS_DB=$(2).odb VIEWS_SPEF=$(2).spef VIEWS_OUT=$(VIEWS)/$(1) FLOW_SDC=$(3) FLOW_CORNER=$$$$corner \
	        $(LAYOUT) flow/timing_model.tcl > $(LOGS)/views_$(1)_$$$$corner.log 2>&1 \
	        || { tail -30 $(LOGS)/views_$(1)_$$$$corner.log; exit 1; }; \
	    cp $(2).spef $(VIEWS)/$(1)/$(TOP)_$$$$corner.spef; \
	done
	cp $(2).gds $(VIEWS)/$(1)/$(TOP).gds
	touch $$@
endef

# The three-engine block has the views of both revisions, and make views
# writes the derivative's too. The derivative has one layout.
ifeq ($(VARIANT),quad)
VIEW_REVISIONS := derivative
VIEW_OTHERS    :=
$(eval $(call revision_views,derivative,$(BUILD)/8_finish,$(SDC_FUNC),$(SDC_SHIFT)))
else
VIEW_REVISIONS := revision_a revision_b
VIEW_OTHERS    := quad-views
$(eval $(call revision_views,revision_a,$(BUILD)/8_finish,$(SDC_FUNC),$(SDC_SHIFT)))
endif

views: $(foreach revision,$(VIEW_REVISIONS),$(VIEWS)/$(revision)/done) $(VIEW_OTHERS)
	@ls -l $(foreach revision,$(VIEW_REVISIONS),$(VIEWS)/$(revision))

# The views of both revisions of the three-engine block alone
release-views: $(VIEWS)/revision_a/done $(VIEWS)/revision_b/done
	@ls -l $(VIEWS)/revision_a $(VIEWS)/revision_b

# ------------------------------------------------------------------------------
# Equivalence of the placed, stitched netlist with the RTL
# ------------------------------------------------------------------------------

export EQ_JOB EQ_ECO_JOB
$(eval $(call stamp,equivalence,$(BUILD)/5_stitch.v $(RTL_FILES) tools/tools.mk tools/equivalence_netlist.py))

# Prove a netlist equal to the RTL: $(1) work folder, $(2) netlist, $(3) the
# name of the job, $(4) options of the netlist copy (a routed netlist has its
# clock gate copies merged)
define equivalence_run
	rm -rf $(1) && mkdir -p $(1)/in
	$(call EQ_REFERENCE,$(1)/in/ref.v) > $(1)/reference.log 2>&1 || { tail -30 $(1)/reference.log; exit 1; }
	python3 tools/equivalence_netlist.py $(4) $(2) $(1)/in/net.v
	cp -r $(SYNTH_DIR)/stages $(1)/in/stages
	printf '%s\n' "$$$(3)" > $(1)/job.yaml
	cd "$$(realpath $(1))" && $(EQUIVALENCE) --config job.yaml > run.log 2>&1; status=$$?; \
	    tail -20 run.log; exit $$status
	touch $@
endef

$(EQ_DIR)/passed: $(STAMPS)/equivalence
	$(call equivalence_run,$(EQ_DIR),$(BUILD)/5_stitch.v,EQ_JOB)

equivalence: $(EQ_DIR)/passed

# The routed netlist of revision A against the RTL
ROUTED_EQ_DIR := $(BUILD)/routed_equivalence
$(eval $(call stamp,routed_equivalence,$(BUILD)/8_finish.v $(RTL_FILES) tools/tools.mk tools/equivalence_netlist.py))

$(ROUTED_EQ_DIR)/passed: $(STAMPS)/routed_equivalence
	$(call equivalence_run,$(ROUTED_EQ_DIR),$(BUILD)/8_finish.v,EQ_JOB,--merge-gate-copies)

routed-equivalence: $(ROUTED_EQ_DIR)/passed

# ------------------------------------------------------------------------------
# Sign-off and own checks
# ------------------------------------------------------------------------------

early: $(BUILD)/5_stitch.def
	signoff run $(CONFIG) -j 4 --early $(BUILD)/5_stitch.def --out $(EARLY_DIR)

check-floorplan: $(BUILD)/5_stitch.def
	python3 -m unittest discover -s checks/tests
	python3 checks/floorplan_check.py --def $(BUILD)/5_stitch.def --floorplan $(BUILD)/1_floorplan.def \
	    --settings flow/settings.tcl $(VARIANT_SETTINGS) --record $(BUILD)/floorplan.txt --lef $(CELL_LEFS) $(MACRO_LEFS)

# ------------------------------------------------------------------------------
# Own checks on netlists and databases
# ------------------------------------------------------------------------------

# The checks read the files below and fail when one is missing; they build
# nothing. Until the routed stages exist they judge the stitched placement:
# point them at the final stage with make own-checks CHECK_STAGE=name, or
# set each file on its own.
CHECK_STAGE     ?= 5_stitch
CHECK_NETLIST   ?= $(BUILD)/$(CHECK_STAGE).v
CHECK_DEF       ?= $(BUILD)/$(CHECK_STAGE).def
CHECK_DB        ?= $(BUILD)/$(CHECK_STAGE).odb
CHECK_SPEF      ?=
CHECK_CHAINS    ?= $(BUILD)/scan_chains.txt
CHECK_FLOORPLAN ?= $(BUILD)/2_scan.def
CELL_MODELS     := $(PLATFORM_DIR)/verilog/stdcell
MACRO_MODELS    := $(wildcard rtl/models/*.sv)

# Largest hold-buffer share of cell area: revision A's limit
HOLD_SHARE_LIMIT ?= 0.08

# Largest insertion delay and skew per clock (ps), as derived in the
# specification for each outline (sections 12.6 and 15)
ifeq ($(VARIANT),quad)
CLOCK_LIMITS    := clk_core=349/25 clk_recon=241/12
else
CLOCK_LIMITS    := clk_core=318/25 clk_recon=241/12
endif

check-tests:
	python3 -m unittest discover -s checks/tests

scan-shift:
	python3 checks/scan_shift.py --netlist $(CHECK_NETLIST) --chains $(CHECK_CHAINS) \
	    --cell-models $(CELL_MODELS) --macro-models $(MACRO_MODELS) \
	    --simulator "$$CHECK_SIMULATOR" --work $(CHECK_DIR)/scan_shift

reset-rtl:
	python3 checks/reset_sim.py --design $(DESIGN) --rtl-models $(MACRO_MODELS) \
	    --simulator "$$CHECK_SIMULATOR" --work $(CHECK_DIR)/reset_rtl

reset-netlist:
	python3 checks/reset_sim.py --netlist $(CHECK_NETLIST) --top $(TOP) --cell-models $(CELL_MODELS) \
	    --rtl-models $(MACRO_MODELS) --simulator "$$CHECK_SIMULATOR" --work $(CHECK_DIR)/reset_netlist

utilization:
	python3 checks/utilization_check.py --floorplan $(CHECK_FLOORPLAN) --final $(CHECK_DEF) \
	    --lef $(CELL_LEFS) $(MACRO_LEFS)

hold-share:
	python3 checks/hold_share_check.py --def $(CHECK_DEF) --lef $(CELL_LEFS) --limit $(HOLD_SHARE_LIMIT)

slvt-share:
	python3 checks/slvt_share_check.py --def $(CHECK_DEF)

clock-tree:
	@mkdir -p $(CHECK_DIR)
	CHECK_DB=$(CHECK_DB) CHECK_SDC=$(SDC_FUNC) CHECK_SPEF=$(CHECK_SPEF) CHECK_LIMITS="$(CLOCK_LIMITS)" \
	    FLOW_OUT=$(CHECK_DIR) $(CHECK_LAYOUT) checks/clock_tree_check.tcl > $(CHECK_DIR)/clock_tree.log 2>&1; \
	    status=$$?; grep -E '^(parasitics|clock|clk_|FAIL)' $(CHECK_DIR)/clock_tree.log; \
	    grep -q '^clock tree check: PASS' $(CHECK_DIR)/clock_tree.log || status=1; exit $$status

OWN_CHECKS := bench-fifo scan-shift reset-rtl reset-netlist utilization hold-share slvt-share clock-tree
CI_CHECKS  := bench-fifo scan-shift reset-rtl reset-netlist

# Every check runs even after one has failed. A failed check fails the target
# unless its name stands as a key in signoff/pending with the miss and its
# cause, behind the prefix quad- for the derivative.
define run_checks
	@failed=""; \
	for check in $(1); do \
	    echo "==== $$check"; \
	    $(MAKE) --no-print-directory $$check $(2) && continue; \
	    if grep -q "^$(PENDING_PREFIX)$$check[[:space:]]" signoff/pending; then echo "$$check: failed, listed as pending"; \
	    else failed="$$failed $$check"; fi; \
	done; \
	if [ -n "$$failed" ]; then echo "failed:$$failed"; exit 1; fi
endef

own-checks: check-tests
	$(call run_checks,$(OWN_CHECKS))

# Own checks on the routed layout, with the extracted parasitics
ROUTED_CHECKS := CHECK_STAGE=8_finish CHECK_SPEF=$(BUILD)/8_finish.spef

routed-checks: check-tests
	$(call run_checks,$(OWN_CHECKS) routed-equivalence,$(ROUTED_CHECKS))

# ------------------------------------------------------------------------------
# Whole sign-off of every configuration, outside CI
# ------------------------------------------------------------------------------

# make signoff runs the whole sign-off command on both revisions of the
# three-engine block, with --record, and beside them the own checks and the
# hand-off views of both layouts. make signoff-quad does the same for the
# derivative alone. Only SIGNOFF PASS counts: an OPEN verdict, a pending own
# check or any failure fails the target after every run and check has ended.
# make release and make release-quad make the release runs of the same
# configurations.
#
# Memory and time set the plan. A whole run holds 10 to 31 GB in its main
# process and 3 to 8 GB in each layout session, of which it runs about one
# more than its thread count at once, mostly in its first hour. The main
# process grows in the run's last hours, while the rtl check runs: revision
# A's reached 24.0 GB and revision B's 24.7 GB (runs signoff-10 and
# signoff-11), and the derivative's over 30 GB (runs signoff-6 and
# signoff-7). Two such peaks do not fit the machine's 47 GB, so the whole
# runs go one at a time, at four threads each: the rtl check is the run's
# longest, about two hours, and at fewer threads the other checks no longer
# fit beside it. Revision A's run starts as soon as its layout is built and
# revision B's once revision A's has ended, so that make signoff takes about
# four and a half hours from a clean checkout. The derivative's run needs the
# machine to itself at one thread, since its run at four threads was ended by
# the kernel even alone, once its IR sessions of up to 8 GB met its main
# process's peak; that takes longer than a session of work beside the two
# revisions' runs, so it has a target of its own. The thread count and the
# delay in minutes are set per configuration, SIGNOFF_NAMES, SIGNOFF_CHECKS
# and SIGNOFF_VIEWS choose the configurations, own checks and views to make,
# and the machine's used memory is logged every 30 s into
# build/signoff/memory.log.
SIGNOFF_DIR      := build/signoff
SIGNOFF_NAMES    := cabac_top cabac_top_revb
SIGNOFF_CHECKS   := routed-checks revb-checks
SIGNOFF_VIEWS    := release-views

SIGNOFF_JOBS_cabac_top       ?= 4
SIGNOFF_DELAY_cabac_top      ?= 0
SIGNOFF_JOBS_cabac_top_revb  ?= 4
SIGNOFF_DELAY_cabac_top_revb ?= 0
SIGNOFF_JOBS_cabac_quad      ?= 1
SIGNOFF_DELAY_cabac_quad     ?= 0

SIGNOFF_FLAGS_whole   := --record
SIGNOFF_FLAGS_release := --release

# One sign-off run, whole-NAME or release-NAME: $(1) whole or release. The
# verdict file holds one line, and the run's wall time and largest process go
# to its .time file.
define signoff_run
	@mkdir -p $(SIGNOFF_DIR)
	@log=$(SIGNOFF_DIR)/$(1)-$*.log; rm -f $@; \
	    sleep $$(( $(SIGNOFF_DELAY_$*) * 60 )); \
	    echo "started $(1)-$*, $(SIGNOFF_JOBS_$*) threads, $$(date -u +%H:%M)"; \
	    $(if $(wildcard /usr/bin/time),/usr/bin/time -f 'wall_s %e peak_kb %M' -o $(SIGNOFF_DIR)/$(1)-$*.time) \
	        signoff run signoff/$*.toml -j $(SIGNOFF_JOBS_$*) $(SIGNOFF_FLAGS_$(1)) --out $(SIGNOFF_DIR)/$(1)-$* \
	        > $$log 2>&1; \
	    verdict=$$(grep -E '^SIGNOFF [A-Z]+' $$log | tail -1); \
	    grep -E '^(FAIL|ERROR|open) ' $$log; \
	    echo "$*: $${verdict:-no verdict (see $$log)}" > $@; \
	    echo "ended $(1)-$*, $$(date -u +%H:%M): $$(cat $@)"
endef

$(SIGNOFF_DIR)/whole-%.verdict: FORCE
	$(call signoff_run,whole)

$(SIGNOFF_DIR)/release-%.verdict: FORCE
	$(call signoff_run,release)

# The own checks of both revisions share build/checks, so they run in turn.
# The derivative's have a folder of their own.
$(SIGNOFF_DIR)/routed-checks.verdict $(SIGNOFF_DIR)/revb-checks.verdict $(SIGNOFF_DIR)/quad-routed-checks.verdict: FORCE
	@mkdir -p $(SIGNOFF_DIR)
	@name=$$(basename $@ .verdict); log=$(SIGNOFF_DIR)/$$name.log; rm -f $@; \
	    $(MAKE) --no-print-directory $$name > $$log 2>&1; result=$$?; \
	    grep -E '^(====|failed|.*listed as pending)' $$log; \
	    if [ $$result -ne 0 ]; then echo "$$name: FAIL" > $@; \
	    elif grep -q 'listed as pending' $$log; then echo "$$name: OPEN" > $@; \
	    else echo "$$name: PASS" > $@; fi

$(SIGNOFF_DIR)/revb-checks.verdict: | $(SIGNOFF_DIR)/routed-checks.verdict

# Each run and each set of own checks waits only for its own layout, so
# that revision A's run starts while the derivative is still being built.
SIGNOFF_LAYOUT_cabac_top      := layout
SIGNOFF_LAYOUT_cabac_top_revb := revb
SIGNOFF_LAYOUT_cabac_quad     := quad-layout
$(foreach name,$(SIGNOFF_NAMES),$(eval $(SIGNOFF_DIR)/whole-$(name).verdict $(SIGNOFF_DIR)/release-$(name).verdict: | $(SIGNOFF_LAYOUT_$(name))))
$(SIGNOFF_DIR)/routed-checks.verdict: | layout
$(SIGNOFF_DIR)/revb-checks.verdict: | revb
$(SIGNOFF_DIR)/quad-routed-checks.verdict: | quad-layout

# The hand-off views of the configurations that are run, beside the runs
$(SIGNOFF_DIR)/views.verdict: FORCE | $(foreach name,$(SIGNOFF_NAMES),$(SIGNOFF_LAYOUT_$(name)))
	@mkdir -p $(SIGNOFF_DIR)
	@rm -f $@; \
	    if $(MAKE) --no-print-directory $(SIGNOFF_VIEWS) > $(SIGNOFF_DIR)/views.log 2>&1; then echo "views: PASS" > $@; \
	    else echo "views: FAIL" > $@; fi

# Revision B's run waits for revision A's, and the derivative's for those
# of revisions A and B that are run
$(SIGNOFF_DIR)/whole-cabac_top_revb.verdict: | $(filter $(SIGNOFF_DIR)/whole-cabac_top.verdict,$(foreach name,$(SIGNOFF_NAMES),$(SIGNOFF_DIR)/whole-$(name).verdict))
$(SIGNOFF_DIR)/release-cabac_top_revb.verdict: | $(filter $(SIGNOFF_DIR)/release-cabac_top.verdict,$(foreach name,$(SIGNOFF_NAMES),$(SIGNOFF_DIR)/release-$(name).verdict))
$(SIGNOFF_DIR)/whole-cabac_quad.verdict: | $(foreach name,$(filter cabac_top cabac_top_revb,$(SIGNOFF_NAMES)),$(SIGNOFF_DIR)/whole-$(name).verdict)
$(SIGNOFF_DIR)/release-cabac_quad.verdict: | $(foreach name,$(filter cabac_top cabac_top_revb,$(SIGNOFF_NAMES)),$(SIGNOFF_DIR)/release-$(name).verdict)

# Run a set of verdict files side by side, log the memory, print every
# verdict and fail unless each is a pass: $(1) the verdict files
define signoff_parts
	@mkdir -p $(SIGNOFF_DIR)
	@rm -f $(SIGNOFF_DIR)/memory.stop $(1); \
	    python3 flow/memory_log.py $(SIGNOFF_DIR)/memory.log $(SIGNOFF_DIR)/memory.stop & logger=$$!; \
	    start=$$(date +%s); \
	    $(MAKE) --no-print-directory -k -j $(words $(1)) $(1); \
	    touch $(SIGNOFF_DIR)/memory.stop; wait $$logger; \
	    echo "==== verdicts, $$(( ($$(date +%s) - start) / 60 )) minutes"; \
	    status=0; \
	    for part in $(1); do \
	        if [ -f $$part ]; then cat $$part; else echo "$$(basename $$part .verdict): no verdict"; status=1; fi; \
	        grep -qE ': (SIGNOFF PASS |PASS$$)' $$part 2>/dev/null || status=1; \
	    done; \
	    tail -1 $(SIGNOFF_DIR)/memory.log; \
	    exit $$status
endef

signoff:
	$(call signoff_parts,$(foreach name,$(SIGNOFF_NAMES),$(SIGNOFF_DIR)/whole-$(name).verdict) \
	    $(foreach checks,$(SIGNOFF_CHECKS),$(SIGNOFF_DIR)/$(checks).verdict) $(SIGNOFF_DIR)/views.verdict)

# The release runs compare their figures with runs/signoff.csv, so the
# records of the whole runs must be committed first.
release:
	$(call signoff_parts,$(foreach name,$(SIGNOFF_NAMES),$(SIGNOFF_DIR)/release-$(name).verdict))

# The derivative's whole and release runs, alone on the machine
SIGNOFF_QUAD := SIGNOFF_NAMES=cabac_quad SIGNOFF_CHECKS=quad-routed-checks SIGNOFF_VIEWS=quad-views

signoff-quad:
	$(MAKE) --no-print-directory $(SIGNOFF_QUAD) signoff

release-quad:
	$(MAKE) --no-print-directory $(SIGNOFF_QUAD) release

# The simulations of the stitched netlist are quick enough for every landing.
ci-checks:
	$(call run_checks,$(CI_CHECKS),CHECK_STAGE=5_stitch)

# ------------------------------------------------------------------------------
# Revision B: hold and transition ECO on revision A's routed layout
# ------------------------------------------------------------------------------

REVB            := $(BUILD)/revb
REVB_SDC        := constraints/revb/func.sdc constraints/revb/shift.sdc
REVB_CONFIG     := signoff/$(TOP)_revb.toml
REVB_EQ_DIR     := $(REVB)/equivalence
REVB_ECO_EQ_DIR := $(REVB)/eco_equivalence

# The ECO runs on a fixed thread count, so that two runs on the same database
# give the same layout.
ECO_THREADS     := 4

# Revision B's constraints are revision A's with the new hold uncertainty and
# transition limit. They are generated and committed: make revb-sdc writes
# them, and the ECO stops while the committed copies differ from the output.
revb-sdc:
	for mode in func shift; do python3 constraints/revb/revb_sdc.py constraints/$$mode.sdc constraints/revb/$$mode.sdc; done

$(REVB)/sdc_checked: constraints/revb/revb_sdc.py constraints/func.sdc constraints/shift.sdc $(REVB_SDC)
	@mkdir -p $(REVB)
	@for mode in func shift; do \
	    python3 constraints/revb/revb_sdc.py constraints/$$mode.sdc $(REVB)/$$mode.sdc || exit 1; \
	    cmp -s $(REVB)/$$mode.sdc constraints/revb/$$mode.sdc \
	        || { echo "constraints/revb/$$mode.sdc differs from its generator's output: run make revb-sdc" >&2; exit 1; }; \
	done
	@touch $@

$(eval $(call stamp,eco,flow/eco.tcl $(FLOW_TCL) $(ECO_SETTINGS) $(REVB_SDC) $(BUILD)/8_finish.odb $(BUILD)/8_finish.spef,$(ECO_THREADS)))
$(eval $(call stamp,revb_gds,flow/gds_merge.py flow/kit.mk $(REVB)/9_eco.def))

$(REVB)/9_eco.odb $(REVB)/9_eco.def $(REVB)/9_eco.spef $(REVB)/9_eco.v &: $(STAMPS)/eco | $(REVB)/sdc_checked
	@mkdir -p $(LOGS)
	FLOW_THREADS=$(ECO_THREADS) FLOW_SDC=constraints/revb/func.sdc ECO_OUT=$(REVB) \
	    $(call stage_time,9_eco) $(LAYOUT) flow/eco.tcl > $(LOGS)/9_eco.log 2>&1 || { tail -30 $(LOGS)/9_eco.log; exit 1; }
	@touch $@

$(REVB)/9_eco.gds: $(STAMPS)/revb_gds
	$(call gds_merge,$(REVB)/9_eco.def,revb_gds)

revb: $(REVB)/9_eco.gds
	@for stage in 9_eco_before 9_eco; do echo "== $$stage"; cat $(REVB)/$$stage.txt; done

# Own checks of revision B: hold buffers at its 10% limit, the SLVT share, the
# macros against revision A's routed layout, and the scan chains through the
# ECO's buffers
REVB_CHECKS     := hold-share slvt-share macros-unmoved scan-shift revb-eco-equivalence revb-equivalence
MACRO_START     ?= $(BUILD)/8_finish.def

macros-unmoved:
	python3 checks/macro_place_check.py --start $(MACRO_START) --def $(CHECK_DEF)

revb-checks: check-tests
	$(call run_checks,$(REVB_CHECKS),CHECK_DEF=$(REVB)/9_eco.def CHECK_NETLIST=$(REVB)/9_eco.v HOLD_SHARE_LIMIT=0.10)

$(eval $(call stamp,revb_equivalence,$(REVB)/9_eco.v $(RTL_FILES) tools/tools.mk tools/equivalence_netlist.py))

$(REVB_EQ_DIR)/passed: $(STAMPS)/revb_equivalence
	$(call equivalence_run,$(REVB_EQ_DIR),$(REVB)/9_eco.v,EQ_JOB,--merge-gate-copies)

revb-equivalence: $(REVB_EQ_DIR)/passed

# The ECO's netlist against revision A's routed netlist, register by register
$(eval $(call stamp,revb_eco_equivalence,$(BUILD)/8_finish.v $(REVB)/9_eco.v tools/tools.mk))

$(REVB_ECO_EQ_DIR)/passed: $(STAMPS)/revb_eco_equivalence
	rm -rf $(REVB_ECO_EQ_DIR) && mkdir -p $(REVB_ECO_EQ_DIR)/in
	cp $(BUILD)/8_finish.v $(REVB_ECO_EQ_DIR)/in/golden.v
	cp $(REVB)/9_eco.v $(REVB_ECO_EQ_DIR)/in/net.v
	printf '%s\n' "$$EQ_ECO_JOB" > $(REVB_ECO_EQ_DIR)/job.yaml
	cd "$$(realpath $(REVB_ECO_EQ_DIR))" && $(EQUIVALENCE) --config job.yaml > run.log 2>&1; status=$$?; \
	    tail -20 run.log; exit $$status
	touch $@

revb-eco-equivalence: $(REVB_ECO_EQ_DIR)/passed

revb-signoff: $(REVB)/9_eco.gds
	signoff run $(REVB_CONFIG) -j 3 --out build/signoff/revb

$(eval $(call revision_views,revision_b,$(REVB)/9_eco,constraints/revb/func.sdc,constraints/revb/shift.sdc))

# ------------------------------------------------------------------------------
# Four-engine derivative
# ------------------------------------------------------------------------------

# The derivative takes revision B's hold uncertainty and transition limit
# from its first layout. Its constraints are written from revision A's by
# revision B's generator and committed: make quad-sdc writes them, and its
# synthesis stops while the committed copies differ from the output.
QUAD_SDC_DIR := constraints/quad

quad-sdc:
	for mode in func shift; do \
	    python3 constraints/revb/revb_sdc.py constraints/$$mode.sdc $(QUAD_SDC_DIR)/$$mode.sdc --design cabac_quad; \
	done

build/quad/sdc_checked: constraints/revb/revb_sdc.py constraints/func.sdc constraints/shift.sdc \
                        $(QUAD_SDC_DIR)/func.sdc $(QUAD_SDC_DIR)/shift.sdc
	@mkdir -p build/quad
	@for mode in func shift; do \
	    python3 constraints/revb/revb_sdc.py constraints/$$mode.sdc build/quad/$$mode.sdc --design cabac_quad || exit 1; \
	    cmp -s build/quad/$$mode.sdc $(QUAD_SDC_DIR)/$$mode.sdc \
	        || { echo "$(QUAD_SDC_DIR)/$$mode.sdc differs from its generator's output: run make quad-sdc" >&2; exit 1; }; \
	done
	@touch $@

# ------------------------------------------------------------------------------
# Model and testbench
# ------------------------------------------------------------------------------

cases:
	python3 model/gen_cases.py
	python3 model/gen_cases.py --engines 4

model-test:
	python3 -m unittest discover -s model/tests

# Entries of the next transform-skip view that reach no context index
.PHONY: formal-view
formal-view:
	python3 tb/formal/view_proof.py --rows 1,2,3 --columns 1,2,3 --out build/formal/view
	python3 tb/formal/view_proof.py --expect-fail --out build/formal/view-fail

BENCH_MK := $(wildcard tools/sim.mk tb/bench.mk)
ifneq ($(BENCH_MK),)
include $(BENCH_MK)
else
bench:
	@echo "bench: the testbench's make include (tools/sim.mk or tb/bench.mk) is missing" >&2
	@exit 1
endif

# ------------------------------------------------------------------------------
# Continuous integration
# ------------------------------------------------------------------------------

# Both configurations run side by side, each in its own log under build/ci:
# the three-engine block with its stitched netlist's simulations, and the
# derivative with the sign-off checks of its RTL and bench, its flow through
# scan stitching, the equivalence of its placed netlist, the early check and
# the floorplan check. Within a configuration every step runs even after an
# earlier one failed, and the target fails if any did. The early sign-off
# takes four threads, so the equivalence check runs beside it on four and
# the simulations on one each.
CI_STEPS_top  := ci-signoff place "-k -j 3 EQ_THREADS=4 equivalence early ci-checks" check-floorplan
CI_STEPS_quad := ci-signoff place "-k -j 2 EQ_THREADS=4 equivalence early" check-floorplan
CI_JOBS       ?= 6

ci:
	@mkdir -p build/ci
	@failed=""; \
	echo "==== model-test"; \
	$(MAKE) --no-print-directory model-test || failed=" model-test"; \
	for variant in top quad; do \
	    $(MAKE) --no-print-directory VARIANT=$$variant ci-steps > build/ci/$$variant.log 2>&1 & \
	done; \
	$(MAKE) --no-print-directory PROOF_JOBS=3 BENCH_JOBS=1 proofs > build/ci/proofs.log 2>&1 & \
	wait; \
	for variant in top quad; do \
	    echo "==== $$variant"; grep -E '^(====|ci-steps)' build/ci/$$variant.log; \
	    grep -q '^ci-steps: passed' build/ci/$$variant.log || { tail -40 build/ci/$$variant.log; failed="$$failed $$variant"; }; \
	done; \
	echo "==== proofs"; grep -E '^proof|^formal' build/ci/proofs.log; \
	grep -q '^proofs: passed' build/ci/proofs.log || { tail -20 build/ci/proofs.log; failed="$$failed proofs"; }; \
	if [ -n "$$failed" ]; then echo "ci: failed:$$failed"; exit 1; fi; \
	echo "ci: passed"

ci-steps:
	@failed=""; \
	for step in $(CI_STEPS_$(VARIANT)); do \
	    echo "==== $$step"; \
	    $(MAKE) --no-print-directory $$step || failed="$$failed [$$step]"; \
	done; \
	if [ -n "$$failed" ]; then echo "ci-steps: failed:$$failed"; exit 1; fi; \
	echo "ci-steps: passed"

ci-signoff:
	signoff run $(CONFIG) -j $(CI_JOBS) --only lock,design,bench,mutants,coverage --out $(CI_DIR)/signoff

clean:
	rm -rf $(BUILD) $(CI_DIR) $(EARLY_DIR)

FORCE:
