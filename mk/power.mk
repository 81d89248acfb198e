# Power and static drop of a routed block

POWER_STAGE ?= 7_final
POWER_DESIGN ?= $(B)/$(POWER_STAGE).def
POWER_OUT ?= $(B)/power_ir
POWER_LIMITS ?= signoff/$(LEVEL).limits.toml
POWER_THREADS ?= 2

.PHONY: power-ir power-ir-faults

# Read the DEF, since the layout tool writes a newer database than OpenROAD reads
# Extract, report power at the typical corner and solve both rails in one session
power-ir:
	@mkdir -p $(POWER_OUT)
	@test -f $(POWER_DESIGN) || { echo "power-ir: FAIL no layout $(POWER_DESIGN)"; exit 1; }
	@test -f $(POWER_LIMITS) || { echo "power-ir: FAIL no limits $(POWER_LIMITS)"; exit 1; }
	@rm -f $(POWER_OUT)/power_ir.txt
	DESIGN=$(abspath $(POWER_DESIGN)) LIMITS=$(abspath $(POWER_LIMITS)) OUT=$(abspath $(POWER_OUT)) \
	  SDC_FILE=$(abspath $(SDC)) THREADS=$(POWER_THREADS) \
	  openroad -no_splash -no_init -threads $(POWER_THREADS) -exit scripts/power_ir.tcl > $(POWER_OUT)/power_ir.log 2>&1 \
	  || { grep '^power-ir:' $(POWER_OUT)/power_ir.log; echo "power-ir: FAIL openroad stopped, see $(POWER_OUT)/power_ir.log"; exit 1; }
	@grep '^power-ir:' $(POWER_OUT)/power_ir.log
	@grep -q '^power-ir: PASS power' $(POWER_OUT)/power_ir.log || { echo "power-ir: FAIL no verdict in $(POWER_OUT)/power_ir.log"; exit 1; }

# Plant faults in copies of the inputs and expect each to fail
power-ir-faults:
	MAKE="$(MAKE)" BUILD=$(BUILD) LEVEL=$(LEVEL) POWER_THREADS=$(POWER_THREADS) \
	  FAULT_DIR=$(POWER_OUT)/faults bash tests/power/planted_faults.sh
