# Tarboro-PFE build

export FLOW_HOME ?= /opt/orfs/flow
export PDK_ROOT  ?= /opt/pdk
export TMPDIR    ?= /tmp

VARIANT   ?= base
REVISIONS  = base final
JOBS      ?= 8
SIGNOFF   ?= signoff
FLOW       = $(MAKE) --no-print-directory -f flow/Makefile.flow VARIANT=$(VARIANT)
RESULTS    = build/flow/pfe_cluster/results/asap7/pfe_cluster/$(VARIANT)
TOP_RESULTS = build/flow/pfe_top/results/asap7/pfe_top/$(VARIANT)
VIEWS      = build/flow/pfe_top/views

.PHONY: all ci test function mutants early cluster top views cases model-test \
        unit xcheck sim signoff clean \
        signoff-runs signoff-cluster signoff-top signoff-scripts scan flat-timing clock-slew final-checks \
        signoff-revision signoff-layouts signoff-checks \
        $(addprefix signoff-build-,$(REVISIONS)) $(addprefix signoff-judge-,$(REVISIONS)) \
        final-rtl final-cases final-bench handoff handoff-cluster handoff-top

all: cluster top

# Checks run on every landing, as .ci/run does them one by one
ci: function mutants cluster-ci views top-synth early
	@echo "ci: every step passed"

# Sources, bench and lock at both levels
function:
	@echo "function: lock, design, bench and coverage of pfe_cluster and pfe_top"
	$(SIGNOFF) run signoff/pfe_cluster.toml --only lock,design,bench,coverage -j $(JOBS) --out build/signoff_function_pfe_cluster
	$(SIGNOFF) run signoff/pfe_top.toml --only lock,design,bench,coverage -j $(JOBS) --out build/signoff_function_pfe_top

mutants:
	@echo "mutants: error injection into the RTL of pfe_cluster and pfe_top"
	$(SIGNOFF) run signoff/pfe_cluster.toml --only mutants -j $(JOBS) --out build/signoff_mutants_pfe_cluster
	$(SIGNOFF) run signoff/pfe_top.toml --only mutants -j $(JOBS) --out build/signoff_mutants_pfe_top

# Cluster through placement, with the floorplan, scan and supply checks
cluster-ci:
	$(FLOW) LEVEL=pfe_cluster ci

cluster:
	$(FLOW) LEVEL=pfe_cluster place
	$(FLOW) LEVEL=pfe_cluster check

# Cluster views for the top, one corner a session
views:
	@echo "views: LEF and Liberty of $(or $(CLUSTER_ODB),the newest cluster database) into $(VIEWS)"
	CLUSTER_VIEWS=$(abspath $(VIEWS)) $(if $(CLUSTER_ODB),CLUSTER_ODB=$(CLUSTER_ODB)) \
	  openroad -exit -no_init flow/scripts/abstract_for_top.tcl

top-synth:
	$(FLOW) LEVEL=pfe_top synth

top: views
	$(FLOW) LEVEL=pfe_top place

# Constraints of both levels before routing
early:
	@echo "early: constraints of pfe_cluster on its placed database, of pfe_top on its netlist"
	env -u PFE_SDC_MODE $(SIGNOFF) run signoff/pfe_cluster.toml -D variant=$(VARIANT) --early $(RESULTS)/3_place.odb \
	  --out build/signoff_early_pfe_cluster
	env -u PFE_SDC_MODE $(SIGNOFF) run signoff/pfe_top.toml -D variant=$(VARIANT) -D cluster_views=$(VIEWS) \
	  --early $(TOP_RESULTS)/1_2_yosys.v --out build/signoff_early_pfe_top

# Reference model and its cases
cases:
	python3 model/gen_cases.py

model-test:
	python3 model/test_model.py

final-cases:
	python3 model/gen_cases.py --revision 1

# Final revision's RTL from the frozen base and the range-noise patch
# The patch must apply exactly to a fresh copy, so that a hunk that no longer
# fits the frozen base stops the target rather than landing with fuzz.
# Only the files whose text changed are replaced, because the flow synthesizes
# again whenever an RTL file is newer than its netlist.
FINAL_RTL = build/rtl_final
final-rtl:
	@echo "final-rtl: rtl/ with eco/range_noise.patch into $(FINAL_RTL)"
	rm -rf $(FINAL_RTL).work
	mkdir -p $(FINAL_RTL).work
	cp -r rtl $(FINAL_RTL).work/rtl
	patch -p1 -d $(FINAL_RTL).work --batch --forward --fuzz=0 --no-backup-if-mismatch -r - \
	  < eco/range_noise.patch || { rm -rf $(FINAL_RTL); echo "final-rtl: FAIL, eco/range_noise.patch does not apply to rtl/" >&2; exit 1; }
	mkdir -p $(FINAL_RTL)
	rsync -rc --delete $(FINAL_RTL).work/rtl/ $(FINAL_RTL)/
	rm -rf $(FINAL_RTL).work

# Final revision's testbench runs and unit benches on the patched RTL
final-bench: final-rtl
	@echo "final-bench: testbench runs with +revision=1 and the top and cluster unit benches on $(FINAL_RTL)"
	RTL_DIR=$(FINAL_RTL) REVISION=1 BENCH_BUILD=build/final_bench bash tests/revision/run.sh

# Unit benches and the four-state check
unit:
	bash tests/unit/marcher/run.sh
	bash tests/unit/cluster/run.sh
	bash tests/unit/top/run.sh

xcheck:
	bash tests/xcheck/run.sh

# The final revision's four-state check runs on its patched RTL
ifeq ($(VARIANT),final)
xcheck: final-rtl
xcheck: export RTL_DIR = $(FINAL_RTL)
xcheck: export REVISION = 1
xcheck: export XCHECK_BUILD = $(abspath build/xcheck_final)
endif

# Whole sign-off of both revisions
# The base and range-noise revisions are built side by side, each pinned to
# a core set of its own, and then judged side by side once both are built,
# since the range-noise revision's frozen checks read the base layouts. Each
# revision's make runs one job at a time and stops at its first error,
# because the stock flow's rules are not safe to run in parallel. Both
# levels are built to GDS with their routed-database ECO, the cluster's
# views are written from its final layout one corner a session, and the top
# is built on them. The sign-off runs and the project's own scripts all run
# before the verdicts print, and the target fails unless every one passed.
CORES_base       ?= 0-6
CORES_final      ?= 7-13
REVISION_THREADS ?= 7
REVISION_CORES   ?= 0-14

signoff:
	@echo "signoff: $(REVISIONS) side by side on cores $(foreach revision,$(REVISIONS),$(CORES_$(revision)))"
	$(MAKE) --no-print-directory -k -j $(words $(REVISIONS)) $(addprefix signoff-build-,$(REVISIONS)); \
	  built=$$?; \
	  $(MAKE) --no-print-directory -k -j $(words $(REVISIONS)) $(addprefix signoff-judge-,$(REVISIONS)); \
	  judged=$$?; \
	  echo "signoff: verdicts"; \
	  for revision in $(REVISIONS); do \
	    for level in pfe_cluster pfe_top; do \
	      printf '%s %s: ' $$level $$revision; \
	      tail -n 1 $(SIGNOFF_OUT)/$$level-$$revision.log 2>/dev/null || echo "no verdict"; \
	    done; \
	    printf 'scripts %s: ' $$revision; \
	    cat $(SIGNOFF_OUT)/scripts-$$revision.result 2>/dev/null || echo "no result"; \
	    printf 'handoff %s: ' $$revision; \
	    cat $(SIGNOFF_OUT)/handoff-$$revision.result 2>/dev/null || echo "no result"; \
	  done; \
	  test $$built -eq 0 -a $$judged -eq 0

# Run one phase of one revision on its cores
# $(1) is the phase (build or judge), $(2) the target that it runs.
define revision_phase
$(addprefix signoff-$(1)-,$(REVISIONS)):
	mkdir -p $$(SIGNOFF_OUT)
	taskset -c $$(CORES_$$(@:signoff-$(1)-%=%)) $$(MAKE) --no-print-directory -j 1 $(3) $(2) \
	  VARIANT=$$(@:signoff-$(1)-%=%) NUM_CORES=$$(REVISION_THREADS) JOBS=$$(REVISION_THREADS) \
	  REVISION_CORES=$$(CORES_$$(@:signoff-$(1)-%=%)) \
	  > $$(SIGNOFF_OUT)/make-$(1)-$$(@:signoff-$(1)-%=%).log 2>&1; \
	  status=$$$$?; \
	  echo "signoff: $(1) of $$(@:signoff-$(1)-%=%) ended with exit code $$$$status, log $$(SIGNOFF_OUT)/make-$(1)-$$(@:signoff-$(1)-%=%).log"; \
	  exit $$$$status
endef
$(eval $(call revision_phase,build,signoff-layouts,-S))
$(eval $(call revision_phase,judge,signoff-checks,-k))

FINAL_VIEWS = $(RESULTS)
SIGNOFF_OUT = build/signoff
CLUSTER_SIGNOFF = signoff/pfe_cluster.toml -D variant=$(VARIANT)
TOP_SIGNOFF     = signoff/pfe_top.toml -D variant=$(VARIANT)

# The final revision is judged on its patched RTL by configurations of its own
ifeq ($(VARIANT),final)
CLUSTER_SIGNOFF = signoff/pfe_cluster_final.toml
TOP_SIGNOFF     = signoff/pfe_top_final.toml
signoff-revision signoff-layouts signoff-cluster signoff-top: final-rtl
endif

# Build one revision's layouts, then judge them
signoff-layouts:
	$(FLOW) LEVEL=pfe_cluster NUM_CORES=$(NUM_CORES) finish
	$(MAKE) --no-print-directory $(FINAL_VIEWS)/pfe_cluster_slow.lib
	$(FLOW) LEVEL=pfe_top NUM_CORES=$(NUM_CORES) CLUSTER_VIEWS=$(abspath $(FINAL_VIEWS)) finish

signoff-checks: signoff-runs signoff-scripts signoff-handoff

# Build and judge one revision alone
signoff-revision:
	$(MAKE) --no-print-directory -S signoff-layouts
	$(MAKE) --no-print-directory -k signoff-checks; \
	  status=$$?; \
	  for level in pfe_cluster pfe_top; do \
	    printf '%s %s: ' $$level $(VARIANT); \
	    tail -n 1 $(SIGNOFF_OUT)/$$level-$(VARIANT).log 2>/dev/null || echo "no verdict"; \
	  done; \
	  exit $$status

# The views are written again only for a newer cluster layout, so that a
# second make signoff goes on with the top's finished stages.
$(FINAL_VIEWS)/pfe_cluster_slow.lib: $(RESULTS)/6_final.odb
	$(MAKE) --no-print-directory views VIEWS=$(FINAL_VIEWS) CLUSTER_ODB=$(abspath $(RESULTS))/6_final.odb

# The top's run reads the cluster's report for each copy's power, which its
# power and IR checks add, so the cluster's run must end first. Run side by
# side, the base top of one trial counted no cluster power (14.4 mW in place
# of 184.5 mW).
signoff-runs: signoff-cluster signoff-top

# A recorded run passes SIGNOFF_FLAGS=--record, and each of its runs rewrites
# its own rows of runs/signoff.csv as it ends. signoff refuses --record with
# --release, so a release run passes --release alone, once the record of the
# same layouts is committed, and its figures are compared with that record.
SIGNOFF_FLAGS ?=

signoff-cluster:
	mkdir -p $(SIGNOFF_OUT)
	$(SIGNOFF) run $(CLUSTER_SIGNOFF) -j $(JOBS) $(SIGNOFF_FLAGS) \
	  --out $(SIGNOFF_OUT)/pfe_cluster-$(VARIANT) 2>&1 | tee $(SIGNOFF_OUT)/pfe_cluster-$(VARIANT).log; \
	  grep -q '^SIGNOFF PASS' $(SIGNOFF_OUT)/pfe_cluster-$(VARIANT).log

signoff-top:
	mkdir -p $(SIGNOFF_OUT)
	$(SIGNOFF) run $(TOP_SIGNOFF) -j $(JOBS) $(SIGNOFF_FLAGS) \
	  --out $(SIGNOFF_OUT)/pfe_top-$(VARIANT) 2>&1 | tee $(SIGNOFF_OUT)/pfe_top-$(VARIANT).log; \
	  grep -q '^SIGNOFF PASS' $(SIGNOFF_OUT)/pfe_top-$(VARIANT).log

# The project's own checks on the final layouts and netlists
# Each script's verdict goes into one result line for the revision.
SCRIPTS = scan flat-timing clock-slew final-checks xcheck
signoff-scripts:
	mkdir -p $(SIGNOFF_OUT)
	@results=""; status=0; \
	for script in $(SCRIPTS); do \
	  if $(MAKE) --no-print-directory $$script; then \
	    results="$$results $$script PASS"; \
	  else \
	    results="$$results $$script FAIL"; status=1; \
	  fi; \
	done; \
	echo "$${results# }" > $(SIGNOFF_OUT)/scripts-$(VARIANT).result; \
	echo "signoff-scripts $(VARIANT):$$results"; \
	exit $$status

scan:
	SCAN_CORES=$(REVISION_CORES) SCAN_BUILD=$(abspath build/scan/$(VARIANT)) \
	  bash tests/scan/run.sh pfe_cluster $(RESULTS)/6_final.v
	SCAN_CORES=$(REVISION_CORES) SCAN_BUILD=$(abspath build/scan/$(VARIANT)) \
	  bash tests/scan/run.sh pfe_top $(TOP_RESULTS)/6_final.v $(RESULTS)/6_final.v

# It reads each level's netlist and parasitics as its sign-off run wrote them.
flat-timing:
	TOP_NETLIST=$(SIGNOFF_OUT)/pfe_top-$(VARIANT)/layout/final.v \
	TOP_SPEF='$(SIGNOFF_OUT)/pfe_top-$(VARIANT)/parasitics/{process}.spef' \
	CLUSTER_NETLIST=$(SIGNOFF_OUT)/pfe_cluster-$(VARIANT)/layout/final.v \
	CLUSTER_SPEF='$(SIGNOFF_OUT)/pfe_cluster-$(VARIANT)/parasitics/{process}.spef' \
	FLAT_CORES=$(REVISION_CORES) FLAT_OUT=$(abspath build/flat_timing/$(VARIANT)) bash scripts/flat_timing.sh

# Clock-path transition at every pin of both levels' trees on the final layouts
clock-slew:
	VARIANT=$(VARIANT) SLEW_CORES=$(REVISION_CORES) SLEW_OUT=$(abspath build/clock_slew/$(VARIANT)) bash scripts/clock_slew.sh

final-checks:
	$(FLOW) LEVEL=pfe_cluster final-checks
	$(FLOW) LEVEL=pfe_top CLUSTER_VIEWS=$(abspath $(FINAL_VIEWS)) final-checks

# Hand-off views of both levels
# The cluster's LEF and Liberty are the views that make signoff writes for the
# top, so the hand-off and the top's own build share them.
HANDOFF         = build/handoff
HANDOFF_THREADS ?= 4
CLUSTER_HANDOFF = $(HANDOFF)/pfe_cluster-$(VARIANT)
TOP_HANDOFF     = $(HANDOFF)/pfe_top-$(VARIANT)
HANDOFF_LOGS    = $(HANDOFF)/logs
HANDOFF_SESSION = openroad -exit -no_init -threads $(HANDOFF_THREADS) flow/scripts/handoff_views.tcl

# Stop at the first routed result that is missing
define handoff_inputs
for file in $(addprefix $(1)/6_final.,odb gds v spef); do \
  test -s $$file || { echo "handoff: FAIL, $$file is missing; take $(2) $(VARIANT) through finish first" >&2; exit 1; }; \
done
endef

# Copy the layout, netlist and parasitics
# ASAP7 has one set of extraction rules, so the flow's SPEF serves every
# corner.
define handoff_copy
echo "handoff: $(2) $(VARIANT): GDS, netlist and SPEF from $(1)"; \
rm -rf $(3) && mkdir -p $(3) $(HANDOFF_LOGS) && \
cp $(1)/6_final.gds $(3)/$(2).gds && \
cp $(1)/6_final.v $(3)/$(2).v && \
cp $(1)/6_final.spef $(3)/$(2).spef
endef

# Write one SDC for each mode
define handoff_sdc
for mode in func shift; do \
  echo "handoff: $(2) $(VARIANT): $$mode SDC"; \
  HANDOFF_LEVEL=$(2) HANDOFF_ODB=$(abspath $(1))/6_final.odb HANDOFF_OUT=$(abspath $(3)) \
  HANDOFF_CORNER=slow HANDOFF_MODE=$$mode HANDOFF_CLUSTER_VIEWS=$(abspath $(CLUSTER_HANDOFF)) \
    $(HANDOFF_SESSION) > $(HANDOFF_LOGS)/$(2)-$(VARIANT)-$$mode.log 2>&1 && test -s $(3)/$(2)_$$mode.sdc || \
    { echo "handoff: FAIL, no $$mode SDC for $(2), see $(HANDOFF_LOGS)/$(2)-$(VARIANT)-$$mode.log" >&2; exit 1; }; \
done
endef

handoff: handoff-cluster handoff-top
	@echo "handoff: pfe_cluster and pfe_top $(VARIANT) are in $(HANDOFF)"

# Write the hand-off after the sign-off runs, from the same layouts
signoff-handoff:
	mkdir -p $(SIGNOFF_OUT)
	@if $(MAKE) --no-print-directory handoff; then \
	  echo PASS > $(SIGNOFF_OUT)/handoff-$(VARIANT).result; \
	else \
	  echo FAIL > $(SIGNOFF_OUT)/handoff-$(VARIANT).result; exit 1; \
	fi

handoff-cluster:
	@$(call handoff_inputs,$(RESULTS),pfe_cluster)
	@$(MAKE) --no-print-directory $(FINAL_VIEWS)/pfe_cluster_slow.lib
	@$(call handoff_copy,$(RESULTS),pfe_cluster,$(CLUSTER_HANDOFF))
	@echo "handoff: pfe_cluster $(VARIANT): LEF and Liberty from $(FINAL_VIEWS)"
	@for view in pfe_cluster.lef pfe_cluster_slow.lib pfe_cluster_typical.lib pfe_cluster_fast.lib; do \
	  cp $(FINAL_VIEWS)/$$view $(CLUSTER_HANDOFF)/ || \
	    { echo "handoff: FAIL, no $$view in $(FINAL_VIEWS); run make views there" >&2; exit 1; }; \
	done
	@$(call handoff_sdc,$(RESULTS),pfe_cluster,$(CLUSTER_HANDOFF))
	@cd $(CLUSTER_HANDOFF) && sha256sum *.gds *.v *.spef *.sdc *.lef *.lib > SHA256SUMS
	@echo "handoff: pfe_cluster $(VARIANT) done in $(CLUSTER_HANDOFF)"

# The top's views are written on the cluster's hand-off views, one corner a
# session, because several corners in one session give every view the slow
# corner's clock-to-output.
handoff-top: handoff-cluster
	@$(call handoff_inputs,$(TOP_RESULTS),pfe_top)
	@$(call handoff_copy,$(TOP_RESULTS),pfe_top,$(TOP_HANDOFF))
	@for corner in slow typical fast; do \
	  echo "handoff: pfe_top $(VARIANT): $$corner Liberty$$(test $$corner = slow && echo ' and LEF')"; \
	  HANDOFF_LEVEL=pfe_top HANDOFF_ODB=$(abspath $(TOP_RESULTS))/6_final.odb HANDOFF_OUT=$(abspath $(TOP_HANDOFF)) \
	  HANDOFF_CORNER=$$corner HANDOFF_CLUSTER_VIEWS=$(abspath $(CLUSTER_HANDOFF)) \
	    $(HANDOFF_SESSION) > $(HANDOFF_LOGS)/pfe_top-$(VARIANT)-$$corner.log 2>&1 && test -s $(TOP_HANDOFF)/pfe_top_$$corner.lib || \
	    { echo "handoff: FAIL, no $$corner Liberty for pfe_top, see $(HANDOFF_LOGS)/pfe_top-$(VARIANT)-$$corner.log" >&2; exit 1; }; \
	done
	@test -s $(TOP_HANDOFF)/pfe_top.lef || { echo "handoff: FAIL, no LEF for pfe_top, see $(HANDOFF_LOGS)/pfe_top-$(VARIANT)-slow.log" >&2; exit 1; }
	@$(call handoff_sdc,$(TOP_RESULTS),pfe_top,$(TOP_HANDOFF))
	@cd $(TOP_HANDOFF) && sha256sum *.gds *.v *.spef *.sdc *.lef *.lib > SHA256SUMS
	@echo "handoff: pfe_top $(VARIANT) done in $(TOP_HANDOFF)"

clean:
	rm -rf build/flow build/signoff* build/xcheck build/handoff
