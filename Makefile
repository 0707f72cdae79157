# ==============================================================================
# Makefile   Ingot-IPS build, test and sign-off targets
# ==============================================================================

SHELL       := /bin/bash
REVISION    ?= base
DESIGN      := ingot_ips_$(REVISION)
BUILD       := build
THREADS     ?= 4
export TMPDIR := /tmp

.PHONY: help
help:
	@echo "make cases | model-test | unit | rtl-lint | bench | synth | floorplan | place | ci | signoff"

# ------------------------------------------------------------------------------
# Sign-off checks that need only the sources
# ------------------------------------------------------------------------------

.PHONY: bench
bench:
	signoff run signoff/$(DESIGN).toml --only lock,design,bench --out $(BUILD)/signoff/bench_$(REVISION)

# Mutants once the bench passes, coverage from RTL freeze on
.PHONY: bench-ci
bench-ci:
	signoff run signoff/$(DESIGN).toml --only lock,design,bench,mutants --out $(BUILD)/signoff/ci_$(REVISION) -j 8

# ------------------------------------------------------------------------------
# Continuous integration
# ------------------------------------------------------------------------------

# The sign-off's early checks run on the globally placed database that the
# flow part of CI leaves
.PHONY: ci early-ci
early-ci: $(BUILD)/$(DESIGN)/3_1_gplace.odb
	signoff run signoff/$(DESIGN).toml --early $< --out $(BUILD)/signoff/early_$(REVISION)

# Coverage joined at RTL freeze (runs/023)
ci: model-test unit bench-ci bench-final coverage ci-flow early-ci

# ------------------------------------------------------------------------------
# Sign-off of the routed block
# ------------------------------------------------------------------------------

# The command and the project's own checks both run, even when the first
# fails, and the target fails if either did. SIGNOFF_FLAGS=--record renews
# runs/signoff.csv.
SIGNOFF_FLAGS ?=

.PHONY: signoff
signoff: final
	status=0; \
	signoff run signoff/$(DESIGN).toml -j $(THREADS) $(SIGNOFF_FLAGS) --out $(BUILD)/signoff/$(DESIGN) || status=1; \
	$(MAKE) own-checks || status=1; \
	exit $$status

# Bump feed points follow the M9 straps of the floorplan
.PHONY: power-sources
power-sources: $(BUILD)/$(DESIGN)/2_floorplan.odb
	openroad -python -exit scripts/power_sources.py $< signoff/ingot_ips_power.toml

# ------------------------------------------------------------------------------
# Fragments kept beside their sources
# ------------------------------------------------------------------------------

-include model/Makefile.inc
-include rtl/Makefile.inc
-include tests/unit/Makefile.inc
-include flow/Makefile.inc
-include flow/views.inc
-include scripts/Makefile.inc
-include tb/Makefile.inc
