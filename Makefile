# Tarboro-PFE build

export FLOW_HOME ?= /opt/orfs/flow
export PDK_ROOT  ?= /opt/pdk
export TMPDIR    ?= /tmp

VARIANT   ?= base
JOBS      ?= 8
SIGNOFF   ?= signoff
FLOW       = $(MAKE) --no-print-directory -f flow/Makefile.flow VARIANT=$(VARIANT)
RESULTS    = build/flow/pfe_cluster/results/asap7/pfe_cluster/$(VARIANT)
TOP_RESULTS = build/flow/pfe_top/results/asap7/pfe_top/$(VARIANT)
VIEWS      = build/flow/pfe_top/views

.PHONY: all ci test function mutants early cluster top views cases model-test \
        unit xcheck sim signoff clean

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
	@echo "views: LEF and Liberty of the newest cluster database"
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

# Unit benches and the four-state check
unit:
	bash tests/unit/marcher/run.sh
	bash tests/unit/cluster/run.sh
	bash tests/unit/top/run.sh

xcheck:
	bash tests/xcheck/run.sh

# Whole sign-off of both levels
signoff:
	$(FLOW) LEVEL=pfe_cluster finish
	$(MAKE) views
	$(FLOW) LEVEL=pfe_top finish
	$(SIGNOFF) run signoff/pfe_cluster.toml -D variant=$(VARIANT) -j $(JOBS) || true
	$(SIGNOFF) run signoff/pfe_top.toml -D variant=$(VARIANT) -j $(JOBS) || true
	@for level in pfe_cluster pfe_top; do \
	  printf '%s: ' $$level; tail -n 1 build/signoff/$$level-$(VARIANT)/report.txt 2>/dev/null || echo "no verdict"; \
	done

clean:
	rm -rf build/flow build/signoff* build/xcheck
