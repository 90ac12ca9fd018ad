# SCAN CHAIN FLUSH TEST ON A GATE-LEVEL NETLIST
# make flush NETLIST=build/flow/6_final.v CHAINS=build/flow/reports/scan_chains.txt

PYTHON ?= python3
NETLIST ?= build/flow/4_1_scan.v
CHAINS ?= build/flow/reports/scan_chains.txt
FLUSH_DIR ?= build/flush

.PHONY: flush

flush:
	$(PYTHON) tests/flush/run_flush.py --netlist $(NETLIST) --chains $(CHAINS) \
	  --work $(FLUSH_DIR)/$(basename $(notdir $(NETLIST))) --log $(FLUSH_DIR)/flush.log
