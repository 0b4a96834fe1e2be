# ---------------------------------------------------------------------------
# Makefile : build, test and sign-off of the persistence filter
# ---------------------------------------------------------------------------
SHELL   := /bin/bash
BUILD   ?= build
THREADS ?= 8

.PHONY: all
all: signoff

# Per-area rules
-include tools/tools.mk
-include tools/backend.mk
-include tools/top.mk
-include model/model.mk
-include tests/tests.mk
