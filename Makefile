SHELL := /bin/bash
export TMPDIR := /tmp

.PHONY: model ci x-check

# the landing checks, as CI runs them
ci:
	bash scripts/ci.sh

# four-state simulation: no control output is unknown after reset
x-check:
	bash scripts/x_check.sh

model:
	bash model/murphi/check.sh model/murphi/link.m build/murphi
	bash model/murphi/check.sh model/murphi/pipeline.m build/murphi

-include flow/flow.mk
-include scripts/checks.mk
