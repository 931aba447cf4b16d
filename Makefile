# Hippocampus-PCL

SHELL := /bin/bash
PYTHON ?= python3
SIGNOFF ?= signoff
LEVELS := pcl_part pcl_top

.PHONY: all test ci lint pytest cases-check bench early model signoff clean

all: test

-include mk/model.mk
-include mk/flow.mk

# Quick checks of the sources
pytest:
	$(PYTHON) -m pytest -q model

cases-check:
	$(PYTHON) model/gen_cases.py --check

# RTL bench through sign-off, one output folder a level
bench:
	for level in $(LEVELS); do \
	  $(SIGNOFF) run signoff/$$level.toml --only lock,design,bench --out build/signoff/$$level.bench || exit 1; \
	done

# Constraints of every level before routing
early:
	$(SIGNOFF) run signoff/pcl_part.toml --early build/pcl_part/3_place.odb --out build/signoff/pcl_part.early
	$(SIGNOFF) run signoff/pcl_top.toml --early build/pcl_top/synth.v --out build/signoff/pcl_top.early

# The test command that CI runs
ci: pytest cases-check bench

clean:
	rm -rf build/*
