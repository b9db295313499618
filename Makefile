# Top-level flow: `make test` is what CI runs, `make release` rebuilds every full-size result

PYTHON ?= python3
BUILD ?= build
export PYTHONPATH := $(CURDIR)/sw
export PYTHONPYCACHEPREFIX := $(CURDIR)/$(BUILD)/pycache
PYTEST = $(PYTHON) -m pytest -p no:cacheprovider -q

# The netlist smoke test takes about half an hour from a clean build folder, so it runs in release only. Every
# other testbench has a build folder of its own, so they run side by side, the top level first because it is longest.
UNIT_TBS = top $(filter-out netlist top,$(notdir $(patsubst %/Makefile,%,$(wildcard tb/*/Makefile))))

.PHONY: test lint pytest unit-tbs constraints planted synth reset-paths slow model ratios ratios-check backend-size \
  ooc link-timing full golden flash hold-demo crossings handoff rate-pins reach sed-check top-full card-model \
  registers-plants link-plants rate-full netlist same-address coverage coverage-full release clean

test: synth reset-paths tb-top planted lint constraints pytest unit-tbs
	@echo "make test: all stages passed"

lint:
	$(PYTHON) scripts/lint_rtl.py

constraints:
	$(PYTHON) scripts/check_constraints.py

pytest:
	$(PYTEST) -m "not slow" tests

unit-tbs: $(addprefix tb-,$(UNIT_TBS))

tb-%:
	@$(MAKE) -s -C tb/$*

planted:
	$(PYTHON) scripts/plant_faults.py run

synth:
	bash syn/full/run.sh --pack-only

# on the netlist that synth packs, so it waits for synth under make -j
reset-paths: synth
	$(PYTHON) scripts/reset_paths.py --out $(BUILD)/reset_paths/full_pack.md $(BUILD)/full_pack/seed1/routed.json

slow:
	$(PYTEST) -m slow tests

model:
	command -v rumur >/dev/null || (apt-get update -qq && apt-get install -y -qq rumur)
	bash verif/murphi/run.sh
	bash verif/murphi/run.sh --planted

ratios:
	$(PYTHON) scripts/ratio_table.py

# The table made again must equal the committed one. Only the line naming the commit it was made on may differ.
ratios-check:
	$(PYTHON) scripts/ratio_table.py --out $(BUILD)/ratios/ratios.rst
	diff -I '^The tables were made by ' doc/ratios.rst $(BUILD)/ratios/ratios.rst

# table builder and encoder against the release 1.0 baseline, failing above its limits
backend-size:
	$(PYTHON) scripts/backend_size.py --out $(BUILD)/backend_size --baseline runs/2026-12-21-backend-size-baseline.json

OOC_UNITS = match_finder encoder table_builder xxh64 core lane

ooc:
	@set -e; for unit in $(OOC_UNITS); do bash syn/ooc/run.sh $$unit; done

full:
	bash syn/full/run.sh

hold-demo:
	bash syn/hold_demo/run.sh

# on the committed seed of the whole-design run, with the reset paths of the same netlist
crossings: full
	$(PYTHON) scripts/crossings.py --out $(BUILD)/crossings/full_seed1.md $(BUILD)/full/seed1/routed.json
	$(PYTHON) scripts/io_timing.py --out $(BUILD)/crossings/io_seed1.md $(BUILD)/full/seed1/routed.json

rate-pins:
	$(MAKE) -C tb/top rate

# The host link alone on the frozen pins, with its clocks a third above their targets
link-timing:
	$(MAKE) -C tb/link timing

golden:
	bash syn/golden/run.sh

flash: full golden
	$(PYTHON) scripts/flash_image.py --product $(BUILD)/full/seed1/slice.bit --golden $(BUILD)/golden/seed1/slice.bit \
	  --output $(BUILD)/flash/slice_flash.bin
	$(PYTHON) scripts/check_flash.py $(BUILD)/flash/slice_flash.bin

# hand-off tables and placement picture of the committed seed, written into doc/generated and runs/
RUN_NAME ?= the release run
HANDOFF_PICTURE ?= runs/release-placement.png

# The hand-off runs the crossing listing and the pad timing itself and writes the interface budgets from them.
# The reset-path result goes into its summary as the last line. It fails here when a crossing group or a reset
# path failed.
handoff: full
	cp $(BUILD)/full/placement.png $(HANDOFF_PICTURE)
	@mkdir -p $(BUILD)/handoff
	$(PYTHON) scripts/handoff_figures.py --run $(BUILD)/full --commit $$(git rev-parse --short HEAD) \
	  --name "$(RUN_NAME)" --picture $(HANDOFF_PICTURE) > $(BUILD)/handoff/summary.txt
	$(PYTHON) scripts/reset_paths.py --out $(BUILD)/handoff/reset_paths.md $(BUILD)/full/seed1/routed.json \
	  | tail -n 1 >> $(BUILD)/handoff/summary.txt
	@cat $(BUILD)/handoff/summary.txt
	@grep -q "crossing groups (0 failed, 0 synchronizers missing)" $(BUILD)/handoff/summary.txt || \
	  { echo "handoff: a crossing group failed, a synchronizer is missing or no crossing count was printed"; exit 1; }
	@grep -q "^reset paths: 0 failed groups," $(BUILD)/handoff/summary.txt || \
	  { echo "handoff: a reset path failed or the reset-path check printed no result"; exit 1; }

reach:
	bash syn/reach/run.sh

# The soft error detection block on its own: fails with nextpnr 0.11.1, whose bitstream writer has no SEDGA case
sed-check:
	bash syn/sed_check/run.sh

top-full:
	$(MAKE) -C tb/top full

card-model:
	$(MAKE) -C tb/top model

# The register and host link testbenches with planted faults, in build folders of their own
registers-plants:
	REGISTERS_TB_OUT=$(CURDIR)/$(BUILD)/plants/registers $(MAKE) -C tb/registers plants

link-plants:
	LINK_TB_OUT=$(CURDIR)/$(BUILD)/plants/link $(MAKE) -C tb/link plants

rate-full:
	$(MAKE) -C tb/rate full

netlist:
	$(MAKE) -C tb/netlist

same-address:
	$(MAKE) -C tb/match_finder same-address-full

coverage:
	$(PYTHON) scripts/coverage.py --form ci

coverage-full:
	$(PYTHON) scripts/coverage.py --form full

# Every full-size result, the longest first, as `make -j6 release` from a clean checkout. Each part runs whatever
# the others give, with its log, exit status and time kept in build/release, and the run ends with a table of the
# parts and exits nonzero when any part failed. The crossing listing and the pad timing run inside the hand-off.
# The top-level scenarios and the same-address cases share their build folders with the CI forms in `test`, so
# they run after the rest, one at a time, and so does the card model, which shares the top-level build folder.
# The release first installs what its parts use, as CI does, and stops there when a tool is missing.
RELEASE = $(BUILD)/release
RELEASE_PARTS = full netlist ooc coverage-full golden link-timing test model slow rate-full rate-pins reach hold-demo \
  flash handoff backend-size ratios-check registers-plants link-plants
RELEASE_LAST = top-full card-model same-address

release:
	@PYTHON=$(PYTHON) bash scripts/install_tools.sh
	@rm -rf $(RELEASE)
	@$(MAKE) -f $(firstword $(MAKEFILE_LIST)) --no-print-directory $(addprefix release-part-,$(RELEASE_PARTS))
	@$(MAKE) -f $(firstword $(MAKEFILE_LIST)) --no-print-directory -j1 $(addprefix release-part-,$(RELEASE_LAST))
	@$(PYTHON) scripts/release_summary.py $(RELEASE) $(RELEASE_PARTS) $(RELEASE_LAST)

# flash and handoff wait for the whole-design and golden parts, and the -o flags below keep every part from
# starting those two runs again
release-part-flash: release-part-full release-part-golden
release-part-handoff: release-part-full

release-part-%:
	@mkdir -p $(RELEASE)
	@echo "release: $* started"
	@started=$$(date +%s); status=0; \
	  $(MAKE) -f $(firstword $(MAKEFILE_LIST)) --no-print-directory $(addprefix -o ,$(filter-out $*,full golden)) \
	    $* > $(RELEASE)/$*.log 2>&1 || status=$$?; \
	  echo "$$status $$(($$(date +%s) - started))" > $(RELEASE)/$*.result; \
	  echo "release: $* ended, exit $$status"

clean:
	rm -rf $(BUILD)/*
