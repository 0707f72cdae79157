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

# ------------------------------------------------------------------------------
# Fragments kept beside their sources
# ------------------------------------------------------------------------------

-include model/Makefile.inc
-include rtl/Makefile.inc
-include tests/unit/Makefile.inc
-include flow/Makefile.inc
