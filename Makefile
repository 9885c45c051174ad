THREADS ?= 4
export THREADS

.PHONY: all ci lint bench unit model model-test cases signoff early record clean

all: place

include flow/flow.mk
include flow/readback.mk

RTL := $(shell python3 scripts/design_files.py rtl)

lint:
	verilator --lint-only -Wall -Wno-DECLFILENAME -Wno-UNUSEDSIGNAL -Wno-UNUSEDPARAM tb/models/*.sv $(RTL) --top-module sar_slice

bench:
	signoff run signoff/sar_slice.toml --only lock,design,bench --out build/signoff/bench

unit:
	bash tests/unit/run.sh

model:
	$(MAKE) -C murphi model

model-test:
	python3 -m pytest -q model/tests

cases:
	python3 model/gen_cases.py
	git diff --exit-code tests/cases

early: place
	signoff run signoff/sar_slice.toml --early build/flow/place.odb

ci:
	bash .ci/checks.sh

# every stage from the committed sources, the views, and the sign-off command beside the own checks
signoff:
	bash scripts/install_tools.sh
	bash scripts/signoff_all.sh

clean:
	rm -rf build/flow build/signoff
