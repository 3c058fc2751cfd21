SHELL := /bin/bash
export TMPDIR := /tmp

.PHONY: model
model:
	bash model/murphi/check.sh model/murphi/link.m build/murphi
	bash model/murphi/check.sh model/murphi/pipeline.m build/murphi

-include flow/flow.mk
-include scripts/checks.mk
