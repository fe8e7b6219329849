# Illinois-BDM build

SHELL := /bin/bash
PYTHON ?= python3
SIGNOFF ?= signoff
SIGNOFF_CORES ?= 8
# Release 3.0, the design being built
SIGNOFF_CONFIG ?= signoff/bdm_r3.toml

.PHONY: all ci cases check-cases reference check-reference reference-r20 check-reference-r20 model-test bench mutants \
	coverage proof early signoff clean

all: signoff

# Reference model and generated cases
model-test:
	$(PYTHON) model/test_model.py

cases:
	$(PYTHON) model/make_cases.py --out tests/cases

check-cases:
	rm -rf build/cases
	$(PYTHON) model/make_cases.py --out build/cases
	diff -r tests/cases build/cases
	@echo "cases: committed vectors equal the generator's output"

# Release 1.1 RTL as the reference of the gating bench
reference:
	rm -rf tb/reference
	$(PYTHON) scripts/reference_rtl.py --out tb/reference

check-reference:
	rm -rf build/reference
	$(PYTHON) scripts/reference_rtl.py --out build/reference
	diff -r tb/reference build/reference
	@echo "reference: committed copy equals the generator's output"

# Release 2.0 RTL as the reference of the release 3.0 comparison
reference-r20:
	rm -rf tb/reference_r20
	$(PYTHON) scripts/reference_rtl.py --release 2.0 --out tb/reference_r20

check-reference-r20:
	rm -rf build/reference_r20
	$(PYTHON) scripts/reference_rtl.py --release 2.0 --out build/reference_r20
	diff -r tb/reference_r20 build/reference_r20
	@echo "reference-r20: committed copy equals the generator's output"

# Function checks on the RTL
bench:
	$(SIGNOFF) run $(SIGNOFF_CONFIG) -j $(SIGNOFF_CORES) --only lock,design,bench --out build/signoff-bench

mutants:
	$(SIGNOFF) run $(SIGNOFF_CONFIG) -j $(SIGNOFF_CORES) --only mutants --out build/signoff-mutants

coverage:
	$(SIGNOFF) run $(SIGNOFF_CONFIG) -j $(SIGNOFF_CORES) --only coverage --out build/signoff-coverage

# Two-cycle read of the sample buffers, by k-induction
proof:
	bash tests/proof/run.sh

# Surviving mutants that change no output, each proved equal to the original by k-induction
.PHONY: proof-survivors proof-survivors-bad
proof-survivors:
	bash tests/proof/survivors.sh

# The proof must fail on a lost reset that an output shows at once.
proof-survivors-bad:
	mkdir -p build/proof-survivors
	set -o pipefail; ! bash tests/proof/survivors.sh --bad 2>&1 | tee build/proof-survivors/bad.log
	grep -q "^PROOF FAIL survivor bad" build/proof-survivors/bad.log

# Physical flow
-include flow/flow.mk
-include flow/signoff.mk
-include flow/releases.mk

# Constraints and taps on the placed design
PLACED_DB ?= build/flow/results/ihp-sg13g2/bdm/$(FLOW_VARIANT)/3_place.odb

early:
	$(SIGNOFF) run $(SIGNOFF_CONFIG) -j $(SIGNOFF_CORES) --early $(PLACED_DB) --out build/signoff-early

# Checks of every landing
# The function checks and the flow run side by side, each in its own order.
.PHONY: ci-function ci-flow
ci:
	$(MAKE) --no-print-directory -j2 ci-function ci-flow
	@echo "ci: every check passed"

ci-function:
	$(MAKE) --no-print-directory model-test
	$(MAKE) --no-print-directory check-cases
	$(MAKE) --no-print-directory check-reference
	$(MAKE) --no-print-directory check-reference-r20
	$(MAKE) --no-print-directory four-state
	$(MAKE) --no-print-directory proof
	$(MAKE) --no-print-directory proof-survivors
	$(MAKE) --no-print-directory proof-survivors-bad
	$(MAKE) --no-print-directory bench
	$(MAKE) --no-print-directory mutants
	$(MAKE) --no-print-directory coverage

ci-flow:
	$(MAKE) --no-print-directory flow-place
	$(MAKE) --no-print-directory flow-check
	$(MAKE) --no-print-directory flow-check-bad
	$(MAKE) --no-print-directory flow-check-spare-bad
	$(MAKE) --no-print-directory early

# Own checks
.PHONY: four-state
FOUR_STATE_RTL  ?= rtl
FOUR_STATE_WORK ?= build/four_state

four-state:
	FOUR_STATE_WORK=$(FOUR_STATE_WORK) bash tests/four_state/run.sh $(FOUR_STATE_RTL)

# Lockstep comparison with release 1.1's RTL
# This is release 2.0's check, which its own tree runs (make release-2.0).
# Release 3.0's outputs come later, so its comparison with release 2.0 is in
# order rather than in lockstep, in the extra bench of signoff/bdm_r3.toml.
.PHONY: gating-check gating-check-bad gating-idle-bad
GATING_CORES ?= 4
# rtl/ at this commit is release 1.1's RTL, as in tb/reference
REFERENCE_COMMIT = 620d360

gating-check:
	REFERENCE_COMMIT=$(REFERENCE_COMMIT) GATING_CORES=$(GATING_CORES) bash tests/gating/run.sh rtl

# The check must fail on a buffer write gate that misses the edge clearing its enables.
gating-check-bad:
	rm -rf build/gating_bad && mkdir -p build/gating_bad && cp -r rtl build/gating_bad/
	patch -p1 -d build/gating_bad < tests/gating/bad_write_gate.patch
	! REFERENCE_COMMIT=$(REFERENCE_COMMIT) GATING_CORES=$(GATING_CORES) GATING_WORK=build/gating_bad/work \
	bash tests/gating/run.sh build/gating_bad/rtl

# The idle checks must fail on a rotator pass gate that is enabled on every edge.
GATING_IDLE_BAD = build/gating_idle_bad

gating-idle-bad:
	rm -rf $(GATING_IDLE_BAD) && mkdir -p $(GATING_IDLE_BAD) && cp -r rtl $(GATING_IDLE_BAD)/
	patch -p1 -d $(GATING_IDLE_BAD) < tests/gating/enable_stuck_high.patch
	sed 's#"rtl/#"$(GATING_IDLE_BAD)/rtl/#' design.json > $(GATING_IDLE_BAD)/design.json
	! $(SIGNOFF) run $(SIGNOFF_CONFIG) -j $(GATING_CORES) -D design=$(GATING_IDLE_BAD)/design.json --only coverage \
	--out $(GATING_IDLE_BAD)/signoff
	checked=$$(grep -l "gating idle:" $(GATING_IDLE_BAD)/signoff/coverage/*/*.log | wc -l); \
	failed=$$(grep -l "gating idle: enable is high" $(GATING_IDLE_BAD)/signoff/coverage/*/*.log | wc -l); \
	echo "gating-idle-bad: $$failed of $$checked extra bench runs failed on the stuck enable"; \
	test $$checked -gt 0 && test $$failed -eq $$checked
