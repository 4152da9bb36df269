# Physical and timing checks of both levels

PHYS_OPENROAD ?= openroad -threads 4 -exit -no_init
PHYS_OUT := build/checks/phys
PHYS_PART_DB ?= build/abe_part/final.odb
PHYS_TOP_DB ?= build/mccall_abe/final.odb
PHYS_PART_NETLIST ?= build/abe_part/final.v
PHYS_TOP_NETLIST ?= build/mccall_abe/final.v
PHYS_CHECKS := phys-flat-timing phys-utilization phys-floorplan phys-spares phys-decap phys-ir phys-ir-flat phys-power-window phys-cells phys-diodes phys-antenna

.PHONY: check-phys $(PHYS_CHECKS) phys-bad-inputs

# Run every check and name the failures at the end
check-phys:
	@failed=""; \
	for check in $(PHYS_CHECKS); do \
	  $(MAKE) --no-print-directory $$check || failed="$$failed $$check"; \
	done; \
	if [ -n "$$failed" ]; then echo "check-phys: FAIL$$failed"; exit 1; fi; \
	echo "check-phys: PASS"

phys-flat-timing:
	checks/phys/flat_timing.sh

# Run a check on both levels, each to its own log
define phys_levels
	@set -o pipefail; mkdir -p $(PHYS_OUT); status=0; \
	for level in abe_part mccall_abe; do \
	  db=$$([ $$level = abe_part ] && echo $(PHYS_PART_DB) || echo $(PHYS_TOP_DB)); \
	  LEVEL=$$level DB=$$db $(PHYS_OPENROAD) checks/phys/$(1).tcl 2>&1 | tee $(PHYS_OUT)/$(1)_$$level.log | grep "^$(1):" || status=1; \
	done; \
	exit $$status
endef

phys-utilization:
	$(call phys_levels,utilization)

phys-floorplan:
	$(call phys_levels,floorplan)

phys-spares:
	$(call phys_levels,spares)

phys-decap:
	$(call phys_levels,decap)

# Report only, failing when a count can't be made. The top's run reads the partition's counts.
phys-cells:
	$(call phys_levels,cell_counts)

# The top's run adds the partition's drop, so the partition goes first.
phys-ir:
	$(call phys_levels,ir)

# Flat drop of the top's grid and all four partitions' grids together, from the six taps per rail
phys-ir-flat:
	python3 checks/phys/ir_flat.py --top-db $(PHYS_TOP_DB) --part-db $(PHYS_PART_DB) --out $(PHYS_OUT)/ir_flat

# Workload power in its correlation and solve windows, from gate-level dumps of each window, against
# the vectorless power of the flat check's dumps
phys-power-window:
	python3 checks/phys/power_window.py --dumps $(PHYS_OUT)/ir_flat --part-db $(PHYS_PART_DB) --top-db $(PHYS_TOP_DB) \
	  --part-netlist $(PHYS_PART_NETLIST) --top-netlist $(PHYS_TOP_NETLIST)

# A diode beside every pin at a block edge: SRAM inputs, input ports and the cells they drive
phys-diodes:
	$(call phys_levels,diodes)

# Antenna ratios of each level's final GDS by the strict copy of the kit's deck. A level's
# run is kept until its GDS or the script changes, so it can be made ahead of the others.
ANTENNA_OUT := $(PHYS_OUT)/antenna
ANTENNA_THREADS ?= 4
$(ANTENNA_OUT)/%.verdict: build/%/final.gds checks/phys/antenna.py
	mkdir -p $(ANTENNA_OUT)
	python3 checks/phys/antenna.py --gds $< --top $* --out $(ANTENNA_OUT) --threads $(ANTENNA_THREADS) > $(ANTENNA_OUT)/$*.txt 2>&1; echo $$? > $@

phys-antenna: $(ANTENNA_OUT)/abe_part.verdict $(ANTENNA_OUT)/mccall_abe.verdict
	@status=0; \
	for level in abe_part mccall_abe; do \
	  grep "^antenna:" $(ANTENNA_OUT)/$$level.txt | tail -25; \
	  [ "$$(cat $(ANTENNA_OUT)/$$level.verdict)" = 0 ] || status=1; \
	done; \
	exit $$status

phys-bad-inputs:
	LEVEL=abe_part DB=$(PHYS_PART_DB) $(PHYS_OPENROAD) checks/phys/bad_inputs.tcl
	LEVEL=mccall_abe DB=$(PHYS_TOP_DB) $(PHYS_OPENROAD) checks/phys/bad_inputs.tcl
	! LEVEL=abe_part DB=$(PHYS_OUT)/bad/abe_part_bad.odb $(PHYS_OPENROAD) checks/phys/diodes.tcl
	! LEVEL=mccall_abe DB=$(PHYS_OUT)/bad/mccall_abe_bad.odb $(PHYS_OPENROAD) checks/phys/diodes.tcl
	$(PYTHON_EXE) checks/phys/antenna_bad.py $(PHYS_OUT)/bad/antenna
