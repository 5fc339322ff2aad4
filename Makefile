FLOW_HOME ?= /opt/orfs/flow
PYTHON_EXE ?= /opt/eda/bin/python3
NUM_CORES ?= 8
WORK = build/flow

# REVISIONS
# The base is the frozen RTL. The final drop (satd8) is synthesized from a patched copy of the
# sources in build/satd8/src and built on the base's floorplan.
REVISION ?= base
ifeq ($(filter base satd8,$(REVISION)),)
$(error REVISION is base or satd8, not $(REVISION))
endif
SATD8 = $(filter satd8,$(REVISION))
FLOW_VARIANT ?= $(REVISION)
DESIGN_JSON ?= $(if $(SATD8),eco/satd8/design.json,design.json)
RESULTS = $(WORK)/results/asap7/caroni_imd/$(FLOW_VARIANT)
SIGNOFF_CONFIG = $(if $(SATD8),signoff/caroni_imd_satd8.toml,signoff/caroni_imd.toml)
SOURCE_ROOT = $(if $(SATD8),$(SATD8_SRC),.)
BASE_RESULTS = $(WORK)/results/asap7/caroni_imd/base

# The platform sets DONT_USE_CELLS after the design configuration, so the list goes on the
# command line. DFFHQx4 has no scan twin.
DONT_USE = *x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4*
ORFS = $(MAKE) --no-print-directory -f $(FLOW_HOME)/Makefile DESIGN_CONFIG=flow/config.mk \
  WORK_HOME=$(WORK) FLOW_VARIANT=$(FLOW_VARIANT) DESIGN_JSON=$(DESIGN_JSON) NUM_CORES=$(NUM_CORES) \
  PYTHON_EXE=$(PYTHON_EXE) DONT_USE_CELLS="$(DONT_USE)"

# Stages restart by the content of their inputs. A stamp of each step's inputs is kept beside its
# results. A step whose stamp differs is deleted with all later ones, and the results before it are
# touched in flow order, since file dates mean nothing in a fresh checkout.
STAMPS = FLOW_VARIANT=$(FLOW_VARIANT) DESIGN_JSON=$(DESIGN_JSON) DONT_USE_CELLS="$(DONT_USE)" $(PYTHON_EXE) scripts/stage_stamps.py

# Steps that finished are stamped even when a later one fails.
define stage
	@$(STAMPS) reuse $(RESULTS)
	@$(ORFS) $(1) || { $(STAMPS) record $(RESULTS); exit 1; }
	@$(STAMPS) record $(RESULTS)
endef

.PHONY: synth units floorplan place cts global_route route final eco eco_close scan_shift views signoff signoff_checks ci clean model xprop
.PHONY: clock_tree satd8_src base_floorplan check_frozen signoff_revision ci_function ci_flow

# FINAL DROP SOURCES
# rtl/, tb/, model/ and tests/cases/ are copied to build/satd8/src and every patch in eco/satd8 is
# applied in name order. The copy is made again only when the content of a patch or of a copied
# file changed, and a patch must apply without fuzz. The copy's own design.json names its files
# from the copy, for the scripts that run inside it.
SATD8_SRC = build/satd8/src
SATD8_INPUTS = rtl tb model tests/cases eco/satd8
satd8_src:
	@ls eco/satd8/*.patch eco/satd8/design.json >/dev/null || { echo "satd8_src: eco/satd8 lacks its patches or design.json" >&2; exit 1; }
	@stamp=$$(find $(SATD8_INPUTS) -name __pycache__ -prune -o -type f -print | LC_ALL=C sort \
	  | xargs sha1sum | sha1sum | cut -c1-40); \
	if [ -d $(SATD8_SRC) ] && [ "$$(cat $(SATD8_SRC).sha1 2>/dev/null)" = "$$stamp" ]; then exit 0; fi; \
	rm -rf $(SATD8_SRC) $(SATD8_SRC).sha1 $(SATD8_SRC).part; \
	mkdir -p $(SATD8_SRC).part/tests; \
	cp -r rtl tb model $(SATD8_SRC).part/; \
	cp -r tests/cases $(SATD8_SRC).part/tests/; \
	for patch in $$(ls eco/satd8/*.patch | LC_ALL=C sort); do \
	  echo "satd8_src: applying $$patch"; \
	  patch -p1 -N -s --fuzz=0 --no-backup-if-mismatch -d $(SATD8_SRC).part -i $(CURDIR)/$$patch \
	    || { echo "satd8_src: $$patch does not apply" >&2; exit 1; }; \
	done; \
	cp -r tests/cases/satd8/. $(SATD8_SRC).part/tests/cases/; \
	sed 's#build/satd8/src/##g' eco/satd8/design.json > $(SATD8_SRC).part/design.json; \
	mv $(SATD8_SRC).part $(SATD8_SRC); \
	echo $$stamp > $(SATD8_SRC).sha1

synth: $(if $(SATD8),satd8_src)
	$(call stage,synth)

units:
	$(MAKE) --no-print-directory synth FLOW_VARIANT=units SYNTH_HIERARCHICAL=1
	$(PYTHON_EXE) scripts/unit_cells.py $(WORK)/reports/asap7/caroni_imd/units/synth_stat.txt

# The final drop runs the same floorplan step on its own netlist. Outline, pins, macros, taps and
# grid follow from the frozen scripts and not from the netlist, and check_frozen stops the flow
# where they differ from the base's.
floorplan: synth $(if $(SATD8),base_floorplan)
	$(call stage,floorplan)
	$(if $(SATD8),@$(MAKE) --no-print-directory check_frozen FROZEN_DATABASE=$(RESULTS)/2_floorplan.odb)

base_floorplan:
	@$(MAKE) --no-print-directory floorplan REVISION=base FLOW_VARIANT=base DESIGN_JSON=design.json

FROZEN_DATABASE ?= $(RESULTS)/6_final.odb
check_frozen:
	FROZEN_START=$(BASE_RESULTS)/2_floorplan.odb openroad -no_splash -exit -threads 1 -db $(FROZEN_DATABASE) \
	  scripts/check_frozen.tcl

place: floorplan
	$(call stage,place)

cts: place
	$(call stage,cts)

global_route: cts
	$(call stage,grt)

# ROUTE_LOCK can name a command that holds a lock while the detailed route runs, so that two
# routes of about 38 GB each never run side by side.
ROUTE_LOCK ?=
route: global_route
	@$(STAMPS) reuse $(RESULTS)
	@$(ROUTE_LOCK) $(ORFS) route || { $(STAMPS) record $(RESULTS); exit 1; }
	@$(STAMPS) record $(RESULTS)

final: route
	$(call stage,finish)

# ECO
# The ECO stage repairs the routed database with sign-off's own parasitics (flow/eco.tcl). Its
# results are a flow variant of their own (base_eco, satd8_eco), so that the flow's final stage
# writes the report, netlist and GDS from them, and the closing round below starts from that
# database. Sign-off extracts the parasitics of the flow's database from a copy of the
# revision's configuration whose files name that database. The stage is redone when its input
# database, its scripts or the constraints change, and holds ROUTE_LOCK around its whole run.
ECO_VARIANT = $(FLOW_VARIANT)_eco
ECO_RESULTS = $(WORK)/results/asap7/caroni_imd/$(ECO_VARIANT)
ECO_PARASITICS = build/signoff/$(ECO_VARIANT)_parasitics
ECO_INPUTS = $(RESULTS)/6_final.odb flow/eco.tcl flow/grt_layers.tcl flow/func.sdc flow/set_rc.tcl
eco: final
	@stamp=$$(cat $(ECO_INPUTS) | sha1sum | cut -c1-40); \
	if test -s $(ECO_RESULTS)/6_final.gds && test "$$(cat $(ECO_RESULTS)/eco.sha1 2>/dev/null)" = "$$stamp"; then \
	  echo "eco: $(ECO_RESULTS) is up to date"; exit 0; fi; \
	set -e; \
	mkdir -p build/signoff; \
	sed 's#/$(FLOW_VARIANT)_close/#/$(FLOW_VARIANT)/#' $(SIGNOFF_CONFIG) > build/signoff/$(ECO_VARIANT)_input.toml; \
	signoff run -j 4 --only parasitics --out $(ECO_PARASITICS) build/signoff/$(ECO_VARIANT)_input.toml; \
	rm -rf $(ECO_RESULTS) $(WORK)/logs/asap7/caroni_imd/$(ECO_VARIANT) $(WORK)/objects/asap7/caroni_imd/$(ECO_VARIANT) \
	  $(WORK)/reports/asap7/caroni_imd/$(ECO_VARIANT); \
	mkdir -p $(ECO_RESULTS); \
	cp $(RESULTS)/6_final.sdc $(ECO_RESULTS)/6_1_fill.sdc; \
	ECO_DATABASE=$(RESULTS)/6_final.odb ECO_PARASITICS=$(ECO_PARASITICS)/parasitics $(ROUTE_LOCK) \
	  $(ORFS) FLOW_VARIANT=$(ECO_VARIANT) RUN_SCRIPT=flow/eco.tcl RUN_LOG_NAME_STEM=7_eco run; \
	$(ORFS) FLOW_VARIANT=$(ECO_VARIANT) do-6_report do-gds; \
	echo $$stamp > $(ECO_RESULTS)/eco.sha1

# ECO CLOSING ROUND
# flow/eco_close.tcl mends the endpoints that the ECO stage's whole-block reroute leaves short of
# hold or setup by swapping cells between threshold-voltage flavors, which moves no cell and no wire,
# on sign-off's parasitics of the ECO stage's database. Its results are a flow variant of their own
# ($(FLOW_VARIANT)_close), whose database sign-off, the own checks and the views read. Sign-off
# extracts the parasitics of the ECO stage's database from a copy of the revision's configuration
# whose files name that database. The round is redone when its input database, its script or the
# constraints change.
CLOSE_VARIANT = $(FLOW_VARIANT)_close
CLOSE_RESULTS = $(WORK)/results/asap7/caroni_imd/$(CLOSE_VARIANT)
CLOSE_PARASITICS = build/signoff/$(CLOSE_VARIANT)_parasitics
CLOSE_INPUTS = $(ECO_RESULTS)/6_final.odb flow/eco_close.tcl flow/func.sdc
eco_close: eco
	@stamp=$$(cat $(CLOSE_INPUTS) | sha1sum | cut -c1-40); \
	if test -s $(CLOSE_RESULTS)/6_final.gds && test "$$(cat $(CLOSE_RESULTS)/eco_close.sha1 2>/dev/null)" = "$$stamp"; then \
	  echo "eco_close: $(CLOSE_RESULTS) is up to date"; exit 0; fi; \
	set -e; \
	sed 's#/$(CLOSE_VARIANT)/#/$(ECO_VARIANT)/#' $(SIGNOFF_CONFIG) > build/signoff/$(CLOSE_VARIANT)_input.toml; \
	signoff run -j 4 --only parasitics --out $(CLOSE_PARASITICS) build/signoff/$(CLOSE_VARIANT)_input.toml; \
	rm -rf $(CLOSE_RESULTS) $(WORK)/logs/asap7/caroni_imd/$(CLOSE_VARIANT) \
	  $(WORK)/objects/asap7/caroni_imd/$(CLOSE_VARIANT) $(WORK)/reports/asap7/caroni_imd/$(CLOSE_VARIANT); \
	mkdir -p $(CLOSE_RESULTS); \
	cp $(ECO_RESULTS)/6_1_fill.sdc $(CLOSE_RESULTS)/6_1_fill.sdc; \
	ECO_DATABASE=$(ECO_RESULTS)/6_final.odb ECO_PARASITICS=$(CLOSE_PARASITICS)/parasitics \
	  $(ORFS) FLOW_VARIANT=$(CLOSE_VARIANT) NUM_CORES=4 RUN_SCRIPT=flow/eco_close.tcl RUN_LOG_NAME_STEM=7_eco_close run; \
	$(ORFS) FLOW_VARIANT=$(CLOSE_VARIANT) do-6_report do-gds; \
	echo $$stamp > $(CLOSE_RESULTS)/eco_close.sha1

# SCAN SHIFT
SCAN_DATABASE ?= $(RESULTS)/3_place.odb
scan_shift:
	scripts/scan_shift/run.sh $(SCAN_DATABASE) build/scan_shift/$(FLOW_VARIANT)

# CLOCK TREE
# Insertion delay and skew between gate branches, one corner per session, against the plan's
# clock tree budget. A routed database is read with the flow's SPEF beside it.
CLOCK_DATABASE ?= $(RESULTS)/4_cts.odb
clock_tree:
	@failed=""; \
	CLOCK_REPORT_CORNER=slow CLOCK_BUDGET_LATENCY=500 CLOCK_BUDGET_SKEW=30 CLOCK_REPORT_DATABASE=$(CLOCK_DATABASE) \
	  CLOCK_REPORT_SPEF=$(CLOCK_DATABASE:.odb=.spef) openroad -no_splash -exit -threads 2 scripts/clock_tree/report.tcl \
	  || failed="$$failed SS"; \
	CLOCK_REPORT_CORNER=fast CLOCK_BUDGET_LATENCY=260 CLOCK_BUDGET_SKEW=20 CLOCK_REPORT_DATABASE=$(CLOCK_DATABASE) \
	  CLOCK_REPORT_SPEF=$(CLOCK_DATABASE:.odb=.spef) openroad -no_splash -exit -threads 2 scripts/clock_tree/report.tcl \
	  || failed="$$failed FF"; \
	if [ -n "$$failed" ]; then echo "clock_tree FAILED:$$failed"; exit 1; fi

# HAND-OFF VIEWS
# The views are written in ORFS's environment, since only its make resolves the platform's library
# lists and extraction rules. Every session is pinned to four threads. A step that fails does not
# stop the others, and the target fails at the end and names it.
VIEWS_DATABASE ?= $(CLOSE_RESULTS)/6_final.odb
VIEWS_FOLDER = $(if $(SATD8),build/satd8/views,build/views)
VIEW = VIEWS_DATABASE=$(VIEWS_DATABASE) VIEWS_FOLDER=$(VIEWS_FOLDER) \
  $(ORFS) NUM_CORES=4 LOG_DIR=$(VIEWS_FOLDER)/logs run
views:
	@test -s $(VIEWS_DATABASE) || { echo "views: $(VIEWS_DATABASE) is missing" >&2; exit 1; }
	rm -rf $(VIEWS_FOLDER)
	mkdir -p $(VIEWS_FOLDER)/logs
	@failed=""; \
	if test -s $(VIEWS_DATABASE:.odb=.gds); then cp $(VIEWS_DATABASE:.odb=.gds) $(VIEWS_FOLDER)/caroni_imd.gds; \
	else echo "views: $(VIEWS_DATABASE:.odb=.gds) is missing" >&2; failed="$$failed gds"; fi; \
	$(VIEW) RUN_SCRIPT=flow/views/spef.tcl RUN_LOG_NAME_STEM=spef || failed="$$failed spef"; \
	$(VIEW) RUN_SCRIPT=flow/views/netlist.tcl RUN_LOG_NAME_STEM=netlist || failed="$$failed netlist"; \
	$(VIEW) RUN_SCRIPT=flow/views/abstract.tcl RUN_LOG_NAME_STEM=abstract || failed="$$failed abstract"; \
	for corner in slow fast; do \
	  VIEWS_CORNER=$$corner $(VIEW) RUN_SCRIPT=flow/views/liberty.tcl RUN_LOG_NAME_STEM=liberty_$$corner \
	    || failed="$$failed liberty_$$corner"; \
	done; \
	for mode in func shift; do \
	  VIEWS_MODE=$$mode $(VIEW) RUN_SCRIPT=flow/views/sdc.tcl RUN_LOG_NAME_STEM=sdc_$$mode \
	    || failed="$$failed sdc_$$mode"; \
	done; \
	if [ -n "$$failed" ]; then echo "FAILED:$$failed"; exit 1; fi; echo "views written to $(VIEWS_FOLDER)"

# OWN CHECKS
# The final drop's copy holds the drop's vectors under the base's case names, for the bench. The
# model's tests replay the base's cases with the base's model and the drop's from tests/cases/satd8,
# so the patched model runs them beside the repository's own cases.
SATD8_MODEL_CHECK = build/satd8/model_check
model: $(if $(SATD8),satd8_src)
ifeq ($(SATD8),)
	python3 model/test_model.py
else
	rm -rf $(SATD8_MODEL_CHECK) && mkdir -p $(SATD8_MODEL_CHECK)/tests
	cp -r $(SATD8_SRC)/model $(SATD8_MODEL_CHECK)/ && cp -r tests/cases $(SATD8_MODEL_CHECK)/tests/
	python3 $(SATD8_MODEL_CHECK)/model/test_model.py
endif

xprop: $(if $(SATD8),satd8_src)
	$(if $(SATD8),ROOT=$(CURDIR)/$(SATD8_SRC) OUT=$(CURDIR)/build/satd8/xprop) scripts/xprop/run.sh

# The whole sign-off of both revisions, the base first, since the final drop is built on its
# floorplan. Every result is rebuilt from the committed files, then the sign-off command and each
# own check run, one after the other, even when an earlier one fails. The target fails at the end
# if any of them failed, and names them. Both halves take longer than a run on this machine may
# last, so SIGNOFF_REVISIONS can name one of them; the final drop alone still builds the base's
# floorplan, which it starts from.
SIGNOFF_REVISIONS ?= base satd8
signoff:
	@mkdir -p build/signoff; \
	failed=""; \
	for revision in $(SIGNOFF_REVISIONS); do \
	  rm -f build/signoff/$$revision.failed; \
	  $(MAKE) --no-print-directory signoff_revision REVISION=$$revision FLOW_VARIANT=$$revision \
	    || failed="$$failed $$revision:$$(cat build/signoff/$$revision.failed 2>/dev/null | tr ' ' ,)"; \
	done; \
	if [ -n "$$failed" ]; then echo "FAILED:$$failed"; exit 1; fi; echo "$(SIGNOFF_REVISIONS): every sign-off step passed"

signoff_revision:
	rm -rf $(WORK)/results/asap7/caroni_imd/$(FLOW_VARIANT) $(WORK)/logs/asap7/caroni_imd/$(FLOW_VARIANT) \
	  $(WORK)/objects/asap7/caroni_imd/$(FLOW_VARIANT) $(WORK)/reports/asap7/caroni_imd/$(FLOW_VARIANT) \
	  $(ECO_RESULTS) $(CLOSE_RESULTS) \
	  $(if $(SATD8),build/satd8)
	@failed=""; \
	$(MAKE) --no-print-directory eco_close || failed=" eco"; \
	$(MAKE) --no-print-directory signoff_checks || failed="$$failed $$(cat build/signoff/$(REVISION).failed)"; \
	echo $$failed > build/signoff/$(REVISION).failed; \
	test -z "$$failed"

signoff_checks:
	@mkdir -p build/signoff; \
	failed=""; \
	signoff run --record -j $(NUM_CORES) $(SIGNOFF_CONFIG) || failed="$$failed signoff"; \
	REVISION=$(REVISION) CHECK_DEF=$(CLOSE_RESULTS)/6_final.def openroad -no_splash -exit -threads $(NUM_CORES) -db $(CLOSE_RESULTS)/6_final.odb scripts/check_floorplan.tcl \
	  || failed="$$failed check_floorplan"; \
	$(if $(SATD8),$(MAKE) --no-print-directory check_frozen FROZEN_DATABASE=$(CLOSE_RESULTS)/6_final.odb || failed="$$failed check_frozen";) \
	$(MAKE) --no-print-directory clock_tree CLOCK_DATABASE=$(RESULTS)/4_cts.odb || failed="$$failed clock_tree_cts"; \
	$(MAKE) --no-print-directory clock_tree CLOCK_DATABASE=$(CLOSE_RESULTS)/6_final.odb || failed="$$failed clock_tree_routed"; \
	$(MAKE) --no-print-directory scan_shift SCAN_DATABASE=$(CLOSE_RESULTS)/6_final.odb || failed="$$failed scan_shift"; \
	$(MAKE) --no-print-directory model || failed="$$failed model"; \
	$(MAKE) --no-print-directory xprop || failed="$$failed xprop"; \
	$(MAKE) --no-print-directory views || failed="$$failed views"; \
	echo $$failed > build/signoff/$(REVISION).failed; \
	if [ -n "$$failed" ]; then echo "FAILED ($(REVISION)):$$failed"; exit 1; fi; echo "all sign-off steps passed ($(REVISION))"

# CI
# The function checks and the flow through placement run side by side, on 6 and 8 of the
# machine's 15 cores. The checks of the placed database then share the flow's 8. Each side runs
# to its end, and the target fails if either failed and names it. The flow side leaves out the
# flow's metric reports (SKIP_REPORT_METRICS), which only write reports and change no database.
CI_SIGNOFF_JOBS ?= 6
CI_FLOW_CORES ?= 8
ci:
	@rm -rf build/ci; mkdir -p build/ci
	@$(MAKE) --no-print-directory ci_function > build/ci/function.log 2>&1 & function=$$!; \
	failed=""; \
	$(MAKE) --no-print-directory ci_flow NUM_CORES=$(CI_FLOW_CORES) SKIP_REPORT_METRICS=1 || failed="$$failed flow"; \
	wait $$function || failed="$$failed function"; \
	echo "== function checks (build/ci/function.log)"; cat build/ci/function.log; \
	if [ -n "$$failed" ]; then echo "CI FAILED:$$failed"; exit 1; fi; echo "CI PASS"

ci_function:
	$(MAKE) --no-print-directory model xprop
	signoff run -j $(CI_SIGNOFF_JOBS) $(SIGNOFF_CONFIG) --only lock,design,bench,coverage,mutants --out build/signoff/caroni_imd.ci

ci_flow: place
	@failed=""; \
	signoff run -j $(CI_SIGNOFF_JOBS) $(SIGNOFF_CONFIG) --early $(RESULTS)/3_place.odb > build/ci/early.log 2>&1 & early=$$!; \
	REVISION=$(REVISION) openroad -no_splash -exit -threads 1 -db $(RESULTS)/3_place.odb scripts/check_floorplan.tcl \
	  > build/ci/check_floorplan.log 2>&1 & floorplan=$$!; \
	$(MAKE) --no-print-directory scan_shift > build/ci/scan_shift.log 2>&1 || failed="$$failed scan_shift"; \
	wait $$early || failed="$$failed early"; \
	wait $$floorplan || failed="$$failed check_floorplan"; \
	for log in early check_floorplan scan_shift; do echo "== $$log (build/ci/$$log.log)"; tail -40 build/ci/$$log.log; done; \
	if [ -n "$$failed" ]; then echo "FAILED:$$failed"; exit 1; fi

clean:
	rm -rf $(WORK)/results $(WORK)/logs $(WORK)/objects $(WORK)/reports build/satd8
