SHELL := /bin/bash
export TMPDIR := /tmp

.PHONY: model ci

# the landing checks, as CI runs them
ci:
	bash scripts/ci.sh

model:
	bash model/murphi/check.sh model/murphi/link.m build/murphi
	bash model/murphi/check.sh model/murphi/pipeline.m build/murphi

-include flow/flow.mk
-include scripts/checks.mk
