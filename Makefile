SHELL := /bin/bash
export TMPDIR := /tmp

.PHONY: all model bench ci signoff

all: ci

include model/model.mk
include flow/flow.mk
include flow/top.mk
include scripts/targets.mk
include scripts/sims.mk
include scripts/flat.mk
include ci.mk
