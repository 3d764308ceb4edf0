DESIGN  ?= fft
BLOCK   ?= full
SIZE    ?= $(BLOCK)
VARIANT ?= start
PYTHON  ?= python3
NAME     = $(DESIGN)-$(SIZE)
ECO_DIR  = build/eco/$(NAME)

# BLOCK DESCRIPTION
# One entry of blocks/$(DESIGN)/block.toml. $(shell) drops the status of a
# failed command, so an empty answer stops make.
block = $(or $(shell $(PYTHON) scripts/block.py --size $(SIZE) $(DESIGN) $(1)),$(error no $(1) for $(NAME)))
PERIOD = $(call block,period)
START  = $(call block,results)/6_final.odb

.PHONY: release drc start baseline result flow-eco judge bars test bench unit faults manifest check-manifest eco-config \
        crossings row-fill dont-touch gatesim power signoff-lvs reset-skew reset-skew-ci

# STOCK FLOW
# The start database of a block: synthesis to the routed, filled layout.
start:
	scripts/flow.sh $(DESIGN) $(SIZE) base

# ECO RUNS
eco-config:
	$(PYTHON) scripts/eco_config.py --design $(DESIGN) --size $(SIZE) --out $(ECO_DIR)/eco.toml \
	  $(if $(ECO_ROUNDS),--max-rounds $(ECO_ROUNDS)) $(if $(ECO_TIME),--time-limit $(ECO_TIME)) \
	  $(if $(filter-out 0 false no,$(ECO_STOP_AT_BARS)),--stop-at-bars)

baseline:
	rm -rf $(ECO_DIR)/baseline $(ECO_DIR)/empty.jsonl
	sambalpuri-eco make-changes $(ECO_DIR)/eco.toml --out $(ECO_DIR)/empty.jsonl
	sambalpuri-eco apply $(ECO_DIR)/eco.toml --changes $(ECO_DIR)/empty.jsonl --out $(ECO_DIR)/baseline

result:
	rm -rf $(ECO_DIR)/result
	sambalpuri-eco fix $(ECO_DIR)/eco.toml --out $(ECO_DIR)/result

# FLOW STAGE
# The same fix as the flow's own eco stage (mk/sambalpuri_eco.mk), into the
# same result folder. The stock flow judges its stages by date, and a fresh
# checkout dates the sources after a start that the digest of `start` still
# accepts, so the final stage's files are marked old (-o) and the stage never
# rebuilds the start. This also leaves out the GDS merge that every run of
# finish makes.
flow_results = $(CURDIR)/$(call block,results)
flow_final   = $(subst /results/,/logs/,$(flow_results))/6_report.log $(addprefix $(flow_results)/,6_final.v 6_final.sdc 6_final.gds)
flow_stage   = --no-print-directory -f $(FLOW_HOME)/Makefile -f $(CURDIR)/mk/sambalpuri_eco.mk \
  DESIGN_CONFIG=$(CURDIR)/$(call block,config) $(call block,size_variable)=$(SIZE) FLOW_VARIANT=base \
  WORK_HOME=$(CURDIR)/$(call block,flow_dir) ECO_CONFIG=$(CURDIR)/$(ECO_DIR)/eco.toml ECO_OUT=$(CURDIR)/$(ECO_DIR)/result
flow-eco: start
	$(MAKE) $(flow_stage) clean_eco
	$(MAKE) $(flow_stage) $(addprefix -o ,$(flow_final)) eco

# JUDGE
# signoff on one variant, then the OpenSTA counts on signoff's own netlist
# and parasitics.
judge:
	scripts/judge.sh $(DESIGN) $(SIZE) $(VARIANT) $(PERIOD) $(CHECKS)

# DONT-TOUCH
# Every dont-touch cell and net of the start against the same object in a
# tool output (VARIANT=result or baseline).
dont-touch:
	$(PYTHON) scripts/dont_touch_check.py $(ECO_DIR)/eco.toml $(START) $(ECO_DIR)/$(VARIANT)/design.odb

# RELEASE
# Every result of a block from committed files: start, baseline, result,
# judges, DRC of all three, and the bars.
release:
	scripts/release.sh $(DESIGN) $(SIZE)

# BARS
# The specification's bars, from the judge's and signoff's reports on the
# start, the baseline and the result, and the tool's own report.
bars:
	$(PYTHON) scripts/bars.py --design $(DESIGN) --size $(SIZE)

# DRC
# The kit's main rules on one variant, or with DECKS=all its extra and density
# rules too, into a folder of their own. A tool output gets its GDS merged
# from its database first; the start has the flow's own.
DECKS ?= main
decks_file = signoff/$(NAME)-decks$(if $(filter all,$(DECKS)),-all).toml
drc:
	$(if $(filter main all,$(DECKS)),,$(error DECKS is main or all, not $(DECKS)))
	$(if $(filter start,$(VARIANT)),,scripts/stream_gds.sh $(DESIGN) $(SIZE) $(VARIANT))
	signoff run $(decks_file) -D variant=$(VARIANT)$(if $(filter start,$(VARIANT)),,-drc) \
	  -D period=$(PERIOD) --only drc -j 3 --out build/signoff/$(NAME)-$(VARIANT)-drc$(if $(filter all,$(DECKS)),-all)

# GATE SIMULATION, POWER AND LVS
# signoff's own checks on one variant, each in its own folder: the bench runs
# on the synthesized and the final netlist (gatesim), power and static IR
# drop on the bench's workload (power), and LVS of the merged GDS against the
# database (signoff-lvs; the flow's own `make lvs` fails as installed).
gatesim:
	signoff run signoff/$(NAME).toml -D variant=$(VARIANT) -D period=$(PERIOD) --only gatesim \
	  --out build/signoff/$(NAME)-$(VARIANT)-gatesim

power:
	signoff run signoff/$(NAME).toml -D variant=$(VARIANT) -D period=$(PERIOD) --only power,ir \
	  --out build/signoff/$(NAME)-$(VARIANT)-power

signoff-lvs:
	$(if $(filter start,$(VARIANT)),,scripts/stream_gds.sh $(DESIGN) $(SIZE) $(VARIANT))
	signoff run signoff/$(NAME)-decks.toml -D variant=$(VARIANT)$(if $(filter start,$(VARIANT)),,-drc) \
	  -D period=$(PERIOD) --only lvs --out build/signoff/$(NAME)-$(VARIANT)-lvs

# ROW FILL
# Standard-cell area over the rows left free by macros and their halos.
row-fill:
	ODB=$(START) HALO_UM=$(call block,macro_halo_um) openroad -exit -no_init scripts/row_fill.tcl

# FROZEN START
# The flow inputs of one design; check-manifest checks every design's.
manifest:
	sha256sum $(call block,frozen) > $(call block,manifest)

check-manifest:
	scripts/check_manifest.sh

# TESTS
unit:
	$(PYTHON) -m pytest -q tests

bench:
	$(if $(filter fft2,$(DESIGN)),blocks/fft/tb/run_bench.sh --drop 2,blocks/$(DESIGN)/tb/run_bench.sh) ci

faults:
	$(PYTHON) scripts/faults.py run --jobs 4

crossings:
	scripts/check_crossings.sh $(DESIGN) $(SIZE) $(PERIOD)

# RESET SKEW
# The reduced FFT of both drops, synthesized to kit cells and simulated with
# the reset pin of every flop late by its own 0 to 1.5 ns: twiddle table
# writes and the frame count across rst_n and hrst_n alone. reset-skew is
# the full sweep, reset-skew-ci the reduced one that CI runs. RTL=DIR checks
# the RTL of another checkout, JOBS=N sets the simulations run at a time.
reset_skew_options = $(if $(JOBS),--jobs $(JOBS)) $(if $(RTL),--rtl $(RTL))

reset-skew:
	$(PYTHON) scripts/reset_skew.py --sweep full $(reset_skew_options)

reset-skew-ci:
	$(PYTHON) scripts/reset_skew.py --sweep ci $(reset_skew_options)

# The command that CI runs: unit tests and the reduced benches of every
# block beside the stock flow of the FFT's second drop at its reduced size,
# then the tool end to end on it, the judge, the planted faults and the bars.
test:
	scripts/ci_test.sh fft2 ci
