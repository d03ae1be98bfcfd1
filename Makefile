# Oronoco-WGE build
# Every result is rebuilt from the committed files into build/.

SHELL := /bin/bash
PYTHON ?= python3
export TMPDIR ?= /tmp

.PHONY: all ci signoff model cases-check unit bench-signoff

all: wge_partition-views wge_top-views audit

include flow/flow.mk

# Steal protocol model, outside CI
model:
	bash model/murphi/run.sh

# Reference model and committed test cases
cases-check:
	$(PYTHON) -m model.check_cases

# The proofs and their selftests side by side, nine SymbiYosys runs in all
unit:
	bash tests/unit/run.sh
	bash tests/formal/run.sh --selftest > build/formal_selftest.log 2>&1 & selftest=$$!; \
		bash tests/formal/run.sh; proofs=$$?; wait $$selftest; selftests=$$?; cat build/formal_selftest.log; \
		[ $$proofs -eq 0 ] && [ $$selftests -eq 0 ]

# The checks that run on every landing
ci:
	bash scripts/ci.sh

# Both levels to GDS, the sign-off command at each, and the project's own checks
signoff:
	bash scripts/signoff.sh
