BLOCK   ?= full
VARIANT ?= start
PYTHON  ?= python3
ECO_DIR  = build/eco/fft-$(BLOCK)
PERIOD   = $(shell sed -n 's/^FFT_PERIOD_NS *?*= *//p' blocks/fft/flow/$(BLOCK).mk)

.PHONY: release drc start baseline result judge bars test bench unit faults manifest check-manifest eco-config crossings row-fill \
        dont-touch

# STOCK FLOW
# The start database of a block: synthesis to the routed, filled layout.
start:
	scripts/flow.sh $(BLOCK) base

# ECO RUNS
eco-config:
	$(PYTHON) scripts/eco_config.py --block $(BLOCK) --out $(ECO_DIR)/eco.toml $(if $(ECO_ROUNDS),--max-rounds $(ECO_ROUNDS)) $(if $(ECO_TIME),--time-limit $(ECO_TIME))

baseline:
	rm -rf $(ECO_DIR)/baseline $(ECO_DIR)/empty.jsonl
	sambalpuri-eco make-changes $(ECO_DIR)/eco.toml --out $(ECO_DIR)/empty.jsonl
	sambalpuri-eco apply $(ECO_DIR)/eco.toml --changes $(ECO_DIR)/empty.jsonl --out $(ECO_DIR)/baseline

result:
	rm -rf $(ECO_DIR)/result
	sambalpuri-eco fix $(ECO_DIR)/eco.toml --out $(ECO_DIR)/result

# JUDGE
# signoff on one variant, then the OpenSTA counts on signoff's own netlist
# and parasitics.
judge:
	scripts/judge.sh $(BLOCK) $(VARIANT) $(PERIOD) $(CHECKS)

# DONT-TOUCH
# Every dont-touch cell and net of the start against the same object in a
# tool output (VARIANT=result or baseline).
dont-touch:
	$(PYTHON) scripts/dont_touch_check.py $(ECO_DIR)/eco.toml \
	  build/flow/$(BLOCK)/results/ihp-sg13g2/fft_$(BLOCK)/base/6_final.odb $(ECO_DIR)/$(VARIANT)/design.odb

# RELEASE
# Every result of a block from committed files: start, baseline, result,
# judges, DRC of the start and the result, and the bars.
release:
	scripts/release.sh $(BLOCK)

# BARS
# The specification's bars, from the judge's and signoff's reports on the
# start, the baseline and the result, and the tool's own report.
bars:
	$(PYTHON) scripts/bars.py --block $(BLOCK)

# DRC
# The kit's main rules on one variant. A tool output gets its GDS merged from
# its database first; the start has the flow's own.
drc:
	$(if $(filter start,$(VARIANT)),,scripts/stream_gds.sh $(BLOCK) $(VARIANT))
	signoff run signoff/fft-$(BLOCK)-decks.toml -D variant=$(VARIANT)$(if $(filter start,$(VARIANT)),,-drc) \
	  -D period=$(PERIOD) --only drc -j 3 --out build/signoff/fft-$(BLOCK)-$(VARIANT)-drc

# ROW FILL
# Standard-cell area over the rows left free by macros and their 40 um halos.
row-fill:
	ODB=build/flow/$(BLOCK)/results/ihp-sg13g2/fft_$(BLOCK)/base/6_final.odb HALO_UM=40 \
	  openroad -exit -no_init scripts/row_fill.tcl

# FROZEN START
manifest:
	sha256sum blocks/fft/rtl/*.v blocks/fft/sdc/*.sdc blocks/fft/flow/* > blocks/fft/frozen.sha256

check-manifest:
	sha256sum --check --quiet blocks/fft/frozen.sha256

# TESTS
unit:
	$(PYTHON) -m pytest -q tests

bench:
	blocks/fft/tb/run_bench.sh ci

faults:
	$(PYTHON) scripts/faults.py run --jobs 4

crossings:
	scripts/check_crossings.sh $(BLOCK) $(PERIOD)

# The command that CI runs: unit tests and the smoke bench beside the
# reduced start's stock flow, then the tool end to end on it, the judge, the
# planted faults and the bars.
test:
	scripts/ci_test.sh
