# ---------------------------------------------------------------
# Makefile  build, test and sign-off targets of ofe
# ---------------------------------------------------------------

SHELL   := /bin/bash
PYTHON  ?= python3
SIGNOFF ?= signoff
CONFIG  := signoff/ofe.toml

export TMPDIR ?= /tmp

.PHONY: all help grade grade-check cases cases-check model-test lint \
        xprop bench function early ci signoff

all: place

help:
	@echo "grade        graded Liberty copies in build/grade"
	@echo "cases        regenerate tests/cases from the model"
	@echo "xprop        four-state reset run of the RTL (Icarus)"
	@echo "bench        signoff run --only lock,design,bench,coverage,mutants"
	@echo "synth        synthesis (build/flow)"
	@echo "place        floorplan and placement (build/flow)"
	@echo "early        signoff run --early on the placed database"
	@echo "eco          hold repair on the routed database, incremental reroute"
	@echo "final        clock tree, routing and GDS (build/flow)"
	@echo "signoff      the block to GDS, signoff run and own checks"
	@echo "views        hand-off views of the routed block in build/views"
	@echo "ci           the CI test command"

# ===============================================================
# Grade
# ===============================================================
GRADE_DIR   := build/grade
GRADE_STAMP := $(GRADE_DIR)/.stamp

$(GRADE_STAMP): flow/grade.py
	$(PYTHON) flow/grade.py --out $(GRADE_DIR) --jobs 4
	$(PYTHON) tests/check_grade.py --grade $(GRADE_DIR) --jobs 4
	@touch $@

grade: $(GRADE_STAMP)

grade-check: $(GRADE_STAMP)
	$(PYTHON) tests/check_grade.py --grade $(GRADE_DIR) --jobs 4

# ===============================================================
# Model and cases
# ===============================================================
cases:
	$(PYTHON) model/gen_cases.py

cases-check:
	$(PYTHON) model/gen_cases.py --check

model-test:
	$(PYTHON) model/test_model.py

lint:
	sh tests/lint.sh

xprop:
	bash tests/xprop/run.sh build/xprop

# ===============================================================
# Function
# ===============================================================
bench:
	$(SIGNOFF) run $(CONFIG) --only lock,design,bench,coverage,mutants --out build/signoff/bench

function:
	$(SIGNOFF) run $(CONFIG) --only lock,design,bench --out build/signoff/function

# ===============================================================
# Flow
# ===============================================================
include flow/flow.mk

$(FLOW_STAMPS)/synth.sha: $(GRADE_STAMP)

early: $(FLOW_RESULTS)/3_3_place_gp.odb
	$(SIGNOFF) run $(CONFIG) --early $(FLOW_RESULTS)/3_3_place_gp.odb --out build/signoff/early

# ===============================================================
# Sign-off
# ===============================================================
# Rebuilds the block to GDS where its inputs changed, writes its views,
# then runs the sign-off command and the project's own checks. The
# command compares the committed views with the ones just written.
signoff: $(FLOW_RESULTS)/6_final.gds views
	bash tests/signoff.sh

# ===============================================================
# Continuous integration
# ===============================================================
ci:
	bash tests/ci.sh
